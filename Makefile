# ==============================================================================
# Makefile
# Delphinium-CDR build: synthesis, layout stages, equivalence
# ==============================================================================

TOP     ?= delphinium_cdr
THREADS ?= 8

BUILD      ?= build/flow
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
RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(sort $(wildcard constraints/*.sdc)) $(SIGNOFF_SDC_DIR)/sdc.tcl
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
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(filter-out FORCE,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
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
             CORNERS='$(CORNERS)' THREADS='$(THREADS)' SCAN_HOOKS='$(SCAN_HOOKS)'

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

LAYOUT_HOOKS_floorplan := $(wildcard flow/scan_swap.tcl)
LAYOUT_HOOKS_place     := $(wildcard flow/scan_stitch.tcl)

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
        flow/settings.tcl flow/corners.tcl $$(LAYOUT_HOOKS_$(1)) $$(SDC_FILES) tools/tools.mk FORCE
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

floorplan-check: $(BUILD)/2_pdn.def $(BUILD)/3_place.def scripts/check_floorplan.py flow/settings.tcl
	@python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_pdn.def --placed $(BUILD)/3_place.def \
	    --settings flow/settings.tcl > $(REPORT_DIR)/floorplan_check.txt 2>&1; \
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

# The README's picture, drawn from the final layout
.PHONY: doc-picture
doc-picture:
	$(MAKE) picture PICTURE_DEF=$(BUILD)/6_final.def
	cp $(REPORT_DIR)/6_final_overview.png doc/layout.png

# Static drop at the workload, fed at the bumps over the M9 straps
$(BUILD)/bumps_VDD.vsrc $(BUILD)/bumps_VSS.vsrc $(BUILD)/power_sources.toml &: \
        $(BUILD)/2_pdn.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(BUILD)/2_pdn.def \
	    --toml $(BUILD)/power_sources.toml --vsrc $(BUILD)/bumps

# The committed copy for sign-off; the rebuilt check holds it to this one.
.PHONY: power-sources
power-sources: $(BUILD)/power_sources.toml
	{ printf '%s\n' '# ==============================================================================' \
	    '# delphinium_cdr.power.toml' '# Supply bump feed points, generated by scripts/bump_sources.py' \
	    '# ==============================================================================' '' \
	    '# Generated from build/flow/2_pdn.def by "make power-sources"; do not edit.'; \
	  cat $(BUILD)/power_sources.toml; } > signoff/delphinium_cdr.power.toml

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

# A clean rebuild to GDS, the sign-off command, then the project's own checks.
# The run writes its figures to runs/signoff.csv, to be committed with it.
.PHONY: signoff
signoff:
	rm -rf $(BUILD)
	$(MAKE) finish gds eco
	$(MAKE) power-sources
	git diff --exit-code signoff/delphinium_cdr.power.toml
	signoff run signoff/delphinium_cdr.toml -D build=$(BUILD) -j $(THREADS) --record \
	    --out build/signoff/delphinium_cdr; status=$$?; \
	BUILD=$(BUILD) SIGNOFF_REPORT=build/signoff/delphinium_cdr/report.json \
	    scripts/own_checks.sh || status=1; exit $$status

# ------------------------------------------------------------------------------
# Hand-off views and ECO
# ------------------------------------------------------------------------------

.PHONY: views eco

# One session for each corner, since several corners loaded at once give
# the fast view the slow clock-to-output.
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
views: $(VIEW_LIBS) $(BUILD)/6_final.gds
	python3 scripts/scan_chains.py $(BUILD)/6_final.def -o $(HANDOFF_DIR)/scan_chains.txt
	cp $(BUILD)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds

$(STAMP_DIR)/views_%.sha256: $(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl flow/corners.tcl \
        $(SDC_FILES) tools/tools.mk FORCE
	$(call stamp,$^,views $* $(LAYOUT_SETTINGS))

$(HANDOFF_DIR)/$(TOP)_%.lib: $(STAMP_DIR)/views_%.sha256
	rm -f $@
	$(call timed,views_$*,$(layout_env) IN_DB='$(BUILD)/6_final.odb' CORNER='$*' HANDOFF_DIR='$(HANDOFF_DIR)' \
	    $(call pnr_run,flow/views.tcl,$(LOG_DIR)/views_$*.log))
	@test -s $@

# ECO_TCL names hand edits, ECO_SPEF sign-off's parasitics as {corner file ...}.
ECO_TCL  ?= eco/scan_control_slew.tcl
ECO_SPEF ?=

eco: $(BUILD)/7_eco.odb

$(STAMP_DIR)/eco.sha256: $(BUILD)/6_final.odb flow/eco.tcl flow/settings.tcl flow/corners.tcl \
        $(ECO_TCL) $(SDC_FILES) tools/tools.mk FORCE
	$(call stamp,$^,eco $(ECO_SPEF) $(LAYOUT_SETTINGS))

$(BUILD)/7_eco.odb: $(STAMP_DIR)/eco.sha256
	rm -f $@
	$(call timed,eco,$(layout_env) IN_DB='$(BUILD)/6_final.odb' OUT_DB='$@' \
	    ECO_TCL='$(ECO_TCL)' ECO_SPEF='$(ECO_SPEF)' \
	    $(call pnr_run,flow/eco.tcl,$(LOG_DIR)/eco.log))
	@test -s $@

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# A later netlist is checked by EQUIV_NETLIST=...; its stages guide the search.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES  ?= $(SYNTH_STAGES)
EQUIV_DIR     ?= $(BUILD)/equiv

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

$(STAMP_DIR)/equiv.sha256: $(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS) FORCE
	$(call stamp,$^,$(TOP) $(EQUIV_CLOCKS) $(EQUIV_CONSTANTS) $(EQUIV_SCAN_PORTS) $(EQUIV_WALL_S) $(TOOL_VERSIONS))

$(EQUIV_DIR)/passed: $(STAMP_DIR)/equiv.sha256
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

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD)
