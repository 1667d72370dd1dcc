# Clock tree, routing and fill of a level with laypnr, and its GDS merged with KLayout.
# Included by tools/tools.mk, whose kit, macro and tool lists it reads.

KLAYOUT_PYTHON ?= $(PYTHON_EXE)
FF_LIBS := $(call corner_libs,FF)

# Later stages time at SS and FF together. The SRAMs have one view, read at both corners.
# $(call stage_env,LEVEL)
stage_env = LEVEL=$(1) RESULTS_DIR=build/$(1) \
  SLOW_LIB_FILES="$(SS_LIBS) $(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib)" \
  FAST_LIB_FILES="$(FF_LIBS) $(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib)" \
  SC_LEF="$(SC_LEFS)" ADDITIONAL_LEFS="$(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)"

STAGE_SCRIPTS := flow/common/read_layout.tcl flow/common/extract.tcl flow/common/stage_report.tcl

# $(call run_stage,SCRIPT,LOG)
run_stage = $(call stage_env,$*) $(LAYPNR) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)

# build/LEVEL/cts.def: clock tree and repair at both corners
build/%/cts.def: build/%/placed.def flow/%/cts.tcl flow/%/repair.tcl $(STAGE_SCRIPTS) \
                 flow/constraints/%.sdc $(PRE_REPAIR_TIMING_TCL)
	$(call run_stage,flow/$*/cts.tcl,$(@D)/cts.log)

# The front-end's repairs behind the tree take a hook of their own.
build/emt_frontend/cts.def build/emt_frontend/routed.def: export LEVEL_REPAIR_TCL := tools/frontend_repair.tcl
build/emt_frontend/cts.def build/emt_frontend/routed.def: tools/frontend_repair.tcl

# build/LEVEL/routed.def: global and detailed route, repair on the extracted wires
build/%/routed.def: build/%/cts.def flow/%/route.tcl flow/%/repair.tcl $(STAGE_SCRIPTS) \
                    flow/constraints/%.sdc $(PRE_REPAIR_TIMING_TCL)
	$(call run_stage,flow/$*/route.tcl,$(@D)/route.log)

# build/LEVEL/eco.def: hold cells on the last setup misses swapped for faster ones
build/%/eco.def: build/%/routed.def flow/common/eco.tcl $(STAGE_SCRIPTS) flow/constraints/%.sdc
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
