SIM ?= poppy
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLOW_BUILD ?= build
CHECK_DIR ?= build/checks

.PHONY: macro-cycles scan-sim xprop-sim xprop-gates xprop-synth xprop-final engine-checks cap-mutants lane-test fetch-latency \
  fetch-latency-bad row-buffer-test row-buffer-test-bad

# SCAN SHIFT
# The final netlist is preferred, the placed one serves before routing. Both need the
# chain report of the stitch that made them.
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_BUILD)/final/vffn.v $(FLOW_BUILD)/place/vffn.v))
SCAN_CHAINS ?= $(FLOW_BUILD)/scan/stitched.chains.rpt
SCAN_SIM_DIR = $(CHECK_DIR)/scan_sim
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
MACRO_MODELS = $(sort $(wildcard models/fake*.sv))

# The kit models only the RVT cells. The LVT and SLVT ones are made from them under their
# own names, without the clock gates, whose kit model needs its timing checks to move data
# and is replaced by the project's model.
$(SCAN_SIM_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(dir $@)
	@test -n "$(CELL_MODELS)" || { echo "scan-sim: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	cat $(CELL_MODELS) | sed -e '/^module ICG/,/^endmodule/d' > $@.R
	for vt in L SL; do sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $@.R; done > $@.tmp
	cat $@.R >> $@.tmp
	rm $@.R
	mv $@.tmp $@

scan-sim: $(SCAN_SIM_DIR)/cells.v
	@test -f "$(SCAN_NETLIST)" || { echo "scan-sim: no netlist (SCAN_NETLIST=$(SCAN_NETLIST))"; exit 1; }
	@test -f "$(SCAN_CHAINS)" || { echo "scan-sim: no chain report (SCAN_CHAINS=$(SCAN_CHAINS))"; exit 1; }
	@echo "scan shift of $(SCAN_NETLIST) against $(SCAN_CHAINS)"
	@$(SIM) sim -nospecify --top scan_shift_tb --threads 1 --build-threads 4 \
	  tests/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_SIM_DIR)/cells.v models/ICGx2_ASAP7_75t_L.sv \
	  $(MACRO_MODELS) +chains=$(SCAN_CHAINS) > $(SCAN_SIM_DIR)/scan_sim.log 2>&1; \
	  status=$$?; grep -E '^chain |^SCAN|^FATAL|error' $(SCAN_SIM_DIR)/scan_sim.log | uniq; \
	  if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(SCAN_SIM_DIR)/scan_sim.log; then \
	    echo "scan-sim failed with exit $$status, see $(SCAN_SIM_DIR)/scan_sim.log"; exit 1; \
	  fi

# FOUR-STATE RESET
# The RTL starts from X, with no random start, so a control register that the reset misses
# shows as an unknown output. A missed register that only feeds an if condition reads as false
# there instead, and the run then fails on its traffic count.
XPROP_RTL ?= $(sort $(wildcard rtl/*.sv))
XPROP_SIM_DIR = $(CHECK_DIR)/xprop_sim
XPROP_SEED ?= 1

xprop-sim:
	@mkdir -p $(XPROP_SIM_DIR)
	@test -n "$(XPROP_RTL)" || { echo "xprop-sim: no RTL"; exit 1; }
	@echo "four-state reset run of the RTL in $(dir $(firstword $(XPROP_RTL)))"
	@$(SIM) sim --top xprop_tb --seed $(XPROP_SEED) --threads 1 --build-threads 4 \
	  tests/xprop_tb.sv $(XPROP_RTL) $(sort $(wildcard models/*.sv)) +seed=$(XPROP_SEED) \
	  > $(XPROP_SIM_DIR)/xprop_sim.log 2>&1; \
	  status=$$?; grep -E '^ERROR|cycles checked|^XPROP|^FATAL' $(XPROP_SIM_DIR)/xprop_sim.log | uniq; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XPROP PASS' $(XPROP_SIM_DIR)/xprop_sim.log; then \
	    echo "xprop-sim failed with exit $$status, see $(XPROP_SIM_DIR)/xprop_sim.log"; exit 1; \
	  fi

# FOUR-STATE RESET OF THE NETLISTS
# The same bench on the synthesized and the final netlist, from unknown flops and
# memories, with the cell models of the scan simulation. The bench holds scan_en and
# test_mode at 0. A netlist left over from older RTL is run as it stands, so synthesis
# must be current.
XPROP_SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/vffn.v
XPROP_FINAL_NETLIST ?= $(FLOW_BUILD)/final/vffn.v

# $(1) run name, $(2) netlist
define xprop_netlist
@mkdir -p $(XPROP_SIM_DIR)
@test -f "$(2)" || { echo "xprop-$(1): no netlist $(2)"; exit 1; }
@echo "four-state reset run of $(2)"
@$(SIM) sim -nospecify --top xprop_tb --seed $(XPROP_SEED) --threads 1 --build-threads 3 \
  tests/xprop_tb.sv $(2) $(SCAN_SIM_DIR)/cells.v models/ICGx2_ASAP7_75t_L.sv $(MACRO_MODELS) \
  +seed=$(XPROP_SEED) > $(XPROP_SIM_DIR)/xprop_$(1).log 2>&1; \
  status=$$?; grep -E '^ERROR|cycles checked|^XPROP|^FATAL' $(XPROP_SIM_DIR)/xprop_$(1).log | uniq; \
  if [ $$status -ne 0 ] || ! grep -qx 'XPROP PASS' $(XPROP_SIM_DIR)/xprop_$(1).log; then \
    echo "xprop-$(1) failed with exit $$status, see $(XPROP_SIM_DIR)/xprop_$(1).log"; exit 1; \
  fi
endef

xprop-synth: $(SCAN_SIM_DIR)/cells.v
	$(call xprop_netlist,synth,$(XPROP_SYNTH_NETLIST))

xprop-final: $(SCAN_SIM_DIR)/cells.v
	$(call xprop_netlist,final,$(XPROP_FINAL_NETLIST))

xprop-gates: xprop-synth xprop-final

# SPARSE ENGINE CHECKS
# Every bench run, with a second top that watches the gated clocks and held operands of
# the sparse engines. The bench alone cannot see them, since they change only power.
ENGINE_TB ?= tb
ENGINE_RTL ?= $(sort $(wildcard rtl/*.sv))
ENGINE_RUNS ?= $(ENGINE_TB)/runs.txt
ENGINE_PERIOD_NS ?= 1
ENGINE_DIR = $(CHECK_DIR)/engine_checks
ENGINE_FILES = $(ENGINE_TB)/vffn_model.sv $(ENGINE_TB)/vffn_scenarios.sv $(ENGINE_TB)/vffn_tb.sv $(ENGINE_RTL) \
  $(sort $(wildcard models/*.sv)) tests/engine_checks.sv

engine-checks:
	@mkdir -p $(ENGINE_DIR)
	@test -s $(ENGINE_RUNS) || { echo "engine-checks: no runs in $(ENGINE_RUNS)"; exit 1; }
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(ENGINE_DIR)/$$name.log; \
	  $(SIM) sim --top vffn_tb --top engine_checks --seed 1 --threads 1 --build-threads 2 \
	    $(ENGINE_FILES) $$args +period_ns=$(ENGINE_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^engine checks' $$log | sed -e "s/^/$$name: /"; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && grep -qx 'ENGINE CHECKS PASS' $$log \
	      && ! grep -q 'ENGINE CHECKS FAIL' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    grep -m 3 -E 'ENGINE CHECKS FAIL|BENCH FAIL' $$log; \
	    echo "FAIL $$name, exit $$status, see $$log"; \
	    failed=1; \
	  fi; \
	done < $(ENGINE_RUNS); \
	exit $$failed

# ROW CAP MUTANTS
# Each mutant of the row cap's lines runs in its own copy of the RTL through the runs that
# carry the cap cases, and one that passes them all fails the check.
# CAP_MUTANT_ARGS=+no_row_cap takes the cap cases out, for the check's own bad input.
CAP_MUTANTS ?= tests/cases/row_cap_mutants.txt
CAP_MUTANT_TB ?= tb
CAP_MUTANT_RTL ?= rtl
CAP_MUTANT_RUNS ?= +test=config_change +test=all_survive +test=reset
CAP_MUTANT_ARGS ?=
CAP_MUTANT_DIR ?= $(CHECK_DIR)/cap_mutants
CAP_MUTANT_SIM = $(SIM) sim --top vffn_tb --seed 1 --threads 1 --build-threads 1 \
  $(CAP_MUTANT_TB)/vffn_model.sv $(CAP_MUTANT_TB)/vffn_scenarios.sv $(CAP_MUTANT_TB)/vffn_tb.sv {rtl} \
  $(sort $(wildcard models/*.sv)) \
  {args} $(CAP_MUTANT_ARGS) +period_ns=1

CAP_MUTANT_COMMAND ?= $(CAP_MUTANT_SIM)

cap-mutants:
	@mkdir -p $(CAP_MUTANT_DIR)
	@python3 tests/row_cap_mutants.py --mutants $(CAP_MUTANTS) --rtl $(CAP_MUTANT_RTL) --work $(CAP_MUTANT_DIR) \
	  --jobs $(THREADS) $(addprefix --run ,$(CAP_MUTANT_RUNS)) --command '$(CAP_MUTANT_COMMAND)'

# LANE TEST
# One gate lane against a plain 32-bit reference, at the corners of INT8. LANE_RTL names
# the RTL that holds the lane.
LANE_RTL ?= $(sort $(wildcard rtl/*.sv))
LANE_TEST_DIR = $(CHECK_DIR)/lane_test
LANE_TEST_SIM = $(SIM) sim --top gate_lane_tb --seed 1 --threads 1 --build-threads 2 tests/gate_lane_tb.sv \
  $(sort $(wildcard models/*.sv))

lane-test:
	@mkdir -p $(LANE_TEST_DIR)
	@echo "lane test of $(dir $(firstword $(LANE_RTL)))gate_lane.sv"
	@$(LANE_TEST_SIM) $(LANE_RTL) < /dev/null > $(LANE_TEST_DIR)/lane_test.log 2>&1; \
	  status=$$?; grep -E '^lane test|^ERROR|^BENCH' $(LANE_TEST_DIR)/lane_test.log | head -12; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(LANE_TEST_DIR)/lane_test.log; then \
	    echo "lane-test failed with exit $$status, see $(LANE_TEST_DIR)/lane_test.log"; exit 1; \
	  fi

# A mutant runner's run named +lane is the lane test, and every other run the bench.
SPEED_MUTANT_SIM = if [ "{args}" = "+lane" ]; then $(LANE_TEST_SIM) {rtl}; else $(CAP_MUTANT_SIM); fi

# FETCH LATENCY
# Four slots at fabric latencies of 200 and 233 cycles, where a survivor must still go out
# every 128 cycles, and at 240 and 250, where the slots set the rate. The log must hold a
# passing row for each latency in FETCH_LATENCY_ROWS. FETCH_LATENCY_RTL may name a copy.
FETCH_LATENCY_RTL ?= $(sort $(wildcard rtl/*.sv))
FETCH_LATENCY_ROWS = 200 233 240 250
FETCH_LATENCY_DIR = $(CHECK_DIR)/fetch_latency
FETCH_LATENCY_LOG ?= $(FETCH_LATENCY_DIR)/fetch_latency.log
FETCH_LATENCY_TIMEOUT ?= 600
FETCH_LATENCY_SIM = timeout $(FETCH_LATENCY_TIMEOUT) $(SIM) sim --top fetch_latency_tb --seed 1 --threads 1 \
  --build-threads 2 tb/vffn_model.sv tb/vffn_scenarios.sv tests/fetch_latency_tb.sv $(sort $(wildcard models/*.sv))

# $(1) RTL files, $(2) log
define fetch_latency_run
$(FETCH_LATENCY_SIM) $(1) < /dev/null > $(2) 2>&1; \
  status=$$?; \
  sed -n '/^every neuron /,/^$$/p' $(2); \
  grep -E '^ERROR|FETCH LATENCY' $(2) | head -6
endef

fetch-latency:
	@mkdir -p $(dir $(FETCH_LATENCY_LOG))
	@test -n "$(FETCH_LATENCY_RTL)" || { echo "fetch-latency: no RTL"; exit 1; }
	@echo "fetch latency run of $(dir $(firstword $(FETCH_LATENCY_RTL)))"
	@$(call fetch_latency_run,$(FETCH_LATENCY_RTL),$(FETCH_LATENCY_LOG)); \
	  missing=0; \
	  for latency in $(FETCH_LATENCY_ROWS); do \
	    grep -qE "^ *$$latency .* pass$$" $(FETCH_LATENCY_LOG) || missing=1; \
	  done; \
	  if [ $$status -ne 0 ] || [ $$missing -ne 0 ] || ! grep -qx 'FETCH LATENCY PASS' $(FETCH_LATENCY_LOG) \
	      || grep -qE 'FAIL|^ERROR' $(FETCH_LATENCY_LOG); then \
	    echo "fetch-latency failed with exit $$status, see $(FETCH_LATENCY_LOG)"; exit 1; \
	  fi

# The check's own bad inputs, each a patch of a copy of rtl/: three slot credits, and the
# credit taken back one cycle late. A case passes only when the check fails on it by the rate
# at 233 cycles while every result stays exact.
FETCH_LATENCY_BAD_CASES = three_slots late_credit

fetch-latency-bad: $(addprefix fetch-latency-bad-,$(FETCH_LATENCY_BAD_CASES))

fetch-latency-bad-%:
	@rm -rf $(FETCH_LATENCY_DIR)/$*
	@mkdir -p $(FETCH_LATENCY_DIR)/$*
	@cp -r rtl $(FETCH_LATENCY_DIR)/$*/
	$(call apply_patch,tests/cases/fetch_latency_$*.patch,$(FETCH_LATENCY_DIR)/$*)
	@echo "fetch latency run of $(FETCH_LATENCY_DIR)/$*/rtl/ with tests/cases/fetch_latency_$*.patch"
	@$(call fetch_latency_run,$(addprefix $(FETCH_LATENCY_DIR)/$*/rtl/,$(notdir $(FETCH_LATENCY_RTL))),\
	  $(FETCH_LATENCY_DIR)/$*/fetch_latency.log); \
	  log=$(FETCH_LATENCY_DIR)/$*/fetch_latency.log; \
	  if [ $$status -ne 0 ] && grep -qE '^ *233 .* FAIL$$' $$log && grep -q 'FETCH LATENCY FAIL' $$log \
	      && ! grep -q '^ERROR' $$log; then \
	    echo "fetch-latency fails on $*, as it must"; \
	  else \
	    echo "fetch-latency did not fail on its rate with $* (exit $$status), see $$log"; \
	    exit 1; \
	  fi

# ROW BUFFER MACRO CYCLES
# Clock cycles of the row buffers' macros per survivor over the workload run, on the
# configuration's RTL and bench. It fails when the bench fails or the run has no survivor;
# MACRO_CYCLES_RUN=+test=no_such_test is its bad input.
MACRO_CYCLES_RUN ?= +test=workload
MACRO_CYCLES_DIR = $(CHECK_DIR)/macro_cycles

macro-cycles:
	@mkdir -p $(MACRO_CYCLES_DIR)
	@$(SIM) sim --top vffn_tb --top macro_cycles --seed 1 --threads 1 --build-threads 2 \
	  $(ENGINE_TB)/vffn_model.sv $(ENGINE_TB)/vffn_scenarios.sv $(ENGINE_TB)/vffn_tb.sv $(ENGINE_RTL) \
	  $(sort $(wildcard models/*.sv)) tests/macro_cycles.sv $(MACRO_CYCLES_RUN) +period_ns=1 \
	  < /dev/null > $(MACRO_CYCLES_DIR)/macro_cycles.log 2>&1; \
	  status=$$?; grep -E '^MACRO CYCLES|^FIGURE cycles_per_group|^BENCH' $(MACRO_CYCLES_DIR)/macro_cycles.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(MACRO_CYCLES_DIR)/macro_cycles.log \
	      || ! grep -q '^MACRO CYCLES [0-9]' $(MACRO_CYCLES_DIR)/macro_cycles.log; then \
	    echo "macro-cycles failed with exit $$status, see $(MACRO_CYCLES_DIR)/macro_cycles.log"; exit 1; \
	  fi

# ROW BUFFER TEST
# The wide derivative's row buffer with its two 256x128 wrappers, checked word by word against
# the rows as sent. ROW_BUFFER_RTL names the RTL of the derivative's patched copy, which must
# be made first, and ROW_BUFFER_TEST_ARGS takes plusargs such as +seed=N.
ROW_BUFFER_RTL ?= $(sort $(wildcard build/wide/rtl/*.sv))
ROW_BUFFER_TEST_ARGS ?=
ROW_BUFFER_TEST_DIR = $(CHECK_DIR)/row_buffer_test
ROW_BUFFER_TEST_TIMEOUT ?= 300
ROW_BUFFER_TEST_SIM = timeout $(ROW_BUFFER_TEST_TIMEOUT) $(SIM) sim --top row_buffer_tb --seed 1 --threads 1 \
  --build-threads 2 tests/row_buffer_tb.sv $(sort $(wildcard models/*.sv))

# $(1) RTL files, $(2) log
define row_buffer_run
$(ROW_BUFFER_TEST_SIM) $(1) $(ROW_BUFFER_TEST_ARGS) < /dev/null > $(2) 2>&1; \
  status=$$?; \
  grep -E '^row buffer test|^ERROR|^BENCH' $(2) | head -12
endef

row-buffer-test:
	@mkdir -p $(ROW_BUFFER_TEST_DIR)
	@test -n "$(filter %/row_buffer.sv,$(ROW_BUFFER_RTL))" \
	  || { echo "row-buffer-test: no row_buffer.sv in ROW_BUFFER_RTL, make the patched copy first"; exit 1; }
	@echo "row buffer test of $(dir $(firstword $(ROW_BUFFER_RTL)))"
	@$(call row_buffer_run,$(ROW_BUFFER_RTL),$(ROW_BUFFER_TEST_DIR)/row_buffer_test.log); \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(ROW_BUFFER_TEST_DIR)/row_buffer_test.log)" != "BENCH PASS" ] \
	      || grep -q '^ERROR' $(ROW_BUFFER_TEST_DIR)/row_buffer_test.log; then \
	    echo "row-buffer-test failed with exit $$status, see $(ROW_BUFFER_TEST_DIR)/row_buffer_test.log"; exit 1; \
	  fi

# The test's own bad inputs, each a patch of a copy of the patched RTL: the high half of the
# read register not loaded from the partner beat after a bypass, a write that takes its low
# half from the input register in place of the merge register, a short row's last word that
# takes its low half from the merge register, and a one-beat row's word loaded into a skid
# register that still holds the short row's last word. A case passes only when the test
# fails on it with a wrong word.
ROW_BUFFER_BAD_CASES = no_partner_load merge_ignored short_row_merge one_beat_overrun

row-buffer-test-bad: $(addprefix row-buffer-test-bad-,$(ROW_BUFFER_BAD_CASES))

row-buffer-test-bad-%:
	@test -n "$(filter %/row_buffer.sv,$(ROW_BUFFER_RTL))" \
	  || { echo "row-buffer-test-bad: no row_buffer.sv in ROW_BUFFER_RTL, make the patched copy first"; exit 1; }
	@rm -rf $(ROW_BUFFER_TEST_DIR)/$*
	@mkdir -p $(ROW_BUFFER_TEST_DIR)/$*/rtl
	@cp $(ROW_BUFFER_RTL) $(ROW_BUFFER_TEST_DIR)/$*/rtl/
	$(call apply_patch,tests/cases/row_buffer_$*.patch,$(ROW_BUFFER_TEST_DIR)/$*)
	@echo "row buffer test of $(ROW_BUFFER_TEST_DIR)/$*/rtl/ with tests/cases/row_buffer_$*.patch"
	@$(call row_buffer_run,$(addprefix $(ROW_BUFFER_TEST_DIR)/$*/rtl/,$(notdir $(ROW_BUFFER_RTL))),\
	  $(ROW_BUFFER_TEST_DIR)/$*/row_buffer_test.log); \
	  log=$(ROW_BUFFER_TEST_DIR)/$*/row_buffer_test.log; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^BENCH FAIL' $$log \
	      && grep -qE '^ERROR cycle .* gave .*, expected ' $$log; then \
	    echo "row-buffer-test fails on $*, as it must"; \
	  else \
	    echo "row-buffer-test did not fail on a wrong word with $* (exit $$status), see $$log"; \
	    exit 1; \
	  fi

# A mutant runner's run named +rowbuf is the row buffer test, and every other run the bench.
# A comma in a run's name stands for a space, so that one bench run can take two plusargs
# (+test=random,+seed=2).
ROW_BUFFER_MUTANT_SIM = if [ "{args}" = "+rowbuf" ]; then $(ROW_BUFFER_TEST_SIM) {rtl} $(ROW_BUFFER_TEST_ARGS); \
  else $(subst {args},$$(echo {args} | tr , " "),$(CAP_MUTANT_SIM)); fi
