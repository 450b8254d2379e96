# Pigfish-VTU

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk

.PHONY: help
help:
	@echo "targets: test bench model synth floorplan place cts route final early check-floorplan signoff"
