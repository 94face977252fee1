source [file join [file dirname [info script]] common.tcl]
set check check_ir_shift
set reports [need_env REPORT_DIR]
file mkdir $reports

load_design

# BUMPS
# Each bump stands over the crossing of its net's M8 and M9 straps, which
# follow the bump grids: VDD every 50 um and VSS on the same grid moved 25 um
# in x and y. Each feeds the M9 strap under its 16 um pad, as in sign-off.
set bump_pitch 50.0
set pad_size 16.0

proc strap_centres { net layer } {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer } {
        continue
      }
      if { $layer eq "M9" } {
        lappend centres [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
      } else {
        lappend centres [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
      }
    }
  }
  bundles [lsort -real -unique $centres]
}

# Straps less than 6 um apart form a bundle. A bundle of three or more
# straps on the 50 um pitch from the first lies under a row or column of
# bumps, and the edge bundles off that pitch are left out.
proc bundles { centres } {
  set groups {}
  set group {}
  foreach centre $centres {
    if { [llength $group] > 0 && $centre - [lindex $group end] > 6.0 } {
      lappend groups $group
      set group {}
    }
    lappend group $centre
  }
  lappend groups $group
  set result {}
  foreach group $groups {
    if { [llength $group] < 3 } {
      continue
    }
    set centre [mean $group]
    if { [llength $result] > 0 } {
      set steps [expr { ($centre - [lindex $result 0]) / 50.0 }]
      if { abs($steps - round($steps)) * 50.0 > 2.0 } {
        continue
      }
    }
    lappend result $centre
  }
  return $result
}

proc on_pitch { centres pitch } {
  if { [llength $centres] < 2 } {
    return 0
  }
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    if { abs($high - $low - $pitch) > 0.01 } {
      return 0
    }
  }
  return 1
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    stop "no net $net_name"
  }
  set columns($net_name) [strap_centres $net M9]
  set rows($net_name) [strap_centres $net M8]
  set regular [expr { [on_pitch $columns($net_name) $bump_pitch] && [on_pitch $rows($net_name) $bump_pitch] }]
  result $regular "bump grid $net_name" [format "M9 straps at x %s, M8 straps at y %s um, pitch %.0f um" \
    [join [lmap x $columns($net_name) { format %.1f $x }] { }] [join [lmap y $rows($net_name) { format %.1f $y }] { }] $bump_pitch]
}
set half [expr { $bump_pitch / 2 }]
set dx [expr { fmod([lindex $columns(VSS) 0] - [lindex $columns(VDD) 0] + 2 * $bump_pitch, $bump_pitch) }]
set dy [expr { fmod([lindex $rows(VSS) 0] - [lindex $rows(VDD) 0] + 2 * $bump_pitch, $bump_pitch) }]
result [expr { abs($dx - $half) < 0.01 && abs($dy - $half) < 0.01 }] "bump offset" \
  [format "VSS grid %.2f um from VDD in x and %.2f um in y, expected %.0f" $dx $dy $half]
if { $failures > 0 } {
  stop "the straps do not follow the bump grids"
}

# Sparser bump plans (BUMP_STEP above 1) keep every n-th column and row.
set step [need_env BUMP_STEP]
set supply 0.63
foreach net_name {VDD VSS} voltage [list $supply 0.0] {
  set bump_file($net_name) $reports/$net_name.vsrc
  set file [open $bump_file($net_name) w]
  set bumps 0
  for { set i 0 } { $i < [llength $columns($net_name)] } { incr i $step } {
    for { set j 0 } { $j < [llength $rows($net_name)] } { incr j $step } {
      puts $file "[lindex $columns($net_name) $i],[lindex $rows($net_name) $j],$pad_size,$voltage"
      incr bumps
    }
  }
  close $file
  puts "INFO bumps $net_name: $bumps, every $step of the grid, $pad_size um pads"
}

# SHIFT MODE FOR POWER
# The power of each phase is set by annotation, not by the shift SDC. The
# timer's clock network for power ends at every clock gate, so below a gate
# it would guess the clock's activity from the gate's logic function. Each
# phase tree is traced instead, and its drivers and flop outputs annotated:
# the chosen phase's clock switches once per 2.5 ns window and its flops'
# outputs half as often (random scan data), while the other phases rest.
# tclk runs at 400 MHz into the phase counter and the four phase gates.
set window 2500.0
set toggle 0.5
create_clock -name tclk -period $window [get_ports tclk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports clk]

# scan_en is left free, since held at 1 it would stop the clock gates in
# the timer, and is given a duty of 1 with no switching. The tree muxes are
# held on their phases instead.
set_case_analysis 1 [get_pins u_clock_root.u_tree_mux_*/A2]
set_power_activity -input -activity 0
set_power_activity -input_ports scan_en -activity 0 -duty 1
load_parasitics

proc outputs { cell } {
  get_pins -of_objects $cell -filter "direction==output"
}

# Drivers of one phase tree from the phase gate to the last buffer or clock
# gate, and the cells clocked by it.
proc trace_tree { phase } {
  set gate [get_pins u_clock_root.u_phase_gate_$phase.u_icg/GCLK]
  set root [get_pins u_clock_root.u_tree_mux_$phase/Y]
  set drivers [list $gate $root]
  set sinks {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue pin]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set next [outputs $cell]
      } elseif { [string match ICG* $master] && [get_property $load lib_pin_name] eq "CLK" } {
        set next [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]
      } else {
        lappend sinks $cell
        continue
      }
      lappend drivers $next
      lappend queue $next
    }
  }
  return [list $drivers $sinks]
}

# Flop outputs on each tree. The SRAMs are left out, since their shift power
# is given below.
foreach phase {0 1 2 3} {
  lassign [trace_tree $phase] tree_drivers($phase) sinks
  set flop_outputs($phase) {}
  set flops 0
  set srams 0
  set others 0
  foreach cell $sinks {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if { [$master isBlock] } {
      incr srams
    } elseif { [$master isSequential] } {
      incr flops
      lappend flop_outputs($phase) {*}[outputs $cell]
    } else {
      incr others
    }
  }
  puts "INFO tree $phase: [llength $tree_drivers($phase)] clock drivers, $flops flops, $srams SRAM clock pins, $others other loads"
  if { $flops == 0 } {
    stop "no flops traced on tree $phase"
  }
}

# SRAMS
set srams {}
foreach cell [get_cells *] {
  if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
    lappend srams $cell
  }
}
if { [llength $srams] != 12 } {
  stop "[llength $srams] SRAMs found, expected 12"
}
foreach sram $srams {
  set_power_activity -pins [outputs $sram] -activity 0
}

# PHASE ENERGIES
# Power in the window of each phase, with every SRAM at its shift power in
# place of its Liberty power.
set sram_mw 0.1
set margin 1.25
set scene [sta::parse_scene_or_default {}]
set scene_name slow
proc select_phase { chosen } {
  global tree_drivers flop_outputs toggle
  foreach phase {0 1 2 3} {
    if { $phase == $chosen } {
      set_power_activity -pins $tree_drivers($phase) -activity 2 -duty 0.5
      set_power_activity -pins $flop_outputs($phase) -activity $toggle
    } else {
      set_power_activity -pins $tree_drivers($phase) -activity 0 -duty 0
      set_power_activity -pins $flop_outputs($phase) -activity 0
    }
  }
}
proc sram_power {} {
  set total 0.0
  foreach sram $::srams {
    set total [expr { $total + [lindex [sta::instance_power $sram $::scene] 3] }]
  }
  return $total
}

# The energy of a phase is what its window draws above the idle block, whose
# leakage, SRAMs and tclk root every window draws alike.
proc window_power { phase } {
  global srams sram_mw scene
  select_phase $phase
  set total [lindex [sta::design_power $scene] 3]
  if { ![string is double -strict $total] || $total <= 0.0 } {
    stop "no design power with phase $phase"
  }
  expr { $total - [sram_power] + [llength $srams] * $sram_mw * 1e-3 }
}

set idle [window_power none]
puts [format "INFO idle: %.3f mW with every phase at rest" [expr { $idle * 1e3 }]]
set worst -1
set worst_power 0.0
foreach phase {0 1 2 3} {
  set power [window_power $phase]
  puts [format "INFO phase %d: %.3f mW in its %.1f ns window, %.2f pJ above idle" $phase [expr { $power * 1e3 }] \
    [expr { $window / 1000 }] [expr { ($power - $idle) * $window }]]
  if { $power > $worst_power } {
    set worst $phase
    set worst_power $power
  }
}
puts [format "INFO worst phase %d: %.3f mW, %.3f mW at %.2f times" $worst [expr { $worst_power * 1e3 }] \
  [expr { $worst_power * $margin * 1e3 }] $margin]
select_phase $worst

# The grid analysis adds an instance's own power to the timer's, so each SRAM
# gets its shift power less its Liberty power. The analysis then reports the
# total less the SRAMs' Liberty power, which is checked below.
set sram_liberty [sram_power]
foreach sram $srams {
  set liberty [lindex [sta::instance_power $sram $scene] 3]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $sram] getName] -power [expr { $sram_mw * 1e-3 - $liberty }]
}
set reported_power [expr { $worst_power - $sram_liberty }]

# STATIC DROP
set limit_pct 2.4
set_pdnsim_net_voltage -net VDD -voltage $supply
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  set failed [catch { analyze_power_grid -net $net_name -corner $scene_name -vsrc $bump_file($net_name) \
    -voltage_file $reports/$net_name.voltage.csv } error]
  set messages [utl::teeStringEnd]
  if { $failed } {
    stop "analyze_power_grid on $net_name: $error"
  }
  if { ![regexp {Total power *: *([-+0-9.eE]+) W} $messages -> total]
       || ![regexp {Worstcase IR drop: *([-+0-9.eE]+) V} $messages -> drop] } {
    stop "no total power or drop in the analyze_power_grid report for $net_name"
  }
  if { abs($total - $reported_power) > 0.01 * $worst_power } {
    stop [format "the grid analysis drew %.3f mW, expected %.3f mW" [expr { $total * 1e3 }] \
      [expr { $reported_power * 1e3 }]]
  }
  set percent [expr { 100.0 * $drop / $supply }]
  result [expr { $percent <= $limit_pct }] "drop $net_name" \
    [format "%.2f%% (%.3g mV) at the worst phase's power, %.2f%% at %.2f times, limit %.1f%% (3%% at 1.25 times)" \
      $percent [expr { $drop * 1e3 }] [expr { $percent * $margin }] $margin $limit_pct]
}

finish
