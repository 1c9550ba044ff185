# Tullow-EXC build. Every result lands under build/, which may be a link.

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
BUILD := build

.PHONY: all help
all: help

help:
	@echo "make model      reference model figures and coefficient tables"
	@echo "make vectors    bench vectors from tests/cases"
	@echo "make bench      signoff bench on both levels"
	@echo "make synth      synthesis of both levels"
	@echo "make place      both levels through placement"
	@echo "make flat-timing  flat timing of the top and four channels, every mode"
	@echo "make check-layout final layout of both levels against the plan"
	@echo "make check-ir   IR drop of both levels against their shares"
	@echo "make check-antenna  antenna ratios on both levels' GDS, a diode counted only from the metal that joins it"
	@echo "make check-timing-bars  setup and hold of both levels against release 1.2's recorded figures"
	@echo "make check-upf  every name in the UPF against the top's final netlist and layout"
	@echo "make clock-report  insertion delays of the channel and arrivals at the top"
	@echo "make gate-candidates  clock gate candidate groups of both levels at both cell Liberty revisions"
	@echo "make gate-report  every clock gate of a gated build at both revisions"
	@echo "make handoff    hand-off views of both levels from a make signoff run"
	@echo "make power-tables POWER_LABEL=...  power by kind and unit of both levels from a make signoff run"
	@echo "make power-standby  the top's own power in standby from a window of the standby bench"
	@echo "make signoff    both levels to GDS, the signoff command and the project's own checks"
	@echo "make ci         what CI runs"

include mk/model.mk mk/bench.mk mk/flow.mk mk/unit.mk mk/ci.mk
include $(filter-out mk/model.mk mk/bench.mk mk/flow.mk mk/unit.mk mk/ci.mk,$(wildcard mk/*.mk))
