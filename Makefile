# Guillemot-CTI build. Results go to build/, which may be a link to a cache.

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Stage inputs are compared by content, so a fresh checkout reuses results
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.tmp
	@cmp -s $@.tmp $@ || mv $@.tmp $@
	@rm -f $@.tmp
endef

.PHONY: FORCE help

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include tb/bench.mk
include model/model.mk

# SIGN-OFF
SIGNOFF ?= signoff

.PHONY: lock signoff-function early ci-test signoff

lock:
	$(SIGNOFF) lock

signoff-function:
	$(SIGNOFF) run signoff/guillemot_cti.toml --only lock,design,bench,mutants

early: early-partition early-top

# The test command of CI
ci-test: signoff-function place-partition equivalence-partition early check-floorplan

# Every level from a clean checkout, then the whole sign-off of each
signoff: place-partition place-top
	$(SIGNOFF) run signoff/link_partition.toml
	$(SIGNOFF) run signoff/guillemot_cti.toml

help:
	@echo "make bench | model | synth-partition | place-partition | synth-top | place-top | early | check-floorplan | ci-test"
