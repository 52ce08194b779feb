# Synthesis of the whole design
yosys -import

set top $::env(TOP)
set rtl $::env(RTL)

read_slang --top $top {*}$rtl
hierarchy -check -top $top
synth_ecp5 -top $top -json $::env(OUT)
tee -o [file rootname $::env(OUT)].stat stat
