# Ragwort-DIS build and checks
SIGNOFF_CONFIG := signoff/ragwort_dis.toml
OUT := build/signoff

.PHONY: all test bench model ci early checks clean

all: test

# README's test command: lock, design, bench and mutants
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/test

# quick bench runs outside the sign-off command
bench:
	tb/run.sh

# protocol models, outside CI
model:
	$(MAKE) -C model

include flow/flow.mk
include scripts/checks.mk
include flow/release.mk
include flow/views.mk
include scripts/base_layers.mk

# constraints and taps of the placed database
early: $(FLOW_BUILD)/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(OUT)/early

checks: check-floorplan check-512x64 check-spares check-power-sources check-flow-cases xcheck check-xcheck-cases

ci: test place early checks scan-sim check-scan-cases

clean:
	rm -rf build/*
