# Hand-off set for chip integration, from the signed-off databases and the sign-off runs' outputs.
# Included by the Makefile after checks/checks.mk, whose sign-off folders and library lists it reads.

.PHONY: handoff-manifest handoff-sources-check check-handoff check-handoff-manifest check-handoff-flat \
        check-handoff-view check-handoff-bad check-handoff-good

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_FLAT := $(HANDOFF_DIR)/flat
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_THREADS ?= 4
HANDOFF_SET_MODES := func shift
HANDOFF_SET_CORNERS := SS FF

# The top's own views come from tools/handoff_top.mk, which tools/tools.mk includes. Until that
# file is there, the rest of the set is still built and listed, and make handoff fails on the
# views it lacks. The other files in emt_top/ are that file's logs and reports.
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_DIR)/emt_top/,emt_top.lef emt_top_SS.lib emt_top_TT.lib emt_top_FF.lib \
                       emt_top_func.sdc emt_top_shift.sdc)
ifneq ($(wildcard tools/handoff_top.mk),)
HANDOFF_TOP_BUILT := $(HANDOFF_TOP_VIEWS)
endif

# Signed-off databases are copied as they stand and never made from here, because a rule that
# rebuilt one would hand off a layout that no sign-off run has judged. Each copy must match the
# checksum that its sign-off run recorded.
HANDOFF_REPORTS = $(foreach level,emt_top emt_frontend emt_bank,$($(level)_OUT)/report.json)

# The layout folder of each level, which holds its final database and GDS (and a partition's
# views), and the make targets that build them. tools/handoff_top.mk, included earlier, repeats
# the defaults.
emt_top_LAYOUT ?= build/emt_top
emt_frontend_LAYOUT ?= build/emt_frontend
emt_bank_LAYOUT ?= build/emt_bank
emt_top_MAKE_GDS ?= gds-top
emt_frontend_MAKE_GDS ?= gds-frontend
emt_bank_MAKE_GDS ?= gds-bank
emt_frontend_MAKE_VIEWS ?= views
emt_bank_MAKE_VIEWS ?= views
# the sign-off configuration of each level's run, named in the MANIFEST
emt_top_CONFIG ?= signoff/emt_top.toml
emt_frontend_CONFIG ?= signoff/emt_frontend.toml
emt_bank_CONFIG ?= signoff/emt_bank.toml

# $(call signed_off,DESTINATION,SOURCE,TARGET)
signed_off = --copy $(1) $(2) 'make $(3)'
# $(call signoff_output,DESTINATION,LEVEL,FILE)
signoff_output = --copy $(1) $($(2)_OUT)/$(3) 'signoff run $($(2)_CONFIG) --out $($(2)_OUT)'

# $(call partition_files,PARTITION)
partition_files = \
  $(call signed_off,$(1)/$(1).gds,$($(1)_LAYOUT)/final.gds,$($(1)_MAKE_GDS)) \
  $(call signed_off,$(1)/$(1).lef,$($(1)_LAYOUT)/views/$(1).lef,$($(1)_MAKE_VIEWS)) \
  $(foreach corner,$(VIEW_CORNERS),$(call signed_off,$(1)/$(1)_$(corner).lib,$($(1)_LAYOUT)/views/$(1)_$(corner).lib,$($(1)_MAKE_VIEWS))) \
  $(call signoff_output,$(1)/$(1).v,$(1),layout/final.v) \
  $(foreach corner,$(HANDOFF_SET_CORNERS),$(call signoff_output,$(1)/$(1)_$(corner).spef,$(1),parasitics/$(corner).spef))

HANDOFF_COPIES = \
  $(call signed_off,emt_top/emt_top.gds,$(emt_top_LAYOUT)/final.gds,$(emt_top_MAKE_GDS)) \
  $(foreach p,$(PARTITIONS),$(call partition_files,$(p))) \
  $(foreach corner,$(HANDOFF_SET_CORNERS),$(call signoff_output,flat/emt_top_$(corner).spef,emt_top,parasitics/$(corner).spef))

# The sign-off and layout folders in use, rewritten only when they change, so that a set made from other
# runs' outputs (a release run's --out folders, say) is made again whole.
HANDOFF_SOURCES := $(HANDOFF_LOGS)/sources.txt

$(HANDOFF_SOURCES): handoff-sources-check
	@mkdir -p $(@D)
	@echo '$(foreach level,emt_top emt_frontend emt_bank,$($(level)_OUT) $($(level)_LAYOUT))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# no file and no recipe, so the list above is looked at in every run
handoff-sources-check:

# extracted wires of every level at a corner: $(call handoff_spefs,CORNER)
handoff_spefs = $(foreach level,emt_top emt_frontend emt_bank,$($(level)_OUT)/parasitics/$(1).spef)

# files written here
HANDOFF_FLAT_SDCS := $(foreach mode,$(HANDOFF_SET_MODES),$(foreach corner,$(HANDOFF_SET_CORNERS),$(HANDOFF_FLAT)/emt_top_$(mode)_$(corner).sdc))
HANDOFF_BUDGETS := $(foreach p,$(PARTITIONS),$(HANDOFF_DIR)/$(p)/$(p)_budget.toml)
HANDOFF_MADE := $(HANDOFF_FLAT)/emt_top_flat.v $(HANDOFF_FLAT_SDCS) $(HANDOFF_FLAT)/load_flat.tcl \
                $(HANDOFF_BUDGETS) $(HANDOFF_DIR)/clock_table.txt $(HANDOFF_DIR)/README

handoff-manifest: $(HANDOFF_TOP_BUILT) $(HANDOFF_MADE) flow/handoff/manifest.py flow/handoff/handoff_io.py
	$(PYTHON) flow/handoff/manifest.py write --set $(HANDOFF_DIR) --commit $(HANDOFF_COMMIT) \
	  --reports $(HANDOFF_REPORTS) $(HANDOFF_COPIES) \
	  $(foreach file,$(HANDOFF_MADE),--made $(patsubst $(HANDOFF_DIR)/%,%,$(file)) 'make handoff') \
	  $(foreach file,$(HANDOFF_TOP_VIEWS),--made $(patsubst $(HANDOFF_DIR)/%,%,$(file)) 'make $(file) (tools/handoff_top.mk)') \
	  --require $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_TOP_VIEWS)) --foreign emt_top

# flat netlist, each module once
$(HANDOFF_FLAT)/emt_top_flat.v: $(LEVEL_NETLISTS) $(HANDOFF_SOURCES) flow/handoff/flat_netlist.py flow/handoff/handoff_io.py
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(PYTHON) flow/handoff/flat_netlist.py --top emt_top --lib $(call corner_libs,SS) $(MACRO_LIBS) \
	  --out $@ $(LEVEL_NETLISTS) > $(HANDOFF_LOGS)/flat_netlist.log 2>&1 || { cat $(HANDOFF_LOGS)/flat_netlist.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/flat_netlist.log

# Flat constraints of a mode at a corner, as check-flat reads them, written by the timer. The
# port budgets count from the register clock pin nearest the mean arrival, which differs between
# the modes and corners. The same run writes that register's arrival for each clock, from which
# the top's own constraints for the chip count (tools/handoff_top.mk), so that the top's views
# and flat timing count every port from one register. It runs at every corner of the top's
# views, and the constraints at TT stay in the logs, since the set has no flat TT run.
flat_sdc_mode = $(word 1,$(subst _, ,$*))
flat_sdc_corner = $(word 2,$(subst _, ,$*))
HANDOFF_ARRIVALS := $(foreach mode,$(HANDOFF_SET_MODES),$(foreach corner,$(TOP_HANDOFF_CORNERS),\
                      $(HANDOFF_LOGS)/flat_arrival_$(mode)_$(corner).txt))

$(HANDOFF_ARRIVALS): $(HANDOFF_LOGS)/flat_arrival_%.txt: $(LEVEL_NETLISTS) $$(call handoff_spefs,$$(flat_sdc_corner)) \
                     $(HANDOFF_SOURCES) flow/constraints/emt_top.sdc flow/handoff/write_constraints.tcl flow/handoff/sta_load.tcl
	mkdir -p $(@D)
	CORNER=$(flat_sdc_corner) SIGNOFF_MODE=$(flat_sdc_mode) TOP=emt_top CLOCK_TREE_BUILT=1 \
	TYPICAL_CELLS="$(FLAT_TYPICAL_CELLS)" TYPICAL_DERATE="$(FLAT_TYPICAL_DERATE)" \
	LIB_FILES="$(call corner_libs,$(flat_sdc_corner)) $(MACRO_LIBS)" NETLISTS="$(LEVEL_NETLISTS)" \
	SPEF_FILES="$(call level_spefs,$(flat_sdc_corner))" SDC_FILES=flow/constraints/emt_top.sdc \
	THREADS=$(HANDOFF_THREADS) OUT_FILE=$(@D)/emt_top_$*.sdc ARRIVAL_FILE=$@.tmp \
	  $(STA) -no_init -exit flow/handoff/write_constraints.tcl > $(@D)/emt_top_$*.sdc.log 2>&1 \
	  || { tail -5 $(@D)/emt_top_$*.sdc.log; exit 1; }
	mv $@.tmp $@
	cat $@

$(HANDOFF_FLAT)/emt_top_%.sdc: $(HANDOFF_LOGS)/flat_arrival_%.txt
	mkdir -p $(@D)
	cp $(HANDOFF_LOGS)/emt_top_$*.sdc $@

$(HANDOFF_FLAT)/load_flat.tcl: flow/handoff/load_flat.tcl
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/README: flow/handoff/README.txt
	mkdir -p $(@D)
	cp $< $@

# Port budgets of a partition, from its constraints as read before the clock tree, where the
# clock stands at its latency budget: build/handoff/logs/emt_bank_func_budget.sdc and so on.
budget_level = $(patsubst %_$(lastword $(subst _, ,$*)),%,$*)

$(HANDOFF_LOGS)/%_budget.sdc: $$($$(budget_level)_OUT)/layout/final.v $(HANDOFF_SOURCES) \
                              flow/constraints/$$(budget_level).sdc flow/handoff/write_constraints.tcl flow/handoff/sta_load.tcl
	mkdir -p $(@D)
	SIGNOFF_MODE=$(lastword $(subst _, ,$*)) TOP=$(budget_level) CLOCK_TREE_BUILT=0 \
	LIB_FILES="$(SS_LIBS) $(foreach m,$($(budget_level)_MACROS),$(LIB_DIR)/$(m).lib)" NETLISTS=$< \
	SDC_FILES=flow/constraints/$(budget_level).sdc THREADS=$(HANDOFF_THREADS) OUT_FILE=$@ \
	  $(STA) -no_init -exit flow/handoff/write_constraints.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(HANDOFF_BUDGETS): $(HANDOFF_DIR)/%_budget.toml: $$(foreach mode,$$(HANDOFF_SET_MODES),$$(HANDOFF_LOGS)/$$(notdir $$*)_$$(mode)_budget.sdc) \
                    flow/handoff/budget.py flow/handoff/handoff_io.py checks/emt_top.table signoff/$$(notdir $$*).limits.toml
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/budget.py --partition $(notdir $*) --table checks/emt_top.table \
	  --limits signoff/$(notdir $*).limits.toml --source flow/constraints/$(notdir $*).sdc --commit $(HANDOFF_COMMIT) \
	  $(foreach mode,$(HANDOFF_SET_MODES),--mode $(mode) $(HANDOFF_LOGS)/$(notdir $*)_$(mode)_budget.sdc) --out $@

# Per-instance insertion and skew: check-clock on the sign-off outputs named by SIGNOFF_OUT
$(HANDOFF_DIR)/clock_table.txt: $(LEVEL_NETLISTS) $(call handoff_spefs,$(CLOCK_CORNER)) $(HANDOFF_SOURCES) \
                                checks/clock_insertion.tcl checks/emt_top.table
	mkdir -p $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory check-clock CHECKS_DIR=$(HANDOFF_LOGS) > $(HANDOFF_LOGS)/check-clock.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/check-clock.log; exit 1; }
	{ echo "# Per-instance clock insertion and skew at $(CLOCK_CORNER) with the 5% late derate, in ps from the top's clk pin."; \
	  echo "# Made by make check-clock (checks/clock_insertion.tcl) at commit $(HANDOFF_COMMIT) on"; \
	  echo "# $(emt_top_OUT), $(emt_frontend_OUT) and $(emt_bank_OUT)."; \
	  cat $(HANDOFF_LOGS)/clock_insertion.txt; \
	  grep -E '^(PASS|FAIL)  ' $(HANDOFF_LOGS)/check-clock.log | sed 's/^/# /'; } > $@

# Checks of the set as delivered: its MANIFEST, flat timing of its netlist, constraints and SPEF
# against check-flat's report, the top's timing views against flat timing, and the router
# reading every LEF (tools/handoff.mk). check-flat must have run on the same sign-off outputs.
include tools/handoff.mk

HANDOFF_FLAT_REFERENCE ?= $(FLAT_DIR)
HANDOFF_REQUIRED = $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_TOP_VIEWS))

check-handoff:
	@status=0; for check in check-handoff-manifest check-handoff-flat check-handoff-view check-handoff-lef; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

check-handoff-manifest:
	$(PYTHON) flow/handoff/manifest.py verify --set $(HANDOFF_DIR) --require $(HANDOFF_REQUIRED) --foreign emt_top

# check-handoff-flat-SS-func, -SS-shift, -FF-func and -FF-shift
check-handoff-flat:
	@status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory check-handoff-flat-$$run || status=1; done; exit $$status

# $(call handoff_flat_run,RUN,SET,LIBRARIES,FIGURES)
handoff_flat_run = MODE=$(call flat_mode,$(1)) CORNER=$(call flat_corner,$(1)) HANDOFF_DIR=$(2) LIB_FILES="$(3)" \
  THREADS=$(HANDOFF_THREADS) FIGURE_FILE=$(4) $(STA) -no_init -exit flow/handoff/flat_agree.tcl

check-handoff-flat-%:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "flat timing of the hand-off set at $(call flat_corner,$*) in $(call flat_mode,$*) mode, log in $(HANDOFF_LOGS)/flat_$*.log"
	@start=$$(date +%s); \
	$(call handoff_flat_run,$*,$(HANDOFF_DIR),$(call corner_libs,$(call flat_corner,$*)) $(MACRO_LIBS),$(HANDOFF_LOGS)/flat_$*.txt) \
	  > $(HANDOFF_LOGS)/flat_$*.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/flat_$*.log; exit 2; }; \
	echo "run $$(( $$(date +%s) - start )) s"
	$(PYTHON) flow/handoff/compare.py flat --figures $(HANDOFF_LOGS)/flat_$*.txt \
	  --reference $(HANDOFF_FLAT_REFERENCE)/$*.txt --label $*

# The top's SS and FF views in a wrapper under the chip's constraints (the port slacks of
# tools/handoff_top.mk) against the slack at every port of the delivered flat set, in func mode:
# check-handoff-view-SS and -FF, reported in build/handoff/logs/view_CORNER-func.txt. Both sides
# count a clock's ports from the same register at each corner, which the check confirms, so a
# difference is the view's own. Every difference is listed, and a port whose slack in the view
# lies more than the tolerance from flat, either way, fails. On the base layouts every port but
# four lay within 4.7 ps of flat (runs/handoff.rst), so that a port whose slack in the view moves
# by 10 ps, either way, lies beyond a tolerance of 5 ps.
HANDOFF_VIEW_TOLERANCE ?= 5

# The shift-mode port slacks run too, where they only show that no port fails. A port slack run
# that fails (a negative slack) fails the check, and the comparisons still run. The delivered
# views and constraints are taken as they stand (make -o), so that the check never remakes a
# view, nor the layout behind it. The port slacks are run again every time, since make -o would
# also keep those of an earlier view.
HANDOFF_VIEW_INPUTS := $(foreach corner,SS FF,$(TOP_HANDOFF)/emt_top_$(corner).lib) \
                       $(foreach mode,$(TOP_HANDOFF_MODES),$(TOP_HANDOFF)/emt_top_$(mode).sdc)

check-handoff-view:
	@for file in $(HANDOFF_VIEW_INPUTS); do test -f $$file || { echo "$@: $$file is missing" >&2; exit 2; }; done
	@rm -f $(TOP_HANDOFF_PORT_SLACK)
	@status=0; $(MAKE) --no-print-directory -k $(addprefix -o ,$(HANDOFF_VIEW_INPUTS)) $(TOP_HANDOFF_PORT_SLACK) || status=1; \
	for corner in SS FF; do $(MAKE) --no-print-directory check-handoff-view-$$corner || status=1; done; exit $$status

check-handoff-view-%:
	@test $(HANDOFF_LOGS)/flat_$*-func.txt -nt $(HANDOFF_DIR)/MANIFEST || \
	  { echo "$@: $(HANDOFF_LOGS)/flat_$*-func.txt is missing or older than the set; run make check-handoff-flat-$*-func" >&2; exit 2; }
	$(PYTHON) flow/handoff/compare.py view --flat $(HANDOFF_LOGS)/flat_$*-func.txt \
	  --view $(TOP_HANDOFF)/emt_top_port_slack_$*_func_ports.txt --sdc $(TOP_HANDOFF)/emt_top_func.sdc \
	  --untimed $(TOP_HANDOFF_UNTIMED) --tolerance $(HANDOFF_VIEW_TOLERANCE) --corner $* --label $*-func \
	  --out $(HANDOFF_LOGS)/view_$*-func.txt

# Every hand-off script on its bad input, which it must fail, and on a good one. The logs go to
# build/handoff/logs/bad and good.
HANDOFF_CASES := $(CASES)/handoff
check-handoff-bad check-handoff-good: CHECKS_DIR := $(HANDOFF_LOGS)

handoff_netlist_case = $(PYTHON) flow/handoff/flat_netlist.py --top case_top \
  --lib $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz --out $(HANDOFF_LOGS)/$(1)/flat_$(2).v \
  $(addprefix $(HANDOFF_CASES)/netlist/,$(3))
handoff_budget_case = $(PYTHON) flow/handoff/budget.py --partition emt_bank --table checks/emt_top.table \
  --limits signoff/emt_bank.limits.toml --source flow/constraints/emt_bank.sdc --commit case \
  --mode func $(HANDOFF_CASES)/budget/$(2).sdc --mode shift $(HANDOFF_CASES)/budget/shift.sdc \
  --out $(HANDOFF_LOGS)/$(1)/budget.toml
handoff_write_case = rm -rf $(HANDOFF_LOGS)/$(1)/set && $(PYTHON) flow/handoff/manifest.py write \
  --set $(HANDOFF_LOGS)/$(1)/set --commit case --reports $(HANDOFF_CASES)/manifest/$(2)/report.json \
  --copy part/layout.txt $(HANDOFF_CASES)/manifest/layout.txt 'make case' \
  --copy part/netlist.txt $(HANDOFF_CASES)/manifest/$(2)/netlist.txt 'signoff run case'
handoff_compare_case = $(PYTHON) flow/handoff/compare.py flat --figures $(HANDOFF_CASES)/compare/$(1).txt \
  --reference $(HANDOFF_CASES)/compare/reference.txt --label case
handoff_view_case = $(PYTHON) flow/handoff/compare.py view --flat $(HANDOFF_CASES)/compare/ports_flat.txt \
  --view $(HANDOFF_CASES)/compare/view_$(1).txt --sdc $(HANDOFF_CASES)/compare/ports.sdc \
  --untimed scan_enable:setup scan_enable:hold --tolerance $(HANDOFF_VIEW_TOLERANCE) --label case

# The delivered view's port slacks with one port moved by 10 ps, on the port where that move
# stays nearest flat timing, up and down at each corner: each must fail and name that port.
# $(call handoff_view_moved,CORNER,PS,NAME)
handoff_view_moved = $(PYTHON) flow/handoff/shift_view.py --flat $(HANDOFF_LOGS)/flat_$(1)-func.txt \
  --view $(TOP_HANDOFF)/emt_top_port_slack_$(1)_func_ports.txt --by $(2) --tolerance $(HANDOFF_VIEW_TOLERANCE) \
  --out $(HANDOFF_LOGS)/bad/$(3)_ports.txt --port-out $(HANDOFF_LOGS)/bad/$(3)_port.txt && \
  $(PYTHON) flow/handoff/compare.py view --flat $(HANDOFF_LOGS)/flat_$(1)-func.txt \
  --view $(HANDOFF_LOGS)/bad/$(3)_ports.txt --sdc $(TOP_HANDOFF)/emt_top_func.sdc \
  --untimed $(TOP_HANDOFF_UNTIMED) --tolerance $(HANDOFF_VIEW_TOLERANCE) --corner $(1) --label $(3)
# $(call handoff_moved_named,NAME)
handoff_moved_named = port=$$(cat $(HANDOFF_LOGS)/bad/$(1)_port.txt) && \
  grep -q -F "FAIL  port $$port: " $(CHECKS_DIR)/bad/handoff-$(1).log || \
  { echo "handoff-$(1): the moved port is not the one named" >&2; exit 1; }
HANDOFF_VIEW_BAD_INPUTS := $(foreach corner,SS FF,$(HANDOFF_LOGS)/flat_$(corner)-func.txt \
                             $(TOP_HANDOFF)/emt_top_port_slack_$(corner)_func_ports.txt) $(TOP_HANDOFF)/emt_top_func.sdc

# The loader's bad input is a set without its SPEF files, beside the delivered flat netlist.
check-handoff-bad: $(HANDOFF_FLAT)/emt_top_flat.v check-handoff-lef-bad check-handoff-top-bad check-handoff-view-bad
	@mkdir -p $(HANDOFF_LOGS)/bad
	$(call expect_miss,handoff-netlist-missing,$(call handoff_netlist_case,bad,missing,top.v), \
	  'FAIL  missing module: case_part')
	$(call expect_miss,handoff-netlist-clash,$(call handoff_netlist_case,bad,clash,top.v part.v part_other.v), \
	  'FAIL  clash: module case_part in .*part_other.v differs')
	$(call expect_miss,handoff-manifest,$(PYTHON) flow/handoff/manifest.py verify --set $(HANDOFF_CASES)/manifest/bad \
	  --require part/abstract.txt,'FAIL  checksum: part/layout.txt' 'FAIL  unlisted: notes.txt' \
	  'FAIL  missing: part/abstract.txt')
	$(call expect_miss,handoff-write,$(call handoff_write_case,bad,run_failed),'FAIL  run .*run_failed: verdict FAIL' \
	  'FAIL  changed since sign-off: .*layout.txt')
	$(call expect_miss,handoff-budget,$(call handoff_budget_case,bad,func_latency), \
	  'FAIL  latency: .* puts clk at 270.0 ps')
	$(call expect_miss,handoff-compare,$(call handoff_compare_case,figures_bad),'setup  worst .* DIFFERS' \
	  'hold   worst .* DIFFERS' 'flat case: FAIL. 2 figures differ')
	$(call expect_miss,handoff-view,$(call handoff_view_case,bad),'FAIL  port reg_ack: in no group' \
	  'FAIL  port res0_hit: no hold slack through the view' \
	  'FAIL  port lkp0_valid: setup +30.0 ps optimistic' 'timing view case: FAIL. 3 ports. faults: 3')
	$(call expect_stop,handoff-view-line,$(call handoff_view_case,unparsed),'ERROR  .*view_unparsed.txt: line not understood')
	$(call expect_stop,handoff-flat-load,rm -rf $(HANDOFF_LOGS)/bad/set && mkdir -p $(HANDOFF_LOGS)/bad/set/flat && \
	  cp flow/handoff/load_flat.tcl $(HANDOFF_LOGS)/bad/set/flat/ && \
	  ln -s $(abspath $(HANDOFF_FLAT)/emt_top_flat.v) $(HANDOFF_LOGS)/bad/set/flat/ && \
	  $(call handoff_flat_run,SS-func,$(HANDOFF_LOGS)/bad/set,$(SS_LIBS) $(MACRO_LIBS),$(HANDOFF_LOGS)/bad/flat.txt), \
	  'ERROR  load_flat.tcl: .*emt_top_SS.spef')

# The view against flat timing on bad inputs made from the delivered set: constraints that count
# from the top's own registers, and the view's slack moved by 10 ps on one port. The flat runs
# of check-handoff-flat must be there.
.PHONY: check-handoff-view-bad
check-handoff-view-bad: CHECKS_DIR := $(HANDOFF_LOGS)
check-handoff-view-bad:
	@for file in $(HANDOFF_VIEW_BAD_INPUTS); do test -f $$file || \
	  { echo "$@: $$file is missing; run make check-handoff-flat and check-handoff-view first" >&2; exit 2; }; done
	@mkdir -p $(HANDOFF_LOGS)/bad
	rm -f $(TOP_HANDOFF_BAD)/own_reference_ports.txt
	$(MAKE) --no-print-directory $(addprefix -o ,$(TOP_HANDOFF)/emt_top_SS.lib $(TOP_HANDOFF_VIEW_ARRIVALS)) \
	  $(TOP_HANDOFF_BAD)/own_reference_ports.txt
	$(call expect_miss,handoff-view-own-reference,$(PYTHON) flow/handoff/compare.py view \
	  --flat $(HANDOFF_LOGS)/flat_SS-func.txt --view $(TOP_HANDOFF_BAD)/own_reference_ports.txt \
	  --sdc $(TOP_HANDOFF_BAD)/emt_top_func_own_reference.sdc --untimed $(TOP_HANDOFF_UNTIMED) \
	  --tolerance $(HANDOFF_VIEW_TOLERANCE) --corner SS --label own-reference --out $(HANDOFF_LOGS)/bad/view_own_reference.txt, \
	  'FAIL  reference of clk: the view.s constraints count from' 'FAIL  reference of reg_clk: the view.s constraints count from')
	$(call expect_miss,handoff-view-SS-up,$(call handoff_view_moved,SS,10,view-SS-up),'timing view view-SS-up: FAIL')
	@$(call handoff_moved_named,view-SS-up)
	$(call expect_miss,handoff-view-SS-down,$(call handoff_view_moved,SS,-10,view-SS-down),'timing view view-SS-down: FAIL')
	@$(call handoff_moved_named,view-SS-down)
	$(call expect_miss,handoff-view-FF-up,$(call handoff_view_moved,FF,10,view-FF-up),'timing view view-FF-up: FAIL')
	@$(call handoff_moved_named,view-FF-up)
	$(call expect_miss,handoff-view-FF-down,$(call handoff_view_moved,FF,-10,view-FF-down),'timing view view-FF-down: FAIL')
	@$(call handoff_moved_named,view-FF-down)

check-handoff-good:
	@mkdir -p $(HANDOFF_LOGS)/good
	$(call expect_pass,handoff-netlist,$(call handoff_netlist_case,good,good,top.v part.v part_copy.v))
	$(call expect_pass,handoff-manifest,$(PYTHON) flow/handoff/manifest.py verify --set $(HANDOFF_CASES)/manifest/good \
	  --require part/abstract.txt)
	$(call expect_pass,handoff-write,$(call handoff_write_case,good,run))
	$(call expect_pass,handoff-budget,$(call handoff_budget_case,good,func))
	$(call expect_pass,handoff-compare,$(call handoff_compare_case,figures))
	$(call expect_pass,handoff-view,$(call handoff_view_case,good))
