# Failing endpoints by class, for diagnosis (make classes STAGE=name).
# A class is the start register (or port) and the end register (or port or
# macro) with their bit indexes dropped and every other index read as [*],
# and the end pin's name. For each
# check the report lists every class with its count and worst slack, and for
# the worst path of each class the clock arrivals at its launching and
# capturing pins, so that a hold or setup miss can be read as skew or as
# logic. Checks: setup at the slow corner and hold at both corners, in the
# mode of the SDC given (FLOW_SDC: constraints/MODE.sdc). func, capture and
# bist load; shift stops in load_timing, whose constraint check finds its SI
# pins unconstrained.
#
# Environment: INPUT_DB, FLOW_SDC, PARASITICS (placement, or the path of a
# SPEF file), TAG (names the report reports/classes_TAG.txt). The global
# routes are not offered: read back from a saved stage, their estimate missed
# the routes of many nets (EST-0026).
# From the tree stage on, the SDC counts port delays from the built tree.
if { ![regexp {^[123]_} [file tail $::env(INPUT_DB)]] } {
  set ::clock_tree_built 1
}
source $::env(PROJECT_DIR)/flow/load.tcl
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

load_timing
set_propagated_clock [all_clocks]
switch -- $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  default {
    if { ![file exists $::env(PARASITICS)] } {
      utl::error FLW 120 "PARASITICS is neither placement nor a file"
    }
    read_spef -corner slow $::env(PARASITICS)
    read_spef -corner fast $::env(PARASITICS)
  }
}

# Register or port name without escapes, bit indexes or Yosys's cell suffix.
proc group_name { pin } {
  set name [get_full_name $pin]
  set name [string map {\\ ""} $name]
  regsub {\$_[A-Za-z0-9_]*} $name "" name
  regsub {\[[0-9]+\]$} $name "" name
  regsub {/[A-Za-z0-9_]+$} $name "" name
  regsub {\[[0-9]+\]$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc end_class { pin } {
  set base [get_property $pin lib_pin_name]
  if { $base eq "" } {
    return "[group_name $pin] (port)"
  }
  regsub -all {\[[0-9]+\]} $base "" base
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if { [string match fake* $master] } {
    return "[group_name $pin] (macro $master) $base"
  }
  return "[group_name $pin] $base"
}

proc clock_pin_arrival { pin scene kind } {
  set cell [get_cells -quiet -of_objects $pin]
  if { $cell eq "" } {
    return "port"
  }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
    if { [get_property $clock_pin is_clock] } {
      set value [get_property $clock_pin arrival_${kind}_rise]
      if { [string is double -strict $value] } {
        return [format "%.1f" $value]
      }
    }
  }
  return "-"
}

proc classify { title delay scene } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  # The path ends are read out first: a later timing query may free them.
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path startpoint] [get_property $path endpoint] \
      [get_property $path slack]]
  }
  set count [llength $rows]
  set kind [expr { $delay eq "max" ? "max" : "min" }]
  set classes {}
  foreach row $rows {
    lassign $row start end slack
    set key "[group_name $start] -> [end_class $end]"
    if { ![dict exists $classes $key] } {
      dict set classes $key [list 0 $slack $start $end]
    }
    set entry [dict get $classes $key]
    lset entry 0 [expr { [lindex $entry 0] + 1 }]
    if { $slack < [lindex $entry 1] } {
      lset entry 1 $slack
      lset entry 2 $start
      lset entry 3 $end
    }
    dict set classes $key $entry
  }
  set table {}
  dict for {key entry} $classes {
    lassign $entry number slack start end
    lappend table [list $key $number $slack [get_full_name $start] [get_full_name $end] \
      [clock_pin_arrival $start $scene $kind] [clock_pin_arrival $end $scene $kind]]
  }
  set lines [list "## $title: $count failing endpoints, [dict size $classes] classes"]
  set sorted [lsort -real -index 2 $table]
  foreach row $sorted {
    lassign $row key number slack start end launch capture
    lappend lines [format "%5d %8.1f  %s  (worst %s -> %s, clock at launch %s, capture %s)" \
      $number $slack $key $start $end $launch $capture]
  }
  return $lines
}

set lines [list "# Failing endpoints by class, [file tail $::env(INPUT_DB)], [file tail $::env(FLOW_SDC)], parasitics $::env(PARASITICS)" \
  "# count, worst slack ps, start -> end pin (worst path, clock pin arrivals in ps)"]
lappend lines {*}[classify "setup at slow" max slow]
lappend lines {*}[classify "hold at slow" min slow]
lappend lines {*}[classify "hold at fast" min fast]
set out [open $reports/classes_$::env(TAG).txt w]
puts $out [join $lines \n]
close $out
puts "classes written to $reports/classes_$::env(TAG).txt"
