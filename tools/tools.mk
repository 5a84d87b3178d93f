# ============================================================================
# tools.mk : tool commands of the Makefile
# ============================================================================
# The Makefile names steps; this file names the programs that run them.

# Synthesis: a Tcl script, words as NAME=VALUE. The run record makes a
# constraint that fails to apply end the run with a non-zero code.
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# Line of the synthesis log with the cell count and the estimated slack
SYNTH_SUMMARY = FLOW-040

# Place and route: one Tcl stage a session; the stage's settings come by
# environment (see flow/common.tcl).
PNR_RUN          = laypnr -exit
PNR_TOOL_OPTIONS = tools/laypnr_options.tcl

# Sign-off
SIGNOFF = signoff

# Python for the model tests
PYTHON = python3

# Four-state simulation of the own reset check
FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps --threads 2 -f

# Simulation of an own unit test, up to its argument file
UNIT_SIM = poppy sim --timescale 1ns/1ps --threads 1 -f

# Equivalence: golden (RTL folder or netlist), netlist, work folder. An RTL
# golden needs the stages that synthesis wrote as hints.
EQUIVALENCE_RUN   = tools/eqcheck/run.sh
EQUIVALENCE_HINTS = --stages $(SYNTH_DIR)/stages

# Equivalence of one module with a changed copy of it
MUTANT_PROOF = tools/eqcheck/mutant_proof.sh --threads 2 --budget 600

# Programs of this layer, which CI finds installed before it starts
TOOL_PROGRAMS = gatesyn laypnr poppy eqcheck

# Notes of the router's own on the hand-off timing views
HANDOFF_VIEW_HOOK = tools/handoff_views.tcl
