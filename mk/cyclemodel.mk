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
