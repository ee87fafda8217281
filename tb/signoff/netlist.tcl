# Gate-level netlist for simulation

# synthesize as the flow does; KEEP_NETS names the probe nets to keep with their drivers
source flow/synth.tcl

# write the mapped cells as plain Verilog
write_verilog -noattr $::env(OUT)/$::env(TOP)_netlist.v
