# Strip read crossbar, early-stage scanners, cell sums and patterns

SCANNER_BUILD := $(BUILD)/scanner
SCANNER_VLT := tb/unit/scanner/kb_pkg.vlt
CROSSBAR_RTL := rtl/pkg/kb_pkg.sv rtl/engine/kb_scanner_select.sv rtl/engine/kb_strip_crossbar.sv
SCANNER_RTL := rtl/pkg/kb_pkg.sv rtl/engine/kb_scanner_select.sv rtl/engine/kb_stage_evaluator.sv \
  rtl/engine/kb_scanner_table.sv rtl/engine/kb_scanner_output.sv rtl/engine/kb_scanner_fetch.sv \
  rtl/engine/kb_scanner_pick.sv rtl/engine/kb_scanner.sv
SCANNER_VERILATOR := verilator --cc --exe --build -j 2 -Wno-fatal -CFLAGS -O2
SCANNER_NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 --placer static

.PHONY: scanner-lint scanner-select crossbar-test crossbar-planted scanner-test scanner-planted scanner-full scanner-chain scanner-ooc
TEST_TARGETS += scanner-lint scanner-select crossbar-test scanner-test
FULL_TARGETS += scanner-planted scanner-full scanner-chain scanner-ooc

# Lint the units with every warning. The only waiver is the package's unused
# shared parameters, in the .vlt file.
scanner-lint: $(SCANNER_BUILD)/lint.ok
$(SCANNER_BUILD)/lint.ok: $(CROSSBAR_RTL) $(SCANNER_RTL) $(SCANNER_VLT) mk/scanner.mk
	@mkdir -p $(SCANNER_BUILD)
	@echo "scanner-lint: verilator kb_strip_crossbar"
	verilator --lint-only -Wall --top-module kb_strip_crossbar $(SCANNER_VLT) $(CROSSBAR_RTL)
	@echo "scanner-lint: verilator kb_scanner, scanner A and scanner B"
	verilator --lint-only -Wall --top-module kb_scanner -GFIRST_SCALE=0 -GLAST_SCALE=0 $(SCANNER_VLT) $(SCANNER_RTL)
	verilator --lint-only -Wall --top-module kb_scanner -GFIRST_SCALE=1 -GLAST_SCALE=8 $(SCANNER_VLT) $(SCANNER_RTL)
	@echo "scanner-lint: yosys read_slang"
	yosys -q -p "read_slang --top kb_strip_crossbar $(CROSSBAR_RTL); hierarchy -check -top kb_strip_crossbar"
	yosys -q -p "read_slang --top kb_scanner -G FIRST_SCALE=1 -G LAST_SCALE=8 $(SCANNER_RTL); hierarchy -check -top kb_scanner"
	@touch $@

# Prove that the select built from ECP5 cells equals its behavioural form,
# with the cell models of the installed Yosys
SELECT_BUILD := $(SCANNER_BUILD)/select
scanner-select: $(SELECT_BUILD)/proof.ok
$(SELECT_BUILD)/proof.ok: rtl/engine/kb_scanner_select.sv rtl/engine/kb_scanner_pick.sv tb/unit/scanner/select_wrap.sv mk/scanner.mk
	@mkdir -p $(SELECT_BUILD)
	@echo "scanner-select: equivalence of the cell-built select and pick"
	awk '/^module (LUT4|PFUMX|L6MUX21)/,/^endmodule/' $$(yosys-config --datdir)/ecp5/common_sim.vh \
	  | sed '/specify/,/endspecify/d' > $(SELECT_BUILD)/cells.sv
	@test $$(grep -c '^module' $(SELECT_BUILD)/cells.sv) -eq 3 || { echo "scanner-select: FAIL: cell models not found"; exit 1; }
	awk '{print} /^endmodule/{exit}' rtl/engine/kb_scanner_select.sv > $(SELECT_BUILD)/gate.sv
	cat rtl/engine/kb_scanner_pick.sv >> $(SELECT_BUILD)/gate.sv
	sed -e 's/^module kb_scanner_select/module select_gold/' -e 's/^module kb_scanner_pick/module pick_gold/' \
	  $(SELECT_BUILD)/gate.sv > $(SELECT_BUILD)/gold.sv
	@test $$(grep -c '^module' $(SELECT_BUILD)/gate.sv) -eq 2 || { echo "scanner-select: FAIL: select or pick not found"; exit 1; }
	yosys -l $(SELECT_BUILD)/proof.log -q -p "read_slang -U SYNTHESIS -D GOLD --top wrap_gold $(SELECT_BUILD)/gold.sv tb/unit/scanner/select_wrap.sv; \
	  read_slang -D SYNTHESIS --top wrap_gate $(SELECT_BUILD)/cells.sv $(SELECT_BUILD)/gate.sv tb/unit/scanner/select_wrap.sv; \
	  proc; opt_clean; miter -equiv -flatten -make_assert wrap_gold wrap_gate miter; hierarchy -top miter; \
	  sat -verify -prove-asserts miter"
	@grep -q "SUCCESS" $(SELECT_BUILD)/proof.log || { echo "scanner-select: FAIL: no proof"; exit 1; }
	@echo "scanner-select: select and pick proved for every select value and input"
	@touch $@

# Crossbar against its own reference arbiter and strips, once as built and
# once with ports 5 and 6 taking two cycles a tile
CROSSBAR_TB := $(SCANNER_BUILD)/crossbar/crossbar_test
CROSSBAR_TB_SLOW := $(SCANNER_BUILD)/crossbar_slow/crossbar_test
CROSSBAR_TB_SOURCES := $(CROSSBAR_RTL) tb/unit/crossbar/crossbar_harness.sv tb/unit/crossbar/crossbar_test.cpp $(SCANNER_VLT) mk/scanner.mk

$(CROSSBAR_TB): $(CROSSBAR_TB_SOURCES)
	@mkdir -p $(dir $@)
	@echo "crossbar-test: building the testbench"
	$(SCANNER_VERILATOR) --top-module crossbar_harness --prefix Vcrossbar_harness \
	  -Mdir $(dir $@)obj -o $(abspath $@) $(SCANNER_VLT) $(CROSSBAR_RTL) \
	  tb/unit/crossbar/crossbar_harness.sv $(CURDIR)/tb/unit/crossbar/crossbar_test.cpp \
	  >$(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

$(CROSSBAR_TB_SLOW): $(CROSSBAR_TB_SOURCES)
	@mkdir -p $(dir $@)
	@echo "crossbar-test: building the testbench with two-cycle ports"
	$(SCANNER_VERILATOR) -CFLAGS -DTWO_CYCLE_PORTS=0x60 -GTWO_CYCLE_PORTS=7\'b1100000 \
	  --top-module crossbar_harness --prefix Vcrossbar_harness \
	  -Mdir $(dir $@)obj -o $(abspath $@) $(SCANNER_VLT) $(CROSSBAR_RTL) \
	  tb/unit/crossbar/crossbar_harness.sv $(CURDIR)/tb/unit/crossbar/crossbar_test.cpp \
	  >$(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

# The same test with 2 and 7 lanes, on a copy of kb_pkg with another LATE_LANES
CROSSBAR_LANE_COUNTS := 2 7
CROSSBAR_TB_LANES := $(foreach n,$(CROSSBAR_LANE_COUNTS),$(SCANNER_BUILD)/crossbar_lanes$(n)/crossbar_test)

$(SCANNER_BUILD)/crossbar_lanes%/crossbar_test: $(CROSSBAR_TB_SOURCES)
	@mkdir -p $(dir $@)
	@echo "crossbar-test: building the testbench with $* lanes"
	sed 's/localparam int LATE_LANES = [0-9]*;/localparam int LATE_LANES = $*;/' rtl/pkg/kb_pkg.sv > $(dir $@)kb_pkg.sv
	@grep -q 'localparam int LATE_LANES = $*;' $(dir $@)kb_pkg.sv || { echo "crossbar-test: FAIL: LATE_LANES not set to $*"; exit 1; }
	$(SCANNER_VERILATOR) --top-module crossbar_harness --prefix Vcrossbar_harness \
	  -Mdir $(dir $@)obj -o $(abspath $@) $(SCANNER_VLT) $(dir $@)kb_pkg.sv $(filter-out rtl/pkg/kb_pkg.sv,$(CROSSBAR_RTL)) \
	  tb/unit/crossbar/crossbar_harness.sv $(CURDIR)/tb/unit/crossbar/crossbar_test.cpp \
	  >$(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

crossbar-test: $(CROSSBAR_TB) $(CROSSBAR_TB_SLOW) $(CROSSBAR_TB_LANES)
	@echo "crossbar-test: short run"
	$(CROSSBAR_TB) 1 20000
	@echo "crossbar-test: short run with two-cycle ports"
	$(CROSSBAR_TB_SLOW) 1 20000
	@for n in $(CROSSBAR_LANE_COUNTS); do \
	  echo "crossbar-test: short run with $$n lanes"; \
	  $(SCANNER_BUILD)/crossbar_lanes$$n/crossbar_test 1 20000 || exit 1; \
	done

# Scanner A and scanner B against their own cascade reference
SCANNER_TB_A := $(SCANNER_BUILD)/scanner_a/scanner_test
SCANNER_TB_B := $(SCANNER_BUILD)/scanner_b/scanner_test
SCANNER_TB_SOURCES := $(SCANNER_RTL) tb/unit/scanner/scanner_harness.sv tb/unit/scanner/scanner_test.cpp $(SCANNER_VLT) mk/scanner.mk

$(SCANNER_TB_A): $(SCANNER_TB_SOURCES)
	@mkdir -p $(dir $@)
	@echo "scanner-test: building the scanner A testbench"
	$(SCANNER_VERILATOR) -CFLAGS "-DFIRST_SCALE=0 -DLAST_SCALE=0" -GFIRST_SCALE=0 -GLAST_SCALE=0 \
	  --top-module scanner_harness --prefix Vscanner_harness -Mdir $(dir $@)obj -o $(abspath $@) \
	  $(SCANNER_VLT) $(SCANNER_RTL) tb/unit/scanner/scanner_harness.sv $(CURDIR)/tb/unit/scanner/scanner_test.cpp \
	  >$(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

$(SCANNER_TB_B): $(SCANNER_TB_SOURCES)
	@mkdir -p $(dir $@)
	@echo "scanner-test: building the scanner B testbench"
	$(SCANNER_VERILATOR) -CFLAGS "-DFIRST_SCALE=1 -DLAST_SCALE=8" -GFIRST_SCALE=1 -GLAST_SCALE=8 \
	  --top-module scanner_harness --prefix Vscanner_harness -Mdir $(dir $@)obj -o $(abspath $@) \
	  $(SCANNER_VLT) $(SCANNER_RTL) tb/unit/scanner/scanner_harness.sv $(CURDIR)/tb/unit/scanner/scanner_test.cpp \
	  >$(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

scanner-test: $(SCANNER_TB_A) $(SCANNER_TB_B)
	@echo "scanner-test: scanner A, short frames"
	$(SCANNER_TB_A) 1
	@echo "scanner-test: scanner B, short frames"
	$(SCANNER_TB_B) 1

# Every test must fail on a copy of its unit with a planted bug.
scanner-planted: $(SCANNER_BUILD)/planted.ok $(SCANNER_BUILD)/crossbar_planted.ok
$(SCANNER_BUILD)/planted.ok: $(SCANNER_TB_SOURCES) tb/unit/scanner/planted.sh tb/unit/scanner/planted.txt
	@mkdir -p $(SCANNER_BUILD)/planted
	bash tb/unit/scanner/planted.sh $(SCANNER_BUILD)/planted
	@touch $@

crossbar-planted: $(SCANNER_BUILD)/crossbar_planted.ok
$(SCANNER_BUILD)/crossbar_planted.ok: $(CROSSBAR_TB_SOURCES) tb/unit/scanner/planted.sh tb/unit/crossbar/planted.txt
	@mkdir -p $(SCANNER_BUILD)/crossbar_planted
	bash tb/unit/scanner/planted.sh $(SCANNER_BUILD)/crossbar_planted tb/unit/crossbar/planted.txt
	@touch $@

# Full-size frames at the sensor's row rate, and longer crossbar runs
scanner-full: $(SCANNER_TB_A) $(SCANNER_TB_B) $(CROSSBAR_TB) $(CROSSBAR_TB_SLOW)
	@echo "scanner-full: scanner A, 1280 x 720 at 60 frames a second"
	$(SCANNER_TB_A) 2 full
	@echo "scanner-full: scanner B, scales 1 to 8 of 1280 x 720"
	$(SCANNER_TB_B) 2 full
	@echo "scanner-full: crossbar, three seeds"
	$(CROSSBAR_TB) 2 400000
	$(CROSSBAR_TB) 3 400000
	$(CROSSBAR_TB) 4 400000
	$(CROSSBAR_TB_SLOW) 5 400000

# Scanner A with the crossbar and the real scale 0 strip buffer
CHAIN_TB := $(SCANNER_BUILD)/chain/strip_chain_test
CHAIN_RTL := $(CROSSBAR_RTL) $(filter-out rtl/pkg/kb_pkg.sv rtl/engine/kb_scanner_select.sv,$(SCANNER_RTL)) \
  rtl/engine/kb_strip_buffer.sv

$(CHAIN_TB): $(CHAIN_RTL) tb/unit/scanner/strip_chain_harness.sv tb/unit/scanner/strip_chain_test.cpp $(SCANNER_VLT) mk/scanner.mk
	@mkdir -p $(dir $@)
	@echo "scanner-chain: building the testbench"
	$(SCANNER_VERILATOR) --top-module strip_chain_harness --prefix Vstrip_chain_harness \
	  -Mdir $(dir $@)obj -o $(abspath $@) $(SCANNER_VLT) $(CHAIN_RTL) tb/unit/scanner/strip_chain_harness.sv \
	  $(CURDIR)/tb/unit/scanner/strip_chain_test.cpp >$(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

scanner-chain: $(CHAIN_TB)
	@echo "scanner-chain: scale 0 frames through the strip and the crossbar"
	$(CHAIN_TB) 1

# Out-of-context synthesis, placement and timing at 100 MHz, with the mapping of
# the whole-design flow
SCANNER_OOC := $(SCANNER_BUILD)/ooc
SCANNER_OOC_UNITS := crossbar scanner_a scanner_b readers
scanner-ooc: $(foreach unit,$(SCANNER_OOC_UNITS),$(SCANNER_OOC)/$(unit)/summary.txt)
	@cat $^

$(SCANNER_OOC)/crossbar/netlist.json: $(CROSSBAR_RTL) tb/unit/crossbar/crossbar_timing.sv mk/scanner.mk
	@mkdir -p $(dir $@)
	@echo "scanner-ooc: yosys, crossbar alone and in its timing harness"
	yosys -q -l $(dir $@)unit.log -p "read_slang --top kb_strip_crossbar $(CROSSBAR_RTL); synth_ecp5 -nowidelut -top kb_strip_crossbar; stat"
	yosys -q -l $(dir $@)synth.log -p "read_slang --top crossbar_timing $(CROSSBAR_RTL) tb/unit/crossbar/crossbar_timing.sv; synth_ecp5 -nowidelut -top crossbar_timing -json $@"

$(SCANNER_OOC)/scanner_a/netlist.json: $(SCANNER_RTL) tb/unit/scanner/scanner_timing.sv mk/scanner.mk
	@mkdir -p $(dir $@)
	@echo "scanner-ooc: yosys, scanner A alone and in its timing harness"
	yosys -q -l $(dir $@)unit.log -p "read_slang --top kb_scanner -G FIRST_SCALE=0 -G LAST_SCALE=0 $(SCANNER_RTL); synth_ecp5 -nowidelut -top kb_scanner; stat"
	yosys -q -l $(dir $@)synth.log -p "read_slang --top scanner_timing -G FIRST_SCALE=0 -G LAST_SCALE=0 $(SCANNER_RTL) tb/unit/scanner/scanner_timing.sv; synth_ecp5 -nowidelut -top scanner_timing -json $@"

$(SCANNER_OOC)/scanner_b/netlist.json: $(SCANNER_RTL) tb/unit/scanner/scanner_timing.sv mk/scanner.mk
	@mkdir -p $(dir $@)
	@echo "scanner-ooc: yosys, scanner B alone and in its timing harness"
	yosys -q -l $(dir $@)unit.log -p "read_slang --top kb_scanner -G FIRST_SCALE=1 -G LAST_SCALE=8 $(SCANNER_RTL); synth_ecp5 -nowidelut -top kb_scanner; stat"
	yosys -q -l $(dir $@)synth.log -p "read_slang --top scanner_timing -G FIRST_SCALE=1 -G LAST_SCALE=8 $(SCANNER_RTL) tb/unit/scanner/scanner_timing.sv; synth_ecp5 -nowidelut -top scanner_timing -json $@"

# the crossbar with both scanners, for the paths from a scanner through the
# arbiter back into the scanner
$(SCANNER_OOC)/readers/netlist.json: $(CROSSBAR_RTL) $(SCANNER_RTL) tb/unit/crossbar/readers_timing.sv mk/scanner.mk
	@mkdir -p $(dir $@)
	@echo "scanner-ooc: yosys, crossbar with both scanners"
	yosys -q -l $(dir $@)unit.log -p "read_slang --top readers_timing $(sort $(CROSSBAR_RTL) $(SCANNER_RTL)) tb/unit/crossbar/readers_timing.sv; synth_ecp5 -nowidelut -top readers_timing -json $@; stat"

$(SCANNER_OOC)/%/summary.txt: $(SCANNER_OOC)/%/netlist.json tb/unit/scanner/ooc_summary.py
	@echo "scanner-ooc: nextpnr $* at 100 MHz"
	$(SCANNER_NEXTPNR) --json $< --freq 100 --log $(dir $@)pnr.log --report $(dir $@)report.json -q || true
	python3 tb/unit/scanner/ooc_summary.py $* $(dir $@)unit.log $(dir $@)pnr.log > $@
