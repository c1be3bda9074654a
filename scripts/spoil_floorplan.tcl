# ============================================================================
# spoil_floorplan.tcl  --  bad copy of a placed core for the check's self-test
# ============================================================================
# Turns one bank to R90, moves fe_clk to the south edge, puts scan_en in
# front of the southernmost macro, cuts chain 1 from its scan_out port and
# moves one bank read register to the core's corner.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

set bterm [$block findBTerm fe_clk]
set bpin [lindex [$bterm getBPins] 0]
set x [[$bpin getBBox] xMin]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set layer [[ord::get_db_tech] findLayer Metal4]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + 200}] 1000
$bpin setPlacementStatus PLACED

set lowest NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($lowest eq "NULL" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin])} {
    set lowest $inst
  }
}
set x [expr {([[$lowest getBBox] xMin] + [[$lowest getBBox] xMax]) / 2}]
set bterm [$block findBTerm scan_en]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + 200}] 1000
$bpin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  set net [[$inst findITerm "A_DOUT\[0\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[string match "sg13g2_*dfrbp*" [[[$iterm getInst] getMaster] getName]]} {
      set core [$block getCoreArea]
      [$iterm getInst] setLocation [$core xMin] [$core yMin]
    }
  }
  break
}

set bterm [$block findBTerm "scan_out\[1\]"]
$bterm disconnect
$bterm connect [odb::dbNet_create $block spoiled_scan_out]

write_db $::env(OUT)
