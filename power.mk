# Power of every level at the workload and at low load, by kind and by register group, from the
# sign-off power check alone. Included by the Makefile after checks/checks.mk. It builds nothing:
# each level's layout must be there already.

.PHONY: power-report power-workload power-lowload power-breakdown power-window power-bad

POWER_DIR ?= build/power
POWER_JOBS ?= 4
POWER_PARTITIONS := emt_bank emt_frontend
POWER_TOP := emt_top
POWER_LEVELS := $(POWER_PARTITIONS) $(POWER_TOP)
POWER_LOADS := workload lowload
POWER_COPIES := emt_bank=4 emt_frontend=1

# The partitions' workload is their own configuration's. The top's takes the partitions' power
# from their runs, so it has a configuration of its own at both loads.
power_config = signoff/$(2)$(if $(filter lowload,$(1)),_lowload,$(if $(filter $(POWER_TOP),$(2)),_workload)).toml

# Both together take about 25 minutes; with make -j 2 no more than two sign-off runs overlap.
power-report:
	$(MAKE) --no-print-directory power-workload power-lowload
	$(MAKE) --no-print-directory power-breakdown

power-workload: $(addprefix power-workload-,$(POWER_LEVELS))
power-lowload: power-window $(addprefix power-lowload-,$(POWER_LEVELS))

# $(call power_level,LOAD,LEVEL): the sign-off power check, then the instances by kind
define power_level
.PHONY: power-$(1)-$(2)
power-$(1)-$(2): $(if $(filter $(POWER_TOP),$(2)),$(POWER_DIR)/$(1)/partition_power.toml)
	@mkdir -p $(POWER_DIR)/$(1)
	signoff run $(call power_config,$(1),$(2)) --only power -j $(POWER_JOBS) --out $(POWER_DIR)/$(1)/$(2) \
	  $(if $(filter $(POWER_TOP),$(2)),-D partition_power=$(POWER_DIR)/$(1)/partition_power.toml) \
	  > $(POWER_DIR)/$(1)/$(2).log 2>&1; status=$$$$?; grep -E '^(PASS|FAIL|ERROR|figures|SIGNOFF)' $(POWER_DIR)/$(1)/$(2).log; \
	  test $$$$status -eq 0
	RUN_DIR=$(POWER_DIR)/$(1)/$(2) TABLE_FILE=$(POWER_DIR)/$(1)/$(2)_kinds.tsv \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit checks/power_kinds.tcl > $(POWER_DIR)/$(1)/$(2)_kinds.log 2>&1; \
	  status=$$$$?; grep -E '^(ERROR|power kinds|clock gates)' $(POWER_DIR)/$(1)/$(2)_kinds.log; \
	  test $$$$status -eq 0 && grep -q '^power kinds: ' $(POWER_DIR)/$(1)/$(2)_kinds.log
endef
$(foreach load,$(POWER_LOADS),$(foreach level,$(POWER_LEVELS),$(eval $(call power_level,$(load),$(level)))))

# The top counts each partition copy at the power of that partition's run at the same load.
$(POWER_DIR)/%/partition_power.toml: $$(addprefix power-$$*-,$(POWER_PARTITIONS))
	$(PYTHON) checks/power_partitions.py $(addprefix $(POWER_DIR)/$*/,$(POWER_PARTITIONS)) --out $@

power-breakdown:
	$(PYTHON) checks/power_report.py --dir $(POWER_DIR) --loads $(POWER_LOADS) --levels $(POWER_LEVELS) \
	  --top $(POWER_TOP) --copies $(POWER_COPIES) --limits $(foreach level,$(POWER_LEVELS),signoff/$(level).limits.toml) \
	  --record runs/signoff.csv --summary $(POWER_DIR)/summary.txt --json $(POWER_DIR)/breakdown.json

# The low-load window is the latency run's lookup phase, from the first lookup offered to the
# end of the run. A simulation of that run on the RTL finds it, and every low-load
# configuration must state the same window.
WINDOW_SOURCES = $(emt_top_RTL) $(sort $(wildcard models/*.v)) $(RESET_CELLS) model/emt_model_pkg.sv tb/emt_tb.sv \
  tests/power_window_tb.sv

power-window:
	@test -n '$(value SIM_FOUR_STATE)' || { echo "$@: SIM_FOUR_STATE is not set in tools/tools.mk" >&2; exit 2; }
	@mkdir -p $(POWER_DIR)
	$(call SIM_FOUR_STATE,power_window_tb,$(WINDOW_SOURCES)) +test=latency > $(POWER_DIR)/window.log 2>&1 || \
	  { tail -20 $(POWER_DIR)/window.log; exit 2; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/window.log || { echo "$@: the latency run did not pass" >&2; exit 2; }
	@from=$$(sed -n 's/^WINDOW lookups_from_ns //p' $(POWER_DIR)/window.log); \
	to=$$(sed -n 's/^WINDOW run_end_ns //p' $(POWER_DIR)/window.log); \
	test -n "$$from" -a -n "$$to" || { echo "$@: no window in $(POWER_DIR)/window.log" >&2; exit 2; }; \
	echo "low-load window $$from to $$to ns"; status=0; \
	for level in $(POWER_LEVELS); do \
	  grep -q "^from_ns = $$from$$" signoff/$${level}_lowload.toml && grep -q "^to_ns = $$to$$" signoff/$${level}_lowload.toml || \
	    { echo "signoff/$${level}_lowload.toml does not state this window" >&2; status=1; }; \
	done; exit $$status

# Every power script on its own bad input stops and says why.
POWER_CASES := tests/cases/power

power-bad:
	$(call expect_stop,power-kinds,RUN_DIR=$(POWER_CASES)/run_bad TABLE_FILE=$(CHECKS_DIR)/bad/power_kinds.tsv \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit checks/power_kinds.tcl,'ERROR  .*sets no ::so::odb')
	$(call expect_stop,power-partitions,$(PYTHON) checks/power_partitions.py $(POWER_CASES)/run_bad \
	  --out $(CHECKS_DIR)/bad/partition_power.toml,'the power check did not pass')
	$(call expect_stop,power-report,$(PYTHON) checks/power_report.py --dir $(POWER_CASES)/runs --loads workload \
	  --levels mini_part mini_top --top mini_top --limits $(POWER_CASES)/mini.limits.toml $(POWER_CASES)/mini.limits.toml \
	  --summary $(CHECKS_DIR)/bad/power_summary.txt --json $(CHECKS_DIR)/bad/power.json,'activity.tcl:3: unparsed line')
