# Damaged floorplan for the floorplan check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Move one gain bank into the notch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 45 * $dbu}]
    puts "DAMAGE: [$inst getName] moved into the notch"
    break
  }
}

# Turn one accumulator bank's pins away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34" && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    puts "DAMAGE: [$inst getName] mirrored"
    break
  }
}

# Move a pixel output pin to the north edge
set bterm [$block findBTerm {pix_out_data[0]}]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {10 * $dbu}] [expr {[$die yMax] - 100}] [expr {10 * $dbu + 24}] [$die yMax]
  $bpin setPlacementStatus PLACED
  puts "DAMAGE: pix_out_data\[0\] moved to the north edge"
}

write_db $::env(DAMAGED_DB)
