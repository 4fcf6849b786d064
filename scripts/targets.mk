# SETTINGS
# synth, or a layout stage whose build/<level>/<stage>.def exists (placed, routed)
TARGET_STAGE ?= synth
TARGET_DIR := $(BUILD)/targets/$(TARGET_STAGE)
TARGET_GRADE_DIR := $(TARGET_DIR)/grade_$(GRADE)
TARGET_PLATFORM := $(FLOW_HOME)/platforms/asap7
TARGET_THREADS := 3
TARGET_PERIOD := $(PERIOD_NS)
TARGET_RUNS := workload quarter idle

# Extracted parasitics of the top's own nets and of the partition, which is
# read for every copy. A layout stage without them takes parasitics estimated
# from placement, and the synthesized netlists take pin loads alone.
TARGET_TOP_SPEF ?=
TARGET_PART_SPEF ?=

.PHONY: targets targets-gating targets-vt targets-macros targets-power targets-activity targets-figures \
  targets-table

targets: targets-gating targets-vt targets-macros targets-power

# NETLISTS
# Each stage's netlists are copied or written into its own folder first, so
# that every check reads the same netlists.
TARGET_TOP_NETLIST := $(TARGET_DIR)/ctr_top.v
TARGET_PART_NETLIST := $(TARGET_DIR)/ctr_part.v
TARGET_NETLISTS := $(TARGET_PART_NETLIST) $(TARGET_TOP_NETLIST)

# $(call layout_verilog,DEF,macro LEFs,netlist)
define layout_verilog
@mkdir -p $(dir $(3))
PLATFORM_DIR=$(TARGET_PLATFORM) MACRO_LEFS="$(2)" DEF=$(1) NETLIST=$(3) \
  openroad -no_init -exit -threads 1 scripts/layout_netlist.tcl > $(3).log 2>&1 \
  || { tail -5 $(3).log; exit 1; }
endef

ifeq ($(TARGET_STAGE),synth)
$(TARGET_DIR)/ctr_part.v: $(BUILD)/ctr_part/synth/ctr_part.v
	@mkdir -p $(dir $@)
	cp $< $@

$(TARGET_DIR)/ctr_top.v: $(BUILD)/ctr_top/synth/ctr_top.v
	@mkdir -p $(dir $@)
	cp $< $@
else
$(TARGET_DIR)/ctr_part.v: $(BUILD)/ctr_part/$(TARGET_STAGE).def scripts/layout_netlist.tcl
	$(call layout_verilog,$<,$(TARGET_PLATFORM)/lef/fakeram_256x128.lef,$@)

$(TARGET_DIR)/ctr_top.v: $(BUILD)/ctr_top/$(TARGET_STAGE).def $(BUILD)/ctr_part/abstract/ctr_part.lef scripts/layout_netlist.tcl
	$(call layout_verilog,$<,$(TARGET_PLATFORM)/lef/fakeram7_256x32.lef $(BUILD)/ctr_part/abstract/ctr_part.lef,$@)
endif

# $(call judge,output,command) prints the result, keeps it, and passes on the status.
define judge
@mkdir -p $(dir $(1))
@$(2) > $(1); status=$$?; cat $(1); exit $$status
endef

# STRUCTURE
targets-gating: $(TARGET_NETLISTS)
	$(call judge,$(TARGET_DIR)/gating.txt,python3 scripts/gate_coverage.py --top ctr_top \
	  --list $(TARGET_DIR)/ungated_flops.txt $(TARGET_NETLISTS))

targets-vt: $(TARGET_NETLISTS)
	$(call judge,$(TARGET_DIR)/vt.txt,python3 scripts/vt_share.py --top ctr_top $(TARGET_NETLISTS))

# GATE-LEVEL SIMULATION
# The kit has Verilog models for RVT cells only, so every cell is modelled
# from its Liberty function, without delays, into the build folder.
TARGET_SIM := $(TARGET_DIR)/sim
TARGET_RUN_DIR := $(TARGET_GRADE_DIR)/sim
TARGET_BENCH := $(wildcard tb/models/fakeram*.sv) model/ctr_model_pkg.sv tb/ctr_tb_pkg.sv tb/ctr_tb_if.sv \
  tb/ctr_tb_env.sv tb/ctr_tb_test.sv tb/ctr_tb.sv tests/activity/ctr_activity.sv
# The generated code is compiled without optimization, because that saves
# more build time than the runs lose.
TARGET_BUILD := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --trace-vcd --trace-underscore \
  --build-jobs $(TARGET_THREADS) -MAKEFLAGS OPT_FAST=-O0

$(BUILD)/targets/cells.v: scripts/cell_models.py scripts/netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --output $@

$(TARGET_SIM)/obj/Vctr_activity: $(BUILD)/targets/cells.v $(TARGET_NETLISTS) $(TARGET_BENCH)
	@mkdir -p $(TARGET_SIM)
	@echo "building the gate-level testbench, log in $(TARGET_SIM)/build.log"
	@$(TARGET_BUILD) --top-module ctr_activity -Mdir $(TARGET_SIM)/obj $(BUILD)/targets/cells.v \
	  $(TARGET_NETLISTS) $(TARGET_BENCH) > $(TARGET_SIM)/build.log 2>&1 \
	  || { tail -n 40 $(TARGET_SIM)/build.log; exit 1; }
	@touch $@

# Each run is dumped from 20 ns before its window, taken from the RTL run.
# The gate-level run must pass the testbench, as the RTL run does.
window_workload := power
window_quarter := quarter
window_idle := idle

$(TARGET_RUN_DIR)/%.vcd: $(TARGET_SIM)/obj/Vctr_activity $(BENCH_DIR)/obj/Vctr_tb
	@mkdir -p $(TARGET_RUN_DIR)
	@$(BENCH_DIR)/obj/Vctr_tb +test=$* +period_ns=$(TARGET_PERIOD) > $(TARGET_RUN_DIR)/$*.rtl.log 2>&1 \
	  || { echo "RTL run $* failed"; exit 1; }
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "$(window_$*)_start_ns" {print $$3 - 20}' $(TARGET_RUN_DIR)/$*.rtl.log); \
	test -n "$$start" || { echo "RTL run $* gives no $(window_$*)_start_ns"; exit 1; }; \
	echo "gate-level run $*, dump from $$start ns"; \
	$(TARGET_SIM)/obj/Vctr_activity +test=$* +period_ns=$(TARGET_PERIOD) +vcd=$@ +dump_from_ns=$$start \
	  > $(TARGET_RUN_DIR)/$*.log 2>&1; \
	status=$$?; \
	last=$$(grep -v -e '^- ' -e '^$$' $(TARGET_RUN_DIR)/$*.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	   grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(TARGET_RUN_DIR)/$*.log; then \
	  echo "gate-level run $* FAIL, see $(TARGET_RUN_DIR)/$*.log"; \
	  grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(TARGET_RUN_DIR)/$*.log; \
	  rm -f $@; exit 1; \
	fi

# The power tool annotates leaf pins only, so each pin of the netlists takes
# the activity of its net in the window.
$(TARGET_RUN_DIR)/%.saif: $(TARGET_RUN_DIR)/%.vcd $(TARGET_NETLISTS) scripts/activity.py
	python3 scripts/activity.py --vcd $< --log $(TARGET_RUN_DIR)/$*.log --window $(window_$*) --saif $@ \
	  $(TARGET_NETLISTS)

targets-activity: $(addprefix $(TARGET_RUN_DIR)/,$(addsuffix .saif,$(TARGET_RUNS)))

.SECONDARY: $(addprefix $(TARGET_RUN_DIR)/,$(addsuffix .vcd,$(TARGET_RUNS)) $(addsuffix .saif,$(TARGET_RUNS)))

# MACRO ENABLES
targets-macros: $(addprefix $(TARGET_RUN_DIR)/,$(addsuffix .vcd,$(TARGET_RUNS)))
	@rm -f $(TARGET_GRADE_DIR)/macros.txt
	@status=0; \
	for run in $(TARGET_RUNS); do \
	  python3 scripts/macro_enables.py --vcd $(TARGET_RUN_DIR)/$$run.vcd --log $(TARGET_RUN_DIR)/$$run.log \
	    --run $$run >> $(TARGET_GRADE_DIR)/macros.txt || status=1; \
	done; \
	cat $(TARGET_GRADE_DIR)/macros.txt; exit $$status

# POWER
# Standard-cell power of each window at the typical corner, then the ratios.
ifneq ($(TARGET_STAGE),synth)
ifeq ($(TARGET_TOP_SPEF)$(TARGET_PART_SPEF),)
TARGET_TOP_SPEF := $(TARGET_DIR)/ctr_top.estimated.spef
TARGET_PART_SPEF := $(TARGET_DIR)/ctr_part.estimated.spef
TARGET_PARASITICS := parasitics estimated from placement
endif
endif
TARGET_PARASITICS ?= $(if $(TARGET_TOP_SPEF),extracted parasitics,no parasitics)
TARGET_SPEF := $(strip $(TARGET_TOP_SPEF) $(if $(TARGET_PART_SPEF),$(foreach part,0 1 2 3,u_part$(part)=$(TARGET_PART_SPEF))))
TARGET_LABEL := on the $(TARGET_STAGE) netlists with $(TARGET_PARASITICS)

# $(call estimate,DEF,macro LEFs,macro Liberty,SPEF)
define estimate
PLATFORM_DIR=$(TARGET_PLATFORM) MACRO_LEFS="$(2)" MACRO_LIBS="$(3)" DEF=$(1) SPEF=$(4) \
  openroad -no_init -exit -threads 1 scripts/estimate_parasitics.tcl > $(4).log 2>&1 \
  || { rm -f $(4); tail -5 $(4).log; exit 1; }
endef

$(TARGET_DIR)/ctr_part.estimated.spef: $(BUILD)/ctr_part/$(TARGET_STAGE).def scripts/estimate_parasitics.tcl
	$(call estimate,$<,$(TARGET_PLATFORM)/lef/fakeram_256x128.lef,$(TARGET_PLATFORM)/lib/NLDM/fakeram_256x128.lib,$@)

$(TARGET_DIR)/ctr_top.estimated.spef: $(BUILD)/ctr_top/$(TARGET_STAGE).def scripts/estimate_parasitics.tcl
	$(call estimate,$<,$(TARGET_PLATFORM)/lef/fakeram7_256x32.lef $(BUILD)/ctr_part/abstract/ctr_part.lef,$(TARGET_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(BUILD)/ctr_part/abstract/ctr_part.lib,$@)

# $(call power,corner,SAIF files,outputs,SPEF entries,log)
define power
mkdir -p $(TARGET_GRADE_DIR) && PLATFORM_DIR=$(TARGET_PLATFORM) TOP=ctr_top CORNER=$(1) NETLISTS="$(TARGET_NETLISTS)" SAIFS="$(2)" \
  OUTPUTS="$(3)" SPEF="$(4)" PARASITICS_REPORT=$(TARGET_GRADE_DIR)/parasitics.txt SCOPE=ctr_activity/tb/dut \
  PERIOD_NS=$(TARGET_PERIOD) ANNOTATED_MIN=99 \
  timeout $(TARGET_POWER_WALL_S) sta -no_init -exit -threads 1 scripts/power.tcl > $(5) 2>&1 \
  || { status=$$?; rm -f $(3); grep -h "^FAIL\|Error" $(5); echo "power at $(1) ended with status $$status, log in $(5)"; exit 1; }
endef

TARGET_POWER_WALL_S := 1800
TARGET_SAIFS := $(addprefix $(TARGET_RUN_DIR)/,$(addsuffix .saif,$(TARGET_RUNS)))
TARGET_POWER := $(addprefix $(TARGET_GRADE_DIR)/power_,$(addsuffix .txt,$(TARGET_RUNS)))

# One session reads the netlists and parasitics once, then each window's
# activity in turn.
$(TARGET_POWER) &: $(TARGET_SAIFS) $(TARGET_NETLISTS) $(TARGET_TOP_SPEF) $(TARGET_PART_SPEF) scripts/power.tcl
	$(call power,TT,$(TARGET_SAIFS),$(TARGET_POWER),$(TARGET_SPEF),$(TARGET_GRADE_DIR)/power.log)
	@grep -h "^parasitics\|^activity annotated\|^standard-cell power" $(TARGET_GRADE_DIR)/power.log

# POWER BY KIND
# The top's own standard-cell power in the full-load window, summed by the
# kinds of make cell-counts, on the same netlists, parasitics and activity as
# the power targets. A figure for tracing a change, not a target.
TARGET_BY_KIND := $(TARGET_GRADE_DIR)/power_by_kind
.PHONY: power-by-kind
power-by-kind: $(TARGET_RUN_DIR)/workload.saif $(TARGET_NETLISTS) scripts/power_by_kind.tcl scripts/power_by_kind.py
	@mkdir -p $(TARGET_GRADE_DIR)
	PLATFORM_DIR=$(TARGET_PLATFORM) NETLISTS="$(TARGET_NETLISTS)" SAIF=$< SPEF="$(TARGET_SPEF)" \
	  SCOPE=ctr_activity/tb/dut PERIOD_NS=$(TARGET_PERIOD) OUTPUT=$(TARGET_BY_KIND).report \
	  timeout $(TARGET_POWER_WALL_S) sta -no_init -exit -threads 1 scripts/power_by_kind.tcl > $(TARGET_BY_KIND).log 2>&1 \
	  || { grep -h "^FAIL\|Error" $(TARGET_BY_KIND).log; echo "power by kind failed, log in $(TARGET_BY_KIND).log"; exit 1; }
	@cells=$$(sed -n 's/^power by kind: \([0-9]*\) cells.*/\1/p' $(TARGET_BY_KIND).log); \
	test -n "$$cells" || { echo "power by kind: no cell count in $(TARGET_BY_KIND).log"; exit 1; }; \
	python3 scripts/power_by_kind.py --cells $$cells $(TARGET_BY_KIND).report > $(TARGET_BY_KIND).txt; \
	status=$$?; cat $(TARGET_BY_KIND).txt; exit $$status

# At the mission's grade, full-load standard-cell power stays below release
# 1.0's 77.76 mW.
TARGET_FULL_LOAD_MW_7500 := 77.76

targets-power: $(TARGET_POWER)
	$(call judge,$(TARGET_GRADE_DIR)/power.txt,python3 scripts/power_ratios.py --label "$(TARGET_LABEL) at grade $(GRADE)" \
	  $(if $(TARGET_FULL_LOAD_MW_$(GRADE)),--full-load-below $(TARGET_FULL_LOAD_MW_$(GRADE))) \
	  --workload $(TARGET_GRADE_DIR)/power_workload.txt --quarter $(TARGET_GRADE_DIR)/power_quarter.txt \
	  --idle $(TARGET_GRADE_DIR)/power_idle.txt --grade $(GRADE) --pending signoff/pending)

# FIGURES FOR INTEGRATION
# Leakage needs no parasitics, so the other corners take the full-load window
# in sessions of their own, side by side.
TARGET_CORNERS := SS FF
TARGET_LEAKAGE := $(foreach corner,$(TARGET_CORNERS),$(TARGET_GRADE_DIR)/leakage_$(corner).txt)
TARGET_TOP_REPORT ?= $(BUILD)/signoff/ctr_top$(GRADE_SUFFIX)/report.json
TARGET_PART_REPORT ?= $(BUILD)/signoff/ctr_part$(GRADE_SUFFIX)/report.json
TARGET_BUMPS ?= $(BUILD)/ctr_top/reports/bumps.txt
TARGET_TT_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT,\
  $(firstword $(sort $(wildcard $(TARGET_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))))

$(TARGET_LEAKAGE) &: $(TARGET_RUN_DIR)/workload.saif $(TARGET_NETLISTS) scripts/power.tcl
	@status=0; jobs=; \
	for corner in $(TARGET_CORNERS); do \
	  ( $(call power,$$corner,$(TARGET_RUN_DIR)/workload.saif,$(TARGET_GRADE_DIR)/leakage_$$corner.txt,,$(TARGET_GRADE_DIR)/leakage_$$corner.log) ) & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then rm -f $(TARGET_LEAKAGE); exit 1; fi
	@grep -h "^standard-cell power" $(addsuffix .log,$(basename $(TARGET_LEAKAGE)))

# Shares of the 3% budget at 1.25 times full load, in percent of the supply
TARGET_DROP_SHARE_TOP := 2.375
TARGET_DROP_SHARE_PART := 0.625

$(TARGET_GRADE_DIR)/power_figures.txt: $(TARGET_POWER) $(TARGET_LEAKAGE) $(TARGET_TOP_REPORT) $(TARGET_PART_REPORT) \
  $(TARGET_BUMPS) signoff/pending scripts/power_figures.py
	python3 scripts/power_figures.py --workload $(TARGET_GRADE_DIR)/power_workload.txt \
	  --quarter $(TARGET_GRADE_DIR)/power_quarter.txt --idle $(TARGET_GRADE_DIR)/power_idle.txt \
	  $(foreach corner,$(TARGET_CORNERS),--leakage $(corner)=$(TARGET_GRADE_DIR)/leakage_$(corner).txt) \
	  $(foreach lib,$(TARGET_TT_LIBS),--liberty $(lib)) --bumps $(TARGET_BUMPS) \
	  --signoff ctr_top=$(TARGET_TOP_REPORT) --signoff ctr_part=$(TARGET_PART_REPORT) \
	  --share ctr_top=$(TARGET_DROP_SHARE_TOP) --share ctr_part=$(TARGET_DROP_SHARE_PART) \
	  --grade $(GRADE) --pending signoff/pending --output $@ \
	  || { rm -f $@; exit 1; }

targets-figures: $(TARGET_GRADE_DIR)/power_figures.txt

# The figures of the final layout with its extracted parasitics belong to the
# targets run, so that the release run writes them.
ifeq ($(TARGET_STAGE):$(TARGET_PARASITICS),final:extracted parasitics)
targets: targets-figures
endif

# The table in the documents comes from the release run's figures. TARGET_RUN
# is that run's label in the run table.
TARGET_RUN ?=
targets-table: $(TARGET_GRADE_DIR)/power_figures.txt
	@test -n "$(TARGET_RUN)" || { echo "targets-table needs TARGET_RUN, the label of the run"; exit 1; }
	python3 scripts/power_table.py --figures $< --run "$(TARGET_RUN)" --output doc/power_figures$(GRADE_SUFFIX).rst
