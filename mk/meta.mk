# Frame control, grouping and record handoff

META := $(BUILD)/meta
META_PKG := rtl/pkg/kb_pkg.sv
META_VLT := tb/unit/meta/lint.vlt
META_TB := tb/unit/meta
META_UNITS := crc grouping handoff frame

META_RTL_crc := rtl/engine/kb_crc32.sv
META_RTL_handoff := $(META_PKG) rtl/engine/kb_record_handoff.sv
META_RTL_grouping := $(META_PKG) rtl/engine/kb_scanner_select.sv rtl/engine/kb_crc32.sv rtl/engine/kb_grouping.sv
META_RTL_frame := $(META_PKG) rtl/engine/kb_engine_frame.sv
META_TOP_crc := kb_crc32
META_TOP_handoff := kb_record_handoff
META_TOP_grouping := kb_grouping
META_TOP_frame := kb_engine_frame

# short runs for CI, long ones for full
META_ARGS_grouping := 20
META_ARGS_handoff := 60
META_FULL_ARGS_grouping := 400
META_FULL_ARGS_handoff := 2000

META_VERILATOR := verilator --cc --exe --build -j 2 -O2 -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/$(META_TB)"

.PHONY: meta-lint meta-test meta-full meta-plant meta-ooc $(addprefix meta-test-,$(META_UNITS))
TEST_TARGETS += meta-lint meta-test
FULL_TARGETS += meta-full meta-plant meta-ooc

# lint every unit with Verilator and slang
meta-lint: $(META)/lint.ok
$(META)/lint.ok: $(META_VLT) $(sort $(foreach unit,$(META_UNITS),$(META_RTL_$(unit))))
	@mkdir -p $(META)
	@set -e; for unit in $(META_UNITS); do \
	  case $$unit in \
	    crc) files="$(META_RTL_crc)"; top=$(META_TOP_crc);; \
	    handoff) files="$(META_RTL_handoff)"; top=$(META_TOP_handoff);; \
	    grouping) files="$(META_RTL_grouping)"; top=$(META_TOP_grouping);; \
	    frame) files="$(META_RTL_frame)"; top=$(META_TOP_frame);; \
	  esac; \
	  echo "meta-lint: $$top"; \
	  verilator --lint-only -Wall $(META_VLT) $$files --top-module $$top; \
	  yosys -q -p "read_slang --top $$top $$files; hierarchy -check -top $$top"; \
	done
	@touch $@

# build one unit testbench
define META_BENCH
$(META)/$(1)/obj/V$(META_TOP_$(1)): $(META_RTL_$(1)) $(META_TB)/$(1)_tb.cpp $(META_TB)/meta_reference.h
	@mkdir -p $(META)/$(1)
	@echo "meta: building the $(1) testbench"
	$(META_VERILATOR) --top-module $(META_TOP_$(1)) -Mdir $(META)/$(1)/obj $(META_RTL_$(1)) $(META_TB)/$(1)_tb.cpp > $(META)/$(1)/build.log 2>&1 || (cat $(META)/$(1)/build.log; exit 1)

meta-test-$(1): $(META)/$(1)/obj/V$(META_TOP_$(1))
	@echo "meta: running the $(1) testbench"
	@$(META_TB)/run_test.sh $(META)/$(1)/test.log $$< $(META_ARGS_$(1))
endef
$(foreach unit,$(META_UNITS),$(eval $(call META_BENCH,$(unit))))

meta-test: $(addprefix meta-test-,$(META_UNITS))
	@echo "meta-test: all unit testbenches passed"

meta-full: $(META)/grouping/obj/V$(META_TOP_grouping) $(META)/handoff/obj/V$(META_TOP_handoff)
	@echo "meta-full: long grouping and handoff runs"
	@$(META_TB)/run_test.sh $(META)/grouping/full.log $(META)/grouping/obj/V$(META_TOP_grouping) $(META_FULL_ARGS_grouping)
	@$(META_TB)/run_test.sh $(META)/handoff/full.log $(META)/handoff/obj/V$(META_TOP_handoff) $(META_FULL_ARGS_handoff)

# each testbench must fail on its planted bug
meta-plant:
	@mkdir -p $(META)/plant
	@$(META_TB)/plant.sh $(META)/plant

# out-of-context synthesis and placement at 100 MHz, with the mapping of the
# whole-design flow
META_OOC_UNITS := grouping handoff frame
meta-ooc: $(foreach unit,$(META_OOC_UNITS),$(META)/ooc/$(unit)/summary.txt)
$(META)/ooc/%/summary.txt: $(META_PKG) rtl/engine/kb_scanner_select.sv rtl/engine/kb_crc32.sv rtl/engine/kb_grouping.sv rtl/engine/kb_record_handoff.sv \
    rtl/engine/kb_engine_frame.sv mk/meta.mk
	@mkdir -p $(dir $@)
	@echo "meta-ooc: synthesizing $(META_TOP_$*)"
	yosys -q -l $(dir $@)synth.log -p "read_slang $(META_RTL_$*); synth_ecp5 -nowidelut -top $(META_TOP_$*) -json $(dir $@)netlist.json; tee -o $(dir $@)stat.txt stat"
	@echo "meta-ooc: placing and routing $(META_TOP_$*) out of context"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $(dir $@)netlist.json \
	  --freq 100 --placer static --report $(dir $@)report.json --log $(dir $@)pnr.log -q
	$(META_TB)/ooc_summary.sh $(dir $@) > $@.tmp
	@mv $@.tmp $@
	@cat $@
