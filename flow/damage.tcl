read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Turn the first data macro found to R180 in place, for the check to catch.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R180"
    break
  }
}

# Stack 600 flops of phase 0 in the bump area at the south-west corner, for
# the phase balance to catch.
set dbu [$block getDefUnits]
set moved 0
foreach inst [$block getInsts] {
  if { $moved == 600 } {
    break
  }
  set clock [$inst findITerm CLK]
  if { ![string match SDFH* [[$inst getMaster] getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL" } {
    continue
  }
  if { [string match {*g_phase\[0\].gclk} [string map {\\ {}} [[$clock getNet] getName]]] } {
    $inst setLocation [expr { 20 * $dbu }] [expr { 20 * $dbu }]
    incr moved
  }
}
puts "moved $moved flops of phase 0 to (20, 20)"

# Cut the first chain after its hundredth flop, for the chain count to catch.
# A lockup latch on the way passes the chain on from D to Q.
set net [[$block findBTerm {scan_in[0]}] getNet]
set flops_passed 0
while { $flops_passed < 100 } {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SI" } {
      set next [[[$iterm getInst] findITerm QN] getNet]
      incr flops_passed
    } elseif { $pin eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]] } {
      set next [[[$iterm getInst] findITerm Q] getNet]
    }
  }
  if { $next eq "NULL" } {
    error "the chain of scan_in\[0\] ends after $flops_passed flops"
  }
  set net $next
}
foreach iterm [$net getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    $iterm disconnect
    puts "cut the chain of scan_in\[0\] at [[$iterm getInst] getName]"
    break
  }
}
write_db $::env(OUTPUT_DB)
