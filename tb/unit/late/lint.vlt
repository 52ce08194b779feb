`verilator_config
// The shared package declares sizes for every unit, so one unit alone leaves most of them unused.
lint_off -rule UNUSEDPARAM -file "*kb_pkg.sv"
