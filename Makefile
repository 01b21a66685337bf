SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LEVELS := rhc_lane rhc_coarse kalausi_rhc
SIGNOFF ?= signoff

# STAGES
-include mk/partitions.mk
-include mk/top.mk

.PHONY: ci bench early signoff handoff clean

# CI
ci:
	$(SIGNOFF) run signoff/kalausi_rhc.toml --only lock,design,bench

bench:
	$(SIGNOFF) run signoff/kalausi_rhc.toml --only design,bench

clean:
	rm -rf build/*
