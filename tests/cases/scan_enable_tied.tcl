# Deliberate test bug: the scan enable of one tracker flop is tied low in the routed database, so that its chain captures functional data there in shift, for the scan shift check.

set flop_name {u_tracker.g_entry[5].addr[10]$_DFF_P_}

# Read the database
read_db $::env(EDIT_DB)
set block [ord::get_db_block]

# Find the flop and a tie-low output
set flop ""
set tie_net ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $flop_name} {
    set flop $inst
  }
  if {$tie_net eq "" && [string match TIELO* [[$inst getMaster] getName]]} {
    set tie_net [[$inst findITerm L] getNet]
  }
}
if {$flop eq "" || $tie_net eq "" || $tie_net eq "NULL"} {
  error "scan edit: no flop $flop_name or no tie-low cell"
}

# Move the scan enable pin onto the tie-low net
set enable [$flop findITerm SE]
puts "scan edit: $flop_name SE on [[$enable getNet] getName]"
$enable disconnect
$enable connect $tie_net
puts "scan edit: $flop_name SE on [$tie_net getName]"

# Write the edited database
write_db $::env(EDITED_DB)
