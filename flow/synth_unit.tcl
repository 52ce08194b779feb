# Synthesis of one engine unit from the elaborated design
yosys -import

read_rtlil $::env(ELABORATED)
hierarchy -top $::env(UNIT)
synth_ecp5 -nowidelut -top $::env(UNIT) -run begin:map_gates
# adders and comparisons of a few bits go to LUTs: a short CCU2C chain costs two packed cells
# for its carry-in and carry-out beside its own
set small_alu $::env(SMALL_ALU_WIDTH)
if {$small_alu > 0} {
  techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=$small_alu %i
}
synth_ecp5 -nowidelut -top $::env(UNIT) -run map_gates:

# write the unit alone, without the library's helper modules
select A:top
write_json -selected $::env(OUT)
