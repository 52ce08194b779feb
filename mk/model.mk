# Reference model, unit tests and test-case generators

MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -ffp-contract=off -MMD -MP -Imodel/include -Imodel/src
MODEL_LIB_SOURCES := model/src/kb_model.cpp model/src/kb_io.cpp
MODEL_LIB_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_LIB_SOURCES))
MODEL_LIB := $(MODEL_BUILD)/libkbmodel.a
MODEL_CLI := $(MODEL_BUILD)/kbmodel
MODEL_TESTS := $(MODEL_BUILD)/kbmodel_tests
MODEL_GEN_FRAMES := $(MODEL_BUILD)/gen_frames
MODEL_GEN_CASCADE := $(MODEL_BUILD)/gen_cascade
MODEL_BINARIES := $(MODEL_CLI) $(MODEL_TESTS) $(MODEL_GEN_FRAMES) $(MODEL_GEN_CASCADE)

.PHONY: model-build model-test model-cases-check model-frames model-regen model-scenes
TEST_TARGETS += model-test model-cases-check
FULL_TARGETS += model-frames model-scenes

model-build: $(MODEL_BINARIES)

# compile
$(MODEL_BUILD)/obj/%.o: model/src/%.cpp mk/model.mk
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_BUILD)/obj/tests/%.o: model/tests/%.cpp mk/model.mk
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_BUILD)/obj/tools/%.o: tools/%.cpp mk/model.mk
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_LIB_OBJECTS)
	@rm -f $@
	ar rcs $@ $^

# link
$(MODEL_CLI): $(MODEL_BUILD)/obj/kbmodel_main.o $(MODEL_LIB)
	$(MODEL_CXX) -o $@ $^

$(MODEL_TESTS): $(MODEL_BUILD)/obj/tests/kbmodel_tests.o $(MODEL_LIB)
	$(MODEL_CXX) -o $@ $^

$(MODEL_GEN_FRAMES): $(MODEL_BUILD)/obj/tools/gen_frames.o $(MODEL_LIB)
	$(MODEL_CXX) -o $@ $^

$(MODEL_GEN_CASCADE): $(MODEL_BUILD)/obj/tools/gen_cascade.o $(MODEL_LIB)
	$(MODEL_CXX) -o $@ $^

-include $(wildcard $(MODEL_BUILD)/obj/*.d $(MODEL_BUILD)/obj/*/*.d)

# run the unit tests
model-test: $(MODEL_TESTS)
	@echo "model-test: running the model unit tests"
	$(MODEL_TESTS)

# test cases
MODEL_PY := python3
MODEL_FRAMES := $(MODEL_BUILD)/frames
MODEL_CASES := $(MODEL_BUILD)/cases
MODEL_FULL_SCENES := uniform_1280x720 lowthird_1280x720 row12_1280x720
MODEL_SMALL_SCENES := uniform_192x108 lowthird_256x144 row_256x144
MODEL_CASCADES := avg3 avg5 avg8 late full
MODEL_CASCADE_avg3 := --stages 32 --seed 3 --average 3.0
MODEL_CASCADE_avg5 := --stages 64 --seed 5 --average 5.0
MODEL_CASCADE_avg8 := --stages 96 --seed 8 --average 8.0
MODEL_CASCADE_late := --stages 256 --seed 7 --stage1-pass 0.028 --late-mean 97.5
MODEL_CASCADE_full := --stages 256 --seed 9 --average 5.0
MODEL_TRAINING = --reference $(MODEL_FRAMES)/uniform_1280x720.pgm \
  --negative $(MODEL_FRAMES)/lowthird_1280x720.pgm --positive $(MODEL_FRAMES)/row12_1280x720.pgm \
  $(foreach s,$(MODEL_SMALL_SCENES),--positive $(MODEL_CASES)/$(s).pgm)
MODEL_GENERATED := $(MODEL_CASES)/frames.ok $(addprefix $(MODEL_CASES)/,$(MODEL_CASCADES:=.cascade))
MODEL_CASE_FILES := $(foreach s,$(MODEL_SMALL_SCENES),$(s).pgm $(s).targets) $(MODEL_CASCADES:=.cascade)

$(MODEL_FRAMES)/frames.ok: $(MODEL_GEN_FRAMES)
	@mkdir -p $(dir $@)
	@echo "model: full-size frames into $(MODEL_FRAMES)"
	$(MODEL_GEN_FRAMES) --full --out $(MODEL_FRAMES)
	@touch $@

$(MODEL_CASES)/frames.ok: $(MODEL_GEN_FRAMES)
	@mkdir -p $(dir $@)
	@echo "model: small frames into $(MODEL_CASES)"
	$(MODEL_GEN_FRAMES) --small --out $(MODEL_CASES)
	@touch $@

$(MODEL_CASES)/%.cascade: $(MODEL_GEN_CASCADE) $(MODEL_FRAMES)/frames.ok $(MODEL_CASES)/frames.ok mk/model.mk
	@echo "model: tuning cascade $*"
	$(MODEL_GEN_CASCADE) --out $@.tmp $(MODEL_CASCADE_$*) $(MODEL_TRAINING)
	@mv $@.tmp $@

# compare the generators with the committed cases, then look for targets in the small scenes
model-cases-check: $(MODEL_GENERATED) $(MODEL_CLI)
	@echo "model-cases-check: regenerated cases against tests/cases"
	$(MODEL_PY) tools/model_check_cases.py --generated $(MODEL_CASES) --committed tests/cases $(MODEL_CASE_FILES)
	@echo "model-cases-check: committed cascades on the small scenes"
	$(MODEL_PY) tools/model_scenes.py --check --kbmodel $(MODEL_CLI) \
	  $(foreach c,$(MODEL_CASCADES),--cascade tests/cases/$(c).cascade) \
	  $(foreach s,$(MODEL_SMALL_SCENES),--frame tests/cases/$(s).pgm)

# copy a fresh generation into tests/cases, by hand only
model-regen: $(MODEL_GENERATED)
	@echo "model-regen: copying generated cases into tests/cases"
	cp $(addprefix $(MODEL_CASES)/,$(MODEL_CASE_FILES)) tests/cases/

# full-size frames and the load table
model-frames: $(MODEL_FRAMES)/frames.ok

model-scenes: $(MODEL_FRAMES)/frames.ok $(MODEL_CLI)
	@echo "model-scenes: committed cascades on every scene"
	$(MODEL_PY) tools/model_scenes.py --check --kbmodel $(MODEL_CLI) \
	  $(foreach c,$(MODEL_CASCADES),--cascade tests/cases/$(c).cascade) \
	  $(foreach s,$(MODEL_FULL_SCENES),--frame $(MODEL_FRAMES)/$(s).pgm) \
	  $(foreach s,$(MODEL_SMALL_SCENES),--frame tests/cases/$(s).pgm) --table $(MODEL_BUILD)/scenes.rst
