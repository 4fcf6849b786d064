# CLOCK GATE CHECKS
# The testbench's runs with a probe at every macro clock pin and a watch on
# the root gate while the block sleeps, built like the testbench itself. Each
# run word names the windows the run must exercise at every macro, and sleep
# for a run that must reach it.

CLOCK_DIR         := build/clock_checks
CLOCK_FILES       := tests/clocks/ctr_clock_probe.sv tests/clocks/ctr_clocks.sv
CLOCK_SECONDS     := 40
CLOCK_RUN_LIMIT_S := 120
CLOCK_RUNS        := workload:lookup,config random:lookup,config quarter:lookup,config \
                     idle:lookup,config,sleep bist:lookup,config,bist,sleep reset_core:lookup,config,sleep \
                     reset_tap:lookup,config config:lookup,config backpressure:lookup,config \
                     malformed:lookup,config window:lookup,config bist_fault:lookup,config,bist

.PHONY: clock-checks clock-checks-faults clock-mutants

# Everything the script needs comes from here and from the testbench's own
# settings, which must be present.
clock_environment = CLOCK_DIR='$(CLOCK_DIR)' CLOCK_BUILD='$(BENCH_BUILD)' CLOCK_RUNS='$(CLOCK_RUNS)' \
  CLOCK_FILES='$(CLOCK_FILES)' CLOCK_TB_FILES='$(BENCH_FILES)' CLOCK_PERIOD='$(BENCH_PERIOD)' \
  CLOCK_SECONDS='$(CLOCK_SECONDS)' CLOCK_RUN_LIMIT_S='$(CLOCK_RUN_LIMIT_S)' BENCH_RUNS='$(BENCH_RUNS)' \
  BENCH_FAULT='$(BENCH_FAULT)'

# SOURCE STAMP
$(CLOCK_DIR)/inputs.sha256: FORCE
	@test -n '$(BENCH_BUILD)' || { echo "clock checks: tb/bench.mk gives no build command"; exit 1; }
	@mkdir -p $(@D)
	@{ echo '$(BENCH_BUILD)'; sha256sum $(BENCH_RTL) $(BENCH_FILES) $(CLOCK_FILES); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# BUILD
$(CLOCK_DIR)/obj/Vctr_clocks: $(CLOCK_DIR)/inputs.sha256
	@echo "building the clock checks, log in $(CLOCK_DIR)/build.log"
	@$(BENCH_BUILD) --top-module ctr_clocks -Mdir $(CLOCK_DIR)/obj $(BENCH_RTL) $(BENCH_FILES) $(CLOCK_FILES) \
	  > $(CLOCK_DIR)/build.log 2>&1 || { tail -n 40 $(CLOCK_DIR)/build.log; exit 1; }
	@touch $@

# RUNS
clock-checks: $(CLOCK_DIR)/obj/Vctr_clocks
	@$(clock_environment) scripts/clock_checks.sh runs $< $(CLOCK_DIR)

# PLANTED FAULTS AND MUTANTS
# Both work on copies of the RTL under the build folder.
clock-checks-faults:
	@$(clock_environment) scripts/clock_checks.sh faults

clock-mutants:
	@$(clock_environment) scripts/clock_checks.sh mutants
