BUILD := build

.PHONY: all synth synth-part synth-top equiv equiv-part equiv-top equiv-placed model ci signoff FORCE
.DELETE_ON_ERROR:

all: synth

# SPEED GRADES
# GRADE picks the grade of the bench, flat timing and power targets. The
# layouts are synthesized and closed at LAYOUT_GRADE and serve every grade.
include designs/grades.mk
GRADE ?= $(LAYOUT_GRADE)
grade_suffix = $(if $(filter $(BASE_GRADE),$(1)),,_$(1))
GRADE_SUFFIX := $(call grade_suffix,$(GRADE))
LAYOUT_SUFFIX := $(call grade_suffix,$(LAYOUT_GRADE))
PERIOD_NS := $(GRADE_PERIOD_NS_$(GRADE))
ifeq ($(PERIOD_NS),)
$(error GRADE $(GRADE) has no period in designs/grades.mk)
endif
# Registers on port paths are held to 5% of the faster grade's period from
# their level's mean arrival at both grades, by the clock stage and by flat
# timing.
PORT_REGISTER_LIMIT_PS := $(shell echo '$(GRADE_PERIOD_NS_$(LAYOUT_GRADE))' | awk '{printf "%g", 50 * $$1}')

include tools/tools.mk
-include tb/bench.mk
BENCH_PERIOD := $(PERIOD_NS)
-include flow/flow.mk
include scripts/targets.mk
include scripts/clock_checks.mk
include scripts/crosstalk.mk

# SOURCES
PKG := rtl/ctr_pkg.sv
PART_RTL := $(PKG) rtl/ctr_clock_gate.sv rtl/ctr_sram.sv rtl/ctr_mbist.sv $(sort $(wildcard rtl/ctr_part*.sv))
TOP_RTL := $(PKG) $(sort $(filter-out $(PKG),$(wildcard rtl/*.sv)))

PART_SDC := $(wildcard constraints/ctr_part*_func.sdc constraints/ctr_part*_shift.sdc) constraints/ctr_part.sdc
TOP_SDC := $(wildcard constraints/ctr_top*_func.sdc constraints/ctr_top*_shift.sdc) constraints/ctr_top.sdc
PART_SYNTH_SDC := constraints/ctr_part$(LAYOUT_SUFFIX)_func.sdc
TOP_SYNTH_SDC := constraints/ctr_top$(LAYOUT_SUFFIX)_func.sdc

# GENERATED GRADE FILES
# Each grade's design descriptions and mode constraints are written by
# scripts/grades.py and committed; grades-check fails when one is stale.
.PHONY: grades grades-check
grades:
	python3 scripts/grades.py

grades-check:
	python3 scripts/grades.py --check

# CONTENT STAMPS
# $(call stamp,file,words,files) writes a hash of the words and of the files'
# contents, and replaces the stamp only when that hash changes. A stage that
# depends on the stamp is then redone on a change of content, never of date.
define stamp
@mkdir -p $(dir $(1))
@sha256sum $(3) > $(1).files || { rm -f $(1).files; exit 1; }
@{ echo '$(2)'; cat $(1).files; } | sha256sum | cut -d' ' -f1 > $(1).new
@rm -f $(1).files
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
SYNTH_PART := $(BUILD)/ctr_part/synth
SYNTH_TOP := $(BUILD)/ctr_top/synth

synth: synth-part synth-top
synth-part: $(SYNTH_PART)/ctr_part.v
synth-top: $(SYNTH_TOP)/ctr_top.v

$(SYNTH_PART)/inputs.sha256: FORCE
	$(call stamp,$@,$(SYNTH_VERSION) $(SYNTH_THREADS) $(LIB_DIR) $(PART_SYNTH_SDC) $(PART_RTL),$(PART_RTL) $(PART_SDC) $(SYNTH_FILES))

$(SYNTH_PART)/ctr_part.v: $(SYNTH_PART)/inputs.sha256
	$(call synthesize,ctr_part,$(SYNTH_PART),$(PART_RTL),$(PART_SYNTH_SDC))

$(SYNTH_TOP)/inputs.sha256: FORCE
	$(call stamp,$@,$(SYNTH_VERSION) $(SYNTH_THREADS) $(LIB_DIR) $(TOP_SYNTH_SDC) $(TOP_RTL),$(TOP_RTL) $(TOP_SDC) $(SYNTH_FILES))

$(SYNTH_TOP)/ctr_top.v: $(SYNTH_TOP)/inputs.sha256
	$(call synthesize,ctr_top,$(SYNTH_TOP),$(TOP_RTL),$(TOP_SYNTH_SDC))

# EQUIVALENCE
EQUIV_PART := $(BUILD)/ctr_part/equiv/synth
EQUIV_TOP := $(BUILD)/ctr_top/equiv/synth

equiv: equiv-part equiv-top
equiv-part: $(EQUIV_PART)/equivalent
equiv-top: $(EQUIV_TOP)/equivalent

$(EQUIV_PART).sha256: $(SYNTH_PART)/ctr_part.v FORCE
	$(call stamp,$@,$(EQUIV_VERSION) $(EQUIV_WALL_S),$(SYNTH_PART)/ctr_part.v $(SYNTH_PART)/reference.v tools/ctr_part_synth.equiv.yaml)

$(EQUIV_PART)/equivalent: $(EQUIV_PART).sha256
	$(call equivalence,tools/ctr_part_synth.equiv.yaml,$(EQUIV_PART),$(SYNTH_PART)/ctr_part.v,$(SYNTH_PART))
	touch $@

$(EQUIV_TOP).sha256: $(SYNTH_TOP)/ctr_top.v FORCE
	$(call stamp,$@,$(EQUIV_VERSION) $(EQUIV_WALL_S),$(SYNTH_TOP)/ctr_top.v $(SYNTH_TOP)/reference.v tools/ctr_top_synth.equiv.yaml)

$(EQUIV_TOP)/equivalent: $(EQUIV_TOP).sha256
	$(call equivalence,tools/ctr_top_synth.equiv.yaml,$(EQUIV_TOP),$(SYNTH_TOP)/ctr_top.v,$(SYNTH_TOP))
	touch $@

# The last database of the continuous integration flow holds the stitched scan
# chains, which the check takes off with the scan outputs.
PLACED_PART_DB ?= $(BUILD)/ctr_part/scan_stitch.odb
EQUIV_PLACED := $(BUILD)/ctr_part/equiv/placed

equiv-placed: $(EQUIV_PLACED)/equivalent

$(EQUIV_PLACED).v: FORCE
	@mkdir -p $(dir $@)
	$(call layout_netlist,$(PLACED_PART_DB),$@)

$(EQUIV_PLACED).sha256: $(EQUIV_PLACED).v $(SYNTH_PART)/ctr_part.v FORCE
	$(call stamp,$@,$(EQUIV_VERSION) $(EQUIV_WALL_S) $(PART_RTL),$(EQUIV_PLACED).v $(PART_RTL) tools/ctr_part_placed.equiv.yaml)

$(EQUIV_PLACED)/equivalent: $(EQUIV_PLACED).sha256
	$(call equivalence_scan,tools/ctr_part_placed.equiv.yaml,$(EQUIV_PLACED),$(EQUIV_PLACED).v,$(SYNTH_PART),ctr_part,$(PART_RTL))
	touch $@

# REFERENCE MODEL
model: check-model

# CONTINUOUS INTEGRATION
# The testbench, coverage and mutants at both levels, the partition placed
# globally with its chains stitched and proved equal to the RTL, and each
# level's constraints judged early, the partition on that layout and the top
# on its synthesized netlist. scripts/ci.sh runs the steps and counts them.
ci:
	scripts/ci.sh

# FOUR-STATE RESET CHECK
.PHONY: xcheck xcheck-netlist scan-shift scan-shift-part scan-shift-top

KIT_CELLS := $(BUILD)/cells/asap7_kit_cells.v
MEMORY_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_BENCH := tests/xcheck/ctr_xcheck_tb.sv
XCHECK_RTL ?= $(TOP_RTL)
XCHECK_TOP_NETLIST ?= $(SYNTH_TOP)/ctr_top.v
XCHECK_PART_NETLIST ?= $(SYNTH_PART)/ctr_part.v

# The kit models its cells in RVT only, so the LVT and SLVT names are made
# from the same functions for netlist runs.
$(KIT_CELLS): scripts/kit_cells.tcl
	tclsh scripts/kit_cells.tcl $(PLATFORM_DIR)/verilog/stdcell $@ R L SL

xcheck:
	@mkdir -p $(XCHECK_DIR)/rtl
	printf '%s\n' tb/models/ICGx2_ASAP7_75t_L.sv $(MEMORY_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/rtl/files.f
	$(call simulate,ctr_xcheck_tb,$(XCHECK_DIR)/rtl,+period_ns=$(PERIOD_NS))
	grep -h '^XCHECK' $(XCHECK_DIR)/rtl/sim.log
	grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/rtl/sim.log

xcheck-netlist: $(KIT_CELLS) $(XCHECK_TOP_NETLIST) $(XCHECK_PART_NETLIST)
	@mkdir -p $(XCHECK_DIR)/netlist
	printf '%s\n' $(KIT_CELLS) $(MEMORY_MODELS) $(PKG) $(XCHECK_PART_NETLIST) $(XCHECK_TOP_NETLIST) \
	  $(XCHECK_BENCH) > $(XCHECK_DIR)/netlist/files.f
	$(call simulate,ctr_xcheck_tb,$(XCHECK_DIR)/netlist,$(SIM_NETLIST) +period_ns=$(PERIOD_NS))
	grep -h '^XCHECK' $(XCHECK_DIR)/netlist/sim.log
	grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/netlist/sim.log

# SCAN SHIFT
# The chains are traced in each layout database, which also gives the netlist
# that is shifted. The top runs with the partition's netlist, so every chain
# is shifted end to end.
SCAN_DIR := $(BUILD)/scan
SCAN_PART_DB ?= $(PART_DIR)/placed.odb
SCAN_TOP_DB ?= $(TOP_DIR)/placed.odb
SCAN_BENCH := tests/scan/ctr_scan_check.sv

scan-shift: scan-shift-top

scan-shift-part: $(KIT_CELLS)
	@mkdir -p $(SCAN_DIR)/ctr_part
	LAYOUT_DB=$(SCAN_PART_DB) CHAINS=$(SCAN_DIR)/ctr_part/chains.txt NETLIST=$(SCAN_DIR)/ctr_part/netlist.v \
	  $(PNR) scripts/scan_chains.tcl > $(SCAN_DIR)/ctr_part/chains.log 2>&1 \
	  || { grep -v '^chain' $(SCAN_DIR)/ctr_part/chains.log | head -20; exit 1; }
	printf '%s\n' $(KIT_CELLS) $(MEMORY_MODELS) $(SCAN_DIR)/ctr_part/netlist.v $(SCAN_BENCH) \
	  tests/scan/ctr_scan_part_tb.sv > $(SCAN_DIR)/ctr_part/files.f
	$(call simulate,ctr_scan_part_tb,$(SCAN_DIR)/ctr_part,$(SIM_NETLIST) +chains=$(SCAN_DIR)/ctr_part/chains.txt)
	grep -h '^SCAN' $(SCAN_DIR)/ctr_part/sim.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/ctr_part/sim.log

scan-shift-top: scan-shift-part
	@mkdir -p $(SCAN_DIR)/ctr_top
	LAYOUT_DB=$(SCAN_TOP_DB) PART_CHAINS=$(SCAN_DIR)/ctr_part/chains.txt CHAINS=$(SCAN_DIR)/ctr_top/chains.txt \
	  NETLIST=$(SCAN_DIR)/ctr_top/netlist.v $(PNR) scripts/scan_chains.tcl > $(SCAN_DIR)/ctr_top/chains.log 2>&1 \
	  || { grep -v '^chain' $(SCAN_DIR)/ctr_top/chains.log | head -20; exit 1; }
	printf '%s\n' $(KIT_CELLS) $(MEMORY_MODELS) $(SCAN_DIR)/ctr_part/netlist.v $(SCAN_DIR)/ctr_top/netlist.v \
	  $(SCAN_BENCH) tests/scan/ctr_scan_top_tb.sv > $(SCAN_DIR)/ctr_top/files.f
	$(call simulate,ctr_scan_top_tb,$(SCAN_DIR)/ctr_top,$(SIM_NETLIST) +chains=$(SCAN_DIR)/ctr_top/chains.txt)
	grep -h '^SCAN' $(SCAN_DIR)/ctr_top/sim.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/ctr_top/sim.log

# FLAT TIMING
# Both levels' final netlists and parasitics from their sign-off runs, each
# partition copy with its own parasitics, in both modes at the slow and fast
# corners. The four runs go side by side. The memory clock pins that the
# functional runs list over their limit are judged with the pending list.
FLAT_DIR := $(BUILD)/flat/grade_$(GRADE)
FLAT_PART_SIGNOFF ?= $(BUILD)/signoff/ctr_part$(GRADE_SUFFIX)
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/ctr_top$(GRADE_SUFFIX)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for run in func-SS func-FF shift-SS shift-FF; do \
	  MODE=$${run%-*} CORNER=$${run#*-} PART_SIGNOFF=$(FLAT_PART_SIGNOFF) TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) \
	    SDC=constraints/ctr_top$(GRADE_SUFFIX)_$${run%-*}.sdc PORT_REGISTER_LIMIT_PS=$(PORT_REGISTER_LIMIT_PS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit -threads 2 scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$$run.log 2>&1 & \
	done; wait
	@grep -h '^FLAT' $(FLAT_DIR)/*.log
	@status=0; \
	for run in func-SS func-FF shift-SS shift-FF; do \
	  grep -q '^FLAT PASS' $(FLAT_DIR)/$$run.log || { echo "flat timing $$run failed or did not finish"; status=1; }; \
	done; \
	python3 scripts/flat_memories.py --grade $(GRADE) --pending signoff/pending $(FLAT_DIR) || status=1; \
	exit $$status

# PENDING ROWS
# Each check that reads the pending list is run on small synthetic reports:
# a miss that its row holds stays open, and a worse miss, a miss without a
# row and a row whose check passes must each fail.
.PHONY: pending-faults
pending-faults:
	python3 tests/pending/faults.py $(BUILD)/pending_faults

# PLACED SIZE
# Cells of each level by kind, and of the whole block with four partitions.
# The table is printed even when the ceiling fails.
.PHONY: cell-counts cell-counts-part cell-counts-top buffer-classes
cell-counts:
	@mkdir -p $(BUILD)
	@python3 scripts/cell_counts.py --part $(PART_DIR)/final.def --top $(TOP_DIR)/final.def --pending signoff/pending \
	  > $(BUILD)/cell_counts.txt; status=$$?; cat $(BUILD)/cell_counts.txt; exit $$status

# Each level right after its ECO stage. The partition is judged on its four
# copies, and the top on its own cells with the partition's count from the
# partition's run, which must be newer than the partition's final DEF.
cell-counts-part:
	@python3 scripts/cell_counts.py --part $(PART_DIR)/final.def --pending signoff/pending \
	  > $(PART_DIR)/cell_counts.txt; status=$$?; cat $(PART_DIR)/cell_counts.txt; exit $$status

cell-counts-top:
	@test $(PART_DIR)/cell_counts.txt -nt $(PART_DIR)/final.def \
	  || { echo "no partition count newer than $(PART_DIR)/final.def: run make cell-counts-part"; exit 1; }
	@cells=$$(awk '$$1 == "cells" && NF == 3 {print $$2}' $(PART_DIR)/cell_counts.txt); \
	  test -n "$$cells" || { echo "no cells row in $(PART_DIR)/cell_counts.txt"; exit 1; }; \
	  python3 scripts/cell_counts.py --top $(TOP_DIR)/final.def --part-cells $$cells --pending signoff/pending \
	  > $(TOP_DIR)/cell_counts.txt; status=$$?; cat $(TOP_DIR)/cell_counts.txt; exit $$status

# The spare groups' places and cells for the integration notes, generated
# from the final layouts and committed.
.PHONY: spare-groups
spare-groups:
	python3 scripts/spare_groups.py --part $(PART_DIR)/final.def --top $(TOP_DIR)/final.def > doc/spare_groups.rst

# Hold, repair and clock delay buffers of the final layouts by the path each
# one serves.
buffer-classes:
	@mkdir -p $(BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/buffer_classes.py $(PART_DIR)/final.def $(TOP_DIR)/final.def \
	  > $(BUILD)/buffer_classes.txt
	@sed -n '/^whole block.*hold and repair/,/^  cell counts/p' $(BUILD)/buffer_classes.txt

# SLVT CENSUS
# Where each level's SLVT cells come from: the stage that added or swapped
# each one in, its kind and its place, from every stage's DEF.
.PHONY: vt-census
vt-census:
	@mkdir -p $(BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/vt_census.py $(PART_DIR) $(TOP_DIR) > $(BUILD)/vt_census.txt
	@cat $(BUILD)/vt_census.txt

# Clock offset and slack at the partition boundary of the top's final layout,
# at SS and FF.
.PHONY: boundary-offset
boundary-offset:
	@mkdir -p $(TOP_DIR)/reports
	@for corner in slow fast; do \
	  $(TOP_ENV) STAGE=final CORNER=$$corner OUTPUT=$(TOP_DIR)/reports/boundary_$$corner.txt \
	    $(PNR) scripts/boundary_offset.tcl > $(TOP_DIR)/boundary_$$corner.log 2>&1 \
	    || { grep -h "BOUNDARY FAIL" $(TOP_DIR)/boundary_$$corner.log || tail -5 $(TOP_DIR)/boundary_$$corner.log; exit 1; }; \
	  cat $(TOP_DIR)/reports/boundary_$$corner.txt; \
	done

# HAND-OFF
include scripts/handoff.mk

# SIGN-OFF
# Every level from synthesis to GDS, the sign-off command on each, and the
# project's own checks on the final layouts; scripts/signoff.sh counts them.
signoff:
	scripts/signoff.sh

FORCE:
