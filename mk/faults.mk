# Planted faults

FAULTS := $(BUILD)/faults
FAULTS_PY := /usr/bin/python3
FAULTS_TOOL := $(FAULTS_PY) tools/plant_faults.py --build $(FAULTS) --table tests/cases/planted_faults.tsv
FAULTS_JOBS ?= 2
FAULTS_TIMEOUT ?= 300

# draw settings, for faults-draw only
FAULTS_SEED ?= 1
FAULTS_RTL ?= 4
FAULTS_FLOW ?= 2

.PHONY: faults faults-selftest faults-draw
TEST_TARGETS += faults-selftest faults

# Plant every row in its own copy of the tree and require its check to fail.
faults:
	@mkdir -p $(FAULTS)
	$(FAULTS_TOOL) run --jobs $(FAULTS_JOBS) --timeout $(FAULTS_TIMEOUT)

# Move, rename and delete each row's line and see where its fault lands.
faults-selftest:
	@mkdir -p $(FAULTS)
	$(FAULTS_TOOL) selftest

# Add rows until the live counts reach FAULTS_RTL and FAULTS_FLOW; rows already drawn stay.
faults-draw:
	@mkdir -p $(FAULTS)
	$(FAULTS_TOOL) draw --seed $(FAULTS_SEED) --rtl $(FAULTS_RTL) --flow $(FAULTS_FLOW)
