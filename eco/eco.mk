# RELEASE 1.2.1
# The row cap as a metal-only change of the frozen design's routed database. The RTL and
# the bench change are patches that make applies to copies of rtl/ and tb/ in build/eco.
# The patched RTL is synthesized for the equivalence checks only, and the database takes
# the change on spare cells and new wires, with no cell added, moved or resized.
ECO_CONFIG = signoff/vffn_row_cap.toml
ECO_DESIGN = eco/design.json
ECO_RTL_PATCH = eco/row_cap.patch
ECO_TB_PATCH = eco/row_cap_tb.patch
ECO_WORK = $(ECO_DIR)/work
ECO_NETLIST = $(ECO_SYNTH_DIR)/vffn.v
ECO_DEF = $(ECO_FINAL_DIR)/vffn.def
ECO_GDS = $(ECO_FINAL_DIR)/vffn.gds
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_HANDOFF_WORK = $(ECO_DIR)/handoff_work
FROZEN_HASHES = eco/base_release_1_1.sha256

.PHONY: eco-all eco-rtl check-eco-patches eco-synth eco-equiv-synth base-hashes eco-plan eco-final eco-gds \
  eco-handoff eco-check-views eco-picture eco-bench eco-views-commit equiv-final

eco-all: eco-handoff eco-check-views eco-picture eco-equiv-synth equiv-final base-hashes eco-plan

# PATCHED COPIES
# A patch must apply exactly as written: an offset, fuzz or a rejected hunk fails it.
# $(1) patch, $(2) folder holding rtl/ and tb/
define apply_patch
@patch -p1 -F 0 -N --no-backup-if-mismatch -d $(2) < $(1) > $(2)/$(notdir $(1)).log 2>&1; \
  status=$$?; \
  if [ $$status -ne 0 ] || grep -q -i -E 'offset|fuzz|failed|reversed|malformed|skipping|garbage' $(2)/$(notdir $(1)).log; then \
    cat $(2)/$(notdir $(1)).log; rm -rf $(2)/rtl $(2)/tb; echo "$(1) does not apply cleanly"; exit 1; \
  fi
endef

eco-rtl: $(ECO_RTL) $(ECO_TB)

$(eval $(call content_stamp,$(ECO_DIR)/copies.sha,$(RTL) $(wildcard tb/*) $(ECO_RTL_PATCH) $(ECO_TB_PATCH)))

$(ECO_RTL) $(ECO_TB) &: $(ECO_DIR)/copies.sha
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@cp -r rtl tb $(ECO_DIR)/
	$(call apply_patch,$(ECO_RTL_PATCH),$(ECO_DIR))
	$(call apply_patch,$(ECO_TB_PATCH),$(ECO_DIR))
	@echo "$(ECO_RTL_PATCH) and $(ECO_TB_PATCH) applied to copies in $(ECO_DIR)"

# Both patches on fresh copies, and rtl/ still that of release 1.1. ECO_RTL_PATCH or
# ECO_TB_PATCH may name another patch.
PATCH_CHECK_DIR = $(ECO_DIR)/patch_check

check-eco-patches:
	@grep '  rtl/' $(FROZEN_HASHES) | sha256sum --quiet -c - \
	  || { echo "ECO PATCHES FAIL: rtl/ is not that of release 1.1"; exit 1; }
	@rm -rf $(PATCH_CHECK_DIR)
	@mkdir -p $(PATCH_CHECK_DIR)
	@cp -r rtl tb $(PATCH_CHECK_DIR)/
	$(call apply_patch,$(ECO_RTL_PATCH),$(PATCH_CHECK_DIR))
	$(call apply_patch,$(ECO_TB_PATCH),$(PATCH_CHECK_DIR))
	@echo "ECO PATCHES APPLY: $(ECO_RTL_PATCH) to rtl/ and $(ECO_TB_PATCH) to tb/ of release 1.1"

# Row cap mutants run on the copies.
cap-mutants: $(ECO_RTL) $(ECO_TB)

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_NETLIST)

$(eval $(call content_stamp,$(ECO_SYNTH_DIR)/inputs.sha,\
  $(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) $(MACRO_MASTERS)))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(ECO_SYNTH_DIR),,$(ECO_RTL))

eco-equiv-synth: $(ECO_DIR)/equiv/synth/pass

$(eval $(call content_stamp,$(ECO_DIR)/equiv/synth/inputs.sha,\
  $(ECO_NETLIST) $(ECO_RTL) $(EQUIV_SYNTH_JOB) tools/tools.mk,$(TOOL_VERSIONS)))

$(ECO_DIR)/equiv/synth/pass: $(ECO_DIR)/equiv/synth/inputs.sha
	$(call prove_equal,$(ECO_DIR)/equiv/synth/job,$(ECO_NETLIST),$(EQUIV_SYNTH_JOB),,$(ECO_RTL),$(ECO_SYNTH_DIR))
	@touch $@

# FROZEN DESIGN AND CHANGE LIST
# The hashes of the frozen design's RTL, final DEF and GDS, and the change list chosen on
# that DEF. Both are committed in eco/, and both sign-off configurations compare them.
base-hashes: $(FINAL_DIR)/release_1_1.sha256

$(eval $(call content_stamp,$(FINAL_DIR)/hashes.sha,$(RTL) $(FINAL_DEF) $(FINAL_GDS) scripts/base_hashes.sh))

$(FINAL_DIR)/release_1_1.sha256: $(FINAL_DIR)/hashes.sha
	scripts/base_hashes.sh rtl $(FINAL_DEF) $(FINAL_GDS) > $@
	@cmp -s $@ $(FROZEN_HASHES) && echo "FROZEN DESIGN equals release 1.1" \
	  || echo "FROZEN DESIGN differs from release 1.1, see $@"

eco-plan: $(ECO_DIR)/plan/changes.csv

$(eval $(call content_stamp,$(ECO_DIR)/plan/inputs.sha,$(FINAL_DEF) scripts/eco_plan.py))

$(ECO_DIR)/plan/changes.csv: $(ECO_DIR)/plan/inputs.sha
	@mkdir -p $(dir $@)
	python3 scripts/eco_plan.py --def $(FINAL_DEF) --output $@

# METAL-ONLY CHANGE
# The change list on the frozen database: spare cells take the new logic, the changed
# nets are routed in a session of their own with every other net held as special wiring,
# and their wires are spliced into the database.
ECO_SCRIPTS = flow/metal_apply.tcl flow/metal_route.tcl flow/metal_final.tcl scripts/eco_splice.py \
  scripts/def_layer_diff.py

eco-final: $(ECO_FINAL_DIR)/vffn.odb
eco-gds: $(ECO_GDS)

$(eval $(call content_stamp,$(ECO_WORK)/inputs.sha,\
  $(FINAL_DIR)/vffn.odb $(ECO_CHANGES) $(ECO_SCRIPTS) $(FLOW_SETUP) $(FLOW_CORNERS) $(TIMING_SDC),$(MACRO_MASTERS)))

$(ECO_FINAL_DIR)/vffn.odb: $(ECO_WORK)/inputs.sha
	$(call run_stage,flow/metal_apply.tcl,$(ECO_WORK)/apply.log,\
	  INPUT_DB=$(FINAL_DIR)/vffn.odb CHANGES=$(ECO_CHANGES) OUTPUT=$(ECO_WORK)/patched)
	$(call run_stage,flow/metal_route.tcl,$(ECO_WORK)/route.log,\
	  INPUT_DEF=$(ECO_WORK)/patched.def NETS=$(ECO_WORK)/patched.nets OUTPUT=$(ECO_WORK)/routed \
	  REPORTS=$(ECO_WORK)/reports)
	@cat $(ECO_WORK)/reports/drc_count.rpt
	python3 scripts/eco_splice.py --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/routed.def \
	  --nets $(ECO_WORK)/patched.nets --output $(ECO_WORK)/spliced.def --wires $(ECO_WORK)/wires.txt
	$(call run_stage,flow/metal_final.tcl,$(ECO_FINAL_DIR)/final.log,\
	  INPUT_DB=$(ECO_WORK)/patched.odb WIRES=$(ECO_WORK)/wires.txt OUTPUT=$(ECO_FINAL_DIR)/vffn SDC=$(FLOW_SDC) \
	  REPORTS=$(ECO_FINAL_DIR)/reports)
	@cmp -s $(ECO_DEF) $(ECO_WORK)/spliced.def \
	  || { echo "the final DEF is not the spliced one, see $(ECO_DEF) and $(ECO_WORK)/spliced.def"; exit 1; }
	@cat $(ECO_FINAL_DIR)/reports/timing.rpt $(ECO_FINAL_DIR)/reports/new_paths.rpt
	python3 scripts/def_layer_diff.py --base $(FINAL_DEF) --changed $(ECO_DEF) \
	  --output $(ECO_FINAL_DIR)/reports/layer_diff.rpt

$(ECO_DEF) $(ECO_FINAL_DIR)/vffn.v $(ECO_FINAL_DIR)/vffn.spef: $(ECO_FINAL_DIR)/vffn.odb

$(eval $(call gds_stage,$(ECO_FINAL_DIR)))

# HAND-OFF VIEWS OF THE CHANGE
eco-handoff: $(addprefix $(ECO_HANDOFF_DIR)/,$(VIEW_FILES))

# The change must leave the abstract as the frozen design has it, and the chip then
# keeps that file, header included.
$(eval $(call handoff_stage,$(ECO_FINAL_DIR),$(ECO_HANDOFF_DIR),$(ECO_HANDOFF_WORK),flow/metal_final.tcl,eco-handoff,\
  --changes $(ECO_CHANGES) --base $(FINAL_DEF),$(ECO_CHANGES) $(FINAL_DEF),$(HANDOFF_DIR)/vffn.lef))

eco-check-views: eco-handoff
	$(call check_views,$(ECO_HANDOFF_DIR),$(ECO_HANDOFF_WORK)/check)

# The abstract stays that of views/, which sign-off's rebuilt check holds it to.
ECO_COMMITTED_VIEWS = $(foreach process,$(VIEW_PROCESSES),vffn_$(process).lib) vffn_spares.csv

eco-views-commit: eco-check-views
	cp $(addprefix $(ECO_HANDOFF_DIR)/,$(ECO_COMMITTED_VIEWS)) eco/views/

eco-picture: $(ECO_FINAL_DIR)/vffn.png

$(eval $(call picture_stage,$(ECO_FINAL_DIR),$(ECO_CHANGES)))

# BENCH CHECKS OF THE CHANGE
eco-bench: build/signoff/eco_bench.pass

$(eval $(call content_stamp,build/signoff/eco_bench.sha,\
  $(ECO_RTL) $(ECO_TB) $(wildcard models/*) $(ECO_CONFIG) $(ECO_DESIGN) signoff/vffn.limits.toml,$(BENCH_CHECKS)))

build/signoff/eco_bench.pass: build/signoff/eco_bench.sha
	@rm -f $@
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/eco_bench
	@touch $@

# EQUIVALENCE OF THE CHANGED NETLIST
# The changed netlist against the patched RTL, with the synthesis stages of that RTL as
# hints. The checker relates registers through those stages, and a spare flop keeps its
# spare's name, so the proof runs on a copy in which each used spare flop carries the name
# that synthesis gives the register of eco/registers.csv. Without it the checker finds no
# relation between the registers. ECO_EQUIV_NETLIST may name another netlist.
ECO_REGISTERS = eco/registers.csv
ECO_EQUIV_NETLIST ?= $(ECO_FINAL_DIR)/vffn.v

equiv-final: $(ECO_DIR)/equiv/final/pass

$(eval $(call content_stamp,$(ECO_DIR)/equiv/final/inputs.sha,\
  $(ECO_EQUIV_NETLIST) $(ECO_NETLIST) $(ECO_RTL) $(ECO_REGISTERS) scripts/eco_register_names.py $(EQUIV_PLACE_JOB) \
  tools/tools.mk scripts/drop_ports.py,$(TOOL_VERSIONS)))

$(ECO_DIR)/equiv/final/pass: $(ECO_DIR)/equiv/final/inputs.sha
	@rm -f $@
	python3 scripts/eco_register_names.py --netlist $(ECO_EQUIV_NETLIST) --synth $(ECO_NETLIST) \
	  --registers $(ECO_REGISTERS) --output $(ECO_DIR)/equiv/final/named.v
	$(call prove_equal,$(ECO_DIR)/equiv/final/job,$(ECO_DIR)/equiv/final/named.v,$(EQUIV_PLACE_JOB),scan_out,$(ECO_RTL),$(ECO_SYNTH_DIR))
	@touch $@
