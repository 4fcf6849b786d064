BUILD := build

.PHONY: all synth synth-part synth-top equiv equiv-part equiv-top equiv-placed model ci signoff FORCE
.DELETE_ON_ERROR:

all: synth

include tools/tools.mk
-include tb/bench.mk
-include flow/flow.mk

# SOURCES
PKG := rtl/ctr_pkg.sv
PART_RTL := $(PKG) rtl/ctr_sram.sv rtl/ctr_mbist.sv $(sort $(wildcard rtl/ctr_part*.sv))
TOP_RTL := $(PKG) $(sort $(filter-out $(PKG),$(wildcard rtl/*.sv)))

PART_SDC := constraints/ctr_part_func.sdc constraints/ctr_part_shift.sdc constraints/ctr_part.sdc
TOP_SDC := constraints/ctr_top_func.sdc constraints/ctr_top_shift.sdc constraints/ctr_top.sdc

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
	$(call stamp,$@,$(SYNTH_VERSION) $(SYNTH_THREADS) $(LIB_DIR) $(PART_RTL),$(PART_RTL) $(PART_SDC) $(SYNTH_FILES))

$(SYNTH_PART)/ctr_part.v: $(SYNTH_PART)/inputs.sha256
	$(call synthesize,ctr_part,$(SYNTH_PART),$(PART_RTL))

$(SYNTH_TOP)/inputs.sha256: FORCE
	$(call stamp,$@,$(SYNTH_VERSION) $(SYNTH_THREADS) $(LIB_DIR) $(TOP_RTL),$(TOP_RTL) $(TOP_SDC) $(SYNTH_FILES))

$(SYNTH_TOP)/ctr_top.v: $(SYNTH_TOP)/inputs.sha256
	$(call synthesize,ctr_top,$(SYNTH_TOP),$(TOP_RTL))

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
# The partition is placed globally with its chains stitched, and its last
# netlist is proved equal to the RTL. Each level's constraints are then judged
# early, the partition on that layout and the top on its synthesized netlist.
CI_CHECKS := lock,design,bench

ci:
	signoff run signoff/ctr_top.toml --only $(CI_CHECKS)
	signoff run signoff/ctr_part.toml --only $(CI_CHECKS)
	$(MAKE) ci-place
	$(MAKE) equiv-placed
	signoff run signoff/ctr_part.toml --early $(BUILD)/ctr_part/scan_stitch.def
	$(MAKE) synth-top
	signoff run signoff/ctr_top.toml --early $(SYNTH_TOP)/ctr_top.v

# SIGN-OFF
signoff: synth place
	signoff run signoff/ctr_part.toml
	signoff run signoff/ctr_top.toml

FORCE:
