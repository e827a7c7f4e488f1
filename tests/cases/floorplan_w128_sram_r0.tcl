# Deliberate test bug: the derivative's SRAM of bank 1 is turned to R0 in place, which puts its address, enables and clock at the north end, for the floorplan check.

set sram_master fakeram_256x128
set bank 1

# Read the database
read_db $::env(EDIT_DB)
set block [ord::get_db_block]

# Find the bank's SRAM by master and bank index
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {bank\D{0,3}(\d+)} [$inst getName] -> index]
      && $index == $bank} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  error "SRAM edit: bank $bank has [llength $srams] SRAMs, not 1"
}
set sram [lindex $srams 0]
if {[$sram getOrient] eq "R0"} {
  error "SRAM edit: [$sram getName] is R0 already"
}
lassign [$sram getLocation] x y
puts "SRAM edit: [$sram getName] [$sram getOrient] at $x $y"

# Unlock it, turn it to R0, put its corner back in place and lock it again
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus $status
puts "SRAM edit: [$sram getName] [$sram getOrient] at [$sram getLocation]"

# Write the edited database
write_db $::env(EDITED_DB)
