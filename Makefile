.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: ci model vectors vectors-check bench synth equiv-lane equiv-top equiv-lane-placed place check-floorplan flat-timing early-lane early-top xcheck scan-sim-lane scan-sim-top pictures"

.PHONY: help
