# Lint, synthesis, packing, place and route

FLOW := $(BUILD)/flow
RTL_LIST := rtl/files.f
RTL_FILES = $(shell grep -v '^\#' $(RTL_LIST) | grep -v '^$$')
TOP := kb_top
SEED ?= 1
SEEDS ?= 1 2 3 4
PNR_THREADS ?= 2
ROUTER ?= router1
PNR_OPTIONS ?=
LPF := constraints/kb_top.lpf
PY := /usr/bin/python3
STAMP := $(PY) tools/content_stamp.py
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) flow/split.tcl flow/synth_unit.tcl flow/synth_top.tcl flow/synth_one.sh \
  flow/stitch.tcl flow/elaborate.tcl rtl/lint.vlt mk/flow.mk
PNR_INPUTS = $(FLOW)/$(TOP).json $(LPF) mk/flow.mk

.PHONY: lint synth synth-fsm-check pack place route pnr pnr-seeds bitstream doc-check pnr-report-check FORCE
TEST_TARGETS += lint synth synth-fsm-check pack doc-check pnr-report-check
FULL_TARGETS += pnr-seeds bitstream

# lint with both front ends
lint: $(FLOW)/lint.stamp
$(FLOW)/lint.stamp: FORCE
	@mkdir -p $(FLOW)
	@if $(STAMP) check $@ -- $(SYNTH_INPUTS); then echo "lint: sources unchanged since the last clean lint"; else \
	  echo "lint: verilator" && \
	  verilator --lint-only -Wall --top-module $(TOP) -DKB_BEHAVIOURAL_PLL rtl/lint.vlt $(RTL_FILES) && \
	  echo "lint: yosys read_slang" && \
	  TOP=$(TOP) RTL="$(RTL_FILES)" yosys -q -l $(FLOW)/lint_slang.log -c flow/elaborate.tcl && \
	  $(STAMP) write $@ -- $(SYNTH_INPUTS); fi

# synthesis of the whole design: the engine units one by one in parallel, then the top level around them,
# then the check for state machines without a reset
SYNTH_JOBS ?= 8
SPLIT := $(FLOW)/split
export UNIT_TYPES := kb_late_lane kb_scanner kb_scaler kb_strip_buffer kb_strip_crossbar kb_late_tables \
  kb_segment_scheduler kb_grouping
UNIT_PATTERN = ^module \\($(shell echo $(UNIT_TYPES) | tr ' ' '|'))\$$

synth: $(FLOW)/synth.stamp
$(FLOW)/$(TOP).json: $(FLOW)/synth.stamp
$(FLOW)/synth.stamp: FORCE
	@mkdir -p $(FLOW)
	@if $(STAMP) check $@ $(FLOW)/$(TOP).json -- $(SYNTH_INPUTS); then echo "synth: sources unchanged, netlist kept"; else \
	  rm -rf $(SPLIT) && mkdir -p $(SPLIT)/units && \
	  echo "synth: elaborating $(TOP) with its hierarchy" && \
	  TOP=$(TOP) OUT=$(SPLIT)/elaborated.il RTL="$(RTL_FILES)" yosys -q -l $(SPLIT)/elaborate.log -c flow/split.tcl && \
	  grep -E '$(UNIT_PATTERN)' $(SPLIT)/elaborated.il | sed 's/^module \\//' > $(SPLIT)/units.txt && \
	  test -s $(SPLIT)/units.txt && \
	  echo "synth: $$(wc -l < $(SPLIT)/units.txt) engine units and the top level, $(SYNTH_JOBS) at a time" && \
	  { echo top; cat $(SPLIT)/units.txt; } | nl -v0 -w1 | xargs -P $(SYNTH_JOBS) -L1 sh flow/synth_one.sh $(SPLIT) $(TOP) && \
	  echo "synth: joining the netlists" && \
	  TOP=$(TOP) REST=$(SPLIT)/top.json UNIT_DIR=$(SPLIT)/units OUT=$(FLOW)/$(TOP).json \
	    yosys -q -l $(FLOW)/synth.log -c flow/stitch.tcl && \
	  $(STAMP) write $@ -- $(SYNTH_INPUTS); fi
	$(PY) tools/synth_report.py $(FLOW)/synth.log | tee $(FLOW)/synth_summary.txt
	$(PY) tools/fsm_check.py --split $(SPLIT)

# state-machine check on scratch registers, where the unreset and forced ones and a damaged log must fail
FSM_CASE := $(FLOW)/fsm_case
FSM_CASE_RTL := tests/cases/fsm_reset/fsm_cases.sv

synth-fsm-check: $(FSM_CASE_RTL) tools/fsm_check.py flow/split.tcl flow/synth_unit.tcl flow/synth_one.sh
	@rm -rf $(FSM_CASE)
	@for case in fsm_unreset fsm_reset fsm_initial fsm_forced; do \
	  mkdir -p $(FSM_CASE)/$$case/units && \
	  echo "synth-fsm-check: elaborating $$case" && \
	  TOP=$$case OUT=$(FSM_CASE)/$$case/elaborated.il RTL=$(FSM_CASE_RTL) \
	    yosys -q -l $(FSM_CASE)/$$case/elaborate.log -c flow/split.tcl && \
	  sh flow/synth_one.sh $(FSM_CASE)/$$case $$case 1 $$case > /dev/null || exit 1; \
	done
	@echo "synth-fsm-check: a register without a reset must fail"
	@if $(PY) tools/fsm_check.py $(FSM_CASE)/fsm_unreset/units/unit1.log > $(FSM_CASE)/unreset.out; then \
	  cat $(FSM_CASE)/unreset.out; echo "synth-fsm-check: FAIL, the unreset register passed"; exit 1; fi
	@cat $(FSM_CASE)/unreset.out
	@grep -q "FAIL, fsm_unreset: state register rows " $(FSM_CASE)/unreset.out || \
	  { echo "synth-fsm-check: FAIL, the register and unit are not named"; exit 1; }
	@echo "synth-fsm-check: a register with a reset and one with an initial value must pass"
	$(PY) tools/fsm_check.py $(FSM_CASE)/fsm_reset/units/unit1.log
	$(PY) tools/fsm_check.py $(FSM_CASE)/fsm_initial/units/unit1.log
	@echo "synth-fsm-check: an initial value that a forced encoding drops must fail"
	@if $(PY) tools/fsm_check.py $(FSM_CASE)/fsm_forced/units/unit1.log > $(FSM_CASE)/forced.out; then \
	  cat $(FSM_CASE)/forced.out; echo "synth-fsm-check: FAIL, the forced encoding passed"; exit 1; fi
	@cat $(FSM_CASE)/forced.out
	@grep -q "fsm_encoding attribute of fsm_forced.rows drops its initial value" $(FSM_CASE)/forced.out || \
	  { echo "synth-fsm-check: FAIL, the forced register is not named"; exit 1; }
	@echo "synth-fsm-check: a line the check does not know must fail"
	@sed '/^Extracting FSM/a\  found something new' $(FSM_CASE)/fsm_reset/units/unit1.log > $(FSM_CASE)/damaged.log
	@if $(PY) tools/fsm_check.py $(FSM_CASE)/damaged.log > $(FSM_CASE)/damaged.out; then \
	  cat $(FSM_CASE)/damaged.out; echo "synth-fsm-check: FAIL, the damaged log passed"; exit 1; fi
	@cat $(FSM_CASE)/damaged.out
	@grep -q "not understood:   found something new" $(FSM_CASE)/damaged.out || \
	  { echo "synth-fsm-check: FAIL, the unknown line is not named"; exit 1; }
	@echo "synth-fsm-check: 5 passed, 0 failed"

# packing for the device, with the pin manifest
pack: $(FLOW)/synth.stamp
	@echo "pack: pin manifest"
	$(PY) tools/check_manifest.py --lpf $(LPF)
	@echo "pack: nextpnr-ecp5 --pack-only"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) --json $(FLOW)/$(TOP).json --pack-only --log $(FLOW)/pack.log -q
	$(PY) tools/pnr_report.py --pack-log $(FLOW)/pack.log

# place and route on one seed; the exit status is kept for the report
pnr: $(FLOW)/seed$(SEED)/pnr.stamp
$(FLOW)/seed%/pnr.stamp: $(FLOW)/synth.stamp FORCE
	@mkdir -p $(dir $@)
	@echo $(ROUTER) $(PNR_OPTIONS) > $(dir $@)router.txt
	@if $(STAMP) check $@ $(dir $@)report.json -- $(PNR_INPUTS) $(dir $@)router.txt; then echo "pnr: seed $* inputs unchanged, results kept"; else \
	  echo "pnr: seed $* started $$(date -u +%T)"; \
	  rm -f $(dir $@)report.json; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) --json $(FLOW)/$(TOP).json --seed $* \
	    --placer static --router $(ROUTER) $(PNR_OPTIONS) --threads $(PNR_THREADS) --write $(dir $@)routed.json --textcfg $(dir $@)$(TOP).config \
	    --report $(dir $@)report.json --log $(dir $@)pnr.log -q; \
	  echo $$? > $(dir $@)exit_status; \
	  if [ -s $(dir $@)report.json ]; then $(STAMP) write $@ -- $(PNR_INPUTS) $(dir $@)router.txt; fi; fi
	$(PY) tools/pnr_report.py --log $(dir $@)pnr.log --report $(dir $@)report.json > $(dir $@)summary.txt; \
	  status=$$?; cat $(dir $@)summary.txt; echo "pnr: seed $* nextpnr exit status $$(cat $(dir $@)exit_status)"; exit $$status

# placement alone on one seed, with its picture, for when routing does not finish
place: $(FLOW)/place$(SEED)/place.stamp
$(FLOW)/place%/place.stamp: $(FLOW)/synth.stamp FORCE
	@mkdir -p $(dir $@)
	@if $(STAMP) check $@ $(dir $@)placed.json -- $(PNR_INPUTS); then echo "place: seed $* inputs unchanged, results kept"; else \
	  echo "place: seed $* started $$(date -u +%T)" && \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) --json $(FLOW)/$(TOP).json --seed $* \
	    --placer static --no-route --write $(dir $@)placed.json --log $(dir $@)place.log -q && \
	  $(STAMP) write $@ -- $(PNR_INPUTS); fi
	grep -E "Max frequency for clock" $(dir $@)place.log
	$(PY) tools/placement_png.py $(dir $@)placed.json $(dir $@)placement.png --depth 2

# route a saved placement with router1, for when router2 does not converge
# A saved placement comes back without its clock constraints, so the summary of this target fails and its
# frequencies are achieved figures only; make pnr ROUTER=router1 routes with the constraints.
route: $(FLOW)/place$(SEED)/route.stamp
$(FLOW)/place%/route.stamp: $(FLOW)/place%/place.stamp FORCE
	@if $(STAMP) check $@ $(dir $@)report.json -- $(dir $@)placed.json mk/flow.mk; then echo "route: seed $* inputs unchanged, results kept"; else \
	  echo "route: seed $* started $$(date -u +%T)"; \
	  rm -f $(dir $@)report.json; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) --json $(dir $@)placed.json --no-place --seed $* \
	    --router router1 --write $(dir $@)routed.json --textcfg $(dir $@)$(TOP).config \
	    --report $(dir $@)report.json --log $(dir $@)route.log -q; \
	  echo $$? > $(dir $@)exit_status; \
	  if [ -s $(dir $@)report.json ]; then $(STAMP) write $@ -- $(dir $@)placed.json mk/flow.mk; fi; fi
	$(PY) tools/pnr_report.py --log $(dir $@)route.log --report $(dir $@)report.json > $(dir $@)summary.txt; \
	  status=$$?; cat $(dir $@)summary.txt; echo "route: seed $* nextpnr exit status $$(cat $(dir $@)exit_status)"; exit $$status

# every seed is reported, and the committed seed and one other must meet every clock
pnr-seeds:
	-$(MAKE) -k -j4 $(foreach s,$(SEEDS),$(FLOW)/seed$(s)/pnr.stamp)
	$(PY) tools/pnr_report.py --committed $(FLOW)/seed$(SEED) --compare $(foreach s,$(SEEDS),$(FLOW)/seed$(s))

placement-png: $(FLOW)/seed$(SEED)/pnr.stamp
	$(PY) tools/placement_png.py $(FLOW)/seed$(SEED)/routed.json $(FLOW)/seed$(SEED)/placement.png

bitstream: $(FLOW)/seed$(SEED)/pnr.stamp
	ecppack --compress $(FLOW)/seed$(SEED)/$(TOP).config $(FLOW)/seed$(SEED)/$(TOP).bit
	@ls -l $(FLOW)/seed$(SEED)/$(TOP).bit

doc-check:
	@echo "doc-check: building the documents with docutils"
	$(PY) tools/check_docs.py doc/specification.rst doc/interface.rst doc/design_review.rst

FORCE:

# the place-and-route summary on hand-written logs: all clocks met, one missing, targets lost, one failing
PNR_CASES := tests/cases/pnr_report
pnr-report-check: tools/pnr_report.py $(wildcard $(PNR_CASES)/*)
	@echo "pnr-report-check: every clock on its target must pass"
	$(PY) tools/pnr_report.py --log $(PNR_CASES)/good.log --report $(PNR_CASES)/report.json > /dev/null
	@for bad in missing_clock lost_targets engine_fails; do \
	  echo "pnr-report-check: $$bad must fail"; \
	  if $(PY) tools/pnr_report.py --log $(PNR_CASES)/$$bad.log --report $(PNR_CASES)/report.json > /dev/null; then \
	    echo "pnr-report-check: FAIL, $$bad passed"; exit 1; fi; \
	done
	@echo "pnr-report-check: 4 passed, 0 failed"
