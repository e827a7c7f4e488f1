# Deliberate test bug: request flit pin hn_req_flit[5] is moved from the west edge to the east edge, at the same height and on the same layer, for the floorplan check.

set port {hn_req_flit[5]}

# Read the database
read_db $::env(EDIT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the pin's shape
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
  error "pin edit: no port $port"
}
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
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
