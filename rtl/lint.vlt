`verilator_config
// The shared package serves every unit, so no single build uses all of its sizes.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/kb_pkg.sv"

// The luma front end samples the read-side FIFO reset through two flops to see a capture reset, so the net is both an asynchronous reset and synchronized data.
lint_off -rule SYNCASYNCNET -file "*rtl/top/kb_top.sv" -match "*rst_capture_engine_read*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/kb_top.sv" -match "*rst_capture_output_read*"

// The frame sizes cross beside the capture-to-engine FIFO and take its write-side reset as a synchronous reset. The reset is held for many cycles, so its asynchronous assertion settles before release.
lint_off -rule SYNCASYNCNET -file "*rtl/top/kb_top.sv" -match "*rst_capture_engine_write*"
