# Continuous integration, run by .ci/run as make ci

.PHONY: ci

CI_DIR := build/ci
CI_LEVELS := emt_bank emt_frontend emt_top
CI_STEPS := mutants-emt_top $(addprefix bench-,$(CI_LEVELS)) $(addprefix coverage-,$(CI_LEVELS)) \
            place-bank equiv-bank equiv-frontend $(addprefix early-,$(CI_LEVELS)) floorplan-bank
SIGNOFF_JOBS ?= 4
CI_CHECKS := lock,design,bench

# Every step runs, two at a time, and a step behind a failed one counts as failed. Each leaves
# its log and time in build/ci, and a mark when it passes.
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	-$(MAKE) --no-print-directory -k -j 2 -O $(foreach step,$(CI_STEPS),$(CI_DIR)/$(step).pass)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI_DIR)/$$step.pass ]; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  printf '%-20s %-7s %s\n' $$step $$result "$$(cat $(CI_DIR)/$$step.time 2>/dev/null || echo 'not run')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call ci_step,COMMANDS)
step = $(basename $(@F))
define ci_step
@start=$$(date +%s); ( $(1) ) > $(CI_DIR)/$(step).log 2>&1; status=$$?; \
  echo "$$(( $$(date +%s) - start )) s" > $(CI_DIR)/$(step).time; \
  echo "ci: $(step), exit $$status after $$(cat $(CI_DIR)/$(step).time)"; tail -12 $(CI_DIR)/$(step).log; \
  test $$status -eq 0 && touch $@
endef

# lock, design and testbench of each level
$(CI_DIR)/bench-%.pass:
	$(call ci_step,signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/$*)

# mutants, drawn over the whole RTL and judged by the top's bench
$(CI_DIR)/mutants-%.pass:
	$(call ci_step,signoff run signoff/$*.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/$*_mutants)

# line and branch coverage of each level's RTL by the top's bench
$(CI_DIR)/coverage-%.pass:
	$(call ci_step,signoff run signoff/$*.toml --only coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/$*_coverage)

# placement of the bank, whose run record must end in a pass too
$(CI_DIR)/place-bank.pass:
	$(call ci_step,$(MAKE) --no-print-directory place-bank; placed=$$?; \
	  $(call place_record_passed,build/emt_bank/place_record.json) && test $$placed -eq 0)

$(CI_DIR)/equiv-bank.pass: $(CI_DIR)/place-bank.pass
	$(call ci_step,$(MAKE) --no-print-directory equiv-bank)

# the front-end's placement lines up with the bank's pins, and its netlist is the one that its
# early run synthesized
$(CI_DIR)/equiv-frontend.pass: $(CI_DIR)/place-bank.pass $(CI_DIR)/early-emt_frontend.pass
	$(call ci_step,$(MAKE) --no-print-directory equiv-frontend)

# Early sign-off: the bank on its placed DEF, the other levels on their synthesized netlists
$(CI_DIR)/early-emt_bank.pass: $(CI_DIR)/place-bank.pass
	$(call ci_step,signoff run signoff/emt_bank.toml --early build/emt_bank/placed.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/emt_bank_early)

$(CI_DIR)/early-%.pass:
	$(call ci_step,$(MAKE) --no-print-directory build/$*/synth.v && \
	  signoff run signoff/$*.toml --early build/$*/synth.v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/$*_early)

# The floorplan check may fail only on the rows of signoff/pending that begin with
# emt_bank_floorplan_, one for each item that it fails.
FLOORPLAN_REPORT := $(CI_DIR)/floorplan-bank.report
floorplan_misses = sed -n 's/^FAIL  \([^:]*\).*/emt_bank_floorplan_\1/p' $(FLOORPLAN_REPORT) | tr ' ' _ | sort
floorplan_listed = awk '$$1 ~ /^emt_bank_floorplan_/ { print $$1 }' $(wildcard signoff/pending) /dev/null | sort

$(CI_DIR)/floorplan-bank.pass: $(CI_DIR)/place-bank.pass
	$(call ci_step,$(MAKE) --no-print-directory check-floorplan-bank > $(FLOORPLAN_REPORT) 2>&1; \
	  cat $(FLOORPLAN_REPORT); grep -q '^floorplan check emt_bank: ' $(FLOORPLAN_REPORT) && \
	  $(floorplan_misses) > $(CI_DIR)/floorplan-bank.misses && $(floorplan_listed) > $(CI_DIR)/floorplan-bank.listed && \
	  diff $(CI_DIR)/floorplan-bank.listed $(CI_DIR)/floorplan-bank.misses)
