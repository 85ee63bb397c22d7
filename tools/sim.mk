SIM_TOP := vffn_tb
SIM_BENCH := tb/vffn_model.sv tb/vffn_scenarios.sv tb/vffn_tb.sv
SIM_DESIGN = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv))
SIM_RUNS := tb/runs.txt
SIM_DIR := build/tb
SIM_SEED ?= 1
SIM_THREADS := 2
SIM_PERIOD := +period_ns=1

.PHONY: sim sim-verilator

# RUN LOOP
# $(1) names the logs, $(2) is the command that takes one run's plusargs. A run passes when it exits 0,
# prints no BENCH FAIL and its last line, past the simulator's own closing lines, is BENCH PASS.
define sim_runs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(SIM_DIR)/$(1)_$$name.log; \
	  start=$$(date +%s%N); \
	  $(2) $$args $(SIM_PERIOD) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$name $$elapsed ms"; \
	  else \
	    echo "FAIL $$name $$elapsed ms, exit $$status, log $$log"; \
	    failed=1; \
	  fi; \
	done < $(SIM_RUNS); \
	exit $$failed
endef

# POPPY
$(SIM_DIR)/files.f: $(SIM_BENCH) $(SIM_DESIGN) $(SIM_RUNS)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_BENCH) $(SIM_DESIGN) > $@

sim: $(SIM_DIR)/files.f
	$(call sim_runs,poppy,poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads 1 --build-threads $(SIM_THREADS))

# VERILATOR
$(SIM_DIR)/verilator/V$(SIM_TOP): $(SIM_BENCH) $(SIM_DESIGN)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) \
	  -Mdir $(SIM_DIR)/verilator $(SIM_BENCH) $(SIM_DESIGN) > $(SIM_DIR)/verilator_build.log 2>&1

sim-verilator: $(SIM_DIR)/verilator/V$(SIM_TOP)
	$(call sim_runs,verilator,$(SIM_DIR)/verilator/V$(SIM_TOP))
