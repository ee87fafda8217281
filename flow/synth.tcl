# Synthesis for the LFE5U-85F

yosys -import

# read the ECP5 primitives as black boxes, then the design
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
read_verilog -lib +/ecp5/cells_sim.v
read_slang -D SYNTHESIS --empty-blackboxes -v $cells --top $::env(TOP) {*}$::env(SRCS)
hierarchy -top $::env(TOP)

# The gate-level simulation build names the nets that its probes read
# (KEEP_NETS, a file of flat net names), so that mapping keeps each one with
# its driver. The flow's own synthesis never sets KEEP_NETS.
if {[info exists ::env(KEEP_NETS)]} {
  set handle [open $::env(KEEP_NETS)]
  set nets [split [string trim [read $handle]] "\n"]
  close $handle
  foreach net $nets {
    select -assert-count 1 $::env(TOP)/w:$net
    setattr -set keep 1 $::env(TOP)/w:$net
  }
  puts "synth: [llength $nets] nets kept for the probes"
}

# map to ECP5 cells
synth_ecp5 -top $::env(TOP) -nowidelut -json $::env(OUT)/$::env(TOP).json
stat
