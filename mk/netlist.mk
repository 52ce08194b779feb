# Netlist smoke test

NETLIST_BUILD := $(BUILD)/netlist
NETLIST_JSON ?= $(FLOW)/$(TOP).json
NETLIST_DIR ?= $(NETLIST_BUILD)/joined
NETLIST_SCENARIOS ?= normal3 deadline
NETLIST_TIMEOUT ?= 21600
NETLIST_LIBRARY := $(shell yosys-config --datdir 2>/dev/null)
NETLIST_CELLS := $(NETLIST_LIBRARY)/ecp5/common_sim.vh $(NETLIST_LIBRARY)/ecp5/ccu2c_sim.vh $(NETLIST_LIBRARY)/simcells.v
NETLIST_MODELS := $(addprefix tb/netlist/,ehxplll.sv dp16kd.sv mult18x18d.sv oddrx1f.sv)
NETLIST_BENCH := $(filter-out tb/top/mock_dut.cpp tb/top/verilated_dut.cpp,$(wildcard tb/top/*.cpp)) \
  tb/netlist/recording_dut.cpp
NETLIST_HEADERS := $(wildcard tb/top/*.h)
NETLIST_CASES := $(addprefix tests/cases/,uniform_192x108.pgm lowthird_256x144.pgm avg3.cascade avg5.cascade)
NETLIST_VERILATOR = verilator --cc --exe --build --timing -j 4 --build-jobs 4 --output-split 4000 -O3 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module kb_top \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O2" $(addprefix $(CURDIR)/,$(NETLIST_BENCH) $(MODEL_LIB))

# the testbench's flags without its -O2, which would override OPT_FAST
NETLIST_CXXFLAGS = $(filter-out -O2,$(TB_CXXFLAGS))

# lock counts of the behavioural PLL wrappers, for the EHXPLLL model
NETLIST_LOCK = $(shell sed -n 's/^ *localparam int LOCK_CYCLES = \([0-9]*\);.*/\1/p' rtl/top/kb_pll_$(1).sv)

.PHONY: tb-netlist tb-netlist-build tb-netlist-swapped
FULL_TARGETS += tb-netlist

tb-netlist: $(foreach scenario,$(NETLIST_SCENARIOS),$(NETLIST_DIR)/$(scenario).same)
tb-netlist-build: $(NETLIST_DIR)/obj/tb_top

# Write the netlist as Verilog, each PLL with the lock count of its wrapper.
$(NETLIST_DIR)/kb_top.v: $(NETLIST_JSON) rtl/top/kb_pll_engine.sv rtl/top/kb_pll_sensor.sv mk/netlist.mk
	@mkdir -p $(dir $@)
	@test -n "$(call NETLIST_LOCK,engine)" -a -n "$(call NETLIST_LOCK,sensor)" || \
	  { echo "tb-netlist: no LOCK_CYCLES in the PLL wrappers"; exit 1; }
	@echo "tb-netlist: writing $(NETLIST_JSON) as Verilog"
	yosys -q -l $(dir $@)write.log -p "read_json $(NETLIST_JSON); \
	  select -assert-count 2 t:EHXPLLL; \
	  select -assert-count 1 $(TOP)/clocks.engine_pll.pll; \
	  setparam -set LOCK_CYCLES $(call NETLIST_LOCK,engine) $(TOP)/clocks.engine_pll.pll; \
	  select -assert-count 1 $(TOP)/clocks.sensor_pll.pll; \
	  setparam -set LOCK_CYCLES $(call NETLIST_LOCK,sensor) $(TOP)/clocks.sensor_pll.pll; \
	  splitnets; tee -q -o $(dir $@)cells.txt stat; write_verilog -noattr $@"

# Verilate the netlist with the cell models and the testbench.
$(NETLIST_DIR)/obj/tb_top: $(NETLIST_DIR)/kb_top.v $(NETLIST_CELLS) $(NETLIST_MODELS) $(NETLIST_BENCH) \
    $(NETLIST_HEADERS) $(MODEL_LIB) mk/netlist.mk
	@echo "tb-netlist: verilating the netlist with the testbench, started $$(date -u +%T)"
	@mkdir -p $(dir $@)
	/usr/bin/time -v -o $(NETLIST_DIR)/build.time $(NETLIST_VERILATOR) -Wno-SPECIFYIGN -I$(NETLIST_LIBRARY)/ecp5 \
	  -CFLAGS "$(NETLIST_CXXFLAGS) -DKB_NETLIST" --Mdir $(dir $@) -o tb_top \
	  $(NETLIST_CELLS) $(NETLIST_MODELS) $(NETLIST_DIR)/kb_top.v > $(NETLIST_DIR)/build.log 2>&1 || \
	  { tail -40 $(NETLIST_DIR)/build.log; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(NETLIST_DIR)/build.time
	@echo "tb-netlist: built $@ at $$(date -u +%T)"

# Verilate the RTL with the same recording testbench, for the reference runs.
$(NETLIST_BUILD)/rtl/obj/tb_top: $(RTL_LIST) $(RTL_FILES) $(NETLIST_BENCH) $(NETLIST_HEADERS) $(MODEL_LIB) mk/netlist.mk
	@echo "tb-netlist: verilating the RTL with the recording testbench"
	@mkdir -p $(dir $@)
	/usr/bin/time -v -o $(NETLIST_BUILD)/rtl/build.time $(NETLIST_VERILATOR) -DKB_BEHAVIOURAL_PLL \
	  -CFLAGS "$(NETLIST_CXXFLAGS)" --Mdir $(dir $@) -o tb_top $(RTL_FILES) > $(NETLIST_BUILD)/rtl/build.log 2>&1 || \
	  { tail -40 $(NETLIST_BUILD)/rtl/build.log; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(NETLIST_BUILD)/rtl/build.time
	@touch $@

# Run one scenario, with its video recorded.
$(NETLIST_BUILD)/rtl/run/%.ok: $(NETLIST_BUILD)/rtl/obj/tb_top $(NETLIST_CASES)
	@echo "tb-netlist: $* on the RTL"
	$(call tb_run,$(dir $@)$*.log,KB_VIDEO_RECORD=$(dir $@)$*.video timeout 3000 $< --scenario $* --cases tests/cases)
	@touch $@

$(NETLIST_DIR)/run/%.ok: $(NETLIST_DIR)/obj/tb_top $(NETLIST_CASES)
	@echo "tb-netlist: $* on the netlist, started $$(date -u +%T)"
	$(call tb_run,$(dir $@)$*.log,KB_VIDEO_RECORD=$(dir $@)$*.video \
	  /usr/bin/time -v -o $(dir $@)$*.time timeout $(NETLIST_TIMEOUT) $< --scenario $* --cases tests/cases)
	@grep -E "Elapsed|Maximum resident" $(dir $@)$*.time
	@touch $@

# Compare the pass and fail lines and the recorded video with the RTL's. The
# irq_n power-up line is compared by level and time, without its sample count.
NETLIST_COMPARE := tb/netlist/compare_lines.py

$(NETLIST_DIR)/%.same: $(NETLIST_DIR)/run/%.ok $(NETLIST_BUILD)/rtl/run/%.ok $(NETLIST_COMPARE)
	@$(PY) $(NETLIST_COMPARE) $(NETLIST_BUILD)/rtl/run/$*.log $(NETLIST_DIR)/run/$*.log || \
	  { echo "tb-netlist: FAIL, $* pass and fail lines differ from the RTL's"; exit 1; }
	@cmp $(NETLIST_BUILD)/rtl/run/$*.video $(NETLIST_DIR)/run/$*.video || \
	  { echo "tb-netlist: FAIL, $* video differs from the RTL's"; exit 1; }
	@echo "tb-netlist: $* matches the RTL: $$(grep -cE '^(PASS|FAIL|[0-9]+ passed)' $(NETLIST_DIR)/run/$*.log)" \
	  "pass and fail lines, $$(grep -c '^frame' $(NETLIST_DIR)/run/$*.video) frames of video"
	@touch $@

# Run the test on a join with the netlists of scalers 1 and 2 exchanged. It
# must fail.
NETLIST_SWAPPED := $(NETLIST_BUILD)/swapped
NETLIST_SWAP := kb_scaler$$kb_top.engine.scalers[1].scaler kb_scaler$$kb_top.engine.scalers[2].scaler

tb-netlist-swapped: $(NETLIST_SWAPPED)/$(TOP).json $(NETLIST_BUILD)/rtl/run/normal3.ok $(NETLIST_COMPARE)
	$(MAKE) --no-print-directory $(NETLIST_SWAPPED)/obj/tb_top NETLIST_JSON=$< NETLIST_DIR=$(NETLIST_SWAPPED)
	@echo "tb-netlist-swapped: normal3 on the swapped join, started $$(date -u +%T)"
	@{ KB_VIDEO_RECORD=$(NETLIST_SWAPPED)/normal3.video timeout $(NETLIST_TIMEOUT) $(NETLIST_SWAPPED)/obj/tb_top \
	  --scenario normal3 --cases tests/cases; echo $$? > $(NETLIST_SWAPPED)/normal3.status; } 2>&1 | \
	  tee $(NETLIST_SWAPPED)/normal3.log
	@if grep -qE '^[0-9]+ passed, 0 failed$$' $(NETLIST_SWAPPED)/normal3.log && \
	  $(PY) $(NETLIST_COMPARE) $(NETLIST_BUILD)/rtl/run/normal3.log $(NETLIST_SWAPPED)/normal3.log > /dev/null && \
	  cmp -s $(NETLIST_BUILD)/rtl/run/normal3.video $(NETLIST_SWAPPED)/normal3.video; then \
	  echo "tb-netlist-swapped: FAIL, the swapped join matches the RTL"; exit 1; fi
	@echo "tb-netlist-swapped: caught, exit status $$(cat $(NETLIST_SWAPPED)/normal3.status)," \
	  "$$(grep -cE '^FAIL' $(NETLIST_SWAPPED)/normal3.log) failed groups," \
	  "video $$(cmp -s $(NETLIST_BUILD)/rtl/run/normal3.video $(NETLIST_SWAPPED)/normal3.video && echo same as || echo differs from) the RTL's"

$(NETLIST_SWAPPED)/$(TOP).json: $(FLOW)/synth.stamp tb/netlist/swap_units.py mk/netlist.mk
	@echo "tb-netlist-swapped: joining with two scaler netlists exchanged"
	rm -rf $(NETLIST_SWAPPED)/units && mkdir -p $(NETLIST_SWAPPED)/units
	cp $(SPLIT)/units/*.json $(NETLIST_SWAPPED)/units/
	$(PY) tb/netlist/swap_units.py $(NETLIST_SWAPPED)/units '$(word 1,$(NETLIST_SWAP))' '$(word 2,$(NETLIST_SWAP))'
	TOP=$(TOP) REST=$(SPLIT)/top.json UNIT_DIR=$(NETLIST_SWAPPED)/units OUT=$@ \
	  yosys -q -l $(NETLIST_SWAPPED)/stitch.log -c flow/stitch.tcl
