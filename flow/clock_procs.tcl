proc um { value } {
  ord::dbu_to_microns $value
}

proc cell_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  return $area
}

proc tree_nets { net through_gates } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [string match BUF* $master] } {
      set output [[$iterm getInst] findITerm Y]
    } elseif { $through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      set output [[$iterm getInst] findITerm GCLK]
    } else {
      continue
    }
    if { [$output getNet] ne "NULL" } {
      lappend nets {*}[tree_nets [$output getNet] $through_gates]
    }
  }
  return $nets
}

proc arrival { inst pin } {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

proc sub_tree { net } {
  global sub_tree_cache
  set name [$net getName]
  if { [info exists sub_tree_cache($name)] } {
    return $sub_tree_cache($name)
  }
  set tree -1
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [regexp {u_tree_mux_(\d)$} [$driver getName] -> tree] } {
      break
    }
    set master [[$driver getMaster] getName]
    set input NULL
    if { [string match ICG* $master] } {
      set input [[$driver findITerm CLK] getNet]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set input [[$driver findITerm A] getNet]
    }
    if { $input ne "NULL" } {
      set tree [sub_tree $input]
    }
  }
  set sub_tree_cache($name) $tree
  return $tree
}

proc spread { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list $low $high $mean]
}

proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
proc hold_test_controls {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# The tree muxes, the buffers and inverters of the register trees, the test
# clock buffer and the phase gates' buffers. The clock gates are left out: repair must be free to
# buffer their enables, and no other clock gate master may be used anyway.
proc clock_cells {} {
  set cells {}
  foreach tree {0 1 2 3} {
    set mux [$::block findInst u_clock_root.u_tree_mux_$tree]
    lappend cells $mux
    foreach net [tree_nets [[$mux findITerm Y] getNet] 1] {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} $master] } {
          lappend cells [$iterm getInst]
        }
      }
    }
  }
  foreach name {tclk_buffer phase_buffer_0 phase_buffer_1 phase_buffer_2 phase_buffer_3} {
    set buffer [$::block findInst $name]
    if { $buffer ne "NULL" } {
      lappend cells $buffer
    }
  }
  return [lsort -unique $cells]
}

# Timing repair swapped clock buffers and tree muxes to SLVT and moved whole
# sub-trees 40 to 60 ps earlier, so the tree is held still while setup and
# hold are repaired. repair_design runs before the hold, because it buffers
# the tree muxes' select net while the test controls are freed, and a held
# load stops it (RSZ-3006). Held cells are released before global_connect,
# which passes over them.
proc freeze_clock_cells { frozen } {
  set count 0
  foreach inst [clock_cells] {
    $inst setDoNotTouch $frozen
    incr count
  }
  puts "clock cells [expr { $frozen ? "held" : "released" }]: $count"
}

# Spread of the clock arrivals at the flops, within clk and within each sub-tree
proc clock_summary { prefix } {
  global sub_tree_cache
  array unset sub_tree_cache
  set all_arrivals {}
  foreach tree {0 1 2 3} {
    set arrivals($tree) {}
  }
  foreach inst [$::block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set tree [sub_tree [[$inst findITerm CLK] getNet]]
    if { $tree < 0 } {
      continue
    }
    set value [arrival $inst CLK]
    lappend arrivals($tree) $value
    lappend all_arrivals $value
  }
  set lines {}
  lassign [spread $all_arrivals] low high mean
  lappend lines [format "%sclk_insertion_mean_ps %.1f" $prefix $mean]
  lappend lines [format "%sclk_insertion_range_ps %.1f %.1f" $prefix $low $high]
  lappend lines [format "%sclk_skew_ps %.1f" $prefix [expr { $high - $low }]]
  foreach tree {0 1 2 3} {
    lassign [spread $arrivals($tree)] low high mean
    lappend lines [format "%stree%d_flops %d insertion_mean_ps %.1f skew_ps %.1f" $prefix $tree \
      [llength $arrivals($tree)] $mean [expr { $high - $low }]]
  }
  return $lines
}

# Centre of a group of pins, in microns, where a buffer ahead of them goes
proc pins_centre { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [um [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]] \
    [um [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]]
}

# Each earlier sub-tree gets buffers at its root until its mean flop arrival is
# within tolerance of the latest one, for at most the given number of rounds.
proc tree_means {} {
  foreach tree {0 1 2 3} {
    set values($tree) {}
  }
  foreach inst [$::block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set tree [sub_tree [[$inst findITerm CLK] getNet]]
      lappend values($tree) [arrival $inst CLK]
    }
  }
  set means {}
  foreach tree {0 1 2 3} {
    lappend means [lindex [spread $values($tree)] 2]
  }
  return $means
}

proc balance_sub_trees { prefix parasitics tolerance rounds } {
  global sub_tree_cache
  for { set round 0 } { $round < $rounds } { incr round } {
    array unset sub_tree_cache
    set means [tree_means]
    set latest [tcl::mathfunc::max {*}$means]
    puts [format "balance round %d: sub-tree means %s ps" $round [lmap mean $means { format %.1f $mean }]]
    set late {}
    foreach tree {0 1 2 3} mean $means {
      if { $latest - $mean > $tolerance } {
        lappend late $tree
      }
    }
    if { [llength $late] == 0 } {
      break
    }
    # On the global routes the root buffers and the cells that the placer
    # moves for them are routed by an incremental route around the edit. A
    # second plain global_route in the session left 1,001 pins without a route
    # on a rebuilt tree stage (EST-0026), whose estimate put flops up to
    # 668.8 ps, and the leaf balance then delayed 156 units on those figures.
    # An estimate from placement before the one from the global routes
    # empties the estimator's list of edited nets, whose entries otherwise stop
    # the next clock edit with EST-0104. A route or estimate that misses a
    # route stops the stage. The messages are read from the start of the edit,
    # since the incremental route can print them too, and the logger's line
    # for the thousandth one names EST-0026 as well.
    # ::balance_plain_route is set only by the stop's bad input
    # (balance_stop_bad.tcl): the edit is then routed by a plain global_route,
    # the sequence that missed the routes.
    set plain [expr { [info exists ::balance_plain_route] && $::balance_plain_route }]
    utl::teeStringBegin
    if { $parasitics eq "global_routing" && !$plain } {
      global_route -start_incremental
    }
    foreach tree $late {
      set mux [$::block findInst u_clock_root.u_tree_mux_$tree]
      set root [[$mux findITerm Y] getNet]
      lassign [$mux getLocation] x y
      insert_buffer -net [$root getName] -buffer_cell BUFx12_ASAP7_75t_L \
        -location [list [um $x] [um $y]] \
        -buffer_name u_clock_root.${prefix}_${tree}_$round -net_name clk_${prefix}_${tree}_$round
    }
    detailed_placement
    if { $parasitics eq "global_routing" } {
      if { $plain } {
        global_route -allow_congestion
      } else {
        global_route -end_incremental
      }
      estimate_parasitics -placement
    }
    estimate_parasitics -$parasitics
    set messages [utl::teeStringEnd]
    if { [regexp {EST-0026} $messages] } {
      utl::error FLW 121 "balance_sub_trees: the edit of round $round misses routes (EST-0026)"
    }
  }
}

# PHASE GATE BUFFERS
# The four phase gates stand beside tclk at the east edge and the tree muxes
# near the middle of the block, about 137 um away. A phase gate's ICGx1 drove
# that wire alone, and sign-off read 0.54 ns of slew at a tree mux input at
# SS on the third routed database. Each phase gate output gets a clock buffer
# beside the gate, which drives the wire to its mux. A net that already has
# the buffer is left alone, so the procedure can run at every stage.
proc buffer_phase_gates {} {
  set inserted 0
  foreach phase {0 1 2 3} {
    set name phase_buffer_$phase
    if { [$::block findInst $name] ne "NULL" } {
      continue
    }
    set gate [$::block findInst u_clock_root.u_phase_gate_$phase.u_icg]
    if { $gate eq "NULL" } {
      error "buffer_phase_gates: no phase gate u_clock_root.u_phase_gate_$phase.u_icg"
    }
    set out [$gate findITerm GCLK]
    set net [$out getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      error "buffer_phase_gates: phase gate $phase drives nothing"
    }
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lassign [$out getAvgXY] found x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name $name -net_name ${name}_net
    name_driver [lindex $loads 0] $name
    incr inserted
  }
  puts "phase gate buffers: $inserted inserted"
}

# insert_buffer appends a number to the name that it is given, so the buffer
# that now drives a load pin is renamed to the plain name, by which
# clock_cells and later stages find it.
proc name_driver { load name } {
  foreach iterm [[$load getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [$inst getName] ne $name } {
        $inst rename $name
      }
      return $inst
    }
  }
  error "name_driver: no driver on the net of [[$load getInst] getName]"
}

# MACRO CLOCK LEAD
# Each macro clock pin hangs on an ungated net of its own sub-tree, so that it
# arrives 40 ps ahead of the mean arrival of the flops within 60 um. The pin's
# load and the wire to it arrive later than the net's driver, by 12 to 63 ps on
# the tree of b256335, which then left the macros up to 44 ps late instead of
# 40 ps early. So each pin is moved in rounds: its offset from its driver is
# measured, added to every untried candidate net's arrival, the pin moves to
# the best one, and the parasitics are estimated again. A net takes one moved
# pin a round, since each pin's load moves the others on its net, and each pin
# ends on the net where it was measured nearest its target. Delay and balance
# buffers are no candidates, because the balance on the global routes bypasses
# delay buffers with all their loads.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach name {clk rclk wclk} {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_arrival { iterm } {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc macro_lead { iterm } {
  global sub_tree_cache
  set radius [ord::microns_to_dbu 60]
  set tree [sub_tree [$iterm getNet]]
  if { $tree < 0 } {
    error "macro_lead: [[$iterm getInst] getName] is on no sub-tree"
  }
  set root [[[$::block findInst u_clock_root.u_tree_mux_$tree] findITerm Y] getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set sum 0.0
  set count 0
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
  set candidates {}
  foreach net [tree_nets $root 0] {
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if { [$driver isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
           && ![regexp {^clock_(delay|balance)_} [$inst getName]] && ![drives_trunk $net] } {
        lassign [$inst getLocation] x y
        lappend candidates [list $net [arrival $inst Y] [expr { abs($x - $pin_x) + abs($y - $pin_y) }]]
      }
    }
  }
  if { $count == 0 || $candidates eq {} } {
    error "macro_lead: no register tree near [[$iterm getInst] getName]"
  }
  return [list [expr { $sum / $count }] $count $candidates]
}

# A trunk net drives tree buffers. A macro clock pin loads a net as much as
# fifty flops, and on a trunk it slows every leaf below: on the ninth
# database's tree stage both data macros of bank 2 hung on one trunk net of
# sub-tree 2, and the skew within that sub-tree rose from 48 to 110 ps.
proc drives_trunk { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUFx12|BUFx16)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Whether a net carries a macro clock pin other than the given one
proc holds_other_macro { net iterm } {
  foreach load [$net getITerms] {
    if { $load ne $iterm && [[[$load getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

proc net_driver_arrival { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [pin_arrival $iterm]
    }
  }
  error "net_driver_arrival: [$net getName] has no driver"
}

proc estimate_clock_edits { parasitics } {
  # An estimate from placement empties the estimator's list of nets made
  # invalid by hand edits, which an estimate from the global routes keeps.
  estimate_parasitics -placement
  if { $parasitics eq "global_routing" } {
    estimate_parasitics -global_routing
  }
}

proc hang_macros { pins parasitics rounds } {
  global sub_tree_cache
  set radius [ord::microns_to_dbu 60]
  set measured {}
  for { set round 0 } { $round < $rounds } { incr round } {
    array unset sub_tree_cache
    set moved 0
    set taken {}
    foreach iterm $pins {
      set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lassign [macro_lead $iterm] mean count candidates
      set target [expr { $mean - 40.0 }]
      set net [$iterm getNet]
      set actual [pin_arrival $iterm]
      dict set measured $key [$net getName] [list $net [expr { abs($actual - $target) }]]
      set allowed [expr { ![drives_trunk $net] && ![holds_other_macro $net $iterm] }]
      if { $allowed && abs($actual - $target) <= 10.0 } {
        continue
      }
      set offset [expr { $actual - [net_driver_arrival $net] }]
      set best $net
      set best_cost [expr { $allowed ? abs($actual - $target) - 5.0 : 1e12 }]
      foreach candidate $candidates {
        lassign $candidate candidate_net net_arrival distance
        if { [dict exists $taken $candidate_net] || [dict exists $measured $key [$candidate_net getName]]
             || [holds_other_macro $candidate_net $iterm] } {
          continue
        }
        set cost [expr { abs($net_arrival + $offset - $target) + ($distance > $radius ? 1000.0 : 0.0) }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best $candidate_net
        }
      }
      if { $best ne $net } {
        $iterm disconnect
        $iterm connect $best
        dict set taken $best 1
        incr moved
      }
    }
    puts "macro clocks round $round: $moved pins moved"
    if { $moved == 0 } {
      break
    }
    estimate_clock_edits $parasitics
  }

  # Each pin ends on the net where it was measured nearest its target, unless
  # another macro pin holds that net by then.
  set moved 0
  foreach iterm $pins {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set best [$iterm getNet]
    set best_error 1e12
    dict for {name entry} [dict get $measured $key] {
      lassign $entry net error
      if { $error < $best_error && ![drives_trunk $net] && ![holds_other_macro $net $iterm] } {
        set best_error $error
        set best $net
      }
    }
    if { $best ne [$iterm getNet] } {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "macro clocks: $moved pins back on their best net"
  if { $moved > 0 } {
    estimate_clock_edits $parasitics
  }
  array unset sub_tree_cache
  foreach iterm $pins {
    lassign [macro_lead $iterm] mean count candidates
    puts [format "macro clock %s/%s on %s: %.1f ps, flops nearby %.1f ps (%d), lead %.1f ps" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] \
      [pin_arrival $iterm] $mean $count [expr { $mean - [pin_arrival $iterm] }]]
  }
}
