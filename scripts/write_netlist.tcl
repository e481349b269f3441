# Crete-SLL netlist of a layout

set layout $::env(LAYOUT)
set netlist $::env(NETLIST_OUT)

# Read the layout and write its netlist without supply pins
read_db $layout
write_verilog $netlist
puts "Wrote $netlist from $layout"
