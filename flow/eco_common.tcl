# Shared by the ECO stages (eco.tcl, eco_reroute.tcl): the session start
# on a routed database, the extraction, the figures, the record of each
# net's pins and cells, the release of changed nets' wires, the timing on
# global routes, and the detailed route in a session of its own.
# ::eco_files is the stage's file prefix in the flow folder and ::eco_report
# the prefix of its reports.

source $::env(PROJECT_DIR)/flow/load.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set reports $::env(FLOW_DIR)/reports

# CHAIN HEADS
# load_timing takes out the CLK to SI arcs of the flops on the scan inputs.
# Once the chains are stitched those flops are the chain heads, whose hold
# sign-off times, so their arcs are enabled again.
set heads {}
foreach net [get_nets -quiet scan_in*] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin lib_pin_name] eq "SI" } {
      lappend heads [get_cells -of_objects $pin]
    }
  }
}
if { [llength $heads] > 0 } {
  unset_disable_timing -from CLK -to SI $heads
}

# NAME CLASHES
# A lockup latch and the net it drives share a name, which the SPEF reader
# takes for a pin, so the nets are renamed here as finish.tcl does.
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
  }
}

set step_start [clock seconds]
set step_times {}
proc step_done { step } {
  set seconds [expr { [clock seconds] - $::step_start }]
  lappend ::step_times $step $seconds
  puts "eco step $step $seconds s"
  set ::step_start [clock seconds]
}

# A session that reads its commands from standard input carries on after an
# error and exits with 0, so the commands run inside a catch that exits with 1.
proc run_session { commands log } {
  set script "if { \[catch {\n$commands\n} message\] } {\n"
  append script "  puts \"session failed: \$message\"\n  exit 1\n}\n"
  exec openroad -threads $::env(FLOW_THREADS) -no_init -no_splash << $script > $log 2>@1
}

# Extraction rewrites the wires it reads (odb::orderWires), which leaves shorts
# in a routed database. Each extraction therefore runs in a session of its
# own on a written copy, and this session only reads the SPEF.
proc extract { database spef } {
  set commands [join [list \
    [list read_db $database] \
    [list extract_parasitics -ext_model_file $::flow(PLATFORM_DIR)/rcx_patterns.rules] \
    [list write_spef $spef]] \n]
  run_session $commands [file rootname $spef].log
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  # The port budgets count from the mean clock arrival at the registers, which
  # moves with the parasitics, so the SDC is read again on the new ones.
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  if { [regexp {\[(WARNING|ERROR)} $messages] } {
    puts $messages
    utl::error FLW 85 "reading $::env(FLOW_SDC) on the extracted parasitics gave warnings or errors"
  }
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return $nets
}

proc figures { prefix } {
  set lines {}
  foreach scene {slow fast} {
    lappend lines [format "%s_wns_setup_%s_ps %.1f" $prefix $scene [sta::worst_slack -scene $scene -max]]
    lappend lines [format "%s_tns_setup_%s_ps %.1f" $prefix $scene [sta::total_negative_slack -scene $scene -max]]
    lappend lines [format "%s_wns_hold_%s_ps %.1f" $prefix $scene [sta::worst_slack -scene $scene -min]]
    lappend lines [format "%s_tns_hold_%s_ps %.1f" $prefix $scene [sta::total_negative_slack -scene $scene -min]]
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $::reports/${::eco_report}_${prefix}_setup.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $::reports/${::eco_report}_${prefix}_hold.rpt

  # sta::max_fanout_violation_count crashes in this build, so the violating
  # pins are counted in the report.
  set electrical $::reports/${::eco_report}_${prefix}_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  set report [open $electrical]
  foreach line [split [read $report] \n] {
    if { [regexp {^max (slew|capacitance|fanout)} $line -> section] } {
      continue
    }
    if { [string match *VIOLATED* $line] } {
      if { ![dict exists $counts $section] } {
        utl::error FLW 84 "violation outside a known section of $electrical"
      }
      dict incr counts $section
    }
  }
  close $report
  lappend lines "${prefix}_slew_violations [dict get $counts slew]"
  lappend lines "${prefix}_cap_violations [dict get $counts capacitance]"
  lappend lines "${prefix}_fanout_violations [dict get $counts fanout]"
  puts [join $lines \n]
  return $lines
}

# STATE BEFORE REPAIR
# The masters, places and pins that release_wires compares against.
proc record_state {} {
  set ::rerouted {}
  set ::placed {}
  foreach inst [$::block getInsts] {
    dict set ::placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::connections {}
  foreach net [signal_nets] {
    if { [$net getWire] ne "NULL" } {
      dict set ::connections [$net getName] [net_pins $net]
    }
  }
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A net loses its wires once its pins changed or one of its cells moved or
# took a master of another shape, so that the detailed router routes it
# afresh. A swap to another threshold voltage keeps the pin shapes, and with
# them the wires.
proc master_shapes { name } {
  global shape_cache
  if { [info exists shape_cache($name)] } {
    return $shape_cache($name)
  }
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr { $layer eq "NULL" ? "via" : [$layer getName] }]
        lappend shapes [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] in {ROUTING CUT} } {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shape_cache($name) $shapes
  return $shapes
}

proc changed_inst { inst } {
  set name [$inst getName]
  if { ![dict exists $::placed $name] } {
    return 1
  }
  lassign [dict get $::placed $name] master location orient
  if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
    return 1
  }
  set now [[$inst getMaster] getName]
  return [expr { $now ne $master && [master_shapes $now] ne [master_shapes $master] }]
}

proc release_wires {} {
  set released 0
  foreach net [signal_nets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set name [$net getName]
    set changed [expr { ![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net] }]
    if { !$changed } {
      foreach iterm [$net getITerms] {
        if { [changed_inst [$iterm getInst]] } {
          set changed 1
          break
        }
      }
    }
    if { $changed } {
      odb::dbWire_destroy $wire
      lappend ::rerouted $name
      incr released
    }
  }
  puts "$released nets lose their wires"
}

# DETOURS AND TIMING ON THE GLOBAL ROUTES
# Each rerouted net's guide length (the longer side of each guide box) is
# set against its pins' span, so that a detour shows before the detailed
# route.
proc count_detours { file } {
  set detours [open $file w]
  set detoured 0
  foreach name [lsort -unique $::rerouted] {
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    set span [expr { ([$box dx] + [$box dy]) / 1000.0 }]
    set length 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr { $length + max([$box dx], [$box dy]) / 1000.0 }]
    }
    puts $detours [format "%s %.1f %.1f" $name $span $length]
    if { $span > 20.0 && $length > 3.0 * $span } {
      incr detoured
    }
  }
  close $detours
  return $detoured
}

# The rerouted nets are timed on their global routes and every other net on
# the extraction before the stage. estimate_parasitics -global_routing gives
# every net its guides' parasitics, so the extracted parasitics of the nets
# that kept their wires are read again on top, from a copy of the SPEF
# without the rerouted nets.
proc time_on_global_routes { prefix } {
  estimate_parasitics -global_routing
  set names [open ${::eco_files}_rerouted.txt w]
  set expected 0
  foreach name [lsort -unique $::rerouted] {
    puts $names $name
    if { [dict exists $::connections $name] } {
      incr expected
    }
  }
  close $names
  set kept ${::eco_files}_kept.spef
  set dropped [exec python3 $::env(PROJECT_DIR)/flow/spef_drop.py \
    ${::eco_files}_before.spef ${::eco_files}_rerouted.txt $kept]
  # Every rerouted net that had wires before the stage is in the SPEF.
  if { $dropped != $expected } {
    utl::error FLW 87 "the SPEF held $dropped of the $expected rerouted nets that had wires"
  }
  read_spef -corner slow $kept
  read_spef -corner fast $kept
  file delete $kept
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  if { [regexp {\[(WARNING|ERROR)} $messages] } {
    puts $messages
    utl::error FLW 88 "reading $::env(FLOW_SDC) on the global routes gave warnings or errors"
  }
  set lines [list "${prefix}_detoured_nets [count_detours $::reports/${::eco_report}_${prefix}_detours.txt]" \
    "${prefix}_rerouted_nets [llength [lsort -unique $::rerouted]]" \
    [format "${prefix}_wns_setup_slow_ps %.1f" [sta::worst_slack -scene slow -max]] \
    [format "${prefix}_tns_setup_slow_ps %.1f" [sta::total_negative_slack -scene slow -max]] \
    [format "${prefix}_wns_hold_slow_ps %.1f" [sta::worst_slack -scene slow -min]] \
    [format "${prefix}_wns_hold_fast_ps %.1f" [sta::worst_slack -scene fast -min]]]
  puts [join $lines \n]
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $::reports/${::eco_report}_${prefix}_setup.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $::reports/${::eco_report}_${prefix}_hold.rpt
  return $lines
}

# DETAILED ROUTE
# The router runs in a session of its own on a written copy. It can stop with
# DRT-1231 on a pin of a net that was not touched: that net loses its wires
# too, and the router starts again in a fresh session, because a second
# detailed_route in one session kept 732 markers that it never cleared.
# On the sixth routed database the two pins that it named (a T request flop's
# SE and a miss table line's D) had no added, moved or resized cell within
# 4 um, so the release is widened to every signal net of the named pin's cell
# (its clock net keeps its wires), and the router may start again up to five
# times.
proc route_released {} {
  global attempts violations unrouted
  global_connect
  check_supplies
  set route_input ${::eco_files}_grt.odb
  set route_log ${::eco_files}_route.log
  set drc_report $::reports/${::eco_report}_drc.rpt
  set route_commands [join [list \
    [list read_db $route_input] \
    "set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) -clock M4-$::flow(MAX_ROUTING_LAYER)" \
    [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 -save_guide_updates -verbose 1] \
    {design_is_routed -verbose} \
    [list write_db $::env(OUTPUT_DB)]] \n]

  set attempts 0
  while { 1 } {
    incr attempts
    write_db $route_input
    file delete -force $drc_report
    set failed [catch { run_session $route_commands $route_log } message]
    set log [open $route_log]
    set routing [read $log]
    close $log
    puts $routing
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $routing]
    if { $pins eq {} || $attempts >= 6 } {
      utl::error FLW 80 "detailed route failed after $attempts attempts: $message"
    }
    foreach {line pin} $pins {
      set iterm [$::block findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        utl::error FLW 81 "DRT-1231 names $pin, which is no connected cell pin"
      }
      foreach cell_pin [[$iterm getInst] getITerms] {
        set net [$cell_pin getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
             || [[$cell_pin getMTerm] getSigType] eq "CLOCK" } {
          continue
        }
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        lappend ::rerouted [$net getName]
        puts "wires of [$net getName] removed for $pin"
      }
    }
  }
  file delete $route_input

  if { ![file exists $drc_report] } {
    utl::error FLW 82 "the router wrote no DRC report"
  }
  set drc [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  set unrouted [regexp -all {ODB-0232} $routing]
  puts "detailed route violations $violations, unrouted nets $unrouted, $attempts attempts"
}

proc write_summary { lines } {
  set summary [open $::reports/${::eco_report}_summary.txt w]
  puts $summary [join $::before_figures \n]
  puts $summary [join $::grt_figures \n]
  puts $summary "cells_added $::added"
  puts $summary "cells_resized $::resized"
  puts $summary "nets_rerouted [llength [lsort -unique $::rerouted]]"
  puts $summary "route_attempts $::attempts"
  puts $summary "router_violations $::violations"
  puts $summary "unrouted_nets $::unrouted"
  foreach line $lines {
    puts $summary $line
  }
  foreach {step seconds} $::step_times {
    puts $summary "time_${step}_s $seconds"
  }
  close $summary
  puts [exec cat $::reports/${::eco_report}_summary.txt]
}
