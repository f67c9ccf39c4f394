# Fritzlar-DLBP build

.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: model vectors bench synth floorplan place signoff-ci signoff"

.PHONY: help
