# Synthesis of the top level around the engine units, which stay black boxes
yosys -import

read_rtlil $::env(ELABORATED)
foreach type $::env(UNIT_TYPES) {
  blackbox "${type}\$*"
}
synth_ecp5 -nowidelut -top $::env(TOP) -run begin:map_gates
# adders and comparisons of a few bits go to LUTs: a short CCU2C chain costs two packed cells
# for its carry-in and carry-out beside its own
set small_alu $::env(SMALL_ALU_WIDTH)
if {$small_alu > 0} {
  techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=$small_alu %i
}
synth_ecp5 -nowidelut -top $::env(TOP) -run map_gates:

# write the top level alone, without the black boxes
select A:top
write_json -selected $::env(OUT)
