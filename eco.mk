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
