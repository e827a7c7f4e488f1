# Netlist of a layout database

set database $::env(LAYOUT_DB)
set netlist $::env(LAYOUT_NETLIST)

# Read the database and write its netlist
read_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "netlist: $netlist from $database"
