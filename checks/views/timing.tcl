source [file join [file dirname [info script]] common.tcl]
set corner [need_env CORNER]
set check check_views_$corner
set views [need_env VIEWS_DIR]

# TOLERANCE
# Every arc of the model must lie within 1% or 2 ps, whichever is larger, of
# the same figure from flat timing of the netlist with the SPEF. Clock-to-output
# and combinational arcs are compared with no load on the port, the condition
# they were written at. Clock-to-output arcs are compared again at the
# constraints' port load of 5 fF, which is reported only: the model scales its
# driver's delay with the load but leaves out the resistance of the block's
# wire to the port. A timer adds the output pin's own capacitance, which is
# that wire, to the load before it reads the table, and so does this check.
set tolerance_ps 2.0
set tolerance_pct 1.0
set port_load 5.0

proc within { model flat } {
  expr { abs($model - $flat) <= max($::tolerance_ps, abs($flat) * $::tolerance_pct / 100.0) }
}

# READ THE MODEL
# arcs holds one entry a timing group: {pin related_pin timing_type tables},
# with tables a dict from cell_rise, rise_constraint and so on to {index values}.
set lib_file [need_file $views/sastamala_ifu_$corner.lib]
set file [open $lib_file]
set line_number 0
set stack {}
set arcs {}
set in_comment 0
while { [gets $file line] >= 0 } {
  incr line_number
  set line [string trim $line]
  if { $in_comment || [string match "/\\**" $line] } {
    set in_comment [expr { [string first "*/" $line] < 0 }]
    continue
  }
  if { $line eq "" } {
    continue
  }
  if { [regexp {^(\w+)\s*\(([^()]*)\)\s*\{$} $line -> group argument] } {
    set argument [string trim $argument {" }]
    lappend stack [list $group $argument]
    if { $group eq "pin" } {
      set pin $argument
    } elseif { $group eq "timing" } {
      set arc [dict create pin $pin related "" type "" sense "" tables {}]
    } elseif { [llength $stack] > 1 && [lindex $stack end-1 0] eq "timing" } {
      set table $group
      dict set arc tables $table {{} {}}
    }
  } elseif { $line eq "\}" } {
    if { [llength $stack] == 0 } {
      unparsed $lib_file $line_number $line
    }
    if { [lindex $stack end 0] eq "timing" } {
      lappend arcs $arc
    }
    set stack [lrange $stack 0 end-1]
  } elseif { [regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> name value] } {
    set value [string trim $value {"}]
    set group [lindex $stack end 0]
    if { $group eq "timing" && $name eq "related_pin" } {
      dict set arc related $value
    } elseif { $group eq "timing" && $name eq "timing_type" } {
      dict set arc type $value
    } elseif { $group eq "timing" && $name eq "timing_sense" } {
      dict set arc sense [lindex [split $value _] 0]
    } elseif { $group eq "pin" && $name eq "direction" } {
      set direction($pin) $value
    } elseif { $group eq "pin" && $name eq "capacitance" } {
      set capacitance($pin) $value
    }
  } elseif { [regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> name value] } {
    if { [llength $stack] > 2 && [lindex $stack end-1 0] eq "timing" && $name in {index_1 values} } {
      set numbers {}
      foreach number [split [string map {\" ""} $value] ,] {
        set number [string trim $number]
        if { ![string is double -strict $number] } {
          unparsed $lib_file $line_number $line
        }
        lappend numbers $number
      }
      set entry [dict get $arc tables $table]
      lset entry [expr { $name eq "values" ? 1 : 0 }] $numbers
      dict set arc tables $table $entry
    }
  } else {
    unparsed $lib_file $line_number $line
  }
}
close $file
if { [llength $stack] != 0 || [llength $arcs] == 0 } {
  stop "$lib_file: groups left open or no timing arcs"
}
puts "INFO model: [llength $arcs] timing groups on [array size direction] pins in [file tail $lib_file]"

# Value of a table at a load, linear between its points and beyond its ends.
proc table_value { index values load } {
  if { [llength $index] == 0 } {
    return [lindex $values 0]
  }
  set last [expr { [llength $index] - 1 }]
  set segment 0
  while { $segment < $last - 1 && $load > [lindex $index [expr { $segment + 1 }]] } {
    incr segment
  }
  set x1 [lindex $index $segment]
  set x2 [lindex $index [expr { $segment + 1 }]]
  set y1 [lindex $values $segment]
  set y2 [lindex $values [expr { $segment + 1 }]]
  return [expr { $y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1) }]
}

# FLAT DESIGN
# The netlist, the corner's libraries and the constraints the model was written
# from, with the SPEF read after every change of the port load so that its
# reduction sees that load.
source [need_file [need_env FLOW_DIR]/settings.tcl]
set netlist [need_file $views/sastamala_ifu.v]
set spef [need_file $views/sastamala_ifu.spef]
set model_sdc [need_file $views/sastamala_ifu_model.sdc]
set libraries [expr { $corner eq "slow" ? $::flow(SLOW_LIB_FILES) : $::flow(FAST_LIB_FILES) }]
foreach lib $libraries {
  if { [catch { read_liberty $lib } error] } {
    stop "read_liberty $lib: $error"
  }
}
if { [catch { read_verilog $netlist } error] || [catch { link_design sastamala_ifu } error] } {
  stop "$netlist: $error"
}
if { [catch { read_sdc $model_sdc } error] } {
  stop "$model_sdc: $error"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
puts "INFO flat: [file tail $netlist], [file tail $spef], [file tail $model_sdc], clocks on [join $clock_ports {, }]"

# CLOCK TO OUTPUT
# The latest and earliest arrival of each clock edge at every output, with no
# input delay set, so that only register paths arrive. Keys are {port clock
# edge transition}. The loaded figures are taken first, so that the input
# checks and the combinational arcs run with no port load, as the model was
# written.
proc output_arrivals { load late_name early_name } {
  upvar 1 $late_name late $early_name early
  set_load $load [all_outputs]
  if { [catch { read_spef $::spef } error] } {
    stop "$::spef: $error"
  }
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach vertex [[sta::find_pin $name] vertices] {
      foreach rf {rise fall} {
        foreach side {max min} {
          set paths [$vertex path_iterator $rf $side]
          while { [$paths has_next] } {
            set path [$paths next]
            if { ![regexp {\s[v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark] } {
              continue
            }
            set edge [expr { $mark eq "^" ? "rise" : "fall" }]
            set delay [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]]
            set key [list $name $clock $edge $rf]
            if { $side eq "max" } {
              if { ![info exists late($key)] || $delay > $late($key) } { set late($key) $delay }
            } else {
              if { ![info exists early($key)] || $delay < $early($key) } { set early($key) $delay }
            }
          }
          $paths finish
        }
      }
    }
  }
}
output_arrivals $port_load loaded_late loaded_early
output_arrivals 0 late early

# INPUT CHECKS
# Each input in turn launches at clk with no delay. Its setup figure is the
# latest data arrival less the capture clock latency plus the setup time, over
# every path end; its hold figure the capture clock latency less the earliest
# arrival plus the hold time.
set inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set unclocked_outputs {}
set unclocked_inside {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      if { [$end is_unconstrained] || [$end is_output_delay] } {
        continue
      }
      # With the preset and clear arcs timed, the reset inputs reach output
      # ports through the synchronizers under a path delay bound alone, with no
      # capture clock. Such an end at a port is a combinational arc of the
      # model. Inside the block it must be a gate output with no load.
      if { [$end target_clk] in {NULL {}} } {
        set end_pin [$end pin]
        if { [get_property $end_pin is_port] } {
          set transition [dict get {^ rise v fall} [$end end_transition]]
          dict set unclocked_outputs [list [get_full_name $end_pin] $name combinational $transition] 1
        } else {
          dict set unclocked_inside [get_full_name $end_pin] $end_pin
        }
        continue
      }
      set clock [get_name [$end target_clk]]
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      if { [$end min_max] eq "max" } {
        set type setup_rising
        set value [sta::time_sta_ui [expr { $arrival - $latency + $margin }]]
      } else {
        set type hold_rising
        set value [sta::time_sta_ui [expr { $latency - $arrival + $margin }]]
      }
      set key [list $name $clock $type $rf]
      if { ![info exists check_value($key)] || $value > $check_value($key) } {
        set check_value($key) $value
      }
    }
  }
}

# ENDS WITH NO CAPTURE CLOCK
# A gate output whose net has only its driver cannot be a model arc, and is
# named. An end inside the block that drives a load fails.
set dangling {}
set loaded_inside {}
dict for {end_name end_pin} $unclocked_inside {
  set loads {}
  set net [get_nets -quiet -of_objects $end_pin]
  if { $net ni {{} NULL} } {
    foreach load [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if { [get_full_name $load] ne $end_name } {
        lappend loads [get_full_name $load]
      }
    }
  }
  if { [get_property $end_pin direction] eq "output" && [llength $loads] == 0 } {
    lappend dangling $end_name
  } else {
    lappend loaded_inside "$end_name ([get_property $end_pin direction], [llength $loads] other pins on its net)"
  }
}
set dangling [lsort $dangling]
puts "INFO dangling_$corner: [llength $dangling] gate outputs without a load end paths with no capture clock: [join $dangling {, }]"

# COMBINATIONAL ARCS
# The latest arrival at each output from each input that reaches it with no
# capture clock, by output transition, less the launching clock edge. Keys are
# {port input combinational transition}.
set combinational_pairs {}
foreach arc $arcs {
  if { [dict get $arc type] eq "combinational" } {
    dict set combinational_pairs [list [dict get $arc pin] [dict get $arc related]] 1
  }
}
foreach key [dict keys $unclocked_outputs] {
  dict set combinational_pairs [lrange $key 0 1] 1
}
foreach pair [dict keys $combinational_pairs] {
  lassign $pair pin related
  set from [get_ports -quiet $related]
  set to [get_ports -quiet $pin]
  if { $from eq "" || $to eq "" } {
    continue
  }
  foreach rf {rise fall} {
    foreach end [find_timing_paths -from $from -${rf}_to $to -path_delay max] {
      if { ![regexp {\s[v^](?:max|min) (\S+) ([v^]) } [[$end path] tag] -> clock mark] } {
        stop "$related to $pin: no launching clock in [[$end path] tag]"
      }
      set edge [expr { $mark eq "^" ? "rise" : "fall" }]
      set combinational_late([list $pin $related combinational $rf]) \
        [sta::time_sta_ui [expr { [$end data_arrival_time] - [[sta::find_clock $clock] time $edge] }]]
    }
  }
}

# COMPARISON
# Differences are the model less flat timing.
foreach type {setup_rising hold_rising rising_edge loaded combinational} {
  set compared($type) 0
  set worst($type) {0 none}
  set outside($type) {}
}

proc compare { type model flat label } {
  incr ::compared($type)
  set difference [expr { $model - $flat }]
  if { abs($difference) > abs([lindex $::worst($type) 0]) } {
    set ::worst($type) [list $difference $label]
  }
  if { ![within $model $flat] } {
    lappend ::outside($type) [format "%s: model %.1f, flat %.1f ps" $label $model $flat]
  }
}

set not_flat {}
set modelled {}
set clock_tree {}
foreach arc $arcs {
  set pin [dict get $arc pin]
  set related [dict get $arc related]
  set type [dict get $arc type]
  set tables [dict get $arc tables]
  switch -- $type {
    setup_rising - hold_rising {
      foreach {table rf} {rise_constraint rise fall_constraint fall} {
        if { ![dict exists $tables $table] } {
          continue
        }
        set key [list $pin $related $type $rf]
        lappend modelled $key
        if { ![info exists check_value($key)] } {
          lappend not_flat "$pin $type $rf"
          continue
        }
        compare $type [table_value {*}[dict get $tables $table] 0] $check_value($key) "$pin $rf"
      }
    }
    rising_edge {
      if { ![info exists capacitance($pin)] } {
        stop "$lib_file: output $pin has no capacitance"
      }
      foreach {table rf} {cell_rise rise cell_fall fall} {
        if { ![dict exists $tables $table] } {
          continue
        }
        set key [list $pin $related rise $rf]
        lappend modelled $key
        if { ![info exists late($key)] || ![info exists loaded_late($key)] } {
          lappend not_flat "$pin from $related $rf"
          continue
        }
        set table_entry [dict get $tables $table]
        compare rising_edge [table_value {*}$table_entry $capacitance($pin)] $late($key) "$pin $rf"
        compare loaded [table_value {*}$table_entry [expr { $port_load + $capacitance($pin) }]] $loaded_late($key) "$pin $rf"
      }
    }
    combinational {
      if { ![info exists capacitance($pin)] } {
        stop "$lib_file: output $pin has no capacitance"
      }
      foreach {table rf} {cell_rise rise cell_fall fall} {
        if { ![dict exists $tables $table] } {
          continue
        }
        set key [list $pin $related combinational $rf]
        lappend modelled $key
        if { ![info exists combinational_late($key)] } {
          lappend not_flat "$pin from $related $rf"
          continue
        }
        compare combinational [table_value {*}[dict get $tables $table] $capacitance($pin)] \
          $combinational_late($key) "$pin from $related $rf"
      }
    }
    min_clock_tree_path - max_clock_tree_path {
      dict for {table entry} $tables {
        lappend clock_tree "$pin [lindex [split $type _] 0] [dict get $arc sense] $table [format %.1f [lindex $entry 1 0]]"
      }
    }
    default {
      stop "$lib_file: pin $pin has a $type arc, which this check does not compare"
    }
  }
}

# Arcs that flat timing finds and the model lacks.
set modelled [lsort $modelled]
set not_modelled {}
foreach key [lsort -unique [concat [array names check_value] [array names late] [array names combinational_late] [dict keys $unclocked_outputs]]] {
  if { [lsearch -exact -sorted $modelled $key] < 0 } {
    lappend not_modelled [join $key " "]
  }
}

foreach {type label} {setup_rising setup hold_rising hold rising_edge "clock-to-output" combinational combinational} {
  lassign $worst($type) difference where
  result [expr { $compared($type) > 0 && [llength $outside($type)] == 0 }] ${type}_$corner \
    [format "%d %s arcs, largest difference %+.2f ps (%s); outside %.0f ps or %.0f%%: %s" \
      $compared($type) $label $difference $where $tolerance_ps $tolerance_pct [some $outside($type)]]
}
set output_ends [lsort -unique [lmap key [dict keys $unclocked_outputs] { lindex $key 0 }]]
result [expr { [llength $loaded_inside] == 0 }] unclocked_$corner \
  "[llength $output_ends] output ports and [llength $dangling] gate outputs without a load end paths with no capture clock; inside the block with a load: [some $loaded_inside]"
result [expr { [llength $not_flat] == 0 && [llength $not_modelled] == 0 }] arcs_$corner \
  "[llength $modelled] model arcs; without a flat path: [some $not_flat]; flat arcs not in the model: [some $not_modelled]"

puts "INFO clock_tree_$corner: not compared: [join $clock_tree {, }] ps"

# FIGURES FOR THE TOP
# At the port load the model reads early where the block's wire to the port is
# long. The model gives the latest clock-to-output only, and how much earlier
# the earliest arrival is matters to hold at the top.
lassign $worst(loaded) difference where
puts [format "INFO loaded_output_$corner: at %.0f fF the clock-to-output arcs differ from flat timing by up to %+.2f ps (%s), %d of %d beyond %.0f ps or %.0f%%" \
  $port_load $difference $where [llength $outside(loaded)] $compared(loaded) $tolerance_ps $tolerance_pct]
set spread 0
set spread_at none
foreach key [array names early] {
  if { [info exists late($key)] && $late($key) - $early($key) > $spread } {
    set spread [expr { $late($key) - $early($key) }]
    set spread_at "[lindex $key 0] [lindex $key 3]"
  }
}
puts [format "INFO earliest_output_$corner: the earliest clock-to-output arrival is up to %.1f ps before the latest, which the model gives (%s)" \
  $spread $spread_at]

finish
