# Cabourg-CRF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 8
BUILD := build

.PHONY: all test bench early model signoff clean-signoff

all: test

include $(wildcard mk/*.mk)

# Check function at every landing
bench:
	signoff run signoff/crf_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/crf_top.bench
	signoff run signoff/crf_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/crf_slice.bench

# Landing checks, as CI runs them
test:
	THREADS=$(THREADS) tests/run_checks.sh
