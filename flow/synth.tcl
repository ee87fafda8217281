# Synthesis for the LFE5U-85F

yosys -import

# read the design
read_slang -D SYNTHESIS --top $::env(TOP) {*}$::env(SRCS)
hierarchy -top $::env(TOP)

# map to ECP5 cells
synth_ecp5 -top $::env(TOP) -nowidelut -json $::env(OUT)/$::env(TOP).json
stat
