# Kirkcaldy-VPF: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all lint bench model ci ci-signoff early signoff clean

all: bench

include flow/flow.mk

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/vpf_top.json"))["files"]))')
MODEL_FILES := $(wildcard models/*.sv)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM $(MODEL_FILES) $(RTL_FILES) --top-module vpf_top

bench:
	signoff run signoff/vpf_top.toml --only lock,design,bench --out build/signoff/vpf_top.bench

model:
	$(MAKE) -C model model

# what CI runs, as the README states
ci: ci-signoff ci-place early

ci-signoff:
	signoff run signoff/vpf_top.toml --only lock,design,bench,mutants --out build/signoff/vpf_top.ci
	signoff run signoff/vpf_bank.toml --only lock,design,bench --out build/signoff/vpf_bank.ci

early: ci-place top-synth
	signoff run signoff/vpf_bank.toml --early $(call flow_results,vpf_bank)/3_3_place_gp.odb --out build/signoff/vpf_bank.early
	signoff run signoff/vpf_top.toml --early $(call flow_results,vpf_top)/1_2_yosys.v --out build/signoff/vpf_top.early

clean:
	rm -rf build/*
