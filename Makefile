# Erquy-DPE build: bench, models, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := ci

BUILD ?= build
SIGNOFF_CONFIG := signoff/erquy_dpe.toml
export TMPDIR := /tmp
SIGNOFF_CORES ?= 8

# The views' folder is named here, since the sign-off rules, read before mk/views.mk, use it in prerequisites.
VIEWS_DIR ?= $(BUILD)/views
include $(sort $(wildcard mk/*.mk))

# SIGNOFF
.PHONY: signoff-function signoff-early ci

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

signoff-early: repair
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/repair.odb

# CI
# The function checks, coverage among them since RTL freeze, those of the ECO's configuration on its patched copy,
# and the flow up to placement run side by side; the flow's own stages stay in sequence.
ci:
	$(MAKE) -j 4 model-test signoff-function eco1-function check-x check-floorplan signoff-early
