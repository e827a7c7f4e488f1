# Deliberate test bug: the lowest bit of the request flit bus that has its pin on the west edge is moved to the east edge, at the same height and on the same layer, for the floorplan check.

set bus hn_req_flit

# Read the database
read_db $::env(EDIT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the bus's lowest bit with a pin against the west edge
set port ""
foreach bterm [$block getBTerms] {
  if {![regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit] || $base ne $bus} {
    continue
  }
  foreach west_pin [$bterm getBPins] {
    set west_box [lindex [$west_pin getBoxes] 0]
    if {[$west_box xMin] == [$die xMin] && ($port eq "" || $bit < $lowest_bit)} {
      set port [$bterm getName]
      set lowest_bit $bit
      set pin $west_pin
      set box $west_box
    }
  }
}
if {$port eq ""} {
  error "pin edit: no pin of $bus on the west edge"
}
set bterm [$block findBTerm $port]
set layer [$box getTechLayer]
set width [$box dx]
set y_low [$box yMin]
set y_high [$box yMax]
set status [$pin getPlacementStatus]
puts "pin edit: $port at x = [$box xMin] on [$layer getName]"

# Draw the pin again against the east edge
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y_low [$die xMax] $y_high
$pin setPlacementStatus $status
puts "pin edit: $port moved to x = [expr {[$die xMax] - $width}]"

# Write the edited database
write_db $::env(EDITED_DB)
