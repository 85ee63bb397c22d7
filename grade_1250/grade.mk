# RELEASE 1.3: SPEED GRADE 1250
# The block at 1.25 GHz (0.8 ns) in the outline, pins and abstract of release 1.1, with
# the function of release 1.2.1, laid out afresh from its own netlist. Its RTL is a copy
# of rtl/ with eco/row_cap.patch and then grade_1250/speed.patch, its bench a copy of tb/
# with eco/row_cap_tb.patch, both in build/g1250, made again when a source's or a
# patch's content changes. `make GRADE=1250 TARGET` points every stage and own check of
# the Makefile at the grade; the frozen design and the row cap keep their own folders.
GRADE_DIR = grade_1250
GRADE_BUILD = build/g1250
GRADE_PATCH = $(GRADE_DIR)/speed.patch
GRADE_RTL_PATCHES = eco/row_cap.patch $(GRADE_PATCH)
GRADE_TB_PATCH = eco/row_cap_tb.patch
GRADE_TB = $(patsubst tb/%,$(GRADE_BUILD)/tb/%,$(BASE_TB))

RTL = $(patsubst rtl/%,$(GRADE_BUILD)/rtl/%,$(BASE_RTL))
FUNC_SDC = $(GRADE_DIR)/func.sdc
SDC_FILES = $(sort $(wildcard $(GRADE_DIR)/*.sdc))
MODE_SDC_DIR = $(GRADE_DIR)
SIGNOFF_CONFIG = signoff/vffn_1250.toml
SIGNOFF_INPUTS = $(SIGNOFF_CONFIG) signoff/vffn_1250.limits.toml $(GRADE_DIR)/design.json
SIGNOFF_WORK = $(GRADE_BUILD)/signoff
EQUIV_DIR = $(GRADE_BUILD)/equiv
BENCH_FILES = $(GRADE_TB) $(wildcard models/*)

# LAYOUT SETTINGS
# The outline is that of release 1.1: the floorplan sizes the core from the netlist cell
# area that sized release 1.1 (flops at scan-flop area), so rows, sites, macros and pins
# come out as they were. The floorplan check then measures the grade's own netlist in
# that core against the 54% start.
SYNTH_DIR = $(GRADE_BUILD)/synth
FLOW_BUILD = $(GRADE_BUILD)
FLOW_SDC = $(FUNC_SDC)
CELL_AREA = 5504.1
FLOORPLAN_CHECK_AREA =
PLACE_DENSITY = 0.6

# With the lanes' product and accumulate rebuilt by speed.patch, synthesis no longer needs
# 15% of the period in reserve, and aims at 95%. At 85% the netlist held 5,697 um2 at
# scan-flop area, over the 5,651 that the outline allows.
SYNTH_AIM = 0.95

# One M6 edge at the pins of u_out_acc3 went one track over the 25% reserve of the
# global route, with free tracks left, so M6 keeps 20%.
GROUTE_ADJUSTMENTS = M6 0.2

# The ECO stage on the routed database repairs hold to 7 ps of slack by the route's own
# timing, and runs unless setup is met and hold at FF already has that much. Sign-off read
# 2.9 ps of hold slack at FF where the route read 4.1, and a chip's flat timing reads hold
# inside a block a few ps worse than the block alone, so the margin is the 5 ps of release
# 1.1's repair plus the difference between the two timers.
ECO_HOLD_MARGIN = 7
VIEW_FUNC_PERIOD = 800

# OWN CHECKS
# The statement's macro power scaled by the clock, as the specification's limits give it
IR_MACRO_MW = fakeram_256x64 3.75 fakeram7_128x64 2.5 fakeregfile_128x64 2.5
CHECK_DIR = $(GRADE_BUILD)/checks
XPROP_RTL = $(RTL)
ENGINE_TB = $(GRADE_BUILD)/tb
ENGINE_RTL = $(RTL)
ENGINE_PERIOD_NS = 0.8
POWER_DIR = $(GRADE_BUILD)/power
POWER_TB = $(GRADE_BUILD)/tb
POWER_SDC = $(FUNC_SDC)
POWER_PERIOD_NS = 0.8
PIN_ACCESS_VIEWS = $(GRADE_DIR)/views
VIEWS_DIR = $(GRADE_DIR)/views

# PATCHED COPIES
$(eval $(call content_stamp,$(GRADE_BUILD)/copies.sha,$(BASE_RTL) $(BASE_TB) $(GRADE_RTL_PATCHES) $(GRADE_TB_PATCH)))

$(RTL) $(GRADE_TB) &: $(GRADE_BUILD)/copies.sha
	@rm -rf $(GRADE_BUILD)/rtl $(GRADE_BUILD)/tb
	@cp -r rtl tb $(GRADE_BUILD)/
	$(call apply_patch,eco/row_cap.patch,$(GRADE_BUILD))
	$(call apply_patch,$(GRADE_PATCH),$(GRADE_BUILD))
	$(call apply_patch,$(GRADE_TB_PATCH),$(GRADE_BUILD))
	@echo "$(GRADE_RTL_PATCHES) and $(GRADE_TB_PATCH) applied to copies in $(GRADE_BUILD)"

# ABSTRACT
# The grade takes the slot of release 1.1, so its abstract must be that of views/ but for
# the first line, which names the make target that wrote it.
.PHONY: check-abstract

check-abstract:
	$(call need_inputs,$@,$(HANDOFF_DIR)/vffn.lef views/vffn.lef)
	@tail -n +2 $(HANDOFF_DIR)/vffn.lef | cmp -s - <(tail -n +2 views/vffn.lef) \
	  || { echo "ABSTRACT FAIL: $(HANDOFF_DIR)/vffn.lef is not the abstract of release 1.1 in views/"; exit 1; }
	@echo "ABSTRACT PASS: $(HANDOFF_DIR)/vffn.lef is that of release 1.1 but for its first line"

# The patched copies alone, for a fault that changes a patch
.PHONY: grade-rtl

grade-rtl: $(RTL) $(GRADE_TB)

# SPEED MUTANTS
# Each mutant of a line of speed.patch runs in its own copy of the grade's RTL through the
# bench runs that reach the lanes' arithmetic, with the row cap's runner, and one that
# passes them all fails the target.
SPEED_MUTANTS = tests/cases/speed_mutants.txt
# The run +lane is the lane test of tests/, for the INT8 corners that no bench run reaches.
SPEED_MUTANT_RUNS = +test=arith +test=malformed +test=random +lane
LANE_RTL = $(RTL)
.PHONY: speed-mutants

speed-mutants: $(RTL) $(GRADE_TB)
	$(MAKE) -s cap-mutants GRADE=1250 CAP_MUTANTS=$(SPEED_MUTANTS) CAP_MUTANT_RTL=$(GRADE_BUILD)/rtl \
	  CAP_MUTANT_TB=$(GRADE_BUILD)/tb CAP_MUTANT_DIR=$(CHECK_DIR)/speed_mutants CAP_MUTANT_RUNS="$(SPEED_MUTANT_RUNS)" \
	  CAP_MUTANT_COMMAND='$$(SPEED_MUTANT_SIM)'
