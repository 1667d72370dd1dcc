# Synthesis with gatesyn and layout with laypnr, level by level

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
# The layouts are built with eight threads: the placer and the router repeat their results
# exactly only at the thread count that they were run with.
NUM_CORES ?= 8
export NUM_CORES

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
VT_TAGS := R L SL
CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
               OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
corner_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(subst _SS_,_$(1)_,$(CELL_GROUPS)))))
SS_LIBS := $(call corner_libs,SS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export PLATFORM_DIR TECH_LEF

# hooks that the layout scripts source, for settings of laypnr's own
export PRE_REPAIR_TIMING_TCL := tools/pre_repair_timing.tcl
export POST_PLACE_TCL := tools/post_place.tcl

# A placement run stops at any dropped or guessed input (an SDC name that matches nothing, a
# missing master) and its record fails on the checks that tools/post_place.tcl names.
PLACE_RUN_FLAGS ?= --no-guess --run-record $(@D)/place_record.json

# macros of each level
emt_bank_MACROS := fakeram_256x128 fakeram7_256x34 fakeram7_256x32
emt_frontend_MACROS := fakeregfile_64x64
emt_top_MACROS :=
emt_top_BLACKBOXES := emt_frontend emt_bank

# Bank 3's read-back input is tied off by design, which the timer notes on the bank's view.
emt_top_PLACE_ALLOW := STA-3793

# partitions as the top sees them, from their routed layouts, and the placed bank's pins, to
# which the front-end lines up its own
PARTITIONS := emt_bank emt_frontend
VIEW_CORNERS := SS TT FF
partition_lefs = $(foreach p,$(1),build/$(p)/views/$(p).lef)
partition_libs = $(foreach p,$(1),build/$(p)/views/$(p)_$(2).lib)
partition_pins = $(foreach p,$(1),build/$(p)/pins/$(p).lef)

# sources of each level, the package first
RTL_PKGS := rtl/common/emt_pkg.sv $(filter-out rtl/common/emt_pkg.sv,$(sort $(wildcard rtl/common/*_pkg.sv)))
RTL_COMMON := $(RTL_PKGS) $(filter-out $(RTL_PKGS),$(sort $(wildcard rtl/common/*.sv)))
emt_bank_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/bank/*.sv))
emt_frontend_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/frontend/*.sv))
emt_top_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/bank/*.sv rtl/frontend/*.sv rtl/top/*.sv))

# synthesis settings
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# $(call synth_env,LEVEL): the settings that tools/synth.tcl reads
synth_env = THREADS=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

# build/LEVEL/synth.v
build/%/synth.v: tools/synth.tcl flow/constraints/%.sdc $$($$*_RTL)
	mkdir -p $(@D)
	$(call synth_env,$*) \
	$(GATESYN) tools/synth.tcl $* $(@D) flow/constraints/$*.sdc "$($*_BLACKBOXES)" $($*_RTL) \
	  > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)

# build/LEVEL/placed.def
# The front-end lines its read-back pins up with the bank's, and the top places the partitions.
build/emt_frontend/placed.def: $(call partition_pins,emt_bank)
build/emt_top/placed.def: $(call partition_lefs,$(PARTITIONS)) $(call partition_libs,$(PARTITIONS),SS)

PLACE_SCRIPTS := flow/common/read.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/place_report.tcl \
                 flow/common/edge_ring.tcl flow/common/spare_cells.tcl flow/common/spare_keep.tcl

build/%/placed.def: build/%/synth.v flow/constraints/%.sdc flow/%/floorplan.tcl flow/%/place.tcl $(PLACE_SCRIPTS) \
                    $(PRE_REPAIR_TIMING_TCL)
	LEVEL=$* RESULTS_DIR=$(@D) \
	LIB_FILES="$(SS_LIBS) $(foreach m,$($*_MACROS),$(LIB_DIR)/$(m).lib) $(call partition_libs,$($*_BLACKBOXES),SS)" \
	SC_LEF="$(SC_LEFS)" \
	ADDITIONAL_LEFS="$(foreach m,$($*_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(call partition_lefs,$($*_BLACKBOXES))" \
	BANK_LEF=$(call partition_pins,emt_bank) \
	$(LAYPNR) $(PLACE_RUN_FLAGS) $(addprefix --allow ,$($*_PLACE_ALLOW)) -exit flow/$*/place.tcl \
	  > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; false)

# build/PARTITION/views: the abstract, and one timing view a corner, each in a session of its
# own, because with several corners loaded every view takes the slow clock-to-output
view_level = $(word 2,$(subst /, ,$@))

$(call partition_lefs,$(PARTITIONS)): build/%.lef: $$(subst /views/,/,$$(dir $$@))final.odb flow/common/abstract.tcl \
                                                   flow/common/abstract_pins.py
	mkdir -p $(@D)
	LAYOUT=$< ABSTRACT=$@ \
	SC_LEF="$(SC_LEFS)" ADDITIONAL_LEFS="$(foreach m,$($(view_level)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	$(LAYPNR) -exit flow/common/abstract.tcl > $(@D)/abstract.log 2>&1 || (tail -30 $(@D)/abstract.log; false)
	python3 flow/common/abstract_pins.py $@ >> $(@D)/abstract.log

$(call partition_pins,$(PARTITIONS)): build/%.lef: $$(subst /pins/,/,$$(dir $$@))placed.def flow/common/abstract.tcl
	mkdir -p $(@D)
	LAYOUT=$< ABSTRACT=$@ \
	SC_LEF="$(SC_LEFS)" ADDITIONAL_LEFS="$(foreach m,$($(view_level)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	$(LAYPNR) -exit flow/common/abstract.tcl > $(@D)/abstract.log 2>&1 || (tail -30 $(@D)/abstract.log; false)

$(foreach corner,$(VIEW_CORNERS),$(call partition_libs,$(PARTITIONS),$(corner))): build/%.lib: \
                    $$(subst /views/,/,$$(dir $$@))final.odb flow/common/timing_view.tcl flow/constraints/$$(word 2,$$(subst /, ,$$@)).sdc
	mkdir -p $(@D)
	LEVEL=$(view_level) RESULTS_DIR=build/$(view_level) CORNER=$(lastword $(subst _, ,$*)) \
	LIB_FILES="$(call corner_libs,$(lastword $(subst _, ,$*))) $(foreach m,$($(view_level)_MACROS),$(LIB_DIR)/$(m).lib)" \
	SC_LEF="$(SC_LEFS)" ADDITIONAL_LEFS="$(foreach m,$($(view_level)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	$(LAYPNR) -exit flow/common/timing_view.tcl > $(basename $@).log 2>&1 || (tail -30 $(basename $@).log; false)

# layout picture
runs/%_placed.png: build/%/placed.def flow/common/picture.tcl
	LEVEL=$* DEF_FILE=$< IMAGE=$@ \
	SC_LEF="$(SC_LEFS)" \
	ADDITIONAL_LEFS="$(foreach m,$($*_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(call partition_lefs,$($*_BLACKBOXES))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl > build/$*/picture.log 2>&1

# four-state simulation for the project's own checks: $(call SIM_FOUR_STATE,TOP,FILES)
SIM_FOUR_STATE = poppy sim --seed 1 --top $(1) $(2)

# the same on a netlist with the kit's cell models, their timing left out: $(call SIM_NETLIST,TOP,FILES)
SIM_NETLIST = poppy sim --seed 1 -nospecify --top $(1) $(2)

# equivalence of placed netlists with the RTL, and placement records
include tools/verify.mk

# clock tree, routing, fill and GDS
include tools/route.mk

# the top's abstract, timing views and port constraints for the chip
include tools/handoff_top.mk
