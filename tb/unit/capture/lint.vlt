`verilator_config
// The shared packages hold sizes for several units, most unused by any one.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/kb_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/capture/kb_front_pkg.sv"
