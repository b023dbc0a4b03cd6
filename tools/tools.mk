# ==============================================================================
# tools.mk
# Tool commands and options for the build
# ==============================================================================

# ------------------------------------------------------------------------------
# Executables
# ------------------------------------------------------------------------------

SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1) \
                $(shell $(PNR_TOOL) --version 2>/dev/null | head -1) \
                $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_EFFORT   ?= medium
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*

# The script takes its inputs from the environment.
SYNTH_RUN = SYNTH_TOP='$(TOP)' \
            SYNTH_SOURCES='$(RTL_FILES)' \
            SYNTH_SDC='$(SYNTH_SDC)' \
            SYNTH_NETLIST='$(SYNTH_NETLIST)' \
            SYNTH_STAGES='$(SYNTH_STAGES)' \
            SYNTH_REPORTS='$(REPORT_DIR)' \
            SYNTH_STDCELL_LIBS='$(SLOW_LIBS)' \
            SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
            SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
            SYNTH_EFFORT='$(SYNTH_EFFORT)' \
            SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
            THREADS='$(THREADS)' \
            $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# Each layout stage is one script of flow/, read with OpenROAD's command line:
# $(call pnr_run,SCRIPT,LOG)
# flow/settings.tcl sources TOOL_SETTINGS, which hold the router's own commands.
pnr_run = TOOL_SETTINGS='$(CURDIR)/tools/router_settings.tcl' \
          $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_SEED    ?= 1
SIM_OPTIONS ?=
SIM_RUN      = $(SIM_TOOL) sim $(SIM_OPTIONS) -f $(SIM_FILELIST) --top $(SIM_TOP) --seed $(SIM_SEED)
BENCH_RUN    = $(SIM_TOOL) sim $(SIM_OPTIONS) -f $(BENCH_FILELIST) --top $(BENCH_TOP) --seed $(SIM_SEED)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_WALL_S     ?= 3600
EQUIV_CLOCKS     ?= core_clk ahb_hclk jtag_tck
EQUIV_CONSTANTS  ?= scan_en=0
EQUIV_SCAN_PORTS ?= scan_out

# as_enables lets a clock gate of the netlist stand for a register enable of
# the reference; empty compares clock gates as cells.
EQUIV_CLOCK_GATES ?=

# Reference: the RTL as word-level cells, without the scan outputs.
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(TOP) \
                  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
                  $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) \
                  --threads $(THREADS) \
                  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)

EQUIV_JOB = tools/eqcheck_job.py
EQUIV_RUN = EQUIV_DIR='$(EQUIV_DIR)' \
            EQUIV_TOP='$(TOP)' \
            EQUIV_NETLIST='$(EQUIV_NETLIST)' \
            EQUIV_STAGES='$(EQUIV_STAGES)' \
            EQUIV_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
            EQUIV_CLOCKS='$(EQUIV_CLOCKS)' \
            EQUIV_CONSTANTS='$(EQUIV_CONSTANTS)' \
            EQUIV_SCAN_PORTS='$(EQUIV_SCAN_PORTS)' \
            EQUIV_CLOCK_GATES='$(EQUIV_CLOCK_GATES)' \
            EQUIV_WALL_S='$(EQUIV_WALL_S)' \
            THREADS='$(THREADS)' \
            EQUIV_TOOL='$(EQUIV_TOOL)' \
            python3 $(EQUIV_JOB)

# ------------------------------------------------------------------------------
# Own netlist checks
# ------------------------------------------------------------------------------

# Four-state runs after reset, and BIST through the TAP on a netlist.
SIM_FOURSTATE       ?= $(SIM_TOOL) sim --seed 1 --threads 4 --build-threads 4
SIM_NETLIST         ?= $(SIM_TOOL) sim --seed 1 --threads 4 --build-threads 4
SIM_NETLIST_STEPS   ?= 1
SCAN_SIM_VERILATE   ?= $(SIM_TOOL) verilate
export SIM_FOURSTATE SIM_NETLIST SIM_NETLIST_STEPS SCAN_SIM_VERILATE

# The netlist BIST runs in each build that SIM_NETLIST_BUILDS names: fourstate
# with SIM_NETLIST, twostate with a verilate build from a random start.
SIM_NETLIST_TWOSTATE      ?= $(SIM_TOOL) verilate --binary --timing -j 4 \
                             --x-assign unique --x-initial unique \
                             -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
SIM_NETLIST_TWOSTATE_ARGS ?= +verilator+rand+reset+2 +verilator+seed+1
SIM_NETLIST_BUILDS        ?= fourstate twostate
export SIM_NETLIST_TWOSTATE SIM_NETLIST_TWOSTATE_ARGS SIM_NETLIST_BUILDS

# Macro access traces of the ECO 1 and low-power RTL, one seed for both
MACRO_ACCESS_SIM ?= $(SIM_TOOL) sim --seed $(SIM_SEED) --threads 4 --build-threads 4
export MACRO_ACCESS_SIM

# ------------------------------------------------------------------------------
# Scan capture simulation
# ------------------------------------------------------------------------------

# The register file model reports a read and a write of one word at one edge
# as an error. Shifting random states can do that, so these runs go on past
# it; scripts/capture_sim allows that message alone and masks what it fed.
CAPTURE_NETLIST       ?= $(SIM_NETLIST) --error-exit 0
CAPTURE_REFERENCE     ?= $(SIM_FOURSTATE) --error-exit 0
CAPTURE_TWOSTATE_ARGS ?= $(SIM_NETLIST_TWOSTATE_ARGS) +verilator+error+limit+1000000
export CAPTURE_NETLIST CAPTURE_REFERENCE CAPTURE_TWOSTATE_ARGS
