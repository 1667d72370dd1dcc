# Own checks of the targets that sign-off does not measure, and the floorplan check of CI.
# Included by the Makefile after tools/tools.mk, whose kit and source lists it reads.

.SECONDEXPANSION:
.PHONY: check-reset check-slvt check-holdbuf check-util check-channels check-clock check-flat check-irsum check-scan check-bad check-good

PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1
STA ?= sta
CHECKS_DIR ?= build/checks

PARTITION_LEFS ?= build/emt_bank/views/emt_bank.lef build/emt_frontend/views/emt_frontend.lef
level_lefs = $(TECH_LEF) $(SC_LEFS) $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
             $(if $(filter emt_top,$(1)),$(PARTITION_LEFS))

# routed views of every level
emt_top_FINAL_DEF ?= build/emt_top/final.def
emt_frontend_FINAL_DEF ?= build/emt_frontend/final.def
emt_bank_FINAL_DEF ?= build/emt_bank/final.def
DESIGN_DEFS ?= $(emt_top_FINAL_DEF) $(emt_frontend_FINAL_DEF) $(emt_bank_FINAL_DEF)

# floorplan and scan of a placed level: check-floorplan-bank, -frontend, -top
check-floorplan-%: build/emt_$$*/placed.def checks/floorplan_check.py checks/layout_data.py checks/emt_$$*.table
	$(PYTHON) checks/floorplan_check.py --table checks/emt_$*.table --def $< \
	  --lef $(call level_lefs,emt_$*) --flow 'flow/emt_$*/*.tcl' 'flow/common/*.tcl'

# four-state run through both resets, with the kit's model of the clock gate cell
RESET_CELLS = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_RTL ?= $(emt_top_RTL)
RESET_SOURCES = $(RESET_RTL) $(sort $(wildcard models/*.v)) $(RESET_CELLS) tests/emt_reset_tb.sv

check-reset: $$(RESET_SOURCES)
	@test -n '$(value SIM_FOUR_STATE)' || { echo "$@: SIM_FOUR_STATE is not set in tools/tools.mk" >&2; exit 2; }
	@test -n '$(RESET_RTL)' || { echo "$@: the top's source list is empty" >&2; exit 2; }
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
	$(PYTHON) checks/utilization.py --table checks/emt_$*.table --def $(emt_$*_FINAL_DEF) \
	  --lef $(call level_lefs,emt_$*)

# channels between the partitions at the top
check-channels:
	$(PYTHON) checks/channel_widths.py --table checks/emt_top.table --def $(emt_top_FINAL_DEF) \
	  --lef $(TECH_LEF) $(PARTITION_LEFS)

# A whole sign-off run of a level leaves its netlist and extracted wires in its output folder.
SIGNOFF_OUT ?= build/signoff
emt_top_OUT ?= $(SIGNOFF_OUT)/emt_top
emt_frontend_OUT ?= $(SIGNOFF_OUT)/emt_frontend
emt_bank_OUT ?= $(SIGNOFF_OUT)/emt_bank
LEVEL_NETLISTS = $(foreach level,emt_top emt_frontend emt_bank,$($(level)_OUT)/layout/final.v)
MACRO_LIBS = $(foreach m,$(emt_bank_MACROS) $(emt_frontend_MACROS),$(LIB_DIR)/$(m).lib)

# $(call level_spefs,CORNER): the top's SPEF, then each partition copy's at its instance path
level_spefs = $(emt_top_OUT)/parasitics/$(1).spef u_frontend=$(emt_frontend_OUT)/parasitics/$(1).spef \
              $(foreach n,0 1 2 3,u_bank$(n)=$(emt_bank_OUT)/parasitics/$(1).spef)

# Static IR drop of the levels added per rail, the worst partition's onto the top's, from their
# whole sign-off runs
IR_SUM_LIMIT := 3.0

check-irsum:
	$(PYTHON) checks/ir_sum.py --top $(emt_top_OUT)/report.json \
	  --partition $(emt_frontend_OUT)/report.json $(emt_bank_OUT)/report.json --limit $(IR_SUM_LIMIT)

# Clock insertion, skew and latencies, flat, at the slow corner
CLOCK_CORNER ?= SS
CLOCK_NETLISTS ?= $(LEVEL_NETLISTS)
CLOCK_SPEFS ?= $(call level_spefs,$(CLOCK_CORNER))
CLOCK_LIBS = $(call corner_libs,$(CLOCK_CORNER)) $(MACRO_LIBS)

check-clock:
	mkdir -p $(CHECKS_DIR)
	CHECK_TABLE=checks/emt_top.table LIB_FILES="$(CLOCK_LIBS)" NETLISTS="$(CLOCK_NETLISTS)" TOP=emt_top \
	SDC_FILES=flow/constraints/emt_top.sdc SIGNOFF_MODE=func SPEF_FILES="$(CLOCK_SPEFS)" \
	REPORT_FILE=$(CHECKS_DIR)/clock_insertion.txt \
	  $(STA) -no_init -exit checks/clock_insertion.tcl

# Flat setup and hold across the levels, one session for each corner and mode:
# check-flat-SS-func, -SS-shift, -FF-func and -FF-shift. check-flat runs all four, even past a miss.
FLAT_RUNS := SS-func SS-shift FF-func FF-shift
FLAT_THREADS ?= 4

# The SRAMs have a typical view only and take the partitions' doubled derate, which the top's
# constraints cannot set because no SRAM sits at the top.
FLAT_TYPICAL_CELLS = $(emt_bank_MACROS) $(emt_frontend_MACROS)
FLAT_TYPICAL_DERATE := 0.90 1.10
FLAT_DIR := $(CHECKS_DIR)/flat
flat_corner = $(firstword $(subst -, ,$(1)))
flat_mode = $(lastword $(subst -, ,$(1)))

check-flat:
	@status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory check-flat-$$run || status=1; done; exit $$status

check-flat-%:
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing at $(call flat_corner,$*) in $(call flat_mode,$*) mode, log in $(FLAT_DIR)/$*.log"
	@start=$$(date +%s); \
	CORNER=$(call flat_corner,$*) SIGNOFF_MODE=$(call flat_mode,$*) TOP=emt_top \
	TYPICAL_CELLS="$(FLAT_TYPICAL_CELLS)" TYPICAL_DERATE="$(FLAT_TYPICAL_DERATE)" \
	LIB_FILES="$(call corner_libs,$(call flat_corner,$*)) $(MACRO_LIBS)" NETLISTS="$(LEVEL_NETLISTS)" \
	SDC_FILES=flow/constraints/emt_top.sdc SPEF_FILES="$(call level_spefs,$(call flat_corner,$*))" \
	THREADS=$(FLAT_THREADS) REPORT_FILE=$(FLAT_DIR)/$*.txt \
	  $(STA) -no_init -exit checks/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|PASS|FAIL|flat timing)' $(FLAT_DIR)/$*.log; \
	  echo "run $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Scan shift of each level's netlist in the simulator: check-scan-bank, -frontend, -top. A level
# runs its routed netlist where there is one. The top runs with its partitions' netlists, one
# module each, and follows every chain from its pins through the partitions.
SCAN_DIR := $(CHECKS_DIR)/scan
level_netlist = $(firstword $(wildcard build/$(1)/final.v) build/$(1)/placed.v)
emt_bank_SCAN_NETLIST ?= $(call level_netlist,emt_bank)
emt_frontend_SCAN_NETLIST ?= $(call level_netlist,emt_frontend)
emt_top_SCAN_NETLIST ?= $(call level_netlist,emt_top)
emt_bank_SCAN_CHAINS ?= build/emt_bank/scan_chains.txt
emt_frontend_SCAN_CHAINS ?= build/emt_frontend/scan_chains.txt
emt_top_SCAN_CHAINS ?= build/emt_top/scan_chains.txt
emt_bank_SCAN_HOLDS := scan_en=1 rst_n=0
emt_frontend_SCAN_HOLDS := scan_en=1 rst_n=0 reg_rst_n=0
emt_top_SCAN_HOLDS := scan_en=1 rst_n=0 reg_rst_n=0
emt_top_SCAN_PARTITIONS := $(PARTITIONS)
scan_partition_files = $(foreach p,$(1),$($(p)_SCAN_NETLIST) $($(p)_SCAN_CHAINS))

# The kit models its regular-Vt cells only, so a run-time copy renames them for each Vt. Flop
# outputs get 20 ps there, so that no flop deeper in a zero-delay clock tree takes its
# neighbour's new value on the same edge.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(CELL_MODEL_DIR)/empty.v)
SCAN_CELLS := $(foreach vt,R L SL,$(SCAN_DIR)/cells/asap7_$(vt).v)

$(SCAN_DIR)/cells/asap7_%.v: $(CELL_MODELS)
	@test -n '$(filter %SEQ_RVT_TT_220101.v,$(CELL_MODELS))' || { echo "no cell models in $(CELL_MODEL_DIR)" >&2; exit 2; }
	mkdir -p $(@D)
	cat $(CELL_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' > $@.tmp
	grep -q 'buf #0.02 (QN' $@.tmp && mv $@.tmp $@

# $(call scan_run,LEVEL,FOLDER)
define scan_run
	@test -n '$(value SIM_NETLIST)' || { echo "SIM_NETLIST is not set in tools/tools.mk" >&2; exit 2; }
	mkdir -p $(2)
	$(PYTHON) checks/scan_shift.py testbench --table checks/$(1).table --netlist $($(1)_SCAN_NETLIST) \
	  --chains $($(1)_SCAN_CHAINS) --hold $($(1)_SCAN_HOLDS) \
	  $(foreach p,$($(1)_SCAN_PARTITIONS),--partition checks/$(p).table $($(p)_SCAN_NETLIST) $($(p)_SCAN_CHAINS)) \
	  --out $(2)/scan_tb.sv --plan $(2)/plan.json
	start=$$(date +%s); $(call SIM_NETLIST,scan_shift_tb,$(2)/scan_tb.sv $($(1)_SCAN_NETLIST) \
	  $(foreach p,$($(1)_SCAN_PARTITIONS),$($(p)_SCAN_NETLIST)) $(SCAN_CELLS) $(sort $(wildcard models/*.v))) \
	  > $(2)/run.log 2>&1 || { tail -20 $(2)/run.log; echo "the run stopped" >&2; exit 2; }; \
	  echo "run $$(( $$(date +%s) - start )) s"
	$(PYTHON) checks/scan_shift.py judge --plan $(2)/plan.json --log $(2)/run.log
endef

check-scan: check-scan-bank check-scan-frontend check-scan-top

check-scan-%: $$(emt_$$*_SCAN_NETLIST) $$(emt_$$*_SCAN_CHAINS) $$(call scan_partition_files,$$(emt_$$*_SCAN_PARTITIONS)) \
              checks/scan_shift.py checks/emt_$$*.table $$(addprefix checks/,$$(addsuffix .table,$$(emt_$$*_SCAN_PARTITIONS))) \
              $(SCAN_CELLS)
	$(call scan_run,emt_$*,$(SCAN_DIR)/emt_$*)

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

# A script that cannot judge its input must stop (exit 2) and say why.
# $(call expect_stop,NAME,COMMAND,PATTERNS)
define expect_stop
	@mkdir -p $(CHECKS_DIR)/bad
	@( $(2) ) > $(CHECKS_DIR)/bad/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 2 ]; then cat $(CHECKS_DIR)/bad/$(1).log >&2; echo "$(1): exit $$status, not 2" >&2; exit 1; fi; \
	for pattern in $(3); do \
	  grep -q -- "$$pattern" $(CHECKS_DIR)/bad/$(1).log || { cat $(CHECKS_DIR)/bad/$(1).log >&2; echo "$(1): no '$$pattern'" >&2; exit 1; }; \
	done; \
	echo "$(1): stops on its incomplete input, as it must"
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
# $(call clock_case,PART1_SPEF,DIR[,TOP_SPEF])
clock_case = CHECK_TABLE=$(CASES)/clock/level.table LIB_FILES="$(SS_LIBS) $(LIB_DIR)/fakeram_256x128.lib" \
  NETLISTS=$(CASES)/clock/mini.v TOP=mini_top SDC_FILES=$(CASES)/clock/mini.sdc \
  SPEF_FILES="$(CASES)/clock/$(or $(3),top).spef u_part0=$(CASES)/clock/part.spef u_part1=$(CASES)/clock/$(1).spef" \
  REPORT_FILE=$(CHECKS_DIR)/$(2)/clock_insertion.txt $(STA) -no_init -exit checks/clock_insertion.tcl

irsum_case = $(PYTHON) checks/ir_sum.py --top $(CASES)/ir/top.json \
  --partition $(foreach case,$(1),$(CASES)/ir/partition_$(case).json) --limit $(IR_SUM_LIMIT)

flat_case = CORNER=$(3) SIGNOFF_MODE=func TOP=mini_top TYPICAL_CELLS=fakeram_256x128 TYPICAL_DERATE="$(FLAT_TYPICAL_DERATE)" \
  LIB_FILES="$(call corner_libs,$(3)) $(LIB_DIR)/fakeram_256x128.lib" NETLISTS="$(CASES)/flat/top.v $(CASES)/flat/$(1).v" \
  SDC_FILES=$(CASES)/flat/mini.sdc SPEF_FILES="$(CASES)/flat/top.spef $(foreach n,$(4),u_part$(n)=$(CASES)/flat/$(1).spef)" \
  REPORT_FILE=$(CHECKS_DIR)/$(2)/flat_timing_$(3).txt $(STA) -no_init -exit checks/flat_timing.tcl

# a one-level top with scan flops and a clock gate, in shift mode
flat_scan_case = CORNER=SS SIGNOFF_MODE=shift TOP=scan_top TYPICAL_CELLS=fakeram_256x128 TYPICAL_DERATE="$(FLAT_TYPICAL_DERATE)" \
  LIB_FILES="$(call corner_libs,SS) $(LIB_DIR)/fakeram_256x128.lib" NETLISTS=$(CASES)/flat/scan_$(1).v \
  SDC_FILES=$(CASES)/flat/$(3).sdc SPEF_FILES=$(CASES)/flat/scan_$(1).spef \
  REPORT_FILE=$(CHECKS_DIR)/$(2)/flat_scan_$(3).txt $(STA) -no_init -exit checks/flat_timing.tcl

scan_case = mkdir -p $(SCAN_DIR)/cases/$(1) && \
  $(PYTHON) checks/scan_shift.py testbench --table $(CASES)/scan/level.table --netlist $(CASES)/scan/$(1).v \
    --chains $(CASES)/scan/chains.txt --hold scan_en=1 rst_n=0 \
    --out $(SCAN_DIR)/cases/$(1)/scan_tb.sv --plan $(SCAN_DIR)/cases/$(1)/plan.json && \
  { $(call SIM_NETLIST,scan_shift_tb,$(SCAN_DIR)/cases/$(1)/scan_tb.sv $(CASES)/scan/$(1).v $(SCAN_CELLS)) \
    > $(SCAN_DIR)/cases/$(1)/run.log 2>&1 || exit 2; } && \
  $(PYTHON) checks/scan_shift.py judge --plan $(SCAN_DIR)/cases/$(1)/plan.json --log $(SCAN_DIR)/cases/$(1)/run.log

# a top with two copies of one partition
scan_top_case = mkdir -p $(SCAN_DIR)/cases/top_$(1) && \
  $(PYTHON) checks/scan_shift.py testbench --table $(CASES)/scan/top.table --netlist $(CASES)/scan/top_$(1).v \
    --chains $(CASES)/scan/top_chains.txt --hold scan_en=1 rst_n=0 \
    --partition $(CASES)/scan/part.table $(CASES)/scan/part.v $(CASES)/scan/part_chains.txt \
    --out $(SCAN_DIR)/cases/top_$(1)/scan_tb.sv --plan $(SCAN_DIR)/cases/top_$(1)/plan.json && \
  { $(call SIM_NETLIST,scan_shift_tb,$(SCAN_DIR)/cases/top_$(1)/scan_tb.sv $(CASES)/scan/top_$(1).v $(CASES)/scan/part.v $(SCAN_CELLS)) \
    > $(SCAN_DIR)/cases/top_$(1)/run.log 2>&1 || exit 2; } && \
  $(PYTHON) checks/scan_shift.py judge --plan $(SCAN_DIR)/cases/top_$(1)/plan.json --log $(SCAN_DIR)/cases/top_$(1)/run.log

# The reset run's bad input is the RTL with one register's reset taken out, by a patch on a copy.
RESET_COPY := $(CHECKS_DIR)/bad/reset
RESET_BAD_SOURCES = $(addprefix $(RESET_COPY)/,$(emt_top_RTL)) $(sort $(wildcard models/*.v)) $(RESET_CELLS) \
  tests/emt_reset_tb.sv

check-bad check-good: $(SCAN_CELLS)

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
	$(call expect_miss,irsum,$(call irsum_case,good bad),'FAIL  sum VDD')
	$(call expect_miss,clock,mkdir -p $(CHECKS_DIR)/bad && $(call clock_case,part_slow,bad),'FAIL  latency u_part1' \
	  'FAIL  insertion clk:' 'FAIL  skew clk:' 'PASS  insertion reg_clk:' 'PASS  skew reg_clk:')
	$(call expect_miss,clock-register,mkdir -p $(CHECKS_DIR)/bad && $(call clock_case,part,bad,top_reg_slow), \
	  'FAIL  insertion reg_clk: .* at reg_ff1/CLK' 'FAIL  skew reg_clk:' 'PASS  insertion clk:' 'PASS  skew clk:')
	$(call expect_miss,flat,mkdir -p $(CHECKS_DIR)/bad && $(call flat_case,bad,bad,SS,0 1),'FAIL  setup SS func' \
	  'FAIL  hold SS func')
	$(call expect_stop,flat-spef,mkdir -p $(CHECKS_DIR)/bad && $(call flat_case,good,bad,SS,0), \
	  'ERROR  no SPEF file for the partition instance u_part1')
	$(call expect_miss,flat-scan,mkdir -p $(CHECKS_DIR)/bad && $(call flat_scan_case,bad,bad,scan), \
	  'FAIL  scan enable setup SS shift: 2 of 3 scan flop select pins .* -[0-9.]* ps worst. first untimed ff_out/SE' \
	  'FAIL  scan enable hold SS shift: 2 of 3 ')
	$(call expect_stop,flat-gate,mkdir -p $(CHECKS_DIR)/bad && $(call flat_scan_case,good,bad,scan_held), \
	  'ERROR  2 register clock pins see no clock edge. first ff_mid/CLK ff_out/CLK')
	$(call expect_stop,worst-paths,LEVEL=mini_top CHECK=setup CORNER=SS MODE=func RUN_DIR=$(CASES)/flat \
	  LIB_FILES="$(call corner_libs,SS)" REPORT_FILE=$(CHECKS_DIR)/bad/worst_paths.txt $(STA) -no_init -exit checks/worst_paths.tcl, \
	  'ERROR  tests/cases/flat/layout/final.v cannot be read')
	$(call expect_miss,scan,$(call scan_case,bad),'FAIL  chain 0: .*parity odd: [0-9]* of 23 bits wrong' \
	  'FAIL  chain 1: .*path not traced .* bits wrong')
	$(call expect_miss,scan-top,$(call scan_top_case,bad),'FAIL  chain 1: through u_part0 chain 1. .*path not traced .* bits wrong' \
	  'FAIL  chain 2: through u_part1 chain 0. .*parity odd: [0-9]* of 20 bits wrong' \
	  'FAIL  chain 3: through u_part1 chain 1. .*parity odd: [0-9]* of 21 bits wrong')

# the same scripts on the good inputs beside the bad ones
check-good:
	$(call expect_pass,floorplan,$(call floorplan_case,good))
	$(call expect_pass,slvt,$(call slvt_case,good))
	$(call expect_pass,holdbuf,$(call holdbuf_case,good))
	$(call expect_pass,util,$(call utilization_case,good))
	$(call expect_pass,channels,$(call channels_case,good))
	$(call expect_pass,irsum,$(call irsum_case,good))
	$(call expect_pass,clock,mkdir -p $(CHECKS_DIR)/good && $(call clock_case,part,good))
	$(call expect_pass,flat-SS,mkdir -p $(CHECKS_DIR)/good && $(call flat_case,good,good,SS,0 1))
	$(call expect_pass,flat-FF,mkdir -p $(CHECKS_DIR)/good && $(call flat_case,good,good,FF,0 1))
	$(call expect_pass,flat-scan,mkdir -p $(CHECKS_DIR)/good && $(call flat_scan_case,good,good,scan))
	$(call expect_pass,scan,$(call scan_case,good))
	$(call expect_pass,scan-top,$(call scan_top_case,good))

# Spare cells of each routed level: count, mix, share of the cell area and spacing. A report for
# the run record, not a check.
SPARE_LEFS = $(TECH_LEF) $(SC_LEFS) $(PARTITION_LEFS) \
             $(foreach m,$(emt_bank_MACROS) $(emt_frontend_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

.PHONY: report-spares
report-spares:
	@mkdir -p $(CHECKS_DIR)
	@{ $(foreach level,emt_bank emt_frontend emt_top,$(PYTHON) flow/common/spare_report.py --level $(level) \
	    --def $($(level)_FINAL_DEF) --lef $(SPARE_LEFS) && ) true; } > $(CHECKS_DIR)/spare_cells.txt; \
	  status=$$?; cat $(CHECKS_DIR)/spare_cells.txt; exit $$status

# Ten worst paths of each level from its whole sign-off run: setup at SS, hold at FF in both
# modes. A report for the run record, not a check.
WORST_DIR := $(CHECKS_DIR)/worst
WORST_RUNS := setup-SS-func hold-FF-func hold-FF-shift
# the partitions' timing views at a corner, beside their abstracts in PARTITION_LEFS:
# $(call partition_view_libs,CORNER)
partition_view_libs = $(patsubst %.lef,%_$(1).lib,$(PARTITION_LEFS))
worst_libs = $(call corner_libs,$(2)) $(if $(filter emt_top,$(1)),$(call partition_view_libs,$(2)),$(MACRO_LIBS))
worst_word = $(word $(2),$(subst -, ,$(1)))

.PHONY: report-worst
report-worst:
	@status=0; for level in emt_bank emt_frontend emt_top; do for run in $(WORST_RUNS); do \
	  $(MAKE) --no-print-directory worst-$$level-$$run || status=1; done; done; exit $$status

worst-%:
	@mkdir -p $(WORST_DIR)
	@LEVEL=$(call worst_word,$*,1) CHECK=$(call worst_word,$*,2) CORNER=$(call worst_word,$*,3) MODE=$(call worst_word,$*,4) \
	  RUN_DIR=$($(call worst_word,$*,1)_OUT) LIB_FILES="$(call worst_libs,$(call worst_word,$*,1),$(call worst_word,$*,3))" \
	  REPORT_FILE=$(WORST_DIR)/$*.txt $(STA) -no_init -exit checks/worst_paths.tcl > $(WORST_DIR)/$*.log 2>&1 \
	  && tail -1 $(WORST_DIR)/$*.log || { tail -5 $(WORST_DIR)/$*.log; exit 1; }

# Excerpts of the clock and flat checks and of the worst paths for runs/, each headed by the
# commit and the target that made it. Run after check-clock, check-flat and report-worst.
.PHONY: record-checks
record-checks:
	@test -f $(CHECKS_DIR)/clock_insertion.txt || { echo "$@: no $(CHECKS_DIR)/clock_insertion.txt; run make check-clock" >&2; exit 2; }
	@for run in SS-func FF-func; do test -f $(FLAT_DIR)/$$run.txt || { echo "$@: no $(FLAT_DIR)/$$run.txt; run make check-flat" >&2; exit 2; }; done
	@for level in emt_bank emt_frontend emt_top; do for run in $(WORST_RUNS); do test -f $(WORST_DIR)/$$level-$$run.txt || \
	  { echo "$@: no $(WORST_DIR)/$$level-$$run.txt; run make report-worst" >&2; exit 2; }; done; done
	@commit=$$(git rev-parse --short HEAD); \
	{ echo "# Per-instance clock insertion and skew at SS with the 5% late derate, in ps from the top's clk pin."; \
	  echo "# Generated by make check-clock (checks/clock_insertion.tcl) on the sign-off outputs at commit $$commit, copied by make record-checks."; \
	  cat $(CHECKS_DIR)/clock_insertion.txt; } > runs/clock_insertion.txt; \
	for run in SS-func FF-func; do \
	  { echo "Excerpt of make check-flat at commit $$commit (checks/flat_timing.tcl), $(FLAT_DIR)/$$run.txt, copied by make record-checks"; \
	    echo; head -40 $(FLAT_DIR)/$$run.txt; } > runs/flat_timing_$$run.txt; \
	done; \
	{ echo "# Ten worst paths of each level's whole sign-off run, and the worst from and to an SRAM or a"; \
	  echo "# partition view. Generated by make report-worst (checks/worst_paths.tcl) at commit $$commit, copied by make record-checks."; \
	  for level in emt_bank emt_frontend emt_top; do for run in $(WORST_RUNS); do echo; cat $(WORST_DIR)/$$level-$$run.txt; done; done; \
	} > runs/worst_paths.txt; \
	echo "wrote runs/clock_insertion.txt, runs/flat_timing_SS-func.txt, runs/flat_timing_FF-func.txt and runs/worst_paths.txt"

# planted faults for the RTL assertions
include checks/assertions.mk
