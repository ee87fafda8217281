# Synthesis for the LFE5U-85F

yosys -import

# read the ECP5 primitives as black boxes, then the design
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
read_verilog -lib +/ecp5/cells_sim.v
read_slang -D SYNTHESIS --empty-blackboxes -v $cells --top $::env(TOP) {*}$::env(SRCS)
hierarchy -top $::env(TOP)

# map to ECP5 cells
synth_ecp5 -top $::env(TOP) -nowidelut -json $::env(OUT)/$::env(TOP).json
stat
