SIM ?= poppy
PNR ?= laypnr -no_init -no_splash -threads $(THREADS) -exit
THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLOW_BUILD ?= build

# INPUTS
# The final views of the layout, measured as they stand. A missing one stops the
# target rather than starting the flow.
POWER_FINAL ?= $(FLOW_BUILD)/final
POWER_NETLIST ?= $(POWER_FINAL)/vffn.v
POWER_DB ?= $(POWER_FINAL)/vffn.odb
POWER_SPEF ?= $(POWER_FINAL)/vffn.spef
POWER_SDC ?= constraints/func.sdc
POWER_DIR ?= build/power
POWER_RUNS = workload density10 idle
POWER_PERIOD_NS ?= 1

.PHONY: power power-inputs $(addprefix power-sim-,$(POWER_RUNS))

power-inputs:
	@for file in $(POWER_NETLIST) $(POWER_DB) $(POWER_SPEF) $(POWER_SDC); do \
	  test -s $$file || { echo "power: missing input $$file"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)

# CELL MODELS
# As for the scan simulation: the kit models only the RVT cells, the LVT and SLVT
# ones are renamed copies, and the clock gate is the project's model.
POWER_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

$(POWER_DIR)/cells.v: $(POWER_CELL_MODELS)
	@mkdir -p $(dir $@)
	@test -n "$(POWER_CELL_MODELS)" || { echo "power: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	cat $(POWER_CELL_MODELS) | sed -e '/^module ICG/,/^endmodule/d' > $@.R
	for vt in L SL; do sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $@.R; done > $@.tmp
	cat $@.R >> $@.tmp
	rm $@.R
	mv $@.tmp $@

# GATE-LEVEL RUNS
# Flops start at 0. From X the handshake outputs are unknown on two edges early in
# the power-up reset, which the bench counts as errors, although every later check
# passes.
POWER_SIM = $(SIM) sim -nospecify -initreg 0 --top vffn_tb --threads 1 --build-threads 1
POWER_TB ?= tb
POWER_SIM_FILES = $(POWER_TB)/vffn_model.sv $(POWER_TB)/vffn_scenarios.sv $(POWER_TB)/vffn_tb.sv $(POWER_NETLIST) \
  $(POWER_DIR)/cells.v models/ICGx2_ASAP7_75t_L.sv $(sort $(wildcard models/fake*.sv))

# Window of a run in ps, from its full log. The idle run prints its own. Otherwise
# it spans whole token periods, from the last result beat of the first token to
# that of the last token but one, so start-up and the final drain stay out. The
# bench counts cycle C at the rising edge at (C - 0.5) periods.
define power_window
awk -v run=$(1) -v period=$(POWER_PERIOD_NS) ' \
  $$1 == "FIGURE" && $$2 == "idle_from_ns" { from = $$3 * 1000 } \
  $$1 == "FIGURE" && $$2 == "idle_to_ns" { to = $$3 * 1000 } \
  $$1 == "token" && $$5 == "done" { done[count++] = ($$8 - 0.5) * period * 1000 } \
  END { \
    if (run != "idle") { if (count < 3) exit 1; from = done[0]; to = done[count - 2] } \
    if (from == "" || to == "" || to <= from) exit 1; \
    printf "%d %d\n", from, to \
  }' $(2)
endef

# The first run checks the netlist against the bench and gives the window. The
# second repeats it up to the window's end and writes the activity from its start.
# Both must agree line for line up to that point.
$(addprefix power-sim-,$(POWER_RUNS)): power-sim-%: $(POWER_DIR)/cells.v power-inputs
	@echo "gate-level $* run of $(POWER_NETLIST)"
	@$(POWER_SIM) $(POWER_SIM_FILES) +test=$* +period_ns=$(POWER_PERIOD_NS) \
	  < /dev/null > $(POWER_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(POWER_DIR)/$*.log || grep -q 'BENCH FAIL' $(POWER_DIR)/$*.log; then \
	    echo "power: $* run failed with exit $$status, see $(POWER_DIR)/$*.log"; exit 1; \
	  fi
	@$(call power_window,$*,$(POWER_DIR)/$*.log) > $(POWER_DIR)/$*.window \
	  || { echo "power: no window in $(POWER_DIR)/$*.log"; exit 1; }
	@read from to < $(POWER_DIR)/$*.window; \
	  echo "$* window $$from to $$to ps"; \
	  rm -f $(POWER_DIR)/$*.saif; \
	  $(POWER_SIM) $(POWER_SIM_FILES) tests/power_window.sv --top power_window \
	    +test=$* +period_ns=$(POWER_PERIOD_NS) +window_end_ps=$$to \
	    --activity $(POWER_DIR)/$*.saif --activity-scope vffn_tb.dut --activity-from $$from \
	    < /dev/null > $(POWER_DIR)/$*.window.log 2>&1; \
	  status=$$?; \
	  sed -e '/^POWER WINDOW END/,$$d' $(POWER_DIR)/$*.window.log > $(POWER_DIR)/$*.window.head; \
	  lines=$$(wc -l < $(POWER_DIR)/$*.window.head); \
	  if [ $$status -ne 0 ] || ! grep -q "^POWER WINDOW END $$to ps" $(POWER_DIR)/$*.window.log \
	      || ! head -n $$lines $(POWER_DIR)/$*.log | cmp -s - $(POWER_DIR)/$*.window.head \
	      || [ ! -s $(POWER_DIR)/$*.saif ]; then \
	    echo "power: windowed $* run failed or left the first run's course, see $(POWER_DIR)/$*.window.log"; \
	    exit 1; \
	  fi

# POWER
# Each run is measured in a session of its own, because a pin whose activity is
# removed and then set again in one session can stay unannotated. The sessions run
# one after another to keep to the thread count. The report is printed whether or
# not a target is met, and a miss fails the target.
power: $(addprefix power-sim-,$(POWER_RUNS))
	@rm -f $(POWER_DIR)/power.rpt $(addprefix $(POWER_DIR)/,$(addsuffix .power,$(POWER_RUNS)))
	@for run in $(POWER_RUNS); do \
	  echo "flow/power_run.tcl on the $$run activity"; \
	  RUN=$$run INPUT_DB=$(POWER_DB) SPEF=$(POWER_SPEF) SDC=$(POWER_SDC) ACTIVITY=$(POWER_DIR)/$$run.saif \
	    WINDOW=$(POWER_DIR)/$$run.window RESULT=$(POWER_DIR)/$$run.power \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    $(PNR) flow/power_run.tcl > $(POWER_DIR)/$$run.power.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$$run.power.log; echo "power: measurement of $$run failed, see $(POWER_DIR)/$$run.power.log"; exit 1; }; \
	  grep '^POWER ' $(POWER_DIR)/$$run.power.log; \
	done
	@RESULT_DIR=$(POWER_DIR) NETLIST=$(POWER_NETLIST) INPUT_DB=$(POWER_DB) SPEF=$(POWER_SPEF) \
	  REPORT=$(POWER_DIR)/power.rpt tclsh flow/power_report.tcl
