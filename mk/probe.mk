# Builds with another late-lane count, for routing probes

PROBE_LANES ?= 3
PROBE := $(BUILD)/probe$(PROBE_LANES)

.PHONY: probe-lanes probe-check
TEST_TARGETS += probe-check

# synthesis, packing and place and route with the package's lane count replaced
probe-lanes:
	@mkdir -p $(PROBE)/rtl
	$(PY) tools/set_lanes.py rtl/pkg/kb_pkg.sv $(PROBE)/rtl/kb_pkg.sv --lanes $(PROBE_LANES)
	sed 's#^rtl/pkg/kb_pkg.sv$$#$(PROBE)/rtl/kb_pkg.sv#' $(RTL_LIST) > $(PROBE)/files.f
	@grep -qx '$(PROBE)/rtl/kb_pkg.sv' $(PROBE)/files.f || { echo "probe-lanes: FAIL, kb_pkg.sv not replaced"; exit 1; }
	$(MAKE) BUILD=$(PROBE) RTL_LIST=$(PROBE)/files.f pack pnr SEED=$(SEED)

# the lane-count script on good and bad inputs
probe-check: tools/set_lanes.py rtl/pkg/kb_pkg.sv
	@mkdir -p $(BUILD)/probe-check
	@echo "probe-check: three lanes"
	$(PY) tools/set_lanes.py rtl/pkg/kb_pkg.sv $(BUILD)/probe-check/kb_pkg.sv --lanes 3
	@grep -qx "  localparam int LATE_LANES = 3;" $(BUILD)/probe-check/kb_pkg.sv
	@echo "probe-check: a file without LATE_LANES must fail"
	@if $(PY) tools/set_lanes.py rtl/engine/kb_grouping.sv $(BUILD)/probe-check/bad.sv --lanes 3; then \
	  echo "probe-check: FAIL, the file without LATE_LANES passed"; exit 1; fi
	@echo "probe-check: eight lanes must fail"
	@if $(PY) tools/set_lanes.py rtl/pkg/kb_pkg.sv $(BUILD)/probe-check/bad.sv --lanes 8; then \
	  echo "probe-check: FAIL, eight lanes passed"; exit 1; fi
	@echo "probe-check: 3 passed, 0 failed"
