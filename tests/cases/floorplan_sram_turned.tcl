# Deliberate test bug: the east SRAM of bank 2 is turned by 180 degrees in place, for the floorplan check.

set sram_master fakeram_256x64
set bank 2

# Read the database
read_db $::env(EDIT_DB)
set block [ord::get_db_block]

# Find the bank's SRAMs by master and bank index, and take the one further east
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {bank\D{0,3}(\d+)} [$inst getName] -> index]
      && $index == $bank} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  error "SRAM edit: bank $bank has [llength $srams] SRAMs, not 2"
}
set sram ""
foreach inst $srams {
  if {$sram eq "" || [lindex [$inst getLocation] 0] > [lindex [$sram getLocation] 0]} {
    set sram $inst
  }
}
lassign [$sram getLocation] x y
puts "SRAM edit: [$sram getName] [$sram getOrient] at $x $y"

# Unlock it, turn it, put its corner back in place and lock it again
set turned {R0 R180 R180 R0 MX MY MY MX}
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient [dict get $turned [$sram getOrient]]
$sram setLocation $x $y
$sram setPlacementStatus $status
puts "SRAM edit: [$sram getName] [$sram getOrient] at [$sram getLocation]"

# Write the edited database
write_db $::env(EDITED_DB)
