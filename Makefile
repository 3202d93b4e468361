SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all FORCE

all: place

include flow/flow.mk
include flow/views.mk
include eco/flow.mk

# checks
.PHONY: ci model-check prove-table-read vectors function-signoff eco-function four-state signoff clock-report eco-views

model-check:
	python3 model/test_model.py

# induction proof of the two-cycle exception on the phase-table read
prove-table-read:
	scripts/prove_table_read.sh build/prove_table_read

vectors:
	python3 model/generate_cases.py

function-signoff:
	signoff run signoff/tributary.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# the bench of release 1.1 on the patched sources
eco-function: eco-sources
	cd $(ECO)/src && python3 model/test_model.py
	signoff run signoff/tributary_eco.toml --only lock,design,bench --out build/signoff/eco-function

four-state: $(FLOW)/1_synth/tributary.v
	python3 scripts/four_state_sim.py $<

ci: model-check prove-table-read function-signoff eco-function place four-state check-floorplan early

clock-report: $(FLOW)/5_repair/tributary.odb
	python3 scripts/clock_report.py $< --floorplan $(FLOW)/2_floorplan/tributary.odb --report $(FLOW)/5_repair/clock_report.txt

# hand-off views of the ECO's final layout
eco-views:
	$(MAKE) --no-print-directory views FINAL=$(ECO)/final VIEWS=$(ECO)/views VIEWS_WORK=$(ECO)/7_views

# the whole sign-off on the final layouts of release 1.0.1 and of the ECO of
# release 1.1, each with the project's own checks. Release 1.0.1's sign-off
# starts once its final layout exists and runs beside the ECO's build, whose
# sign-off follows; both go on when the other fails (make -k), and the target
# fails if either does. With RECORD=1 each run writes its own rows of
# runs/signoff.csv at its end; the ECO's run starts an ECO build (over an hour)
# after the other, and the last step checks that the file holds each run's
# figures as the run printed them.
.PHONY: signoff-release signoff-eco
signoff: final
	$(MAKE) --no-print-directory -j2 -k signoff-release signoff-eco
	if [ "$(RECORD)" = 1 ]; then python3 scripts/check_record.py runs/signoff.csv \
		tributary=build/signoff/steps/signoff.log tributary-eco=build/signoff/eco-steps/signoff.log; fi

signoff-release: final
	RECORD=$(RECORD) scripts/run_signoff.sh $(FLOW) build/signoff/steps

signoff-eco: eco-final
	RECORD=$(RECORD) eco/run_signoff.sh $(FLOW) $(ECO) build/signoff/eco-steps
