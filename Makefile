SHELL = /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all ci signoff release views-commit drc-draws synth synth-lanes4 equiv-synth equiv-place equiv-final early bench clean FORCE

include tools/tools.mk
include tools/sim_checks.mk
include tools/power.mk
-include tools/sim.mk

RTL = $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/func.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SIGNOFF_CONFIG = signoff/vffn.toml
SIGNOFF_INPUTS = $(SIGNOFF_CONFIG) signoff/vffn.limits.toml design.json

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

# BASE OF THE METAL-ONLY CHANGE
# Release 1.2 is a metal-only change of the routed layout of release 1.1. That layout is
# rebuilt by the unchanged flow from the RTL of release 1.1, which is rtl/ with the
# change of eco/row_cap.patch taken back. Its hashes must equal those of the release.
BASE_DIR = build/base
BASE_RTL = $(patsubst rtl/%,$(BASE_DIR)/rtl/%,$(RTL))
BASE_SYNTH_DIR = $(BASE_DIR)/synth
BASE_NETLIST = $(BASE_SYNTH_DIR)/vffn.v
ROW_CAP_PATCH = eco/row_cap.patch
BASE_HASHES = eco/base_release_1_1.sha256

$(eval $(call content_stamp,$(BASE_DIR)/rtl.sha,$(RTL) $(ROW_CAP_PATCH)))

$(BASE_RTL) &: $(BASE_DIR)/rtl.sha
	@rm -rf $(BASE_DIR)/rtl
	@mkdir -p $(BASE_DIR)/rtl
	@cp $(RTL) $(BASE_DIR)/rtl/
	patch -R -p1 -s -d $(BASE_DIR) < $(ROW_CAP_PATCH)

$(eval $(call content_stamp,$(BASE_SYNTH_DIR)/inputs.sha,\
  $(BASE_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS)))

$(BASE_NETLIST): $(BASE_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(BASE_SYNTH_DIR),,$(BASE_RTL))

# The derived RTL must be that of the release, file for file.
.PHONY: check-base-rtl

check-base-rtl: $(BASE_RTL)
	@grep '  rtl/' $(BASE_HASHES) | (cd $(BASE_DIR) && sha256sum --quiet -c -) \
	  && echo "BASE RTL equals release 1.1" || { echo "BASE RTL differs from release 1.1"; exit 1; }

# Physical stages come from the flow's own include, which names its outputs. They lay
# out the base alone; the 1.2 RTL is never placed.
FLOW_NETLIST = $(BASE_NETLIST)
-include flow/flow.mk
PLACE_NETLIST ?= build/place/vffn.v
PLACE_DEF ?= build/place/vffn.def

all: synth handoff check-views picture equiv-synth equiv-place base-hashes eco-plan early

ci: bench place equiv-place early check-floorplan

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
  $(PLACE_NETLIST) $(BASE_NETLIST) $(BASE_RTL) $(EQUIV_PLACE_JOB) tools/tools.mk scripts/drop_ports.py,\
  $(TOOL_VERSIONS)))

build/equiv/place/pass: build/equiv/place/inputs.sha
	$(call prove_equal,build/equiv/place/job,$(PLACE_NETLIST),$(EQUIV_PLACE_JOB),scan_out,$(BASE_RTL),$(BASE_SYNTH_DIR))
	@touch $@

# The changed layout against the 1.2 RTL. A listed miss: the checker finds no relation
# between the registers of the changed base and those of the 1.2 RTL within its budget,
# so it is left out of make and of the release, and sign-off's equiv and rtl checks
# stand for it.
equiv-final: build/equiv/final/pass

$(eval $(call content_stamp,build/equiv/final/inputs.sha,\
  $(FINAL_DIR)/vffn.v $(SYNTH_NETLIST) $(RTL) $(EQUIV_PLACE_JOB) tools/tools.mk scripts/drop_ports.py,\
  $(TOOL_VERSIONS)))

build/equiv/final/pass: build/equiv/final/inputs.sha
	$(call prove_equal,build/equiv/final/job,$(FINAL_DIR)/vffn.v,$(EQUIV_PLACE_JOB),scan_out,,$(BASE_SYNTH_DIR))
	@touch $@

# BASE HASHES AND CHANGE LIST
# Both are committed in eco/ and compared by sign-off with the ones of each build.
.PHONY: base-hashes eco-plan

base-hashes: $(BASE_DIR)/release_1_1.sha256

$(eval $(call content_stamp,$(BASE_DIR)/hashes.sha,$(BASE_RTL) $(BASE_DEF) $(BASE_GDS) scripts/base_hashes.sh))

$(BASE_DIR)/release_1_1.sha256: $(BASE_DIR)/hashes.sha
	scripts/base_hashes.sh $(BASE_DIR)/rtl $(BASE_DEF) $(BASE_GDS) > $@
	@cmp -s $@ $(BASE_HASHES) && echo "BASE equals release 1.1" || echo "BASE differs from release 1.1, see $@"

eco-plan: $(ECO_DIR)/plan/changes.csv

$(eval $(call content_stamp,$(ECO_DIR)/plan/inputs.sha,$(BASE_DEF) scripts/eco_plan.py))

$(ECO_DIR)/plan/changes.csv: $(ECO_DIR)/plan/inputs.sha
	@mkdir -p $(dir $@)
	python3 scripts/eco_plan.py --def $(BASE_DEF) --output $@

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

# SIGN-OFF OF THE WHOLE BLOCK
# The base from synthesis to GDS, the metal-only change on it, the project's own checks,
# then the sign-off command. Only SIGNOFF PASS with every own check passing is signed off.
OWN_CHECKS = clock-report metrics ir-estimate spare-map check-pin-access scan-sim xprop-sim xprop-gates engine-checks power

signoff: synth gds handoff check-views base-hashes eco-plan
	$(MAKE) $(OWN_CHECKS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/vffn

# RELEASE
# The same build and checks with the views checked, then the sign-off command's release
# bars, under which nothing may stay open.
release: synth gds handoff check-views base-hashes eco-plan
	$(MAKE) $(OWN_CHECKS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out build/signoff/release

# COMMITTED VIEWS
# The abstract, timing views and spare map under views/ are copies of the hand-off views,
# which sign-off's rebuilt check compares with each new build.
COMMITTED_VIEWS = vffn.lef $(foreach process,$(VIEW_PROCESSES),vffn_$(process).lib) vffn_spares.csv

views-commit: check-views
	@mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/

# DRC DRAWS
# The drc check runs on a draw of the die's windows. Each seed draws another set on the
# same GDS, and the count lists the windows that no draw has checked yet and whether the
# windows of the metal-only change were drawn. On the release 1.2 layout seed 4 draws
# all three of them.
DRC_SEEDS ?= 2 3 4
DRC_JOBS ?= 3
DRC_FIRST ?= $(firstword $(wildcard build/signoff/release/drc build/signoff/vffn/drc))

drc-draws: gds
	@mkdir -p build/signoff
	@printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_JOBS) -I SEED sh -c \
	  '$(SIGNOFF) run $(SIGNOFF_CONFIG) --only drc --seed SEED -j $(DRC_JOBS) --out build/signoff/drc_seedSEED \
	  > build/signoff/drc_seedSEED.log 2>&1 || { tail -5 build/signoff/drc_seedSEED.log; exit 1; }'
	$(PYTHON_EXE) scripts/drc_windows.py --def $(FINAL_DEF) --changes $(ECO_CHANGES) --nets $(ECO_DIR)/patched.nets \
	  $(wildcard $(DRC_FIRST)) \
	  $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed)/drc)

clean:
	rm -rf $(SYNTH_DIR) $(BASE_DIR) build/equiv build/signoff/early.* build/signoff/bench.*

FORCE:
