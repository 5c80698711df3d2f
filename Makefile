# Kirkcaldy-VPF: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all lint bench model ci ci-signoff check-cases early signoff signoff-runs handoff clean

all: bench

include flow/flow.mk
include flow/checks.mk
include flow/sim.mk

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/vpf_top.json"))["files"]))')
MODEL_FILES := $(wildcard models/*.sv)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY $(MODEL_FILES) $(RTL_FILES) --top-module vpf_top

bench:
	signoff run signoff/vpf_top.toml --only lock,design,bench --out build/signoff/vpf_top.bench

model:
	$(MAKE) -C model model

# what CI runs, as the README states
ci: ci-signoff ci-place early check-cases

ci-signoff:
	signoff run signoff/vpf_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/vpf_top.ci
	signoff run signoff/vpf_bank.toml --only lock,design,bench,coverage --out build/signoff/vpf_bank.ci

early: ci-place top-synth
	signoff run signoff/vpf_bank.toml --early $(call flow_results,vpf_bank)/3_3_place_gp.odb --out build/signoff/vpf_bank.early
	signoff run signoff/vpf_top.toml --early $(call flow_results,vpf_top)/1_2_yosys.v --out build/signoff/vpf_top.early

# the project's checks on their bad inputs, each of which must fail as its case expects
check-cases: handoff-case budget-cases liberty-case check-drc-attribution-cases

# every level from a clean checkout to GDS, the full sign-off of each, then the project's own scripts; it takes
# hours and runs outside CI
signoff:
	$(MAKE) bank-views
	$(MAKE) top-final
	$(MAKE) signoff-runs
	status=0; \
	$(MAKE) -k bench-latency checks four-state FOUR_STATE_TOP=$(SIGNOFF_OUT)/vpf_top/layout/final.v \
	  FOUR_STATE_BANK=$(SIGNOFF_OUT)/vpf_bank/layout/final.v || status=1; \
	$(MAKE) scan-shift SCAN_LEVEL=vpf_bank SCAN_BANK_ODB=$(call flow_results,vpf_bank)/6_final.odb || status=1; \
	$(MAKE) scan-shift SCAN_LEVEL=vpf_top SCAN_ODB=$(call flow_results,vpf_top)/6_final.odb \
	  SCAN_BANK_ODB=$(call flow_results,vpf_bank)/6_final.odb || status=1; \
	exit $$status

# the bank's run must end before the top's, whose levels check reads it
signoff-runs:
	signoff run signoff/vpf_bank.toml --out build/signoff/vpf_bank
	signoff run signoff/vpf_top.toml --out build/signoff/vpf_top

# the views of both levels from the final databases of the release run (FLOW_VARIANT), under build/handoff
handoff: bank-handoff top-handoff

clean:
	rm -rf build/*
