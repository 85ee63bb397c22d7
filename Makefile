SHELL = /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all ci signoff release views-commit drc-draws synth synth-lanes4 equiv-synth equiv-place early bench clean FORCE

RTL = $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/func.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SIGNOFF_CONFIG = signoff/vffn.toml
SIGNOFF_INPUTS = $(SIGNOFF_CONFIG) signoff/vffn.limits.toml design.json

# THE CHANGE OF ECO/
# The frozen design (release 1.1) is built from rtl/, tb/ and the flow as they stand.
# Release 1.2.1 is the row cap of eco/ as a metal-only change of its routed database,
# whose RTL and bench are patched copies in build/eco. ECO=row_cap points the project's
# own measurements and checks at the change instead of the frozen design.
ECO ?=
ECO_DIR = build/eco
ECO_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL))
ECO_TB = $(patsubst tb/%,$(ECO_DIR)/tb/%,$(sort $(wildcard tb/*)))
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_CHANGES = eco/changes.csv

ifeq ($(ECO),row_cap)
MEASURED_DIR = $(ECO_FINAL_DIR)
SPARE_CHANGES = --changes $(ECO_CHANGES) --base build/final/vffn.def
CHECK_DIR = $(ECO_DIR)/checks
SCAN_NETLIST = $(ECO_FINAL_DIR)/vffn.v
XPROP_RTL = $(ECO_RTL)
XPROP_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/vffn.v
XPROP_FINAL_NETLIST = $(ECO_FINAL_DIR)/vffn.v
ENGINE_TB = $(ECO_DIR)/tb
ENGINE_RTL = $(ECO_RTL)
POWER_FINAL = $(ECO_FINAL_DIR)
POWER_DIR = $(ECO_DIR)/power
POWER_TB = $(ECO_DIR)/tb
PIN_ACCESS_VIEWS = $(ECO_DIR)/handoff
else ifneq ($(ECO),)
$(error ECO=$(ECO) names no change of eco/, only row_cap)
endif

# The row cap's mutants are lines of the change, so they run on its copies.
CAP_MUTANT_TB = $(ECO_DIR)/tb
CAP_MUTANT_RTL = $(ECO_DIR)/rtl

include tools/tools.mk
include tools/sim_checks.mk
include tools/power.mk
-include tools/sim.mk

# CONTENT STAMPS
# A stage depends on its stamp, which is rewritten only when the hash of the inputs'
# contents (and of the words given) changes, so dates alone never rerun a stage.
# $(1) stamp file, $(2) input files, $(3) further words such as versions or parameters
STAMP = scripts/stamp.sh
define content_stamp
$(1): $(2) FORCE
	@$$(STAMP) $$@ $(2) -- $(3)
endef

# SYNTHESIS
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/vffn.v
SYNTH_INPUTS = $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk

# Physical stages come from the flow's own include, which names its outputs.
-include flow/flow.mk
PLACE_NETLIST ?= build/place/vffn.v
PLACE_DEF ?= build/place/vffn.def

all: handoff check-views picture equiv-synth equiv-place early eco-all

ci: bench eco-bench check-eco-patches place equiv-place early check-floorplan

synth: $(SYNTH_NETLIST)

$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha,$(SYNTH_INPUTS),$(TOOL_VERSIONS)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR))

# Sparse lanes at 4, for the cell-count comparison only
synth-lanes4: $(SYNTH_DIR)/lanes4/vffn.v
	@for lanes in 8 4; do \
	  report=$(SYNTH_DIR)/$$([ $$lanes = 4 ] && echo lanes4/)cells_by_unit.rpt; \
	  echo "SPARSE_LANES=$$lanes"; grep -A 3 '^total' $$report; \
	done

$(eval $(call content_stamp,$(SYNTH_DIR)/lanes4/inputs.sha,$(SYNTH_INPUTS),$(TOOL_VERSIONS) SPARSE_LANES=4))

$(SYNTH_DIR)/lanes4/vffn.v: $(SYNTH_DIR)/lanes4/inputs.sha | $(SYNTH_NETLIST)
	$(call synthesize,$(SYNTH_DIR)/lanes4,SPARSE_LANES=4)

# EQUIVALENCE
equiv-synth: build/equiv/synth/pass

$(eval $(call content_stamp,build/equiv/synth/inputs.sha,\
  $(SYNTH_NETLIST) $(RTL) $(EQUIV_SYNTH_JOB) tools/tools.mk,$(TOOL_VERSIONS)))

build/equiv/synth/pass: build/equiv/synth/inputs.sha
	$(call prove_equal,build/equiv/synth/job,$(SYNTH_NETLIST),$(EQUIV_SYNTH_JOB))
	@touch $@

# Scan adds the chain outputs, which the reference lacks, and scan_en is held at 0.
equiv-place: build/equiv/place/pass

$(eval $(call content_stamp,build/equiv/place/inputs.sha,\
  $(PLACE_NETLIST) $(SYNTH_NETLIST) $(RTL) $(EQUIV_PLACE_JOB) tools/tools.mk scripts/drop_ports.py,\
  $(TOOL_VERSIONS)))

build/equiv/place/pass: build/equiv/place/inputs.sha
	$(call prove_equal,build/equiv/place/job,$(PLACE_NETLIST),$(EQUIV_PLACE_JOB),scan_out)
	@touch $@

# SIGN-OFF
early: build/signoff/early.pass

$(eval $(call content_stamp,build/signoff/early.sha,$(PLACE_DEF) $(SDC_FILES) $(SIGNOFF_INPUTS)))

build/signoff/early.pass: build/signoff/early.sha
	@rm -f $@
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACE_DEF)
	@touch $@

# Mutants and coverage run with the bench checks on every landing.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: build/signoff/bench.pass

$(eval $(call content_stamp,build/signoff/bench.sha,\
  $(RTL) $(wildcard tb/* models/*) $(SIGNOFF_INPUTS),$(BENCH_CHECKS)))

build/signoff/bench.pass: build/signoff/bench.sha
	@rm -f $@
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/bench
	@touch $@

# SIGN-OFF OF BOTH RELEASES
# The frozen design from synthesis to GDS and the metal-only change on it, the project's
# own checks on each, then the sign-off command on each configuration, the frozen design
# first. Only SIGNOFF PASS on both with every own check passing is signed off.
OWN_CHECKS = clock-report metrics ir-estimate spare-map check-pin-access scan-sim xprop-sim xprop-gates engine-checks power
BUILT = synth gds handoff check-views base-hashes eco-synth eco-plan eco-gds eco-handoff eco-check-views

# $(1) further options, $(2) output folder of the frozen design's run, $(3) that of the change's
define signoff_both
$(MAKE) $(OWN_CHECKS)
$(MAKE) $(OWN_CHECKS) ECO=row_cap
@mkdir -p $(dir $(2)) $(dir $(3)); set -o pipefail; status=0; \
$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(1) --out $(2) 2>&1 | tee $(2).log || status=1; \
$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(1) --out $(3) 2>&1 | tee $(3).log || status=1; \
grep -h '^SIGNOFF' $(2).log $(3).log; \
exit $$status
endef

signoff: $(BUILT)
	$(call signoff_both,,build/signoff/vffn,build/signoff/vffn_row_cap)

# RELEASE
# The same build and checks, then the sign-off command's release bars, under which
# nothing may stay open.
release: $(BUILT)
	$(call signoff_both,--release,build/signoff/release,build/signoff/release_row_cap)

# COMMITTED VIEWS
# The abstract, timing views and spare map under views/ are copies of the frozen design's
# hand-off views, which sign-off's rebuilt check compares with each new build.
COMMITTED_VIEWS = vffn.lef $(foreach process,$(VIEW_PROCESSES),vffn_$(process).lib) vffn_spares.csv

views-commit: check-views
	@mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/

# DRC DRAWS
# The drc check runs on a draw of the die's windows. Each seed draws another set on the
# same GDS, and the count lists the windows that no draw has checked yet and whether the
# windows of the metal-only change were drawn. On the row cap's layout seed 4 draws all
# three of them.
DRC_SEEDS ?= 2 3 4
DRC_JOBS ?= 3
DRC_FIRST ?= $(firstword $(wildcard build/signoff/release_row_cap/drc build/signoff/vffn_row_cap/drc))

drc-draws: eco-gds
	@mkdir -p build/signoff
	@printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_JOBS) -I SEED sh -c \
	  '$(SIGNOFF) run $(ECO_CONFIG) --only drc --seed SEED -j $(DRC_JOBS) --out build/signoff/drc_seedSEED \
	  > build/signoff/drc_seedSEED.log 2>&1 || { tail -5 build/signoff/drc_seedSEED.log; exit 1; }'
	$(PYTHON_EXE) scripts/drc_windows.py --def $(ECO_FINAL_DIR)/vffn.def --changes $(ECO_CHANGES) \
	  --nets $(ECO_WORK)/patched.nets $(wildcard $(DRC_FIRST)) \
	  $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed)/drc)

# The row cap as a metal-only change, with its own sign-off configuration
include eco/eco.mk

clean:
	rm -rf $(SYNTH_DIR) $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_SYNTH_DIR) build/equiv build/signoff/early.* \
	  build/signoff/bench.* build/signoff/eco_bench.*

FORCE:
