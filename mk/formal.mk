# Murphi models, run by make model

FORMAL := $(BUILD)/perf/formal
FORMAL_MODELS := formal/strip_rows.m formal/late_tables.m

.PHONY: formal-models
MODEL_TARGETS += formal-models

# Each model runs as written and with each planted bug. A missing rumur fails.
formal-models:
	@echo "formal: checking $(FORMAL_MODELS)"
	bash formal/run_models.sh $(FORMAL) $(FORMAL_MODELS)
