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

# a stage is redone when the content of its sources changes, not their
# dates: it depends on a signature file that is rewritten only when the
# checksum of those sources differs, so a checkout or a touch redoes nothing
# $(call content,NAME,FILES)
content = $(shell mkdir -p $(BUILD)/content && f=$(BUILD)/content/$(1).md5 && sum=$$(md5sum $(sort $(2)) | md5sum) && { [ -f $$f ] && [ "$$(cat $$f)" = "$$sum" ] || echo "$$sum" > $$f; } && echo $$f)

include tools/tools.mk
include flow/rxb_port/rxb_port.mk
-include flow/rxb_top/rxb_top.mk
