SHELL := bash
LEVELS := link_partition sesheke_laf
PYTHON ?= python3
SIGNOFF_ONLY ?= lock,design,bench

-include flow.mk

.PHONY: lock model-test bench bench-link_partition bench-sesheke_laf cases

lock:
	signoff lock

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

bench: bench-link_partition bench-sesheke_laf

bench-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_ONLY) --out build/signoff/bench_$*
