# Whole sign-off: every level rebuilt to GDS, the sign-off command at every level, bank first,
# and the project's own checks and reports. Included by the Makefile.

.PHONY: signoff

# Each whole run takes 8 jobs: on this 15-core machine one run at a time then keeps the cores busy.
SIGNOFF_RUN_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_DIR := build/signoff
SIGNOFF_LEVELS := emt_bank emt_frontend emt_top
OWN_CHECKS := check-util check-channels check-clock check-flat check-irsum check-slvt check-holdbuf check-scan check-reset
OWN_REPORTS := report-worst report-spares

# A level's whole run goes to build/signoff/LEVEL, where the top's levels check and the flat
# checks find it. Every step runs even when one before it fails, and the summary names each.
signoff: gds-bank gds-frontend views gds-top signoff/emt_top.power.toml
	@rm -f $(SIGNOFF_DIR)/summary.txt
	@mkdir -p $(SIGNOFF_DIR)
	@for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$$level > $(SIGNOFF_DIR)/$$level.log 2>&1; \
	  status=$$?; verdict=$$(tail -1 $(SIGNOFF_DIR)/$$level.log); \
	  printf '%-16s exit %d  %s\n' $$level $$status "$$verdict" | tee -a $(SIGNOFF_DIR)/summary.txt; \
	done
	@for check in $(OWN_CHECKS) $(OWN_REPORTS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; status=$$?; \
	  printf '%-16s exit %d\n' $$check $$status | tee -a $(SIGNOFF_DIR)/summary.txt; \
	done
	@! grep -v -E 'exit 0  SIGNOFF PASS|^(check|report)-.* exit 0$$' $(SIGNOFF_DIR)/summary.txt

# The top's feed points follow the bumps that its floorplan places, listed by the placement
# stage. The file is committed, and generated again here whenever the placement is rebuilt.
signoff/emt_top.power.toml: build/emt_top/placed.def flow/emt_top/power_sources.py
	python3 flow/emt_top/power_sources.py build/emt_top/bumps.txt --out $@
