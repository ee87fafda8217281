# Random-access detector prototype build

SHELL       := /bin/bash
PYTHON      ?= /usr/bin/python3
BUILD       ?= build
TOP         := prach_top

.PHONY: all test ci release release-record model help
all: test

-include mk/*.mk

# slot-ring protocol models, outside CI
model: model-murphi model-murphi-liveness

# CI entry point
test ci:
	$(PYTHON) flow/stages.py ci

# full-size runs, outside CI
release:
	$(PYTHON) flow/stages.py release

# the record of the last make release, from build/stages/release.out and the files its stages wrote
release-record:
	$(PYTHON) flow/release_record.py --stages-output build/stages/release.out --build build \
	  --out build/stages/release.md --picture build/stages/release-placement.png

help:
	@echo "make test      lint, model tests, short simulations, synthesis and packing (CI)"
	@echo "make release   every full-size run: statistics, Murphi, full slot, place and route seeds"
