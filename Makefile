# Glasgow-PSB build

.DEFAULT_GOAL := help

BUILD ?= build

# tool bindings, then each area's targets
include $(sort $(wildcard tools/*.mk))
include tb/tb.mk
include tests/formal/formal.mk
include model/model.mk
include flow/flow.mk
include scripts/own.mk
include ci.mk
include signoff.mk

help:
	@echo "make test       CI checks (see README.rst)"
	@echo "make sim        testbench runs in the simulator"
	@echo "make model      protocol models (outside CI)"
	@echo "make place      synthesis to global placement, both levels"
	@echo "make signoff    both levels to GDS, the sign-off command and the own checks"

.PHONY: help
