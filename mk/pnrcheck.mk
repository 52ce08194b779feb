# Crossing bounds and the seed comparison of the place-and-route summary, on hand-written cases

PNR_CHECK_CASES := tests/cases/pnr_report
PNR_SEED_CASES := $(PNR_CHECK_CASES)/seeds
PNR_CHECK_PY := /usr/bin/python3

.PHONY: pnr-crossing-check pnr-compare-check
TEST_TARGETS += pnr-crossing-check pnr-compare-check

pnr-crossing-check: tools/pnr_report.py $(wildcard $(PNR_CHECK_CASES)/*.log)
	@echo "pnr-crossing-check: every clock pair within its bound must pass"
	$(PNR_CHECK_PY) tools/pnr_report.py --log $(PNR_CHECK_CASES)/good.log --report $(PNR_CHECK_CASES)/report.json \
	  | grep -q "crossings: 18 clock pairs bounded, all within their bounds" || \
	  { echo "pnr-crossing-check: FAIL, the good case is not judged on 18 pairs"; exit 1; }
	@for bad in crossing_fails unknown_crossing missing_crossing no_crossings; do \
	  echo "pnr-crossing-check: $$bad must fail"; \
	  if $(PNR_CHECK_PY) tools/pnr_report.py --log $(PNR_CHECK_CASES)/$$bad.log --report $(PNR_CHECK_CASES)/report.json \
	    > /dev/null 2>&1; then \
	    echo "pnr-crossing-check: FAIL, $$bad passed"; exit 1; fi; \
	done
	@echo "pnr-crossing-check: 5 passed, 0 failed"

# committed seed first, then the seeds compared
PNR_COMPARE_GOOD := met1:met1,met2,slow3,crash4
PNR_COMPARE_BAD := slow3:slow3,met1,met2 met1:met1,slow3,crash4 met1:met1,met2,lost5 crash4:crash4,met1,met2

pnr-compare-check: tools/pnr_report.py $(wildcard $(PNR_SEED_CASES)/*/*)
	@echo "pnr-compare-check: a met committed seed with one other met must pass"
	@for case in $(PNR_COMPARE_GOOD); do \
	  $(PNR_CHECK_PY) tools/pnr_report.py --committed $(PNR_SEED_CASES)/$${case%%:*} \
	    --compare $$(echo $${case#*:} | tr ',' '\n' | sed 's|^|$(PNR_SEED_CASES)/|') > /dev/null || \
	    { echo "pnr-compare-check: FAIL, $$case failed"; exit 1; }; \
	done
	@for case in $(PNR_COMPARE_BAD); do \
	  echo "pnr-compare-check: $$case must fail"; \
	  if $(PNR_CHECK_PY) tools/pnr_report.py --committed $(PNR_SEED_CASES)/$${case%%:*} \
	    --compare $$(echo $${case#*:} | tr ',' '\n' | sed 's|^|$(PNR_SEED_CASES)/|') > /dev/null; then \
	    echo "pnr-compare-check: FAIL, $$case passed"; exit 1; fi; \
	done
	@echo "pnr-compare-check: 5 passed, 0 failed"

# pins of the routed design against the manifest, on the committed seed
.PHONY: pnr-pins
FULL_TARGETS += pnr-pins

# It reads the routed design whether or not the seed met its clocks, so run make pnr first.
pnr-pins:
	@test -s $(FLOW)/seed$(SEED)/routed.json || { echo "pnr-pins: FAIL, no routed design for seed $(SEED)"; exit 1; }
	$(PNR_CHECK_PY) tools/check_manifest.py --lpf $(LPF) --json $(FLOW)/seed$(SEED)/routed.json
