# RELEASE 1.4: THE COMPACT DERIVATIVE
# The 1.0 GHz block with the function of release 1.2.1, its ports and pin order, in a
# smaller outline on a floorplan of its own, laid out afresh from its own netlist. Its RTL
# is a copy of rtl/ with eco/row_cap.patch, its bench a copy of tb/ with
# eco/row_cap_tb.patch, both in build/compact, made again when a source's or a patch's
# content changes. `make DERIVATIVE=compact TARGET` points every stage and own check of the
# Makefile at the derivative.
COMPACT_DIR = compact
COMPACT_BUILD = build/compact
COMPACT_TB = $(patsubst tb/%,$(COMPACT_BUILD)/tb/%,$(BASE_TB))

RTL = $(patsubst rtl/%,$(COMPACT_BUILD)/rtl/%,$(BASE_RTL))
SIGNOFF_CONFIG = signoff/vffn_compact.toml
SIGNOFF_INPUTS = $(SIGNOFF_CONFIG) signoff/vffn_compact.limits.toml $(COMPACT_DIR)/design.json
SIGNOFF_WORK = $(COMPACT_BUILD)/signoff
EQUIV_DIR = $(COMPACT_BUILD)/equiv
BENCH_FILES = $(COMPACT_TB) $(wildcard models/*)

# LAYOUT SETTINGS
# The outline is fixed in rows by the die-area limit (352 rows at 1.6:1), and the
# floorplan check holds the start that the derivative's own netlist gives in it.
SYNTH_DIR = $(COMPACT_BUILD)/synth
FLOW_BUILD = $(COMPACT_BUILD)
FLOORPLAN_SCRIPT = $(COMPACT_DIR)/floorplan.tcl
FLOORPLAN_UTILIZATION = 0.703
CELL_AREA =
FLOORPLAN_CHECK_AREA =

# The placer sees row area only, and a density under the rows' average fill is ignored.
# The cells fill 63.4% of the free rows at the start and 66.9% in the lane region (R18).
PLACE_DENSITY = 0.72

# The global route keeps 20% of M6 in reserve, not 25%: with 25% one M6 edge over the
# output accumulators' macro grid went a track over, with free tracks beside it (R18).
GROUTE_ADJUSTMENTS = M6 0.2

# Sign-off read 1.4 ps of hold slack at FF with hold repaired to zero, and a chip's flat
# timing reads hold inside a block a few ps worse than the block alone, so the ECO stage
# repairs hold on the routed database to 7 ps by the route's own timing.
ECO_HOLD_MARGIN = 7

# OWN CHECKS
CHECK_DIR = $(COMPACT_BUILD)/checks
XPROP_RTL = $(RTL)
ENGINE_TB = $(COMPACT_BUILD)/tb
ENGINE_RTL = $(RTL)
POWER_DIR = $(COMPACT_BUILD)/power
POWER_TB = $(COMPACT_BUILD)/tb
PIN_ACCESS_VIEWS = $(COMPACT_DIR)/views
VIEWS_DIR = $(COMPACT_DIR)/views

# PATCHED COPIES
$(eval $(call content_stamp,$(COMPACT_BUILD)/copies.sha,$(BASE_RTL) $(BASE_TB) $(COMPACT_RTL_PATCH) $(COMPACT_TB_PATCH)))

$(RTL) $(COMPACT_TB) &: $(COMPACT_BUILD)/copies.sha
	@rm -rf $(COMPACT_BUILD)/rtl $(COMPACT_BUILD)/tb
	@cp -r rtl tb $(COMPACT_BUILD)/
	$(call apply_patch,$(COMPACT_RTL_PATCH),$(COMPACT_BUILD))
	$(call apply_patch,$(COMPACT_TB_PATCH),$(COMPACT_BUILD))
	@echo "$(COMPACT_RTL_PATCH) and $(COMPACT_TB_PATCH) applied to copies in $(COMPACT_BUILD)"

.PHONY: compact-rtl

compact-rtl: $(RTL) $(COMPACT_TB)
