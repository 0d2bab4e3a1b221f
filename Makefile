THREADS ?= 8
FLAVOURS ?= LVT RVT SLVT
DESIGN ?= design.json
FLOW_DIR ?= build/flow

include tools/tools.mk
export CTS_ARGS HOLD_REPAIR_ARGS

export FLOW_HOME
export THREADS
export FLAVOURS
override FLOW_DIR := $(abspath $(FLOW_DIR))
export FLOW_DIR
export SETUP_DIR := $(FLOW_DIR)/setup
# Constraints: the block's in constraints/, a grade's in a folder of its own that sets its period
# and reads the block's.
SDC_DIR ?= constraints
export SDC_DIR
export SDC_FILE := $(SDC_DIR)/flow.sdc
# Settings of a grade, read after the block's by every stage and script that reads those
GRADE_SETTINGS ?=
export GRADE_SETTINGS
# Macro masters of the configuration, whose views follow the cells'
MACROS ?= fakeram_256x64
export MACROS
# The first clock's period in ps, from the design description, gives the stage margins.
VCLK_PERIOD_PS := $(shell python3 -c 'import json, sys; print(round(1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]))' $(DESIGN))
export VCLK_PERIOD_PS

# The port budgets use the sign-off helper, which lies beside the signoff command.
SIGNOFF_HELPERS ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HELPERS

# Synthesis reads the design's files but not the macros' simulation models.
RTL_FILES ?= $(filter-out models/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN)))
export RTL_FILES

OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc $(SDC_DIR)/*.sdc))
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) $(CONSTRAINTS) $(SETUP_DIR)/libs.tcl $(SETUP_DIR)/cells.tcl \
              $(SETUP_DIR)/rc.tcl $(SETUP_DIR)/crowding.tcl $(SETUP_DIR)/margins.tcl $(ESTIMATES_HOOK)

.PHONY: all setup synth floorplan place route final gds views ir signoff place-check picture runs-picture unit-picture equiv test-checks clean FORCE
all: place

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates. Each .inputs file
# holds the sums of a stage's inputs and is rewritten only when they differ, so make's date
# comparison then follows content. $(call inputs,STAGE,FILES,WORDS) makes that rule; the files
# are built first where they are outputs of an earlier stage.
define inputs
$(FLOW_DIR)/$(1).inputs: FORCE | $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SET-UP
# The gain of the faster flavours over RVT at the slow corner is measured from the kit's Liberty.
comma := ,
empty :=
space := $(empty) $(empty)
VT_LIBRARIES = $(foreach flavour,RVT LVT SLVT,$(flavour)=$(subst $(space),$(comma),$(strip \
                 $(foreach family,AO INVBUF OA SIMPLE SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*)))))
$(eval $(call inputs,setup,flow/setup.tcl scripts/vt_gain.py,$(FLAVOURS) $(FLOW_HOME) $(VCLK_PERIOD_PS) $(MACROS)))
setup: $(SETUP_DIR)/cells.tcl
$(SETUP_DIR)/cells.tcl: $(FLOW_DIR)/setup.inputs
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(SETUP_DIR)
	$(OPENROAD) flow/setup.tcl > $(FLOW_DIR)/setup.log 2>&1 || { tail -20 $(FLOW_DIR)/setup.log; exit 1; }
	python3 scripts/vt_gain.py --report $(SETUP_DIR)/vt_gain.txt $(VT_LIBRARIES) > $(FLOW_DIR)/vt_gain.log 2>&1 || { tail -5 $(FLOW_DIR)/vt_gain.log; exit 1; }
	@tail -2 $(SETUP_DIR)/vt_gain.txt
	@touch $@
$(SETUP_DIR)/libs.tcl $(SETUP_DIR)/rc.tcl $(SETUP_DIR)/crowding.tcl $(SETUP_DIR)/margins.tcl: $(SETUP_DIR)/cells.tcl

# SYNTHESIS
# The functional constraints, or another configuration's for a netlist made at its period
SYNTH_SDC ?= $(SDC_DIR)/func.sdc
$(eval $(call inputs,synth,tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS) $(SETUP_DIR)/libs.tcl $(SETUP_DIR)/cells.tcl,$(SYNTH_SDC)))
synth: $(FLOW_DIR)/synth/synth.v
$(FLOW_DIR)/synth/synth.v: $(FLOW_DIR)/synth.inputs
	@test -f "$(SIGNOFF_HELPERS)/sdc.tcl" || { echo "no sdc.tcl in '$(SIGNOFF_HELPERS)'"; exit 1; }
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) SDC_FILE=$(SYNTH_SDC) $(RUN_SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@! grep -E '$(SYNTH_STOP_MESSAGES)' $(@D)/synth.log || { rm $@; exit 1; }
	@grep -A4 '^cells ' $(@D)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own database and DEF.
# $(call stage,NAME,PREVIOUS OUTPUT AND OTHER INPUTS,WORDS). A configuration may give a stage a
# script of its own in STAGE_SCRIPT_NAME.
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)
define stage
$(eval $(call inputs,$(1),$(call stage_script,$(1)) $(FLOW_COMMON) $(2),$(3) $(ESTIMATE_MODEL)))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	NETLIST=$(FLOW_DIR)/synth/synth.v $(RUN_PNR) $(call stage_script,$(1)) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call stage,floorplan,$(FLOW_DIR)/synth/synth.v))
$(eval $(call stage,scan_swap,$(FLOW_DIR)/floorplan.odb))
# A grade copies its pins from the final DEF of the release whose slot it takes (PINS_FROM).
PINS_FROM ?=
export PINS_FROM
$(eval $(call stage,pins,$(FLOW_DIR)/scan_swap.odb $(PINS_FROM)))
$(eval $(call stage,taps,$(FLOW_DIR)/pins.odb))
$(eval $(call stage,grid,$(FLOW_DIR)/taps.odb))
$(eval $(call stage,global_place,$(FLOW_DIR)/grid.odb))
ifeq ($(SPARES),)
$(eval $(call stage,scan_stitch,$(FLOW_DIR)/global_place.odb flow/scan.tcl))
else
$(eval $(call stage,spares,$(FLOW_DIR)/global_place.odb))
$(eval $(call stage,scan_stitch,$(FLOW_DIR)/spares.odb flow/scan.tcl))
endif
$(eval $(call stage,place,$(FLOW_DIR)/scan_stitch.odb))

# Stages after placement time two corners and write the same report
TIMED = flow/corners.tcl flow/report.tcl
$(eval $(call stage,cts,$(FLOW_DIR)/place.odb $(TIMED),$(CTS_ARGS)))
$(eval $(call stage,scan_order,$(FLOW_DIR)/cts.odb flow/scan.tcl))
$(eval $(call stage,cts_repair,$(FLOW_DIR)/scan_order.odb $(TIMED),$(HOLD_REPAIR_ARGS)))
$(eval $(call stage,global_route,$(FLOW_DIR)/cts_repair.odb $(TIMED),$(HOLD_REPAIR_ARGS)))
ifeq ($(ECO),)
$(eval $(call stage,detail_route,$(FLOW_DIR)/global_route.odb))
$(eval $(call stage,eco,$(FLOW_DIR)/detail_route.odb $(FLOW_DIR)/detail_route_rcx.spef flow/hold_margin.tcl $(TIMED),$(HOLD_REPAIR_ARGS)))
else
include eco/$(ECO)/stages.mk
endif

# EXTRACTION AS SIGN-OFF EXTRACTS
# OpenRCX on a stage's DEF with the kit's rules and the platform's cut resistances, as the sign-off
# command extracts; the ECO stage judges the routed design on detail_route_rcx.spef, and the final
# report reads final_rcx.spef. The router's own extraction read FF hold up to 2.1 ps better.
$(FLOW_DIR)/%_rcx.spef: $(FLOW_DIR)/%.odb scripts/extract.tcl $(SETUP_DIR)/rc.tcl
	EXTRACT_DEF=$(FLOW_DIR)/$*.def EXTRACT_SPEF=$@.new EXTRACT_LENGTHS= \
	  $(OPENROAD) scripts/extract.tcl > $(FLOW_DIR)/$*_rcx.log 2>&1 || { tail $(FLOW_DIR)/$*_rcx.log; exit 1; }
	@mv $@.new $@

# FINAL
# The final database and netlist, their extraction as sign-off extracts, and the report on it
$(eval $(call inputs,final,flow/final.tcl flow/final_report.tcl scripts/extract.tcl $(FLOW_COMMON) $(FLOW_DIR)/eco.odb $(TIMED),$(ESTIMATE_MODEL)))
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	$(RUN_PNR) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -20 $(FLOW_DIR)/final.log; exit 1; }
	EXTRACT_DEF=$(FLOW_DIR)/final.def EXTRACT_SPEF=$(FLOW_DIR)/final_rcx.spef.new EXTRACT_LENGTHS= \
	  $(OPENROAD) scripts/extract.tcl > $(FLOW_DIR)/final_rcx.log 2>&1 || { tail $(FLOW_DIR)/final_rcx.log; exit 1; }
	@mv $(FLOW_DIR)/final_rcx.spef.new $(FLOW_DIR)/final_rcx.spef
	$(RUN_PNR) flow/final_report.tcl > $(FLOW_DIR)/final_report.log 2>&1 || { tail -20 $(FLOW_DIR)/final_report.log; exit 1; }

floorplan: $(FLOW_DIR)/grid.odb
place: $(FLOW_DIR)/place.odb
	@cat $(FLOW_DIR)/place_report.txt
route: $(FLOW_DIR)/detail_route.odb
	@cat $(FLOW_DIR)/global_route_report.txt
final: $(FLOW_DIR)/final.odb
	@cat $(FLOW_DIR)/final_report.txt

# GDS AND PICTURE
# KLayout streams the final DEF with the cells' GDS of each flavour. The macro has no layout in the
# platform and stays an empty cell.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_GDS = $(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(flavour))_220121a.gds)
KLAYOUT = klayout -zz
gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/merge_gds.py
	lefs=$$(echo 'source $(SETUP_DIR)/libs.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lef]' | tclsh); \
	$(KLAYOUT) -rd design=dei_top -rd def_file=$(FLOW_DIR)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd "lefs=$$lefs" -rd "cell_gds=$(CELL_GDS)" -rd 'allow_empty=fakeram_.*' -rd output=$@.new \
	  -r flow/merge_gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail $(FLOW_DIR)/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(FLOW_DIR)/gds.log
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.gds flow/layout_picture.py
	$(KLAYOUT) -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd output=$@ -rd width=800 \
	  -r flow/layout_picture.py > $(FLOW_DIR)/final_picture.log 2>&1 || { tail $(FLOW_DIR)/final_picture.log; exit 1; }

# HAND-OFF VIEWS
# One session a corner, so that each Liberty view holds its own corner's delays alone, one a mode for
# its constraints, and one for the abstract and the netlist.
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEWS_DIR = $(FLOW_DIR)/views
VIEW_FILES = $(addprefix $(VIEWS_DIR)/dei_top,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
views: $(VIEW_FILES)
$(VIEWS_DIR)/dei_top.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/dei_top.lef $(VIEWS_DIR)/dei_top.v &: $(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	VIEW=abstract VIEWS_DIR=$(VIEWS_DIR) $(RUN_PNR) flow/views.tcl \
	  > $(VIEWS_DIR)/views_abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_abstract.log; exit 1; }
$(VIEWS_DIR)/dei_top_%.lib $(VIEWS_DIR)/dei_top_%.spef: $(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	VIEW=$* VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(SDC_DIR)/func.sdc $(RUN_PNR) flow/views.tcl \
	  > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
# The port budgets count from the routed tree, so each mode is written with the slow parasitics.
$(VIEWS_DIR)/dei_top_%.sdc: $(VIEWS_DIR)/dei_top_slow.spef flow/views.tcl $(FLOW_COMMON)
	VIEW=$* VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(SDC_DIR)/$*.sdc $(RUN_PNR) flow/views.tcl \
	  > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

# View checks: each fails when it cannot run, and test-views-check runs each on the views and on
# bad cases made from them. Results go to build/views-check.
VIEW_CHECKS = views-check-lef views-check-liberty views-check-netlist
.PHONY: views-check test-views-check $(VIEW_CHECKS)
$(VIEW_CHECKS) test-views-check: export VIEWS_CHECK_DIR := $(abspath build/views-check)
$(VIEW_CHECKS) test-views-check: export RUN_PNR := $(RUN_PNR)
$(VIEW_CHECKS) test-views-check: export OPENROAD := $(OPENROAD)
views-check: $(VIEW_CHECKS)
views-check-lef: $(VIEWS_DIR)/dei_top.lef $(VIEWS_DIR)/dei_top.v
	scripts/check_views.sh lef $(VIEWS_DIR)
views-check-liberty: $(FLOW_DIR)/final.odb $(filter %.lib %_slow.spef %_func.sdc,$(VIEW_FILES))
	scripts/check_views.sh liberty $(VIEWS_DIR) $(FLOW_DIR)/final.odb
views-check-netlist: $(VIEWS_DIR)/dei_top.v
	scripts/check_views.sh netlist $(VIEWS_DIR)
test-views-check: $(FLOW_DIR)/final.odb $(VIEW_FILES)
	tests/check_views.sh $(VIEWS_DIR) $(FLOW_DIR)/final.odb

# STATIC DROP
# The final grid against the drop limit, fed at the bumps' footprints on the M9 straps. The same
# footprints must stand as [power] sources in the sign-off configuration.
ir: $(FLOW_DIR)/ir_drop_report.txt
	@grep -h "^Net\|Percentage drop" $<
	@python3 -c 'import sys, tomllib; given = tomllib.load(open(sys.argv[1], "rb")).get("power", {}).get("sources", {}); \
	  made = tomllib.loads("[power]\n" + open(sys.argv[2]).read())["power"]["sources"]; \
	  sys.exit(0 if given == made else "the [power] sources of " + sys.argv[1] + " differ from " + sys.argv[2])' \
	  signoff/dei_top_common.toml $(FLOW_DIR)/power_sources.toml
$(FLOW_DIR)/ir_drop_report.txt: $(FLOW_DIR)/final.odb flow/ir_drop.tcl $(FLOW_COMMON)
	$(RUN_PNR) flow/ir_drop.tcl > $(FLOW_DIR)/ir_drop.log 2>&1 || { tail -20 $(FLOW_DIR)/ir_drop.log; exit 1; }

# SIGN-OFF
# The block's layout is rebuilt as far as the GDS, ECO 1 is made on it, the grade is built, ECO 2
# is made on the grade and the derivative is built. The sign-off command judges each configuration,
# and the project's own checks follow, whatever the verdicts.
PROJECT_CHECKS ?=
# SIGNOFF_FLAGS=--release judges each configuration with the release bars, so that a release needs
# no second sign-off of each layout; SIGNOFF_JOBS sets the sign-off command's parallelism apart from
# the layouts' pinned THREADS.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_OUT ?= build/signoff/dei_top
ECO1_SIGNOFF_OUT ?= build/signoff/dei_top_eco1
G13_SIGNOFF_OUT ?= build/signoff/dei_top_g13
signoff: gds eco1 g13 eco2 m128
	signoff run signoff/dei_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT); status=$$?; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || status=1; done; \
	signoff run signoff/dei_top_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) g13-signoff || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	$(MAKE) m128-signoff || status=1; \
	exit $$status

# The grade alone: its layout, the sign-off command on its configuration and its project checks.
# The frozen slot is compared with release 1.1's final layout, which is built first.
.PHONY: g13-signoff
g13-signoff: gds g13
	signoff run signoff/dei_top_g13.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(G13_SIGNOFF_OUT); status=$$?; \
	$(MAKE) g13-checks || status=1; \
	exit $$status

# CHECKS
# The flow through global placement and the scan stitch, held to its constraints, and the chains as
# ordered after the clock tree, held to the floorplan and scan targets.
place-check: $(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/scan_order.odb
	@for mode in flow func shift; do \
	  log=$(FLOW_DIR)/place_check_$$mode.log; \
	  SDC_FILE=$(SDC_DIR)/$$mode.sdc CHECK_ENDPOINTS=$$([ $$mode = flow ] && echo 0 || echo 1) \
	    $(RUN_PNR) flow/place_check.tcl > $$log 2>&1 || { grep -A3 FAIL $$log | head -40; exit 1; }; \
	  echo "$$mode: `tail -1 $$log`"; \
	done
	FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def PLACED_DEF=$(FLOW_DIR)/scan_order.def \
	  $(RUN_PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 || { tail -30 $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@tail -3 $(FLOW_DIR)/check_floorplan.log

# Each check above is run on bad cases made from the design too, and must fail on each.
test-checks: $(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/scan_order.odb
	RUN_PNR="$(RUN_PNR)" tests/check_place.sh
	RUN_PNR="$(RUN_PNR)" tests/check_floorplan.sh

# The netlist of a layout stage against the RTL; EQUIV_STAGE=scan_stitch takes the one of the CI flow,
# and equiv-final the routed netlist, as a project check of make signoff.
EQUIV_STAGE ?= place
equiv: $(FLOW_DIR)/$(EQUIV_STAGE).odb
	RUN_PNR="$(RUN_PNR)" RUN_EQUIV="$(RUN_EQUIV)" tools/equiv.sh $(FLOW_DIR)/$(EQUIV_STAGE).odb
.PHONY: equiv-final
equiv-final:
	$(MAKE) equiv EQUIV_STAGE=final

picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE=$@ $(OPENROAD) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail $(FLOW_DIR)/picture.log; exit 1; }
	@test -s $@

# The README's picture of the final layout, committed under runs/.
RUNS_PICTURE ?= runs/final.png
runs-picture: $(FLOW_DIR)/final.odb flow/route_picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE=$(RUNS_PICTURE) $(OPENROAD) flow/route_picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1 || { tail $(FLOW_DIR)/route_picture.log; exit 1; }
	@test -s $(RUNS_PICTURE)

# The floorplan by unit, committed under runs/ for the README.
UNIT_SETTINGS ?= flow/settings.tcl
UNIT_PICTURE ?= runs/placement
unit-picture: $(FLOW_DIR)/final.odb flow/unit_picture.py $(UNIT_SETTINGS)
	lefs=$$(echo 'source $(SETUP_DIR)/libs.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lef]' | tclsh); \
	QT_QPA_PLATFORM=offscreen klayout -z -rd def_file=$(FLOW_DIR)/final.def -rd "lefs=$$lefs" -rd settings=$(UNIT_SETTINGS) \
	  -rd output=$(UNIT_PICTURE).png -rd small_output=$(UNIT_PICTURE)_small.png \
	  -r flow/unit_picture.py > $(FLOW_DIR)/unit_picture.log 2>&1 || { tail $(FLOW_DIR)/unit_picture.log; exit 1; }
	@tail -3 $(FLOW_DIR)/unit_picture.log

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# PROJECT CHECKS
# What the sign-off command does not measure. Each check fails when it cannot run, and
# test-project-checks runs each on the design and on bad cases made from it. Results go to
# build/checks.
CHECKS_DIR := $(abspath build/checks)
CTS_STAGE = cts_repair
SCAN_STAGE ?= final
EXTRACTED = $(CHECKS_DIR)/extraction/final.spef
PROJECT_CHECKS += reset-sim scan-sim clock-report correlation stage-margins ir-report equiv-final hold-census hold-agreement \
                  flat-harness
CHECK_TARGETS = $(PROJECT_CHECKS) project-checks test-project-checks $(EXTRACTED)
$(CHECK_TARGETS): export CHECKS_DIR := $(CHECKS_DIR)
$(CHECK_TARGETS): export CHECK_SDC = $(SDC_DIR)/func.sdc
$(CHECK_TARGETS): export RUN_SIM := $(RUN_SIM)
$(CHECK_TARGETS): export RUN_PNR := $(RUN_PNR)
$(CHECK_TARGETS): export RUN_SYNTH := $(RUN_SYNTH)
$(CHECK_TARGETS): export OPENROAD := $(OPENROAD)
.PHONY: $(PROJECT_CHECKS) project-checks test-project-checks

project-checks: $(PROJECT_CHECKS)

RESET_NETLIST ?= $(FLOW_DIR)/synth/synth.v
reset-sim: $(RESET_NETLIST)
	scripts/reset_sim.sh rtl
	scripts/reset_sim.sh netlist $<

scan-sim: $(FLOW_DIR)/$(SCAN_STAGE).odb
	scripts/scan_sim.sh $<

# OpenRCX on the final layout, with the kit's rules
$(EXTRACTED): $(FLOW_DIR)/final.odb scripts/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(FLOW_DIR)/final.def EXTRACT_SPEF=$@.new EXTRACT_LENGTHS=$(@D)/final_lengths.txt \
	  $(OPENROAD) scripts/extract.tcl > $(@D)/extract.log 2>&1 || { tail $(@D)/extract.log; exit 1; }
	@mv $@.new $@

# vclk skew is held to the specification's 30 ps, or with SKEW_FROM_CENSUS=1 to the target that the
# hold census's same-leaf shift links give.
SKEW_FROM_CENSUS ?=
clock-report: $(FLOW_DIR)/final.odb $(EXTRACTED)
	@target=; if [ -n "$(SKEW_FROM_CENSUS)" ]; then \
	  target=$$(python3 scripts/skew_target.py $(CHECKS_DIR)/hold_census/hold_census.txt) || exit 1; fi; \
	VCLK_SKEW_TARGET=$$target scripts/clock_report.sh $^

# Hold cells of the final layout by end pin and by where launch and capture hang on the tree, and
# the worst hold paths once the chains are ordered, before any repair
HOLD_CENSUS_BEFORE ?= scan_order
hold-census: $(FLOW_DIR)/final.odb $(FLOW_DIR)/$(HOLD_CENSUS_BEFORE).odb
	HOLD_CENSUS_BEFORE=$(HOLD_CENSUS_BEFORE) scripts/hold_census.sh $(FLOW_DIR)

# The flow's final FF and SS hold figures against a sign-off run's (HOLD_AGREEMENT_RUN, its output
# folder), within 0.5 ps
HOLD_AGREEMENT_RUN ?= $(SIGNOFF_OUT)
.PHONY: hold-agreement test-hold-reports
hold-agreement: $(FLOW_DIR)/final.odb
	python3 scripts/hold_agreement.py $(FLOW_DIR)/final_report.txt $(HOLD_AGREEMENT_RUN)/report.json --within 0.5

# Each FF hold endpoint of the final layout as the flow times it, on the router's own extraction or
# on the extraction as sign-off extracts (HOLD_PARASITICS), against a sign-off run's, worst first
HOLD_PARASITICS ?= rcx
.PHONY: hold-compare
hold-compare: $(FLOW_DIR)/final.odb flow/hold_endpoints.tcl
	@mkdir -p $(CHECKS_DIR)
	HOLD_PARASITICS=$(HOLD_PARASITICS) HOLD_ENDPOINTS=$(CHECKS_DIR)/hold_endpoints_$(HOLD_PARASITICS).txt \
	  $(RUN_PNR) flow/hold_endpoints.tcl > $(CHECKS_DIR)/hold_endpoints_$(HOLD_PARASITICS).log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/hold_endpoints_$(HOLD_PARASITICS).log; exit 1; }
	python3 scripts/hold_compare.py --flow $(CHECKS_DIR)/hold_endpoints_$(HOLD_PARASITICS).txt \
	  --signoff $(HOLD_AGREEMENT_RUN)/timing/func/FF/sta.tsv $(HOLD_AGREEMENT_RUN)/timing/shift/FF/sta.tsv \
	  --worst 200 --report $(CHECKS_DIR)/hold_compare_$(HOLD_PARASITICS).txt

# The agreement, the comparison and the layout changes on small cases of their own
test-hold-reports:
	tests/check_hold_agreement.sh
	tests/check_hold_reports.sh

# FLAT HARNESS
# The final netlist and its extraction timed flat under a top clock tree, with the neighbours'
# registers at the ports, against the block alone, in the functional mode at FF and SS, one
# corner a session. It fails on any internal hold endpoint below 0 flat. The targets have no file
# prerequisites, so that they never start a layout; the script checks its inputs.
FLAT_HARNESS_DIR ?= $(abspath build/harness)/$(subst /,_,$(patsubst $(abspath build)/%,%,$(FLOW_DIR)))
.PHONY: flat-harness test-flat-harness m128-flat-harness eco1-flat-harness eco2-flat-harness
flat-harness:
	scripts/flat_harness.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/final_rcx.spef $(DESIGN) both $(FLAT_HARNESS_DIR)
test-flat-harness:
	CHECKS_DIR=$(CHECKS_DIR) tests/check_flat_harness.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/final_rcx.spef $(DESIGN)
m128-flat-harness:
	$(M128_MAKE) flat-harness
eco1-flat-harness:
	$(ECO1_MAKE) flat-harness
eco2-flat-harness:
	$(ECO2_MAKE) flat-harness

# The 10 um windows that the sign-off DRC runs in DRC_RUNS (their output folders) checked, their
# union and the windows that none checked
DRC_RUNS ?=
.PHONY: drc-windows test-drc-windows
drc-windows:
	@test -n "$(DRC_RUNS)" || { echo "drc-windows: FAIL: DRC_RUNS is not set"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/drc_windows.py $(DRC_RUNS) --report $(CHECKS_DIR)/drc_windows.txt
test-drc-windows:
	tests/check_drc_windows.sh

correlation: $(FLOW_DIR)/global_route.odb $(FLOW_DIR)/final.odb $(EXTRACTED)
	scripts/correlation.sh $^ $(dir $(EXTRACTED))final_lengths.txt

stage-margins: $(FLOW_DIR)/$(CTS_STAGE).odb $(FLOW_DIR)/final.odb $(EXTRACTED)
	scripts/stage_margins.sh $^

# An own cross-check of the static drop, not the sign-off ir check
IR_CONFIG ?= signoff/dei_top.toml
ir-report: $(FLOW_DIR)/final.odb
	scripts/ir_report.sh $(FLOW_DIR)/final.def $(IR_CONFIG)

# Every test runs, even after one has failed.
test-project-checks: $(FLOW_DIR)/synth/synth.v $(FLOW_DIR)/$(SCAN_STAGE).odb $(FLOW_DIR)/$(CTS_STAGE).odb \
                     $(FLOW_DIR)/global_route.odb $(EXTRACTED)
	@status=0; \
	tests/check_reset_sim.sh || status=1; \
	tests/check_scan_sim.sh $(FLOW_DIR)/$(SCAN_STAGE).odb || status=1; \
	tests/check_clock_report.sh $(FLOW_DIR)/final.odb $(EXTRACTED) || status=1; \
	tests/check_correlation.sh $(FLOW_DIR)/global_route.odb $(FLOW_DIR)/final.odb $(EXTRACTED) || status=1; \
	tests/check_stage_margins.sh $(FLOW_DIR)/$(CTS_STAGE).odb $(FLOW_DIR)/final.odb $(EXTRACTED) || status=1; \
	tests/check_ir_report.sh $(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb || status=1; \
	exit $$status

# ECO 1
# The frozen design's RTL, testbench and flow stay as released. The ECO's changes are patches in
# eco/eco1, applied to a copy of rtl/ and tb/, and the ECO is a script on the routed database of
# the block, in a flow folder of its own. That folder runs the block's synthesis on the patched
# copy, then the ECO's own stages up to the routed database, then the block's ECO and final
# stages, GDS and checks.
ECO1_DIR := $(abspath build/eco1)
ECO1_RTL = $(filter-out models/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/eco1/design.json))
ECO1_MAKE = $(MAKE) ECO=eco1 FLOW_DIR=$(ECO1_DIR)/flow DESIGN=eco/eco1/design.json RTL_FILES="$(ECO1_RTL)" \
            CHECKS_DIR=$(ECO1_DIR)/checks ECO_START=$(abspath $(FLOW_DIR))/final.odb
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
.PHONY: eco1-src eco1 eco1-checks
eco1-src: $(ECO1_DIR)/src/patched
$(ECO1_DIR)/src/patched: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

eco1: $(FLOW_DIR)/final.odb eco1-src
	$(ECO1_MAKE) gds
	@cat $(ECO1_DIR)/flow/eco1_insert.txt | head -3
	@cat $(ECO1_DIR)/flow/final_report.txt

# ECO 1's hand-off views and their checks
.PHONY: eco1-views
eco1-views: eco1
	$(ECO1_MAKE) views views-check VIEWS_CHECK_DIR=$(ECO1_DIR)/views-check

# The ECO's new cells highlighted in the area that holds them, committed under runs/
.PHONY: eco1-picture
eco1-picture: eco1 flow/eco_picture.tcl
	PICTURE_DEF=$(ECO1_DIR)/flow/final.def PICTURE=runs/eco1_area.png ECO_CELLS=$(ECO1_DIR)/flow/eco1_touched.tcl \
	  $(OPENROAD) -gui flow/eco_picture.tcl > $(ECO1_DIR)/picture.log 2>&1 || { tail $(ECO1_DIR)/picture.log; exit 1; }
	@grep "^new cells" $(ECO1_DIR)/picture.log

# The nets that the ECO added, removed, reconnected or rerouted, against the block's final DEF,
# with the changed net nearest each rerouted one
.PHONY: eco1-nets
eco1-nets: eco1
	@mkdir -p $(ECO1_DIR)/checks
	python3 scripts/eco_nets.py $(FLOW_DIR)/final.def $(ECO1_DIR)/flow/final.def --report $(ECO1_DIR)/checks/eco1_nets.txt

# The patch finder on small cases: a change that random values miss, and bad inputs
.PHONY: test-eco-cones
test-eco-cones: $(SETUP_DIR)/cells.tcl
	CHECKS_DIR=$(CHECKS_DIR) tests/check_eco_cones.sh

# The ECO's own project checks. The correlation belongs to the block's flow and stage margins to
# its tree stage, so neither is run on the ECO.
ECO1_CHECKS = reset-sim scan-sim clock-report ir-report equiv-final hold-census hold-agreement flat-harness
eco1-checks: eco1 eco1-nets
	@status=0; for check in $(ECO1_CHECKS); do \
	  $(ECO1_MAKE) $$check RESET_NETLIST=$(ECO1_DIR)/flow/final.v HOLD_CENSUS_BEFORE=eco1_insert \
	    IR_CONFIG=signoff/dei_top_eco1.toml HOLD_AGREEMENT_RUN=$(abspath $(ECO1_SIGNOFF_OUT)) || status=1; \
	done; exit $$status

# THE 1.3 GHZ GRADE
# A new layout of ECO 1's function at 769 ps, in the block's slot, with spare cells. It runs the
# block's stages in a folder of its own on the patched sources, with its own constraints and
# settings. G13_SYNTH_SDC picks the period that the netlist is synthesized for.
G13_DIR := $(abspath build/g13)
G13_SYNTH_SDC ?= constraints/g13/func.sdc
G13_MAKE = $(MAKE) GRADE=g13 SPARES=1 FLOW_DIR=$(G13_DIR)/flow DESIGN=grades/g13/design.json RTL_FILES="$(ECO1_RTL)" \
           SDC_DIR=constraints/g13 SYNTH_SDC=$(G13_SYNTH_SDC) GRADE_SETTINGS=grades/g13/settings.tcl \
           CHECKS_DIR=$(G13_DIR)/checks PINS_FROM=$(abspath $(FLOW_DIR))/final.def
.PHONY: g13 g13-place g13-route
g13-place: eco1-src $(FLOW_DIR)/final.odb
	$(G13_MAKE) place
g13-route: eco1-src $(FLOW_DIR)/final.odb
	$(G13_MAKE) route
g13: eco1-src $(FLOW_DIR)/final.odb
	$(G13_MAKE) gds
	@cat $(G13_DIR)/flow/final_report.txt

# The grade's placement against its constraints, and its floorplan with the fixed slot's rule
.PHONY: g13-place-check
g13-place-check: eco1-src $(FLOW_DIR)/final.odb
	$(G13_MAKE) place-check
	$(G13_MAKE) test-checks
	$(G13_MAKE) test-spare-census SPARE_DEF=$(G13_DIR)/flow/place.def NO_SPARES_DEF=$(abspath $(FLOW_DIR))/scan_stitch.def

# The grade's hand-off views and their checks
.PHONY: g13-views
g13-views: g13
	$(G13_MAKE) views views-check VIEWS_CHECK_DIR=$(G13_DIR)/views-check

# The grade's routed layout and its spare cells, committed under runs/
.PHONY: g13-pictures
g13-pictures: g13 flow/eco_picture.tcl
	$(G13_MAKE) runs-picture RUNS_PICTURE=runs/g13_final.png
	@mkdir -p $(G13_DIR)/checks
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \(spare_[^ ]*\) .*/\1/p' $(G13_DIR)/flow/final.def | tr '\n' ' ' \
	  | sed 's/^/set eco_new_cells {/; s/$$/}\n/' > $(G13_DIR)/checks/spare_cells.tcl
	PICTURE_DEF=$(G13_DIR)/flow/final.def PICTURE=runs/g13_spares.png ECO_CELLS=$(G13_DIR)/checks/spare_cells.tcl PICTURE_RESOLUTION=0.2 \
	  $(OPENROAD) -gui flow/eco_picture.tcl > $(G13_DIR)/checks/spares_picture.log 2>&1 || { tail $(G13_DIR)/checks/spares_picture.log; exit 1; }

# The grade's spare cells against the reach that the settings give, on its final layout
.PHONY: spare-census test-spare-census g13-checks
SPARE_CENSUS_ARGS ?=
LAYOUT_LEFS = $$(echo 'source $(SETUP_DIR)/libs.tcl; puts [concat $$cell_lefs $$macro_lef]' | tclsh)
spare-census: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_census.py $(FLOW_DIR)/final.def --limit 25 $(SPARE_CENSUS_ARGS) --report $(CHECKS_DIR)/spare_census.txt \
	  $$(for lef in $(LAYOUT_LEFS); do echo --lef $$lef; done)
SPARE_DEF ?= $(FLOW_DIR)/final.def
test-spare-census:
	tests/check_spare_census.sh $(SPARE_DEF) $(NO_SPARES_DEF) $(LAYOUT_LEFS)

# The grade's project checks. The hold census goes first, since the clock report takes its skew
# target from it.
G13_CHECKS = hold-census clock-report reset-sim scan-sim ir-report equiv-final correlation stage-margins spare-census hold-agreement
g13-checks: g13
	@status=0; for check in $(G13_CHECKS); do \
	  $(G13_MAKE) $$check RESET_NETLIST=$(G13_DIR)/flow/final.v IR_CONFIG=signoff/dei_top_g13.toml SKEW_FROM_CENSUS=1 \
	    HOLD_AGREEMENT_RUN=$(abspath $(G13_SIGNOFF_OUT)) || status=1; \
	done; \
	$(G13_MAKE) test-spare-census NO_SPARES_DEF=$(abspath $(FLOW_DIR))/final.def || status=1; \
	exit $$status

# ECO 2: METAL-ONLY, ON THE GRADE
# ECO 1's and then ECO 2's patches, applied to a copy of rtl/ and tb/. The ECO is a stage on the
# grade's routed database, in a folder of its own, that only connects spare cells: no cell is
# added, removed, moved, resized or swapped in flavour.
ECO2_DIR := $(abspath build/eco2)
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
.PHONY: eco2-src
eco2-src: $(ECO2_DIR)/src/patched
$(ECO2_DIR)/src/patched: $(ECO1_PATCHES) $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

ECO2_RTL = $(filter-out models/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/eco2/design.json))
ECO2_MAKE = $(MAKE) ECO=eco2 GRADE=g13 FLOW_DIR=$(ECO2_DIR)/flow DESIGN=eco/eco2/design.json RTL_FILES="$(ECO2_RTL)" \
            SDC_DIR=constraints/g13 SYNTH_SDC=$(G13_SYNTH_SDC) GRADE_SETTINGS=grades/g13/settings.tcl \
            CHECKS_DIR=$(ECO2_DIR)/checks ECO_START=$(G13_DIR)/flow/final.odb
.PHONY: eco2-synth
eco2-synth: eco2-src
	$(ECO2_MAKE) synth
.PHONY: eco2 eco2-bind eco2-hold
eco2-bind: eco2-src
	$(ECO2_MAKE) $(ECO2_DIR)/flow/eco2_bind.odb
	@head -3 $(ECO2_DIR)/flow/eco2_bind.txt
eco2-hold: eco2-src
	$(ECO2_MAKE) $(ECO2_DIR)/flow/eco2_hold1.odb
	@head -3 $(ECO2_DIR)/flow/eco2_hold1.txt
eco2: g13 eco2-src
	$(ECO2_MAKE) gds
	@cat $(ECO2_DIR)/flow/final_report.txt
.PHONY: eco2-reset-sim
ECO2_RESET_NETLIST ?= $(ECO2_DIR)/flow/synth/synth.v
eco2-reset-sim: eco2-src
	$(ECO2_MAKE) reset-sim RESET_DEFINES=+define+CUT_AT_RESET RESET_NETLIST=$(ECO2_RESET_NETLIST)
.PHONY: test-eco2-reset-sim
test-eco2-reset-sim: eco2-src
	$(ECO2_MAKE) $(ECO2_DIR)/flow/synth/synth.v
	CHECKS_DIR=$(ECO2_DIR)/checks RUN_SIM="$(RUN_SIM)" RUN_SYNTH="$(RUN_SYNTH)" RTL_FILES="$(ECO2_RTL)" \
	  FLOW_DIR=$(ECO2_DIR)/flow RESET_DEFINES=+define+CUT_AT_RESET tests/check_reset_sim.sh

# MASK REPORT
# The layers of one GDS against those of its start, by XOR. It passes when only metal and via
# layers from M1 and V1 up differ. ECO 2's checks set the two GDS files.
.PHONY: mask-report test-mask-report
MASK_START ?=
MASK_GDS ?=
mask-report:
	@test -n "$(MASK_START)" -a -n "$(MASK_GDS)" || { echo "MASK FAIL: MASK_START and MASK_GDS are not set"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/mask_report.py $(MASK_START) $(MASK_GDS) dei_top --threads 4 --report $(CHECKS_DIR)/mask_report.txt
test-mask-report:
	CHECKS_DIR=$(CHECKS_DIR) tests/check_mask_report.sh

# ECO 2 CHECKS
# The nets that ECO 2 changed or rerouted against the grade's final DEF, its used spares and new
# wires in a picture for runs/, and its own project checks. Stage margins belong to a tree stage
# and the correlation to the grade's flow, so neither is run on ECO 2.
.PHONY: eco2-nets eco2-picture eco2-hold-picture eco2-checks eco2-views eco2-signoff
eco2-nets: eco2
	@mkdir -p $(ECO2_DIR)/checks
	python3 scripts/eco_nets.py $(G13_DIR)/flow/final.def $(ECO2_DIR)/flow/final.def --report $(ECO2_DIR)/checks/eco2_nets.txt

eco2-picture: eco2 flow/eco2_picture.tcl
	PICTURE_DEF=$(ECO2_DIR)/flow/final.def PICTURE=runs/eco2_spares.png ECO_CELLS=$(ECO2_DIR)/flow/eco2_touched.tcl \
	  PICTURE_RESOLUTION=0.05 $(OPENROAD) -gui flow/eco2_picture.tcl > $(ECO2_DIR)/picture.log 2>&1 || { tail $(ECO2_DIR)/picture.log; exit 1; }
	@grep "^new cells" $(ECO2_DIR)/picture.log

# The hold margin adds no function: the final netlist is proven equal to the gates' routed one at
# every register, macro and output pin.
.PHONY: eco2-hold-equal
ECO2_EQUAL_BEFORE ?= $(ECO2_DIR)/flow/eco2_gates.v
ECO2_EQUAL_AFTER ?= $(ECO2_DIR)/flow/final.v
eco2-hold-equal: eco2
	@mkdir -p $(ECO2_DIR)/checks/hold_equal
	libs=$$(echo 'source $(ECO2_DIR)/flow/setup/libs.tcl; puts $$lib_slow' | tclsh); \
	python3 scripts/eco_cones.py --equal --routed $(ECO2_EQUAL_BEFORE) --changed $(ECO2_EQUAL_AFTER) \
	  --patch $(ECO2_DIR)/checks/hold_equal/patch.tcl --report $(ECO2_DIR)/checks/hold_equal.txt --work $(ECO2_DIR)/checks/hold_equal \
	  --free 'scan_out*' --spares 'spare_*' $$libs > $(ECO2_DIR)/checks/hold_equal.log 2>&1 || { tail $(ECO2_DIR)/checks/hold_equal.log; exit 1; }
	@tail -1 $(ECO2_DIR)/checks/hold_equal.log

# The hold margin's spares and wires over the whole core
eco2-hold-picture: eco2 flow/eco2_picture.tcl
	PICTURE_DEF=$(ECO2_DIR)/flow/final.def PICTURE=runs/eco2_hold.png ECO_CELLS=$(ECO2_DIR)/flow/eco2_hold_touched.tcl \
	  PICTURE_RESOLUTION=0.1 $(OPENROAD) -gui flow/eco2_picture.tcl > $(ECO2_DIR)/hold_picture.log 2>&1 || { tail $(ECO2_DIR)/hold_picture.log; exit 1; }
	@grep "^new cells" $(ECO2_DIR)/hold_picture.log

ECO2_CHECKS = hold-census clock-report reset-sim scan-sim ir-report equiv-final spare-census mask-report \
              hold-agreement flat-harness
# The tests of the reset simulation's ECO 2 cases and of the mask report, and the hold margin's
# proof, run here too, and the function's coverage and mutants run in ECO 2's sign-off.
eco2-checks: eco2 eco2-nets
	@status=0; for check in $(ECO2_CHECKS); do \
	  $(ECO2_MAKE) $$check RESET_NETLIST=$(ECO2_DIR)/flow/final.v RESET_DEFINES=+define+CUT_AT_RESET \
	    HOLD_CENSUS_BEFORE=eco2_bind IR_CONFIG=signoff/dei_top_g13_eco2.toml SKEW_FROM_CENSUS=1 SPARE_CENSUS_ARGS=--left \
	    MASK_START=$(G13_DIR)/flow/final.gds MASK_GDS=$(ECO2_DIR)/flow/final.gds \
	    HOLD_AGREEMENT_RUN=$(abspath $(ECO2_SIGNOFF_OUT)) || status=1; \
	done; \
	$(MAKE) test-eco2-reset-sim || status=1; \
	$(ECO2_MAKE) test-mask-report || status=1; \
	$(MAKE) eco2-hold-equal || status=1; \
	exit $$status

eco2-views: eco2
	$(ECO2_MAKE) views views-check VIEWS_CHECK_DIR=$(ECO2_DIR)/views-check

# ECO 2 alone: its layout, the sign-off command on its configuration and its project checks
ECO2_SIGNOFF_OUT ?= build/signoff/dei_top_g13_eco2
eco2-signoff: eco2
	signoff run signoff/dei_top_g13_eco2.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_OUT); status=$$?; \
	$(MAKE) eco2-checks || status=1; \
	exit $$status

# THE DERIVATIVE WITH 256x128 LINE STORES
# A new layout of ECO 2's function at 909 ps in release 1.1's slot, with the line stores on
# 256x128 macros by the derivative's own RTL patch, and spare cells. It runs the block's stages in
# a folder of its own on the patched sources, with the block's constraints and its own settings and
# floorplan script.
M128_DIR := $(abspath build/m128)
M128_PATCHES = $(ECO1_PATCHES) $(ECO2_PATCHES) $(sort $(wildcard grades/m128/*.patch))
.PHONY: m128-src
m128-src: $(M128_DIR)/src/patched
$(M128_DIR)/src/patched: $(M128_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for patch in $(M128_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

M128_RTL = $(filter-out models/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' grades/m128/design.json))
M128_MAKE = $(MAKE) SPARES=1 FLOW_DIR=$(M128_DIR)/flow DESIGN=grades/m128/design.json RTL_FILES="$(M128_RTL)" \
            GRADE_SETTINGS=grades/m128/settings.tcl MACROS="fakeram_256x128 fakeram_256x64" \
            STAGE_SCRIPT_floorplan=grades/m128/floorplan.tcl STAGE_SCRIPT_global_place=grades/m128/global_place.tcl \
            CHECKS_DIR=$(M128_DIR)/checks \
            PINS_FROM=$(abspath $(FLOW_DIR))/final.def
.PHONY: m128 m128-synth m128-floorplan m128-place m128-route
m128-synth: m128-src
	$(M128_MAKE) synth
m128-floorplan: m128-src $(FLOW_DIR)/final.odb
	$(M128_MAKE) floorplan
m128-place: m128-src $(FLOW_DIR)/final.odb
	$(M128_MAKE) place
m128-route: m128-src $(FLOW_DIR)/final.odb
	$(M128_MAKE) route
m128: m128-src $(FLOW_DIR)/final.odb
	$(M128_MAKE) gds
	@cat $(M128_DIR)/flow/final_report.txt

# The derivative's line store against the released one, driven side by side, and the same bench
# on bad stores made from it
.PHONY: m128-store-sim test-m128-store-sim
m128-store-sim: m128-src
	CHECKS_DIR=$(CHECKS_DIR) RUN_SIM="$(RUN_SIM)" M128_DIR=$(M128_DIR) scripts/store_sim.sh
test-m128-store-sim: m128-src
	CHECKS_DIR=$(CHECKS_DIR) RUN_SIM="$(RUN_SIM)" M128_DIR=$(M128_DIR) tests/check_store_sim.sh

# The derivative's placement against its constraints, and its floorplan with the slot's and the
# single row's rules
.PHONY: m128-place-check
m128-place-check: m128-src $(FLOW_DIR)/final.odb
	$(M128_MAKE) place-check
	$(M128_MAKE) test-checks
	$(M128_MAKE) test-spare-census SPARE_DEF=$(M128_DIR)/flow/place.def NO_SPARES_DEF=$(abspath $(FLOW_DIR))/scan_stitch.def

# Worst setup slack at the slow corner on the port paths of a stage, a row for each bus
PORT_STAGE ?= place
.PHONY: port-report m128-port-report
port-report: $(FLOW_DIR)/$(PORT_STAGE).odb flow/port_report.tcl
	@mkdir -p $(CHECKS_DIR)
	PORT_STAGE=$(PORT_STAGE) SDC_FILE=$(SDC_DIR)/func.sdc $(RUN_PNR) flow/port_report.tcl > $(CHECKS_DIR)/port_report_$(PORT_STAGE).log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/port_report_$(PORT_STAGE).log; exit 1; }
	@sed -n '/^port paths/,$$p' $(CHECKS_DIR)/port_report_$(PORT_STAGE).log
m128-port-report: m128-src $(FLOW_DIR)/final.odb
	$(M128_MAKE) port-report PORT_STAGE=$(PORT_STAGE)

# One net's load and worst transition at the slow corner, on the layout and extracted parasitics
# of a sign-off run (NET_RUN, its output folder), against the limits in the kit's Liberty
NET ?=
NET_RUN ?=
.PHONY: net-report eco2-keep-report
net-report: $(SETUP_DIR)/cells.tcl
	@test -n "$(NET)" -a -n "$(NET_RUN)" || { echo "NET and NET_RUN must be set"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	NET=$(NET) NET_DEF=$(NET_RUN)/layout/final.def NET_SDC=$(NET_RUN)/timing/func/SS/effective.sdc \
	  NET_SPEF=$(NET_RUN)/parasitics/SS.spef $(RUN_PNR) scripts/net_report.tcl > $(CHECKS_DIR)/net_report.log 2>&1 \
	  || { tail -3 $(CHECKS_DIR)/net_report.log; exit 1; }
	@tail -1 $(CHECKS_DIR)/net_report.log

# ECO 2's shared reset-gating net, on the layout of ECO 2's sign-off run
eco2-keep-report: eco2-src
	$(ECO2_MAKE) net-report NET=eco2_keep NET_RUN=$(abspath $(ECO2_SIGNOFF_OUT))

# THE DERIVATIVE: CHECKS, VIEWS, PICTURES AND SIGN-OFF
# The block's project checks on the derivative. The hold census goes first, since the clock report
# takes its skew target from it.
M128_CHECKS = hold-census clock-report reset-sim scan-sim ir-report equiv-final correlation stage-margins spare-census utilization test-utilization hold-agreement \
              flat-harness
.PHONY: m128-checks m128-views m128-pictures m128-signoff
m128-checks: m128
	@status=0; for check in $(M128_CHECKS); do \
	  $(M128_MAKE) $$check RESET_NETLIST=$(M128_DIR)/flow/final.v IR_CONFIG=signoff/dei_top_m128.toml SKEW_FROM_CENSUS=1 \
	    HOLD_AGREEMENT_RUN=$(abspath $(M128_SIGNOFF_OUT)) || status=1; \
	done; \
	$(M128_MAKE) test-spare-census NO_SPARES_DEF=$(abspath $(FLOW_DIR))/final.def || status=1; \
	$(MAKE) test-m128-store-sim || status=1; \
	$(MAKE) m128-store-sim || status=1; \
	exit $$status

m128-views: m128
	$(M128_MAKE) views views-check VIEWS_CHECK_DIR=$(M128_DIR)/views-check

# The routed layout and the placement by unit, committed under runs/
m128-pictures: m128
	$(M128_MAKE) runs-picture RUNS_PICTURE=runs/m128_final.png
	$(M128_MAKE) unit-picture UNIT_SETTINGS=grades/m128/settings.tcl UNIT_PICTURE=runs/m128_placement

# The derivative alone: its layout, the sign-off command on its configuration and its project
# checks. The frozen slot is compared with release 1.1's final layout, which is built first.
M128_SIGNOFF_OUT ?= build/signoff/dei_top_m128
m128-signoff: gds m128
	signoff run signoff/dei_top_m128.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(M128_SIGNOFF_OUT); status=$$?; \
	$(MAKE) m128-checks || status=1; \
	exit $$status

# Utilization of the core and of the placeable area outside the pin channels, on the final layout,
# and the report's tests on bad layouts made from it
.PHONY: utilization test-utilization
utilization: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/utilization.py $(FLOW_DIR)/final.def --margin 2.16 --channel 10 --report $(CHECKS_DIR)/utilization.txt \
	  $$(for lef in $(LAYOUT_LEFS); do echo --lef $$lef; done)
test-utilization: $(FLOW_DIR)/final.odb
	CHECKS_DIR=$(CHECKS_DIR) tests/check_utilization.sh $(FLOW_DIR)/final.def $(LAYOUT_LEFS)
