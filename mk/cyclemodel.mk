# Engine cycle model

PERF := $(BUILD)/perf
KBCYCLE := $(PERF)/kbcycle
KBCYCLE_SOURCES := $(sort $(wildcard cyclemodel/src/*.cpp))
KBCYCLE_FLAGS := -std=c++17 -O2 -Wall -Wextra

.PHONY: cyclemodel-test cyclemodel-full cyclemodel-force
TEST_TARGETS += cyclemodel-test
FULL_TARGETS += cyclemodel-full

# Keep a digest of the sources that changes only with their content.
$(PERF)/kbcycle.digest: cyclemodel-force
	@mkdir -p $(PERF)
	@{ cat $(KBCYCLE_SOURCES) $(wildcard cyclemodel/src/*.hpp); echo "$(CXX) $(KBCYCLE_FLAGS)"; } | md5sum > $@.new.$$$$; \
	  cmp -s $@.new.$$$$ $@ || mv $@.new.$$$$ $@; rm -f $@.new.$$$$
cyclemodel-force:

$(KBCYCLE): $(PERF)/kbcycle.digest
	@echo "cyclemodel: building $@"
	$(CXX) $(KBCYCLE_FLAGS) -o $@ $(KBCYCLE_SOURCES)

# one frame of every scenario
cyclemodel-test: $(KBCYCLE)
	@echo "cyclemodel: one frame of each scenario"
	$(KBCYCLE) --frames 1

# three frames of every scenario, judged on issue too, with the lane table and the load sweep
cyclemodel-full: $(KBCYCLE)
	@echo "cyclemodel: full scenarios"
	@{ $(KBCYCLE) --full 2>&1; echo $$? > $(PERF)/full.status; } | tee $(PERF)/full.txt
	@exit $$(cat $(PERF)/full.status)

# reference model load profiles of the committed cascades on the full-size scenes
KBCYCLE_CASCADES := $(sort $(wildcard tests/cases/*.cascade))
KBCYCLE_SCENES := $(addprefix $(BUILD)/model/frames/,uniform_1280x720.pgm lowthird_1280x720.pgm row12_1280x720.pgm)

.PHONY: cyclemodel-profiles
FULL_TARGETS += cyclemodel-profiles

cyclemodel-profiles: $(KBCYCLE) $(BUILD)/model/kbmodel $(BUILD)/model/frames/frames.ok
	@echo "cyclemodel: reference model load profiles"
	bash cyclemodel/run_profiles.sh $(KBCYCLE) $(BUILD)/model/kbmodel $(PERF)/profiles \
	  $(KBCYCLE_CASCADES) -- $(KBCYCLE_SCENES)

# late-side study: the present rule, then binned segments with 7 lanes, 4 lanes of width 2 and 4 of width 1
STUDY := $(PERF)/study
STUDY_FLAGS := --full --loop 10 --table-read 6
STUDY_RUNS := defaults bins-7 bins-4x2 bins-4x1
study_defaults :=
study_bins-7 := --binned-segments
study_bins-4x2 := --binned-segments --lanes 4 --issue-width 2 --bus-0-lanes 2
study_bins-4x1 := --binned-segments --lanes 4 --port-a-lanes 2 --bus-0-lanes 2

.PHONY: cyclemodel-study
cyclemodel-study: $(addprefix $(STUDY)/,$(addsuffix .txt,$(STUDY_RUNS)))
	@grep -H -E '^(PASS|FAIL) |passed, ' $^

# band ring runs: the RTL's 24-row band a window row, and rings of 32 and 64 columns
RING_RUNS := defaults rows-24 rows-24-ring-32 ring-32 ring-64 rows-24-ring-64
study_rows-24 := --band-rows 24
study_rows-24-ring-32 := --band-rows 24 --ring-columns 32
study_ring-32 := --ring-columns 32
study_ring-64 := --ring-columns 64
study_rows-24-ring-64 := --band-rows 24 --ring-columns 64

.PHONY: cyclemodel-ring
cyclemodel-ring: $(addprefix $(STUDY)/,$(addsuffix .txt,$(RING_RUNS)))
	@grep -H -E '^(PASS|FAIL) |passed, ' $^

# A run with failing scenarios still counts, as long as it reached its summary line.
# Keep each run's options in a file that changes only with them, so that a
# run whose options change is made again.
.PRECIOUS: $(STUDY)/%.options
$(STUDY)/%.options: cyclemodel-force
	@mkdir -p $(STUDY)
	@echo '$(STUDY_FLAGS) $(study_$*)' > $@.new.$$$$; cmp -s $@.new.$$$$ $@ || mv $@.new.$$$$ $@; rm -f $@.new.$$$$

$(STUDY)/%.txt: $(KBCYCLE) $(STUDY)/%.options
	@mkdir -p $(STUDY)
	@echo "cyclemodel: study run $*: kbcycle $(STUDY_FLAGS) $(study_$*)"
	@$(KBCYCLE) $(STUDY_FLAGS) $(study_$*) > $@.new 2>&1; tail -n 1 $@.new | grep -q -E '^[0-9]+ passed, [0-9]+ failed$$'
	@mv $@.new $@

# late-side arrangements with a ring of 32 columns: the scheduler storage as built, then with six EBRs
PRESENT_QUEUES := --queue-depth 512,64,64,64,64,64,64,64,64
WIDER_QUEUES := --queue-depth 1024,1024,384,256,128,64,64,64,64
ARRANGE_RUNS := arr-present arr-oldest arr-search-32 arr-search-64 arr-search-128 \
  arr-storage arr-rows-32 arr-tile arr-spread arr-lane arr-scan arr-scan-1 arr-lane-search-128 arr-ring-40 \
  arr-scan-ring-40 arr-scan-ring-40-rows-28
study_arr-present := --ring-columns 32 --segment-windows 32 $(PRESENT_QUEUES)
study_arr-oldest := $(study_arr-present) --issue-oldest
study_arr-search-32 := $(study_arr-present) --search-entries 32
study_arr-search-64 := $(study_arr-present) --search-entries 64
study_arr-search-128 := $(study_arr-present) --search-entries 128
study_arr-storage := --ring-columns 32 --segment-windows 64 $(WIDER_QUEUES)
study_arr-rows-32 := --ring-columns 32 --band-rows 32 --segment-windows 128 $(WIDER_QUEUES)
study_arr-tile := $(study_arr-rows-32) --tile-ring --issue-front-first
study_arr-spread := $(study_arr-tile) --port-penalty 16000
study_arr-lane := $(study_arr-spread) --issue-oldest --oldest-after 32 --prefetch
study_arr-scan := $(study_arr-lane) --row-scan --scan-reads 2
study_arr-scan-1 := $(study_arr-lane) --row-scan
study_arr-lane-search-128 := $(study_arr-lane) --search-entries 128
study_arr-ring-40 := $(subst --ring-columns 32,--ring-columns 40,$(study_arr-lane))
study_arr-scan-ring-40 := $(subst --ring-columns 32,--ring-columns 40,$(study_arr-scan))
study_arr-scan-ring-40-rows-28 := $(subst --band-rows 32 --segment-windows 128,--segment-windows 64,$(study_arr-scan-ring-40))

.PHONY: cyclemodel-arrangement
cyclemodel-arrangement: $(addprefix $(STUDY)/,$(addsuffix .txt,$(ARRANGE_RUNS)))
	@grep -H -E '^(PASS|FAIL) |passed, ' $^

# reference model load profiles with one arrangement, arr-scan unless given
ARRANGE_PROFILE_RUN ?= arr-scan
ARRANGE_KBCYCLE = $(PERF)/kbcycle-$(ARRANGE_PROFILE_RUN)

# The profile script takes no options, so a wrapper adds them.
$(PERF)/kbcycle-arr-%: $(KBCYCLE) mk/cyclemodel.mk
	@printf '#!/bin/sh\nexec %s %s "$$@"\n' '$(abspath $(KBCYCLE))' '--loop 10 --table-read 6 $(study_arr-$*)' > $@
	@chmod +x $@

.PHONY: cyclemodel-profiles-arrangement
cyclemodel-profiles-arrangement: $(ARRANGE_KBCYCLE) $(BUILD)/model/kbmodel $(BUILD)/model/frames/frames.ok
	@echo "cyclemodel: reference model load profiles with $(ARRANGE_PROFILE_RUN)"
	bash cyclemodel/run_profiles.sh $(ARRANGE_KBCYCLE) $(BUILD)/model/kbmodel $(PERF)/profiles-$(ARRANGE_PROFILE_RUN) \
	  $(KBCYCLE_CASCADES) -- $(KBCYCLE_SCENES)

# group sweep segments in place of the row scan, with the lane of arr-lane
SWEEP_LANE := --ring-columns 32 --tile-ring --issue-front-first --port-penalty 16000 --issue-oldest --oldest-after 32 --prefetch
SWEEP_4 := $(SWEEP_LANE) --band-rows 28 --group-sweep 4
SWEEP_8 := $(SWEEP_LANE) --band-rows 32 --group-sweep 8
SCALE0_1024_QUEUES := --queue-depth 1024,64,64,64,64,64,64,64,64
SWEEP_RUNS := arr-scan arr-scan-ring-40-rows-28 \
  sweep-4-64 sweep-4-128 sweep-8-64 sweep-8-128 \
  sweep-4-64-1024 sweep-4-128-1024 sweep-8-64-1024 sweep-8-128-1024 \
  sweep-4-64-wide sweep-4-128-wide sweep-8-64-wide sweep-8-128-wide

# the scheduler's storage as built
study_sweep-4-64 := $(SWEEP_4) --segment-windows 64 $(PRESENT_QUEUES)
study_sweep-4-128 := $(SWEEP_4) --segment-windows 128 $(PRESENT_QUEUES)
study_sweep-8-64 := $(SWEEP_8) --segment-windows 64 $(PRESENT_QUEUES)
study_sweep-8-128 := $(SWEEP_8) --segment-windows 128 $(PRESENT_QUEUES)

# 1,024 entries for scale 0
study_sweep-4-64-1024 := $(SWEEP_4) --segment-windows 64 $(SCALE0_1024_QUEUES)
study_sweep-4-128-1024 := $(SWEEP_4) --segment-windows 128 $(SCALE0_1024_QUEUES)
study_sweep-8-64-1024 := $(SWEEP_8) --segment-windows 64 $(SCALE0_1024_QUEUES)
study_sweep-8-128-1024 := $(SWEEP_8) --segment-windows 128 $(SCALE0_1024_QUEUES)

# the six EBRs of arr-scan
study_sweep-4-64-wide := $(SWEEP_4) --segment-windows 64 $(WIDER_QUEUES)
study_sweep-4-128-wide := $(SWEEP_4) --segment-windows 128 $(WIDER_QUEUES)
study_sweep-8-64-wide := $(SWEEP_8) --segment-windows 64 $(WIDER_QUEUES)
study_sweep-8-128-wide := $(SWEEP_8) --segment-windows 128 $(WIDER_QUEUES)

.PHONY: cyclemodel-sweep
cyclemodel-sweep: $(addprefix $(STUDY)/,$(addsuffix .txt,$(SWEEP_RUNS)))
	@grep -H -E '^(PASS|FAIL) |passed, ' $^

# fewer lanes where seven carry, split three and the rest over the table ports and lane buses
SWEEP_LANE_RUNS := sweep-4-128-wide-lanes-6 sweep-4-128-wide-lanes-5 sweep-8-128-wide-lanes-6 sweep-8-128-wide-lanes-5 \
  sweep-4-128-wide-2
study_sweep-4-128-wide-lanes-6 := $(study_sweep-4-128-wide) --lanes 6 --port-a-lanes 3 --bus-0-lanes 3
study_sweep-4-128-wide-lanes-5 := $(study_sweep-4-128-wide) --lanes 5 --port-a-lanes 3 --bus-0-lanes 3
study_sweep-8-128-wide-lanes-6 := $(study_sweep-8-128-wide) --lanes 6 --port-a-lanes 3 --bus-0-lanes 3
study_sweep-8-128-wide-lanes-5 := $(study_sweep-8-128-wide) --lanes 5 --port-a-lanes 3 --bus-0-lanes 3

# the merge at two windows a cycle
study_sweep-4-128-wide-2 := $(study_sweep-4-128-wide) --scan-reads 2

.PHONY: cyclemodel-sweep-lanes
cyclemodel-sweep-lanes: $(addprefix $(STUDY)/,$(addsuffix .txt,$(SWEEP_LANE_RUNS)))
	@grep -H -E '^(PASS|FAIL) |passed, ' $^

# group sweep of eight rows with the plain lane: the ring gated by tile column, round-robin issue
PLAIN_RUNS := plain-8-128-wide plain-8-128-wide-tile plain-8-128-wide-spread plain-8-128-wide-tile-spread \
  plain-8-128-wide-tile-rate
study_plain-8-128-wide := --ring-columns 32 --band-rows 32 --group-sweep 8 --segment-windows 128 $(WIDER_QUEUES)
study_plain-8-128-wide-tile := $(study_plain-8-128-wide) --tile-ring --issue-front-first
study_plain-8-128-wide-spread := $(study_plain-8-128-wide) --port-penalty 16000
study_plain-8-128-wide-tile-spread := $(study_plain-8-128-wide) --tile-ring --issue-front-first --port-penalty 16000

# the RTL lane takes a whole tile a cycle, where the model's lane takes one every two cycles
study_plain-8-128-wide-tile-rate := $(study_plain-8-128-wide) --lane-tile-cycles 1

.PHONY: cyclemodel-sweep-plain
cyclemodel-sweep-plain: $(addprefix $(STUDY)/,$(addsuffix .txt,$(PLAIN_RUNS)))
	@grep -H -E '^(PASS|FAIL) |passed, ' $^

# the built arrangement at the RTL's tile rate with fewer lanes
PLAIN_LANE_RUNS := plain-rate-lanes-5 plain-rate-lanes-4 plain-rate-lanes-3 \
  lanes-4-prefetch lanes-4-free-bus lanes-4-tile-ring lanes-4-buffers-2 lanes-4-ring-64 lanes-4-all lanes-3-free-bus \
  lanes-3-ring-64 lanes-5-ring-64 lanes-4-ring-64-half-tile lanes-7-half-tile
LANES_5 := --lanes 5 --port-a-lanes 3 --bus-0-lanes 3
LANES_4 := --lanes 4 --port-a-lanes 2 --bus-0-lanes 2
LANES_3 := --lanes 3 --port-a-lanes 2 --bus-0-lanes 2
study_plain-rate-lanes-5 := $(study_plain-8-128-wide-tile-rate) $(LANES_5)
study_plain-rate-lanes-4 := $(study_plain-8-128-wide-tile-rate) $(LANES_4)
study_plain-rate-lanes-3 := $(study_plain-8-128-wide-tile-rate) $(LANES_3)

# the same on the three scenarios that seven lanes carry, with one change each
LANE_SCENARIOS := $(study_plain-8-128-wide-tile-rate) --scenario plan --scenario targets --scenario split-100
study_lanes-4-prefetch := $(LANE_SCENARIOS) $(LANES_4) --prefetch
study_lanes-4-free-bus := $(LANE_SCENARIOS) $(LANES_4) --no-bus-limit
study_lanes-4-tile-ring := $(LANE_SCENARIOS) $(LANES_4) --tile-ring --issue-front-first
study_lanes-4-buffers-2 := $(LANE_SCENARIOS) $(LANES_4) --band-buffers 2
study_lanes-4-ring-64 := $(LANE_SCENARIOS) $(LANES_4) --ring-columns 64
study_lanes-4-all := $(LANE_SCENARIOS) $(LANES_4) --prefetch --tile-ring --issue-front-first --no-bus-limit
study_lanes-3-free-bus := $(LANE_SCENARIOS) $(LANES_3) --no-bus-limit
study_lanes-3-ring-64 := $(LANE_SCENARIOS) $(LANES_3) --ring-columns 64
study_lanes-5-ring-64 := $(LANE_SCENARIOS) $(LANES_5) --ring-columns 64
study_lanes-4-ring-64-half-tile := $(LANE_SCENARIOS) $(LANES_4) --ring-columns 64 --lane-tile-cycles 2
study_lanes-7-half-tile := $(LANE_SCENARIOS) --lane-tile-cycles 2

.PHONY: cyclemodel-plain-lanes
cyclemodel-plain-lanes: $(addprefix $(STUDY)/,$(addsuffix .txt,$(PLAIN_LANE_RUNS)))
	@grep -H -E '^(PASS|FAIL) |passed, ' $^

# lean late side on plan, targets and split-100: lanes of several streams that share one band load,
# deeper rings with prefetch, one or narrower lane buses, kept ring columns and strip ports split by tile column
LEAN_ONE_BUS = --bus-0-lanes $(1)
LEAN_RUNS := lanes-3-ring-64 lanes-4-ring-64 lanes-5-ring-64 lanes-2-width-2 lanes-3-width-2 lanes-3-width-2-fixed lanes-2-width-3 lanes-1-width-5 \
  lanes-2-width-2-ring-64 lanes-2-width-2-ring-64-prefetch lanes-3-width-2-ring-64 lanes-3-width-2-ring-64-prefetch \
  lanes-3-width-2-ring-64-prefetch-fixed \
  lanes-2-ring-64-prefetch lanes-3-ring-64-prefetch lanes-3-ring-64-prefetch-tile lanes-4-ring-64-prefetch \
  lanes-5-ring-64-prefetch lanes-5-ring-64-prefetch-one-bus lanes-5-ring-64-prefetch-half-tile \
  lanes-3-ring-64-prefetch-one-bus lanes-3-ring-64-prefetch-half-tile \
  lanes-5 lanes-6 lanes-5-front lanes-6-front \
  lanes-7-continue lanes-5-continue lanes-4-ring-64-continue lanes-5-ring-64-continue \
  interleave-lanes-7 interleave-lanes-6 interleave-lanes-5 interleave-lanes-4 interleave-lanes-4-front \
  interleave-lanes-3 interleave-lanes-6-front interleave-lanes-5-front interleave-lanes-6-continue \
  interleave-lanes-3-ring-64-prefetch interleave-lanes-3-ring-64-prefetch-one-bus \
  interleave-lanes-4-ring-64-prefetch interleave-lanes-5-ring-64-prefetch \
  interleave-lanes-5-ring-64-prefetch-one-bus interleave-lanes-5-ring-64-prefetch-one-bus-half-tile \
  turn-lanes-5 turn-lanes-4 pairs-lanes-7 pairs-lanes-6 pairs-lanes-5 pairs-lanes-4 pairs-lanes-5-turn \
  pairs-lanes-3-ring-64-prefetch pairs-lanes-4-ring-64-prefetch \
  $(foreach seed,2 3,$(addprefix seed-$(seed)-,pairs-lanes-6 pairs-lanes-4 pairs-lanes-3-ring-64-prefetch))

# streams of one lane, each on its own copy of the band, from a shared window pool or fixed by window
study_lanes-2-width-2 := $(LANE_SCENARIOS) --lanes 2 --issue-width 2 --bus-0-lanes 1
study_lanes-3-width-2 := $(LANE_SCENARIOS) --lanes 3 --issue-width 2 --bus-0-lanes 2
study_lanes-3-width-2-fixed := $(study_lanes-3-width-2) --windows-by-stream
study_lanes-2-width-3 := $(LANE_SCENARIOS) --lanes 2 --issue-width 3 --bus-0-lanes 1
study_lanes-1-width-5 := $(LANE_SCENARIOS) --lanes 1 --issue-width 5 --bus-0-lanes 1
study_lanes-2-width-2-ring-64 := $(study_lanes-2-width-2) --ring-columns 64
study_lanes-2-width-2-ring-64-prefetch := $(study_lanes-2-width-2-ring-64) --prefetch
study_lanes-3-width-2-ring-64 := $(study_lanes-3-width-2) --ring-columns 64
study_lanes-3-width-2-ring-64-prefetch := $(study_lanes-3-width-2-ring-64) --prefetch
study_lanes-3-width-2-ring-64-prefetch-fixed := $(study_lanes-3-width-2-ring-64-prefetch) --windows-by-stream

# one stream a lane with a ring of eight tile columns and the next band prefetched
study_lanes-2-ring-64-prefetch := $(LANE_SCENARIOS) --lanes 2 --port-a-lanes 1 --bus-0-lanes 1 --ring-columns 64 --prefetch
study_lanes-3-ring-64-prefetch := $(LANE_SCENARIOS) $(LANES_3) --ring-columns 64 --prefetch
study_lanes-3-ring-64-prefetch-tile := $(study_lanes-3-ring-64-prefetch) --tile-ring --issue-front-first
study_lanes-4-ring-64-prefetch := $(LANE_SCENARIOS) $(LANES_4) --ring-columns 64 --prefetch
study_lanes-5-ring-64-prefetch := $(LANE_SCENARIOS) $(LANES_5) --ring-columns 64 --prefetch

# one lane bus, or a tile every two cycles on a 128-bit bus
study_lanes-5-ring-64-prefetch-one-bus := $(study_lanes-5-ring-64-prefetch) $(call LEAN_ONE_BUS,5)
study_lanes-5-ring-64-prefetch-half-tile := $(study_lanes-5-ring-64-prefetch) --lane-tile-cycles 2
study_lanes-3-ring-64-prefetch-one-bus := $(study_lanes-3-ring-64-prefetch) $(call LEAN_ONE_BUS,3)
study_lanes-3-ring-64-prefetch-half-tile := $(study_lanes-3-ring-64-prefetch) --lane-tile-cycles 2

# plain lanes, with front-first issue, with kept ring columns
LANES_6 := --lanes 6 --port-a-lanes 3 --bus-0-lanes 3
study_lanes-5 := $(LANE_SCENARIOS) $(LANES_5)
study_lanes-6 := $(LANE_SCENARIOS) $(LANES_6)
study_lanes-5-front := $(study_lanes-5) --issue-front-first
study_lanes-6-front := $(study_lanes-6) --issue-front-first
study_lanes-7-continue := $(LANE_SCENARIOS) --continue-band
study_lanes-5-continue := $(study_lanes-5) --continue-band
study_lanes-4-ring-64-continue := $(LANE_SCENARIOS) $(LANES_4) --ring-columns 64 --continue-band
study_lanes-5-ring-64-continue := $(LANE_SCENARIOS) $(LANES_5) --ring-columns 64 --continue-band

# scale 0 ports by tile column parity
study_interleave-lanes-7 := $(LANE_SCENARIOS) --interleave-scale0
study_interleave-lanes-6 := $(study_lanes-6) --interleave-scale0
study_interleave-lanes-5 := $(study_lanes-5) --interleave-scale0
study_interleave-lanes-4 := $(LANE_SCENARIOS) $(LANES_4) $(call LEAN_ONE_BUS,4) --interleave-scale0
study_interleave-lanes-4-front := $(study_interleave-lanes-4) --issue-front-first
study_interleave-lanes-3 := $(LANE_SCENARIOS) $(LANES_3) $(call LEAN_ONE_BUS,3) --interleave-scale0
study_interleave-lanes-6-front := $(study_interleave-lanes-6) --issue-front-first
study_interleave-lanes-5-front := $(study_interleave-lanes-5) --issue-front-first
study_interleave-lanes-6-continue := $(LANE_SCENARIOS) $(LANES_6) $(call LEAN_ONE_BUS,6) --interleave-scale0 --continue-band
study_interleave-lanes-3-ring-64-prefetch := $(study_lanes-3-ring-64-prefetch) --interleave-scale0
study_interleave-lanes-3-ring-64-prefetch-one-bus := $(study_lanes-3-ring-64-prefetch-one-bus) --interleave-scale0
study_interleave-lanes-4-ring-64-prefetch := $(study_lanes-4-ring-64-prefetch) --interleave-scale0
study_interleave-lanes-5-ring-64-prefetch := $(study_lanes-5-ring-64-prefetch) --interleave-scale0
study_interleave-lanes-5-ring-64-prefetch-one-bus := $(study_lanes-5-ring-64-prefetch-one-bus) --interleave-scale0
study_interleave-lanes-5-ring-64-prefetch-one-bus-half-tile := $(study_interleave-lanes-5-ring-64-prefetch-one-bus) --lane-tile-cycles 2

# the lanes' turn at a port every fourth cycle, and scales 1 to 4 on paired ports by tile column parity
study_turn-lanes-5 := $(LANE_SCENARIOS) $(LANES_5) $(call LEAN_ONE_BUS,5) --interleave-scale0 --lane-port-turn 4
study_turn-lanes-4 := $(study_interleave-lanes-4) --lane-port-turn 4
study_pairs-lanes-7 := $(study_interleave-lanes-7) --interleave-pairs
study_pairs-lanes-6 := $(LANE_SCENARIOS) $(LANES_6) $(call LEAN_ONE_BUS,6) --interleave-scale0 --interleave-pairs
study_pairs-lanes-5 := $(LANE_SCENARIOS) $(LANES_5) $(call LEAN_ONE_BUS,5) --interleave-scale0 --interleave-pairs
study_pairs-lanes-4 := $(study_interleave-lanes-4) --interleave-pairs
study_pairs-lanes-5-turn := $(study_pairs-lanes-5) --lane-port-turn 4
study_pairs-lanes-3-ring-64-prefetch := $(study_interleave-lanes-3-ring-64-prefetch-one-bus) --interleave-pairs
study_pairs-lanes-4-ring-64-prefetch := $(study_interleave-lanes-4-ring-64-prefetch) $(call LEAN_ONE_BUS,4) --interleave-pairs

# the same candidates on two more seeds
$(foreach seed,2 3,$(foreach run,pairs-lanes-6 pairs-lanes-4 pairs-lanes-3-ring-64-prefetch,\
  $(eval study_seed-$(seed)-$(run) := $$(study_$(run)) --seed $(seed))))

.PHONY: cyclemodel-lean
cyclemodel-lean: $(addprefix $(STUDY)/,$(addsuffix .txt,$(LEAN_RUNS)))
	@grep -H -E '^(PASS|FAIL) |passed, ' $^

# the lean candidates on every scenario
LEAN_ALL_RUNS := plain-8-128-wide-tile-rate all-interleave-lanes-7 all-interleave-lanes-6 all-interleave-lanes-6-one-bus \
  all-lanes-5-ring-64-prefetch all-interleave-lanes-5-ring-64-prefetch-one-bus \
  all-interleave-lanes-3-ring-64-prefetch all-interleave-lanes-3-ring-64-prefetch-one-bus \
  all-lanes-3-width-2-ring-64-prefetch all-pairs-lanes-7 all-pairs-lanes-6 all-pairs-lanes-5-ring-64-prefetch \
  all-pairs-lanes-3-ring-64-prefetch all-pairs-lanes-4
study_all-interleave-lanes-7 := $(study_plain-8-128-wide-tile-rate) --interleave-scale0
study_all-interleave-lanes-6 := $(study_plain-8-128-wide-tile-rate) $(LANES_6) --interleave-scale0
study_all-interleave-lanes-6-one-bus := $(study_all-interleave-lanes-6) $(call LEAN_ONE_BUS,6)
study_all-lanes-5-ring-64-prefetch := $(study_plain-8-128-wide-tile-rate) $(LANES_5) --ring-columns 64 --prefetch
study_all-interleave-lanes-5-ring-64-prefetch-one-bus := $(study_all-lanes-5-ring-64-prefetch) $(call LEAN_ONE_BUS,5) \
  --interleave-scale0
study_all-interleave-lanes-3-ring-64-prefetch := $(study_plain-8-128-wide-tile-rate) $(LANES_3) --ring-columns 64 \
  --prefetch --interleave-scale0
study_all-interleave-lanes-3-ring-64-prefetch-one-bus := $(study_all-interleave-lanes-3-ring-64-prefetch) \
  $(call LEAN_ONE_BUS,3)
study_all-lanes-3-width-2-ring-64-prefetch := $(study_plain-8-128-wide-tile-rate) --lanes 3 --issue-width 2 \
  --bus-0-lanes 2 --ring-columns 64 --prefetch
study_all-pairs-lanes-7 := $(study_all-interleave-lanes-7) --interleave-pairs
study_all-pairs-lanes-6 := $(study_all-interleave-lanes-6-one-bus) --interleave-pairs
study_all-pairs-lanes-5-ring-64-prefetch := $(study_all-interleave-lanes-5-ring-64-prefetch-one-bus) --interleave-pairs
study_all-pairs-lanes-3-ring-64-prefetch := $(study_all-interleave-lanes-3-ring-64-prefetch-one-bus) --interleave-pairs
study_all-pairs-lanes-4 := $(study_plain-8-128-wide-tile-rate) $(LANES_4) $(call LEAN_ONE_BUS,4) --interleave-scale0 \
  --interleave-pairs

.PHONY: cyclemodel-lean-all
cyclemodel-lean-all: $(addprefix $(STUDY)/,$(addsuffix .txt,$(LEAN_ALL_RUNS)))
	@grep -H -E '^(PASS|FAIL) |passed, ' $^
