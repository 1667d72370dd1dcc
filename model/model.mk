# Reference model runs: the Murphi models and the occupancy measurement

.PHONY: model model-flush model-pipeline model-occupancy

MODEL_BUILD := build/model
MODEL_THREADS := 4
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16
VERILATOR := verilator

# Each model must pass as designed, and each of its switches must make it fail.
MODEL_FLUSH_SWITCHES := OLD_POINTER_RESET EARLY_RESUME CORE_RESET_CLEARS_COUNTS POP_AT_TAKE PUSH_IN_CORE_RESET
MODEL_PIPELINE_SWITCHES := COMMIT_FIRST
MODEL_PIPELINE_PASSING := EARLY_RELEASE NO_DRAIN

model: model-flush model-pipeline

# model_verifier: name, source, switch or empty, threads
define model_verifier
$(MODEL_BUILD)/$(1).m: $(2) | $(MODEL_BUILD)
	sed $(if $(3),-e 's/^  $(3): 0;/  $(3): 1;/',-e '') $$< > $$@
	$(if $(3),grep -q '^  $(3): 1;' $$@)

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --deadlock-detection stuck --threads $(4) --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread
endef

# Runs with a switch use one thread, so their first counterexample is always the same.
$(eval $(call model_verifier,flush,model/murphi/emt_flush.m,,$(MODEL_THREADS)))
$(foreach switch,$(MODEL_FLUSH_SWITCHES),\
  $(eval $(call model_verifier,flush_$(switch),model/murphi/emt_flush.m,$(switch),1)))
$(eval $(call model_verifier,pipeline,model/murphi/emt_pipeline.m,,$(MODEL_THREADS)))
$(foreach switch,$(MODEL_PIPELINE_SWITCHES) $(MODEL_PIPELINE_PASSING),\
  $(eval $(call model_verifier,pipeline_$(switch),model/murphi/emt_pipeline.m,$(switch),1)))

# Verifiers exit non-zero on an error, so a run that must pass stops make on any failure,
# and a run that must fail stops it when the error does not appear.
model-flush: $(MODEL_BUILD)/flush $(foreach switch,$(MODEL_FLUSH_SWITCHES),$(MODEL_BUILD)/flush_$(switch))
	model/murphi/run_verifier.sh pass $(MODEL_BUILD)/flush
	$(foreach switch,$(MODEL_FLUSH_SWITCHES),model/murphi/run_verifier.sh fail $(MODEL_BUILD)/flush_$(switch) &&) true

model-pipeline: $(MODEL_BUILD)/pipeline \
                $(foreach switch,$(MODEL_PIPELINE_SWITCHES) $(MODEL_PIPELINE_PASSING),$(MODEL_BUILD)/pipeline_$(switch))
	model/murphi/run_verifier.sh pass $(MODEL_BUILD)/pipeline
	$(foreach switch,$(MODEL_PIPELINE_SWITCHES),model/murphi/run_verifier.sh fail $(MODEL_BUILD)/pipeline_$(switch) &&) true
	$(foreach switch,$(MODEL_PIPELINE_PASSING),model/murphi/run_verifier.sh pass $(MODEL_BUILD)/pipeline_$(switch) &&) true

# occupancy of the table model under uniform random keys
MODEL_OCCUPANCY_SOURCES := rtl/common/emt_pkg.sv model/emt_model_pkg.sv model/occupancy_main.sv

$(MODEL_BUILD)/occupancy/Voccupancy_main: $(MODEL_OCCUPANCY_SOURCES) | $(MODEL_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -O2 -j $(MODEL_THREADS) --Mdir $(MODEL_BUILD)/occupancy \
	  --top-module occupancy_main $(MODEL_OCCUPANCY_SOURCES)

model-occupancy: $(MODEL_BUILD)/occupancy/Voccupancy_main
	$< | tee $(MODEL_BUILD)/occupancy.log

$(MODEL_BUILD):
	mkdir -p $@
