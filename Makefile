# Cabourg-CRF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 8
BUILD := build

.PHONY: all test bench early model signoff clean-signoff

# A stage that fails leaves no checkpoint that make could take for built
.DELETE_ON_ERROR:

all: test

include $(wildcard mk/*.mk)

# Check function at every landing
bench:
	signoff run signoff/crf_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/crf_top.bench
	signoff run signoff/crf_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/crf_slice.bench

# Landing checks, as CI runs them
test:
	THREADS=$(THREADS) tests/run_checks.sh

# Sign-off of both levels from their final databases, then the project's own checks
# The slice runs first, because the top's check of its levels reads the slice's run. Every step runs even when an earlier one
# fails, and the target fails if any did. RECORD=1 writes both runs' figures to runs/signoff.csv.
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)),--record)
signoff: slice-final slice-views top-final
	status=0; \
	signoff run signoff/crf_slice.toml -j $(THREADS) $(SIGNOFF_RECORD) || status=1; \
	signoff run signoff/crf_top.toml -j $(THREADS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks-slice checks-top || status=1; \
	exit $$status
