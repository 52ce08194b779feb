# Synthesis of one engine unit from the elaborated design
yosys -import

read_rtlil $::env(ELABORATED)
hierarchy -top $::env(UNIT)
synth_ecp5 -nowidelut -top $::env(UNIT)

# write the unit alone, without the library's helper modules
select A:top
write_json -selected $::env(OUT)
