# Synthesis of the top level around the engine units, which stay black boxes
yosys -import

read_rtlil $::env(ELABORATED)
foreach type $::env(UNIT_TYPES) {
  blackbox "${type}\$*"
}
synth_ecp5 -nowidelut -top $::env(TOP)

# write the top level alone, without the black boxes
select A:top
write_json -selected $::env(OUT)
