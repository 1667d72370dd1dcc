# Own checks of the targets that sign-off does not measure, and the floorplan check of CI.
# Included by the Makefile after tools/tools.mk, whose kit and source lists it reads.

.SECONDEXPANSION:
.PHONY: check-reset check-slvt check-holdbuf check-util check-channels check-clock check-bad check-good

PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1
STA ?= sta
CHECKS_DIR ?= build/checks

PARTITION_LEFS := build/emt_bank/views/emt_bank.lef build/emt_frontend/views/emt_frontend.lef
level_lefs = $(TECH_LEF) $(SC_LEFS) $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
             $(if $(filter emt_top,$(1)),$(PARTITION_LEFS))

# routed views of every level
DESIGN_DEFS ?= build/emt_top/final.def build/emt_frontend/final.def build/emt_bank/final.def

# floorplan and scan of a placed level: check-floorplan-bank, -frontend, -top
check-floorplan-%: build/emt_$$*/placed.def checks/floorplan_check.py checks/layout_data.py checks/emt_$$*.table
	$(PYTHON) checks/floorplan_check.py --table checks/emt_$*.table --def $< \
	  --lef $(call level_lefs,emt_$*) --flow 'flow/emt_$*/*.tcl' 'flow/common/*.tcl'

# four-state run through both resets
RESET_SOURCES = $(emt_top_RTL) $(sort $(wildcard models/*.v)) tests/emt_reset_tb.sv

check-reset: $$(RESET_SOURCES)
	@test -n '$(value SIM_FOUR_STATE)' || { echo "$@: SIM_FOUR_STATE is not set in tools/tools.mk" >&2; exit 2; }
	@test -n '$(emt_top_RTL)' || { echo "$@: the top's source list is empty" >&2; exit 2; }
	mkdir -p $(CHECKS_DIR)/reset
	$(call SIM_FOUR_STATE,emt_reset_tb,$(RESET_SOURCES)) > $(CHECKS_DIR)/reset/run.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|RESET|reset run)' $(CHECKS_DIR)/reset/run.log | head -40; \
	  test $$status -eq 0 && grep -q '^RESET PASS' $(CHECKS_DIR)/reset/run.log

# cell mix and hold buffers over the whole design, partitions expanded
check-slvt:
	$(PYTHON) checks/slvt_share.py --table checks/emt_top.table --top emt_top $(DESIGN_DEFS)

check-holdbuf:
	$(PYTHON) checks/hold_buffers.py --table checks/emt_top.table --top emt_top \
	  --lef $(TECH_LEF) $(SC_LEFS) -- $(DESIGN_DEFS)

# utilization of each routed partition
check-util: check-util-bank check-util-frontend

check-util-%:
	$(PYTHON) checks/utilization.py --table checks/emt_$*.table --def build/emt_$*/final.def \
	  --lef $(call level_lefs,emt_$*)

# channels between the partitions at the top
check-channels:
	$(PYTHON) checks/channel_widths.py --table checks/emt_top.table --def build/emt_top/final.def \
	  --lef $(TECH_LEF) $(PARTITION_LEFS)

# Clock insertion, skew and latencies, flat, from sign-off's routed netlists and slow-corner
# parasitics of each level. Each partition copy takes its level's SPEF at its instance path.
CLOCK_CORNER ?= slow
CLOCK_NETLISTS ?= $(foreach level,emt_top emt_frontend emt_bank,build/signoff/$(level)/layout/final.v)
CLOCK_SPEFS ?= build/signoff/emt_top/parasitics/$(CLOCK_CORNER).spef \
               u_frontend=build/signoff/emt_frontend/parasitics/$(CLOCK_CORNER).spef \
               $(foreach n,0 1 2 3,u_bank$(n)=build/signoff/emt_bank/parasitics/$(CLOCK_CORNER).spef)
CLOCK_LIBS = $(SS_LIBS) $(foreach m,$(emt_bank_MACROS) $(emt_frontend_MACROS),$(LIB_DIR)/$(m).lib)

check-clock:
	mkdir -p $(CHECKS_DIR)
	CHECK_TABLE=checks/emt_top.table LIB_FILES="$(CLOCK_LIBS)" NETLISTS="$(CLOCK_NETLISTS)" TOP=emt_top \
	SDC_FILES=flow/constraints/emt_top.sdc SIGNOFF_MODE=func SPEF_FILES="$(CLOCK_SPEFS)" \
	REPORT_FILE=$(CHECKS_DIR)/clock_insertion.txt \
	  $(STA) -no_init -exit checks/clock_insertion.tcl

# Every script on its own bad input: each must miss its target (exit 1) and name the miss.
# $(call expect_miss,NAME,COMMAND,PATTERNS)
define expect_miss
	@mkdir -p $(CHECKS_DIR)/bad
	@( $(2) ) > $(CHECKS_DIR)/bad/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(CHECKS_DIR)/bad/$(1).log >&2; echo "$(1): exit $$status, not 1" >&2; exit 1; fi; \
	for pattern in $(3); do \
	  grep -q -- "$$pattern" $(CHECKS_DIR)/bad/$(1).log || { cat $(CHECKS_DIR)/bad/$(1).log >&2; echo "$(1): no '$$pattern'" >&2; exit 1; }; \
	done; \
	echo "$(1): fails on its bad input, as it must"
endef

# $(call expect_pass,NAME,COMMAND)
define expect_pass
	@mkdir -p $(CHECKS_DIR)/good
	@( $(2) ) > $(CHECKS_DIR)/good/$(1).log 2>&1 || { cat $(CHECKS_DIR)/good/$(1).log >&2; echo "$(1): fails on its good input" >&2; exit 1; }; \
	echo "$(1): passes on its good input"
endef

CASES := tests/cases
CASE_LEFS = $(TECH_LEF) $(SC_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
floorplan_case = $(PYTHON) checks/floorplan_check.py --table $(CASES)/floorplan/level.table \
  --def $(CASES)/floorplan/$(1).def --lef $(CASE_LEFS) --flow $(CASES)/floorplan/flow_$(1).tcl
utilization_case = $(PYTHON) checks/utilization.py --table $(CASES)/floorplan/level.table \
  --def $(CASES)/floorplan/$(1).def --lef $(CASE_LEFS)
slvt_case = $(PYTHON) checks/slvt_share.py --table checks/emt_top.table --top mini_top $(CASES)/slvt/$(1).v
holdbuf_case = $(PYTHON) checks/hold_buffers.py --table checks/emt_top.table --top mini_hold \
  --lef $(TECH_LEF) $(SC_LEFS) -- $(CASES)/holdbuf/$(1).def
channels_case = $(PYTHON) checks/channel_widths.py --table checks/emt_top.table \
  --def $(CASES)/channels/$(1).def --lef $(TECH_LEF) $(CASES)/channels/partitions.lef
clock_case = CHECK_TABLE=$(CASES)/clock/level.table LIB_FILES="$(SS_LIBS) $(LIB_DIR)/fakeram_256x128.lib" \
  NETLISTS=$(CASES)/clock/mini.v TOP=mini_top SDC_FILES=$(CASES)/clock/mini.sdc \
  SPEF_FILES="$(CASES)/clock/top.spef u_part0=$(CASES)/clock/part.spef u_part1=$(CASES)/clock/$(1).spef" \
  REPORT_FILE=$(CHECKS_DIR)/$(2)/clock_insertion.txt $(STA) -no_init -exit checks/clock_insertion.tcl

# The reset run's bad input is the RTL with one register's reset taken out, by a patch on a copy.
RESET_COPY := $(CHECKS_DIR)/bad/reset
RESET_BAD_SOURCES = $(addprefix $(RESET_COPY)/,$(emt_top_RTL)) $(sort $(wildcard models/*.v)) tests/emt_reset_tb.sv

check-bad:
	@test -n '$(value SIM_FOUR_STATE)' || { echo "$@: SIM_FOUR_STATE is not set in tools/tools.mk" >&2; exit 2; }
	rm -rf $(RESET_COPY)
	mkdir -p $(RESET_COPY)
	cp -r rtl $(RESET_COPY)/
	patch -s -p1 -d $(RESET_COPY) < $(CASES)/reset/rob_entry_valid_no_reset.patch
	$(call expect_miss,floorplan,$(call floorplan_case,bad),'FAIL  utilization' 'FAIL  keep-out' \
	  'FAIL  pin side north' 'FAIL  pin layers' 'FAIL  pin edge' 'FAIL  scan chain 1' \
	  'FAIL  routing layer setting -signal')
	$(call expect_miss,reset,$(call SIM_FOUR_STATE,emt_reset_tb,$(RESET_BAD_SOURCES)) || exit 1,'unknown control output')
	$(call expect_miss,slvt,$(call slvt_case,bad),'FAIL  SLVT share')
	$(call expect_miss,holdbuf,$(call holdbuf_case,bad),'FAIL  hold buffer area')
	$(call expect_miss,util,$(call utilization_case,bad),'FAIL  utilization')
	$(call expect_miss,channels,$(call channels_case,bad),'FAIL  channel u_bank1 u_bank2')
	$(call expect_miss,clock,mkdir -p $(CHECKS_DIR)/bad && $(call clock_case,part_slow,bad),'FAIL  latency u_part1' \
	  'FAIL  insertion' 'FAIL  skew')

# the same scripts on the good inputs beside the bad ones
check-good:
	$(call expect_pass,floorplan,$(call floorplan_case,good))
	$(call expect_pass,slvt,$(call slvt_case,good))
	$(call expect_pass,holdbuf,$(call holdbuf_case,good))
	$(call expect_pass,util,$(call utilization_case,good))
	$(call expect_pass,channels,$(call channels_case,good))
	$(call expect_pass,clock,mkdir -p $(CHECKS_DIR)/good && $(call clock_case,part,good))
