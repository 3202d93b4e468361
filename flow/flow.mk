FLOW := build/flow
THREADS := 7
CLOCK_PERIOD := 12.218

PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

export THREADS CLOCK_PERIOD
export FLOW_DIR := flow
export SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_LIB := $(FLOW)/lib/$(SRAM)_TT_1p8V_25C.lib
export TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
export SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
export SDC := constraints/func.sdc
export DONT_USE := *probe* *lpflow* *sdf* *edf* *dlclkp* *sdlclkp*

RTL ?= $(sort $(wildcard rtl/*.sv))
export RTL_FILES := $(RTL)

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -no_splash -threads $(THREADS) -python
STAMP := python3 flow/stamp.py
timed = /usr/bin/time -a -o $(@D)/time.txt -f "$(1) %e s"

.PHONY: synth floorplan pdn place early check-floorplan clean-flow

synth: $(FLOW)/1_synth/tributary.v
floorplan: $(FLOW)/2_floorplan/tributary.odb
pdn: $(FLOW)/3_pdn/tributary.odb
place: $(FLOW)/4_place/tributary.odb

# run-time SRAM view
# the 0.04 ns input transition limit of the kit's Liberty stops repair at the slow corner
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# synthesis
SYNTH_INPUTS := $(RTL) $(SRAM_LIB) flow/synth.tcl flow/abc.script

$(FLOW)/1_synth/inputs.sha: FORCE $(SYNTH_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SYNTH_INPUTS) -- "$(DONT_USE)" $(CLOCK_PERIOD)

$(FLOW)/1_synth/tributary.v: $(FLOW)/1_synth/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) $(call timed,yosys) yosys -q -l $(@D)/yosys.log -c flow/synth.tcl
	grep -m1 " cells$$" $(@D)/synth_stat.txt

# floorplan
FLOORPLAN_INPUTS := $(FLOW)/1_synth/tributary.v $(SDC) flow/common.tcl flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/scan.py

$(FLOW)/2_floorplan/inputs.sha: FORCE $(FLOORPLAN_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(FLOW)/2_floorplan/tributary.odb: $(FLOW)/2_floorplan/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) NETLIST=$(FLOW)/1_synth/tributary.v $(call timed,floorplan.tcl) $(OPENROAD) -log $(@D)/init.log flow/floorplan.tcl
	STAGE_DIR=$(@D) $(call timed,floorplan.py) $(OPENROAD_PYTHON) -log $(@D)/floorplan.log flow/floorplan.py
	cp $(SDC) $(@D)/tributary.sdc

# power grid
PDN_INPUTS := $(FLOW)/2_floorplan/tributary.odb $(SDC) flow/pdn.tcl

$(FLOW)/3_pdn/inputs.sha: FORCE $(PDN_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(PDN_INPUTS)

$(FLOW)/3_pdn/tributary.odb: $(FLOW)/3_pdn/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(FLOW)/2_floorplan/tributary.odb $(call timed,pdn.tcl) $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl
	cp $(SDC) $(@D)/tributary.sdc

# global placement
# kept apart from legalization and repair, so that a change to either resumes from the saved placement
GLOBAL_INPUTS := $(FLOW)/3_pdn/tributary.odb $(SDC) flow/common.tcl flow/global_place.tcl

$(FLOW)/4_global/inputs.sha: FORCE $(GLOBAL_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(GLOBAL_INPUTS)

$(FLOW)/4_global/global_place.odb: $(FLOW)/4_global/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(FLOW)/3_pdn/tributary.odb $(call timed,global_place.tcl) $(OPENROAD) -log $(@D)/global_place.log flow/global_place.tcl

# placement
PLACE_INPUTS := $(FLOW)/4_global/global_place.odb $(SDC) flow/common.tcl flow/scan.py flow/place.tcl flow/report.tcl flow/layout_image.py

$(FLOW)/4_place/inputs.sha: FORCE $(PLACE_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(PLACE_INPUTS)

$(FLOW)/4_place/tributary.odb: $(FLOW)/4_place/inputs.sha
	rm -f $(@D)/time.txt
	cp $(FLOW)/4_global/global_place.odb $(@D)/global_place.odb
	STAGE_DIR=$(@D) $(call timed,scan.py) $(OPENROAD_PYTHON) -log $(@D)/scan.log flow/scan.py
	STAGE_DIR=$(@D) $(call timed,place.tcl) $(OPENROAD) -log $(@D)/place.log flow/place.tcl
	STAGE_DIR=$(@D) $(call timed,report.tcl) $(OPENROAD) -log $(@D)/report.log flow/report.tcl
	cp $(SDC) $(@D)/tributary.sdc
	STAGE_DIR=$(@D) $(call timed,layout_image.py) $(OPENROAD_PYTHON) flow/layout_image.py

include flow/cts.mk
include flow/route.mk

check-floorplan: $(FLOW)/4_place/tributary.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $< --floorplan $(FLOW)/2_floorplan/tributary.odb

early: $(FLOW)/4_place/tributary.odb
	signoff run signoff/tributary.toml --early $<

clean-flow:
	rm -rf $(FLOW)
