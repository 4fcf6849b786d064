# VIEW CHECK
# Each timing view against the final netlists of both levels on the sign-off
# run's extraction, under the same integration constraints: the worst setup
# and hold slack through every port must agree to within VIEW_TOLERANCE ps.
# VIEW_DIR may point at views elsewhere, which are then taken as they are.
VIEW_DIR ?= $(TOP_VIEWS)
VIEW_CHECK_DIR ?= $(BUILD)/views_check
PART_SIGNOFF ?= $(BUILD)/signoff/ctr_part$(LAYOUT_SUFFIX)
VIEW_TOLERANCE := 10
VIEW_THREADS := 2
VIEW_TIME_LIMIT := 1800
VIEW_RUNS := $(foreach mode,$(TOP_MODES),$(foreach corner,SS TT FF,$(mode)-$(corner)))
PESSIMISM_RUNS := func-SS func-FF shift-SS shift-FF
VIEW_CHECK_ENV := VIEW_DIR=$(VIEW_DIR) VIEW_SDC_PREFIX=ctr_top$(LAYOUT_SUFFIX) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) TOP_SIGNOFF=$(TOP_SIGNOFF) \
  PART_SIGNOFF=$(PART_SIGNOFF) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
  VIEW_THREADS=$(VIEW_THREADS) VIEW_TIME_LIMIT=$(VIEW_TIME_LIMIT) VIEW_RUNS="$(VIEW_RUNS)" \
  PESSIMISM_RUNS="$(PESSIMISM_RUNS)"

.PHONY: validate-views views-pessimism

validate-views: $(if $(filter $(TOP_VIEWS),$(VIEW_DIR)),$(TOP_TIMING_VIEWS) $(TOP_INTEGRATION_SDC))
	@mkdir -p $(VIEW_CHECK_DIR)
	@$(VIEW_CHECK_ENV) scripts/validate_views.sh check > $(VIEW_CHECK_DIR)/check.txt 2>&1; \
	  status=$$?; cat $(VIEW_CHECK_DIR)/check.txt; exit $$status

# What the views and their constraints leave out of the sign-off
# constraints, measured on the netlist at the sign-off corners against the
# slacks that validate-views leaves.
views-pessimism:
	@$(VIEW_CHECK_ENV) scripts/validate_views.sh pessimism > $(VIEW_CHECK_DIR)/pessimism.txt 2>&1; \
	  status=$$?; cat $(VIEW_CHECK_DIR)/pessimism.txt; exit $$status
