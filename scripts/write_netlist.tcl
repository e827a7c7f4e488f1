# Netlist of a layout database

set database $::env(LAYOUT_DB)
set netlist $::env(LAYOUT_NETLIST)

# Read the database
read_db $database

# Leave out fill and decap cells, which have no function and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist: $netlist from $database, [llength $physical] fill and decap masters left out"
