VIEWS := build/views
VIEWS_WORK := $(FLOW)/7_views
FINAL := $(FLOW)/6_final
TYP_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
RCX_NOMINAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

LIBERTY_ss := $(SLOW_LIB)
LIBERTY_tt := $(TYP_LIB)
LIBERTY_ff := $(FAST_LIB)
RCX_ss := $(RCX_SLOW)
RCX_tt := $(RCX_NOMINAL)
RCX_ff := $(RCX_FAST)

VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/tributary.gds $(VIEWS)/tributary.lef $(VIEWS)/tributary.v $(VIEWS)/tributary_supplies.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tributary_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/tributary_$(mode).sdc) $(VIEWS)/pins.rst
views_timed = /usr/bin/time -a -o $(VIEWS_WORK)/time.txt -f "$(1) %e s"

.PHONY: views

views: $(VIEW_FILES)

# layout and netlists
$(VIEWS)/tributary.gds $(VIEWS)/tributary.v $(VIEWS)/tributary_supplies.v: $(VIEWS)/%: $(FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# the abstract leaves the pll keep-out open and each pin reachable, and its check
# holds every shape of the database under an obstruction or pin of its layer
$(VIEWS)/tributary.lef: $(FINAL)/tributary.odb flow/abstract.py scripts/check_abstract.py
	@mkdir -p $(@D) $(VIEWS_WORK)
	DATABASE=$< VIEWS_DIR=$(@D) $(call views_timed,abstract) \
		$(OPENROAD_PYTHON) flow/abstract.py > $(VIEWS_WORK)/abstract.log 2>&1
	$(call views_timed,abstract check) $(OPENROAD_PYTHON) scripts/check_abstract.py $@ $< \
		> $(VIEWS_WORK)/abstract_check.log 2>&1 || { cat $(VIEWS_WORK)/abstract_check.log; rm -f $@; exit 1; }
	grep -v "^\[" $(VIEWS_WORK)/abstract_check.log

# the abstract in a chip of its own, routed to the block and a stand-in for the pll;
# not part of the sign-off
.PHONY: abstract-trial
abstract-trial: $(VIEWS)/tributary.lef scripts/abstract_trial.tcl tests/cases/pll_standin.lef tests/cases/abstract_trial_chip.v
	@mkdir -p build/abstract_trial
	TECH_LEF=$(TECH_LEF) ABSTRACT=$< OUT=build/abstract_trial \
		$(OPENROAD) -log build/abstract_trial/trial.log scripts/abstract_trial.tcl

$(VIEWS)/pins.rst: $(FINAL)/tributary.odb scripts/pin_table.py
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) scripts/pin_table.py $< --out $@ --source "the final database at commit $$(git describe --always --dirty)"

# timing models and parasitics, one session a corner
# write_timing_model counts an input's driving cell into every arc, so the model is
# written from the func SDC without set_driving_cell
$(VIEWS_WORK)/func_model.sdc: $(SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/tributary_%.lib: $(FINAL)/tributary.odb $(VIEWS_WORK)/func_model.sdc $(SRAM_LIB) flow/tree_sdc.tcl flow/views.tcl
	@mkdir -p $(@D)
	VIEW=corner CORNER=$* LIBERTY=$(LIBERTY_$*) RCX_RULES=$(RCX_$*) DATABASE=$< VIEWS_DIR=$(@D) \
		MODEL_SDC=$(VIEWS_WORK)/func_model.sdc $(call views_timed,corner $*) \
		$(OPENROAD) -log $(VIEWS_WORK)/corner_$*.log flow/views.tcl
	test -s $(VIEWS)/tributary_$*.spef

# constraints of each mode
$(VIEWS)/tributary_func.sdc: MODE_SDC := $(SDC)
$(VIEWS)/tributary_shift.sdc: MODE_SDC := $(SHIFT_SDC)

$(VIEWS)/tributary_%.sdc: $(FINAL)/tributary.odb $(FINAL)/tributary_ss.spef $(FINAL)/tributary_ff.spef $(SDC) $(SHIFT_SDC) \
		flow/common.tcl flow/tree_sdc.tcl flow/views.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEW=mode MODE=$* MODE_SDC=$(MODE_SDC) DATABASE=$< VIEWS_DIR=$(@D) SPEF_SS=$(FINAL)/tributary_ss.spef \
		SPEF_FF=$(FINAL)/tributary_ff.spef $(call views_timed,mode $*) \
		$(OPENROAD) -log $(VIEWS_WORK)/mode_$*.log flow/views.tcl
