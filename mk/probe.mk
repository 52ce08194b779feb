# Routing probes: the whole design with some late lanes tied off

PROBE_LANES ?= 4
PROBE := $(BUILD)/probe$(PROBE_LANES)

.PHONY: probe-lanes probe-check
TEST_TARGETS += probe-check

# synthesis, packing and place and route of the trimmed copy, in a build folder of its own
probe-lanes:
	@mkdir -p $(PROBE)/rtl
	$(PY) tools/trim_lanes.py rtl/engine/kb_engine.sv $(PROBE)/rtl/kb_engine.sv --lanes $(PROBE_LANES)
	sed 's#^rtl/engine/kb_engine.sv$$#$(PROBE)/rtl/kb_engine.sv#' $(RTL_LIST) > $(PROBE)/files.f
	@grep -qx '$(PROBE)/rtl/kb_engine.sv' $(PROBE)/files.f || { echo "probe-lanes: FAIL, kb_engine.sv not replaced"; exit 1; }
	$(MAKE) BUILD=$(PROBE) RTL_LIST=$(PROBE)/files.f pack pnr SEED=$(SEED)

# the trimming script on bad inputs
probe-check: tools/trim_lanes.py rtl/engine/kb_engine.sv
	@mkdir -p $(BUILD)/probe-check
	@echo "probe-check: four lanes kept"
	$(PY) tools/trim_lanes.py rtl/engine/kb_engine.sv $(BUILD)/probe-check/kb_engine.sv --lanes 4
	@grep -q "for (genvar l = 4; l < LATE_LANES; l++) begin : absent" $(BUILD)/probe-check/kb_engine.sv
	@echo "probe-check: a file without the lane loop must fail"
	@if $(PY) tools/trim_lanes.py rtl/engine/kb_grouping.sv $(BUILD)/probe-check/bad.sv --lanes 4; then \
	  echo "probe-check: FAIL, the file without lanes passed"; exit 1; fi
	@echo "probe-check: all seven lanes kept must fail"
	@if $(PY) tools/trim_lanes.py rtl/engine/kb_engine.sv $(BUILD)/probe-check/bad.sv --lanes 7; then \
	  echo "probe-check: FAIL, seven lanes passed"; exit 1; fi
	@echo "probe-check: 3 passed, 0 failed"
