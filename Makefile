# segfit: RTL to placement, checks and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

include flow/Makefile.flow

SIGNOFF      := signoff run signoff/segfit.toml
SIGNOFF_OUT  := build/signoff

.PHONY: all ci cases model-test bench mutants early fourstate signoff clean

all: place

# test cases from the reference model
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# sign-off groups, each in its own folder
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

early: $(SEGFIT_BUILD)/3_1_place_gp.odb
	$(SIGNOFF) --early $(SEGFIT_BUILD)/3_1_place_gp.odb --out $(SIGNOFF_OUT)/early

fourstate: $(SEGFIT_BUILD)/synth.v
	scripts/fourstate.sh $(SEGFIT_BUILD)/synth.v build/fourstate

# the test command of the repository
ci: model-test mutants ci-place early fourstate

signoff: place
	$(SIGNOFF) --out $(SIGNOFF_OUT)/segfit

clean:
	rm -rf build/*
