source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set failures 0

proc result { ok name detail } {
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc um { value } {
  ord::dbu_to_microns $value
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_x [um [$core xMin]]

# OUTLINE AND UTILIZATION
# Cells, taps and macros over the core. Placement repair adds a few points to
# the 48% of the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
result [expr { $utilization >= 46.0 && $utilization <= 54.0 }] utilization \
  [format "%.1f%% of a %.2f x %.2f um core, target 48%% at the floorplan" $utilization $core_width $core_height]
set aspect [expr { $core_width / $core_height }]
result [expr { abs($aspect - 1.6) <= 0.02 }] aspect [format "%.3f, target 1.6" $aspect]

# MACROS
set count [llength $macros]
result [expr { $count == 12 }] macro_count "$count macros"
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank] } {
    result 0 macro_name "$name has no bank number"
    continue
  }
  if { $master eq "fakeregfile_64x64" } {
    set role tag
    set expected R0
  } elseif { [string match *data_west* $name] } {
    set role west
    set expected MY
  } else {
    set role east
    set expected R0
  }
  set box($bank,$role) [$inst getBBox]
  set orient [$inst getOrient]
  result [expr { $orient eq $expected }] orientation "$name $orient, expected $expected"
  result [expr { [$inst getPlacementStatus] in {FIRM LOCKED} }] macro_fixed "$name [$inst getPlacementStatus]"
}

foreach bank {0 1 2 3} {
  if { ![info exists box($bank,west)] || ![info exists box($bank,east)] || ![info exists box($bank,tag)] } {
    result 0 bank "bank $bank lacks a macro"
    continue
  }
  set channel [um [expr { [$box($bank,east) xMin] - [$box($bank,west) xMax] }]]
  result [expr { abs($channel - 18.0) <= 0.5 }] bank_channel [format "bank %d %.3f um, target 18" $bank $channel]
  set same_band [expr { [$box($bank,west) yMin] == [$box(0,west) yMin] && [$box($bank,east) yMin] == [$box(0,west) yMin] }]
  result $same_band band "bank $bank data macros in the band"
  set tag_centre [um [expr { ([$box($bank,tag) xMin] + [$box($bank,tag) xMax]) / 2 }]]
  set above [expr { [$box($bank,tag) yMin] >= [$box($bank,west) yMax] }]
  set inside [expr { $tag_centre > [um [$box($bank,west) xMax]] && $tag_centre < [um [$box($bank,east) xMin]] }]
  result [expr { $above && $inside }] tag_place "bank $bank tag at the north end of its channel"
  if { $bank > 0 && [info exists box([expr { $bank - 1 }],east)] } {
    set previous $box([expr { $bank - 1 }],east)
    result [expr { [$previous xMax] <= [$box($bank,west) xMin] }] bank_order "bank [expr { $bank - 1 }] west of bank $bank"
  }
}
set band_centre [um [expr { ([$box(0,west) yMin] + [$box(0,west) yMax]) / 2 }]]
set core_centre [um [expr { ([$core yMin] + [$core yMax]) / 2 }]]
result [expr { abs($band_centre - $core_centre) <= 2.5 }] band_middle \
  [format "band centre %.2f um, core centre %.2f um" $band_centre $core_centre]

# KEEP-OUTS
# No standard cell may lie within one halo (1.08 um) of a macro.
set halo [ord::microns_to_dbu 1.08]
set intruders 0
foreach inst $macros {
  set macro_box [$inst getBBox]
  set x0 [expr { [$macro_box xMin] - $halo }]
  set y0 [expr { [$macro_box yMin] - $halo }]
  set x1 [expr { [$macro_box xMax] + $halo }]
  set y1 [expr { [$macro_box yMax] + $halo }]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if { [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0 } {
      if { $intruders < 5 } {
        puts "  [$cell getName] inside the keep-out of [$inst getName]"
      }
      incr intruders
    }
  }
}
result [expr { $intruders == 0 }] keep_outs "$intruders cells inside a macro keep-out"

# PINS
# Each port on its edge and layers, and each CU in its own quarter, in order.
set pin_faults 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    result 0 pin "$name has [llength $bpins] pins"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set pin_box [lindex $boxes 0]
  set layer [[$pin_box getTechLayer] getName]
  if { [$pin_box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$pin_box xMax] == [$die xMax] } {
    set edge east
  } elseif { [$pin_box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$pin_box yMax] == [$die yMax] } {
    set edge north
  } else {
    set edge none
  }
  set x [um [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  if { [regexp {^cu(\d)_} $name -> cu] } {
    set expected [expr { $cu < 4 ? "north" : "south" }]
    set layers {M5 M7}
    set quarter [expr { $cu % 4 }]
    set from [expr { $core_x + $quarter * $core_width / 4 }]
    set to [expr { $from + $core_width / 4 }]
    if { $x < $from || $x > $to } {
      if { $pin_faults < 5 } {
        puts "  $name at x $x outside the quarter $from to $to"
      }
      incr pin_faults
    }
  } elseif { [string match l2_* $name] } {
    set expected west
    set layers {M4 M6}
  } else {
    set expected east
    set layers {M4 M6}
  }
  if { $edge ne $expected || [lsearch $layers $layer] < 0 } {
    if { $pin_faults < 5 } {
      puts "  $name on the $edge edge on $layer, expected $expected on $layers"
    }
    incr pin_faults
  }
}
result [expr { $pin_faults == 0 }] pins "$pin_faults ports off their edge, quarter or layers"

set layer_ok [expr { $::flow(MAX_ROUTING_LAYER) eq "M7" }]
result $layer_ok routing_layers "signals up to $::flow(MAX_ROUTING_LAYER), M8 and M9 for the grid"

# SCAN FLOPS
# Only the kit's asynchronous flops (reset synchronizers and phase counter)
# may stay without scan.
set plain 0
set flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match DFFHQ* $master] } {
    incr plain
  } elseif { [string match SDFH* $master] } {
    lappend flops $inst
  }
}
result [expr { $plain == 0 && [llength $flops] > 0 }] scan_flops "[llength $flops] scan flops, $plain plain flops"

# PHASE BALANCE
# Each flop's clock is traced back through clock gates and buffers to one of
# the four test clock muxes (u_tree_mux_0 to _3) that drive clk_tree[0..3].
# Every 50 um bump area holds about a quarter of its flops on each. The bar on
# the largest phase share comes from the shift drop, as the plan derives it.
proc phase_of { net } {
  global phase_cache
  set name [$net getName]
  if { [info exists phase_cache($name)] } {
    return $phase_cache($name)
  }
  set phase -1
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if { [regexp {u_tree_mux_(\d)$} [$driver getName] -> phase] } {
      break
    }
    if { [string match ICG* $master] } {
      set input [[$driver findITerm CLK] getNet]
    } elseif { [string match BUF* $master] } {
      set input [[$driver findITerm A] getNet]
    } else {
      break
    }
    if { $input ne "NULL" } {
      set phase [phase_of $input]
    }
  }
  set phase_cache($name) $phase
  return $phase
}

set untraced 0
foreach inst $flops {
  set phase [phase_of [[$inst findITerm CLK] getNet]]
  if { $phase < 0 } {
    incr untraced
    continue
  }
  set location [$inst getLocation]
  set area [expr { int([um [lindex $location 0]] / 50) }],[expr { int([um [lindex $location 1]] / 50) }]
  incr tile($area)
  incr tile($area,$phase)
}
result [expr { $untraced == 0 }] phase_trace "$untraced flops not traced to clk_tree"
set phase_share_limit 0.44
set worst 0.0
set worst_area none
set measured 0
foreach area [array names tile -regexp {^\d+,\d+$}] {
  if { $tile($area) < 200 } {
    continue
  }
  incr measured
  set shares {}
  foreach phase {0 1 2 3} {
    lappend shares [expr { [info exists tile($area,$phase)] ? $tile($area,$phase) : 0 }]
  }
  puts "  bump area $area: $tile($area) flops, by phase [join $shares { }]"
  foreach phase {0 1 2 3} {
    set share [expr { double([lindex $shares $phase]) / $tile($area) }]
    if { $share > $worst } {
      set worst $share
      set worst_area "area $area phase $phase [format %.1f%% [expr { 100 * $share }]] of $tile($area)"
    }
  }
}
result [expr { $measured > 0 && $worst <= $phase_share_limit }] phase_balance \
  "$measured bump areas of 200 flops or more, worst $worst_area, at most [expr { round(100 * $phase_share_limit) }]% on one phase"

# SCAN CHAINS
set lengths {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while { $net ne "NULL" && $length <= [llength $flops] } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if { $pin eq "SI" } {
        incr length
        set next [[[$iterm getInst] findITerm QN] getNet]
      } elseif { $pin eq "D" && [string match DLL* $master] } {
        set next [[[$iterm getInst] findITerm Q] getNet]
      }
    }
    set net $next
  }
  lappend lengths $length
}
if { ![llength $lengths] } {
  set lengths {0}
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set sum [tcl::mathop::+ {*}$lengths]
result [expr { [llength $lengths] == 32 && $sum == [llength $flops] && $longest <= 1.05 * $shortest }] chains \
  "[llength $lengths] chains of $shortest to $longest flops, $sum of [llength $flops] flops"

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
