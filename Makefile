SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all FORCE

all: place

include flow/flow.mk
include flow/views.mk

# checks
.PHONY: ci model-check prove-table-read vectors function-signoff four-state check-reset-order signoff clock-report

model-check:
	python3 model/test_model.py

# induction proof of the two-cycle exception on the phase-table read
prove-table-read:
	scripts/prove_table_read.sh build/prove_table_read

vectors:
	python3 model/generate_cases.py

function-signoff:
	signoff run signoff/tributary.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

four-state: $(FLOW)/1_synth/tributary.v
	python3 scripts/four_state_sim.py $<

# SRAM port-0 and AXI answer registers against the core reset's leaves
check-reset-order: $(FLOW)/1_synth/tributary.v $(SRAM_LIB)
	python3 scripts/check_reset_order.py $< --liberty $(SLOW_LIB) $(SRAM_LIB)

ci: model-check prove-table-read function-signoff check-reset-order place four-state check-floorplan early

clock-report: $(FLOW)/5_repair/tributary.odb
	python3 scripts/clock_report.py $< --floorplan $(FLOW)/2_floorplan/tributary.odb --report $(FLOW)/5_repair/clock_report.txt

# the whole sign-off on the final layout, with the project's own checks. With
# RECORD=1 the run writes its rows of runs/signoff.csv at its end, and the last
# step checks that the file holds its figures as the run printed them
signoff: final
	RECORD=$(RECORD) scripts/run_signoff.sh $(FLOW) build/signoff/steps
	if [ "$(RECORD)" = 1 ]; then python3 scripts/check_record.py runs/signoff.csv \
		tributary=build/signoff/steps/signoff.log; fi
