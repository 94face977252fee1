source $::env(PROJECT_DIR)/flow/eco_common.tcl
source $::env(PROJECT_DIR)/flow/clock_procs.tcl
set eco_files $::env(FLOW_DIR)/5_5_clean
set eco_report clean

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

# CLOCK PORT BUFFER
# clk meets the four tree muxes with no buffer between, which sign-off's
# electrical group counts as an unbuffered input. One buffer beside the port
# drives all four, so every sub-tree takes the same added delay.
set clk_port [$block findBTerm clk]
set loads {}
foreach iterm [[$clk_port getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
if { [llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ne "clk_buffer" } {
  set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set box [$clk_port getBBox]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pins \
    -location [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]] \
    -buffer_name clk_buffer -net_name clk_buffer_net
  name_driver [lindex $loads 0] clk_buffer
}
set clk_buffer [$block findInst clk_buffer]
puts "clock port buffer: [llength $loads] tree muxes"

# EARLY REGISTER GROUPS
# A group is a clock gate with its flops, or the ungated flops of one leaf
# net. On the tenth routed database's extraction the earliest flops of clk,
# 37 of them under 400 ps, sat behind the global route stage's delay buffers
# on sub-tree 2's register tree, whose routed wires came out shorter than
# their estimates. Each group more than early_margin under the median flop
# arrival takes one more BUFx4 ahead of it.
set early_margin 30.0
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
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]] } {
    dict lappend groups [list gate [$driver getName]] $clock_pin $value
  } else {
    dict lappend groups [list leaf [$net getName]] $clock_pin $value
  }
}
set median [lindex [lsort -real $values] [expr { [llength $values] / 2 }]]
set delayed 0
set delayed_flops 0
dict for {key pairs} $groups {
  lassign $key kind name
  set pins [dict keys $pairs]
  set mean [expr { [tcl::mathop::+ {*}[dict values $pairs]] / [llength $pins] }]
  if { $mean >= $median - $early_margin } {
    continue
  }
  incr delayed_flops [llength $pins]
  if { $kind eq "gate" } {
    set pins [list [[$block findInst $name] findITerm CLK]]
  }
  set sta_pins [lmap pin $pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sta_pins -location [pins_centre $pins] \
    -buffer_name clock_trim_$delayed -net_name clock_trim_net_$delayed
  puts [format "early group %s %s: %d flops at %.1f ps, median %.1f" $kind $name [llength [dict keys $pairs]] $mean $median]
  incr delayed
}
puts "early register groups: $delayed delayed, $delayed_flops flops"

# LEAF DRIVERS
# The port, test clock and phase gate buffers of the ECO stage are in place
# already, so only the leaf sizing acts here. The limit is lower than the ECO
# stage's: two clock pins at 74.1 ps at SS read 60.95 ps at TT.
set leaf_slew_limit 70.0
set balance_window 30.0
set clock_edit_parasitics extracted
source $::env(PROJECT_DIR)/flow/eco_clock.tcl

# UNLOADED CLOCK BUFFERS
# The global route stage's balance moved clock gates off leaf buffers and left
# some of those buffers driving nothing, still hung on their tree nets. On the
# tenth routed database five of the twelve leaf buffers of one level-4 net of
# sub-tree 0 drove nothing, the net's slew at its leaves was 206 ps at SS, and
# the gates below its other leaves held the latest flops of clk. They are
# removed, so that the net is routed again without them.
set removed 0
while { 1 } {
  set unloaded {}
  foreach inst [clock_cells] {
    set output [$inst findITerm Y]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $output eq "NULL" } {
      continue
    }
    set net [$output getNet]
    if { $net eq "NULL" } {
      lappend unloaded $inst
      continue
    }
    set loaded [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loaded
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
    puts "unloaded clock buffer [$inst getName] removed"
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "unloaded clock buffers: $removed removed"

# The port budgets count from the mean clock arrival, which the edits moved.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
if { [regexp {\[(WARNING|ERROR)} $messages] } {
  puts $messages
  utl::error FLW 91 "reading $::env(FLOW_SDC) after the clock edits gave warnings or errors"
}
release_wires
step_done clock_edits

# ELECTRICAL REPAIR
# On the extraction. The slew misses left by the ECO stage lie on 17 nets that
# its repair had estimated from placement and that were routed 1.7 to 3.7
# times their pins' span (a net 50 um across on 184 um of wire). Repair splits
# them on their extracted parasitics; the nets it changes are estimated from
# placement, as in the ECO stage.
est::set_parasitics_src placement
free_test_controls
repair_design -slew_margin 30
hold_test_controls
freeze_clock_cells 1
$clk_buffer setDoNotTouch 1
release_wires
step_done repair_design

# SETUP AND HOLD REPAIR
# As in the ECO stage, hold with scan_en free.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 300 -skip_buffer_removal
release_wires
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
foreach pattern $::flow(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
freeze_clock_cells 0
$clk_buffer setDoNotTouch 0
release_wires
step_done repair_timing

# LEGALIZATION
# Only cells that are new or resized since the reference may move.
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
global_route -end_incremental -congestion_report_file $reports/clean_congestion.rpt -verbose
set grt_figures [concat [time_on_global_routes grt] [clock_summary grt_]]
step_done global_route

# SECOND REPAIR ON THE GLOBAL ROUTES
# The rerouted clock nets move whole groups of flops: on the tenth routed
# database the level-4 net that lost its unloaded buffers took the flops
# below it about 50 ps earlier on its global route, and hold read -56.4 ps
# from them. Setup and hold are repaired again on the global routes, with
# 10 ps of hold margin for the clock nets' detailed routes.
set snapshot {}
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [list [[$inst getMaster] getName]]
}
global_route -start_incremental
est::set_parasitics_src placement
freeze_clock_cells 1
$clk_buffer setDoNotTouch 1
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 300 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
foreach pattern $::flow(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
freeze_clock_cells 0
$clk_buffer setDoNotTouch 0
legalize_changed $snapshot
release_wires
global_route -end_incremental -congestion_report_file $reports/clean_congestion2.rpt -verbose
set grt_figures [concat $grt_figures [time_on_global_routes grt2] [clock_summary grt2_]]
step_done second_repair

# DETAILED ROUTE
route_released
step_done detailed_route

if { $violations > 0 || $unrouted > 0 } {
  write_summary {}
  utl::error FLW 92 "the clean-up route ends with $violations DRC markers and $unrouted unrouted nets"
}

# PARASITICS AFTER
extract $::env(OUTPUT_DB) ${eco_files}_after.spef
set after_figures [concat [figures after] [clock_summary after_]]
step_done extract_after
write_summary $after_figures
report_design_area
