`verilator_config
// The shared packages hold sizes for several units, most unused by any one.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/kb_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/capture/kb_front_pkg.sv"
// The frame sizes snapshot takes the capture FIFO's resets as synchronous resets, held for many cycles.
lint_off -rule SYNCASYNCNET -file "*rtl/capture/kb_front.sv" -match "*rst_capture_engine_*"
