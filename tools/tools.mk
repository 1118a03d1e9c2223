# tool bindings for the project's make targets

SYNTH      ?= gatesyn
PNR        ?= laypnr
SIM        ?= poppy
EQUIV      ?= eqcheck
VERILATOR  ?= verilator

PNR_THREADS ?= 8

# run a layout stage script: $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(PNR) -no_splash -exit -threads $(PNR_THREADS) -log $(2) $(1)

# open tool for pictures and flat timing reads
OPENROAD   ?= openroad
