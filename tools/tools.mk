THREADS ?= 8

# SYNTHESIS

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIZE = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# The cones of a functional ECO, mapped onto the spare kinds alone. The
# argument is the folder that holds cone.v.
MAP_CONES = SYNTH_THREADS=$(THREADS) gatesyn tools/eco_synth.tcl

# PLACE AND ROUTE

# The layout scripts are OpenROAD Tcl. A script that stops on an error ends
# the run with status 1. The hooks file holds procs that use laypnr's own
# commands, and the scripts call them only where they are defined.
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_HOOKS := tools/pnr_hooks.tcl
PNR = THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) laypnr -threads $(THREADS) -no_splash -exit

# FLAT TIMING

# Joint inputs stay off in the flat run, as in the sign-off timer. With the
# tile index strapped, laypnr counts inputs that hold one constant as
# switching together, which added up to 129 ps to false carry paths.
FLAT_TIMER = FLAT_TIMER_SETUP='set_joint_inputs 0' laypnr -threads $(THREADS) -no_splash -exit

# SIMULATION AND EQUIVALENCE

SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIMULATE = poppy sim

# Benches and netlists in four states from X, without the cell models'
# delays. $(1) is the file list and $(2) the bench.
SIMULATE_FILES = $(SIMULATE) -nospecify --timescale 1ns/1ps --threads 1 --build-threads 3 --top $(2) -f $(1)

EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIVALENCE = eqcheck --config

# Two versions of a level's RTL: each one's netlist against both RTLs,
# with every clock gate read as the enable of its registers. The top is
# taken on both clocks with scan_en at 0 and the tiles compared at their
# pins.
PROVE_RTL_EQUIVALENCE_TILE = THREADS=$(THREADS) tools/equiv_rtl.sh --clock clk --gates-as-enables
PROVE_RTL_EQUIVALENCE_TOP = THREADS=$(THREADS) tools/equiv_rtl.sh --clock clk --clock reg_clk --blackbox dds_tile \
  --constant scan_en=0 --gates-as-enables

TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION)

# The equivalence job: reference, scan-free netlist copy and job file.
PROVE_EQUIVALENCE = THREADS=$(THREADS) tools/equiv.sh
# Against the tile RTL of a release with fewer clock gates, from the
# tile's minimum reset of 12 cycles.
PROVE_EQUIVALENCE_RELEASE = THREADS=$(THREADS) tools/equiv.sh --gates-as-enables --reset rst_n=0 --reset-cycles 12

# The top's job, on both clocks, with the tiles compared at their pins.
PROVE_EQUIVALENCE_TOP = $(PROVE_EQUIVALENCE) --clock clk --clock reg_clk --blackbox dds_tile
