# Testbench runs in the simulator Poppy, four-state
#
# make -f tools/sim.mk sim            every run of tb/tests.list
# make -f tools/sim.mk sim-hits-6     one run, named after its test and seed

POPPY ?= poppy
SIM_THREADS ?= 4
SIM_BUILD ?= build/poppy
SIM_PERIOD ?= 1.111
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RUNS := $(shell sed -n 's/^+test=\([a-z_]*\) +seed=\([0-9]*\)$$/\1-\2/p' tb/tests.list)

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))

sim: $(addprefix sim-,$(SIM_RUNS))
	@echo "all $(words $(SIM_RUNS)) runs passed in the simulator"

# Design files, package first, kit cells as libraries, then the bench
$(SIM_BUILD)/files.f: tb/bench.f $(wildcard rtl/*.sv models/*.v)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(SIM_BUILD)
	@{ echo rtl/mts_pkg.sv; ls rtl/*.sv | grep -v '^rtl/mts_pkg.sv$$'; ls models/*.v; \
	   for library in $(SIM_CELLS)/asap7sc7p5t_*.v; do echo "-v $$library"; done; cat tb/bench.f; } > $@

# One run passes when its last line is BENCH PASS
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BUILD)/files.f
	@test=$$(echo $* | sed 's/-[0-9]*$$//'); seed=$$(echo $* | sed 's/.*-//'); \
	 echo "running $$test with seed $$seed"; \
	 $(POPPY) sim -f $(SIM_BUILD)/files.f --timescale 1ns/1ps --top mts_tb --seed $$seed \
	   --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	   +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$*.log 2>&1; \
	 status=$$?; \
	 if [ $$status -eq 0 ] && [ "$$(tail -1 $(SIM_BUILD)/$*.log)" = "BENCH PASS" ]; then \
	   echo "pass  $*"; \
	 else \
	   echo "FAIL  $*, see $(SIM_BUILD)/$*.log"; grep "BENCH\|ERROR" $(SIM_BUILD)/$*.log | head -5; exit 1; \
	 fi
