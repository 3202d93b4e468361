SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all FORCE

all: place

include flow/flow.mk

# checks
.PHONY: ci model-check vectors function-signoff four-state

model-check:
	python3 model/test_model.py

vectors:
	python3 model/generate_cases.py

function-signoff:
	signoff run signoff/tributary.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

four-state: $(FLOW)/1_synth/tributary.v
	python3 scripts/four_state_sim.py $<

ci: model-check function-signoff place four-state check-floorplan early
