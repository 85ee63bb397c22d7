SHELL = /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all ci signoff release views-commit drc-draws synth synth-lanes4 equiv-synth equiv-place equiv-routed early bench \
  check-patches clean FORCE

# CONTENT STAMPS
# A stage depends on its stamp, which is rewritten only when the hash of the inputs'
# contents (and of the words given) changes, so dates alone never rerun a stage.
# $(1) stamp file, $(2) input files, $(3) further words such as versions or parameters
STAMP = scripts/stamp.sh
define content_stamp
$(1): $(2) FORCE
	@$$(STAMP) $$@ $(2) -- $(3)
endef

BASE_RTL = $(sort $(wildcard rtl/*.sv))
BASE_TB = $(sort $(wildcard tb/*))

# THE SPEED GRADE
# GRADE=1250 points synthesis, layout, equivalence, the bench and sign-off checks and the
# project's own checks at release 1.3, the block at 1.25 GHz, whose copies, settings and
# build folder grade_1250/grade.mk names. Without it they serve the frozen design.
GRADE ?=
ifeq ($(GRADE),1250)
include grade_1250/grade.mk
else ifneq ($(GRADE),)
$(error GRADE=$(GRADE) names no speed grade, only 1250)
endif

# THE DERIVATIVES
# DERIVATIVE=compact does the same for release 1.4, the 1.0 GHz block in a smaller outline,
# whose copies, floorplan, settings and build folder compact/compact.mk names, and
# DERIVATIVE=wide for release 1.5, the 1.0 GHz block on 256x128 row buffers (wide/wide.mk).
DERIVATIVE ?=
COMPACT_RTL_PATCH = eco/row_cap.patch
COMPACT_TB_PATCH = eco/row_cap_tb.patch
ifeq ($(DERIVATIVE),compact)
ifneq ($(GRADE),)
$(error GRADE and DERIVATIVE name two configurations)
endif
include compact/compact.mk
else ifeq ($(DERIVATIVE),wide)
ifneq ($(GRADE),)
$(error GRADE and DERIVATIVE name two configurations)
endif
include wide/wide.mk
else ifneq ($(DERIVATIVE),)
$(error DERIVATIVE=$(DERIVATIVE) names no derivative, only compact and wide)
endif

RTL ?= $(BASE_RTL)
GRADE_PATCH ?= grade_1250/speed.patch
FUNC_SDC ?= constraints/func.sdc
SDC_FILES ?= $(sort $(wildcard constraints/*.sdc))
SIGNOFF_CONFIG ?= signoff/vffn.toml
SIGNOFF_INPUTS ?= $(SIGNOFF_CONFIG) signoff/vffn.limits.toml design.json
SIGNOFF_WORK ?= build/signoff
EQUIV_DIR ?= build/equiv
BENCH_FILES ?= $(wildcard tb/* models/*)

# THE CHANGE OF ECO/
# The frozen design (release 1.1) is built from rtl/, tb/ and the flow as they stand.
# Release 1.2.1 is the row cap of eco/ as a metal-only change of its routed database,
# whose RTL and bench are patched copies in build/eco. ECO=row_cap points the project's
# own measurements and checks at the change instead of the frozen design.
ECO ?=
ECO_DIR = build/eco
ECO_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(BASE_RTL))
ECO_TB = $(patsubst tb/%,$(ECO_DIR)/tb/%,$(BASE_TB))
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


# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/vffn.v
SYNTH_INPUTS = $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk

# Physical stages come from the flow's own include, which names its outputs.
-include flow/flow.mk
PLACE_NETLIST ?= build/place/vffn.v
PLACE_DEF ?= build/place/vffn.def

all: handoff check-views picture equiv-synth equiv-place early eco-all grade-all compact-all wide-all

ci: bench eco-bench check-patches place equiv-place early check-floorplan

synth: $(SYNTH_NETLIST)

$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha,$(SYNTH_INPUTS),\
  $(TOOL_VERSIONS)$(if $(SYNTH_AIM), aim $(SYNTH_AIM)) $(MACRO_MASTERS)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR))

# Sparse lanes at 4, for the cell-count comparison only
synth-lanes4: $(SYNTH_DIR)/lanes4/vffn.v
	@for lanes in 8 4; do \
	  report=$(SYNTH_DIR)/$$([ $$lanes = 4 ] && echo lanes4/)cells_by_unit.rpt; \
	  echo "SPARSE_LANES=$$lanes"; grep -A 3 '^total' $$report; \
	done

$(eval $(call content_stamp,$(SYNTH_DIR)/lanes4/inputs.sha,$(SYNTH_INPUTS),$(TOOL_VERSIONS) SPARSE_LANES=4 $(MACRO_MASTERS)))

$(SYNTH_DIR)/lanes4/vffn.v: $(SYNTH_DIR)/lanes4/inputs.sha | $(SYNTH_NETLIST)
	$(call synthesize,$(SYNTH_DIR)/lanes4,SPARSE_LANES=4)

# EQUIVALENCE
equiv-synth: $(EQUIV_DIR)/synth/pass

$(eval $(call content_stamp,$(EQUIV_DIR)/synth/inputs.sha,\
  $(SYNTH_NETLIST) $(RTL) $(EQUIV_SYNTH_JOB) tools/tools.mk,$(TOOL_VERSIONS)))

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth/inputs.sha
	$(call prove_equal,$(EQUIV_DIR)/synth/job,$(SYNTH_NETLIST),$(EQUIV_SYNTH_JOB))
	@touch $@

# Scan adds the chain outputs, which the reference lacks, and scan_en is held at 0.
equiv-place: $(EQUIV_DIR)/place/pass

$(eval $(call content_stamp,$(EQUIV_DIR)/place/inputs.sha,\
  $(PLACE_NETLIST) $(SYNTH_NETLIST) $(RTL) $(EQUIV_PLACE_JOB) tools/tools.mk scripts/drop_ports.py,\
  $(TOOL_VERSIONS)))

$(EQUIV_DIR)/place/pass: $(EQUIV_DIR)/place/inputs.sha
	$(call prove_equal,$(EQUIV_DIR)/place/job,$(PLACE_NETLIST),$(EQUIV_PLACE_JOB),scan_out)
	@touch $@

# The routed netlist of a full layout, as the placed one. The frozen design's is proved by
# sign-off's equivalence check, and the grade runs this one too.
equiv-routed: $(EQUIV_DIR)/routed/pass

$(eval $(call content_stamp,$(EQUIV_DIR)/routed/inputs.sha,\
  $(FINAL_DIR)/vffn.v $(SYNTH_NETLIST) $(RTL) $(EQUIV_PLACE_JOB) tools/tools.mk scripts/drop_ports.py,\
  $(TOOL_VERSIONS)))

$(EQUIV_DIR)/routed/pass: $(EQUIV_DIR)/routed/inputs.sha
	$(call prove_equal,$(EQUIV_DIR)/routed/job,$(FINAL_DIR)/vffn.v,$(EQUIV_PLACE_JOB),scan_out)
	@touch $@

# SIGN-OFF
early: $(SIGNOFF_WORK)/early.pass

$(eval $(call content_stamp,$(SIGNOFF_WORK)/early.sha,$(PLACE_DEF) $(SDC_FILES) $(SIGNOFF_INPUTS)))

$(SIGNOFF_WORK)/early.pass: $(SIGNOFF_WORK)/early.sha
	@rm -f $@
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACE_DEF)
	@touch $@

# Mutants and coverage run with the bench checks on every landing.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: $(SIGNOFF_WORK)/bench.pass

$(eval $(call content_stamp,$(SIGNOFF_WORK)/bench.sha,\
  $(RTL) $(BENCH_FILES) $(SIGNOFF_INPUTS),$(BENCH_CHECKS)))

$(SIGNOFF_WORK)/bench.pass: $(SIGNOFF_WORK)/bench.sha
	@rm -f $@
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(SIGNOFF_WORK)/bench
	@touch $@

# PATCH CHECK
# The successor of check-eco-patches, which it runs first: then the row cap and the grade's
# patch in that order on fresh copies of rtl/ of release 1.1, and the compact and wide
# derivatives' patches on copies of their own. Each must apply exactly, and the grade's must not be
# empty. GRADE_PATCH may name another patch.
check-patches: check-eco-patches
	@test -s $(GRADE_PATCH) || { echo "PATCHES FAIL: $(GRADE_PATCH) is missing or empty"; exit 1; }
	@rm -rf $(PATCH_CHECK_DIR)
	@mkdir -p $(PATCH_CHECK_DIR)
	@cp -r rtl tb $(PATCH_CHECK_DIR)/
	$(call apply_patch,$(ECO_RTL_PATCH),$(PATCH_CHECK_DIR))
	$(call apply_patch,$(GRADE_PATCH),$(PATCH_CHECK_DIR))
	@echo "PATCHES APPLY: $(ECO_RTL_PATCH) and then $(GRADE_PATCH) to rtl/ of release 1.1"
	@mkdir -p $(PATCH_CHECK_DIR)/compact
	@cp -r rtl tb $(PATCH_CHECK_DIR)/compact/
	$(call apply_patch,$(COMPACT_RTL_PATCH),$(PATCH_CHECK_DIR)/compact)
	$(call apply_patch,$(COMPACT_TB_PATCH),$(PATCH_CHECK_DIR)/compact)
	@echo "PATCHES APPLY: $(COMPACT_RTL_PATCH) and $(COMPACT_TB_PATCH) to the compact derivative's copies"
	@mkdir -p $(PATCH_CHECK_DIR)/wide
	@cp -r rtl tb constraints $(PATCH_CHECK_DIR)/wide/
	$(call apply_patch,$(COMPACT_RTL_PATCH),$(PATCH_CHECK_DIR)/wide)
	$(call apply_patch,wide/memory.patch,$(PATCH_CHECK_DIR)/wide)
	$(call apply_patch,$(COMPACT_TB_PATCH),$(PATCH_CHECK_DIR)/wide)
	$(call apply_patch,wide/constraints.patch,$(PATCH_CHECK_DIR)/wide)
	@echo "PATCHES APPLY: $(COMPACT_RTL_PATCH), wide/memory.patch, $(COMPACT_TB_PATCH) and wide/constraints.patch to the wide derivative's copies"

# THE SPEED GRADE FROM THE TOP
# The grade's build and checks run in a make of their own with GRADE=1250, since the same
# stage rules then serve its folders.
GRADE_MAKE = $(MAKE) GRADE=1250
GRADE_BUILT = synth gds handoff check-views check-abstract
GRADE_CONFIG = signoff/vffn_1250.toml
# Checks that the grade adds to the own checks: its area budget, equivalence of each of its
# netlists, the lane test and the mutants of its patch
GRADE_CHECKS = check-floorplan equiv-synth equiv-place equiv-routed lane-test speed-mutants

.PHONY: grade-all grade-built

grade-all:
	$(GRADE_MAKE) $(GRADE_BUILT) picture equiv-synth equiv-place equiv-routed early

grade-built:
	$(GRADE_MAKE) $(GRADE_BUILT)

# THE COMPACT DERIVATIVE FROM THE TOP
# As the grade, in a make of its own with DERIVATIVE=compact
COMPACT_MAKE = $(MAKE) DERIVATIVE=compact
COMPACT_BUILT = synth gds handoff check-views
COMPACT_CONFIG = signoff/vffn_compact.toml
# Checks that the derivative adds to the own checks: its floorplan and outline, and
# equivalence of each of its netlists
COMPACT_CHECKS = check-floorplan equiv-synth equiv-place equiv-routed

.PHONY: compact-all compact-built

compact-all:
	$(COMPACT_MAKE) $(COMPACT_BUILT) picture equiv-synth equiv-place equiv-routed early

compact-built:
	$(COMPACT_MAKE) $(COMPACT_BUILT)

# THE WIDE DERIVATIVE FROM THE TOP
# As the compact derivative, in a make of its own with DERIVATIVE=wide. Its checks add the
# row buffer's own test with its bad inputs and mutants, and the start file's check.
WIDE_MAKE = $(MAKE) DERIVATIVE=wide
WIDE_BUILT = synth gds handoff check-views
WIDE_CONFIG = signoff/vffn_wide.toml
WIDE_CHECKS = check-floorplan equiv-synth equiv-place equiv-routed check-wide-start row-buffer-test \
  row-buffer-test-bad wide-mutants macro-cycles

.PHONY: wide-all wide-built

wide-all:
	$(WIDE_MAKE) $(WIDE_BUILT) picture equiv-synth equiv-place equiv-routed early

wide-built:
	$(WIDE_MAKE) $(WIDE_BUILT)

# SIGN-OFF OF THE FIVE RELEASES
# The frozen design from synthesis to GDS, the metal-only change on it, the speed grade and
# the compact and wide derivatives, the project's own checks on each, then the sign-off
# command on each configuration, the frozen design first. Only SIGNOFF PASS on all five
# with every own check passing is signed off.
# The four-slot rate against fabric latency, on rtl/, and its bad inputs
RATE_CHECKS = fetch-latency fetch-latency-bad
# Equivalence of the frozen design's synthesized, placed and routed netlists with rtl/
FROZEN_EQUIV = equiv-synth equiv-place equiv-routed
OWN_CHECKS = clock-report metrics ir-estimate spare-map check-pin-access scan-sim xprop-sim xprop-gates engine-checks power
BUILT = synth gds handoff check-views base-hashes eco-synth eco-plan eco-gds eco-handoff eco-check-views grade-built \
  compact-built wide-built

# $(1) further options, $(2) output folder of the frozen design's run, $(3) that of the change's,
# $(4) that of the grade's, $(5) that of the compact derivative's, $(6) that of the wide one's
define signoff_all
$(MAKE) $(OWN_CHECKS) $(RATE_CHECKS) $(FROZEN_EQUIV)
$(MAKE) $(OWN_CHECKS) ECO=row_cap eco-equiv-synth
$(GRADE_MAKE) $(OWN_CHECKS) $(GRADE_CHECKS)
$(COMPACT_MAKE) $(OWN_CHECKS) $(COMPACT_CHECKS)
$(WIDE_MAKE) $(OWN_CHECKS) $(WIDE_CHECKS)
@mkdir -p $(dir $(2)) $(dir $(3)) $(dir $(4)) $(dir $(5)) $(dir $(6)); set -o pipefail; status=0; \
$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(1) --out $(2) 2>&1 | tee $(2).log || status=1; \
$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(1) --out $(3) 2>&1 | tee $(3).log || status=1; \
$(SIGNOFF) run $(GRADE_CONFIG) -j $(THREADS) $(1) --out $(4) 2>&1 | tee $(4).log || status=1; \
$(SIGNOFF) run $(COMPACT_CONFIG) -j $(THREADS) $(1) --out $(5) 2>&1 | tee $(5).log || status=1; \
$(SIGNOFF) run $(WIDE_CONFIG) -j $(THREADS) $(1) --out $(6) 2>&1 | tee $(6).log || status=1; \
grep -h '^SIGNOFF' $(2).log $(3).log $(4).log $(5).log $(6).log; \
exit $$status
endef

signoff: $(BUILT)
	$(call signoff_all,,build/signoff/vffn,build/signoff/vffn_row_cap,build/signoff/vffn_1250,build/signoff/vffn_compact,\
	  build/signoff/vffn_wide)

# RELEASE
# The same build and checks, then the sign-off command's release bars, under which
# nothing may stay open.
release: $(BUILT)
	$(call signoff_all,--release,build/signoff/release,build/signoff/release_row_cap,build/signoff/release_1250,\
	  build/signoff/release_compact,build/signoff/release_wide)

# START OF THE WIDE DERIVATIVE
# Sign-off's frozen check reads its start with the configuration's own memories only, so
# release 1.5 has a start of its own: that of release 1.0 without the four 256x64 row
# buffers, with the same outline, rows and pins. wide-start writes it and check-wide-start
# fails when the committed file differs from what the script writes.
WIDE_START = signoff/start_wide.def
WIDE_START_ORIGIN = the start of release 1.0 (signoff/start_release_1_0.def) by make wide-start, keeping \
  the memories that release 1.5 shares with it
WIDE_START_MASTERS = fakeram7_128x64 fakeregfile_128x64

.PHONY: wide-start check-wide-start

wide-start:
	python3 scripts/start_def.py signoff/start_release_1_0.def $(WIDE_START) "$(WIDE_START_ORIGIN)" \
	  --masters $(WIDE_START_MASTERS)

check-wide-start:
	@mkdir -p build/checks
	@python3 scripts/start_def.py signoff/start_release_1_0.def build/checks/start_wide.def "$(WIDE_START_ORIGIN)" \
	  --masters $(WIDE_START_MASTERS) > /dev/null
	@cmp -s $(WIDE_START) build/checks/start_wide.def \
	  || { echo "START FAIL: $(WIDE_START) is not what scripts/start_def.py writes"; exit 1; }
	@echo "START PASS: $(WIDE_START) is what scripts/start_def.py writes from the release 1.0 start"

# COMMITTED VIEWS
# The abstract, timing views and spare map under views/ are copies of the frozen design's
# hand-off views, which sign-off's rebuilt check compares with each new build. The grade's
# go to grade_1250/views.
COMMITTED_VIEWS = vffn.lef $(foreach process,$(VIEW_PROCESSES),vffn_$(process).lib) vffn_spares.csv
VIEWS_DIR ?= views

views-commit: check-views
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/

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
	rm -rf $(SYNTH_DIR) $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_SYNTH_DIR) build/equiv $(SIGNOFF_WORK)/early.* \
	  $(SIGNOFF_WORK)/bench.* build/signoff/eco_bench.*

FORCE:
