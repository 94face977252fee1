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
write_db $::env(OUTPUT_DB)
