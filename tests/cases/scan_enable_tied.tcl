# Deliberate test bug: the scan enable of the first tracker flop, by name, on the tree of the scan_en port is tied low in the routed database, so that its chain captures functional data there in shift, for the scan shift check.

set port scan_en
set flop_pattern {^u_tracker\.}
set tie_master TIELOx1_ASAP7_75t_R

# Read the database
read_db $::env(EDIT_DB)
set block [ord::get_db_block]

# Follow the port's net through the buffers and inverters of its tree to the SE pins that it drives
# uninverted
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "scan edit: no net on port $port"
}
set nets [list [$bterm getNet] 0]
set enables [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output_inverted [expr {[string match INV* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet] $output_inverted
        }
      }
    } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted} {
      dict set enables [string map {\\ {}} [$inst getName]] $iterm
    }
  }
}
set tracker_flops [lsort -dictionary [lsearch -all -inline -regexp [dict keys $enables] $flop_pattern]]
puts "scan edit: $port reaches [dict size $enables] scan flops, [llength $tracker_flops] of them in the tracker"
if {[llength $tracker_flops] == 0} {
  error "scan edit: no tracker flop on the tree of $port"
}
set flop_name [lindex $tracker_flops 0]
set enable [dict get $enables $flop_name]

# Add a tie-low cell of its own
set master [[ord::get_db] findMaster $tie_master]
if {$master eq "NULL"} {
  error "scan edit: no master $tie_master"
}
set tie [odb::dbInst_create $block $master scan_edit_tie_low]
set tie_net [odb::dbNet_create $block scan_edit_tie_low]
[$tie findITerm L] connect $tie_net

# Move the scan enable pin onto the tie-low net
# The layout keeps the enable's tree as built, so its nets are marked dont_touch and must be freed first
puts "scan edit: $flop_name SE on [[$enable getNet] getName]"
[$enable getNet] setDoNotTouch 0
$enable disconnect
$enable connect $tie_net
puts "scan edit: $flop_name SE on [$tie_net getName]"

# Write the edited database
write_db $::env(EDITED_DB)
