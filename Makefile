# keelback-od build
BUILD ?= build
export BUILD

.PHONY: all test checks model full pnr clean
all: test

include $(sort $(wildcard mk/*.mk))

# test: the CI set with its known misses, run by .ci/run
CI_JOBS ?= 8
test:
	/usr/bin/python3 tools/ci_checks.py --jobs $(CI_JOBS) --log $(BUILD)/ci/checks.log $(TEST_TARGETS)

# checks: the CI set without the known-miss list
checks: $(TEST_TARGETS)

# model: Murphi models, outside CI
model: $(MODEL_TARGETS)

# full: full-size runs, outside CI
full: $(FULL_TARGETS)

clean:
	rm -rf $(BUILD)/*
