source $::env(PROJECT_DIR)/flow/eco_common.tcl
source $::env(PROJECT_DIR)/flow/clock_procs.tcl
set eco_files $::env(FLOW_DIR)/5_6_slew
set eco_report slew

# The slew stage works on the clean-up stage's routed database. On the
# clean-up stage's extraction the 92 pins over the slew limit at SS lay on
# 17 nets, each routed 3 to 7 times its pins' span (a net 66.8 by 4.3 um on
# 223 um of wire, one of 32.5 by 55.4 um on 250 um) through the congested
# middle of the core. repair_design sizes its buffering from a Steiner
# estimate of the pins' span, which reads those nets as short, so it left
# them as they were. This stage takes the nets whose extracted slew comes
# near the limit, gives a weak driver a buffer of its own, and splits each
# net with repair_design's wire length limit, so that a net routed three
# times its Steiner length still stays under the limit. Every other net is
# held, so that nothing else is rebuffered or routed again.

# PARASITICS BEFORE
set scratch ${eco_files}_input.odb
write_db $scratch
extract $scratch ${eco_files}_before.spef
file delete $scratch
set before_figures [concat [figures before] [clock_summary before_]]
step_done extract_before

# ROUTING LAYERS
# As in the ECO stage.
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) -clock M4-$::flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4-$::flow(MAX_ROUTING_LAYER) 0.0

record_state
global_route -start_incremental
detailed_placement
step_done record

# CLOCK BALANCE ON THE EXTRACTION
# The global route stage balances the register groups on the global routes'
# estimates, and the detailed routes do not keep them: on a clean build the
# arrivals at the flops of clk spread over 99.8 ps on the detailed route's
# extraction against 81.7 ps on the global routes. The late tail sat behind
# delay buffers of the tree stage, all below one level-1 net of bank 0's
# request gate for phase 2, whose 13 leaf buffers 25 to 115 um from their
# driver read 90 to 117 ps of wire delay; the clean-up stage's early groups
# each took one BUFx4 ahead of 24 to 29 flops, whose clock pins then read up
# to 107 ps of slew at SS. This stage measures the routed tree on its own
# extraction, which is the last one before sign-off, and
# - takes a register group more than late_margin over the median off as
#   many links of the delay chain above it as bring its mean nearest the
#   median, by the links' own delays on the extraction;
# - gives a group more than early_margin under the median one BUFx4 ahead of
#   the clock gate, or ahead of the input of the leaf buffer that drives the
#   group alone, so that the flops keep their driver and their slew;
# - takes a leaf buffer whose flops' clock pins read over pin_slew_limit at
#   SS two sizes up (sign-off holds them to 60 ps at TT, about 73 ps at SS).
# A group is a clock gate with its flops, or the ungated flops of one leaf
# net. Every decision is taken on the arrivals before any edit; the delay
# buffers go in first, because insert_buffer stops with EST-0104 once pins
# have been moved by hand.
set late_margin 35.0
set early_margin 30.0
set pin_slew_limit 72.0
set bigger {
  BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc iterm_arrival { iterm } {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
proc is_delay_buffer { inst } {
  expr { [regexp {^clock_(delay|balance|trim)_} [$inst getName]]
         && [string match BUF* [[$inst getMaster] getName]] }
}
# A net that feeds three or more clock buffers is a tree net above the
# leaves, which takes no flops or gates of its own.
proc tree_level_net { net } {
  set buffers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      incr buffers
    }
  }
  expr { $buffers >= 3 }
}

array unset sub_tree_cache
set groups {}
set values {}
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match u_clock_root.* [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if { $net eq "NULL" || [sub_tree $net] < 0 } {
    continue
  }
  set value [arrival $inst CLK]
  lappend values $value
  set driver [net_driver $net]
  if { $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    dict lappend groups [list gate [[$driver getInst] getName]] $clock_pin $value
  } else {
    dict lappend groups [list leaf [$net getName]] $clock_pin $value
  }
}
set median [lindex [lsort -real $values] [expr { [llength $values] / 2 }]]

set bypasses {}
set delays {}
set slow_leaf_drivers {}
dict for {key pairs} $groups {
  lassign $key kind name
  set flop_pins [dict keys $pairs]
  set mean [expr { [tcl::mathop::+ {*}[dict values $pairs]] / [llength $flop_pins] }]
  set net [[lindex $flop_pins 0] getNet]
  set driver [net_driver $net]

  # Clock pin slew
  if { $kind eq "leaf" && $driver ne "NULL" && [dict exists $bigger [[[$driver getInst] getMaster] getName]] } {
    foreach pin $flop_pins {
      if { [get_property [get_pins [[$pin getInst] getName]/CLK] slew_max] > $pin_slew_limit } {
        dict set slow_leaf_drivers [[$driver getInst] getName] 1
        break
      }
    }
  }

  set pins [expr { $kind eq "gate" ? [list [[$block findInst $name] findITerm CLK]] : $flop_pins }]
  set pins_net [[lindex $pins 0] getNet]
  if { $mean - $median > $late_margin } {
    # Late: the delay chain above the group, link by link
    set best_error [expr { $mean - $median }]
    set best NULL
    set best_links 0
    set gain 0.0
    set links 0
    set up $pins_net
    while { $links < 4 } {
      set link [net_driver $up]
      if { $link eq "NULL" || ![is_delay_buffer [$link getInst]] } {
        break
      }
      set input [[$link getInst] findITerm A]
      set input_net [$input getNet]
      if { [tree_level_net $input_net] } {
        break
      }
      set gain [expr { $gain + [iterm_arrival $link] - [iterm_arrival $input] }]
      incr links
      set error [expr { abs($mean - $gain - $median) }]
      if { $error < $best_error } {
        set best_error $error
        set best_offset [expr { $mean - $gain - $median }]
        set best $input_net
        set best_links $links
      }
      set up $input_net
    }
    if { $best ne "NULL" } {
      lappend bypasses [list $pins $best]
      puts [format "late group %s %s: %d flops at %+.1f ps from the median, off %d delay links onto %s (%+.1f ps expected)" \
        $kind $name [llength $flop_pins] [expr { $mean - $median }] $best_links [$best getName] $best_offset]
    } else {
      puts [format "late group %s %s: %d flops at %+.1f ps from the median, no delay link above it" \
        $kind $name [llength $flop_pins] [expr { $mean - $median }]]
    }
  } elseif { $median - $mean > $early_margin } {
    # Early: one BUFx4 ahead of the gate, or of the leaf buffer that drives
    # the group alone, or else of the flops of a small group
    set load NULL
    if { $kind eq "gate" } {
      set load $pins
    } elseif { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
               && [llength [$net getBTerms]] == 0 } {
      set alone 1
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [lsearch -exact $flop_pins $iterm] < 0 } {
          set alone 0
        }
      }
      if { $alone } {
        set load [list [[$driver getInst] findITerm A]]
      }
    }
    if { $load eq "NULL" && [llength $flop_pins] <= 8 } {
      set load $flop_pins
    }
    if { $load ne "NULL" } {
      lappend delays $load
      puts [format "early group %s %s: %d flops at %+.1f ps from the median, a BUFx4 ahead of %s" \
        $kind $name [llength $flop_pins] [expr { $mean - $median }] \
        [expr { [llength $load] == 1 ? "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]" : "its flops" }]]
    } else {
      puts [format "early group %s %s: %d flops at %+.1f ps from the median, left: its net has other loads" \
        $kind $name [llength $flop_pins] [expr { $mean - $median }]]
    }
  }
}

set delayed 0
foreach load $delays {
  set sta_pins [lmap pin $load { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sta_pins -location [pins_centre $load] \
    -buffer_name clock_trim_slew_$delayed -net_name clock_trim_slew_net_$delayed
  incr delayed
}
foreach bypass $bypasses {
  lassign $bypass pins target
  foreach pin $pins {
    $pin disconnect
    $pin connect $target
  }
}
# Delay links left without a load are removed, from the bottom up.
set removed_links 0
while { 1 } {
  set unloaded {}
  foreach inst [$block getInsts] {
    if { ![is_delay_buffer $inst] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set loaded 0
    if { $net ne "NULL" } {
      set loaded [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loaded
        }
      }
    }
    if { $loaded == 0 } {
      lappend unloaded $inst
    }
  }
  if { [llength $unloaded] == 0 } {
    break
  }
  foreach inst $unloaded {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed_links
  }
}
set sized 0
foreach name [dict keys $slow_leaf_drivers] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  set master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [dict get $bigger $master]]
  puts "leaf driver $name: $master to [dict get $bigger $master]"
  incr sized
}
set clock_lines [list "clock_late_groups_bypassed [llength $bypasses]" "clock_delay_links_removed $removed_links" \
  "clock_early_groups_delayed $delayed" "clock_leaf_drivers_sized $sized"]
puts [join $clock_lines \n]

# The port budgets count from the mean clock arrival, which the edits moved.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
if { [regexp {\[(WARNING|ERROR)} $messages] } {
  puts $messages
  utl::error FLW 100 "reading $::env(FLOW_SDC) after the clock edits gave warnings or errors"
}
step_done clock_balance

# TARGET NETS
# Every pin whose slew at SS on the extraction is within target_margin of
# the limit (the kit's 320 ps), with the test controls free so that the
# scan enable's nets are timed as sign-off times them in shift mode. The
# limit is tightened on the design for this one report.
set slew_limit 320.0
set target_margin 0.25
free_test_controls
set_max_transition [expr { $slew_limit * (1.0 - $target_margin) }] [current_design]
set target_report $reports/slew_targets.rpt
report_check_types -max_slew -violators > $target_report
set_max_transition $slew_limit [current_design]
set targets {}
set target_pins 0
set report [open $target_report]
foreach line [split [read $report] \n] {
  if { ![string match *VIOLATED* $line] } {
    continue
  }
  if { ![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin] } {
    utl::error FLW 95 "unparsed line in $target_report: $line"
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 96 "$pin in $target_report is no connected cell pin"
  }
  dict set targets [[$iterm getNet] getName] 1
  incr target_pins
}
close $report
if { $target_pins == 0 } {
  utl::error FLW 97 "$target_report lists no pin: the target search read nothing"
}
# Clock nets stay out: their edits belong to the clock stages, and a net
# inside a register tree (13 loads, 103 ps at its driver) read over the
# threshold at its buffers' inputs.
set clock_drivers {}
foreach inst [clock_cells] {
  dict set clock_drivers [$inst getName] 1
}
set clock_targets 0
foreach name [dict keys $targets] {
  set net [$block findNet $name]
  set is_clock [expr { [$net getSigType] eq "CLOCK" }]
  foreach iterm [$net getITerms] {
    if { [dict exists $clock_drivers [[$iterm getInst] getName]] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      set is_clock 1
    }
  }
  if { $is_clock } {
    puts "target $name: a clock net, left to the clock stages"
    dict unset targets $name
    incr clock_targets
  }
}
set targets [dict keys $targets]
puts "slew targets: $target_pins pins on [llength $targets] nets, $clock_targets clock nets left out"

# WEAK DRIVERS
# A target net whose driver pin itself reads over weak_driver_slew drives
# its wire from too weak a cell (a flop's QN, or a BUFx3 on 187 um of wire).
# It takes a BUFx6f beside the driver, which the split below then divides.
set weak_driver_slew 100.0
set driver_buffers 0
set split_nets {}
foreach name $targets {
  set net [$block findNet $name]
  set driver NULL
  set loads {}
  set first_load NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set first_load $iterm
    }
  }
  if { $driver eq "NULL" || [llength [$net getBTerms]] > 0 } {
    puts "target $name: driven by a port or no cell, not buffered"
    lappend split_nets $name
    continue
  }
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set driver_slew [get_property $driver_pin slew_max]
  puts [format "target %s: %s %s, %d loads, driver slew %.1f ps" $name [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] [llength $loads] $driver_slew]
  if { $driver_slew > $weak_driver_slew } {
    lassign [[$driver getInst] getLocation] x y
    set buffer_name slew_driver_$driver_buffers
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $loads \
      -location [list [um $x] [um $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    set new_net [[[name_driver $first_load $buffer_name] findITerm Y] getNet]
    puts "  weak driver: $buffer_name added, loads now on [$new_net getName]"
    lappend split_nets [$new_net getName]
    incr driver_buffers
  } else {
    lappend split_nets $name
  }
}
puts "weak drivers buffered: $driver_buffers"
step_done targets

# SPLIT
# Every other net is held, so that repair_design acts on the targets alone.
# The wire length limit is set so that a target routed three times its
# Steiner length keeps its slew near 100 ps (wire delay grows with the
# square of the length: 250 um gave 570 ps).
set max_wire_length 30
set held {}
foreach net [$block getNets] {
  if { ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach name $split_nets {
  set net [$block findNet $name]
  if { [lsearch -exact $held $net] < 0 } {
    utl::error FLW 98 "target net $name was held before the stage"
  }
  $net setDoNotTouch 0
}
est::set_parasitics_src placement
repair_design -max_wire_length $max_wire_length -slew_margin 30
foreach net $held {
  $net setDoNotTouch 0
}
hold_test_controls
release_wires
step_done split

# LEGALIZATION
# Only cells that are new or resized since the stage began may move.
proc legalize_changed { reference } {
  set added 0
  set resized 0
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $reference $name] } {
      incr added
      continue
    }
    if { [lindex [dict get $reference $name] 0] ne [[$inst getMaster] getName] } {
      incr resized
      continue
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "$added cells added, $resized resized, [llength $locked] held in place"
  incr ::added $added
  incr ::resized $resized
}

set added 0
set resized 0
legalize_changed $placed
release_wires
step_done placement

# INCREMENTAL GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $reports/slew_congestion.rpt -verbose
set grt_figures [concat [time_on_global_routes grt] [clock_summary grt_]]
# The slew on the global routes, counted in the report as figures does.
set grt_report $reports/slew_grt_electrical.rpt
report_check_types -max_slew -violators > $grt_report
set report [open $grt_report]
set grt_slew [regexp -all {VIOLATED} [read $report]]
close $report
lappend grt_figures "grt_slew_violations $grt_slew"
puts "slew violations on the global routes: $grt_slew"
step_done global_route

# HOLD ON THE GLOBAL ROUTES
# The split adds delay, so hold can only gain, but a resized driver or a
# sharper slew can make data faster. Hold is repaired only if the global
# routes read a miss at either corner, with scan_en free as in the ECO stage.
set hold_floor 0.0
set hold_slow [sta::worst_slack -scene slow -min]
set hold_fast [sta::worst_slack -scene fast -min]
if { min($hold_slow, $hold_fast) < $hold_floor } {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  est::set_parasitics_src placement
  freeze_clock_cells 1
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
  unset_case_analysis [get_ports scan_en]
  # The setup margin covers a hold buffer's delay at SS. With 10 ps, on a
  # clean build, the repair put an HB4xp67 (60.4 ps at FF, 129.7 ps at SS)
  # ahead of four of l2_rsp_valid's loads; the beat gate enables behind it
  # fell from about +67 to -57.0 ps of setup on the global routes, and 83 of
  # them failed at sign-off. With 80 ps a dry run of this step on the same
  # database added 91 hold buffers, hold at FF read +3.4 ps and setup stayed
  # at -9.3 ps on the global routes.
  repair_timing -hold -hold_margin 10 -setup_margin 80 -max_buffer_percent 5
  set_case_analysis 0 [get_ports scan_en]
  foreach pattern $::flow(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells $pattern]
  }
  freeze_clock_cells 0
  legalize_changed $snapshot
  release_wires
  global_route -end_incremental -congestion_report_file $reports/slew_congestion2.rpt -verbose
  set grt_figures [concat $grt_figures [time_on_global_routes grt2] [clock_summary grt2_]]
}
lappend grt_figures [format "grt_hold_floor_check_slow_ps %.1f" $hold_slow] [format "grt_hold_floor_check_fast_ps %.1f" $hold_fast]
step_done hold

# DETAILED ROUTE
route_released
step_done detailed_route

if { $violations > 0 || $unrouted > 0 } {
  write_summary {}
  utl::error FLW 99 "the slew route ends with $violations DRC markers and $unrouted unrouted nets"
}

# PARASITICS AFTER
extract $::env(OUTPUT_DB) ${eco_files}_after.spef
set after_figures [concat [figures after] [clock_summary after_]]
step_done extract_after
write_summary [concat [list "slew_target_pins $target_pins" "slew_target_nets [llength $targets]" \
  "slew_driver_buffers $driver_buffers"] $after_figures]
report_design_area
