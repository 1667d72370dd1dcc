# The hand-off set's abstracts read by laypnr, as the chip's router will read them. Included by
# handoff.mk, whose set folder it reads.

.PHONY: check-handoff-lef check-handoff-lef-bad

HANDOFF_LEFS = $(foreach p,$(PARTITIONS),$(HANDOFF_DIR)/$(p)/$(p).lef) $(HANDOFF_DIR)/emt_top/emt_top.lef

# Any error or warning from the reader fails the check, as does a LEF that is missing.
check-handoff-lef:
	@mkdir -p $(HANDOFF_LOGS)
	@for lef in $(HANDOFF_LEFS); do test -f $$lef || { echo "$@: $$lef is missing" >&2; exit 2; }; done
	SC_LEF="$(SC_LEFS)" HANDOFF_LEFS="$(HANDOFF_LEFS)" \
	  $(LAYPNR) -exit flow/handoff/read_lefs.tcl > $(HANDOFF_LOGS)/read_lefs.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|abstracts read)|ERROR|WARNING' $(HANDOFF_LOGS)/read_lefs.log; \
	  test $$status -eq 0 && ! grep -q -E 'ERROR|WARNING' $(HANDOFF_LOGS)/read_lefs.log

# the reader on an abstract whose macro is not named after its file, which it must fail
check-handoff-lef-bad: CHECKS_DIR := $(HANDOFF_LOGS)
check-handoff-lef-bad:
	$(call expect_miss,handoff-lef,SC_LEF="$(SC_LEFS)" HANDOFF_LEFS=$(CASES)/handoff/lef/case_part.lef \
	  $(LAYPNR) -exit flow/handoff/read_lefs.tcl,'FAIL  .*case_part.lef: no macro case_part' 'abstracts read: FAIL')
