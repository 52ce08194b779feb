# Sensor receiver, capture FIFOs, luma front end and video output

FRONT := $(BUILD)/front
FRONT_PY := /usr/bin/python3

FRONT_RTL := rtl/pkg/kb_pkg.sv rtl/capture/kb_front_pkg.sv \
  rtl/capture/kb_pin_input.sv rtl/capture/kb_video_fifo.sv rtl/capture/kb_sensor_rx.sv \
  rtl/capture/kb_luma_front.sv rtl/output/kb_pin_output.sv rtl/output/kb_clock_forward.sv \
  rtl/output/kb_video_out.sv rtl/top/kb_sync.sv rtl/control/kb_snapshot.sv rtl/capture/kb_front.sv
FRONT_UNITS := kb_video_fifo kb_sensor_rx kb_luma_front kb_video_out kb_front
FRONT_TB := tb/unit/capture/front_tb.sv tb/unit/capture/front_checks.svh
FRONT_SCENARIOS := normal malformed deadline refuse capture_reset engine_reset output_reset output_idle \
  filter_raised filter_lowered size_written
FRONT_PINS_TOP := tb/unit/output/pins/kb_front_pins.sv

# The I/O register cells are Yosys techmap cells, so they are read as a library first
FRONT_READ = read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_slang $(3) --top $(1) $(2)

FRONT_VERILATOR := verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-INITIALDLY -Wno-ZERODLY -CFLAGS -O2

.PHONY: front-lint front-synth front-fifo front-unit front-ooc front-pins front-full-unit
TEST_TARGETS += front-lint front-synth front-fifo front-unit
FULL_TARGETS += front-ooc front-pins front-full-unit

# Keep a digest of each stage's inputs that changes only with their content.
$(FRONT)/%.digest: front-force
	@mkdir -p $(dir $@)
	@cat $(FRONT_RTL) $(FRONT_TB) $(FRONT_PINS_TOP) tb/unit/capture/fifo_tb.sv \
	  tb/unit/capture/lint.vlt tb/unit/capture/check_log.py tb/unit/capture/check_synth.py \
	  tb/unit/output/check_ooc.py constraints/kb_top.lpf mk/front.mk | md5sum > $@.new.$$$$; \
	  cmp -s $@.new.$$$$ $@ || mv $@.new.$$$$ $@; rm -f $@.new.$$$$
.PHONY: front-force
front-force:

front-lint: $(FRONT)/lint.ok
$(FRONT)/lint.ok: $(FRONT)/sources.digest
	@for unit in $(FRONT_UNITS); do \
	  echo "front-lint: verilator -Wall $$unit"; \
	  verilator --lint-only -Wall tb/unit/capture/lint.vlt --top-module $$unit $(FRONT_RTL) || exit 1; \
	done
	@echo "front-lint: yosys read_slang kb_front"
	yosys -q -p "$(call FRONT_READ,kb_front,$(FRONT_RTL)); hierarchy -check -top kb_front"
	@touch $@

# Expect exactly two block RAMs, two multipliers and the forwarded clock cell
front-synth: $(FRONT)/synth.ok
$(FRONT)/synth.ok: $(FRONT)/sources.digest
	@mkdir -p $(FRONT)/synth
	@echo "front-synth: yosys synth_ecp5 of kb_front"
	yosys -q -l $(FRONT)/synth/kb_front.log -p "$(call FRONT_READ,kb_front,$(FRONT_RTL)); \
	  synth_ecp5 -top kb_front -json $(FRONT)/synth/kb_front.json; tee -q -o $(FRONT)/synth/kb_front.stat stat"
	$(FRONT_PY) tb/unit/capture/check_synth.py $(FRONT)/synth/kb_front.stat \
	  --expect DP16KD=2 --expect MULT18X18D=2 --expect ODDRX1F=1 --expect TRELLIS_DPR16X4=0
	@touch $@

# Run a testbench and insist on its closing line with no failure
# (a crash leaves no closing line, so the pipe's status is not needed)
FRONT_RUN = run() { name=$$1; shift; echo "$$name: running"; \
  "$$@" | tee $(FRONT)/$$name.log; $(FRONT_PY) tb/unit/capture/check_log.py $(FRONT)/$$name.log; }

front-fifo: $(FRONT)/fifo.ok
$(FRONT)/fifo.ok: $(FRONT)/sources.digest
	@echo "front-fifo: building"
	$(FRONT_VERILATOR) --Mdir $(FRONT)/fifo_tb --top-module fifo_tb -o fifo_tb \
	  rtl/capture/kb_video_fifo.sv tb/unit/capture/fifo_tb.sv > $(FRONT)/fifo_tb.build.log
	@$(FRONT_RUN); \
	  run fifo-even $(FRONT)/fifo_tb/fifo_tb +seed=1 && \
	  run fifo-fast-write $(FRONT)/fifo_tb/fifo_tb +seed=2 +write_period=10000 +read_period=17000 && \
	  run fifo-fast-read $(FRONT)/fifo_tb/fifo_tb +seed=3 +write_period=17000 +read_period=9000
	@touch $@

$(FRONT)/front_tb/front_tb: $(FRONT)/sources.digest
	@echo "front: building the front end testbench"
	$(FRONT_VERILATOR) --Mdir $(FRONT)/front_tb --top-module front_tb -o front_tb -Itb/unit/capture \
	  $(FRONT_RTL) tb/unit/capture/front_tb.sv > $(FRONT)/front_tb.build.log

# Every scenario once, with engine stalls; a failed scenario does not stop the others
front-unit: $(FRONT)/unit.ok
$(FRONT)/unit.ok: $(FRONT)/front_tb/front_tb
	@$(FRONT_RUN); failed=; \
	for scenario in $(FRONT_SCENARIOS); do \
	  run front-$$scenario $< +scenario=$$scenario +ready=85 || failed="$$failed $$scenario"; \
	done; \
	if [ -n "$$failed" ]; then echo "front-unit: FAIL:$$failed"; exit 1; fi
	@touch $@

# Further seeds, engine stall rates and output clock phases
front-full-unit: $(FRONT)/full-unit.ok
$(FRONT)/full-unit.ok: $(FRONT)/front_tb/front_tb
	@$(FRONT_RUN); failed=; \
	for scenario in $(FRONT_SCENARIOS); do \
	  for setting in "2 100 0" "3 70 9000" "4 95 6700"; do \
	    set -- $$setting; \
	    run front-$$scenario-$$1 $< +scenario=$$scenario +seed=$$1 +ready=$$2 +phase=$$3 \
	      || failed="$$failed $$scenario-$$1"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "front-full-unit: FAIL:$$failed"; exit 1; fi
	@touch $@

# Out-of-context timing of each unit, a third above its clock
FRONT_OOC_MHZ := kb_sensor_rx:100 kb_luma_front:100 kb_video_out:100

front-ooc: $(FRONT)/ooc.ok
$(FRONT)/ooc.ok: $(FRONT)/sources.digest
	@mkdir -p $(FRONT)/ooc
	@for entry in $(FRONT_OOC_MHZ); do \
	  unit=$${entry%%:*}; mhz=$${entry##*:}; \
	  echo "front-ooc: yosys synth_ecp5 of $$unit"; \
	  yosys -q -l $(FRONT)/ooc/$$unit.synth.log -p "$(call FRONT_READ,$$unit,$(FRONT_RTL),-D KB_FABRIC_PIN_REGISTERS); \
	    synth_ecp5 -nowidelut -top $$unit -json $(FRONT)/ooc/$$unit.json; tee -q -o $(FRONT)/ooc/$$unit.stat stat" || exit 1; \
	  echo "front-ooc: nextpnr-ecp5 out of context, $$unit at $$mhz MHz"; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 \
	    --json $(FRONT)/ooc/$$unit.json --freq $$mhz --log $(FRONT)/ooc/$$unit.pnr.log -q; \
	  $(FRONT_PY) tb/unit/output/check_ooc.py --stat $(FRONT)/ooc/$$unit.stat \
	    --log $(FRONT)/ooc/$$unit.pnr.log --mhz $$mhz || failed=1; \
	done; test -z "$$failed"
	@touch $@

# Place the front end on its pins and count the registers in the I/O cells
front-pins: $(FRONT)/pins.ok
$(FRONT)/pins.ok: $(FRONT)/sources.digest
	@mkdir -p $(FRONT)/pins
	@echo "front-pins: pin constraints of the sensor and video buses from constraints/kb_top.lpf"
	grep -E '"(sensor_|video_|osc_25m|irq_n)' constraints/kb_top.lpf | grep -v FREQUENCY > $(FRONT)/pins/front_pins.lpf
	echo 'FREQUENCY PORT "sensor_pclk" 74.25 MHZ;' >> $(FRONT)/pins/front_pins.lpf
	echo 'FREQUENCY PORT "osc_25m" 75 MHZ;' >> $(FRONT)/pins/front_pins.lpf
	yosys -q -l $(FRONT)/pins/synth.log -p "$(call FRONT_READ,kb_front_pins,$(FRONT_RTL) $(FRONT_PINS_TOP)); \
	  synth_ecp5 -top kb_front_pins -json $(FRONT)/pins/kb_front_pins.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --threads 1 --lpf $(FRONT)/pins/front_pins.lpf \
	  --json $(FRONT)/pins/kb_front_pins.json --log $(FRONT)/pins/pnr.log -q; \
	  $(FRONT_PY) tb/unit/output/check_ooc.py --log $(FRONT)/pins/pnr.log --iologic 25
	@touch $@
