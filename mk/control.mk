# Clocking, resets, SPI, registers, loader, geometry and pins

CONTROL := $(BUILD)/control
CONTROL_PY := /usr/bin/python3

CONTROL_RTL := rtl/pkg/kb_pkg.sv \
  rtl/top/kb_sync.sv rtl/top/kb_reset_sync.sv \
  rtl/top/kb_pll_engine.sv rtl/top/kb_pll_sensor.sv rtl/top/kb_clocks.sv rtl/top/kb_resets.sv \
  rtl/control/kb_snapshot.sv rtl/control/kb_async_fifo.sv rtl/control/kb_spi_slave.sv \
  rtl/control/kb_clock_monitor.sv rtl/control/kb_geometry.sv rtl/control/kb_registers.sv \
  rtl/control/kb_model_loader.sv rtl/control/kb_control.sv
CONTROL_SYNTH_RTL := $(filter-out rtl/top/kb_pll_% rtl/top/kb_clocks.sv rtl/top/kb_resets.sv,$(CONTROL_RTL))
CONTROL_RING_RTL := $(CONTROL_RTL) tb/unit/control/pins/kb_control_ring.sv

# read_slang drops parameters on vendor primitives, so the PLL wrappers go
# through the Yosys Verilog frontend
CONTROL_PLL_RTL := rtl/top/kb_pll_engine.sv rtl/top/kb_pll_sensor.sv
CONTROL_READ = read_verilog -sv $(CONTROL_PLL_RTL); read_slang --top $(1) $(filter-out $(CONTROL_PLL_RTL),$(2))

# Verilator testbenches with the behavioural PLLs
CONTROL_VERILATOR := verilator --binary --timing -j 2 -DKB_BEHAVIOURAL_PLL --timescale 1ns/1ps \
  -Wno-fatal -Wno-UNUSEDPARAM

.PHONY: control-lint control-synth control-geometry control-unit control-manifest \
  control-manifest-selftest control-ring control-ooc control-planted control-force
TEST_TARGETS += control-lint control-synth control-geometry control-unit control-manifest \
  control-manifest-selftest
FULL_TARGETS += control-ring control-ooc control-planted

# Keep a digest of each stage's inputs that changes only with their content.
$(CONTROL)/%.digest: control-force
	@mkdir -p $(dir $@)
	@cat $(sort $(CONTROL_RING_RTL) $(wildcard tb/unit/control/*/*.sv) constraints/kb_top.lpf \
	  constraints/pin_manifest.tsv tools/check_manifest.py mk/control.mk) | md5sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
control-force:

control-lint: $(CONTROL)/lint.ok
$(CONTROL)/lint.ok: $(CONTROL)/sources.digest
	@echo "control-lint: verilator -Wall, behavioural PLLs"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -DKB_BEHAVIOURAL_PLL --top-module kb_control $(CONTROL_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -DKB_BEHAVIOURAL_PLL --top-module kb_clocks $(CONTROL_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -DKB_BEHAVIOURAL_PLL --top-module kb_resets $(CONTROL_RTL)
	@echo "control-lint: yosys read_slang with the EHXPLLL primitives"
	yosys -q -p "read_verilog -lib +/ecp5/cells_bb.v; $(call CONTROL_READ,kb_clocks --top kb_resets --top kb_control,$(CONTROL_RTL)); hierarchy -check"
	@touch $@

control-synth: $(CONTROL)/synth.ok
$(CONTROL)/synth.ok: $(CONTROL)/sources.digest
	@mkdir -p $(CONTROL)/synth
	@echo "control-synth: yosys synth_ecp5 of kb_control"
	yosys -q -l $(CONTROL)/synth/kb_control.log -p "read_slang --top kb_control $(CONTROL_SYNTH_RTL); \
	  synth_ecp5 -top kb_control -json $(CONTROL)/synth/kb_control.json; tee -o $(CONTROL)/synth/kb_control.stat stat"
	@echo "control-synth: expect no block RAM or multiplier, loader FIFO in distributed RAM"
	@grep -E "LUT4|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D" $(CONTROL)/synth/kb_control.stat
	@! grep -qE "DP16KD|MULT18X18D" $(CONTROL)/synth/kb_control.stat
	@grep -qE "TRELLIS_DPR16X4" $(CONTROL)/synth/kb_control.stat
	@touch $@

# Run a testbench and insist on its closing line with no failure.
define control_run
	@echo "$(1): running"
	@set -o pipefail; $(2) | tee $(CONTROL)/$(1).log
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(CONTROL)/$(1).log || \
	  { echo "$(1): FAIL, see $(CONTROL)/$(1).log"; exit 1; }
endef

control-geometry: $(CONTROL)/geometry.ok
$(CONTROL)/geometry.ok: $(CONTROL)/sources.digest
	@echo "control-geometry: building"
	$(CONTROL_VERILATOR) --Mdir $(CONTROL)/geometry --top-module tb_geometry -o tb_geometry \
	  rtl/pkg/kb_pkg.sv rtl/control/kb_geometry.sv tb/unit/control/geometry/tb_geometry.sv > $(CONTROL)/geometry.build.log
	$(call control_run,geometry,$(CONTROL)/geometry/tb_geometry)
	@touch $@

control-unit: $(CONTROL)/unit.ok
$(CONTROL)/unit.ok: $(CONTROL)/sources.digest
	@echo "control-unit: building"
	$(CONTROL_VERILATOR) --Mdir $(CONTROL)/unit --top-module tb_control -o tb_control \
	  $(CONTROL_RTL) tb/unit/control/control/tb_control.sv > $(CONTROL)/unit.build.log
	$(call control_run,unit,$(CONTROL)/unit/tb_control)
	@touch $@

control-manifest: $(CONTROL)/sources.digest
	@echo "control-manifest: LPF against the pin manifest"
	$(CONTROL_PY) tools/check_manifest.py --lpf constraints/kb_top.lpf

# The checker must reject a moved pin, a wrong standard and a missing port.
control-manifest-selftest: $(CONTROL)/sources.digest
	@mkdir -p $(CONTROL)/manifest
	@echo "control-manifest-selftest: three bad LPFs must fail"
	sed 's/SITE "D4"/SITE "D5"/' constraints/kb_top.lpf > $(CONTROL)/manifest/moved.lpf
	sed 's/"spi_miso" IO_TYPE=LVCMOS33/"spi_miso" IO_TYPE=LVCMOS18/' constraints/kb_top.lpf > $(CONTROL)/manifest/standard.lpf
	grep -v '"irq_n"' constraints/kb_top.lpf > $(CONTROL)/manifest/missing.lpf
	@for bad in moved standard missing; do \
	  if $(CONTROL_PY) tools/check_manifest.py --lpf $(CONTROL)/manifest/$$bad.lpf > $(CONTROL)/manifest/$$bad.log; then \
	    echo "control-manifest-selftest: FAIL, $$bad.lpf was accepted"; exit 1; \
	  else echo "control-manifest-selftest: $$bad.lpf rejected: $$(grep -m1 FAIL $(CONTROL)/manifest/$$bad.log)"; fi; \
	done

# Place and route the control area with every pin, then check the placed pins.
control-ring: $(CONTROL)/ring/report.json
$(CONTROL)/ring/report.json: $(CONTROL)/sources.digest
	@mkdir -p $(CONTROL)/ring
	@echo "control-ring: synthesis"
	yosys -q -l $(CONTROL)/ring/synth.log -p "$(call CONTROL_READ,kb_control_ring,$(CONTROL_RING_RTL)); \
	  synth_ecp5 -top kb_control_ring -json $(CONTROL)/ring/ring.json; tee -o $(CONTROL)/ring/stat.txt stat"
	@echo "control-ring: place and route, seed 1"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/kb_top.lpf --json $(CONTROL)/ring/ring.json \
	  --seed 1 --write $(CONTROL)/ring/routed.json --report $@.new --log $(CONTROL)/ring/pnr.log -q
	$(CONTROL_PY) tools/check_manifest.py --lpf constraints/kb_top.lpf --json $(CONTROL)/ring/routed.json
	@grep -E "Max frequency for clock|Max delay" $(CONTROL)/ring/pnr.log | tail -20
	@mv $@.new $@

# Out-of-context timing of kb_control, clocks a third above target
control-ooc: $(CONTROL)/ooc/report.json
$(CONTROL)/ooc/report.json: $(CONTROL)/sources.digest
	@mkdir -p $(CONTROL)/ooc
	@echo "control-ooc: synthesis"
	yosys -q -l $(CONTROL)/ooc/synth.log -p "read_slang --top kb_control $(CONTROL_SYNTH_RTL); \
	  synth_ecp5 -nowidelut -top kb_control -json $(CONTROL)/ooc/kb_control.json; tee -o $(CONTROL)/ooc/stat.txt stat"
	@echo "control-ooc: place and route at 100 MHz"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $(CONTROL)/ooc/kb_control.json \
	  --freq 100 --seed 1 --report $@.new --log $(CONTROL)/ooc/pnr.log -q
	@grep -E "Max frequency for clock" $(CONTROL)/ooc/pnr.log | tail -10
	@mv $@.new $@

# Each planted bug must make its testbench report a failure.
control-planted:
	BUILD=$(BUILD) bash tb/unit/control/planted.sh
