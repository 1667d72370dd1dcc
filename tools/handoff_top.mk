# The top's views for the chip, written by laypnr from the signed-off databases: its abstract,
# one timing view a corner and the constraints of its ports in each mode.
# Included by tools/tools.mk, whose kit and partition lists it reads.

HANDOFF_DIR ?= build/handoff
TOP_HANDOFF := $(HANDOFF_DIR)/emt_top
TOP_HANDOFF_CORNERS := SS TT FF
TOP_HANDOFF_MODES := func shift
TOP_HANDOFF_THREADS := 4
STA ?= sta

# The sign-off run extracts the top once with the kit's one set of rules and writes the same
# file for every corner. The views and the chip's constraints read those files, from the folder
# that checks/checks.mk names too (included later, so its defaults are repeated here).
SIGNOFF_OUT ?= build/signoff
emt_top_OUT ?= $(SIGNOFF_OUT)/emt_top
# The layout folders of the levels, as handoff.mk names them: the base's by default, the
# changed bank and top in build/eco for release 1.2's set. The bumps are the base floorplan's,
# which a metal-only change keeps.
emt_top_LAYOUT ?= build/emt_top
emt_frontend_LAYOUT ?= build/emt_frontend
emt_bank_LAYOUT ?= build/emt_bank
TOP_HANDOFF_LAYOUT = $(emt_top_LAYOUT)/final.odb
TOP_HANDOFF_DEF = $(emt_top_LAYOUT)/final.def
TOP_HANDOFF_BUMPS := build/emt_top/bumps.txt
top_handoff_lefs = $(foreach p,$(PARTITIONS),$($(p)_LAYOUT)/views/$(p).lef)
top_handoff_libs = $(foreach p,$(PARTITIONS),$($(p)_LAYOUT)/views/$(p)_$(1).lib)

# $(call top_read_abstract,LEF,REPORT,LOG): laypnr reads the abstract after the technology LEF.
# It reads a shape on an unknown layer with a warning only, so any warning fails.
top_read_abstract = ABSTRACT=$(1) REPORT=$(2) $(LAYPNR) -threads $(TOP_HANDOFF_THREADS) -exit flow/handoff/read_abstract.tcl \
  > $(3) 2>&1 && ! grep -E '^\[(ERROR|WARNING)' $(3)

# $(call top_pin_access,LEF,FOLDER,NAME): laypnr wires a die pin to every signal pin of the
# abstract in a chip block that holds one copy of it; FOLDER/NAME.log ends in PASS or FAIL.
top_pin_access = python3 flow/handoff/pin_access_def.py $(1) --out $(2)/$(3).def > $(2)/$(3).log && \
  ABSTRACT=$(1) BLOCK_DEF=$(2)/$(3).def DRC_REPORT=$(2)/$(3)_drc.rpt NUM_CORES=$(TOP_HANDOFF_THREADS) \
  $(LAYPNR) -threads $(TOP_HANDOFF_THREADS) -exit flow/handoff/pin_access.tcl >> $(2)/$(3).log 2>&1

# the macro's abstract: laypnr writes it, the pin script closes M1 to M7 round the pins and puts
# in the supply mesh, laypnr reads it back, its pins are compared with the routed DEF, and a
# chip block is wired to every pin
$(TOP_HANDOFF)/emt_top.lef: $(TOP_HANDOFF_LAYOUT) $(TOP_HANDOFF_DEF) $(TOP_HANDOFF_BUMPS) \
                            $(call top_handoff_lefs) flow/handoff/top_abstract.tcl \
                            flow/handoff/top_abstract_pins.py flow/common/abstract_pins.py \
                            flow/handoff/read_abstract.tcl flow/handoff/abstract_pin_check.py \
                            flow/handoff/pin_access_def.py flow/handoff/pin_access.tcl
	mkdir -p $(@D)
	LAYOUT=$< ABSTRACT=$@ STRAPS=$(@D)/emt_top_straps.txt \
	SC_LEF="$(SC_LEFS)" ADDITIONAL_LEFS="$(call top_handoff_lefs)" \
	$(LAYPNR) -threads $(TOP_HANDOFF_THREADS) -exit flow/handoff/top_abstract.tcl \
	  > $(@D)/emt_top_lef.log 2>&1 || (tail -30 $(@D)/emt_top_lef.log; false)
	python3 flow/handoff/top_abstract_pins.py $@ --straps $(@D)/emt_top_straps.txt \
	  --bumps $(TOP_HANDOFF_BUMPS) >> $(@D)/emt_top_lef.log
	$(call top_read_abstract,$@,$(@D)/emt_top_lef_read.txt,$(@D)/emt_top_lef_read.log) \
	  || (tail -30 $(@D)/emt_top_lef_read.log; false)
	cat $(@D)/emt_top_lef_read.txt
	python3 flow/handoff/abstract_pin_check.py --lef $@ --def $(TOP_HANDOFF_DEF) \
	  > $(@D)/emt_top_lef_pins.txt || (cat $(@D)/emt_top_lef_pins.txt; false)
	tail -1 $(@D)/emt_top_lef_pins.txt
	$(call top_pin_access,$@,$(@D),emt_top_pin_access) || (tail -30 $(@D)/emt_top_pin_access.log; false)
	tail -1 $(@D)/emt_top_pin_access.log

# Timing views, one session a corner, with the partitions' views of that corner, for
# functional mode. The partitions' script writes them from a folder of its own for each corner,
# which links the top's database and its sign-off extraction under the names that it reads.
# laypnr times the inputs of a gate that carry one signal as switching together, where flat
# timing takes them one by one, and on the base layouts that made the view up to 14 ps
# pessimistic on a port whose path passes such a gate (an AO332x1 with B2 and B3 on one net gave
# 34.3 ps of min delay against 52.6 ps). The view is therefore written with them one by one.
TOP_HANDOFF_VIEWS := $(foreach corner,$(TOP_HANDOFF_CORNERS),$(TOP_HANDOFF)/emt_top_$(corner).lib)

$(TOP_HANDOFF_VIEWS): $(TOP_HANDOFF)/emt_top_%.lib: $(TOP_HANDOFF_LAYOUT) $(emt_top_OUT)/parasitics/%.spef \
                  $(call top_handoff_lefs) $$(call top_handoff_libs,$$*) \
                  flow/constraints/emt_top.sdc flow/common/timing_view.tcl flow/handoff/top_timing_view.tcl
	rm -rf $(@D)/view_$* && mkdir -p $(@D)/view_$*/views
	ln -s $(abspath $(TOP_HANDOFF_LAYOUT)) $(@D)/view_$*/final.odb
	ln -s $(abspath $(emt_top_OUT)/parasitics/$*.spef) $(@D)/view_$*/final.spef
	printf 'set_joint_inputs 0\nsource flow/handoff/top_timing_view.tcl\n' > $(@D)/view_$*/write_view.tcl
	LEVEL=emt_top RESULTS_DIR=$(@D)/view_$* CORNER=$* SIGNOFF_MODE=func ARRIVALS=$(@D)/emt_top_$*_arrival.txt \
	NUM_CORES=$(TOP_HANDOFF_THREADS) LIB_FILES="$(call corner_libs,$*) $(call top_handoff_libs,$*)" \
	SC_LEF="$(SC_LEFS)" ADDITIONAL_LEFS="$(call top_handoff_lefs)" \
	$(LAYPNR) -threads $(TOP_HANDOFF_THREADS) -exit $(@D)/view_$*/write_view.tcl \
	  > $(@D)/emt_top_$*.log 2>&1 || (tail -30 $(@D)/emt_top_$*.log; false)
	@! grep -E '^\[ERROR' $(@D)/emt_top_$*.log
	mv $(@D)/view_$*/views/emt_top_$*.lib $@

$(TOP_HANDOFF)/emt_top_%_arrival.txt: $(TOP_HANDOFF)/emt_top_%.lib ;
TOP_HANDOFF_VIEW_ARRIVALS := $(foreach corner,$(TOP_HANDOFF_CORNERS),$(TOP_HANDOFF)/emt_top_$(corner)_arrival.txt)

# The ports' constraints in each mode. Their budgets count from the register that flat timing
# counts from in that mode at each corner, the one nearest the mean arrival over every register
# of the copy, so the arrivals come from flat timing (handoff.mk). The view's session also names
# the register nearest the mean over the top's own registers (emt_top_CORNER_arrival.txt, as the
# top's sign-off counts), which can lie over 20 ps from the flat one on reg_clk and is not used
# here. $(call top_handoff_arrivals,MODE)
top_handoff_arrivals = $(foreach corner,$(TOP_HANDOFF_CORNERS),$(HANDOFF_DIR)/logs/flat_arrival_$(1)_$(corner).txt)
TOP_HANDOFF_SDCS := $(foreach mode,$(TOP_HANDOFF_MODES),$(TOP_HANDOFF)/emt_top_$(mode).sdc)

$(TOP_HANDOFF_SDCS): $(TOP_HANDOFF)/emt_top_%.sdc: flow/constraints/emt_top.sdc flow/handoff/top_constraints.tcl \
                 $$(call top_handoff_arrivals,$$*)
	mkdir -p $(@D)
	tclsh flow/handoff/top_constraints.tcl $* flow/constraints/emt_top.sdc $@ $(call top_handoff_arrivals,$*)

# Port slack of the view in a wrapper under the chip's constraints, at SS and FF in each mode:
# emt_top/emt_top_port_slack_CORNER_MODE.txt by port group, with each port's slack beside it in
# emt_top_port_slack_CORNER_MODE_ports.txt, which check-handoff-view (handoff.mk) compares with
# flat timing in func mode. The views are written in functional mode, so scan_en has no arcs in
# them and rst_n no hold check, in either mode.
TOP_HANDOFF_PORT_SLACK := $(foreach corner,SS FF,$(foreach mode,$(TOP_HANDOFF_MODES),$(TOP_HANDOFF)/emt_top_port_slack_$(corner)_$(mode).txt))
TOP_HANDOFF_UNTIMED := core_reset:hold scan_enable:setup scan_enable:hold
top_handoff_corner = $(word 1,$(subst _, ,$(1)))
top_handoff_mode = $(word 2,$(subst _, ,$(1)))

$(TOP_HANDOFF_PORT_SLACK): $(TOP_HANDOFF)/emt_top_port_slack_%.txt: $(TOP_HANDOFF)/emt_top_$$(call top_handoff_corner,$$*).lib \
                       $(TOP_HANDOFF)/emt_top_$$(call top_handoff_mode,$$*).sdc flow/handoff/view_wrapper.py \
                       flow/handoff/port_slack.tcl flow/handoff/sta_load.tcl
	python3 flow/handoff/view_wrapper.py $< --cell emt_top --module emt_top_wrapper --out $(@D)/emt_top_wrapper_$*.v
	SIGNOFF_MODE=$(call top_handoff_mode,$*) TOP=emt_top_wrapper REPORT_FILE=$@ PORT_FILE=$(basename $@)_ports.txt \
	THREADS=$(TOP_HANDOFF_THREADS) UNTIMED="$(TOP_HANDOFF_UNTIMED)" \
	LIB_FILES="$(call corner_libs,$(call top_handoff_corner,$*)) $<" NETLISTS=$(@D)/emt_top_wrapper_$*.v \
	SDC_FILES=$(TOP_HANDOFF)/emt_top_$(call top_handoff_mode,$*).sdc \
	  $(STA) -no_init -exit flow/handoff/port_slack.tcl > $(basename $@).log 2>&1 || (cat $(basename $@).log; false)
	tail -1 $(basename $@).log

# The pin comparison on an abstract with one pin taken out, the router's reading of one with
# pins on a layer that the kit lacks, the wiring of a chip block to one without pockets, and the
# port slack on constraints whose lookup budget leaves the macro too little: each must fail and
# name the fault.
TOP_HANDOFF_BAD := $(TOP_HANDOFF)/bad

$(TOP_HANDOFF_BAD)/pin_access.txt: $(TOP_HANDOFF)/emt_top.lef flow/handoff/pin_access_def.py flow/handoff/pin_access.tcl
	mkdir -p $(@D)
	python3 -c "import re, sys; sys.stdout.write(re.sub(r'(LAYER M[1-7] DESIGNRULEWIDTH \S+ ;\n)(\s+RECT [^\n]*\n)+', \
	  lambda layer: layer.group(1) + '      RECT -0.03 -0.03 436.89 218.46 ;\n', open(sys.argv[1]).read()))" \
	  $< > $(@D)/emt_top_closed.lef
	test $$(sed -n '/^  OBS/,/^  END/p' $(@D)/emt_top_closed.lef | grep -c RECT) -eq 13
	! ( $(call top_pin_access,$(@D)/emt_top_closed.lef,$(@D),emt_top_closed_pin_access) )
	tail -1 $(@D)/emt_top_closed_pin_access.log
	grep 'FAIL  pin access: .* [1-9][0-9]* violations' $(@D)/emt_top_closed_pin_access.log > $@

$(TOP_HANDOFF_BAD)/abstract_read.txt: $(TOP_HANDOFF)/emt_top.lef flow/handoff/read_abstract.tcl
	mkdir -p $(@D)
	sed 's/^      LAYER M6 ;$$/      LAYER M10 ;/' $< > $(@D)/emt_top_m10.lef
	grep -q 'LAYER M10' $(@D)/emt_top_m10.lef
	! ( $(call top_read_abstract,$(@D)/emt_top_m10.lef,$(@D)/abstract_read_report.txt,$@.tmp) )
	grep -q 'undefined layer (M10)' $@.tmp
	mv $@.tmp $@

$(TOP_HANDOFF_BAD)/abstract_pins.txt: $(TOP_HANDOFF)/emt_top.lef $(TOP_HANDOFF_DEF) flow/handoff/abstract_pin_check.py
	mkdir -p $(@D)
	sed '/^  PIN lkp1_tag\[3\]$$/,/^  END lkp1_tag\[3\]$$/d' $< > $(@D)/emt_top_no_pin.lef
	@! grep -q 'PIN lkp1_tag\[3\]' $(@D)/emt_top_no_pin.lef
	python3 flow/handoff/abstract_pin_check.py --lef $(@D)/emt_top_no_pin.lef --def $(TOP_HANDOFF_DEF) \
	  > $@.tmp; status=$$?; cat $@.tmp; test $$status -eq 1
	grep -q 'FAIL  signal pins of the DEF in the abstract: 391 of 392, missing lkp1_tag\[3\]' $@.tmp
	mv $@.tmp $@

$(TOP_HANDOFF_BAD)/port_slack.txt: $(TOP_HANDOFF)/emt_top_SS.lib $(TOP_HANDOFF)/emt_top_func.sdc \
                               flow/handoff/view_wrapper.py flow/handoff/port_slack.tcl flow/handoff/sta_load.tcl
	mkdir -p $(@D)
	sed 's/{425 + /{900 + /' $(TOP_HANDOFF)/emt_top_func.sdc > $(@D)/emt_top_func_late_lookups.sdc
	grep -q '{900 + ' $(@D)/emt_top_func_late_lookups.sdc
	python3 flow/handoff/view_wrapper.py $< --cell emt_top --module emt_top_wrapper --out $(@D)/emt_top_wrapper.v
	SIGNOFF_MODE=func TOP=emt_top_wrapper REPORT_FILE=$@.tmp THREADS=$(TOP_HANDOFF_THREADS) \
	UNTIMED="$(TOP_HANDOFF_UNTIMED)" \
	LIB_FILES="$(call corner_libs,SS) $<" NETLISTS=$(@D)/emt_top_wrapper.v \
	SDC_FILES=$(@D)/emt_top_func_late_lookups.sdc \
	  $(STA) -no_init -exit flow/handoff/port_slack.tcl > $(@D)/port_slack.log 2>&1; \
	  status=$$?; cat $(@D)/port_slack.log; test $$status -eq 1
	grep -q '^lookups_in .* -[0-9.]* ' $@.tmp
	grep -q 'port slack emt_top_wrapper func: FAIL' $(@D)/port_slack.log
	mv $@.tmp $@

# Port slack at SS under constraints that count from the register nearest the mean over the
# top's own registers, as the set did before its views and flat timing shared one reference.
# check-handoff-bad (handoff.mk) compares it with flat timing, which must fail on the references.
$(TOP_HANDOFF_BAD)/own_reference_ports.txt: $(TOP_HANDOFF)/emt_top_SS.lib $(TOP_HANDOFF_VIEW_ARRIVALS) \
                                            flow/constraints/emt_top.sdc flow/handoff/top_constraints.tcl flow/handoff/view_wrapper.py \
                                            flow/handoff/port_slack.tcl flow/handoff/sta_load.tcl
	mkdir -p $(@D)
	tclsh flow/handoff/top_constraints.tcl func flow/constraints/emt_top.sdc $(@D)/emt_top_func_own_reference.sdc \
	  $(TOP_HANDOFF_VIEW_ARRIVALS)
	python3 flow/handoff/view_wrapper.py $< --cell emt_top --module emt_top_wrapper --out $(@D)/emt_top_wrapper.v
	SIGNOFF_MODE=func TOP=emt_top_wrapper REPORT_FILE=$(@D)/own_reference.txt PORT_FILE=$@.tmp \
	THREADS=$(TOP_HANDOFF_THREADS) UNTIMED="$(TOP_HANDOFF_UNTIMED)" \
	LIB_FILES="$(call corner_libs,SS) $<" NETLISTS=$(@D)/emt_top_wrapper.v \
	SDC_FILES=$(@D)/emt_top_func_own_reference.sdc \
	  $(STA) -no_init -exit flow/handoff/port_slack.tcl > $(@D)/own_reference.log 2>&1 || (cat $(@D)/own_reference.log; false)
	mv $@.tmp $@

# The runs on bad inputs, made again on every call, for make check-handoff-bad. The delivered
# abstract, view and constraints are taken as they stand (make -o), so that a check never
# remakes them or the layout behind them.
TOP_HANDOFF_BAD_CASES := $(addprefix $(TOP_HANDOFF_BAD)/,abstract_pins.txt abstract_read.txt pin_access.txt port_slack.txt)
TOP_HANDOFF_BAD_INPUTS := $(TOP_HANDOFF)/emt_top.lef $(TOP_HANDOFF)/emt_top_SS.lib $(TOP_HANDOFF)/emt_top_func.sdc \
                          $(TOP_HANDOFF_DEF)

.PHONY: check-handoff-top-bad
check-handoff-top-bad:
	@for file in $(TOP_HANDOFF_BAD_INPUTS); do test -f $$file || { echo "$@: $$file is missing" >&2; exit 2; }; done
	rm -f $(TOP_HANDOFF_BAD_CASES)
	$(MAKE) --no-print-directory $(addprefix -o ,$(TOP_HANDOFF_BAD_INPUTS)) $(TOP_HANDOFF_BAD_CASES)
