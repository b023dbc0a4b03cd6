# ==============================================================================
# Makefile
# Delphinium-CDR build: synthesis, layout stages, equivalence
# ==============================================================================

TOP     ?= delphinium_cdr
THREADS ?= 8

# Speed grade: 1067 is the released 1.0667 GHz design, 1200 the 1.2 GHz grade.
# Each grade has its own level, build folder and core period.
GRADES       := 1067 1200
GRADE        ?= 1067
grade_suffix  = $(if $(filter-out 1067,$(GRADE)),_$(GRADE))
export SPEED_GRADE := $(GRADE)

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif

# ECO levels: ECO=eco1 names the grade's shipping level, laid out anew from
# synthesis in the released grade's outline, whose final database in
# RELEASED_BUILD is the start of its frozen checks. Its RTL is the released
# RTL with the patches of ECO_RTL_eco1 applied in turn: ECO 1's macro enables
# in scan and ECO 2's repairs (specification sections 12 and 15).
ECOS         := eco1
ECO          ?=
ECO_RTL_eco1 := eco1 eco2
eco_suffix    = $(if $(ECO),_$(ECO))

# The ECO levels' grid takes the core M5 pairs and adds M6 straps over the
# macros on these pitches, in um. The 1.2 GHz grade's level also doubles the
# core M6 straps and takes its macro straps twice as dense again, since its
# feed from the bumps to the east macros set its drop (specification
# section 15.6).
ECO_M5_PITCH            := 2.7
ECO_M6_PITCH            := 5.4
ECO_MACRO_M6_PITCH      := 2.7
ECO_M6_PITCH_1200       := 2.7
ECO_MACRO_M6_PITCH_1200 := 1.35

ifneq ($(filter-out $(ECOS),$(ECO)),)
$(error ECO=$(ECO) is not one of $(ECOS))
endif

# Outline levels: OUTLINE=compact names the 1.0667 GHz grade laid out anew in
# the compact outline of flow/outlines.tcl (specification section 13), from
# synthesis on, with the shipping RTL that the patches of ECO 1 and ECO 2
# give (OUTLINE_RTL_compact). OUTLINE=lowpower is the same outline with the
# macro clock gates of specification section 14: its RTL takes the low-power
# patch after those two.
OUTLINES             := compact lowpower
OUTLINE              ?=
OUTLINE_RTL_compact  := eco1 eco2
OUTLINE_RTL_lowpower := eco1 eco2 lowpower
outline_suffix        = $(if $(OUTLINE),_$(OUTLINE))

ifneq ($(filter-out $(OUTLINES),$(OUTLINE)),)
$(error OUTLINE=$(OUTLINE) is not one of $(OUTLINES))
endif
ifneq ($(OUTLINE),)
ifneq ($(ECO)$(filter-out 1067,$(GRADE)),)
$(error OUTLINE=$(OUTLINE) is a level of grade 1067 without an ECO)
endif
endif

LEVEL := $(TOP)$(grade_suffix)$(eco_suffix)$(outline_suffix)

# The patches that give the level's RTL, applied in turn: its ECO's, or its
# outline's. The patched copy is named after the last.
RTL_PATCHES := $(or $(ECO_RTL_$(ECO)),$(OUTLINE_RTL_$(OUTLINE)))
RTL_PATCH   := $(lastword $(RTL_PATCHES))

# Sign-off's supply bumps: the grades and their ECO levels share the released
# outline's file, and an outline level has its own.
POWER_SOURCES := signoff/$(TOP)$(outline_suffix).power.toml

RELEASED_BUILD := build/flow$(grade_suffix)$(outline_suffix)
BUILD          ?= build/flow$(grade_suffix)$(eco_suffix)$(outline_suffix)

# The database that sign-off judges, and the hold cells in it
FINAL_STAGE ?= 7_eco
HOLD_CELLS  ?= $(BUILD)/4_cts.hold_cells

# The simulations of the netlist run the core clock at the grade's period,
# read from its constraints.
export CORE_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' \
                           constraints/grade_$(GRADE).sdc)
REPORT_DIR := $(BUILD)/reports
LOG_DIR    := $(BUILD)/logs
STAMP_DIR  := $(BUILD)/stamps

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# LVT first: the first library gives the units, the flops and the clock buffers.
VT_FLAVORS ?= LVT SLVT

corner_libs = $(foreach vt,$(VT_FLAVORS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS  := $(strip $(call corner_libs,SS))
FAST_LIBS  := $(strip $(call corner_libs,FF))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_128x64.lib

SIGNOFF_SDC_DIR ?= /opt/signoff

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# rtl/models holds simulation models of the macros and is not synthesized.
RELEASED_RTL_FILES := $(sort $(wildcard rtl/*.v))
ECO_RTL_DIR        := build/$(or $(RTL_PATCH),eco)/rtl
RTL_FILES          := $(if $(RTL_PATCH),$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RELEASED_RTL_FILES)),$(RELEASED_RTL_FILES))
SDC_FILES := $(sort $(filter-out constraints/grade_%.sdc,$(wildcard constraints/*.sdc)) \
               constraints/grade_$(GRADE).sdc) $(SIGNOFF_SDC_DIR)/sdc.tcl
MODES     := func shift capture bist
SYNTH_SDC := constraints/func.sdc

SYNTH_NETLIST := $(BUILD)/1_synth.v
SYNTH_STAGES  := $(BUILD)/1_synth_stages

include tools/tools.mk

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the sha256 of every input and the settings of its stage. It is
# rewritten only when that changes, so a stage reruns on content, not on dates.
# A missing input stops make, since it has no rule.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { printf '%s\n' '$(strip $(2))'; sha256sum $(filter-out FORCE,$(1)); } > $$new; \
	    if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# A failed stage leaves no output that a later make would take as done.
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth synth_timing
synth: $(SYNTH_NETLIST) $(REPORT_DIR)/synth_units.tsv $(REPORT_DIR)/synth_timing.txt

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS)

$(STAMP_DIR)/synth.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$^,$(TOP) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	rm -rf $@ $(SYNTH_STAGES)
	$(SYNTH_RUN) > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@test -s $@

# Cells and area by unit; unnamed gates go with the registers they feed
$(REPORT_DIR)/synth_units.tsv: $(SYNTH_NETLIST) scripts/unit_cells.py
	python3 scripts/unit_cells.py $(SYNTH_NETLIST) $(SLOW_LIBS) $(MACRO_LIBS) > $@.new && mv -f $@.new $@

# Worst setup paths at SS, func mode, ideal clocks
synth_timing: $(REPORT_DIR)/synth_timing.txt
$(REPORT_DIR)/synth_timing.txt: $(SYNTH_NETLIST) scripts/synth_timing.tcl $(SDC_FILES)
	TIMING_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' TIMING_NETLIST='$(SYNTH_NETLIST)' TIMING_TOP='$(TOP)' \
	TIMING_SDC='$(SYNTH_SDC)' TIMING_REPORT='$@' \
	sta -no_init -no_splash -exit -threads $(THREADS) scripts/synth_timing.tcl > $(LOG_DIR)/synth_timing.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/synth_timing.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Each stage runs one script of flow/ on the previous stage's database. The
# scripts read these variables from the environment, with the defaults of
# flow/settings.tcl.
LAYOUT_SDC   ?= constraints/func.sdc
SDC_DIR      ?= constraints
CORNERS      ?= slow fast
SCAN_HOOKS   ?= scan_swap scan_stitch
HANDOFF_DIR  ?= $(BUILD)/handoff
VIEW_CORNERS ?= slow fast typical

export FLOW_HOME

layout_env = RESULTS_DIR='$(BUILD)' REPORTS_DIR='$(REPORT_DIR)' NETLIST='$(SYNTH_NETLIST)' \
             SDC_FILE='$(LAYOUT_SDC)' SDC_DIR='$(SDC_DIR)' MODES='$(MODES)' \
             CORNERS='$(CORNERS)' THREADS='$(THREADS)' SCAN_HOOKS='$(SCAN_HOOKS)' \
             $(if $(OUTLINE),OUTLINE='$(OUTLINE)')

LAYOUT_SETTINGS = $(TOOL_VERSIONS) THREADS=$(THREADS) SCAN_HOOKS=$(SCAN_HOOKS) \
                  MODES=$(MODES) CORNERS=$(CORNERS) SDC=$(LAYOUT_SDC)

# Stage: output, input, script and the stage's own settings
LAYOUT_CHAIN_floorplan := $(BUILD)/2_floorplan.odb $(SYNTH_NETLIST)
LAYOUT_CHAIN_pdn       := $(BUILD)/2_pdn.odb       $(BUILD)/2_floorplan.odb
LAYOUT_CHAIN_place     := $(BUILD)/3_place.odb     $(BUILD)/2_pdn.odb
LAYOUT_CHAIN_cts       := $(BUILD)/4_cts.odb       $(BUILD)/3_place.odb
LAYOUT_CHAIN_grt       := $(BUILD)/5_1_grt.odb     $(BUILD)/4_cts.odb
LAYOUT_CHAIN_route     := $(BUILD)/5_route.odb     $(BUILD)/4_cts.odb
LAYOUT_CHAIN_finish    := $(BUILD)/6_final.odb     $(BUILD)/5_route.odb

LAYOUT_SCRIPT_grt := route
LAYOUT_ENV_grt    := ROUTE_GLOBAL_ONLY=1

LAYOUT_HOOKS_floorplan := $(wildcard flow/scan_swap.tcl) flow/outlines.tcl
LAYOUT_ENV_floorplan   := $(if $(OUTLINE),OUTLINE=$(OUTLINE))
LAYOUT_HOOKS_pdn       := flow/outlines.tcl
LAYOUT_ENV_pdn         := $(if $(OUTLINE),OUTLINE=$(OUTLINE)) \
                          $(if $(ECO),M5_PITCH=$(ECO_M5_PITCH) M6_PITCH=$(or $(ECO_M6_PITCH_$(GRADE)),$(ECO_M6_PITCH)) \
                            MACRO_M6_PITCH=$(or $(ECO_MACRO_M6_PITCH_$(GRADE)),$(ECO_MACRO_M6_PITCH)))
LAYOUT_HOOKS_place     := $(wildcard flow/scan_stitch.tcl) flow/outlines.tcl
LAYOUT_ENV_place       := $(if $(OUTLINE),OUTLINE=$(OUTLINE))

LAYOUT_STAGES := floorplan pdn place cts grt route finish
.PHONY: $(LAYOUT_STAGES)

# Wall time of each run goes to runtimes.txt.
define timed
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	$(2) > /dev/null 2>&1; status=$$?; \
	printf '%-12s %6d s  exit %d\n' '$(1)' $$(( $$(date +%s) - start )) $$status >> $(REPORT_DIR)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -25 $(LOG_DIR)/$(1).log; exit $$status; fi
endef

define layout_stage
$(1): $$(word 1,$$(LAYOUT_CHAIN_$(1)))

$$(STAMP_DIR)/$(1).sha256: $$(word 2,$$(LAYOUT_CHAIN_$(1))) flow/$$(or $$(LAYOUT_SCRIPT_$(1)),$(1)).tcl \
        flow/settings.tcl flow/corners.tcl flow/outlines.tcl $$(LAYOUT_HOOKS_$(1)) $$(SDC_FILES) tools/tools.mk FORCE
	$$(call stamp,$$^,$(1) $$(LAYOUT_ENV_$(1)) $$(LAYOUT_SETTINGS))

$$(word 1,$$(LAYOUT_CHAIN_$(1))): $$(STAMP_DIR)/$(1).sha256
	rm -f $$@
	@echo "$(1): $$(word 2,$$(LAYOUT_CHAIN_$(1))) -> $$@"
	$$(call timed,$(1),$$(layout_env) $$(LAYOUT_ENV_$(1)) \
	    IN_DB='$$(word 2,$$(LAYOUT_CHAIN_$(1)))' OUT_DB='$$@' \
	    $$(call pnr_run,flow/$$(or $$(LAYOUT_SCRIPT_$(1)),$(1)).tcl,$$(LOG_DIR)/$(1).log))
	@test -s $$@
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# DEFs and the GDS come with their stage's database.
$(BUILD)/2_pdn.def: $(BUILD)/2_pdn.odb
	@test -s $@
$(BUILD)/3_place.def: $(BUILD)/3_place.odb
	@test -s $@
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	@test -s $@

.PHONY: gds
gds: $(BUILD)/6_final.gds

# ------------------------------------------------------------------------------
# Layout checks and pictures
# ------------------------------------------------------------------------------

.PHONY: floorplan-check picture ir clock-slew ci-flow

floorplan-check: $(BUILD)/2_pdn.def $(BUILD)/3_place.def scripts/check_floorplan.py flow/settings.tcl \
        flow/outlines.tcl $(POWER_SOURCES)
	@python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_pdn.def --placed $(BUILD)/3_place.def \
	    --settings flow/settings.tcl --outline $(or $(OUTLINE),released) --power $(POWER_SOURCES) \
	    > $(REPORT_DIR)/floorplan_check.txt 2>&1; \
	    status=$$?; cat $(REPORT_DIR)/floorplan_check.txt; exit $$status

# Pictures of a DEF, the placed one by default, drawn by OpenROAD
PICTURE_DEF ?= $(BUILD)/3_place.def
PICTURES     = $(foreach view,placement grid density overview, \
                 $(REPORT_DIR)/$(basename $(notdir $(PICTURE_DEF)))_$(view).png)

picture: $(PICTURES)
$(PICTURES) &: $(PICTURE_DEF) flow/picture.tcl flow/settings.tcl
	$(call timed,picture,QT_QPA_PLATFORM=offscreen RESULTS_DIR='$(BUILD)' REPORTS_DIR='$(REPORT_DIR)' \
	    DEF_FILE='$(PICTURE_DEF)' openroad -no_init -no_splash -exit -log $(LOG_DIR)/picture.log flow/picture.tcl)
	@for file in $(PICTURES); do test -s $$file || { echo "no picture $$file"; exit 1; }; done

# The README's picture: cell area, macros, M8 and M9 straps and pins of the
# routed layout that sign-off judges
PYTHON_EXE ?= python3

.PHONY: doc-picture
doc-picture: $(BUILD)/$(FINAL_STAGE).odb flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py --def $(BUILD)/$(FINAL_STAGE).def --platform $(PLATFORM_DIR) \
	    -o doc/layout$(grade_suffix)$(eco_suffix)$(outline_suffix).png

# Static drop at the workload, fed at the bumps over the M9 straps
$(BUILD)/bumps_VDD.vsrc $(BUILD)/bumps_VSS.vsrc $(BUILD)/power_sources.toml &: \
        $(BUILD)/2_pdn.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(BUILD)/2_pdn.def \
	    --toml $(BUILD)/power_sources.toml --vsrc $(BUILD)/bumps

# The committed copy for sign-off (POWER_SOURCES); the rebuilt check holds it
# to this one.
.PHONY: power-sources
power-sources: $(BUILD)/power_sources.toml
	{ printf '%s\n' '# ==============================================================================' \
	    '# $(notdir $(POWER_SOURCES))' '# Supply bump feed points, generated by scripts/bump_sources.py' \
	    '# ==============================================================================' '' \
	    '# Generated from build/flow$(outline_suffix)/2_pdn.def by "make power-sources$(if $(OUTLINE), OUTLINE=$(OUTLINE))"; do not edit.'; \
	  cat $(BUILD)/power_sources.toml; } > $(POWER_SOURCES).new
	mv -f $(POWER_SOURCES).new $(POWER_SOURCES)

ir: $(BUILD)/3_place.odb $(BUILD)/bumps_VDD.vsrc $(BUILD)/bumps_VSS.vsrc flow/ir_estimate.tcl
	$(call timed,ir,$(layout_env) IN_DB='$(BUILD)/3_place.odb' BUMP_FILES='$(BUILD)/bumps' \
	    $(call pnr_run,flow/ir_estimate.tcl,$(LOG_DIR)/ir.log))

clock-slew: $(BUILD)/6_final.odb flow/clock_slew.tcl
	$(call timed,clock-slew,$(layout_env) IN_DB='$(BUILD)/6_final.odb' \
	    $(call pnr_run,flow/clock_slew.tcl,$(LOG_DIR)/clock-slew.log))

# Synthesis to the placed DEF, then the floorplan rules. The place stage
# fails on an open endpoint or an illegal placement, the pdn stage on a supply
# that the grid misses, and every stage on an SDC query that matches nothing.
ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan pdn place
	$(MAKE) floorplan-check

# Netlist of the placed database, for the equivalence check of CI
$(BUILD)/3_place.v: $(BUILD)/3_place.odb flow/netlist.tcl flow/settings.tcl
	rm -f $@
	$(call timed,netlist,$(layout_env) IN_DB='$(BUILD)/3_place.odb' OUT_NETLIST='$@' \
	    $(call pnr_run,flow/netlist.tcl,$(LOG_DIR)/netlist.log))
	@test -s $@

.PHONY: equiv-placed ci
equiv-placed: $(BUILD)/3_place.v
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/3_place.v EQUIV_DIR=$(BUILD)/equiv_placed

# The continuous integration run, as .ci/run calls it
ci:
	scripts/ci_steps.sh

# A clean rebuild to GDS and the ECO, the sign-off command, the project's own
# checks and the layout reports, for every grade. The run writes its figures
# to runs/signoff.csv, to be committed with it. The release run holds them to
# that file instead, under the release bars, and builds the hand-off views.
# scripts/run_levels.sh builds the grades' layouts side by side and runs the
# sign-off command on SIGNOFF_SLOTS levels at a time; each level's checks
# after sign-off run beside the other levels' sign-offs. level-signoff and
# level-release do the same three steps in turn for the level that GRADE,
# ECO and OUTLINE name.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)

.PHONY: signoff release level-signoff level-release layout-reports
.PHONY: level-layout level-check-signoff level-check-release level-post-signoff level-post-release
LEVELS := $(GRADES) $(foreach eco,$(ECOS),$(addsuffix -$(eco),$(GRADES))) $(addprefix 1067-,$(OUTLINES))

# Sign-offs and layouts that run side by side, and the cores of each
# sign-off. Two sign-offs with layouts beside them need more than the build
# machine's 48 GiB (run r21); one sign-off with one layout beside it took up
# to 25.2 GiB in use on the machine (run r25), so one of each runs at a time,
# and six cores leave room for the layout and the checks after sign-off that
# run beside them.
SIGNOFF_SLOTS ?= 1
SIGNOFF_JOBS  ?= 6
LAYOUT_SLOTS  ?= 1

signoff release:
	MAKE='$(MAKE)' ECOS='$(ECOS)' OUTLINES='$(OUTLINES)' SIGNOFF_SLOTS='$(SIGNOFF_SLOTS)' \
	    LAYOUT_SLOTS='$(LAYOUT_SLOTS)' scripts/run_levels.sh $@ $(LEVELS)

level-signoff level-release:
	$(MAKE) level-layout
	$(MAKE) level-check-$(@:level-%=%); status=$$?; \
	$(MAKE) level-post-$(@:level-%=%) || status=1; exit $$status

level-layout:
	rm -rf $(BUILD) $(SIGNOFF_OUT)
	$(MAKE) finish gds eco $(if $(RTL_PATCH),equiv) $(if $(filter lowpower,$(OUTLINE)),lowpower-proof)

level-check-signoff level-check-release:
	$(MAKE) power-sources BUILD=$(RELEASED_BUILD) ECO=
	git diff --exit-code $(POWER_SOURCES)
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) \
	    $(if $(filter level-check-release,$@),--release,--record) --out $(SIGNOFF_OUT)

# The own checks of a level built from a patched RTL hold the macros in
# shift and capture, and run the capture check on three seeds against the
# patched RTL.
ECO_CHECK_ENV = $(if $(RTL_PATCH),SCAN_SHIFT_MACROS=hold CAPTURE_STRICT_MACROS=1 \
                  CAPTURE_RTL_DIR=$(ECO_RTL_DIR) CAPTURE_SEEDS='1 2 3')

.PHONY: own-checks
own-checks:
	BUILD=$(BUILD) FINAL=$(FINAL_STAGE) HOLD_LIST=$(HOLD_CELLS) SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	    OUTLINE=$(or $(OUTLINE),released) POWER_SOURCES=$(POWER_SOURCES) $(ECO_CHECK_ENV) scripts/own_checks.sh

level-post-signoff level-post-release:
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) layout-reports PATH_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(if $(filter level-post-release,$@),$(MAKE) -j 3 views readback || status=1;) exit $$status

# Scan enable arrival, stage slack and the worst paths of each mode, one
# corner a session
LAYOUT_REPORTS = $(foreach corner,slow fast,$(REPORT_DIR)/scan_enable_$(corner).txt) \
                 $(REPORT_DIR)/stage_slack_func_slow.txt

$(REPORT_DIR)/stage_slack_func_slow.txt: $(BUILD)/$(FINAL_STAGE).odb flow/stage_slack.tcl flow/settings.tcl \
        flow/corners.tcl $(SDC_FILES)
	rm -f $@
	$(call timed,stage_slack,$(layout_env) IN_DB='$(BUILD)/$(FINAL_STAGE).odb' MODE=func CORNER=slow REPORT_FILE='$@' \
	    $(call pnr_run,flow/stage_slack.tcl,$(LOG_DIR)/stage_slack.log))
	@test -s $@

# Worst paths of each mode, one mode and corner a session: setup at slow,
# hold at fast. PATH_SPEF_DIR names a folder of sign-off's parasitics (SS.spef,
# FF.spef); left empty, the router extracts the wires itself.
PATH_CORNERS   := slow fast
path_tag_slow  := SS
path_tag_fast  := FF
PATH_SPEF_DIR  ?=
PATH_REPORTS    = $(foreach mode,$(MODES),$(foreach corner,$(PATH_CORNERS),$(REPORT_DIR)/paths_$(mode)_$(corner).txt))
LAYOUT_REPORTS += $(PATH_REPORTS)

.PHONY: path-reports
path-reports: $(PATH_REPORTS)

define path_report
$(REPORT_DIR)/paths_$(1)_$(2).txt: $(BUILD)/$(FINAL_STAGE).odb flow/path_report.tcl flow/settings.tcl flow/corners.tcl \
        $(SDC_FILES) $(if $(PATH_SPEF_DIR),$(PATH_SPEF_DIR)/$(path_tag_$(2)).spef)
	rm -f $$@
	$$(call timed,paths_$(1)_$(2),$$(layout_env) IN_DB='$(BUILD)/$(FINAL_STAGE).odb' MODE='$(1)' CORNER='$(2)' \
	    SPEF='$(if $(PATH_SPEF_DIR),$(PATH_SPEF_DIR)/$(path_tag_$(2)).spef)' REPORT_FILE='$$@' \
	    $$(call pnr_run,flow/path_report.tcl,$(LOG_DIR)/paths_$(1)_$(2).log))
	@test -s $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(PATH_CORNERS),$(eval $(call path_report,$(mode),$(corner)))))

# Hold buffers of each mode, shift included: one mode and corner a session on
# sign-off's parasitics (PATH_SPEF_DIR), at slow and fast. A buffer counts for
# a mode where the mode's worst hold path through it would miss the repair
# margin without the delay of its hold buffers. The lists of each mode, both
# corners together, go to the own hold-buffer check, which holds each mode's
# share under the limit.
HOLD_MODE_DIR   = $(REPORT_DIR)/hold_modes
HOLD_MODE_RUNS  = $(foreach mode,$(MODES),$(foreach corner,$(PATH_CORNERS),$(HOLD_MODE_DIR)/hold_$(mode)_$(corner).tsv))
LAYOUT_REPORTS += $(REPORT_DIR)/hold_modes.txt

.PHONY: hold-modes
hold-modes: $(REPORT_DIR)/hold_modes.txt

define hold_mode_run
$(HOLD_MODE_DIR)/hold_$(1)_$(2).tsv: $(BUILD)/$(FINAL_STAGE).odb $(HOLD_CELLS) flow/hold_modes.tcl \
        flow/settings.tcl flow/corners.tcl $(SDC_FILES) $(if $(PATH_SPEF_DIR),$(PATH_SPEF_DIR)/$(path_tag_$(2)).spef)
	@test -n '$(PATH_SPEF_DIR)' || { echo "hold modes: PATH_SPEF_DIR names no folder of sign-off's parasitics"; exit 1; }
	@mkdir -p $$(@D)
	rm -f $$@
	$$(call timed,hold_$(1)_$(2),$$(layout_env) IN_DB='$(BUILD)/$(FINAL_STAGE).odb' MODE='$(1)' CORNER='$(2)' \
	    SPEF='$(PATH_SPEF_DIR)/$(path_tag_$(2)).spef' HOLD_LIST='$(HOLD_CELLS)' RESULT='$$@' \
	    $$(call pnr_run,flow/hold_modes.tcl,$(LOG_DIR)/hold_$(1)_$(2).log))
	@test -s $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(PATH_CORNERS),$(eval $(call hold_mode_run,$(mode),$(corner)))))

$(REPORT_DIR)/hold_modes.txt: $(HOLD_MODE_RUNS) $(BUILD)/$(FINAL_STAGE).def scripts/check_hold_buffers.py
	rm -f $@
	@for mode in $(MODES); do \
	  cat $(foreach corner,$(PATH_CORNERS),$(HOLD_MODE_DIR)/hold_$${mode}_$(corner).tsv) \
	    | awk -F '\t' '!/^#/ && $$5 == 1 { print $$1 }' | sort -u > $(HOLD_MODE_DIR)/hold_$$mode.txt; \
	done
	python3 scripts/check_hold_buffers.py $(BUILD)/$(FINAL_STAGE).def --hold-list $(HOLD_CELLS) \
	    --mode-dir $(HOLD_MODE_DIR) --modes '$(MODES)' > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit $$status; fi

# Clock gate enables and macro clock arrivals of the final database, one
# corner a session: setup at slow, hold at fast. GATE_TIMING_DB and
# GATE_WIRES (placement, global or extracted) judge an earlier stage.
GATE_TIMING_DB ?= $(BUILD)/$(FINAL_STAGE).odb
GATE_WIRES     ?= extracted
GATE_REPORTS    = $(foreach corner,slow fast,$(REPORT_DIR)/gate_timing_$(corner).txt)

.PHONY: gate-timing
gate-timing: $(GATE_REPORTS)
$(REPORT_DIR)/gate_timing_%.txt: $(GATE_TIMING_DB) flow/gate_timing.tcl flow/settings.tcl flow/corners.tcl $(SDC_FILES)
	rm -f $@
	$(call timed,gate_timing_$*,$(layout_env) IN_DB='$(GATE_TIMING_DB)' CORNER='$*' WIRES='$(GATE_WIRES)' \
	    REPORT_FILE='$@' $(call pnr_run,flow/gate_timing.tcl,$(LOG_DIR)/gate_timing_$*.log))
	@test -s $@
LAYOUT_REPORTS += $(if $(filter lowpower,$(OUTLINE)),$(GATE_REPORTS))

# Prerequisites are expanded where the rule stands, so it follows the list.
layout-reports: $(LAYOUT_REPORTS)

# ------------------------------------------------------------------------------
# Integration tables
# ------------------------------------------------------------------------------

# Bumps, pins and clock latency of the final layout, for doc/integration.rst.
# RUN names the run in the captions: make integration-tables RUN=r10
LATENCY_CORNERS ?= slow typical fast
LATENCY_FILES    = $(foreach corner,$(LATENCY_CORNERS),$(REPORT_DIR)/clock_latency_$(corner).txt)

# One timer session for each corner, since corners loaded together mix
# their latencies.
$(REPORT_DIR)/clock_latency_%.txt: $(BUILD)/$(FINAL_STAGE).odb flow/clock_latency.tcl flow/settings.tcl \
        flow/corners.tcl $(SDC_FILES)
	rm -f $@
	$(call timed,latency_$*,$(layout_env) MODES=func CORNERS='$*' IN_DB='$(BUILD)/$(FINAL_STAGE).odb' \
	    LATENCY_FILE='$@' $(call pnr_run,flow/clock_latency.tcl,$(LOG_DIR)/latency_$*.log))
	@test -s $@

.PHONY: integration-tables
integration-tables: $(LATENCY_FILES) $(BUILD)/$(FINAL_STAGE).odb $(POWER_SOURCES) \
        scripts/integration_tables.py scripts/bump_sources.py
	python3 scripts/integration_tables.py --def $(BUILD)/$(FINAL_STAGE).def \
	    --power $(POWER_SOURCES) $(addprefix --latency ,$(LATENCY_FILES)) \
	    --run '$(RUN)' -o doc/integration_tables$(grade_suffix)$(outline_suffix).rst

# Capture of the final netlist against the RTL's next state. The own check
# runs the fixed seed; capture-sim runs each of CAPTURE_SEEDS.
CAPTURE_SEED  ?= 1
CAPTURE_SEEDS ?= 1 2 3
CAPTURE_DIR   ?= $(BUILD)/checks/capture
export CAPTURE_SEED

.PHONY: capture-sim
capture-sim: $(BUILD)/$(FINAL_STAGE).v $(BUILD)/reports/scan_chains.txt
	status=0; for seed in $(CAPTURE_SEEDS); do \
	    scripts/capture_sim --netlist $(BUILD)/$(FINAL_STAGE).v --chains $(BUILD)/reports/scan_chains.txt \
	        --seed $$seed --work $(CAPTURE_DIR)/seed$$seed || status=1; \
	done; exit $$status

# BIST status with planted faults and the TAP streams of the final netlist,
# for sections 8.3 and 8.4 of doc/integration.rst: make test-notes RUN=r12.
# The simulations write into NOTES_DIR, and the tables go to NOTES_FILE.
NOTES_DIR  ?= $(BUILD)/checks/notes
NOTES_FILE ?= doc/integration_test_tables$(grade_suffix)$(eco_suffix)$(outline_suffix).rst

.PHONY: test-notes
test-notes: $(BUILD)/$(FINAL_STAGE).v scripts/test_notes.py scripts/bist_netlist_sim.sh \
        scripts/asap7_vt_wrappers.py tests/bist_netlist_tb.v $(wildcard rtl/models/*.v)
	python3 scripts/test_notes.py --netlist $(BUILD)/$(FINAL_STAGE).v --work $(NOTES_DIR) \
	    --run '$(RUN)' -o $(NOTES_FILE)

$(REPORT_DIR)/scan_enable_%.txt: $(BUILD)/$(FINAL_STAGE).odb flow/scan_enable_report.tcl flow/settings.tcl \
        flow/corners.tcl $(SDC_FILES)
	rm -f $@
	$(call timed,scan_enable_$*,$(layout_env) IN_DB='$(BUILD)/$(FINAL_STAGE).odb' CORNER='$*' REPORT_FILE='$@' \
	    $(call pnr_run,flow/scan_enable_report.tcl,$(LOG_DIR)/scan_enable_$*.log))
	@test -s $@

# ------------------------------------------------------------------------------
# Hand-off views and ECO
# ------------------------------------------------------------------------------

.PHONY: views eco readback

# Every view comes from the database that sign-off judges, the ECO's by
# default. Each view kind has a session of its own, and each corner's model
# too, since several corners loaded at once give the fast model the slow
# clock-to-output.
VIEW_DB    ?= $(FINAL_STAGE)
VIEW_DEF    = $(BUILD)/$(VIEW_DB).def
VIEW_LIBS   = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS  = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS   = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(mode)_$(corner).sdc))
VIEW_INPUTS = $(VIEW_DEF) flow/views.tcl flow/settings.tcl flow/corners.tcl tools/tools.mk
VIEW_SDC    = $(SDC_FILES)

views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) \
       $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/scan_chains.txt

view_env = $(layout_env) VIEW_DEF='$(VIEW_DEF)' HANDOFF_DIR='$(HANDOFF_DIR)' \
           VIEW_WORK='$(BUILD)/views' VIEW_CORNERS='$(VIEW_CORNERS)'

# Parasitics and the standalone constraints come from OpenROAD, whose
# extraction and timer are sign-off's. On r07 the router's own extraction
# read 9% more capacitance, and 10 ps less setup slack at SS, and port
# budgets placed by its timer read back up to 4 ps off sign-off's slack.
openroad_run = openroad -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# The stamps are made by pattern rules only, and would be removed as
# intermediate files.
.PRECIOUS: $(STAMP_DIR)/views_model_%.sha256

$(BUILD)/$(FINAL_STAGE).def $(BUILD)/$(FINAL_STAGE).gds $(BUILD)/$(FINAL_STAGE).v: $(BUILD)/$(FINAL_STAGE).odb
	@test -s $@

$(STAMP_DIR)/views_abstract.sha256: $(VIEW_INPUTS) FORCE
	$(call stamp,$^,views abstract $(LAYOUT_SETTINGS))

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(STAMP_DIR)/views_abstract.sha256
	rm -f $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v
	$(call timed,views_abstract,$(view_env) VIEW=abstract \
	    $(call pnr_run,flow/views.tcl,$(LOG_DIR)/views_abstract.log))
	@test -s $(HANDOFF_DIR)/$(TOP).lef && test -s $(HANDOFF_DIR)/$(TOP).v

$(STAMP_DIR)/views_parasitics.sha256: $(VIEW_INPUTS) FORCE
	$(call stamp,$^,views parasitics $(VIEW_CORNERS) $(LAYOUT_SETTINGS))

$(VIEW_SPEFS) &: $(STAMP_DIR)/views_parasitics.sha256
	rm -f $(VIEW_SPEFS)
	$(call timed,views_parasitics,$(view_env) VIEW=parasitics \
	    $(call openroad_run,flow/views.tcl,$(LOG_DIR)/views_parasitics.log))
	@for file in $(VIEW_SPEFS); do test -s $$file || { echo "no parasitics $$file"; exit 1; }; done

$(STAMP_DIR)/views_model_%.sha256: $(VIEW_INPUTS) $(HANDOFF_DIR)/$(TOP)_%.spef $(VIEW_SDC) FORCE
	$(call stamp,$^,views model $* $(LAYOUT_SETTINGS))

$(HANDOFF_DIR)/$(TOP)_%.lib: $(STAMP_DIR)/views_model_%.sha256
	rm -f $@
	$(call timed,views_$*,$(view_env) VIEW=model CORNER='$*' \
	    $(call pnr_run,flow/views.tcl,$(LOG_DIR)/views_$*.log))
	@test -s $@

# The constraints of each mode and corner come from a session that loads
# that corner alone, as sign-off does, so that each port budget counts from
# the register that sign-off takes at that corner.
define view_sdc_rule
$(STAMP_DIR)/views_sdc_$(1)_$(2).sha256: $(VIEW_INPUTS) $(HANDOFF_DIR)/$(TOP)_$(2).spef $(VIEW_SDC) FORCE
	$$(call stamp,$$^,views constraints $(1) $(2) $(LAYOUT_SETTINGS))

$(HANDOFF_DIR)/$(1)_$(2).sdc: $(STAMP_DIR)/views_sdc_$(1)_$(2).sha256
	rm -f $$@
	$$(call timed,views_$(1)_$(2),$$(view_env) VIEW=constraints MODE='$(1)' CORNER='$(2)' \
	    $$(call openroad_run,flow/views.tcl,$(LOG_DIR)/views_$(1)_$(2).log))
	@test -s $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/$(TOP).gds: $(BUILD)/$(VIEW_DB).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(VIEW_DEF) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(VIEW_DEF) -o $@

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------

# Each mode and corner is timed alone from the hand-off netlist, parasitics
# and constraints with the kit's Liberty, and held to sign-off's figures of
# the same layout and constraints. The trial top places the block from its
# abstract and reads its models.
READBACK_SIGNOFF      ?= build/signoff/$(LEVEL)/report.json
READBACK_DIR          ?= $(BUILD)/readback
READBACK_TOLERANCE_PS ?= 2.0

view_tag_slow    := SS
view_tag_fast    := FF
view_tag_typical := TT

READBACK_RUNS = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(READBACK_DIR)/$(mode)_$(corner).tsv))
TRIAL_RUNS    = $(foreach corner,$(VIEW_CORNERS),$(READBACK_DIR)/trial_top_$(corner).tsv)

readback: $(READBACK_RUNS) $(TRIAL_RUNS)
	@{ printf 'mode\tcorner\tsetup_ps\tsignoff_setup_ps\tsetup_difference_ps\thold_ps\tsignoff_hold_ps\thold_difference_ps\tunconstrained\tbounded_by_path_delay\n'; \
	  cat $(READBACK_RUNS); } > $(READBACK_DIR)/readback.tsv
	@column -t $(READBACK_DIR)/readback.tsv

define readback_run
$(READBACK_DIR)/$(1)_$(2).tsv: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_$(2).spef $(HANDOFF_DIR)/$(1)_$(2).sdc \
        flow/readback.tcl $(READBACK_SIGNOFF)
	@mkdir -p $$(@D) $(LOG_DIR)
	rm -f $$@
	$$(call timed,readback_$(1)_$(2),(READBACK_TOP='$(TOP)' READBACK_MODE='$(1)' READBACK_CORNER='$(2)' \
	    READBACK_SIGNOFF_CORNER='$(view_tag_$(2))' READBACK_NETLIST='$(HANDOFF_DIR)/$(TOP).v' \
	    READBACK_LIBS='$(call corner_libs,$(view_tag_$(2))) $(MACRO_LIBS)' \
	    READBACK_SPEF='$(HANDOFF_DIR)/$(TOP)_$(2).spef' READBACK_SDC='$(HANDOFF_DIR)/$(1)_$(2).sdc' \
	    READBACK_SIGNOFF='$(READBACK_SIGNOFF)' READBACK_TOLERANCE_PS='$(READBACK_TOLERANCE_PS)' \
	    READBACK_RESULT='$$@' sta -no_init -no_splash -exit -threads $(THREADS) flow/readback.tcl \
	    > $(LOG_DIR)/readback_$(1)_$(2).log 2>&1))
	@test -s $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call readback_run,$(mode),$(corner)))))

$(READBACK_DIR)/trial_top_%.tsv: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.lib \
        flow/trial_top.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	rm -f $@
	$(call timed,trial_top_$*,TRIAL_BLOCK='$(TOP)' TRIAL_CORNER='$*' TRIAL_LEF='$(HANDOFF_DIR)/$(TOP).lef' \
	    TRIAL_NETLIST='$(HANDOFF_DIR)/$(TOP).v' TRIAL_MODEL='$(HANDOFF_DIR)/$(TOP)_$*.lib' \
	    TRIAL_KIT_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef' \
	    TRIAL_SITE=asap7sc7p5t TRIAL_DIR='$(READBACK_DIR)' TRIAL_RESULT='$@' \
	    $(call pnr_run,flow/trial_top.tcl,$(LOG_DIR)/trial_top_$*.log))
	@test -s $@

# A top that holds the block's Liberty model is timed against the budgets of
# every mode, one corner a session. A second session reads the same ports
# back on the hand-off netlist and parasitics, and fails on a missed budget
# that the model's lack of case analysis does not explain.
.PHONY: budget-top

BUDGET_CORNERS ?= slow fast
BUDGET_RUNS     = $(foreach corner,$(BUDGET_CORNERS),$(READBACK_DIR)/budget_top_$(corner).tsv)

readback: budget-top

# The model's figures are kept for reading beside the result.
.SECONDARY: $(foreach corner,$(BUDGET_CORNERS),$(READBACK_DIR)/budget_model_$(corner).tsv)

budget-top: $(BUDGET_RUNS)
	@{ head -n 1 $(firstword $(BUDGET_RUNS)); for file in $(BUDGET_RUNS); do tail -n +2 $$file; done; } \
	    > $(READBACK_DIR)/budget_top.tsv
	@cut -f 1-10 $(READBACK_DIR)/budget_top.tsv | column -t -s "$$(printf '\t')"

budget_env = BUDGET_BLOCK='$(TOP)' BUDGET_CORNER='$(1)' BUDGET_MODES='$(MODES)' \
             BUDGET_SDC_DIR='$(HANDOFF_DIR)' BUDGET_NETLIST='$(HANDOFF_DIR)/$(TOP).v' \
             BUDGET_LIBS='$(call corner_libs,$(view_tag_$(1))) $(MACRO_LIBS)' \
             BUDGET_DIR='$(READBACK_DIR)/budget_top' \
             BUDGET_MODEL_RESULT='$(READBACK_DIR)/budget_model_$(1).tsv'

$(READBACK_DIR)/budget_model_%.tsv: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.lib $(VIEW_SDCS) \
        flow/budget_top.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	rm -f $@
	$(call timed,budget_model_$*,($(call budget_env,$*) BUDGET_VIEW=model \
	    BUDGET_MODEL='$(HANDOFF_DIR)/$(TOP)_$*.lib' \
	    sta -no_init -no_splash -exit -threads $(THREADS) flow/budget_top.tcl \
	    > $(LOG_DIR)/budget_model_$*.log 2>&1))
	@test -s $@

$(READBACK_DIR)/budget_top_%.tsv: $(READBACK_DIR)/budget_model_%.tsv $(HANDOFF_DIR)/$(TOP).v \
        $(HANDOFF_DIR)/$(TOP)_%.spef $(VIEW_SDCS) flow/budget_top.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	rm -f $@ $@.failed
	$(call timed,budget_top_$*,($(call budget_env,$*) BUDGET_VIEW=netlist \
	    BUDGET_SPEF='$(HANDOFF_DIR)/$(TOP)_$*.spef' BUDGET_RESULT='$@' \
	    sta -no_init -no_splash -exit -threads $(THREADS) flow/budget_top.tcl \
	    > $(LOG_DIR)/budget_top_$*.log 2>&1))
	@test -s $@

# ECO_TCL names hand edits, ECO_SPEF sign-off's parasitics as {corner file ...}.
# The round of the compact outline and of the ECO levels, laid out anew with
# ECO 1's gating behind scan_mode, also repairs drive strength on the routed
# wires, and the low-power level's round repairs slew on them.
ECO_TCL_compact  := eco/compact_drive_slew.tcl
ECO_TCL_lowpower := eco/lowpower_slew.tcl
ECO_TCL_eco1     := eco/compact_drive_slew.tcl
LEVEL_ECO_TCL    := $(or $(ECO_TCL_$(OUTLINE)),$(ECO_TCL_$(ECO)))
ECO_TCL  ?= $(or $(LEVEL_ECO_TCL),eco/scan_control_slew.tcl)
ECO_SPEF ?=

eco: $(BUILD)/7_eco.odb

# The router's check of the final stage names the nets that the ECO routes again.
$(REPORT_DIR)/6_final_drc.rpt: $(BUILD)/6_final.odb
	@test -f $@

$(STAMP_DIR)/eco.sha256: $(BUILD)/6_final.odb $(REPORT_DIR)/6_final_drc.rpt flow/eco.tcl flow/settings.tcl flow/corners.tcl \
        flow/outlines.tcl \
        $(ECO_TCL) $(if $(LEVEL_ECO_TCL),eco/scan_control_slew.tcl) $(SDC_FILES) tools/tools.mk FORCE
	$(call stamp,$^,eco $(ECO_SPEF) $(LAYOUT_SETTINGS))

$(BUILD)/7_eco.odb: $(STAMP_DIR)/eco.sha256
	rm -f $@
	$(call timed,eco,$(layout_env) IN_DB='$(BUILD)/6_final.odb' OUT_DB='$@' \
	    ECO_TCL='$(ECO_TCL)' ECO_SPEF='$(ECO_SPEF)' \
	    $(call pnr_run,flow/eco.tcl,$(LOG_DIR)/eco.log))
	@test -s $@

# ------------------------------------------------------------------------------
# ECO levels
# ------------------------------------------------------------------------------

# The patched copy of the released RTL. Both grades' ECO levels and the
# compact outline share it. Every level with a patched RTL also takes the
# testbench with ECO 2's runs, a patched copy of the locked testbench.
ECO_BENCH_DIR   := build/eco2/tb
ECO_BENCH       := $(ECO_BENCH_DIR)/delphinium_cdr_tb.sv
ECO_BENCH_RUNS  := lock=stray_block resets=trst_release ahb=ahb_reset_write bist=bist_trst

.PHONY: eco-rtl eco-bench
eco-rtl: $(RTL_FILES) $(if $(RTL_PATCH),$(ECO_BENCH))
eco-bench: $(ECO_BENCH)

$(ECO_BENCH_DIR)/patch.sha256: tb/delphinium_cdr_tb.sv eco/eco2_tb.patch FORCE
	$(call stamp,$^,eco2 bench)

$(ECO_BENCH): $(ECO_BENCH_DIR)/patch.sha256
	rm -f $@
	cp tb/delphinium_cdr_tb.sv $@
	cd $(ECO_BENCH_DIR) && patch -p2 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco2_tb.patch

ifneq ($(RTL_PATCH),)
$(ECO_RTL_DIR)/patch.sha256: $(RELEASED_RTL_FILES) $(foreach patch,$(RTL_PATCHES),eco/$(patch)_rtl.patch) FORCE
	$(call stamp,$^,$(RTL_PATCHES) rtl)

$(RTL_FILES) &: $(ECO_RTL_DIR)/patch.sha256
	rm -f $(ECO_RTL_DIR)/*.v
	cp $(RELEASED_RTL_FILES) $(ECO_RTL_DIR)/
	$(foreach patch,$(RTL_PATCHES),(cd $(ECO_RTL_DIR) && patch -p2 --quiet --no-backup-if-mismatch \
	    < $(CURDIR)/eco/$(patch)_rtl.patch) &&) true
	touch $(RTL_FILES)
endif

# The low-power level's netlist against the shipping RTL (ECO 1 and ECO 2)
# with the low-power memory wrappers, scan_en and scan_mode free, and the
# netlist's clock gates read as register enables. The macros' gated clock
# pins differ from the shipping RTL's free-running ones by design, which the
# checker cannot equate, so the reference keeps the gated wrappers and make
# macro-access compares the macros' accesses. The proof thus shows that the logic's gates of
# specification section 14.6 change no register and no port.
ifeq ($(OUTLINE),lowpower)
LOWPOWER_PROOF_DIR := $(BUILD)/lowpower_proof
LOWPOWER_WRAPPERS  := cdr_sram_1r1w.v cdr_sram_1rw.v
LOWPOWER_REFERENCE := $(foreach file,$(RTL_FILES),$(if $(filter $(LOWPOWER_WRAPPERS),$(notdir $(file))),$(file), \
                        $(subst build/lowpower/rtl/,build/eco2/rtl/,$(file))))

.PHONY: lowpower-proof
lowpower-proof: $(LOWPOWER_PROOF_DIR)/passed

$(LOWPOWER_PROOF_DIR)/passed: EQUIV_DIR := $(LOWPOWER_PROOF_DIR)
$(LOWPOWER_PROOF_DIR)/passed: EQUIV_CONSTANTS :=
$(LOWPOWER_PROOF_DIR)/passed: EQUIV_CLOCK_GATES := as_enables

$(STAMP_DIR)/lowpower_proof.sha256: $(SYNTH_NETLIST) $(LOWPOWER_REFERENCE) $(EQUIV_JOB) tools/tools.mk \
        $(SLOW_LIBS) $(MACRO_LIBS) FORCE
	$(call stamp,$^,$(TOP) lowpower $(EQUIV_CLOCKS) $(EQUIV_SCAN_PORTS) $(TOOL_VERSIONS))

$(LOWPOWER_PROOF_DIR)/passed: $(STAMP_DIR)/lowpower_proof.sha256
	$(MAKE) eco-rtl ECO=eco1 OUTLINE=
	@mkdir -p $(EQUIV_DIR)/in $(LOG_DIR)
	rm -f $@
	$(subst $(RTL_FILES),$(LOWPOWER_REFERENCE),$(EQUIV_REFERENCE)) > $(LOG_DIR)/lowpower_proof_reference.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/lowpower_proof_reference.log; exit 1; }
	$(EQUIV_RUN) > $(LOG_DIR)/lowpower_proof.log 2>&1 || { tail -20 $(LOG_DIR)/lowpower_proof.log; exit 1; }
	cp $< $@
endif

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# A later netlist is checked by EQUIV_NETLIST=...; its stages guide the search.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES  ?= $(SYNTH_STAGES)
EQUIV_DIR     ?= $(BUILD)/equiv

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

EQUIV_STAMP = $(STAMP_DIR)/$(notdir $(EQUIV_DIR)).sha256

$(EQUIV_STAMP): $(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS) FORCE
	$(call stamp,$^,$(TOP) $(EQUIV_CLOCKS) $(EQUIV_CONSTANTS) $(EQUIV_SCAN_PORTS) $(EQUIV_WALL_S) $(TOOL_VERSIONS))

$(EQUIV_DIR)/passed: $(EQUIV_STAMP)
	@mkdir -p $(EQUIV_DIR)/in $(LOG_DIR)
	rm -f $@
	$(EQUIV_REFERENCE) > $(LOG_DIR)/equiv_reference.log 2>&1 || { tail -20 $(LOG_DIR)/equiv_reference.log; exit 1; }
	$(EQUIV_RUN) > $(LOG_DIR)/equiv.log 2>&1 || { tail -20 $(LOG_DIR)/equiv.log; exit 1; }
	cp $< $@

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# The testbench owners set these.
SIM_FILELIST   ?= tb/sim.f
SIM_TOP        ?= tb_$(TOP)
BENCH_FILELIST ?= tb/bench.f
BENCH_TOP      ?= $(TOP)_tb

# One run of the testbench: make bench TEST=underrun
TEST ?= workload

.PHONY: sim bench
sim: $(SIM_FILELIST)
	$(SIM_RUN)

bench: $(BENCH_FILELIST)
	$(BENCH_RUN) +test=$(TEST)

# ECO 2's runs of the patched testbench on ECO 1's RTL, in the simulator
# alone. Each of them must fail there, as each passes in sign-off's bench on
# the shipping RTL.
ECO2_BEFORE_DIR := build/eco2_before

.PHONY: eco2-runs-before
eco2-runs-before: $(ECO_BENCH) $(BENCH_FILELIST) $(RELEASED_RTL_FILES) eco/eco1_rtl.patch
	rm -rf $(ECO2_BEFORE_DIR)
	mkdir -p $(ECO2_BEFORE_DIR)/rtl
	cp $(RELEASED_RTL_FILES) $(ECO2_BEFORE_DIR)/rtl/
	cd $(ECO2_BEFORE_DIR)/rtl && patch -p2 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco1_rtl.patch
	sed -e 's|^rtl/cdr_|$(ECO2_BEFORE_DIR)/rtl/cdr_|' -e 's|^rtl/delphinium|$(ECO2_BEFORE_DIR)/rtl/delphinium|' \
	    -e 's|^tb/delphinium_cdr_tb.sv|$(ECO_BENCH)|' $(BENCH_FILELIST) > $(ECO2_BEFORE_DIR)/bench.f
	status=0; \
	for run in $(ECO_BENCH_RUNS); do \
	    name=$${run#*=}; \
	    $(subst $(BENCH_FILELIST),$(ECO2_BEFORE_DIR)/bench.f,$(BENCH_RUN)) +test=$$name \
	        > $(ECO2_BEFORE_DIR)/$$name.log 2>&1; \
	    if grep -q '^BENCH FAIL' $(ECO2_BEFORE_DIR)/$$name.log; then \
	        echo "$$name: fails on ECO 1's RTL, as it must"; \
	    else \
	        echo "$$name: did not fail on ECO 1's RTL"; tail -5 $(ECO2_BEFORE_DIR)/$$name.log; status=1; \
	    fi; \
	done; \
	exit $$status

# Macro accesses of the low-power RTL against the shipping RTL's, every bench
# run, and
# the same check on a mutant that drops write edges, which must fail
.PHONY: macro-access macro-access-mutant
MACRO_ACCESS_INPUTS = $(BENCH_FILELIST) tests/macro_trace.sv tests/macro_port_watch.sv scripts/macro_access_check

macro-access: $(MACRO_ACCESS_INPUTS)
	$(MAKE) eco-rtl ECO=eco1 OUTLINE=
	$(MAKE) eco-rtl ECO= OUTLINE=lowpower
	scripts/macro_access_check --out build/macro_access

macro-access-mutant: $(MACRO_ACCESS_INPUTS) tests/cases/macro_access/drop_write_edge.patch
	$(MAKE) eco-rtl ECO=eco1 OUTLINE=
	$(MAKE) eco-rtl ECO= OUTLINE=lowpower
	! scripts/macro_access_check --out build/macro_access_mutant \
	    --mutant tests/cases/macro_access/drop_write_edge.patch

# Sign-off's power of the level split by group, unit and macro pin
.PHONY: power-breakdown
power-breakdown: $(BUILD)/$(FINAL_STAGE).def scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_OUT) --def $(BUILD)/$(FINAL_STAGE).def \
	    --limits signoff/$(LEVEL).limits.toml --run '$(RUN)' -o $(REPORT_DIR)/power_breakdown.rst

# ------------------------------------------------------------------------------
# Grade descriptions
# ------------------------------------------------------------------------------

# The grade's design description differs from design.json only in the core
# period, which is that of constraints/grade_1200.sdc.
design_1200.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py --design design.json --clock core_clk --period-ns 0.8333 -o $@

# An ECO level's description names the patched RTL in build/eco2/rtl and the
# patched testbench with ECO 2's runs.
ECO_BENCH_ARGS = --bench-dir $(ECO_BENCH_DIR) $(addprefix --repair ,$(ECO_BENCH_RUNS))

design_eco1.json: design.json scripts/grade_design.py Makefile
	python3 scripts/grade_design.py --design design.json --clock core_clk --period-ns 0.9375 \
	    --rtl-dir build/eco2/rtl $(ECO_BENCH_ARGS) -o $@
design_1200_eco1.json: design.json scripts/grade_design.py Makefile
	python3 scripts/grade_design.py --design design.json --clock core_clk --period-ns 0.8333 \
	    --rtl-dir build/eco2/rtl $(ECO_BENCH_ARGS) -o $@

# The low-power level's description names the RTL with all three patches.
design_lowpower.json: design.json scripts/grade_design.py Makefile
	python3 scripts/grade_design.py --design design.json --clock core_clk --period-ns 0.9375 \
	    --rtl-dir build/lowpower/rtl $(ECO_BENCH_ARGS) -o $@

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD)
