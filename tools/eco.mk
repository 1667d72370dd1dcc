# Release 1.2 with gatesyn and laypnr: the patched RTL synthesized for the equivalence check, the
# change made in metal on the base's final layouts, the changed bank's views, and the GDS.
# Included by eco.mk, after tools/tools.mk and tools/route.mk.

ECO_LEVELS := emt_bank emt_top
eco_rtl = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$($(1)_RTL))

# build/eco/LEVEL/synth.v: the new RTL, synthesized as the base's was
build/eco/%/synth.v: $(ECO_SOURCE)/applied tools/synth.tcl flow/constraints/%.sdc
	mkdir -p $(@D)
	$(call synth_env,$*) \
	$(GATESYN) tools/synth.tcl $* $(@D) flow/constraints/$*.sdc "$($*_BLACKBOXES)" $(call eco_rtl,$*) \
	  > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; false)

# The top's ECO times the bank by the changed bank's views and the front-end by its base views.
ECO_BANK_VIEWS := build/eco/emt_bank/views/emt_bank.lef \
                  $(foreach corner,$(VIEW_CORNERS),build/eco/emt_bank/views/emt_bank_$(corner).lib)
eco_env = $(call stage_env,$*) RESULTS_DIR=build/eco/$*
build/eco/emt_top/final.def: eco_env = $(subst build/emt_bank/views/,build/eco/emt_bank/views/,$(call stage_env,emt_top)) \
                                       RESULTS_DIR=build/eco/emt_top
build/eco/emt_top/final.def: $(ECO_BANK_VIEWS)

# build/eco/LEVEL/final.def: the level's change script on its final base database
build/eco/%/final.def: build/%/final.def flow/%/metal_eco.tcl flow/common/metal_eco.tcl $(STAGE_SCRIPTS) \
                       flow/constraints/%.sdc
	mkdir -p $(@D)
	$(eco_env) BASE_LAYOUT=build/$*/final.odb BASE_SPEF=build/$*/final.spef ECO_CHANGE=flow/$*/metal_eco.tcl \
	$(LAYPNR) -exit flow/common/metal_eco.tcl > $(@D)/metal_eco.log 2>&1 || (tail -30 $(@D)/metal_eco.log; false)

build/eco/%/final.odb build/eco/%/final.v build/eco/%/final.spef: build/eco/%/final.def ;

# the changed bank's abstract and one timing view a corner, each in a session of its own
build/eco/emt_bank/views/emt_bank.lef: build/eco/emt_bank/final.def flow/common/abstract.tcl flow/common/abstract_pins.py
	mkdir -p $(@D)
	LAYOUT=build/eco/emt_bank/final.odb ABSTRACT=$@ \
	SC_LEF="$(SC_LEFS)" ADDITIONAL_LEFS="$(foreach m,$(emt_bank_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	$(LAYPNR) -exit flow/common/abstract.tcl > $(@D)/abstract.log 2>&1 || (tail -30 $(@D)/abstract.log; false)
	python3 flow/common/abstract_pins.py $@ >> $(@D)/abstract.log

build/eco/emt_bank/views/emt_bank_%.lib: build/eco/emt_bank/final.def flow/common/timing_view.tcl flow/constraints/emt_bank.sdc
	mkdir -p $(@D)
	LEVEL=emt_bank RESULTS_DIR=build/eco/emt_bank CORNER=$* \
	LIB_FILES="$(call corner_libs,$*) $(foreach m,$(emt_bank_MACROS),$(LIB_DIR)/$(m).lib)" \
	SC_LEF="$(SC_LEFS)" ADDITIONAL_LEFS="$(foreach m,$(emt_bank_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	$(LAYPNR) -exit flow/common/timing_view.tcl > $(basename $@).log 2>&1 || (tail -30 $(basename $@).log; false)

# GDS of the changed levels, merged as the base's
build/eco/emt_bank/final.gds: build/eco/emt_bank/final.def flow/common/merge_gds.py
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $< --top emt_bank --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(foreach m,$(emt_bank_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	  --gds $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	  --allow-empty '$(subst $(space),|,$(emt_bank_MACROS))' \
	  > $(@D)/gds.log 2>&1 || (tail -30 $(@D)/gds.log; false)

build/eco/emt_top/final.gds: build/eco/emt_top/final.def flow/common/merge_gds.py flow/emt_top/merge_partitions.py \
                             build/eco/emt_bank/views/emt_bank.lef build/emt_frontend/views/emt_frontend.lef \
                             build/eco/emt_bank/final.gds build/emt_frontend/final.gds
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $< --top emt_top --out $(@D)/cells.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) build/eco/emt_bank/views/emt_bank.lef build/emt_frontend/views/emt_frontend.lef \
	  --gds $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	  --allow-empty '$(subst $(space),|,$(PARTITIONS))' \
	  > $(@D)/gds.log 2>&1 || (tail -30 $(@D)/gds.log; false)
	$(KLAYOUT_PYTHON) flow/emt_top/merge_partitions.py --gds $(@D)/cells.gds --top emt_top --out $@ \
	  --partition emt_bank build/eco/emt_bank/final.gds --partition emt_frontend build/emt_frontend/final.gds \
	  >> $(@D)/gds.log 2>&1 || (tail -30 $(@D)/gds.log; false)

# slack at the rewired register inputs, on the base and after the change
build/eco/%/paths.txt: build/eco/%/final.def flow/common/eco_paths.tcl
	$(eco_env) LAYOUT=build/$*/final.odb SPEF=build/$*/final.spef ENDS=$(@D)/metal_eco_ends.txt REPORT=$(@D)/paths_base.txt \
	$(LAYPNR) -exit flow/common/eco_paths.tcl > $(@D)/paths_base.log 2>&1 || (tail -30 $(@D)/paths_base.log; false)
	$(eco_env) LAYOUT=build/eco/$*/final.odb SPEF=build/eco/$*/final.spef ENDS=$(@D)/metal_eco_ends.txt REPORT=$(@D)/paths_eco.txt \
	$(LAYPNR) -exit flow/common/eco_paths.tcl > $(@D)/paths_eco.log 2>&1 || (tail -30 $(@D)/paths_eco.log; false)
	cat $(@D)/paths_base.txt $(@D)/paths_eco.txt > $@
