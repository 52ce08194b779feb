# Pyramid scalers and strip buffers

SCALER_BUILD := $(BUILD)/scaler
SCALER_PKG := rtl/pkg/kb_pkg.sv rtl/pkg/kb_lanczos_pkg.sv
SCALER_RTL := $(SCALER_PKG) rtl/engine/kb_scaler_filter.sv rtl/engine/kb_scaler.sv
STRIP_RTL := rtl/pkg/kb_pkg.sv rtl/engine/kb_strip_buffer.sv
STRIP_SCALES := 0 1 2 3 4 5
SCALER_VERILATOR := verilator --cc --exe --build -j 2 -Wno-fatal -CFLAGS -O2

.PHONY: scaler-lint scaler-test scaler-full scaler-ooc scaler-planted strip-test strip-full strip-planted
.PHONY: pyramid-test pyramid-full
TEST_TARGETS += scaler-lint scaler-test strip-test pyramid-test scaler-planted strip-planted
FULL_TARGETS += scaler-full strip-full pyramid-full scaler-ooc

# Lint every unit at every scale. Warnings are fatal except unused shared
# parameters of the package, which the whole design uses.
scaler-lint: $(SCALER_BUILD)/lint.ok
$(SCALER_BUILD)/lint.ok: $(SCALER_RTL) $(STRIP_RTL) mk/scaler.mk
	@mkdir -p $(SCALER_BUILD)
	@rm -f $(SCALER_BUILD)/lint.log
	@for unit in $(foreach s,1 2 3 4 5 6 7 8,kb_scaler:$(s)) $(foreach s,$(STRIP_SCALES),kb_strip_buffer:$(s)); do \
	  top=$${unit%%:*}; scale=$${unit##*:}; \
	  if [ $$top = kb_scaler ]; then files="$(SCALER_RTL)"; else files="$(STRIP_RTL)"; fi; \
	  echo "scaler-lint: verilator $$top SCALE=$$scale"; \
	  verilator --lint-only -Wall -GSCALE=$$scale --top-module $$top $$files >$(SCALER_BUILD)/lint_one.log 2>&1; \
	  status=$$?; cat $(SCALER_BUILD)/lint_one.log >>$(SCALER_BUILD)/lint.log; \
	  if [ $$status != 0 ] && ! grep -q '^%Error: Exiting due to [0-9]* warning' $(SCALER_BUILD)/lint_one.log; then \
	    cat $(SCALER_BUILD)/lint_one.log; echo "scaler-lint: FAIL: verilator did not finish on $$top"; exit 1; fi; \
	done
	@bad=$$(grep '^%' $(SCALER_BUILD)/lint.log | grep -v '^%Warning-UNUSEDPARAM: rtl/pkg/' | grep -cv '^%Error: Exiting due to'); \
	if [ "$$bad" != 0 ]; then grep '^%' $(SCALER_BUILD)/lint.log | grep -v '^%Warning-UNUSEDPARAM: rtl/pkg/'; \
	  echo "scaler-lint: FAIL: $$bad verilator messages"; exit 1; fi
	@echo "scaler-lint: yosys read_slang"
	yosys -q -p "read_slang --top kb_scaler $(SCALER_RTL); hierarchy -check -top kb_scaler"
	yosys -q -p "read_slang --top kb_strip_buffer $(STRIP_RTL); hierarchy -check -top kb_strip_buffer"
	@touch $@

# Scaler chain testbench against its own reference pyramid
SCALER_TB := $(SCALER_BUILD)/chain/tb_scaler
SCALER_REFERENCE := tb/unit/scaler/pyramid_reference.h model/src/lanczos_table.h
$(SCALER_TB): $(SCALER_RTL) tb/unit/scaler/kb_scaler_chain.sv tb/unit/scaler/tb_scaler.cpp $(SCALER_REFERENCE) mk/scaler.mk
	@mkdir -p $(SCALER_BUILD)/chain
	@echo "scaler-test: building the chain testbench"
	$(SCALER_VERILATOR) -CFLAGS -I$(CURDIR)/model/src -CFLAGS -I$(CURDIR)/tb/unit/scaler --top-module kb_scaler_chain \
	  -Mdir $(SCALER_BUILD)/chain/obj -o $(abspath $@) \
	  $(SCALER_RTL) tb/unit/scaler/kb_scaler_chain.sv $(CURDIR)/tb/unit/scaler/tb_scaler.cpp >$(SCALER_BUILD)/chain/build.log 2>&1 \
	  || (tail -30 $(SCALER_BUILD)/chain/build.log; exit 1)

scaler-test: $(SCALER_TB)
	@echo "scaler-test: short run"
	$(SCALER_TB) short 1

scaler-full: $(SCALER_TB)
	@echo "scaler-full: full run"
	$(SCALER_TB) full 7

# The chain testbench must fail on a scaler with a planted phase error.
SCALER_PLANTED := $(SCALER_BUILD)/planted
$(SCALER_PLANTED)/tb_scaler: $(SCALER_TB) rtl/engine/kb_scaler.sv
	@mkdir -p $(SCALER_PLANTED)
	sed 's/27.d13573/27'"'"'d13574/' rtl/engine/kb_scaler.sv > $(SCALER_PLANTED)/kb_scaler.sv
	@cmp -s rtl/engine/kb_scaler.sv $(SCALER_PLANTED)/kb_scaler.sv && { echo "scaler-planted: FAIL: bug not planted"; exit 1; } || true
	$(SCALER_VERILATOR) -CFLAGS -I$(CURDIR)/model/src -CFLAGS -I$(CURDIR)/tb/unit/scaler --top-module kb_scaler_chain \
	  -Mdir $(SCALER_PLANTED)/obj -o $(abspath $@) \
	  $(SCALER_PKG) rtl/engine/kb_scaler_filter.sv $(SCALER_PLANTED)/kb_scaler.sv \
	  tb/unit/scaler/kb_scaler_chain.sv $(CURDIR)/tb/unit/scaler/tb_scaler.cpp >$(SCALER_PLANTED)/build.log 2>&1 \
	  || (tail -30 $(SCALER_PLANTED)/build.log; exit 1)

scaler-planted: $(SCALER_PLANTED)/tb_scaler
	@echo "scaler-planted: running the testbench on a scaler with PHASE_START off by one"
	@if $(SCALER_PLANTED)/tb_scaler short 1 > $(SCALER_PLANTED)/run.log 2>&1; then \
	  echo "scaler-planted: FAIL: the planted bug was not caught"; exit 1; \
	else echo "scaler-planted: the planted bug was caught ($$(tail -n 1 $(SCALER_PLANTED)/run.log | sed 's/.*, //'))"; fi

# Strip buffer testbench, one build for each strip of the engine with its members
STRIP_TEST_STRIPS := 0 1 3 5
STRIP_MEMBERS_0 := 1
STRIP_MEMBERS_1 := 2
STRIP_MEMBERS_3 := 2
STRIP_MEMBERS_5 := 4
STRIP_TBS := $(foreach s,$(STRIP_TEST_STRIPS),$(SCALER_BUILD)/strip$(s)/tb_strip)
$(SCALER_BUILD)/strip%/tb_strip: $(STRIP_RTL) tb/unit/strip/tb_strip.cpp mk/scaler.mk
	@mkdir -p $(dir $@)
	@echo "strip-test: building the testbench for strip $*"
	$(SCALER_VERILATOR) -GSCALE=$* -CFLAGS "-DSTRIP_SCALE=$* -DSTRIP_MEMBERS=$(STRIP_MEMBERS_$*)" --top-module kb_strip_buffer \
	  -Mdir $(dir $@)obj -o $(abspath $@) \
	  $(STRIP_RTL) $(CURDIR)/tb/unit/strip/tb_strip.cpp >$(dir $@)build.log 2>&1 \
	  || (tail -30 $(dir $@)build.log; exit 1)

strip-test: $(STRIP_TBS)
	@status=0; for scale in $(STRIP_TEST_STRIPS); do \
	  echo "strip-test: strip $$scale short run"; \
	  $(SCALER_BUILD)/strip$$scale/tb_strip short 1 || status=1; \
	done; exit $$status

strip-full: $(STRIP_TBS)
	@status=0; for scale in $(STRIP_TEST_STRIPS); do \
	  echo "strip-full: strip $$scale full run"; \
	  $(SCALER_BUILD)/strip$$scale/tb_strip full 11 || status=1; \
	done; exit $$status

# The strip testbench must fail on a copy of the strip with each planted bug: a
# group strip whose lane reads its last span from the span's own block instead
# of the shared bank's block, a strip that writes each tile to the region of bit
# 1 of its tile column, a pair strip that reads scale 2 from the slots of scale
# 1, a pair strip that reads the folded bands of scale 2 by the wrong bit, and
# one that keeps scale 2 to the 64 rows of the strip in the overrun rule.
STRIP_PLANTED := $(SCALER_BUILD)/strip-planted
STRIP_FAULTS := shared-span region-bit member-select fold-band member-depth
STRIP_FAULT_STRIP_shared-span := 5
STRIP_FAULT_STRIP_region-bit := 0
STRIP_FAULT_STRIP_member-select := 1
STRIP_FAULT_STRIP_fold-band := 1
STRIP_FAULT_STRIP_member-depth := 1
STRIP_FAULT_EDIT_shared-span := sed 's/wrapped ? own_span : block_t.(span)/block_t'"'"'(span)/'
STRIP_FAULT_EDIT_region-bit := sed 's/place_region\[p\] <= PORTS == 1 || tile\[0\] == 1.(p);/place_region[p] <= PORTS == 1 || tile[1] == 1'"'"'(p);/'
STRIP_FAULT_EDIT_member-select := sed 's/if (request\[p\]\[19:16\] == scale_t.(SCALE + g)) begin/if (request[p][19:16] == scale_t'"'"'(SCALE + g + 1)) begin/'
STRIP_FAULT_EDIT_fold-band := sed 's/band = band_of(request\[p\]\[1\],/band = band_of(request[p][2],/'
STRIP_FAULT_EDIT_member-depth := sed 's/distance\[9:MEMBER_DEPTH_BITS\] || &distance\[MEMBER_DEPTH_BITS-1:0\]/distance[9:DEPTH_BITS] || \&distance[DEPTH_BITS-1:0]/'

$(STRIP_PLANTED)/%/tb_strip: $(STRIP_RTL) tb/unit/strip/tb_strip.cpp mk/scaler.mk
	@mkdir -p $(@D)
	$(STRIP_FAULT_EDIT_$*) rtl/engine/kb_strip_buffer.sv > $(@D)/kb_strip_buffer.sv
	@cmp -s rtl/engine/kb_strip_buffer.sv $(@D)/kb_strip_buffer.sv && { echo "strip-planted: FAIL: $* not planted"; exit 1; } || true
	$(SCALER_VERILATOR) -GSCALE=$(STRIP_FAULT_STRIP_$*) \
	  -CFLAGS "-DSTRIP_SCALE=$(STRIP_FAULT_STRIP_$*) -DSTRIP_MEMBERS=$(STRIP_MEMBERS_$(STRIP_FAULT_STRIP_$*))" \
	  --top-module kb_strip_buffer -Mdir $(@D)/obj -o $(abspath $@) \
	  rtl/pkg/kb_pkg.sv $(@D)/kb_strip_buffer.sv $(CURDIR)/tb/unit/strip/tb_strip.cpp >$(@D)/build.log 2>&1 \
	  || (tail -30 $(@D)/build.log; exit 1)

strip-planted: $(foreach fault,$(STRIP_FAULTS),$(STRIP_PLANTED)/$(fault)/tb_strip)
	@status=0; for fault in $(STRIP_FAULTS); do \
	  echo "strip-planted: $$fault"; \
	  if $(STRIP_PLANTED)/$$fault/tb_strip short 1 > $(STRIP_PLANTED)/$$fault/run.log 2>&1; then \
	    echo "strip-planted: $$fault: FAIL: the planted bug was not caught"; status=1; \
	  elif ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(STRIP_PLANTED)/$$fault/run.log; then \
	    echo "strip-planted: $$fault: FAIL: the run ended without a result line"; status=1; \
	  else echo "strip-planted: $$fault: caught ($$(tail -n 1 $(STRIP_PLANTED)/$$fault/run.log))"; fi; \
	done; exit $$status

# Scaler chain feeding every strip, with a reader on every port
PYRAMID_TB := $(SCALER_BUILD)/pyramid/tb_pyramid
$(PYRAMID_TB): $(SCALER_RTL) rtl/engine/kb_strip_buffer.sv tb/unit/scaler/kb_scaler_chain.sv tb/unit/strip/kb_pyramid.sv \
    tb/unit/strip/tb_pyramid.cpp $(SCALER_REFERENCE) mk/scaler.mk
	@mkdir -p $(dir $@)
	@echo "pyramid-test: building the integration testbench"
	$(SCALER_VERILATOR) -CFLAGS -I$(CURDIR)/model/src -CFLAGS -I$(CURDIR)/tb/unit/scaler --top-module kb_pyramid \
	  -Mdir $(dir $@)obj -o $(abspath $@) \
	  $(SCALER_RTL) rtl/engine/kb_strip_buffer.sv tb/unit/scaler/kb_scaler_chain.sv tb/unit/strip/kb_pyramid.sv \
	  $(CURDIR)/tb/unit/strip/tb_pyramid.cpp >$(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

pyramid-test: $(PYRAMID_TB)
	@echo "pyramid-test: short run"
	$(PYRAMID_TB) short 1

pyramid-full: $(PYRAMID_TB)
	@echo "pyramid-full: full run"
	$(PYRAMID_TB) full 5

# Out-of-context synthesis and timing of one scaler and each strip. The analytic
# placer is used, because the static placer stalls on strips 3 and 4, whose
# response registers drive the unit's ports straight from the block RAMs.
SCALER_OOC_UNITS := scaler1 scaler8 strip0 strip1 strip2 strip3 strip4 strip5
scaler-ooc: $(foreach u,$(SCALER_OOC_UNITS),$(SCALER_BUILD)/ooc/$(u).summary)
	@cat $^
	@echo "scaler-ooc: every unit meets 100 MHz out of context"

.PRECIOUS: $(SCALER_BUILD)/ooc/scaler%.json $(SCALER_BUILD)/ooc/strip%.json
$(SCALER_BUILD)/ooc/scaler%.json: $(SCALER_RTL)
	@mkdir -p $(dir $@)
	@echo "scaler-ooc: yosys synth_ecp5 kb_scaler SCALE=$*"
	yosys -q -l $(basename $@).synth.log -p "read_slang -G SCALE=$* --top kb_scaler $(SCALER_RTL); synth_ecp5 -nowidelut -top kb_scaler -json $@"

$(SCALER_BUILD)/ooc/strip%.json: $(STRIP_RTL)
	@mkdir -p $(dir $@)
	@echo "scaler-ooc: yosys synth_ecp5 kb_strip_buffer SCALE=$*"
	yosys -q -l $(basename $@).synth.log -p "read_slang -G SCALE=$* --top kb_strip_buffer $(STRIP_RTL); synth_ecp5 -nowidelut -top kb_strip_buffer -json $@"

$(SCALER_BUILD)/ooc/%.summary: $(SCALER_BUILD)/ooc/%.json
	@echo "scaler-ooc: nextpnr-ecp5 out of context, $*"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
	  --json $< --log $(basename $@).pnr.log --report $(basename $@).report.json -q || true
	/usr/bin/python3 tools/synth_report.py $(basename $@).synth.log > $@.tmp
	@grep -q "Max frequency for clock" $(basename $@).pnr.log || { echo "scaler-ooc: FAIL: no timing for $*"; exit 1; }
	grep "Max frequency for clock" $(basename $@).pnr.log | tail -n 1 >> $@.tmp
	@echo "unit $*" | cat - $@.tmp > $@.checked && rm -f $@.tmp
	@if grep -q "FAIL at" $@.checked; then cat $@.checked; echo "scaler-ooc: FAIL: $* misses 100 MHz"; exit 1; fi
	@mv $@.checked $@

# Directed tests from the counterexamples of the strip-row model: strip 2 with the
# crossbar, scanner B, the scheduler, the seven lanes and the tables
STRIP_ROWS_TESTS := last_column band_release abort_in_flight abort_restart full_queue
STRIP_ROWS_BUILD := $(SCALER_BUILD)/strip_rows
STRIP_ROWS_RTL := rtl/pkg/kb_pkg.sv rtl/engine/kb_strip_buffer.sv rtl/engine/kb_scanner_select.sv \
  rtl/engine/kb_strip_crossbar.sv rtl/engine/kb_stage_evaluator.sv \
  rtl/engine/kb_scanner_table.sv rtl/engine/kb_scanner_output.sv rtl/engine/kb_scanner_fetch.sv \
  rtl/engine/kb_scanner_pick.sv rtl/engine/kb_scanner.sv rtl/engine/kb_segment_scheduler.sv rtl/engine/kb_late_band.sv \
  rtl/engine/kb_late_lane.sv rtl/engine/kb_late_tables.sv
STRIP_ROWS_SIM := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2 OPT_SLOW=-O2"
STRIP_ROWS_TB := $(STRIP_ROWS_BUILD)/obj/Vtb_strip_rows

.PHONY: strip-directed strip-directed-planted
TEST_TARGETS += strip-directed
FULL_TARGETS += strip-directed-planted

$(STRIP_ROWS_TB): $(STRIP_ROWS_RTL) tb/unit/strip/tb_strip_rows.sv mk/scaler.mk
	@mkdir -p $(STRIP_ROWS_BUILD)
	@echo "strip-directed: building the testbench"
	$(STRIP_ROWS_SIM) --top-module tb_strip_rows -Mdir $(@D) $(STRIP_ROWS_RTL) tb/unit/strip/tb_strip_rows.sv \
	  >$(STRIP_ROWS_BUILD)/build.log 2>&1 || (tail -30 $(STRIP_ROWS_BUILD)/build.log; exit 1)

strip-directed: $(STRIP_ROWS_TB)
	@status=0; for test in $(STRIP_ROWS_TESTS); do \
	  echo "strip-directed: $$test"; \
	  tb/unit/late/check_run.sh pass $(STRIP_ROWS_BUILD)/$$test.log $(STRIP_ROWS_TB) +test=$$test +seed=1 || status=1; \
	done; exit $$status

# Each directed test must fail on a copy of one unit with the fault of its
# counterexample: a late keep row one above the head row, a lane that states its
# band loaded when the last tile is accepted, a lane that forgets the tiles still
# in flight at an abort, a lane whose slots survive an abort, and a group that
# never closes on a full store
STRIP_PLANT_last_column := kb_segment_scheduler
STRIP_PLANT_band_release := kb_late_lane
STRIP_PLANT_abort_in_flight := kb_late_lane
STRIP_PLANT_abort_restart := kb_late_lane
STRIP_PLANT_full_queue := kb_segment_scheduler
STRIP_PLANT_EDIT_last_column := sed 's/queued_lowest\[scale\] <= head_row\[scale\];/queued_lowest[scale] <= head_row[scale] + 10'"'"'d1;/'
STRIP_PLANT_EDIT_band_release := sed 's/(!receiving \&\& loaded_columns >= needed_columns)/(!receiving \&\& request_column >= needed_columns)/'
STRIP_PLANT_EDIT_abort_in_flight := sed 's/- 3.(tile_response_valid);/- 3'"'"'(tile_response_valid \&\& active);/'
STRIP_PLANT_EDIT_abort_restart := sed "s/^      slot_valid <= '0;/      slot_valid <= rst ? '0 : slot_valid;/"
STRIP_PLANT_EDIT_full_queue := sed -e 's/(last_done || full\[scale\] || guard/(last_done || guard/' \
  -e 's/snap_done || full\[group_scale\] || guard/snap_done || guard/'

$(STRIP_ROWS_BUILD)/planted/%/Vtb_strip_rows: $(STRIP_ROWS_RTL) tb/unit/strip/tb_strip_rows.sv mk/scaler.mk
	@mkdir -p $(@D)
	$(STRIP_PLANT_EDIT_$*) rtl/engine/$(STRIP_PLANT_$*).sv > $(@D)/$(STRIP_PLANT_$*).sv
	@cmp -s rtl/engine/$(STRIP_PLANT_$*).sv $(@D)/$(STRIP_PLANT_$*).sv && { echo "strip-directed-planted: FAIL: $* not planted"; exit 1; } || true
	$(STRIP_ROWS_SIM) --top-module tb_strip_rows -Mdir $(@D) \
	  $(subst rtl/engine/$(STRIP_PLANT_$*).sv,$(@D)/$(STRIP_PLANT_$*).sv,$(STRIP_ROWS_RTL)) tb/unit/strip/tb_strip_rows.sv \
	  >$(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

strip-directed-planted: $(foreach test,$(STRIP_ROWS_TESTS),$(STRIP_ROWS_BUILD)/planted/$(test)/Vtb_strip_rows)
	@status=0; for test in $(STRIP_ROWS_TESTS); do \
	  echo "strip-directed-planted: $$test"; \
	  tb/unit/late/check_run.sh fail $(STRIP_ROWS_BUILD)/planted/$$test.log \
	    $(STRIP_ROWS_BUILD)/planted/$$test/Vtb_strip_rows +test=$$test +seed=1 || status=1; \
	done; exit $$status
