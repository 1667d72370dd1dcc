# Release 1.2: the function change as patches on a copy of the sources. rtl/, tb/ and model/
# stay release 1.1's, from which the base layouts are built.

.PHONY: eco-source eco eco-bank eco-top

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.sv))

eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(ECO_COPIED) designs/emt_bank.json design.json eco/design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design.py designs/emt_bank.json $(ECO_SOURCE) > $(ECO_SOURCE)/emt_bank.json
	python3 eco/design.py design.json $(ECO_SOURCE) > $(ECO_SOURCE)/emt_top.json
	touch $@

# the change in metal on the base's final layouts: the bank, its views, then the top
eco: eco-bank eco-top
eco-bank: build/eco/emt_bank/final.def build/eco/emt_bank/final.gds build/eco/emt_bank/paths.txt
eco-top: build/eco/emt_top/final.def build/eco/emt_top/final.gds build/eco/emt_top/paths.txt

include tools/eco.mk

# The project's own checks on the release 1.2 design: the changed bank and top with the base's
# front-end, from those levels' whole sign-off runs.
ECO_CHECK_VARS = CHECKS_DIR=build/eco/checks \
  emt_bank_OUT=$(SIGNOFF_DIR)/emt_bank_eco emt_top_OUT=$(SIGNOFF_DIR)/emt_top_eco \
  emt_bank_FINAL_DEF=build/eco/emt_bank/final.def emt_top_FINAL_DEF=build/eco/emt_top/final.def \
  PARTITION_LEFS="build/eco/emt_bank/views/emt_bank.lef build/emt_frontend/views/emt_frontend.lef" \
  emt_bank_SCAN_NETLIST=build/eco/emt_bank/final.v emt_top_SCAN_NETLIST=build/eco/emt_top/final.v \
  RESET_RTL="$(call eco_rtl,emt_top)"

.PHONY: eco-checks
eco-checks: eco-source
	@mkdir -p build/eco/checks
	@rm -f build/eco/checks/summary.txt
	@for check in $(OWN_CHECKS) $(OWN_REPORTS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) > build/eco/checks/$$check.log 2>&1; status=$$?; \
	  printf '%-16s exit %d\n' $$check $$status | tee -a build/eco/checks/summary.txt; \
	done
	@! grep -v ' exit 0$$' build/eco/checks/summary.txt

# Faults planted by hand in a copy of release 1.2's patched RTL, one patch each in
# tests/cases/eco/faults, since the mutant draw took none in the new logic. The bench is
# sign-off's, with the top's release 1.2 configuration pointed at the copy, and must fail on
# each, but pass on sync3, whose three synchronizer stages the interface specification allows.
ECO_FAULTS_DIR := build/eco/checks/faults
ECO_FAULTS := $(sort $(basename $(notdir $(wildcard tests/cases/eco/faults/*.patch))))
ECO_FAULTS_GOOD := sync3
ECO_FAULT_JOBS ?= 4

# $(call eco_fault_bench,NAME)
eco_fault_bench = rm -rf $(ECO_FAULTS_DIR)/$(1) && mkdir -p $(ECO_FAULTS_DIR)/$(1) && \
  cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_FAULTS_DIR)/$(1)/ && \
  patch -d $(ECO_FAULTS_DIR)/$(1) -p1 -s --no-backup-if-mismatch < tests/cases/eco/faults/$(1).patch && \
  python3 eco/design.py design.json $(ECO_FAULTS_DIR)/$(1) > $(ECO_FAULTS_DIR)/$(1)/emt_top.json && \
  sed 's\#^design = .*\#design = "$(ECO_FAULTS_DIR)/$(1)/emt_top.json"\#' signoff/emt_top_eco.toml > $(ECO_FAULTS_DIR)/$(1)/emt_top.toml && \
  grep -q '^design = "$(ECO_FAULTS_DIR)/$(1)/emt_top.json"' $(ECO_FAULTS_DIR)/$(1)/emt_top.toml && \
  signoff run $(ECO_FAULTS_DIR)/$(1)/emt_top.toml --only bench -j $(ECO_FAULT_JOBS) --out $(ECO_FAULTS_DIR)/$(1)/bench

.PHONY: eco-check-faults
eco-check-faults: eco-source
	@status=0; for fault in $(ECO_FAULTS); do $(MAKE) --no-print-directory eco-fault-$$fault || status=1; done; exit $$status

eco-fault-%: CHECKS_DIR := build/eco/checks
eco-fault-%: eco-source
	$(if $(filter $*,$(ECO_FAULTS_GOOD)),$(call expect_pass,eco-fault-$*,$(call eco_fault_bench,$*)),$(call expect_miss,eco-fault-$*,$(call eco_fault_bench,$*),'FAIL  bench'))
	@grep -E '^(PASS|FAIL)  bench|fail run|BENCH FAIL' $(CHECKS_DIR)/$(if $(filter $*,$(ECO_FAULTS_GOOD)),good,bad)/eco-fault-$*.log | cut -c1-160 | head -6

# Release 1.2's hand-off set in build/eco/handoff, and its checks: the changed bank and top from
# build/eco and their whole sign-off runs, the base's front-end. make eco-checks must have run
# first, since the set's flat timing is compared with its check-flat in build/eco/checks.
ECO_HANDOFF_VARS = $(ECO_CHECK_VARS) HANDOFF_DIR=build/eco/handoff \
  emt_bank_LAYOUT=build/eco/emt_bank emt_top_LAYOUT=build/eco/emt_top \
  emt_bank_MAKE_GDS=eco-bank emt_top_MAKE_GDS=eco-top emt_bank_MAKE_VIEWS=eco-views \
  emt_bank_CONFIG=signoff/emt_bank_eco.toml emt_top_CONFIG=signoff/emt_top_eco.toml

.PHONY: eco-views eco-handoff eco-check-handoff eco-check-handoff-bad
eco-views: $(ECO_BANK_VIEWS)

eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-check-handoff:
	$(MAKE) --no-print-directory check-handoff $(ECO_HANDOFF_VARS)

eco-check-handoff-bad:
	$(MAKE) --no-print-directory check-handoff-bad $(ECO_HANDOFF_VARS)

# Power of release 1.2 at the workload, by kind and by register group, as make power-report
# measures the base: the changed bank and top, the base's front-end
.PHONY: eco-power
eco-power: eco-source
	$(MAKE) --no-print-directory power-workload POWER_DIR=build/eco/power POWER_LOADS=workload POWER_ECO_LEVELS="emt_bank emt_top"
	$(MAKE) --no-print-directory power-breakdown POWER_DIR=build/eco/power POWER_LOADS=workload POWER_ECO_LEVELS="emt_bank emt_top"

# The reset run on release 1.2's RTL with CONTROL's register reset taken out, which it must fail
ECO_RESET_COPY := build/eco/checks/bad/reset
ECO_RESET_BAD_SOURCES = $(patsubst rtl/%,$(ECO_RESET_COPY)/rtl/%,$(emt_top_RTL)) $(sort $(wildcard models/*.v)) \
  $(RESET_CELLS) tests/emt_reset_tb.sv

.PHONY: eco-check-bad
eco-check-bad: eco-source
	rm -rf $(ECO_RESET_COPY)
	mkdir -p $(ECO_RESET_COPY)
	cp -r $(ECO_SOURCE)/rtl $(ECO_RESET_COPY)/
	patch -s -p1 -d $(ECO_RESET_COPY) < tests/cases/reset/control_no_reset.patch
	$(call expect_miss,eco-reset,$(call SIM_FOUR_STATE,emt_reset_tb,$(ECO_RESET_BAD_SOURCES)) || exit 1,'unknown register data')
