# Whole-design netlist from the top level and the unit netlists
yosys -import

read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_json $::env(REST)
foreach unit [lsort [glob $::env(UNIT_DIR)/*.json]] {
  read_json $unit
}
hierarchy -check -top $::env(TOP)
flatten
opt_clean -purge
tee -o [file rootname $::env(OUT)].stat stat
select A:top
write_json -selected $::env(OUT)
