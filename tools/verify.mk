# Equivalence of a placed level with its RTL, and the end of a placement run as its record states it.
# Included by tools/tools.mk, whose kit, macro and source lists it reads.

EQCHECK ?= eqcheck
PYTHON ?= python3
EQUIV_BUDGET_S ?= 600

# clocks and stitched scan outputs of each level; the top's partitions are black boxes on both
# sides, compared at their pins
emt_bank_CLOCKS := clk
emt_bank_SCAN_OUTPUTS := scan_out
emt_frontend_CLOCKS := clk reg_clk
emt_frontend_SCAN_OUTPUTS := scan_out
emt_top_CLOCKS := clk reg_clk
emt_top_SCAN_OUTPUTS := scan_out

# Functional mode holds the scan muxes on their data inputs. Tap cells have no function.
EQUIV_CONSTANTS := scan_en: 0
EQUIV_IGNORED_CELLS := TAPCELL_ASAP7_75t_R

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

.NOTINTERMEDIATE: build/%/equiv/in/ref.v build/%/equiv/in/net.v build/%/equiv/in/st/ladder.txt

# build/LEVEL/equiv/in/ref.v: the RTL as one flat reference, with the SRAMs as cells of their
# Liberty. The RTL ties the scan outputs low, so they go from both sides.
build/%/equiv/in/ref.v: $$($$*_RTL)
	mkdir -p $(@D)
	$(GATESYN) ref --top $* $(addprefix --lib ,$(SS_LIBS) $(foreach m,$($*_MACROS),$(LIB_DIR)/$(m).lib)) \
	  $(addprefix --remove-port ,$($*_SCAN_OUTPUTS)) $(addprefix --blackbox ,$($*_BLACKBOXES)) --findings $(@D)/ref.findings -o $@ $($*_RTL) \
	  > $(@D)/ref.log 2>&1 || (tail -30 $(@D)/ref.log; false)

# build/LEVEL/equiv/in/st: the inner stages of the level's synthesis, which guide the search for
# the relation between the registers. They come from a second run of the same synthesis, whose
# netlist must equal the one that the layout was built from, byte for byte.
build/%/equiv/in/st/ladder.txt: build/%/synth.v tools/synth.tcl tools/synth_stages.tcl
	rm -rf build/$*/equiv/stages build/$*/equiv/in/st
	mkdir -p build/$*/equiv/stages build/$*/equiv/in
	$(call synth_env,$*) \
	$(GATESYN) tools/synth_stages.tcl build/$*/equiv/stages/st $* build/$*/equiv/stages \
	  flow/constraints/$*.sdc "$($*_BLACKBOXES)" $($*_RTL) \
	  > build/$*/equiv/stages/synth.log 2>&1 || (tail -30 build/$*/equiv/stages/synth.log; false)
	cmp build/$*/equiv/stages/synth.v build/$*/synth.v
	mv build/$*/equiv/stages/st build/$*/equiv/in/st

# build/LEVEL/equiv/in/net.v: the placed netlist, scan outputs taken off
build/%/equiv/in/net.v: build/%/placed.def tools/remove_ports.tcl
	mkdir -p $(@D)
	tclsh tools/remove_ports.tcl build/$*/placed.v $@ $($*_SCAN_OUTPUTS)

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
hints: ['in/st']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: $(call yaml_list,$(SS_LIBS) $(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib))
mode: replace
golden_x: free
coarse_cells: true
clock: $(call yaml_list,$($(1)_CLOCKS))
$(if $(word 2,$($(1)_CLOCKS)),control_rule: off)
constants: {$(EQUIV_CONSTANTS)}
ignored_cells: $(call yaml_list,$(EQUIV_IGNORED_CELLS))
threads: $(NUM_CORES)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: report.json
log_file: eqcheck.log
endef

# build/LEVEL/equiv/verdict.txt, written only on a proof (exit 0): 1 is a difference, 2 no answer
# within the budget, and both fail. The checker refuses a path through a symbolic link and inputs
# in its working folder, so it runs in the real folder with its inputs one folder below.
build/%/equiv/verdict.txt: build/%/equiv/in/ref.v build/%/equiv/in/net.v build/%/equiv/in/st/ladder.txt tools/verify.mk
	$(file >$(@D)/job.yaml,$(call equiv_job,$*))
	cd "$$(realpath $(@D))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -1 eqcheck.out; echo "equivalence check of $*: exit $$status"; \
	  test $$status -eq 0 && tail -1 eqcheck.out > verdict.txt; }

# $(call place_record_passed,RECORD): true when the placement run's record ends in a pass
place_record_passed = end=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["end"])' $(1)) && \
  echo "placement record $(1): $$end" && test "$$end" = pass

# check-equiv-bad: the front-end's job on a copy of its netlist in which one AND gate is made an
# OR. The check must find the difference (exit 1); a proof or no answer fails this target.
.PHONY: check-equiv-bad
check-equiv-bad: build/emt_frontend/equiv/verdict.txt
	rm -rf build/equiv_bad
	mkdir -p build/equiv_bad
	cp -r build/emt_frontend/equiv/in build/emt_frontend/equiv/job.yaml build/equiv_bad/
	sed -i '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' build/equiv_bad/in/net.v
	! cmp -s build/equiv_bad/in/net.v build/emt_frontend/equiv/in/net.v
	cd "$$(realpath build/equiv_bad)" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -1 eqcheck.out; echo "equivalence check of the front-end with one gate changed: exit $$status, 1 expected"; \
	  test $$status -eq 1; }
