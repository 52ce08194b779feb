# Top-level testbench against the reference model

TB := $(BUILD)/tb
TB_PY := /usr/bin/python3
TB_COMMON := $(addprefix tb/top/,bench.cpp sensor.cpp spi_host.cpp checker.cpp env.cpp scenarios.cpp tb_main.cpp)
TB_HEADERS := $(addprefix tb/top/,bench.h sensor.h spi_host.h checker.h env.h scenarios.h)
TB_RTL_LIST := rtl/files.f
TB_RTL = $(shell grep -v '^\#' $(TB_RTL_LIST) 2>/dev/null | grep -v '^$$')
TB_CASES := $(addprefix tests/cases/,uniform_192x108.pgm lowthird_256x144.pgm row_256x144.pgm avg3.cascade avg5.cascade)
TB_SCENARIOS := normal3 normal5 malformed reset_capture reset_engine reset_output deadline glitch feature limit \
  overrun fv_lead load clock_stop control_reset portrait reset_embedded size_write setting_write
# planted faults of the stand-in design, each with the scenario that must catch it
TB_FAULTS := 1:fv_lead 2:fv_lead 3:fv_lead 4:fv_lead 5:fv_lead 6:fv_lead 7:fv_lead 8:fv_lead 9:normal3 \
  9:fv_lead 10:fv_lead 11:fv_lead
TB_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -I$(CURDIR)/model/include -I$(CURDIR)/tb/top
TB_VERILATOR = verilator --cc --exe --build --timing -j 2 --build-jobs 6 --output-split 4000 -O3 -DKB_BEHAVIOURAL_PLL \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module kb_top \
  -CFLAGS "$(TB_CXXFLAGS)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2" \
  $(addprefix $(CURDIR)/,$(TB_COMMON) tb/top/verilated_dut.cpp $(MODEL_LIB)) $(TB_RTL)
TB_BINARY := $(TB)/obj/tb_top
TB_COVERAGE_BINARY := $(TB)/coverage/obj/tb_top

.PHONY: tb-build tb-selftest tb-full tb-full60 tb-tail256 tb-coverage tb-force $(addprefix tb-,$(TB_SCENARIOS))
TEST_TARGETS += tb-selftest $(addprefix tb-,$(TB_SCENARIOS))
FULL_TARGETS += tb-full tb-full60 tb-tail256 tb-coverage

# Keep a digest of each stage's inputs that changes only with their content.
TB_DIGEST_mock = $(TB_COMMON) $(TB_HEADERS) tb/top/mock_dut.cpp mk/tb.mk
TB_DIGEST_design = $(TB_COMMON) $(TB_HEADERS) tb/top/verilated_dut.cpp $(TB_RTL_LIST) $(TB_RTL) mk/tb.mk
$(TB)/%.digest: tb-force
	@mkdir -p $(dir $@)
	@test -f $(TB_RTL_LIST) || { echo "tb: $(TB_RTL_LIST) is missing, kb_top cannot be built"; exit 1; }
	@cat $(TB_DIGEST_$*) | md5sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
$(TB)/mock.digest: TB_RTL_LIST := mk/tb.mk
tb-force:

# Run the testbench and insist on its closing line with no failure.
# $(1) log, $(2) command
define tb_run
	@mkdir -p $(dir $(1))
	@{ $(2); echo $$? > $(1).status; } 2>&1 | tee $(1)
	@test "$$(cat $(1).status)" = 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(1) || \
	  { echo "FAIL: $(1), exit status $$(cat $(1).status)"; exit 1; }
endef

# testbench against the stand-in design: passes clean, fails on every planted fault
$(TB)/mock/tb_top: $(TB)/mock.digest $(MODEL_LIB)
	@mkdir -p $(dir $@)
	@echo "tb: building the testbench against the stand-in design"
	g++ $(TB_CXXFLAGS) -o $@ $(TB_COMMON) tb/top/mock_dut.cpp $(MODEL_LIB)

tb-selftest: $(TB)/mock/selftest.ok
$(TB)/mock/selftest.ok: $(TB)/mock/tb_top $(TB_CASES)
	@echo "tb-selftest: clean stand-in design, with and without stalls"
	$(call tb_run,$(TB)/mock/clean.log,timeout 300 $(TB)/mock/tb_top --scenario normal3)
	$(call tb_run,$(TB)/mock/regular.log,timeout 300 $(TB)/mock/tb_top --scenario fv_lead)
	@for entry in $(TB_FAULTS); do \
	  fault=$${entry%%:*}; scenario=$${entry#*:}; \
	  echo "tb-selftest: planted fault $$fault must fail in $$scenario"; \
	  log=$(TB)/mock/fault$$fault-$$scenario.log; \
	  if timeout 300 $(TB)/mock/tb_top --scenario $$scenario --fault $$fault > $$log 2>&1; then \
	    echo "tb-selftest: FAIL, fault $$fault passed"; exit 1; \
	  elif ! grep -q '^FAIL' $$log; then \
	    echo "tb-selftest: FAIL, fault $$fault ended without a failing check"; tail -3 $$log; exit 1; \
	  else echo "tb-selftest: fault $$fault caught: $$(grep -m1 '^FAIL' $$log)"; fi; \
	done
	@touch $@

# testbench against kb_top
tb-build: $(TB_BINARY)
$(TB_BINARY): $(TB)/design.digest $(MODEL_LIB)
	@echo "tb: verilating kb_top with the testbench"
	@mkdir -p $(TB)
	$(TB_VERILATOR) --Mdir $(TB)/obj -o tb_top > $(TB)/build.log 2>&1 || { tail -40 $(TB)/build.log; exit 1; }
	@echo "tb: built $@"

$(addprefix tb-,$(TB_SCENARIOS)): tb-%: $(TB)/run/%.ok
$(TB)/run/%.ok: $(TB_BINARY) $(TB_CASES)
	@echo "tb-$*: running"
	$(call tb_run,$(TB)/run/$*.log,timeout 1500 $(TB_BINARY) --scenario $* --cases tests/cases)
	@touch $@

# full-size frames, outside CI
tb-full: $(TB)/full/full2.ok
$(TB)/full/full2.ok: $(TB_BINARY) $(MODEL_FRAMES)/frames.ok tests/cases/avg5.cascade
	@echo "tb-full: two 1280x720 frames at avg5"
	$(call tb_run,$(TB)/full/full2.log,$(TB_BINARY) --scenario full --frame-count 2 --frames $(MODEL_FRAMES))
	@touch $@

tb-full60: $(TB)/full/full60.ok
$(TB)/full/full60.ok: $(TB_BINARY) $(MODEL_FRAMES)/frames.ok tests/cases/avg5.cascade
	@echo "tb-full60: sixty 1280x720 frames at avg5"
	$(call tb_run,$(TB)/full/full60.log,$(TB_BINARY) --scenario full --frame-count 60 --frames $(MODEL_FRAMES))
	@touch $@

# 256 groups at the end of a full-size frame and the deadline's margin, outside CI
tb-tail256: $(TB)/tail/tail256.ok
$(TB)/tail/tail256.ok: $(TB_BINARY) $(TB_CASES) tests/cases/full.cascade
	@echo "tb-tail256: 256 detections in 256 groups at the end of a 1280x720 frame"
	$(call tb_run,$(TB)/tail/tail256.log,timeout 5400 $(TB_BINARY) --scenario tail256 --cases tests/cases)
	@touch $@

# RTL line coverage of the CI scenarios
$(TB_COVERAGE_BINARY): $(TB)/design.digest $(MODEL_LIB)
	@echo "tb-coverage: verilating kb_top with line coverage"
	@mkdir -p $(TB)/coverage
	$(TB_VERILATOR) --coverage-line --Mdir $(TB)/coverage/obj -o tb_top > $(TB)/coverage/build.log 2>&1 || \
	  { tail -40 $(TB)/coverage/build.log; exit 1; }

TB_COVERAGE_RUNS := $(addprefix $(TB)/coverage/,$(TB_SCENARIOS:=.dat))
$(TB)/coverage/%.dat: $(TB_COVERAGE_BINARY) $(TB_CASES)
	@echo "tb-coverage: $*"
	@rm -f $@
	-timeout 3000 $(TB_COVERAGE_BINARY) --scenario $* --coverage $@ > $(TB)/coverage/$*.log 2>&1
	@test -s $@ || { echo "tb-coverage: $* wrote no coverage data"; exit 1; }

tb-coverage: $(TB_COVERAGE_RUNS)
	verilator_coverage --write $(TB)/coverage/merged.dat $(TB_COVERAGE_RUNS)
	verilator_coverage --write-info $(TB)/coverage/merged.info $(TB)/coverage/merged.dat
	$(TB_PY) tb/top/coverage_summary.py --bar 90 --under rtl/ $(TB)/coverage/merged.info

# small geometries at GAP 12 and blanking 370 in CI, their GAP and blanking margins outside it
TB_SMALL_INPUTS := $(TB_BINARY) $(MODEL_FRAMES)/frames.ok tests/cases/avg5.cascade
TEST_TARGETS += tb-small-geometry
FULL_TARGETS += tb-small-margins
.PHONY: tb-small-geometry tb-small-margins

tb-small-geometry: $(TB)/small/geometry.ok
$(TB)/small/geometry.ok: $(TB_SMALL_INPUTS)
	@echo "tb-small-geometry: eight geometries, row scene at avg5 and 64 dot detections"
	$(call tb_run,$(TB)/small/geometry.log,timeout 1500 $(TB_BINARY) --scenario small_geometry --cases tests/cases --frames $(MODEL_FRAMES))
	@touch $@

tb-small-margins: $(TB)/small/margins.ok
$(TB)/small/margins.ok: $(TB_SMALL_INPUTS)
	@echo "tb-small-margins: smallest GAP and line blanking for every geometry"
	$(call tb_run,$(TB)/small/margins.log,timeout 7200 $(TB_BINARY) --scenario small_margins --cases tests/cases --frames $(MODEL_FRAMES))
	@touch $@

# lead of a WIDTH write before a frame start, by bisection, outside CI
FULL_TARGETS += tb-size_lead
.PHONY: tb-size_lead

tb-size_lead: $(TB)/lead/size_lead.ok
$(TB)/lead/size_lead.ok: $(TB_BINARY)
	@echo "tb-size_lead: latest WIDTH write before a frame start that still takes effect in it, 96 to 128 and back"
	$(call tb_run,$(TB)/lead/size_lead.log,timeout 1800 $(TB_BINARY) --scenario size_lead)
	@touch $@
