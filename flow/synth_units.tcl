# Synthesis with the hierarchy kept, for utilisation per unit

yosys -import

# read the ECP5 primitives as black boxes, then the design
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
read_verilog -lib +/ecp5/cells_sim.v
read_slang -D SYNTHESIS --keep-hierarchy --empty-blackboxes -v $cells --top $::env(TOP) {*}$::env(SRCS)
hierarchy -top $::env(TOP)

# map to ECP5 cells, one module per elaborated instance body
synth_ecp5 -top $::env(TOP) -nowidelut -noflatten -json $::env(OUT)/$::env(TOP)_units.json
stat -top $::env(TOP)
