# Tool commands for the flow

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS := 8

# Synthesis
SYNTHESIS := gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# Layout stages
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | tail -1)

# Router settings that OpenROAD lacks, sourced by each stage from the scan chains on
export LAYOUT_HOOKS := tools/layout_hooks.tcl
