# Deliberate test bug: the low SRAM of bank 2 in the south row is turned from R0 to R180 in place, for the floorplan check.

set sram_master fakeram_256x64

# Read the database
read_db $::env(EDIT_DB)
set block [ord::get_db_block]

# Find the SRAM
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {bank\D{0,3}2\D.*sram_low} [$inst getName]]} {
    set sram $inst
  }
}
if {$sram eq ""} {
  error "SRAM edit: no low SRAM of bank 2"
}
lassign [$sram getLocation] x y
puts "SRAM edit: [$sram getName] [$sram getOrient] at $x $y"

# Unlock it, turn it, put its corner back in place and lock it again
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setLocation $x $y
$sram setPlacementStatus $status
puts "SRAM edit: [$sram getName] [$sram getOrient] at [$sram getLocation]"

# Write the edited database
write_db $::env(EDITED_DB)
