# Planted faults for the RTL's assertions: each patch under tests/cases/assertions must fail the
# sign-off's bench with the assertion that it names. Outside CI, about a minute a patch.
.PHONY: check-assertions

ASSERTION_CASES := $(sort $(wildcard tests/cases/assertions/*.patch))
ASSERTION_DIR ?= $(CHECKS_DIR)/assertions
ASSERTION_JOBS ?= 1

check-assertions:
	@test -n '$(ASSERTION_CASES)' || { echo "$@: no patch under tests/cases/assertions" >&2; exit 2; }
	@mkdir -p $(ASSERTION_DIR)
	@printf '%s\n' $(ASSERTION_CASES) | SIGNOFF_JOBS=$(or $(SIGNOFF_JOBS),4) xargs -P $(ASSERTION_JOBS) -I {} \
	  sh tests/assertion_fault.sh {} $(ASSERTION_DIR) | tee $(ASSERTION_DIR)/summary.txt; \
	  fired=$$(grep -c ', fired in ' $(ASSERTION_DIR)/summary.txt); total=$(words $(ASSERTION_CASES)); \
	  echo "$$fired of $$total planted faults fired their assertion"; test $$fired -eq $$total
