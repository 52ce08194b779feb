# Synthesis of the whole design
source [file join [file dirname [info script]] elaborate.tcl]

synth_ecp5 -top $top -json $::env(OUT)
tee -o [file rootname $::env(OUT)].stat stat
