# Edits to the clock trees and ports on the extracted wires, ahead of timing
# repair. The ECO stage finds the nets whose pins change and routes them again.

source $::env(PROJECT_DIR)/flow/clock_procs.tcl

# PORT BUFFERS
# The flow's port buffering passes over inputs that case analysis holds, and
# the scan inputs were tied off at the time. Each input whose net reaches
# logic gets a buffer of its own ahead of its loads.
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
  set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  incr port_buffers
}
puts "port buffers: $port_buffers inputs buffered"

# TEST CLOCK BUFFER
# tclk reaches the phase counter, its reset synchronizer and the phase gates
# directly, and the tree builder was given only the register trees. One clock
# buffer drives them all.
# insert_buffer appends a number to the buffer's name, so the buffer is named
# tclk_buffer again here, where clock_cells finds it.
set tclk_net [[$block findBTerm tclk] getNet]
set pins {}
foreach iterm [$tclk_net getITerms] {
  if { [$iterm isInputSignal] } {
    set tclk_load $iterm
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if { [llength $pins] > 1 || ([llength $pins] == 1 && ![string match BUF* [get_property [get_cells -of_objects $pins] ref_name]]) } {
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
    -buffer_name tclk_buffer -net_name tclk_buffer_net
  name_driver $tclk_load tclk_buffer
} elseif { [[$tclk_load getInst] getName] ne "tclk_buffer" } {
  [$tclk_load getInst] rename tclk_buffer
}
puts "test clock buffer: [llength $pins] loads"

# Each phase gate drives the wire to its tree mux through a clock buffer of
# its own (clock_procs.tcl).
buffer_phase_gates

# LEAF DRIVERS
# Sign-off holds clock pins to 60 ps of slew at TT. A leaf driver whose flops
# see more than leaf_slew_limit at SS is taken one size up.
set larger {
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
}
set slow_drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [regexp {^(ICG|DLL)} [$master getName]] } {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set slew [get_property $pin slew_max]
  if { [string is double -strict $slew] && $slew > $leaf_slew_limit } {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set slow_drivers [$iterm getInst] 1
      }
    }
  }
}

set upsized 0
foreach inst [dict keys $slow_drivers] {
  set master [[$inst getMaster] getName]
  if { [dict exists $larger $master] } {
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    incr upsized
  }
}
puts "leaf drivers: [dict size $slow_drivers] with slow clock pins, $upsized taken one size up"

# Edits outside the resizer, the swaps above and the placer's moves, leave
# their nets on the estimator's list of invalid parasitics, and the next
# insert_buffer then stops with EST-0104. An estimate from the global routes
# keeps that list, an estimate from placement empties it. On extracted
# parasitics (the ECO stage) nothing is estimated.
if { $clock_edit_parasitics eq "global_routing" } {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# The balance below runs on the global routes only. On the fifth routed
# database's extraction (the ECO stage) it delayed the reset synchronizer a
# second time, whose fanout then missed setup by 54.8 ps, and took a late
# clock gate of g_port[6]'s input register off its delay buffer: the placement
# estimate of the changed net showed it earlier, and once routed its registers
# were clocked 12.4 ps later than before, which left a hold miss of -40.3 ps
# that repair had not seen.
if { $clock_edit_parasitics eq "extracted" } {
  puts "clock balance: left to the global route stage"
  return
}

# CLOCK BALANCE
# The tree stage balances the leaves on estimated wires, and the routed tree
# came out with a late tail of delay chains and clock gate clones. A unit is a
# clock gate with its flops, or the ungated flops of one leaf net. A unit more
# than balance_window from the median flop arrival is moved once: a late unit
# behind a delay buffer of the tree stage is taken off that buffer, another
# late clock gate moves to an earlier tree net of its sub-tree within 50 um or,
# with none, is taken one size up, and an early unit gets a chain of one to three delay buffers ahead of it,
# balance_step apart. With one buffer each, the ninth database's global route
# stage ended with flops 42.7 ps under the mean arrival.

proc balance_tree { net } {
  global balance_tree_cache
  set name [$net getName]
  if { [info exists balance_tree_cache($name)] } {
    return $balance_tree_cache($name)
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
      set tree [balance_tree $input]
    }
  }
  set balance_tree_cache($name) $tree
  return $tree
}

proc balance_arrival { iterm } {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc balance_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Flops on the register trees, by unit
set balance_units {}
set balance_values {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [regexp {^(ICG|DLL)} [$master getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  if { [balance_tree $net] < 0 } {
    continue
  }
  set value [balance_arrival $clock_pin]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    continue
  }
  lappend balance_values $value
  set driver [balance_driver $net]
  if { $driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]] } {
    dict lappend balance_units [list gate [$driver getName]] $clock_pin $value
  } else {
    dict lappend balance_units [list leaf [$net getName]] $clock_pin $value
  }
}
set balance_values [lsort -real $balance_values]
set count [llength $balance_values]
set median [lindex $balance_values [expr { $count / 2 }]]
puts [format "clock balance: %d flops from %.1f to %.1f ps, median %.1f, window %.0f ps" \
  $count [lindex $balance_values 0] [lindex $balance_values end] $median $balance_window]

# Earlier tree nets to move late gates to
set candidates {}
foreach tree {0 1 2 3} {
  set queue [list [[[$block findInst u_clock_root.u_tree_mux_$tree] findITerm Y] getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if { [$output getNet] eq "NULL" } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      # A delay buffer's net is no target: its BUFx4 stands beside the unit it
      # delays, and a gate moved onto it from afar was the latest unit of the
      # global route stage in the tenth database's first trial (528 ps, on a
      # chain of two delay buffers 40 um from the gate).
      if { ![regexp {^clock_(delay|balance)_} [[$iterm getInst] getName]] } {
        lappend candidates [list $tree [$output getNet] [balance_arrival $output] $x $y]
      }
      lappend queue [$output getNet]
    }
  }
}

# Every decision is taken on the arrivals before any edit. The delay buffers
# go in first, because insert_buffer stops with EST-0104 once pins have been
# moved by hand. Since the arrivals are not measured again, a net takes at most
# one moved gate (the tree stage's leaf balance piled late gates on one net).
set bypasses {}
set moves {}
set move_targets {}
set upsized_gates {}
set delays {}
set unchanged 0
set radius [ord::microns_to_dbu 50]
dict for {key pairs} $balance_units {
  lassign $key kind name
  set pins {}
  set values {}
  foreach {pin value} $pairs {
    lappend pins $pin
    lappend values $value
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  if { abs($mean - $median) <= $balance_window } {
    continue
  }
  if { $kind eq "gate" } {
    set pins [list [[$block findInst $name] findITerm CLK]]
  }
  set net [[lindex $pins 0] getNet]
  set driver [balance_driver $net]

  # Late behind a delay buffer: its loads go to the buffer's input
  if { $mean > $median && $driver ne "NULL" && [string match clock_delay_* [$driver getName]] } {
    set gain [expr { [balance_arrival [$driver findITerm Y]] - [balance_arrival [$driver findITerm A]] }]
    if { $mean - $gain >= $median - $balance_window } {
      lappend bypasses $driver
      continue
    }
  }

  # Late gate: an earlier tree net of its sub-tree nearby
  if { $mean > $median && $kind eq "gate" } {
    set pin [lindex $pins 0]
    set tree [balance_tree $net]
    set below [expr { $mean - [balance_arrival $pin] }]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best NULL
    set best_error [expr { $mean - $median }]
    foreach candidate $candidates {
      lassign $candidate candidate_tree candidate_net net_arrival x y
      if { $candidate_tree != $tree || $candidate_net eq $net || [dict exists $move_targets [$candidate_net getName]]
           || abs($x - $pin_x) + abs($y - $pin_y) > $radius } {
        continue
      }
      set error [expr { abs($net_arrival + $below + 10.0 - $median) }]
      if { $error < $best_error - 10.0 } {
        set best $candidate_net
        set best_error $error
      }
    }
    if { $best ne "NULL" } {
      lappend moves [list $pin $best]
      dict set move_targets [$best getName] 1
      continue
    }
    # With no earlier net, the gate is taken one size up, which shortens its
    # own delay to its flops.
    set gate [$pin getInst]
    set master [[$gate getMaster] getName]
    if { [regexp {^ICGx[1-4]_} $master] && [dict exists $larger $master] } {
      lappend upsized_gates [list $gate [dict get $larger $master]]
      continue
    }
  }

  # Early: a chain of delay buffers ahead of the unit, as many as bring it
  # nearest the median, at most three
  if { $mean < $median } {
    set count [expr { min(3, max(1, int(($median - $mean) / $balance_step + 0.5))) }]
    lappend delays [list $pins $count]
    continue
  }
  incr unchanged
}

set delayed 0
set chained 0
foreach entry $delays {
  lassign $entry pins count
  set sta_pins [lmap pin $pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
  set location [pins_centre $pins]
  for { set link 0 } { $link < $count } { incr link } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sta_pins -location $location \
      -buffer_name clock_balance_${delayed}_$link -net_name clock_balance_net_${delayed}_$link
    set buffer [balance_driver [[lindex $pins 0] getNet]]
    for { set up 0 } { $up < $link } { incr up } {
      set buffer [balance_driver [[$buffer findITerm A] getNet]]
    }
    set sta_pins [list [get_pins [$buffer getName]/A]]
    incr chained
  }
  incr delayed
}

# A delay buffer can drive two late units, a clock gate and the flops beside
# it, and is then listed twice; destroyed once, its handle is stale, and the
# second bypass aborted the ECO stage in dbInst::findITerm. A late gate whose
# chosen tree net is the output of a bypassed buffer would be moved onto a
# destroyed net, so it stays where it is.
set listed [llength $bypasses]
set bypasses [lsort -unique $bypasses]
puts "clock balance: [expr { $listed - [llength $bypasses] }] delay buffers listed twice"
set bypassed_nets [lmap driver $bypasses { [[$driver findITerm Y] getNet] getName }]
set kept_moves {}
foreach move $moves {
  lassign $move pin best
  if { [$best getName] in $bypassed_nets } {
    incr unchanged
  } else {
    lappend kept_moves $move
  }
}
set moves $kept_moves

foreach driver $bypasses {
  set net [[$driver findITerm Y] getNet]
  set input [[$driver findITerm A] getNet]
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

foreach move $moves {
  lassign $move pin best
  $pin disconnect
  $pin connect $best
}
foreach entry $upsized_gates {
  lassign $entry gate master
  $gate swapMaster [[ord::get_db] findMaster $master]
}
puts "clock balance: [llength $bypasses] delay buffers bypassed, [llength $moves] gates moved, [llength $upsized_gates] gates taken one size up, $delayed units delayed by $chained buffers, $unchanged left"

# MACRO CLOCKS
# The balance moves nets that macros hang on, and the global routes give the
# wires to the macro pins, so the macros' lead is set again here. On extracted
# parasitics (the ECO stage) a moved pin's net would have none, so the pins
# stay where they are.
if { $clock_edit_parasitics eq "global_routing" } {
  estimate_clock_edits global_routing
  hang_macros [macro_clock_pins] global_routing 5
}
