source $::env(PROJECT_DIR)/flow/eco_common.tcl
source $::env(PROJECT_DIR)/flow/clock_procs.tcl
set eco_files $::env(FLOW_DIR)/5_4_reroute
set eco_report reroute

# REROUTE STAGE
# The ECO stage's incremental global route works on the guides that the
# detailed router saved, in which every kept net already fills its edges, so
# it took 107 of the nets that it rerouted round at more than three times
# their span. On the balance fix's database the detailed router followed those
# guides: the worst setup path's net, 55.7 um across, was routed 176.4 um long
# (M5 76.9, M4 32.2, M7 33.0, M6 21.2, M3 12.1 um), and another of 47.1 um
# took 199.0 um, so the loss of setup after the stage came from the length
# and not from the layers (run record "Reroute stage on the ECO stage").
# This stage therefore takes the wires off the nets that are routed far
# round, gives them the guides of a fresh global route of every net, which
# sees the design's real congestion rather than the saved guides, repairs what
# is left on the routed extraction and those global routes, and routes the
# changed nets again.

# PARASITICS BEFORE
set scratch ${eco_files}_input.odb
write_db $scratch
extract $scratch ${eco_files}_before.spef
file delete $scratch
set before_figures [figures before]
step_done extract_before

record_state

# DETOURED NETS
# A signal net over 20 um across is routed far round when its wires are more
# than three times its pins' span, or more than twice its span where its
# driver's setup slack at SS is under 20 ps (the SDC's unit is the ps). A net of many pins can need more
# than its span, so the lower bar applies only where timing is at stake.
proc wire_length { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                       $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set previous {}
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      set point [$decoder getPoint]
      if { $previous ne {} } {
        set length [expr { $length + abs([lindex $point 0] - [lindex $previous 0])
                                   + abs([lindex $point 1] - [lindex $previous 1]) }]
      }
      set previous $point
    }
  }
  return [expr { $length / 1000.0 }]
}

proc driver_setup_slack { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin ne "" } {
        set slack [get_property $pin slack_max]
        if { [string is double -strict $slack] } {
          return $slack
        }
      }
    }
  }
  return 1e9
}

# Clock nets keep their wires: a net on any cell's clock pin is left alone.
proc is_clock_net { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

set detours [open $reports/reroute_released_detours.txt w]
puts $detours "# net span_um routed_um driver_setup_slack_ps"
set released_detours 0
foreach net [signal_nets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [$net getSigType] eq "CLOCK" || [is_clock_net $net] } {
    continue
  }
  set box [$net getTermBBox]
  set span [expr { ([$box dx] + [$box dy]) / 1000.0 }]
  if { $span <= 20.0 } {
    continue
  }
  set length [wire_length $wire]
  if { $length <= 2.0 * $span } {
    continue
  }
  set slack [driver_setup_slack $net]
  if { $length > 3.0 * $span || $slack < 20.0 } {
    odb::dbWire_destroy $wire
    lappend rerouted [$net getName]
    incr released_detours
    puts $detours [format "%s %.1f %.1f %.1f" [$net getName] $span $length $slack]
  }
}
close $detours
if { $released_detours == 0 } {
  utl::warn FLW 90 "no net is routed far round"
}
puts "nets routed far round, wires taken off: $released_detours (worst setup slack [format %.1f [sta::worst_slack -scene slow -max]] ps)"
step_done detours

# FRESH GLOBAL ROUTE
# Every net is routed globally as in the global route stage, with its layers
# and adjustments; the nets that keep their wires keep them, and only the
# released nets take these guides.
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) -clock M4-$::flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$::flow(MAX_ROUTING_LAYER) 0.1
proc route_overflow { routing } {
  set overflow -1
  regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing -> overflow
  if { $overflow < 0 } {
    utl::error FLW 91 "the global route's overflow line was not found"
  }
  return $overflow
}
utl::teeStringBegin
global_route -congestion_report_file $reports/reroute_congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
set overflow [route_overflow [utl::teeStringEnd]]
if { $overflow != 0 } {
  utl::error FLW 92 "the fresh global route ends with overflow $overflow"
}
set grt_figures [list "released_detoured_nets $released_detours" "fresh_overflow $overflow"]
set grt_figures [concat $grt_figures [time_on_global_routes grt]]
step_done fresh_global_route

# REPAIR
# On the released nets' global routes and the extraction of every other net.
# The nets that repair changes are estimated from their placement, as in the
# ECO stage. Slew is repaired 10% under the limit: the extraction of the
# kept nets is exact, and the ECO stage's 30% gave long-wire buffers whose
# nets were then routed far round.
# Hold is repaired with scan_en free: the flow's SDC holds it at 0, so its
# paths into the SE pins were not timed, and sign-off's capture mode, which
# leaves it free, found one SE pin 2.0 ps short at FF after the ECO stage.
# test_mode stays at 0, which holds the test clock muxes on clk as capture
# mode's constants on their selects do. A hold margin of 10 ps in place of 5
# found 505 endpoints and added 408 buffers on the balance fix's database,
# where the ECO stage's 5 ps had left func hold met at every corner.
global_route -start_incremental
est::set_parasitics_src placement
free_test_controls
repair_design -slew_margin 10
hold_test_controls
freeze_clock_cells 1
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 300 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
foreach pattern $::flow(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
freeze_clock_cells 0
step_done repair

# LEGALIZATION
# Only new and resized cells may move.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] } {
    incr added
    continue
  }
  if { [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName] } {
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
release_wires
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/reroute_congestion2.rpt -verbose
set overflow [route_overflow [utl::teeStringEnd]]
if { $overflow != 0 } {
  utl::error FLW 93 "the incremental global route after repair ends with overflow $overflow"
}
lappend grt_figures "repair_cells_added $added" "repair_cells_resized $resized"
set grt_figures [concat $grt_figures [time_on_global_routes grt2]]
step_done incremental_global_route

# A run that is to be judged at the global route stops here.
if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route" } {
  set summary [open $reports/reroute_summary.txt w]
  puts $summary [join [concat $before_figures $grt_figures] \n]
  foreach {step seconds} $step_times {
    puts $summary "time_${step}_s $seconds"
  }
  close $summary
  puts [exec cat $reports/reroute_summary.txt]
  utl::error FLW 94 "ECO_STOP=global_route: stopped before the detailed route, no database written"
}

# DETAILED ROUTE
route_released
step_done detailed_route
if { $violations > 0 || $unrouted > 0 } {
  write_summary {}
  utl::error FLW 95 "the reroute stage ends with $violations DRC markers and $unrouted unrouted nets"
}

# PARASITICS AFTER
extract $::env(OUTPUT_DB) ${eco_files}_after.spef
set after_figures [figures after]
step_done extract_after
write_summary $after_figures
report_design_area
