# the tools' commands are in tools/tools.mk and each level's targets in
# flow/LEVEL/LEVEL.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS ?= 6

.PHONY: help
help:
	@echo "partition: port-synth port-floorplan port-gpl port-place port-views port-eqcheck port-early check-floorplan"
	@echo "top:       see flow/rxb_top/rxb_top.mk"

include tools/tools.mk
include flow/rxb_port/rxb_port.mk
-include flow/rxb_top/rxb_top.mk
