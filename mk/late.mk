# Late stages: segment scheduler, late lanes, late tables

LATE_BUILD := $(BUILD)/late
LATE_PKG := rtl/pkg/kb_pkg.sv
LATE_LINT := tb/unit/late/lint.vlt
LATE_CHECK := tb/unit/late/check_run.sh
LATE_SIM := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2 OPT_SLOW=-O2"

LATE_LANE_RTL := $(LATE_PKG) rtl/engine/kb_scanner_select.sv rtl/engine/kb_scanner_pick.sv rtl/engine/kb_late_band.sv rtl/engine/kb_late_lane.sv
LATE_TABLES_RTL := $(LATE_PKG) rtl/engine/kb_late_tables.sv
LATE_SCHEDULER_RTL := $(LATE_PKG) rtl/engine/kb_segment_scheduler.sv

.PHONY: late-lint late-test late-planted late-full late-ooc late-force

TEST_TARGETS += late-lint late-test late-planted
FULL_TARGETS += late-full late-ooc

late-force:

# Keep hashes and netlists, which make would otherwise delete as intermediates
.PRECIOUS: $(LATE_BUILD)/%.hash $(LATE_BUILD)/ooc/%.json

# Hash each input set, rewriting the hash file only when the content changes
$(LATE_BUILD)/%.hash: late-force
	@mkdir -p $(@D)
	@sha256sum $(LATE_INPUTS_$*) mk/late.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LATE_INPUTS_lane := $(LATE_LANE_RTL) tb/unit/late/tb_late_lane.sv
LATE_INPUTS_tables := $(LATE_TABLES_RTL) tb/unit/late/tb_late_tables.sv
LATE_INPUTS_scheduler := $(LATE_SCHEDULER_RTL) tb/unit/late/tb_segment_scheduler.sv
LATE_INPUTS_band := rtl/engine/kb_late_band.sv tb/unit/late/kb_late_band32_reference.sv \
  tb/unit/late/tb_late_band32.sv
LATE_INPUTS_band_ring := tb/unit/late/kb_late_band32_reference.sv tb/unit/late/tb_late_band32.sv
LATE_INPUTS_lockstep := $(LATE_LANE_RTL) tb/unit/late/kb_late_band_reference.sv \
  tb/unit/late/kb_late_lane_reference.sv tb/unit/late/tb_late_lane_lockstep.sv
LATE_INPUTS_lint := $(LATE_PKG) $(LATE_LINT) rtl/engine/kb_scanner_select.sv rtl/engine/kb_scanner_pick.sv rtl/engine/kb_late_band.sv rtl/engine/kb_late_lane.sv \
  rtl/engine/kb_late_tables.sv rtl/engine/kb_segment_scheduler.sv
LATE_INPUTS_ooc_lane := $(LATE_LANE_RTL) tb/unit/late/late_lane_timing.sv
LATE_INPUTS_ooc_tables := $(LATE_TABLES_RTL) tb/unit/late/late_tables_timing.sv
LATE_INPUTS_ooc_scheduler := $(LATE_SCHEDULER_RTL) tb/unit/late/late_scheduler_timing.sv

# Lint
$(LATE_BUILD)/lint.done: $(LATE_BUILD)/lint.hash
	@echo "late-lint: kb_late_lane"
	verilator --lint-only -Wall $(LATE_LINT) $(LATE_LANE_RTL) --top-module kb_late_lane
	@echo "late-lint: kb_late_band"
	verilator --lint-only -Wall $(LATE_LINT) rtl/engine/kb_late_band.sv --top-module kb_late_band
	@echo "late-lint: kb_late_tables"
	verilator --lint-only -Wall $(LATE_LINT) $(LATE_TABLES_RTL) --top-module kb_late_tables
	@echo "late-lint: kb_segment_scheduler"
	verilator --lint-only -Wall $(LATE_LINT) $(LATE_SCHEDULER_RTL) --top-module kb_segment_scheduler
	touch $@

late-lint: $(LATE_BUILD)/lint.done

# Unit testbenches
$(LATE_BUILD)/tb_lane/Vtb_late_lane: $(LATE_BUILD)/lane.hash
	$(LATE_SIM) --top-module tb_late_lane -Mdir $(@D) $(LATE_INPUTS_lane)

$(LATE_BUILD)/tb_tables/Vtb_late_tables: $(LATE_BUILD)/tables.hash
	$(LATE_SIM) --top-module tb_late_tables -Mdir $(@D) $(LATE_INPUTS_tables)

$(LATE_BUILD)/tb_scheduler/Vtb_segment_scheduler: $(LATE_BUILD)/scheduler.hash
	$(LATE_SIM) --top-module tb_segment_scheduler -Mdir $(@D) $(LATE_INPUTS_scheduler)

# The band against its pixels, the band test on a ring made from its own
# reference, and the lane in lockstep with its previous form
$(LATE_BUILD)/tb_band32/Vtb_late_band32: $(LATE_BUILD)/band.hash
	$(LATE_SIM) --top-module tb_late_band32 -Mdir $(@D) $(LATE_INPUTS_band)

$(LATE_BUILD)/tb_band32_ring/Vtb_late_band32: $(LATE_BUILD)/band_ring.hash
	$(LATE_SIM) --top-module tb_late_band32 -DBAND_SELF_CHECK=3 -Mdir $(@D) $(LATE_INPUTS_band_ring)

$(LATE_BUILD)/tb_lockstep/Vtb_late_lane_lockstep: $(LATE_BUILD)/lockstep.hash
	$(LATE_SIM) --top-module tb_late_lane_lockstep -Mdir $(@D) $(LATE_INPUTS_lockstep)

late-test: $(LATE_BUILD)/tb_lane/Vtb_late_lane $(LATE_BUILD)/tb_tables/Vtb_late_tables \
           $(LATE_BUILD)/tb_band32/Vtb_late_band32 \
           $(LATE_BUILD)/tb_band32_ring/Vtb_late_band32 $(LATE_BUILD)/tb_lockstep/Vtb_late_lane_lockstep
	$(LATE_CHECK) pass $(LATE_BUILD)/lane.log $(LATE_BUILD)/tb_lane/Vtb_late_lane +seed=1 +segments=40
	$(LATE_CHECK) pass $(LATE_BUILD)/lane_long.log $(LATE_BUILD)/tb_lane/Vtb_late_lane +seed=2 +segments=8 +stages=256
	$(LATE_CHECK) pass $(LATE_BUILD)/band32_ring.log $(LATE_BUILD)/tb_band32_ring/Vtb_late_band32 \
	  +seed=1 +reads=200000
	$(LATE_CHECK) pass $(LATE_BUILD)/band32.log $(LATE_BUILD)/tb_band32/Vtb_late_band32 +seed=1 +reads=1000000
	$(LATE_CHECK) pass $(LATE_BUILD)/lockstep.log $(LATE_BUILD)/tb_lockstep/Vtb_late_lane_lockstep \
	  +seed=1 +cycles=300000
	$(LATE_CHECK) pass $(LATE_BUILD)/tables.log $(LATE_BUILD)/tb_tables/Vtb_late_tables +seed=1 +cycles=20000

# The scheduler's unit test runs as a check of its own, so that a scheduler
# miss does not hide the other late tests
.PHONY: late-scheduler
TEST_TARGETS += late-scheduler
late-scheduler: $(LATE_BUILD)/tb_scheduler/Vtb_segment_scheduler
	$(LATE_CHECK) pass $(LATE_BUILD)/scheduler.log $(LATE_BUILD)/tb_scheduler/Vtb_segment_scheduler +seed=1

# Planted faults, each must be caught by its testbench
LATE_PLANTED := $(LATE_BUILD)/planted

# Plant the top-left cell compared with the center by greater or equal
$(LATE_PLANTED)/lane/Vtb_late_lane: $(LATE_BUILD)/lane.hash
	@mkdir -p $(@D)
	sed 's/greater\[level\]\[part\] = center < cell_sums\[level\]\[part\];/greater[level][part] = (level == 0 \&\& part == 0) ? center <= cell_sums[level][part] : center < cell_sums[level][part];/' \
	  rtl/engine/kb_late_band.sv > $(@D)/kb_late_band.sv
	! cmp -s rtl/engine/kb_late_band.sv $(@D)/kb_late_band.sv
	$(LATE_SIM) --top-module tb_late_lane -Mdir $(@D) $(LATE_PKG) $(@D)/kb_late_band.sv \
	  rtl/engine/kb_scanner_select.sv rtl/engine/kb_scanner_pick.sv rtl/engine/kb_late_lane.sv tb/unit/late/tb_late_lane.sv

# Plant a ring one tile column too long, which overwrites a column still in use
$(LATE_PLANTED)/ring/Vtb_late_lane: $(LATE_BUILD)/lane.hash
	@mkdir -p $(@D)
	sed "s/ring_end <= 4'd4;/ring_end <= 4'd5;/" rtl/engine/kb_late_lane.sv > $(@D)/kb_late_lane.sv
	! cmp -s rtl/engine/kb_late_lane.sv $(@D)/kb_late_lane.sv
	$(LATE_SIM) --top-module tb_late_lane -Mdir $(@D) $(LATE_PKG) rtl/engine/kb_late_band.sv \
	  rtl/engine/kb_scanner_select.sv rtl/engine/kb_scanner_pick.sv $(@D)/kb_late_lane.sv tb/unit/late/tb_late_lane.sv

$(LATE_PLANTED)/tables/Vtb_late_tables: $(LATE_BUILD)/tables.hash
	@mkdir -p $(@D)
	sed 's/% group < (lane - base/% group > (lane - base/' rtl/engine/kb_late_tables.sv > $(@D)/kb_late_tables.sv
	! cmp -s rtl/engine/kb_late_tables.sv $(@D)/kb_late_tables.sv
	$(LATE_SIM) --top-module tb_late_tables -Mdir $(@D) $(LATE_PKG) $(@D)/kb_late_tables.sv \
	  tb/unit/late/tb_late_tables.sv

# Plant a band reach of 73 columns and a strip guard of 20 rows in the scheduler
LATE_SCHEDULER_FAULTS := reach guard
LATE_PLANT_SCHEDULER_reach := sed 's/localparam int BAND_REACH = 72;/localparam int BAND_REACH = 73;/'
LATE_PLANT_SCHEDULER_guard := sed 's/localparam int GUARD_ROWS = 3;/localparam int GUARD_ROWS = 20;/'

$(LATE_PLANTED)/scheduler_%/Vtb_segment_scheduler: $(LATE_BUILD)/scheduler.hash
	@mkdir -p $(@D)
	$(LATE_PLANT_SCHEDULER_$*) rtl/engine/kb_segment_scheduler.sv > $(@D)/kb_segment_scheduler.sv
	! cmp -s rtl/engine/kb_segment_scheduler.sv $(@D)/kb_segment_scheduler.sv
	$(LATE_SIM) --top-module tb_segment_scheduler -Mdir $(@D) $(LATE_PKG) \
	  $(@D)/kb_segment_scheduler.sv tb/unit/late/tb_segment_scheduler.sv

# Plant a row bank index off by one in the write, a column word that does not wrap from
# ring column 3 to 0, and the center compared with greater or equal
LATE_BAND_FAULTS := row_bank ring_wrap center
LATE_PLANT_BAND_row_bank := sed "s|write_tile_row\[0\] == 1'(row_bank / 4)|write_tile_row[0] == 1'((row_bank + 1) / 4)|"
LATE_PLANT_BAND_ring_wrap := sed "s|2'(3'(bank) < read_column_start\[2:0\]);|2'(3'(bank) < read_column_start[2:0] \&\& read_column_start[4:3] != 2'd3);|"
LATE_PLANT_BAND_center := sed "s|greater\[level\]\[part\] = center < cell_sums|greater[level][part] = center <= cell_sums|"

$(LATE_PLANTED)/band32_%/Vtb_late_band32: $(LATE_BUILD)/band.hash
	@mkdir -p $(@D)
	$(LATE_PLANT_BAND_$*) rtl/engine/kb_late_band.sv > $(@D)/kb_late_band.sv
	! cmp -s rtl/engine/kb_late_band.sv $(@D)/kb_late_band.sv
	$(LATE_SIM) --top-module tb_late_band32 -Mdir $(@D) $(@D)/kb_late_band.sv \
	  tb/unit/late/kb_late_band32_reference.sv tb/unit/late/tb_late_band32.sv

# Run the band test on a ring of three tile columns made from its reference, which
# fails only if the test reads a tile after the ring has replaced it
$(LATE_PLANTED)/band32_ring24/Vtb_late_band32: $(LATE_BUILD)/band_ring.hash
	@mkdir -p $(@D)
	$(LATE_SIM) --top-module tb_late_band32 -DBAND_SELF_CHECK=3 -DBAND_SELF_COLUMNS=24 -Mdir $(@D) \
	  $(LATE_INPUTS_band_ring)

$(LATE_PLANTED)/lockstep/Vtb_late_lane_lockstep: $(LATE_BUILD)/lockstep.hash
	@mkdir -p $(@D)
	sed 's/selected_stage <= replay_stage;/selected_stage <= slot_next[replay_next];/' \
	  rtl/engine/kb_late_lane.sv > $(@D)/kb_late_lane.sv
	! cmp -s rtl/engine/kb_late_lane.sv $(@D)/kb_late_lane.sv
	$(LATE_SIM) --top-module tb_late_lane_lockstep -Mdir $(@D) $(LATE_PKG) rtl/engine/kb_late_band.sv \
	  rtl/engine/kb_scanner_select.sv rtl/engine/kb_scanner_pick.sv $(@D)/kb_late_lane.sv tb/unit/late/kb_late_band_reference.sv tb/unit/late/kb_late_lane_reference.sv \
	  tb/unit/late/tb_late_lane_lockstep.sv

# Plant a lane that keeps the windows of a frame of 8 stages or less and loads their band
$(LATE_PLANTED)/early/Vtb_late_ring: $(LATE_BUILD)/ring.hash
	@mkdir -p $(@D)
	sed 's/assign entry_take = entry_fire \&\& !early_only;/assign entry_take = entry_fire;/' \
	  rtl/engine/kb_late_lane.sv > $(@D)/kb_late_lane.sv
	! cmp -s rtl/engine/kb_late_lane.sv $(@D)/kb_late_lane.sv
	$(LATE_SIM) --top-module tb_late_ring -Mdir $(@D) $(LATE_PKG) rtl/engine/kb_late_band.sv \
	  rtl/engine/kb_scanner_select.sv rtl/engine/kb_scanner_pick.sv $(@D)/kb_late_lane.sv tb/unit/late/tb_late_ring.sv

late-planted: $(LATE_PLANTED)/lane/Vtb_late_lane $(LATE_PLANTED)/ring/Vtb_late_lane \
              $(LATE_PLANTED)/early/Vtb_late_ring $(LATE_PLANTED)/tables/Vtb_late_tables \
              $(foreach fault,$(LATE_SCHEDULER_FAULTS),$(LATE_PLANTED)/scheduler_$(fault)/Vtb_segment_scheduler) \
              $(foreach fault,$(LATE_BAND_FAULTS) ring24,$(LATE_PLANTED)/band32_$(fault)/Vtb_late_band32) \
              $(LATE_PLANTED)/lockstep/Vtb_late_lane_lockstep
	$(LATE_CHECK) fail $(LATE_PLANTED)/lane.log $(LATE_PLANTED)/lane/Vtb_late_lane +seed=1 +segments=10
	$(LATE_CHECK) fail $(LATE_PLANTED)/ring.log $(LATE_PLANTED)/ring/Vtb_late_lane +seed=1 +segments=10
	@echo "late-planted: early windows kept, the ring testbench must fail with a non-zero status"
	@$(LATE_PLANTED)/early/Vtb_late_ring +seed=1 +segments=80 > $(LATE_PLANTED)/early.log 2>&1; status=$$?; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(LATE_PLANTED)/early.log | tail -n 1); \
	  failures=$$(echo "$$summary" | cut -d' ' -f3); \
	  if [ $$status -ne 0 ] && [ -n "$$failures" ] && [ "$$failures" -gt 0 ]; then \
	    echo "late-planted: planted fault caught ($$summary)"; \
	  else \
	    echo "late-planted: FAIL, planted fault not caught (status $$status, '$$summary')"; exit 1; \
	  fi
	@for fault in $(LATE_BAND_FAULTS) ring24; do \
	  log=$(LATE_PLANTED)/band32_$$fault.log; \
	  echo "late-planted: band fault $$fault"; \
	  $(LATE_PLANTED)/band32_$$fault/Vtb_late_band32 +seed=1 +reads=100000 > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$|reads compared' $$log; \
	  if [ $$status -eq 1 ] && grep -qx 'FAIL: patterns differ from the reference' $$log \
	    && grep -qx 'tb_late_band32: FAIL' $$log; then \
	    echo "late-planted: band fault $$fault caught"; \
	  else \
	    echo "late-planted: band fault $$fault not caught (exit status $$status)"; exit 1; \
	  fi; \
	done
	$(LATE_CHECK) fail $(LATE_PLANTED)/lockstep.log $(LATE_PLANTED)/lockstep/Vtb_late_lane_lockstep \
	  +seed=1 +cycles=50000
	$(LATE_CHECK) fail $(LATE_PLANTED)/tables.log $(LATE_PLANTED)/tables/Vtb_late_tables +seed=1 +cycles=2000
	@for fault in $(LATE_SCHEDULER_FAULTS); do \
	  case $$fault in reach) check="band";; guard) check="segment close";; esac; \
	  log=$(LATE_PLANTED)/scheduler_$$fault.log; \
	  echo "late-planted: scheduler fault $$fault, check $$check must fail"; \
	  $(LATE_PLANTED)/scheduler_$$fault/Vtb_segment_scheduler +seed=1 > $$log 2>&1; status=$$?; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$|failures of check' $$log; \
	  if [ $$status -ne 0 ] && grep -qE "^tb_segment_scheduler: [0-9]+ failures of check $$check$$" $$log; then \
	    echo "late-planted: scheduler fault $$fault caught"; \
	  else \
	    echo "late-planted: scheduler fault $$fault not caught (exit status $$status)"; exit 1; \
	  fi; \
	done

# Longer runs outside CI
late-full: $(LATE_BUILD)/tb_lane/Vtb_late_lane $(LATE_BUILD)/tb_tables/Vtb_late_tables \
           $(LATE_BUILD)/tb_scheduler/Vtb_segment_scheduler $(LATE_BUILD)/tb_band32/Vtb_late_band32 \
           $(LATE_BUILD)/tb_lockstep/Vtb_late_lane_lockstep
	for seed in 11 12 13 14; do \
	  $(LATE_CHECK) pass $(LATE_BUILD)/lane_full_$$seed.log $(LATE_BUILD)/tb_lane/Vtb_late_lane \
	    +seed=$$seed +segments=400 || exit 1; \
	  $(LATE_CHECK) pass $(LATE_BUILD)/lane_stages_$$seed.log $(LATE_BUILD)/tb_lane/Vtb_late_lane \
	    +seed=$$seed +segments=40 +stages=256 +loss=50 || exit 1; \
	  $(LATE_CHECK) pass $(LATE_BUILD)/tables_full_$$seed.log $(LATE_BUILD)/tb_tables/Vtb_late_tables \
	    +seed=$$seed +cycles=400000 || exit 1; \
	  $(LATE_CHECK) pass $(LATE_BUILD)/scheduler_full_$$seed.log \
	    $(LATE_BUILD)/tb_scheduler/Vtb_segment_scheduler +seed=$$seed || exit 1; \
	  $(LATE_CHECK) pass $(LATE_BUILD)/band_full_$$seed.log $(LATE_BUILD)/tb_band32/Vtb_late_band32 \
	    +seed=$$seed +reads=10000000 || exit 1; \
	  $(LATE_CHECK) pass $(LATE_BUILD)/lockstep_full_$$seed.log \
	    $(LATE_BUILD)/tb_lockstep/Vtb_late_lane_lockstep +seed=$$seed +cycles=3000000 +loss=50 || exit 1; \
	done

# Out-of-context synthesis and place and route of each unit at 100 MHz, inside a
# harness that registers every port, with the mapping of the whole-design flow
LATE_OOC := $(LATE_BUILD)/ooc

$(LATE_OOC)/%.json: $(LATE_BUILD)/ooc_%.hash
	@mkdir -p $(@D)
	yosys -q -l $(LATE_OOC)/$*_yosys.log \
	  -p "read_slang $(LATE_INPUTS_ooc_$*); synth_ecp5 -nowidelut -top $(LATE_TOP_$*) -json $@; stat"

$(LATE_OOC)/%_pnr.log: $(LATE_OOC)/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --threads 1 --freq 100 --json $< -l $@.new; echo $$? > $(LATE_OOC)/$*_pnr.status
	mv $@.new $@

LATE_TOP_lane := late_lane_timing
LATE_TOP_tables := late_tables_timing
LATE_TOP_scheduler := late_scheduler_timing

# Report every unit, then fail if any run failed or missed 100 MHz
late-ooc: $(LATE_OOC)/lane_pnr.log $(LATE_OOC)/tables_pnr.log $(LATE_OOC)/scheduler_pnr.log
	@status=0; \
	for unit in lane tables scheduler; do \
	  echo "late-ooc: $$unit"; \
	  grep -E "Total LUT4s|Total DFFs|TRELLIS_RAMW|DP16KD:|MULT18X18D:" $(LATE_OOC)/$${unit}_pnr.log; \
	  grep "Max frequency for clock" $(LATE_OOC)/$${unit}_pnr.log | tail -n 1 | grep . || status=1; \
	  [ "$$(cat $(LATE_OOC)/$${unit}_pnr.status)" = 0 ] || { echo "late-ooc: $$unit failed"; status=1; }; \
	done; \
	exit $$status

# Directed tests from the counterexamples of the late-table model
LATE_DIRECTED_TESTS := lost_read rejection segment_starts
LATE_INPUTS_directed := $(LATE_LANE_RTL) rtl/engine/kb_late_tables.sv tb/unit/late/tb_late_directed.sv
LATE_DIRECTED := $(LATE_BUILD)/tb_directed/Vtb_late_directed

.PHONY: late-directed late-directed-planted
TEST_TARGETS += late-directed
FULL_TARGETS += late-directed-planted

$(LATE_DIRECTED): $(LATE_BUILD)/directed.hash
	$(LATE_SIM) --top-module tb_late_directed -Mdir $(@D) $(LATE_INPUTS_directed)

late-directed: $(LATE_DIRECTED)
	@status=0; for test in $(LATE_DIRECTED_TESTS); do \
	  echo "late-directed: $$test"; \
	  $(LATE_CHECK) pass $(LATE_BUILD)/directed_$$test.log $(LATE_DIRECTED) +test=$$test +seed=1 || status=1; \
	done; exit $$status

# Each directed test must fail on a lane with the fault that its counterexample needs
LATE_DIRECTED_PLANTED := $(LATE_BUILD)/directed_planted
LATE_PLANT_lost_read := sed 's/if (slot_lost\[slot\] || slot_finished\[slot\])$$/if (slot_finished[slot])/'
LATE_PLANT_rejection := sed "s/assign commit_epoch_match = .*/assign commit_epoch_match = '1;/"
LATE_PLANT_segment_starts := sed 's/table_turn == REPLAY_TURN_BEFORE;/table_turn == REPLAY_TURN;/'

$(LATE_DIRECTED_PLANTED)/%/Vtb_late_directed: $(LATE_BUILD)/directed.hash
	@mkdir -p $(@D)
	$(LATE_PLANT_$*) rtl/engine/kb_late_lane.sv > $(@D)/kb_late_lane.sv
	! cmp -s rtl/engine/kb_late_lane.sv $(@D)/kb_late_lane.sv
	$(LATE_SIM) --top-module tb_late_directed -Mdir $(@D) $(LATE_PKG) rtl/engine/kb_late_band.sv \
	  rtl/engine/kb_scanner_select.sv rtl/engine/kb_scanner_pick.sv $(@D)/kb_late_lane.sv rtl/engine/kb_late_tables.sv tb/unit/late/tb_late_directed.sv

late-directed-planted: $(addprefix $(LATE_DIRECTED_PLANTED)/,$(addsuffix /Vtb_late_directed,$(LATE_DIRECTED_TESTS)))
	@status=0; for test in $(LATE_DIRECTED_TESTS); do \
	  echo "late-directed-planted: $$test"; \
	  $(LATE_CHECK) fail $(LATE_DIRECTED_PLANTED)/$$test.log $(LATE_DIRECTED_PLANTED)/$$test/Vtb_late_directed \
	    +test=$$test +seed=1 || status=1; \
	done; exit $$status

# Ring band of one lane, checked against a reference written from the specification
LATE_INPUTS_ring := $(LATE_LANE_RTL) tb/unit/late/tb_late_ring.sv
LATE_RING := $(LATE_BUILD)/tb_ring/Vtb_late_ring

.PHONY: late-ring
TEST_TARGETS += late-ring

$(LATE_RING): $(LATE_BUILD)/ring.hash
	$(LATE_SIM) --top-module tb_late_ring -Mdir $(@D) $(LATE_INPUTS_ring)

late-ring: $(LATE_RING)
	$(LATE_CHECK) pass $(LATE_BUILD)/ring.log $(LATE_RING) +seed=1 +segments=600
