# Gate-level netlist for simulation

# synthesize exactly as the flow does
source flow/synth.tcl

# write the mapped cells as plain Verilog
write_verilog -noattr $::env(OUT)/$::env(TOP)_netlist.v
