# RTL of kb_top, packages first
rtl/pkg/kb_pkg.sv
rtl/pkg/kb_lanczos_pkg.sv
rtl/capture/kb_front_pkg.sv
rtl/capture/kb_front.sv
rtl/capture/kb_luma_front.sv
rtl/capture/kb_pin_input.sv
rtl/capture/kb_sensor_rx.sv
rtl/capture/kb_video_fifo.sv
rtl/control/kb_async_fifo.sv
rtl/control/kb_clock_monitor.sv
rtl/control/kb_control.sv
rtl/control/kb_geometry.sv
rtl/control/kb_model_loader.sv
rtl/control/kb_registers.sv
rtl/control/kb_snapshot.sv
rtl/control/kb_spi_slave.sv
rtl/engine/kb_crc32.sv
rtl/engine/kb_engine.sv
rtl/engine/kb_engine_frame.sv
rtl/engine/kb_grouping.sv
rtl/engine/kb_late_band.sv
rtl/engine/kb_late_lane.sv
rtl/engine/kb_late_tables.sv
rtl/engine/kb_record_handoff.sv
rtl/engine/kb_scaler.sv
rtl/engine/kb_scaler_filter.sv
rtl/engine/kb_scanner.sv
rtl/engine/kb_scanner_fetch.sv
rtl/engine/kb_scanner_output.sv
rtl/engine/kb_scanner_pick.sv
rtl/engine/kb_scanner_select.sv
rtl/engine/kb_scanner_table.sv
rtl/engine/kb_segment_scheduler.sv
rtl/engine/kb_stage_evaluator.sv
rtl/engine/kb_strip_buffer.sv
rtl/engine/kb_strip_crossbar.sv
rtl/output/kb_clock_forward.sv
rtl/output/kb_pin_output.sv
rtl/output/kb_video_out.sv
rtl/top/kb_clocks.sv
rtl/top/kb_pll_engine.sv
rtl/top/kb_pll_sensor.sv
rtl/top/kb_reset_sync.sv
rtl/top/kb_resets.sv
rtl/top/kb_sync.sv
rtl/top/kb_top.sv
