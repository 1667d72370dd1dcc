# Clock tree, routing, the timing ECO and fill of a level with laypnr, and its GDS merged with KLayout.
# Included by tools/tools.mk, whose kit, macro and tool lists it reads.

KLAYOUT_PYTHON ?= $(PYTHON_EXE)
FF_LIBS := $(call corner_libs,FF)

# Later stages time at SS and FF together. The SRAMs have one view, read at both corners, and
# the partitions one view a corner.
# $(call stage_env,LEVEL)
stage_env = LEVEL=$(1) RESULTS_DIR=build/$(1) \
  SLOW_LIB_FILES="$(SS_LIBS) $(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib) $(call partition_libs,$($(1)_BLACKBOXES),SS)" \
  FAST_LIB_FILES="$(FF_LIBS) $(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib) $(call partition_libs,$($(1)_BLACKBOXES),FF)" \
  SC_LEF="$(SC_LEFS)" \
  ADDITIONAL_LEFS="$(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(call partition_lefs,$($(1)_BLACKBOXES))"

STAGE_SCRIPTS := flow/common/read_layout.tcl flow/common/spare_keep.tcl flow/common/extract.tcl flow/common/stage_report.tcl

# $(call run_stage,SCRIPT,LOG)
run_stage = $(call stage_env,$*) $(LAYPNR) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)

# build/LEVEL/cts.def: clock tree and repair at both corners
build/%/cts.def: build/%/placed.def flow/%/cts.tcl flow/%/repair.tcl $(STAGE_SCRIPTS) \
                 flow/constraints/%.sdc $(PRE_REPAIR_TIMING_TCL)
	$(call run_stage,flow/$*/cts.tcl,$(@D)/cts.log)

# The top times the partitions by their views, and reports and sets its clock arrivals with
# scripts of its own.
TOP_VIEWS := $(call partition_lefs,$(PARTITIONS)) $(call partition_libs,$(PARTITIONS),SS) \
             $(call partition_libs,$(PARTITIONS),FF)
build/emt_top/cts.def build/emt_top/routed.def build/emt_top/final.def: $(TOP_VIEWS) \
                      flow/emt_top/clock_report.tcl flow/emt_top/root_delay.tcl

# The top goes from routing to fill without the timing ECO. Its misses at SS are the scan
# enable's paths into the partitions, which no hold cell lies on, and the ECO stops on them.
build/emt_top/final.def: build/emt_top/routed.def flow/emt_top/final.tcl $(STAGE_SCRIPTS) flow/constraints/emt_top.sdc
	$(call stage_env,emt_top) $(LAYPNR) -exit flow/emt_top/final.tcl > $(@D)/final.log 2>&1 || (tail -30 $(@D)/final.log; false)

# The front-end's repairs behind the tree take a hook of their own.
build/emt_frontend/cts.def build/emt_frontend/routed.def: export LEVEL_REPAIR_TCL := tools/frontend_repair.tcl
build/emt_frontend/cts.def build/emt_frontend/routed.def: tools/frontend_repair.tcl

# build/LEVEL/routed.def: global and detailed route, repair on the extracted wires
build/%/routed.def: build/%/cts.def flow/%/route.tcl flow/%/repair.tcl $(STAGE_SCRIPTS) \
                    flow/constraints/%.sdc $(PRE_REPAIR_TIMING_TCL)
	$(call run_stage,flow/$*/route.tcl,$(@D)/route.log)

# build/LEVEL/eco.def: hold cells on the last setup misses swapped for faster ones
build/%/eco.def: build/%/routed.def flow/common/eco.tcl flow/common/eco_route.tcl $(STAGE_SCRIPTS) flow/constraints/%.sdc
	$(call run_stage,flow/common/eco.tcl,$(@D)/eco.log)

# build/LEVEL/final.def: filler cells and the final database
build/%/final.def: build/%/eco.def flow/%/final.tcl $(STAGE_SCRIPTS) flow/constraints/%.sdc
	$(call run_stage,flow/$*/final.tcl,$(@D)/final.log)

# the final stage's database, netlist and extracted wires
build/%/final.odb build/%/final.v build/%/final.spef: build/%/final.def ;

# build/LEVEL/final.gds: the cells' layouts merged into the streamed DEF. The platform ships no
# layout of its fakeram SRAMs, so they stay empty cells, which sign-off takes as black boxes.
build/%/final.gds: build/%/final.def flow/common/merge_gds.py
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $< --top $* --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(foreach m,$($*_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	  --gds $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	  --allow-empty '$(subst $(space),|,$($*_MACROS))' \
	  > $(@D)/gds.log 2>&1 || (tail -30 $(@D)/gds.log; false)

# The top's GDS: the cells merged as above, the partitions left empty, and then each
# partition's own GDS put into its cell.
build/emt_top/final.gds: build/emt_top/final.def flow/common/merge_gds.py flow/emt_top/merge_partitions.py \
                         $(call partition_lefs,$(PARTITIONS)) $(foreach p,$(PARTITIONS),build/$(p)/final.gds)
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $< --top emt_top --out $(@D)/cells.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(call partition_lefs,$(PARTITIONS)) \
	  --gds $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	  --allow-empty '$(subst $(space),|,$(PARTITIONS))' \
	  > $(@D)/gds.log 2>&1 || (tail -30 $(@D)/gds.log; false)
	$(KLAYOUT_PYTHON) flow/emt_top/merge_partitions.py --gds $(@D)/cells.gds --top emt_top --out $@ \
	  $(foreach p,$(PARTITIONS),--partition $(p) build/$(p)/final.gds) \
	  >> $(@D)/gds.log 2>&1 || (tail -30 $(@D)/gds.log; false)

# picture of the routed top
runs/emt_top_routed.png: build/emt_top/routed.def flow/common/picture.tcl
	LEVEL=emt_top DEF_FILE=$< IMAGE=$@ \
	SC_LEF="$(SC_LEFS)" ADDITIONAL_LEFS="$(call partition_lefs,$(PARTITIONS))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl > build/emt_top/picture_routed.log 2>&1
