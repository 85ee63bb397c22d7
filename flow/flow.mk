PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_BUILD ?= build
PLACE_DENSITY ?= 0.6
CELL_AREA ?=
ECO_CHANGES = eco/changes.csv

FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
SCAN_DIR = $(FLOW_BUILD)/scan
PDN_DIR = $(FLOW_BUILD)/pdn
PLACE_DIR = $(FLOW_BUILD)/place

PLACE_NETLIST = $(PLACE_DIR)/vffn.v
PLACE_DEF = $(PLACE_DIR)/vffn.def
FLOW_SETUP = flow/setup.tcl
FLOW_CORNERS = flow/corners.tcl
TIMING_SDC = $(FLOW_SDC) constraints/vffn.sdc

export PLATFORM_DIR THREADS

.PHONY: floorplan pdn place check-floorplan picture

floorplan: $(FLOORPLAN_DIR)/vffn.odb
pdn: $(PDN_DIR)/vffn.odb
place: $(PLACE_DIR)/vffn.odb

# $(1) script, $(2) log, $(3) inputs and outputs as environment variables
define run_stage
@mkdir -p $(dir $(2))
@echo "$(1) into $(dir $(2))"
@$(3) $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); echo "$(1) failed, see $(2)"; exit 1; }
endef

# FLOORPLAN
$(eval $(call content_stamp,$(FLOORPLAN_DIR)/inputs.sha,\
  $(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_SETUP),$(CELL_AREA)))

$(FLOORPLAN_DIR)/vffn.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_stage,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log,\
	  NETLIST=$(FLOW_NETLIST) CELL_AREA=$(CELL_AREA) OUTPUT=$(FLOORPLAN_DIR)/vffn)
	@grep '^OUTLINE' $(FLOORPLAN_DIR)/floorplan.log

# SCAN SWAP
$(eval $(call content_stamp,$(SCAN_DIR)/swap.sha,\
  $(FLOORPLAN_DIR)/vffn.odb flow/scan_swap.tcl $(FLOW_SETUP)))

$(SCAN_DIR)/swapped.odb: $(SCAN_DIR)/swap.sha
	$(call run_stage,flow/scan_swap.tcl,$(SCAN_DIR)/scan_swap.log,\
	  INPUT_DB=$(FLOORPLAN_DIR)/vffn.odb OUTPUT=$(SCAN_DIR)/swapped)

# POWER GRID
$(eval $(call content_stamp,$(PDN_DIR)/inputs.sha,\
  $(SCAN_DIR)/swapped.odb flow/pdn.tcl $(FLOW_SETUP)))

$(PDN_DIR)/vffn.odb: $(PDN_DIR)/inputs.sha
	$(call run_stage,flow/pdn.tcl,$(PDN_DIR)/pdn.log,\
	  INPUT_DB=$(SCAN_DIR)/swapped.odb OUTPUT=$(PDN_DIR)/vffn)

# SCAN STITCH
$(eval $(call content_stamp,$(SCAN_DIR)/stitch.sha,\
  $(PDN_DIR)/vffn.odb flow/scan_stitch.tcl flow/spares.tcl $(FLOW_SETUP),$(PLACE_DENSITY)))

$(SCAN_DIR)/stitched.odb: $(SCAN_DIR)/stitch.sha
	$(call run_stage,flow/scan_stitch.tcl,$(SCAN_DIR)/scan_stitch.log,\
	  INPUT_DB=$(PDN_DIR)/vffn.odb OUTPUT=$(SCAN_DIR)/stitched PLACE_DENSITY=$(PLACE_DENSITY))
	@grep '^SCAN' $(SCAN_DIR)/scan_stitch.log

# PLACEMENT
$(eval $(call content_stamp,$(PLACE_DIR)/inputs.sha,\
  $(SCAN_DIR)/stitched.odb flow/place.tcl $(TIMING_SDC) $(FLOW_CORNERS),$(PLACE_DENSITY)))

$(PLACE_DIR)/vffn.odb: $(PLACE_DIR)/inputs.sha
	$(call run_stage,flow/place.tcl,$(PLACE_DIR)/place.log,\
	  INPUT_DB=$(SCAN_DIR)/stitched.odb OUTPUT=$(PLACE_DIR)/vffn SDC=$(FLOW_SDC) REPORTS=$(PLACE_DIR)/reports \
	  PLACE_DENSITY=$(PLACE_DENSITY))
	@cat $(PLACE_DIR)/reports/place.rpt

$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE_DIR)/vffn.odb

# FLOORPLAN CHECK
check-floorplan: $(PLACE_DIR)/vffn.odb
	python3 flow/check_floorplan.py --platform $(PLATFORM_DIR) \
	  --floorplan $(FLOORPLAN_DIR)/vffn.def --placed $(PLACE_DEF) \
	  --chains $(SCAN_DIR)/stitched.chains.rpt $(if $(CELL_AREA),--cell-area $(CELL_AREA))

# PICTURE
picture: $(FLOW_BUILD)/final/vffn.png

# Cells coloured by unit, macros dark, spares black, fill and taps left out, and the
# spares and wires of the metal-only change on top
$(FLOW_BUILD)/final/vffn.png: $(FLOW_BUILD)/final/vffn.def flow/picture.py $(ECO_CHANGES)
	PICTURE_DEF=$< PICTURE=$@ PICTURE_CHANGES=$(ECO_CHANGES) PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/picture.py

CTS_DIR = $(FLOW_BUILD)/cts
ROUTE_DIR = $(FLOW_BUILD)/route
BASE_FINAL_DIR = $(FLOW_BUILD)/base/final
BASE_DEF = $(BASE_FINAL_DIR)/vffn.def
BASE_GDS = $(BASE_FINAL_DIR)/vffn.gds
ECO_DIR = $(FLOW_BUILD)/eco
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_DEF = $(FINAL_DIR)/vffn.def
FINAL_GDS = $(FINAL_DIR)/vffn.gds

.PHONY: cts route eco base-final base-gds metal final gds clock-report metrics ir-estimate spare-map

cts: $(CTS_DIR)/vffn.odb
route: $(ROUTE_DIR)/vffn.odb
eco: $(ROUTE_DIR)/eco.odb
base-final: $(BASE_FINAL_DIR)/vffn.odb
base-gds: $(BASE_GDS)
final: $(FINAL_DIR)/vffn.odb
gds: $(FINAL_GDS)

# CLOCK TREE
$(eval $(call content_stamp,$(CTS_DIR)/inputs.sha,\
  $(PLACE_DIR)/vffn.odb flow/cts.tcl $(FLOW_CORNERS) $(TIMING_SDC)))

$(CTS_DIR)/vffn.odb: $(CTS_DIR)/inputs.sha
	$(call run_stage,flow/cts.tcl,$(CTS_DIR)/cts.log,\
	  INPUT_DB=$(PLACE_DIR)/vffn.odb OUTPUT=$(CTS_DIR)/vffn SDC=$(FLOW_SDC) REPORTS=$(CTS_DIR)/reports)
	@cat $(CTS_DIR)/reports/timing.rpt

# GLOBAL ROUTE
# The stage stops on any overflow unless OVERFLOW_LIMIT is raised for a scratch run.
OVERFLOW_LIMIT ?= 0
$(eval $(call content_stamp,$(ROUTE_DIR)/groute.sha,\
  $(CTS_DIR)/vffn.odb flow/groute.tcl $(FLOW_CORNERS) $(TIMING_SDC),$(OVERFLOW_LIMIT)))

$(ROUTE_DIR)/groute.odb: $(ROUTE_DIR)/groute.sha
	$(call run_stage,flow/groute.tcl,$(ROUTE_DIR)/groute.log,\
	  INPUT_DB=$(CTS_DIR)/vffn.odb OUTPUT=$(ROUTE_DIR)/groute SDC=$(FLOW_SDC) REPORTS=$(ROUTE_DIR)/reports \
	  OVERFLOW_LIMIT=$(OVERFLOW_LIMIT))
	@cat $(ROUTE_DIR)/reports/timing.rpt $(ROUTE_DIR)/reports/overflow.rpt

# DETAILED ROUTE
$(eval $(call content_stamp,$(ROUTE_DIR)/droute.sha,\
  $(ROUTE_DIR)/groute.odb flow/droute.tcl $(FLOW_CORNERS) $(TIMING_SDC)))

$(ROUTE_DIR)/vffn.odb: $(ROUTE_DIR)/droute.sha
	$(call run_stage,flow/droute.tcl,$(ROUTE_DIR)/droute.log,\
	  INPUT_DB=$(ROUTE_DIR)/groute.odb OUTPUT=$(ROUTE_DIR)/vffn SDC=$(FLOW_SDC) REPORTS=$(ROUTE_DIR)/reports)
	@tail -n 1 $(ROUTE_DIR)/reports/timing.rpt; cat $(ROUTE_DIR)/reports/drc_count.rpt

# ECO ON THE ROUTED DATABASE
$(eval $(call content_stamp,$(ROUTE_DIR)/eco.sha,\
  $(ROUTE_DIR)/vffn.odb flow/eco.tcl $(FLOW_CORNERS) $(TIMING_SDC)))

$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/eco.sha
	$(call run_stage,flow/eco.tcl,$(ROUTE_DIR)/eco.log,\
	  INPUT_DB=$(ROUTE_DIR)/vffn.odb SPEF=$(ROUTE_DIR)/vffn.spef OUTPUT=$(ROUTE_DIR)/eco SDC=$(FLOW_SDC) \
	  REPORTS=$(ROUTE_DIR)/eco_reports)
	@cat $(ROUTE_DIR)/eco_reports/timing.rpt

# FILL AND VIEWS OF THE BASE
# The layout of release 1.1, on which release 1.2 is a metal-only change.
$(eval $(call content_stamp,$(BASE_FINAL_DIR)/inputs.sha,\
  $(ROUTE_DIR)/eco.odb flow/finish.tcl $(FLOW_CORNERS) $(TIMING_SDC)))

$(BASE_FINAL_DIR)/vffn.odb: $(BASE_FINAL_DIR)/inputs.sha
	$(call run_stage,flow/finish.tcl,$(BASE_FINAL_DIR)/finish.log,\
	  INPUT_DB=$(ROUTE_DIR)/eco.odb OUTPUT=$(BASE_FINAL_DIR)/vffn SDC=$(FLOW_SDC) REPORTS=$(BASE_FINAL_DIR)/reports)
	@cat $(BASE_FINAL_DIR)/reports/timing.rpt

$(BASE_DEF): $(BASE_FINAL_DIR)/vffn.odb

# METAL-ONLY CHANGE
# The change list of eco/ on the base: spare cells take the new logic, the changed nets
# are routed in a session of their own with every other net held as special wiring, and
# their wires are spliced into the base. No cell is added, moved or resized.
ECO_SCRIPTS = flow/metal_apply.tcl flow/metal_route.tcl flow/metal_final.tcl scripts/eco_splice.py \
  scripts/def_layer_diff.py

$(eval $(call content_stamp,$(ECO_DIR)/inputs.sha,\
  $(BASE_FINAL_DIR)/vffn.odb $(ECO_CHANGES) $(ECO_SCRIPTS) $(FLOW_SETUP) $(FLOW_CORNERS) $(TIMING_SDC)))

$(FINAL_DIR)/vffn.odb: $(ECO_DIR)/inputs.sha
	$(call run_stage,flow/metal_apply.tcl,$(ECO_DIR)/apply.log,\
	  INPUT_DB=$(BASE_FINAL_DIR)/vffn.odb CHANGES=$(ECO_CHANGES) OUTPUT=$(ECO_DIR)/patched)
	$(call run_stage,flow/metal_route.tcl,$(ECO_DIR)/route.log,\
	  INPUT_DEF=$(ECO_DIR)/patched.def NETS=$(ECO_DIR)/patched.nets OUTPUT=$(ECO_DIR)/routed \
	  REPORTS=$(ECO_DIR)/reports)
	@cat $(ECO_DIR)/reports/drc_count.rpt
	python3 scripts/eco_splice.py --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/routed.def \
	  --nets $(ECO_DIR)/patched.nets --output $(ECO_DIR)/spliced.def --wires $(ECO_DIR)/wires.txt
	$(call run_stage,flow/metal_final.tcl,$(FINAL_DIR)/final.log,\
	  INPUT_DB=$(ECO_DIR)/patched.odb WIRES=$(ECO_DIR)/wires.txt OUTPUT=$(FINAL_DIR)/vffn SDC=$(FLOW_SDC) \
	  REPORTS=$(FINAL_DIR)/reports)
	@cmp -s $(FINAL_DEF) $(ECO_DIR)/spliced.def \
	  || { echo "the final DEF is not the spliced one, see $(FINAL_DEF) and $(ECO_DIR)/spliced.def"; exit 1; }
	@cat $(FINAL_DIR)/reports/timing.rpt $(FINAL_DIR)/reports/new_paths.rpt
	python3 scripts/def_layer_diff.py --base $(BASE_DEF) --changed $(FINAL_DEF) --output $(FINAL_DIR)/reports/layer_diff.rpt

$(FINAL_DEF): $(FINAL_DIR)/vffn.odb

# GDS
# $(1) folder of the layout
define gds_stage
$$(eval $$(call content_stamp,$(1)/gds.sha,$(1)/vffn.def flow/gds.py))

$(1)/vffn.gds: $(1)/gds.sha
	@echo "flow/gds.py into $$@"
	@klayout -b -r flow/gds.py -rd def=$(1)/vffn.def -rd platform=$$(PLATFORM_DIR) -rd output=$$@ \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; echo "flow/gds.py failed, see $(1)/gds.log"; exit 1; }
	@tail -n 3 $(1)/gds.log
endef

$(eval $(call gds_stage,$(BASE_FINAL_DIR)))
$(eval $(call gds_stage,$(FINAL_DIR)))

# MEASUREMENTS
# Each runs on every call and fails on a target that is missed. They measure the
# files as they stand: a missing input stops them, and none of them starts the flow,
# because a copy of the build whose file dates moved would otherwise rebuild stages.
MEASURE_DB ?= $(FINAL_DIR)/vffn.odb
IR_DB ?= $(FINAL_DIR)/vffn.odb

# $(1) target, $(2) files
define need_inputs
@for file in $(2); do \
  test -s $$file || { echo "$(1): missing input $$file"; exit 1; }; \
done
endef

clock-report:
	$(call need_inputs,$@,$(MEASURE_DB) $(FLOW_SDC))
	$(call run_stage,flow/clock_report.tcl,$(FINAL_DIR)/clock_report.log,\
	  INPUT_DB=$(MEASURE_DB) SDC=$(FLOW_SDC) REPORT=$(FINAL_DIR)/reports/clock.rpt)
	@cat $(FINAL_DIR)/reports/clock.rpt

metrics:
	$(call need_inputs,$@,$(MEASURE_DB))
	$(call run_stage,flow/design_metrics.tcl,$(FINAL_DIR)/metrics.log,\
	  INPUT_DB=$(MEASURE_DB) REPORT=$(FINAL_DIR)/reports/metrics.rpt)
	@cat $(FINAL_DIR)/reports/metrics.rpt

ir-estimate:
	$(call need_inputs,$@,$(IR_DB) $(FLOW_SDC))
	$(call run_stage,flow/ir_estimate.tcl,$(FINAL_DIR)/ir.log,\
	  INPUT_DB=$(IR_DB) SDC=$(FLOW_SDC) REPORT=$(FINAL_DIR)/reports/ir.rpt)
	@cat $(FINAL_DIR)/reports/ir.rpt

# Every free spare fixed where the base has it, tied and open, each used one on the
# nets of the change list, and the map
SPARE_MAP = python3 scripts/spare_map.py --def $(FINAL_DEF) --lef $(CELL_LEFS) --changes $(ECO_CHANGES) --base $(BASE_DEF)

spare-map:
	$(call need_inputs,$@,$(FINAL_DEF) $(BASE_DEF))
	$(SPARE_MAP) --output $(FINAL_DIR)/reports/spares.csv

# DAMAGED DATABASE
# For the fault check of sign-off only: a script of tests/faults rewrites the measured
# database in place, in the check's own copy of the project.
.PHONY: damage-db

damage-db:
	@test -f "$(DAMAGE)" || { echo "damage-db: no script DAMAGE=$(DAMAGE)"; exit 1; }
	$(call need_inputs,$@,$(MEASURE_DB))
	$(call run_stage,$(DAMAGE),$(FINAL_DIR)/damage.log,INPUT_DB=$(MEASURE_DB) OUTPUT_DB=$(MEASURE_DB))
	@grep '^FAULT' $(FINAL_DIR)/damage.log

# HAND-OFF VIEWS
# GDS, abstract, final netlist, a timing view and parasitics per corner, and the SDC of
# each mode. VIEW_PROCESSES names the files of VIEW_CORNERS in the same order.
HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff_work
VIEW_CORNERS = slow typical fast
VIEW_PROCESSES = ss tt ff
VIEW_MODES = func shift
VIEW_FILES = vffn.gds vffn.lef vffn.v $(foreach process,$(VIEW_PROCESSES),vffn_$(process).lib vffn_$(process).spef) \
  $(foreach mode,$(VIEW_MODES),vffn_$(mode).sdc) vffn_spares.csv
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES))

.PHONY: handoff check-views

handoff: $(HANDOFF_VIEWS)

$(FINAL_DIR)/vffn.v $(FINAL_DIR)/vffn.spef: $(FINAL_DIR)/vffn.odb

$(eval $(call content_stamp,$(HANDOFF_WORK)/inputs.sha,\
  $(FINAL_DIR)/vffn.odb $(FINAL_DIR)/vffn.v $(FINAL_DIR)/vffn.spef $(FINAL_GDS) flow/views.tcl flow/pin_cutouts.tcl \
  flow/mode_sdc.tcl $(FINAL_DEF) $(BASE_DEF) $(ECO_CHANGES) scripts/spare_map.py \
  $(FLOW_CORNERS) $(TIMING_SDC) $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)))

# The kit has one set of RC rules, so the parasitics of every corner are the one
# extraction of the final stage. Their header names that stage in place of the writer.
# The hand-off folder holds the views alone, and stamp and logs stay beside it.
$(HANDOFF_VIEWS) &: $(HANDOFF_WORK)/inputs.sha
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	@for corner in $(VIEW_CORNERS); do \
	  log=$(HANDOFF_WORK)/logs/views_$$corner.log; \
	  echo "flow/views.tcl into $(HANDOFF_DIR)/ for the $$corner corner"; \
	  VIEW_CORNER=$$corner INPUT_DB=$(FINAL_DIR)/vffn.odb SDC=$(FLOW_SDC) SPEF=$(FINAL_DIR)/vffn.spef \
	    OUTPUT_DIR=$(HANDOFF_DIR) $(PNR) flow/views.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "flow/views.tcl failed, see $$log"; exit 1; }; \
	  grep '^VIEW' $$log; \
	done
	@for mode in $(VIEW_MODES); do \
	  log=$(HANDOFF_WORK)/logs/sdc_$$mode.log; \
	  echo "flow/mode_sdc.tcl into $(HANDOFF_DIR)/ for the $$mode mode"; \
	  INPUT_DB=$(FINAL_DIR)/vffn.odb SDC=constraints/$$mode.sdc OUTPUT=$(HANDOFF_DIR)/vffn_$$mode.sdc \
	    $(PNR) flow/mode_sdc.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "flow/mode_sdc.tcl failed, see $$log"; exit 1; }; \
	done
	@for process in $(VIEW_PROCESSES); do \
	  sed -e '1,20{/^\*PROGRAM /s|.*|*PROGRAM "flow/metal_final.tcl"|;/^\*VERSION /s|.*|*VERSION ""|}' \
	    $(FINAL_DIR)/vffn.spef > $(HANDOFF_DIR)/vffn_$$process.spef; \
	done
	cp $(FINAL_DIR)/vffn.v $(HANDOFF_DIR)/vffn.v
	cp $(FINAL_GDS) $(HANDOFF_DIR)/vffn.gds
	$(SPARE_MAP) --output $(HANDOFF_DIR)/vffn_spares.csv

# VIEW CHECK
# Each view is read by the tool that takes it, against the platform's files, one corner
# a session, and the timing view must meet the port budgets as a cell. A warning fails
# the check, except the one that linking again gives (ORD-2100). No view may name one of
# the tools of tools.mk. VIEW_CHECK_DIR may name a copy of the views.
VIEW_CHECK_DIR ?= $(HANDOFF_DIR)
VIEW_CHECK_LOGS = $(HANDOFF_WORK)/check
TOOL_NAMES = $(notdir $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)))

check-views: handoff
	@rm -rf $(VIEW_CHECK_LOGS)
	@mkdir -p $(VIEW_CHECK_LOGS)
	@for file in $(VIEW_FILES); do \
	  [ -s $(VIEW_CHECK_DIR)/$$file ] || { echo "check-views: $(VIEW_CHECK_DIR)/$$file is missing or empty"; exit 1; }; \
	done
	@for corner in $(VIEW_CORNERS); do \
	  for script in check_views check_budgets; do \
	    log=$(VIEW_CHECK_LOGS)/$${script}_$$corner.log; \
	    CHECK_CORNER=$$corner VIEWS=$(VIEW_CHECK_DIR) WORK=$(VIEW_CHECK_LOGS) SDC=$(FLOW_SDC) \
	      $(PNR) flow/$$script.tcl > $$log 2>&1 \
	      || { grep -E '^\[ERROR|^Error|^ERROR' $$log | head -5; echo "check-views: flow/$$script.tcl fails at the $$corner corner, see $$log"; exit 1; }; \
	    if grep -E '^\[WARNING' $$log | grep -v 'ORD-2100'; then \
	      echo "check-views: warnings in flow/$$script.tcl at the $$corner corner, see $$log"; exit 1; \
	    fi; \
	    grep -E '^(VIEWS|BUDGETS)' $$log; \
	  done; \
	done
	@klayout -b -r flow/check_gds.py -rd gds=$(VIEW_CHECK_DIR)/vffn.gds -rd lef=$(VIEW_CHECK_DIR)/vffn.lef \
	  > $(VIEW_CHECK_LOGS)/gds.log 2>&1 \
	  || { tail -5 $(VIEW_CHECK_LOGS)/gds.log; echo "check-views: the GDS fails, see $(VIEW_CHECK_LOGS)/gds.log"; exit 1; }
	@grep '^GDS' $(VIEW_CHECK_LOGS)/gds.log
	@if grep -l -i -a -E '$(subst $(space),|,$(strip $(TOOL_NAMES)))' $(addprefix $(VIEW_CHECK_DIR)/,$(VIEW_FILES)); then \
	  echo "check-views: the files above name a tool"; exit 1; \
	fi
	@echo "VIEWS PASS"

# PIN ACCESS
# The committed abstract and slow timing view stand as a macro in a wrapper die, each
# signal pin with a port on the wrapper's edge and the straps under a grid on Pad, and
# the router routes the wrapper. It reads no file of the layout build, so it can run
# on a fresh checkout. PIN_ACCESS_VIEWS may name a copy of the views.
PIN_ACCESS_VIEWS ?= views
PIN_ACCESS_DIR = $(FLOW_BUILD)/pin_access

.PHONY: check-pin-access

check-pin-access:
	@for file in $(PIN_ACCESS_VIEWS)/vffn.lef $(PIN_ACCESS_VIEWS)/vffn_ss.lib; do \
	  [ -s $$file ] || { echo "PIN ACCESS FAIL: $$file is missing or empty"; exit 1; }; \
	done
	@rm -rf $(PIN_ACCESS_DIR)
	@mkdir -p $(PIN_ACCESS_DIR)
	@VIEWS=$(PIN_ACCESS_VIEWS) WORK=$(PIN_ACCESS_DIR) $(PNR) flow/pin_access.tcl > $(PIN_ACCESS_DIR)/pin_access.log 2>&1; \
	  status=$$?; \
	  grep '^PIN ACCESS' $(PIN_ACCESS_DIR)/pin_access.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PIN ACCESS PASS' $(PIN_ACCESS_DIR)/pin_access.log; then \
	    grep -q '^PIN ACCESS FAIL' $(PIN_ACCESS_DIR)/pin_access.log \
	      || echo "PIN ACCESS FAIL: flow/pin_access.tcl stopped with exit $$status, see $(PIN_ACCESS_DIR)/pin_access.log"; \
	    exit 1; \
	  fi
