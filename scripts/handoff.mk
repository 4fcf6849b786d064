# INPUTS
# The final layouts and the last sign-off runs of both levels. Each input can
# be pointed elsewhere, for example at a kept copy of an earlier build.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_GDS ?= $(TOP_GDS)
HANDOFF_ABSTRACT ?= $(TOP_VIEWS)/ctr_top.lef
HANDOFF_VIEWS ?= $(TOP_TIMING_VIEWS)
HANDOFF_SDC ?= $(TOP_INTEGRATION_SDC)
HANDOFF_BUMPS ?= $(TOP_DIR)/reports/bumps.txt
# Each grade's power figures, named in the set as its sign-off configurations
# are (power_figures.txt, power_figures_8533.txt).
HANDOFF_POWER ?= $(foreach grade,$(GRADES),$(BUILD)/targets/final/grade_$(grade)/power_figures.txt)
HANDOFF_POWER_FILES := $(foreach grade,$(GRADES),power_figures$(call grade_suffix,$(grade)).txt)
HANDOFF_SDC_PREFIXES := $(foreach grade,$(GRADES),ctr_top$(call grade_suffix,$(grade)))
HANDOFF_CORNERS := SS TT FF

HANDOFF_NETLISTS := $(TOP_SIGNOFF)/layout/final.v $(PART_SIGNOFF)/layout/final.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_SIGNOFF)/parasitics/$(corner).spef \
  $(PART_SIGNOFF)/parasitics/$(corner).spef)

# CHECK SETTINGS
# Every mode in HANDOFF_MODES needs a timing view at every corner. A bump pad
# is the top's pad_size (um) on a side. Up to HANDOFF_UNANNOTATED percent of
# the drivers may lack parasitics.
HANDOFF_SET ?= $(HANDOFF_DIR)
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_FAULTS_DIR ?= $(BUILD)/handoff_faults
HANDOFF_MODES ?= func shift
HANDOFF_BUMP_PAD := 16.0
HANDOFF_UNANNOTATED := 0.5
HANDOFF_THREADS := 4
PYTHON_EXE ?= python3
HANDOFF_CHECK_ENV := PLATFORM_DIR=$(PLATFORM_DIR) PNR="$(PNR)" PYTHON_EXE=$(PYTHON_EXE) \
  MODES="$(HANDOFF_MODES)" SDC_PREFIXES="$(HANDOFF_SDC_PREFIXES)" POWER_FILES="$(HANDOFF_POWER_FILES)" BUMP_PAD=$(HANDOFF_BUMP_PAD) UNANNOTATED_SHARE=$(HANDOFF_UNANNOTATED) \
  THREADS=$(HANDOFF_THREADS)

.PHONY: handoff handoff-check handoff-faults

# HAND-OFF SET
# The inputs are taken as the last build and sign-off runs left them, and no
# layout stage is started from here: the sign-off's netlists and parasitics
# must be of the same layout as the GDS and the views. The set is written
# beside the old one and moved over it at the end, so that a failed run
# leaves no partial set.
HANDOFF_INPUTS = $(HANDOFF_GDS) $(HANDOFF_ABSTRACT) $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_NETLISTS) \
  $(HANDOFF_SPEF) $(HANDOFF_BUMPS) $(HANDOFF_POWER)

handoff:
	@test -n "$(strip $(HANDOFF_VIEWS))" || { echo "handoff: no timing views, TOP_TIMING_VIEWS is empty"; exit 1; }
	@test -n "$(strip $(HANDOFF_SDC))" || { echo "handoff: no constraints, TOP_INTEGRATION_SDC is empty"; exit 1; }
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF_DIR).new && mkdir -p $(HANDOFF_DIR).new
	cp $(HANDOFF_GDS) $(HANDOFF_DIR).new/ctr_top.gds
	cp $(HANDOFF_ABSTRACT) $(HANDOFF_DIR).new/ctr_top.lef
	cp $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_DIR).new/
	cp $(TOP_SIGNOFF)/layout/final.v $(HANDOFF_DIR).new/ctr_top.v
	cp $(PART_SIGNOFF)/layout/final.v $(HANDOFF_DIR).new/ctr_part.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR).new/ctr_top_$$corner.spef && \
	  cp $(PART_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR).new/ctr_part_$$corner.spef || exit 1; \
	done
	cp $(HANDOFF_BUMPS) $(HANDOFF_DIR).new/bumps.txt
	$(foreach grade,$(GRADES),cp $(BUILD)/targets/final/grade_$(grade)/power_figures.txt \
	  $(HANDOFF_DIR).new/power_figures$(call grade_suffix,$(grade)).txt && ) true
	@expected=$$(( 11 + $(words $(HANDOFF_POWER) $(HANDOFF_VIEWS) $(HANDOFF_SDC)) )); found=$$(ls $(HANDOFF_DIR).new | wc -l); \
	test $$found -eq $$expected || { echo "handoff: $$found files for $$expected inputs, two share a name"; exit 1; }
	git rev-parse HEAD | sed 's/^/commit /' > $(HANDOFF_DIR).manifest
	changed=$$(git status --porcelain | wc -l); \
	if [ $$changed -eq 0 ]; then echo "tree clean"; else echo "tree modified ($$changed paths)"; fi >> $(HANDOFF_DIR).manifest
	cd $(HANDOFF_DIR).new && sha256sum * >> $(abspath $(HANDOFF_DIR)).manifest
	mv $(HANDOFF_DIR).manifest $(HANDOFF_DIR).new/manifest.txt
	rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_DIR).new $(HANDOFF_DIR)
	head -n 2 $(HANDOFF_DIR)/manifest.txt
	@echo "$$(ls $(HANDOFF_DIR) | wc -l) files in $(HANDOFF_DIR)"

# INTEGRATION CHECK
# Reads the set in place, with the kit alone, from an empty folder of its own.
handoff-check:
	$(HANDOFF_CHECK_ENV) scripts/handoff_check.sh $(HANDOFF_SET) $(HANDOFF_CHECK_DIR)

# Broken copies of the set, each of which the check must fail.
handoff-faults:
	$(HANDOFF_CHECK_ENV) scripts/handoff_faults.sh $(HANDOFF_SET) $(HANDOFF_FAULTS_DIR)
