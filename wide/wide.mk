# RELEASE 1.5: THE WIDE ROW-BUFFER DERIVATIVE
# The 1.0 GHz block of release 1.2.1 with its up and down row buffers each on one 256x128
# macro, in the outline, ports and pin order of release 1.1, laid out afresh from its own
# netlist. Its RTL is a copy of rtl/ with eco/row_cap.patch and wide/memory.patch, its bench
# a copy of tb/ with eco/row_cap_tb.patch, both in build/wide, made again when a source's or
# a patch's content changes. `make DERIVATIVE=wide TARGET` points every stage and own check
# of the Makefile at the derivative.
WIDE_DIR = wide
WIDE_BUILD = build/wide
WIDE_TB = $(patsubst tb/%,$(WIDE_BUILD)/tb/%,$(BASE_TB))
WIDE_RTL_PATCH = wide/memory.patch
WIDE_SDC_PATCH = wide/constraints.patch
BASE_SDC = $(sort $(wildcard constraints/*.sdc))

RTL = $(sort $(patsubst rtl/%,$(WIDE_BUILD)/rtl/%,$(filter-out rtl/sram_1rw_256x64.sv,$(BASE_RTL))) \
  $(WIDE_BUILD)/rtl/sram_1rw_256x128.sv)
# The SDC is that of the 1.0 GHz releases, with the row buffers' master in the macro derate.
SDC_FILES = $(patsubst constraints/%,$(WIDE_BUILD)/constraints/%,$(BASE_SDC))
FUNC_SDC = $(WIDE_BUILD)/constraints/func.sdc
FLOW_SDC = $(FUNC_SDC)
MODE_SDC_DIR = $(WIDE_BUILD)/constraints
SIGNOFF_CONFIG = signoff/vffn_wide.toml
SIGNOFF_INPUTS = $(SIGNOFF_CONFIG) signoff/vffn_wide.limits.toml $(WIDE_DIR)/design.json
SIGNOFF_WORK = $(WIDE_BUILD)/signoff
EQUIV_DIR = $(WIDE_BUILD)/equiv
BENCH_FILES = $(WIDE_TB) $(wildcard models/*)

# MEMORIES
# Two 256x128 row buffers in place of the four 256x64s. The 256x128 is as wide as the
# 256x64, so its grid takes the same 14 M5 straps, and each draws 6 mW in the IR figure,
# the 3 mW of a 256x64 at the same power per bit. Set with = since they are exported.
MACRO_MASTERS = fakeram7_128x64 fakeram_256x128 fakeregfile_128x64
MACRO_STRAPS = fakeram7_128x64 14 fakeram_256x128 14 fakeregfile_128x64 7
MACRO_EXTRA_MW = fakeram_256x128 6.0 fakeram7_128x64 2.0 fakeregfile_128x64 2.0

# LAYOUT SETTINGS
SYNTH_DIR = $(WIDE_BUILD)/synth
FLOW_BUILD = $(WIDE_BUILD)
FLOORPLAN_SCRIPT = $(WIDE_DIR)/floorplan.tcl
FLOORPLAN_ARRANGEMENT = wide
# Pins go where the start of sign-off's frozen check has them.
export PIN_START = signoff/start_wide.def
FLOORPLAN_INPUTS = $(PIN_START)
CELL_AREA =
FLOORPLAN_CHECK_AREA =

# A chip's flat timing reads hold inside a block a few ps worse than the block alone, so the
# ECO stage repairs hold on the routed database to 7 ps, as for the compact derivative.
ECO_HOLD_MARGIN = 7

# OWN CHECKS
CHECK_DIR = $(WIDE_BUILD)/checks
XPROP_RTL = $(RTL)
ENGINE_TB = $(WIDE_BUILD)/tb
ENGINE_RTL = $(RTL)
POWER_DIR = $(WIDE_BUILD)/power
POWER_TB = $(WIDE_BUILD)/tb
PIN_ACCESS_VIEWS = $(WIDE_DIR)/views
VIEWS_DIR = $(WIDE_DIR)/views

# PATCHED COPIES
$(eval $(call content_stamp,$(WIDE_BUILD)/copies.sha,$(BASE_RTL) $(BASE_TB) $(BASE_SDC) $(COMPACT_RTL_PATCH) \
  $(WIDE_RTL_PATCH) $(COMPACT_TB_PATCH) $(WIDE_SDC_PATCH)))

$(RTL) $(WIDE_TB) $(SDC_FILES) &: $(WIDE_BUILD)/copies.sha
	@rm -rf $(WIDE_BUILD)/rtl $(WIDE_BUILD)/tb $(WIDE_BUILD)/constraints
	@cp -r rtl tb constraints $(WIDE_BUILD)/
	$(call apply_patch,$(COMPACT_RTL_PATCH),$(WIDE_BUILD))
	$(call apply_patch,$(WIDE_RTL_PATCH),$(WIDE_BUILD))
	$(call apply_patch,$(COMPACT_TB_PATCH),$(WIDE_BUILD))
	$(call apply_patch,$(WIDE_SDC_PATCH),$(WIDE_BUILD))
	@echo "$(COMPACT_RTL_PATCH), $(WIDE_RTL_PATCH), $(COMPACT_TB_PATCH) and $(WIDE_SDC_PATCH) applied to copies in $(WIDE_BUILD)"

.PHONY: wide-rtl

wide-rtl: $(RTL) $(WIDE_TB) $(SDC_FILES)

# MUTANTS
# The wide mutant list on the patched copies, through four bench runs and the row buffer test
# (+rowbuf). The row buffer test runs last, so a mutant caught only by it shows under that run.
# WIDE_MUTANT_RUNS without +rowbuf is the check's own bad input and must leave survivors.
WIDE_MUTANT_RUNS = +test=random +test=random,+seed=2 +test=workload +test=malformed +rowbuf

.PHONY: wide-mutants

wide-mutants: CAP_MUTANTS = tests/cases/wide_mutants.txt
wide-mutants: CAP_MUTANT_RTL = $(WIDE_BUILD)/rtl
wide-mutants: CAP_MUTANT_TB = $(WIDE_BUILD)/tb
wide-mutants: CAP_MUTANT_RUNS = $(WIDE_MUTANT_RUNS)
wide-mutants: CAP_MUTANT_DIR = $(CHECK_DIR)/wide_mutants
wide-mutants: CAP_MUTANT_COMMAND = $(ROW_BUFFER_MUTANT_SIM)
wide-mutants: cap-mutants

cap-mutants: $(RTL) $(WIDE_TB)
