# Detection handshake: LUT levels of the sources' and grouping's netlists

READY_BUILD := $(BUILD)/ready
READY_OUTPUT_RTL := rtl/pkg/kb_pkg.sv rtl/engine/kb_scanner_select.sv rtl/engine/kb_scanner_pick.sv \
  rtl/engine/kb_scanner_output.sv
READY_LEVELS := $(PY) tools/lut_levels.py --max-levels 1

# grouping as the engine builds it, with the scanners and every lane as inputs
READY_LANES := $(shell sed -n 's/^  localparam int LATE_LANES = \([0-9][0-9]*\);$$/\1/p' rtl/pkg/kb_pkg.sv)
READY_SOURCES := $(if $(READY_LANES),$(shell expr 2 + $(READY_LANES)),)

.PHONY: ready-levels
TEST_TARGETS += ready-levels

# synthesize each unit alone, with the mapping of the whole-design flow
$(READY_BUILD)/grouping.json: $(META_RTL_grouping) mk/ready.mk
	@mkdir -p $(@D)
	@test -n "$(READY_SOURCES)" || { echo "ready-levels: FAIL, no LATE_LANES in rtl/pkg/kb_pkg.sv"; exit 1; }
	@echo "ready-levels: synthesizing kb_grouping with $(READY_SOURCES) sources"
	yosys -q -l $(@D)/grouping.log -p "read_slang --top kb_grouping -G SOURCES=$(READY_SOURCES) $(META_RTL_grouping); \
	  synth_ecp5 -nowidelut -top kb_grouping -json $@"

$(READY_BUILD)/lane.json: $(LATE_LANE_RTL) mk/ready.mk
	@mkdir -p $(@D)
	@echo "ready-levels: synthesizing kb_late_lane"
	yosys -q -l $(@D)/lane.log -p "read_slang --top kb_late_lane $(LATE_LANE_RTL); \
	  synth_ecp5 -nowidelut -top kb_late_lane -json $@"

$(READY_BUILD)/output.json: $(READY_OUTPUT_RTL) mk/ready.mk
	@mkdir -p $(@D)
	@echo "ready-levels: synthesizing kb_scanner_output"
	yosys -q -l $(@D)/output.log -p "read_slang --top kb_scanner_output $(READY_OUTPUT_RTL); \
	  synth_ecp5 -nowidelut -top kb_scanner_output -json $@"

# Grouping's ready must come from registers through one LUT and no valid, and
# each source must use it in one LUT
ready-levels: $(READY_BUILD)/grouping.json $(READY_BUILD)/lane.json $(READY_BUILD)/output.json tools/lut_levels.py
	@echo "ready-levels: kb_grouping"
	$(READY_LEVELS) $(READY_BUILD)/grouping.json --top kb_grouping --to-port detection_ready \
	  --from-port detection_valid --apart detection_valid detection_ready
	@echo "ready-levels: kb_late_lane"
	$(READY_LEVELS) $(READY_BUILD)/lane.json --top kb_late_lane --from-port detection_ready --to-port detection_valid
	@echo "ready-levels: kb_scanner_output"
	$(READY_LEVELS) $(READY_BUILD)/output.json --top kb_scanner_output --from-port detection_ready
	@echo "ready-levels: 3 passed, 0 failed"
