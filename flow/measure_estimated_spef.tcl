# Estimated parasitics of a placed layout

set measure estimated_spef
source flow/measure_setup.tcl
set output [setting SPEF]
read_corner SS [setting BLOCK_LIB ""]
read_layout [setting DESIGN] [setting BLOCK_LEF ""]

# Estimate from the placement; the kit's one set of layer values serves
# every corner.
source $kit(rc)
file mkdir [file dirname $output]
estimate_parasitics -placement -spef_file $output
readable $output
note "wrote $output from [setting DESIGN], estimated from the placement"

# Write the netlist beside it where one is asked for
set netlist [setting NETLIST ""]
if {$netlist ne ""} {
    write_verilog $netlist
    note "wrote $netlist"
}
conclude
