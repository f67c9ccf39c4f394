.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: ci model vectors vectors-check bench unit synth equiv-lane equiv-top equiv-lane-placed place check-floorplan flat-timing early-lane early-top xcheck scan-sim-lane scan-sim-top pictures groute-lane route-lane route-fix-lane final-lane gds-lane lane-final-views groute-top route-top hier-timing handoff"

.PHONY: help
