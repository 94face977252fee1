source $::env(PROJECT_DIR)/flow/load.tcl
set_thread_count $::env(FLOW_THREADS)
load_timing
set reports $::env(FLOW_DIR)/reports

source $::env(PROJECT_DIR)/flow/clock_procs.tcl

# SRAM CLOCK PINS
# The tree builder puts every macro on a macro tree of its own and clocks it
# far ahead of its flops. The clock pins are taken off before the tree is built
# and hung on the register tree of their bank afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_pins] SRAM clock pins taken off the tree"

# CLOCK GATE CLONES
# A register group's gate drives a quarter of the group's bits, which lie
# wherever the group's flops were placed, up to 85 um apart. The builder then
# puts a buffered sub-tree under each gate and clocks the gate up to 200 ps
# ahead of its flops, which takes that time from the enable path. Each gate is
# split into clones that share its clock, enable and test enable and drive at
# most 16 flops within 24 um, so that a clone drives its flops directly.
set clone_max_sinks 16
set clone_max_span [ord::microns_to_dbu 24]

proc split_sinks { sinks } {
  global clone_max_sinks clone_max_span
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $clone_max_sinks && $dx + $dy <= $clone_max_span } {
    return [list $sinks]
  }
  set index [expr { $dx >= $dy ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]]] \
    [split_sinks [lrange $sorted $half end]]]
}

set small_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set large_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_root.* [$inst getName]] } {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set clusters [split_sinks $sinks]
  set number 0
  foreach cluster $clusters {
    set xs [lmap sink $cluster { lindex $sink 1 }]
    set ys [lmap sink $cluster { lindex $sink 2 }]
    set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    set master [expr { [llength $cluster] > 8 ? $large_gate : $small_gate }]
    if { $number == 0 } {
      set clone $gate
      $clone swapMaster $master
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone$number"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$number"]
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr number
  }
}
puts "[llength $gates] clock gates, $clones clones added"

# PORT BUFFERS
# The flow's port buffering passes over inputs that case analysis holds, and
# the scan inputs were tied off at the time. Each input whose net reaches
# logic gets a buffer of its own next to its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk tclk} } {
    continue
  }
  set loads {}
  set logic 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
        set logic 1
      }
    }
  }
  if { !$logic } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin] + 1000), [$core xMax] - 1000) }]
  set y [expr { min(max($y, [$core yMin] + 1000), [$core yMax] - 1000) }]
  set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
    -location [list [um $x] [um $y]] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  incr port_buffers
}
puts "port buffers: $port_buffers inputs buffered"

# TEST CONTROL TREES
# scan_en and test_mode reach every scan flop and clock gate clone, and case
# analysis hides those loads from repair. They are freed while their buffer
# trees are built from the port buffers, ahead of the clock tree, and again
# wherever repair runs later.
estimate_parasitics -placement
free_test_controls
repair_design
hold_test_controls
detailed_placement

# TEST CLOCK BUFFER
# tclk reaches the phase counter, its reset synchronizer and the phase gates,
# and the tree builder is given only the register trees. One clock buffer
# next to them drives them all.
set tclk_net [[$block findBTerm tclk] getNet]
set pins {}
set xs {}
set ys {}
foreach iterm [$tclk_net getITerms] {
  if { [$iterm isInputSignal] } {
    set tclk_load $iterm
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
}
set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location [list [um $x] [um $y]] \
  -buffer_name tclk_buffer -net_name tclk_buffer_net
name_driver $tclk_load tclk_buffer
puts "test clock buffer: [llength $pins] loads"

# Each phase gate drives the wire to its tree mux through a clock buffer of
# its own (clock_procs.tcl).
buffer_phase_gates

# CLOCK TREE
# Clock wires are estimated on M5, which is where the tree's trunks run; the
# platform's default assumes far more resistance.
# Only the four sub-tree roots are named. The builder then takes each clock
# gate as a sink like a flop and builds nothing under it, so a gate is clocked
# with the ungated flops and its clone drives its own flops directly. Left to
# itself, it put the gates on a tree of their own up to 300 ps ahead of the
# flops that launch their enables.
set_wire_rc -clock -layer M5
set roots {}
foreach tree {0 1 2 3} {
  lappend roots [[[[$block findInst u_clock_root.u_tree_mux_$tree] findITerm Y] getNet] getName]
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -distance_between_buffers 40 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load -clk_nets [join $roots " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock buffers are placed where the builder wanted them and legalized here,
# so that the arrivals below are read from legal positions.
detailed_placement
estimate_parasitics -placement

# SUB-TREE BALANCE
# The builder makes one tree under each of the four tree muxes and balances
# none against the others. Each earlier tree gets buffers at its root until its
# mean flop arrival is within 10 ps of the latest one.
balance_sub_trees tree_delay placement 10.0 8

# LEAF BALANCE
# A unit is a clock gate with its flops, or the ungated flops of one leaf net.
# Late units are moved to an earlier net of their own sub-tree within 50 um,
# and early units are delayed by a buffer ahead of their clock pins, until the
# units lie within 20 ps of the upper quartile of the flop arrivals.
proc flop_arrivals {} {
  set values {}
  foreach inst [$::block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && [sub_tree [[$inst findITerm CLK] getNet]] >= 0 } {
      lappend values [arrival $inst CLK]
    }
  }
  return [lsort -real $values]
}

proc quantile { values fraction } {
  lindex $values [expr { int(([llength $values] - 1) * $fraction) }]
}

proc clock_units {} {
  set units {}
  foreach inst [$::block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { [sub_tree $net] < 0 } {
      continue
    }
    set gate NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate ne "NULL" } {
      dict lappend units [list gate [$gate getName]] $inst
    } else {
      dict lappend units [list leaf [$net getName]] $inst
    }
  }
  return $units
}

proc unit_pins { kind name flops } {
  if { $kind eq "gate" } {
    return [list [[$::block findInst $name] findITerm CLK]]
  }
  return [lmap flop $flops { $flop findITerm CLK }]
}

set values [flop_arrivals]
set target [quantile $values 0.75]
puts [format "leaf balance: flops from %.1f to %.1f ps, median %.1f, target %.1f" \
  [lindex $values 0] [lindex $values end] [quantile $values 0.5] $target]

# Late units are moved in rounds. A net takes at most one moved unit a round,
# and the arrivals are estimated again before the next round. With every move
# decided on the arrivals before any of them, one leaf net of the ninth
# database's tree stage ended with 27 clock gates, among them the late gates of
# the L2 link's beat registers and of bank 0's line buffers, and clocked their
# flops 35 to 55 ps after the target.
set radius [ord::microns_to_dbu 50]
set moved 0
for { set round 0 } { $round < 4 } { incr round } {
  array unset sub_tree_cache
  set candidates {}
  foreach tree {0 1 2 3} {
    set root [[[$block findInst u_clock_root.u_tree_mux_$tree] findITerm Y] getNet]
    foreach net [tree_nets $root 0] {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          lassign [[$iterm getInst] getLocation] x y
          lappend candidates [list $tree $net [arrival [$iterm getInst] Y] $x $y]
        }
      }
    }
  }
  set taken {}
  set round_moved 0
  dict for {key flops} [clock_units] {
    lassign $key kind name
    set mean [expr { [tcl::mathop::+ {*}[lmap flop $flops { arrival $flop CLK }]] / [llength $flops] }]
    if { $mean <= $target + 20.0 } {
      continue
    }
    set pins [unit_pins $kind $name $flops]
    set pin [lindex $pins 0]
    set tree [sub_tree [$pin getNet]]
    set below [expr { $mean - [arrival [$pin getInst] [[$pin getMTerm] getName]] }]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best NULL
    set best_error [expr { $mean - $target }]
    foreach candidate $candidates {
      lassign $candidate candidate_tree net net_arrival x y
      if { $candidate_tree != $tree || [dict exists $taken [$net getName]] || $net eq [$pin getNet]
           || abs($x - $pin_x) + abs($y - $pin_y) > $radius } {
        continue
      }
      set error [expr { abs($net_arrival + $below + 10.0 - $target) }]
      if { $error < $best_error - 15.0 } {
        set best $net
        set best_error $error
      }
    }
    if { $best ne "NULL" } {
      foreach pin $pins {
        $pin disconnect
        $pin connect $best
      }
      dict set taken [$best getName] 1
      incr round_moved
    }
  }
  incr moved $round_moved
  puts "leaf balance move round $round: $round_moved late units moved"
  if { $round_moved == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Moving units can leave a tree buffer with nothing to drive. Such buffers are
# removed, and their drivers in turn if they are left unloaded.
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || [sub_tree $net] < 0 } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  array unset sub_tree_cache
}
estimate_parasitics -placement
puts "leaf balance: $moved late units moved to earlier nets, $removed unloaded tree buffers removed"

set delayed 0
for { set round 0 } { $round < 5 } { incr round } {
  array unset sub_tree_cache
  set inserted 0
  dict for {key flops} [clock_units] {
    lassign $key kind name
    set mean [expr { [tcl::mathop::+ {*}[lmap flop $flops { arrival $flop CLK }]] / [llength $flops] }]
    if { $mean >= $target - 20.0 } {
      continue
    }
    set iterms [unit_pins $kind $name $flops]
    set pins [lmap pin $iterms { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [pins_centre $iterms] \
      -buffer_name clock_delay_${round}_$delayed -net_name clock_delay_net_${round}_$delayed
    incr delayed
    incr inserted
  }
  puts "leaf balance round $round: $inserted early units delayed"
  if { $inserted == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
array unset sub_tree_cache
set values [flop_arrivals]
puts [format "leaf balance: flops from %.1f to %.1f ps, median %.1f, %d delay buffers" \
  [lindex $values 0] [lindex $values end] [quantile $values 0.5] $delayed]

# MACRO CLOCKS
# Each macro joins the ungated net of its own sub-tree whose arrival is nearest
# 40 ps ahead of the mean arrival of the flops, gated ones too, within 60 um of
# its clock pin. It takes no trunk net and no net that another macro holds
# (drives_trunk, holds_other_macro in clock_procs.tcl).
set radius [ord::microns_to_dbu 60]
foreach entry $macro_pins {
  lassign $entry iterm root
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set sum 0.0
  set count 0
  set candidates {}
  foreach net [tree_nets $root 1] {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [[$load getMTerm] getName] ne "CLK" || ![string match SDFH* [[$inst getMaster] getName]] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { abs($x - $pin_x) + abs($y - $pin_y) < $radius } {
        set sum [expr { $sum + [arrival $inst CLK] }]
        incr count
      }
    }
  }
  foreach net [tree_nets $root 0] {
    if { [drives_trunk $net] || [holds_other_macro $net $iterm] } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
        lassign [[$driver getInst] getLocation] x y
        lappend candidates [list $net [arrival [$driver getInst] Y] [expr { abs($x - $pin_x) + abs($y - $pin_y) }]]
      }
    }
  }
  if { $count == 0 || $candidates eq {} } {
    utl::error FLW 60 "no register tree near [$macro getName]"
  }
  set target [expr { $sum / $count - 40.0 }]
  set best {}
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate net net_arrival distance
    set cost [expr { abs($net_arrival - $target) + ($distance > $radius ? 1000.0 : 0.0) }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $candidate
    }
  }
  lassign $best net net_arrival distance
  $iterm connect $net
  puts [format "%s/%s on %s: %.1f ps, flops nearby %.1f ps (%d), %.1f um away" [$macro getName] \
    [[$iterm getMTerm] getName] [$net getName] $net_arrival [expr { $sum / $count }] $count [um $distance]]
}
estimate_parasitics -placement
hang_macros [lmap entry $macro_pins { lindex $entry 0 }] placement 5

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, so the
# SDC is read again once the tree exists.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
if { [regexp {\[(WARNING|ERROR)} $messages] } {
  puts $messages
  utl::error FLW 61 "reading $::env(FLOW_SDC) after the tree gave warnings or errors"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Setup is repaired first. Hold repair may then use the kit's HB delay cells,
# which the platform's *xp* pattern otherwise bars.
# Setup repair is bounded: without a limit it ran over 20 minutes on the
# first pass through 2,700 endpoints.
# The clones multiply the loads of scan_en, which repair_design passes over
# while case analysis holds it, so it is freed for this step.
free_test_controls
repair_design
hold_test_controls
freeze_clock_cells 1
repair_timing -setup -repair_tns 0 -max_iterations 400

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -setup_margin 50 -max_buffer_percent 20
set hold_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $before_hold [$inst getName]] } {
    lappend hold_cells $inst
  }
}
foreach pattern $::flow(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
freeze_clock_cells 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# Skew is the spread of clock arrivals at the flops, within clk and within
# each sub-tree, which carries one shift phase in shift mode.
set summary [open $reports/cts_summary.txt w]
puts $summary [join [clock_summary ""] \n]
foreach entry $macro_pins {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  puts $summary [format "macro %s/%s arrival_ps %.1f" [$inst getName] [[$iterm getMTerm] getName] \
    [arrival $inst [[$iterm getMTerm] getName]]]
}
puts $summary [format "wns_setup_slow_ps %.1f" [sta::worst_slack -scene slow -max]]
puts $summary [format "tns_setup_slow_ps %.1f" [sta::total_negative_slack -scene slow -max]]
puts $summary [format "wns_hold_fast_ps %.1f" [sta::worst_slack -scene fast -min]]
puts $summary [format "tns_hold_fast_ps %.1f" [sta::total_negative_slack -scene fast -min]]
puts $summary [format "wns_hold_slow_ps %.1f" [sta::worst_slack -scene slow -min]]
set cells {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    lappend cells $inst
  }
}
set total_area [cell_area $cells]
set hold_area [cell_area $hold_cells]
puts $summary [format "hold_cells %d" [llength $hold_cells]]
puts $summary [format "hold_area_um2 %.1f of %.1f (%.2f%%)" $hold_area $total_area [expr { 100.0 * $hold_area / $total_area }]]
close $summary
puts [exec cat $reports/cts_summary.txt]

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area

global_connect
check_supplies
write_stage
