`verilator_config
// The shared package serves every unit, so a single unit leaves most of its sizes unused.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/kb_pkg.sv"
