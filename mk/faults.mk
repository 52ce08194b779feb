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

# Prove the equivalent rows equivalent: the planted copy against the design,
# every scale, with Yosys's equivalence passes. A fault that is not equivalent
# must fail the same proof, so a second copy with the stored tap one place
# off is proved too and must fail.
FAULTS_EQUIVALENT := F002
FAULTS_PROOF_RTL := rtl/pkg/kb_pkg.sv rtl/pkg/kb_lanczos_pkg.sv rtl/engine/kb_scaler_filter.sv
FAULTS_PROVE = yosys -q -l $(3) -p "read_slang -G SCALE=$(1) --top kb_scaler $(FAULTS_PROOF_RTL) rtl/engine/kb_scaler.sv; \
  hierarchy -top kb_scaler; proc; flatten; memory; opt_clean; rename kb_scaler gold; design -stash gold; \
  read_slang -G SCALE=$(1) --top kb_scaler $(FAULTS_PROOF_RTL) $(2); \
  hierarchy -top kb_scaler; proc; flatten; memory; opt_clean; rename kb_scaler gate; design -stash gate; \
  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
  equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_struct; equiv_simple; equiv_induct; \
  equiv_status -assert"

.PHONY: faults-equivalence
FULL_TARGETS += faults-equivalence
faults-equivalence:
	@mkdir -p $(FAULTS)/proof
	$(FAULTS_TOOL) plant --id F002
	sed 's/stored\[t+1\];/stored[t];/' $(FAULTS)/plant_F002/rtl/engine/kb_scaler.sv > $(FAULTS)/proof/not_equivalent.sv
	! cmp -s $(FAULTS)/plant_F002/rtl/engine/kb_scaler.sv $(FAULTS)/proof/not_equivalent.sv
	@for scale in 1 2 3 4 5 6 7 8; do \
	  echo "faults-equivalence: F002 at SCALE=$$scale"; \
	  $(call FAULTS_PROVE,$$scale,$(FAULTS)/plant_F002/rtl/engine/kb_scaler.sv,$(FAULTS)/proof/F002_$$scale.log) || \
	    { echo "faults-equivalence: FAIL: F002 not proven at SCALE=$$scale"; exit 1; }; \
	  grep -h "Equivalence successfully proven" $(FAULTS)/proof/F002_$$scale.log; \
	done
	@echo "faults-equivalence: a copy with the tap one place off must fail the proof"
	@if $(call FAULTS_PROVE,8,$(FAULTS)/proof/not_equivalent.sv,$(FAULTS)/proof/not_equivalent.log) >/dev/null 2>&1; then \
	  echo "faults-equivalence: FAIL: the proof passed a fault that is not equivalent"; exit 1; fi
	@grep -h "unproven \$$equiv cells" $(FAULTS)/proof/not_equivalent.log | tail -n 1
	@echo "faults-equivalence: pass"
