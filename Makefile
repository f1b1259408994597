SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP      := gotland_lb
CONFIG   := signoff/$(TOP).toml
SIGNOFF  := signoff
BUILD    := build

export TMPDIR := /tmp

.PHONY: help model bench ci-bench early check-floorplan ci signoff

help:
	@echo "make model | bench | synth | floorplan | place | early | check-floorplan | ci | signoff"

# MODELS
model:
	$(MAKE) -C model

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-bench

include flow/flow.mk

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	$(FLOOR_CHECK)

ci: ci-bench early check-floorplan
