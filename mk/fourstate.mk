# Four-state run of kb_top in Icarus

FOURSTATE := $(BUILD)/fourstate
FOURSTATE_RTL = $(shell grep -v '^\#' rtl/files.f | grep -v '^$$')
FOURSTATE_TIMEOUT ?= 1200

.PHONY: fourstate
FULL_TARGETS += fourstate

# Elaborate with the bench first, so that its timescale covers the RTL, which has none.
fourstate:
	@mkdir -p $(FOURSTATE)
	@echo "fourstate: checking for Icarus 13"
	@iverilog -V 2>/dev/null | head -n 1 | grep -q 'version 13\.' || \
	  { echo "fourstate: FAIL, iverilog on PATH is not Icarus 13"; exit 1; }
	@echo "fourstate: elaborating kb_top with the behavioural PLLs"
	@iverilog -g2012 -DKB_BEHAVIOURAL_PLL -s tb_fourstate -o $(FOURSTATE)/tb_fourstate.vvp \
	  tb/fourstate/tb_fourstate.sv $(FOURSTATE_RTL) > $(FOURSTATE)/elaborate.log 2>&1 || \
	  { grep -v 'constant selects' $(FOURSTATE)/elaborate.log | head -n 20; \
	    echo "fourstate: FAIL, kb_top does not elaborate in Icarus, see $(FOURSTATE)/elaborate.log"; exit 1; }
	@echo "fourstate: running"
	@{ timeout $(FOURSTATE_TIMEOUT) vvp -n $(FOURSTATE)/tb_fourstate.vvp; echo $$? > $(FOURSTATE)/run.status; } 2>&1 | \
	  tee $(FOURSTATE)/run.log
	@test "$$(cat $(FOURSTATE)/run.status)" = 0 && grep -q '^PASS ' $(FOURSTATE)/run.log || \
	  { echo "fourstate: FAIL, exit status $$(cat $(FOURSTATE)/run.status), see $(FOURSTATE)/run.log"; exit 1; }
