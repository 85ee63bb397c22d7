THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr -no_init -no_splash -threads $(THREADS) -exit
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
SIM ?= poppy
EQUIV ?= eqcheck
EQUIV_SYNTH_JOB = tools/equiv/synth.yaml
EQUIV_PLACE_JOB = tools/equiv/place.yaml
SIGNOFF ?= signoff
# Share of the period that synthesis aims at, if not the script's own
SYNTH_AIM ?=

# LIBRARIES
# Slow corner of every Vt, LVT first, since the first library sets the units and holds
# the kit cells that the RTL names. The macros have typical views only, in ns, so they
# come last. Their masters are the flow's MACRO_MASTERS.
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS = $(MACRO_MASTERS)
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LIBS = $(strip $(SS_LIBS) $(MACRO_LIBS))
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# SYNTHESIS
# $(1) output folder, $(2) parameter overrides (NAME=VALUE), $(3) RTL files if not those of rtl/
define synthesize
@mkdir -p $(1)
@echo "synthesis into $(1)"
@SYNTH_OUT=$(1) SYNTH_RTL="$(or $(3),$(RTL))" SYNTH_SDC=$(FUNC_SDC) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
  SYNTH_PARAMS="$(2)" SYNTH_AIM="$(SYNTH_AIM)" SYNTH_THREADS=$(THREADS) \
  $(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; echo "synthesis failed, see $(1)/synth.log"; exit 1; }
endef

# EQUIVALENCE
# $(1) job folder, $(2) netlist, $(3) job template, $(4) ports that scan adds to the netlist,
# $(5) RTL files and $(6) synthesis folder whose stages guide the search, if not those of rtl/.
# The checker refuses inputs in its working folder and paths through links, so the job
# runs in the real folder with its inputs one folder below.
define prove_equal
@rm -rf $(1)
@mkdir -p $(1)/in
@cp $(2) $(1)/in/netlist.v
$(if $(4),@python3 scripts/drop_ports.py $(1)/in/netlist.v $(4))
@$(SYNTH) ref --top vffn --all-boxes $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(4)) \
  --findings $(1)/in/findings.txt --threads $(THREADS) -o $(1)/in/ref.v $(or $(5),$(RTL)) \
  > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
@cp -r $(or $(6),$(SYNTH_DIR))/stages $(1)/in/stages
@sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
  $(3) > $(1)/job.yaml
@echo "equivalence of $(2) in $(1)"
@cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
  status=$$?; grep -h Verdict equiv.log || tail -5 equiv.log; \
  if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status, see $(1)/equiv.log"; exit 1; fi
endef
empty =
space = $(empty) $(empty)
comma = ,

# TOOL CHECK
# A missing tool stops the run here rather than halfway through a stage.
.PHONY: tool-check
tool-check:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(OPENROAD)) \
	    $(firstword $(SIM)) $(firstword $(EQUIV)) $(firstword $(SIGNOFF)); do \
	  command -v $$tool > /dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "synthesis: $$($(SYNTH) --version 2>&1 | head -1)"
	@echo "place and route: $$($(firstword $(PNR)) -version 2>&1 | head -1)"
	@echo "simulation: $$($(SIM) --version 2>&1 | head -1)"
	@echo "equivalence: $$($(EQUIV) --version 2>&1 | head -1)"
