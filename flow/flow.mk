PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_BUILD ?= build
PLACE_DENSITY ?= 0.6
CELL_AREA ?=
# The floorplan check measures utilization with CELL_AREA unless this names another area
# or none, in which case it takes the netlist's.
FLOORPLAN_CHECK_AREA ?= $(CELL_AREA)
# Floorplan script, and the starting utilization that the floorplan check holds within 1%
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_UTILIZATION ?= 0.54
# Further files that the floorplan script reads, and the macro arrangement that the
# floorplan check holds it to
FLOORPLAN_INPUTS ?=
FLOORPLAN_ARRANGEMENT ?= released
# Folder of the mode SDC files that the hand-off views take
MODE_SDC_DIR ?= constraints
# Period of the func mode in ps, which the view check expects in the mode's SDC
VIEW_FUNC_PERIOD ?= 1000

# MACROS
# Memory masters, the M5 strap count of each master's grid, and the mW that the IR estimate
# adds to each master's Liberty power at 1.0 GHz
MACRO_MASTERS ?= fakeram7_128x64 fakeram_256x64 fakeregfile_128x64
MACRO_STRAPS ?= fakeram7_128x64 14 fakeram_256x64 14 fakeregfile_128x64 7
MACRO_EXTRA_MW ?= fakeram_256x64 3.0 fakeram7_128x64 2.0 fakeregfile_128x64 2.0

FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
SCAN_DIR = $(FLOW_BUILD)/scan
PDN_DIR = $(FLOW_BUILD)/pdn
PLACE_DIR = $(FLOW_BUILD)/place

PLACE_NETLIST = $(PLACE_DIR)/vffn.v
PLACE_DEF = $(PLACE_DIR)/vffn.def
FLOW_SETUP = flow/setup.tcl
FLOW_CORNERS = flow/corners.tcl
TIMING_SDC = $(FLOW_SDC) $(dir $(FLOW_SDC))vffn.sdc

export PLATFORM_DIR THREADS MACRO_MASTERS MACRO_STRAPS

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
  $(FLOW_NETLIST) $(FLOORPLAN_SCRIPT) $(FLOW_SETUP) $(FLOORPLAN_INPUTS),$(CELL_AREA) $(MACRO_MASTERS)))

$(FLOORPLAN_DIR)/vffn.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_stage,$(FLOORPLAN_SCRIPT),$(FLOORPLAN_DIR)/floorplan.log,\
	  NETLIST=$(FLOW_NETLIST) CELL_AREA=$(CELL_AREA) OUTPUT=$(FLOORPLAN_DIR)/vffn)
	@grep '^OUTLINE' $(FLOORPLAN_DIR)/floorplan.log

# SCAN SWAP
$(eval $(call content_stamp,$(SCAN_DIR)/swap.sha,\
  $(FLOORPLAN_DIR)/vffn.odb flow/scan_swap.tcl $(FLOW_SETUP),$(MACRO_MASTERS)))

$(SCAN_DIR)/swapped.odb: $(SCAN_DIR)/swap.sha
	$(call run_stage,flow/scan_swap.tcl,$(SCAN_DIR)/scan_swap.log,\
	  INPUT_DB=$(FLOORPLAN_DIR)/vffn.odb OUTPUT=$(SCAN_DIR)/swapped)

# POWER GRID
$(eval $(call content_stamp,$(PDN_DIR)/inputs.sha,\
  $(SCAN_DIR)/swapped.odb flow/pdn.tcl $(FLOW_SETUP),$(MACRO_MASTERS) $(MACRO_STRAPS)))

$(PDN_DIR)/vffn.odb: $(PDN_DIR)/inputs.sha
	$(call run_stage,flow/pdn.tcl,$(PDN_DIR)/pdn.log,\
	  INPUT_DB=$(SCAN_DIR)/swapped.odb OUTPUT=$(PDN_DIR)/vffn)

# SCAN STITCH
$(eval $(call content_stamp,$(SCAN_DIR)/stitch.sha,\
  $(PDN_DIR)/vffn.odb flow/scan_stitch.tcl flow/spares.tcl $(FLOW_SETUP),$(PLACE_DENSITY) $(MACRO_MASTERS)))

$(SCAN_DIR)/stitched.odb: $(SCAN_DIR)/stitch.sha
	$(call run_stage,flow/scan_stitch.tcl,$(SCAN_DIR)/scan_stitch.log,\
	  INPUT_DB=$(PDN_DIR)/vffn.odb OUTPUT=$(SCAN_DIR)/stitched PLACE_DENSITY=$(PLACE_DENSITY))
	@grep '^SCAN' $(SCAN_DIR)/scan_stitch.log

# PLACEMENT
$(eval $(call content_stamp,$(PLACE_DIR)/inputs.sha,\
  $(SCAN_DIR)/stitched.odb flow/place.tcl $(TIMING_SDC) $(FLOW_CORNERS),$(PLACE_DENSITY) $(MACRO_MASTERS)))

$(PLACE_DIR)/vffn.odb: $(PLACE_DIR)/inputs.sha
	$(call run_stage,flow/place.tcl,$(PLACE_DIR)/place.log,\
	  INPUT_DB=$(SCAN_DIR)/stitched.odb OUTPUT=$(PLACE_DIR)/vffn SDC=$(FLOW_SDC) REPORTS=$(PLACE_DIR)/reports \
	  PLACE_DENSITY=$(PLACE_DENSITY))
	@cat $(PLACE_DIR)/reports/place.rpt

$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE_DIR)/vffn.odb

# FLOORPLAN CHECK
# It checks the files as they stand and starts no stage, as the measurements below.
# FLOORPLAN_DEF may name another floorplan, whose outline and start are then checked.
FLOORPLAN_DEF ?= $(FLOORPLAN_DIR)/vffn.def

check-floorplan:
	$(call need_inputs,$@,$(FLOORPLAN_DEF) $(PLACE_DEF) $(SCAN_DIR)/stitched.chains.rpt)
	python3 flow/check_floorplan.py --platform $(PLATFORM_DIR) \
	  --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) \
	  --chains $(SCAN_DIR)/stitched.chains.rpt --utilization $(FLOORPLAN_UTILIZATION) \
	  --masters $(MACRO_MASTERS) --arrangement $(FLOORPLAN_ARRANGEMENT) \
	  $(if $(FLOORPLAN_CHECK_AREA),--cell-area $(FLOORPLAN_CHECK_AREA))

# PICTURE
picture: $(FLOW_BUILD)/final/vffn.png

# Cells coloured by unit, macros dark, spares black, fill and taps left out, and the
# spares and wires of a change list on top
# $(1) folder of the layout, $(2) change list or nothing
define picture_stage
$(1)/vffn.png: $(1)/vffn.def flow/picture.py $(2)
	PICTURE_DEF=$(1)/vffn.def PICTURE=$$@ $(if $(2),PICTURE_CHANGES=$(2)) PLATFORM_DIR=$$(PLATFORM_DIR) \
	  $$(PYTHON_EXE) flow/picture.py
endef

$(eval $(call picture_stage,$(FLOW_BUILD)/final))

CTS_DIR = $(FLOW_BUILD)/cts
ROUTE_DIR = $(FLOW_BUILD)/route
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_DEF = $(FINAL_DIR)/vffn.def
FINAL_GDS = $(FINAL_DIR)/vffn.gds

.PHONY: cts route eco final gds clock-report metrics ir-estimate spare-map

cts: $(CTS_DIR)/vffn.odb
route: $(ROUTE_DIR)/vffn.odb
eco: $(ROUTE_DIR)/eco.odb
final: $(FINAL_DIR)/vffn.odb
gds: $(FINAL_GDS)

# CLOCK TREE
$(eval $(call content_stamp,$(CTS_DIR)/inputs.sha,\
  $(PLACE_DIR)/vffn.odb flow/cts.tcl $(FLOW_CORNERS) $(TIMING_SDC),$(MACRO_MASTERS)))

$(CTS_DIR)/vffn.odb: $(CTS_DIR)/inputs.sha
	$(call run_stage,flow/cts.tcl,$(CTS_DIR)/cts.log,\
	  INPUT_DB=$(PLACE_DIR)/vffn.odb OUTPUT=$(CTS_DIR)/vffn SDC=$(FLOW_SDC) REPORTS=$(CTS_DIR)/reports)
	@cat $(CTS_DIR)/reports/timing.rpt

# GLOBAL ROUTE
# The stage stops on any overflow unless OVERFLOW_LIMIT is raised for a scratch run.
OVERFLOW_LIMIT ?= 0
# Layer and share pairs that replace the global route's adjustment on single layers
GROUTE_ADJUSTMENTS ?=
# Hold slack in ps that the ECO stage repairs to, if not only to zero
ECO_HOLD_MARGIN ?=
$(eval $(call content_stamp,$(ROUTE_DIR)/groute.sha,\
  $(CTS_DIR)/vffn.odb flow/groute.tcl $(FLOW_CORNERS) $(TIMING_SDC),\
  $(OVERFLOW_LIMIT)$(if $(GROUTE_ADJUSTMENTS), $(GROUTE_ADJUSTMENTS)) $(MACRO_MASTERS)))

$(ROUTE_DIR)/groute.odb: $(ROUTE_DIR)/groute.sha
	$(call run_stage,flow/groute.tcl,$(ROUTE_DIR)/groute.log,\
	  INPUT_DB=$(CTS_DIR)/vffn.odb OUTPUT=$(ROUTE_DIR)/groute SDC=$(FLOW_SDC) REPORTS=$(ROUTE_DIR)/reports \
	  OVERFLOW_LIMIT=$(OVERFLOW_LIMIT) GROUTE_ADJUSTMENTS="$(GROUTE_ADJUSTMENTS)")
	@cat $(ROUTE_DIR)/reports/timing.rpt $(ROUTE_DIR)/reports/overflow.rpt

# DETAILED ROUTE
$(eval $(call content_stamp,$(ROUTE_DIR)/droute.sha,\
  $(ROUTE_DIR)/groute.odb flow/droute.tcl $(FLOW_CORNERS) $(TIMING_SDC),$(MACRO_MASTERS)))

$(ROUTE_DIR)/vffn.odb: $(ROUTE_DIR)/droute.sha
	$(call run_stage,flow/droute.tcl,$(ROUTE_DIR)/droute.log,\
	  INPUT_DB=$(ROUTE_DIR)/groute.odb OUTPUT=$(ROUTE_DIR)/vffn SDC=$(FLOW_SDC) REPORTS=$(ROUTE_DIR)/reports)
	@tail -n 1 $(ROUTE_DIR)/reports/timing.rpt; cat $(ROUTE_DIR)/reports/drc_count.rpt

# ECO ON THE ROUTED DATABASE
$(eval $(call content_stamp,$(ROUTE_DIR)/eco.sha,\
  $(ROUTE_DIR)/vffn.odb flow/eco.tcl $(FLOW_CORNERS) $(TIMING_SDC),$(ECO_HOLD_MARGIN) $(MACRO_MASTERS)))

$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/eco.sha
	$(call run_stage,flow/eco.tcl,$(ROUTE_DIR)/eco.log,\
	  INPUT_DB=$(ROUTE_DIR)/vffn.odb SPEF=$(ROUTE_DIR)/vffn.spef OUTPUT=$(ROUTE_DIR)/eco SDC=$(FLOW_SDC) \
	  REPORTS=$(ROUTE_DIR)/eco_reports ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))
	@cat $(ROUTE_DIR)/eco_reports/timing.rpt

# FILL AND FINAL VIEWS
$(eval $(call content_stamp,$(FINAL_DIR)/inputs.sha,\
  $(ROUTE_DIR)/eco.odb flow/finish.tcl $(FLOW_CORNERS) $(TIMING_SDC),$(MACRO_MASTERS)))

$(FINAL_DIR)/vffn.odb: $(FINAL_DIR)/inputs.sha
	$(call run_stage,flow/finish.tcl,$(FINAL_DIR)/finish.log,\
	  INPUT_DB=$(ROUTE_DIR)/eco.odb OUTPUT=$(FINAL_DIR)/vffn SDC=$(FLOW_SDC) REPORTS=$(FINAL_DIR)/reports)
	@cat $(FINAL_DIR)/reports/timing.rpt

$(FINAL_DEF): $(FINAL_DIR)/vffn.odb

# GDS
# $(1) folder of the layout
define gds_stage
$$(eval $$(call content_stamp,$(1)/gds.sha,$(1)/vffn.def flow/gds.py,$$(MACRO_MASTERS)))

$(1)/vffn.gds: $(1)/gds.sha
	@echo "flow/gds.py into $$@"
	@klayout -b -r flow/gds.py -rd def=$(1)/vffn.def -rd platform=$$(PLATFORM_DIR) -rd output=$$@ \
	  -rd macros="$$(MACRO_MASTERS)" \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; echo "flow/gds.py failed, see $(1)/gds.log"; exit 1; }
	@tail -n 3 $(1)/gds.log
endef

$(eval $(call gds_stage,$(FINAL_DIR)))

# MEASUREMENTS
# Each runs on every call and fails on a target that is missed. They measure the
# files as they stand: a missing input stops them, and none of them starts the flow,
# because a copy of the build whose file dates moved would otherwise rebuild stages.
# MEASURED_DIR names the layout that they measure and where their reports go.
MEASURED_DIR ?= $(FINAL_DIR)
MEASURE_DB ?= $(MEASURED_DIR)/vffn.odb
IR_DB ?= $(MEASURED_DIR)/vffn.odb
# Macro power of the IR estimate, as master and mW pairs, unless a build at another clock
# gives its own
IR_MACRO_MW ?= $(MACRO_EXTRA_MW)

# $(1) target, $(2) files
define need_inputs
@for file in $(2); do \
  test -s $$file || { echo "$(1): missing input $$file"; exit 1; }; \
done
endef

clock-report:
	$(call need_inputs,$@,$(MEASURE_DB) $(FLOW_SDC))
	$(call run_stage,flow/clock_report.tcl,$(MEASURED_DIR)/clock_report.log,\
	  INPUT_DB=$(MEASURE_DB) SDC=$(FLOW_SDC) REPORT=$(MEASURED_DIR)/reports/clock.rpt)
	@cat $(MEASURED_DIR)/reports/clock.rpt

metrics:
	$(call need_inputs,$@,$(MEASURE_DB))
	$(call run_stage,flow/design_metrics.tcl,$(MEASURED_DIR)/metrics.log,\
	  INPUT_DB=$(MEASURE_DB) REPORT=$(MEASURED_DIR)/reports/metrics.rpt)
	@cat $(MEASURED_DIR)/reports/metrics.rpt

ir-estimate:
	$(call need_inputs,$@,$(IR_DB) $(FLOW_SDC))
	$(call run_stage,flow/ir_estimate.tcl,$(MEASURED_DIR)/ir.log,\
	  INPUT_DB=$(IR_DB) SDC=$(FLOW_SDC) REPORT=$(MEASURED_DIR)/reports/ir.rpt MACRO_EXTRA_MW="$(IR_MACRO_MW)")
	@cat $(MEASURED_DIR)/reports/ir.rpt

# Every free spare fixed, tied and open, each used one on the nets of the change list
# that SPARE_CHANGES gives, and the map
SPARE_CHANGES ?=

spare-map:
	$(call need_inputs,$@,$(MEASURED_DIR)/vffn.def)
	python3 scripts/spare_map.py --def $(MEASURED_DIR)/vffn.def --lef $(CELL_LEFS) $(SPARE_CHANGES) \
	  --output $(MEASURED_DIR)/reports/spares.csv

# DAMAGED DATABASE
# For the fault check of sign-off only: a script of tests/faults rewrites the measured
# database in place, in the check's own copy of the project.
.PHONY: damage-db

damage-db:
	@test -f "$(DAMAGE)" || { echo "damage-db: no script DAMAGE=$(DAMAGE)"; exit 1; }
	$(call need_inputs,$@,$(MEASURE_DB))
	$(call run_stage,$(DAMAGE),$(MEASURED_DIR)/damage.log,INPUT_DB=$(MEASURE_DB) OUTPUT_DB=$(MEASURE_DB))
	@grep '^FAULT' $(MEASURED_DIR)/damage.log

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

# $(1) folder of the layout, $(2) hand-off folder, $(3) its work folder, $(4) the stage that
# wrote the parasitics, $(5) make target, $(6) arguments of the spare map, $(7) their files,
# $(8) an abstract that this one must equal but for its first line, and whose copy it keeps
define handoff_stage
$$(eval $$(call content_stamp,$(3)/inputs.sha,\
  $(1)/vffn.odb $(1)/vffn.v $(1)/vffn.spef $(1)/vffn.gds flow/views.tcl flow/pin_cutouts.tcl \
  flow/mode_sdc.tcl $(1)/vffn.def scripts/spare_map.py $(7) $(8) \
  $$(FLOW_CORNERS) $$(TIMING_SDC) $$(foreach mode,$$(VIEW_MODES),$$(MODE_SDC_DIR)/$$(mode).sdc),\
  $(4) $(5) $$(MACRO_MASTERS)))

$$(addprefix $(2)/,$$(VIEW_FILES)) &: $(3)/inputs.sha
	@rm -rf $(2) $(3)/logs
	@mkdir -p $(2) $(3)/logs
	@for corner in $$(VIEW_CORNERS); do \
	  log=$(3)/logs/views_$$$$corner.log; \
	  echo "flow/views.tcl into $(2)/ for the $$$$corner corner"; \
	  VIEW_CORNER=$$$$corner INPUT_DB=$(1)/vffn.odb SDC=$$(FLOW_SDC) SPEF=$(1)/vffn.spef \
	    OUTPUT_DIR=$(2) MAKE_TARGET=$(5) $$(PNR) flow/views.tcl > $$$$log 2>&1 \
	    || { tail -20 $$$$log; echo "flow/views.tcl failed, see $$$$log"; exit 1; }; \
	  grep '^VIEW' $$$$log; \
	done
	@for mode in $$(VIEW_MODES); do \
	  log=$(3)/logs/sdc_$$$$mode.log; \
	  echo "flow/mode_sdc.tcl into $(2)/ for the $$$$mode mode"; \
	  INPUT_DB=$(1)/vffn.odb SDC=$$(MODE_SDC_DIR)/$$$$mode.sdc OUTPUT=$(2)/vffn_$$$$mode.sdc MAKE_TARGET=$(5) \
	    $$(PNR) flow/mode_sdc.tcl > $$$$log 2>&1 \
	    || { tail -20 $$$$log; echo "flow/mode_sdc.tcl failed, see $$$$log"; exit 1; }; \
	done
	@for process in $$(VIEW_PROCESSES); do \
	  sed -e '1,20{/^\*PROGRAM /s|.*|*PROGRAM "$(4)"|;/^\*VERSION /s|.*|*VERSION ""|}' \
	    $(1)/vffn.spef > $(2)/vffn_$$$$process.spef; \
	done
	cp $(1)/vffn.v $(2)/vffn.v
	cp $(1)/vffn.gds $(2)/vffn.gds
	$(if $(8),@tail -n +2 $(2)/vffn.lef | cmp -s - <(tail -n +2 $(8)) \
	  || { echo "the abstract in $(2) is not that of $(8)"; exit 1; }; cp $(8) $(2)/vffn.lef)
	python3 scripts/spare_map.py --def $(1)/vffn.def --lef $$(CELL_LEFS) $(6) --made-by "make $(5)" \
	  --output $(2)/vffn_spares.csv
endef

handoff: $(HANDOFF_VIEWS)

$(FINAL_DIR)/vffn.v $(FINAL_DIR)/vffn.spef: $(FINAL_DIR)/vffn.odb

# The kit has one set of RC rules, so the parasitics of every corner are the one
# extraction of the final stage. Their header names that stage in place of the writer.
# The hand-off folder holds the views alone, and stamp and logs stay beside it.
$(eval $(call handoff_stage,$(FINAL_DIR),$(HANDOFF_DIR),$(HANDOFF_WORK),flow/finish.tcl,handoff))

# VIEW CHECK
# Each view is read by the tool that takes it, against the platform's files, one corner
# a session, and the timing view must meet the port budgets as a cell. A warning fails
# the check, except the one that linking again gives (ORD-2100). No view may name one of
# the tools of tools.mk. VIEW_CHECK_DIR may name a copy of the views.
VIEW_CHECK_DIR ?= $(HANDOFF_DIR)
VIEW_CHECK_LOGS = $(HANDOFF_WORK)/check
TOOL_NAMES = $(notdir $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)))

# $(1) folder of the views, $(2) folder of the logs
define check_views
	@rm -rf $(2)
	@mkdir -p $(2)
	@for file in $(VIEW_FILES); do \
	  [ -s $(1)/$$file ] || { echo "check-views: $(1)/$$file is missing or empty"; exit 1; }; \
	done
	@for corner in $(VIEW_CORNERS); do \
	  for script in check_views check_budgets; do \
	    log=$(2)/$${script}_$$corner.log; \
	    CHECK_CORNER=$$corner VIEWS=$(1) WORK=$(2) SDC=$(FLOW_SDC) FUNC_PERIOD=$(VIEW_FUNC_PERIOD) \
	      $(PNR) flow/$$script.tcl > $$log 2>&1 \
	      || { grep -E '^\[ERROR|^Error|^ERROR' $$log | head -5; echo "check-views: flow/$$script.tcl fails at the $$corner corner, see $$log"; exit 1; }; \
	    if grep -E '^\[WARNING' $$log | grep -v 'ORD-2100'; then \
	      echo "check-views: warnings in flow/$$script.tcl at the $$corner corner, see $$log"; exit 1; \
	    fi; \
	    grep -E '^(VIEWS|BUDGETS)' $$log; \
	  done; \
	done
	@klayout -b -r flow/check_gds.py -rd gds=$(1)/vffn.gds -rd lef=$(1)/vffn.lef \
	  > $(2)/gds.log 2>&1 \
	  || { tail -5 $(2)/gds.log; echo "check-views: the GDS fails, see $(2)/gds.log"; exit 1; }
	@grep '^GDS' $(2)/gds.log
	@if grep -l -i -a -E '$(subst $(space),|,$(strip $(TOOL_NAMES)))' $(addprefix $(1)/,$(VIEW_FILES)); then \
	  echo "check-views: the files above name a tool"; exit 1; \
	fi
	@echo "VIEWS PASS"
endef

check-views: handoff
	$(call check_views,$(VIEW_CHECK_DIR),$(VIEW_CHECK_LOGS))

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
