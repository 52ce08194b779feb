# keelback-od build
BUILD ?= build
export BUILD

.PHONY: all test model full pnr clean
all: test

include $(sort $(wildcard mk/*.mk))

# test: the CI set, run by .ci/run
test: $(TEST_TARGETS)
	@echo "test: all CI checks passed"

# model: Murphi models, outside CI
model: $(MODEL_TARGETS)

# full: full-size runs, outside CI
full: $(FULL_TARGETS)

clean:
	rm -rf $(BUILD)/*
