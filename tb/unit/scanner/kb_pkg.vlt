`verilator_config
// The shared package holds sizes for every unit, so any one unit leaves most of them unused.
lint_off -rule UNUSEDPARAM -file "*kb_pkg.sv"
