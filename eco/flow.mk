ECO := build/eco
ECO_START := $(FLOW)/6_final/tributary.odb
ECO_RELEASED := $(FLOW)/1_synth/tributary.v
ECO_PATCH_DIR ?= eco
ECO_PATCHES := $(wildcard $(addprefix $(ECO_PATCH_DIR)/,rtl.patch model.patch bench.patch))

.PHONY: eco-sources eco-synth eco-patch eco-place eco-route eco-repair eco-antenna eco-final

eco-sources: $(ECO)/src/patched
eco-synth: $(ECO)/1_synth/tributary.v
eco-patch: $(ECO)/2_patch/tributary.odb
eco-place: $(ECO)/3_place/tributary.odb
eco-route: $(ECO)/4_route/tributary.odb
eco-repair: $(ECO)/5_repair/tributary.odb
eco-antenna: $(ECO)/5_antenna/tributary.odb
eco-final: $(ECO)/final/tributary.odb $(ECO)/final/tributary.gds

# patched sources
ECO_SOURCE_FILES := $(sort $(wildcard rtl/* tb/* model/*.py tests/cases/*))

$(ECO)/src/inputs.sha: FORCE $(ECO_SOURCE_FILES) $(ECO_PATCHES)
	@mkdir -p $(@D)
	@test -f $(ECO_PATCH_DIR)/rtl.patch || { echo "no $(ECO_PATCH_DIR)/rtl.patch"; exit 1; }
	@$(STAMP) $@ $(ECO_SOURCE_FILES) $(ECO_PATCHES)

$(ECO)/src/patched: $(ECO)/src/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/model $(@D)/tests $@
	cp -r rtl tb model $(@D)/
	mkdir -p $(@D)/tests && cp -r tests/cases $(@D)/tests/
	rm -rf $(@D)/model/__pycache__
	for patch in $(abspath $(ECO_PATCHES)); do \
		patch -p1 -d $(@D) --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(@D) && find rtl tb model -type f | sort | xargs sha256sum > $(@F)

# synthesis of the patched RTL, with the release's script
# only the RTL is stamped, so that a change of the model or bench patch leaves the netlist
$(ECO)/1_synth/inputs.sha: FORCE $(ECO)/src/patched $(SRAM_LIB) flow/synth.tcl flow/abc.script
	@mkdir -p $(@D)
	@$(STAMP) $@ $$(ls $(ECO)/src/rtl/*.sv) $(SRAM_LIB) flow/synth.tcl flow/abc.script -- "$(DONT_USE)" $(CLOCK_PERIOD)

$(ECO)/1_synth/tributary.v: $(ECO)/1_synth/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) RTL_FILES="$$(ls $(ECO)/src/rtl/*.sv)" $(call timed,yosys) yosys -q -l $(@D)/yosys.log -c flow/synth.tcl
	grep -m1 " cells$$" $(@D)/synth_stat.txt

# patch: changed and new registers, their cones copied into the routed database
ECO_PATCH_INPUTS := $(ECO)/1_synth/tributary.v $(SLOW_LIB) $(SRAM_LIB) eco/netlist.py eco/compare.py eco/patch.py

$(ECO)/2_patch/inputs.sha: FORCE $(ECO_START) $(ECO_RELEASED) $(ECO_PATCH_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_START) $(ECO_RELEASED) $(ECO_PATCH_INPUTS)

$(ECO)/2_patch/tributary.odb: $(ECO)/2_patch/inputs.sha
	rm -f $(@D)/time.txt
	$(call timed,compare.py) python3 eco/compare.py $(ECO_RELEASED) $(ECO)/1_synth/tributary.v \
		--liberty $(SLOW_LIB) $(SRAM_LIB) --out $(@D) | tee $(@D)/compare.log
	STAGE_DIR=$(@D) PREVIOUS=$(ECO_START) NETLIST=$(ECO)/1_synth/tributary.v $(call timed,patch.py) \
		$(OPENROAD_PYTHON) -log $(@D)/patch.log eco/patch.py

# placement of the new cells, every other cell locked
$(ECO)/3_place/inputs.sha: FORCE $(ECO)/2_patch/tributary.odb eco/place.tcl
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO)/2_patch/tributary.odb eco/place.tcl

$(ECO)/3_place/tributary.odb: $(ECO)/3_place/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(ECO)/2_patch/tributary.odb $(call timed,place.tcl) $(OPENROAD) -log $(@D)/place.log eco/place.tcl

# incremental routing
# status 3 or an open net named in a session's output: eco/route.tcl goes on from the
# saved database in a new session, at most four times
eco_route = \
	rm -f $(@D)/resume.odb $(@D)/session_*.out; \
	STAGE_DIR=$(@D) PREVIOUS=$(1) NETS=$(2) $(call timed,route.tcl) $(OPENROAD) -log $(@D)/route.log eco/route.tcl \
		> $(@D)/session_0.out 2>&1; \
	status=$$?; attempt=1; \
	while { [ $$status -eq 3 ] || grep -q "pin not visited" $(@D)/session_$$((attempt - 1)).out; } && [ $$attempt -le 4 ]; do \
		echo "routing again from the saved database, attempt $$attempt"; \
		STAGE_DIR=$(@D) ECO_RESUME=1 SESSION_OUTPUT=$(@D)/session_$$((attempt - 1)).out $(call timed,route.tcl) \
			$(OPENROAD) -log $(@D)/route_$$attempt.log eco/route.tcl > $(@D)/session_$$attempt.out 2>&1; \
		status=$$?; attempt=$$((attempt + 1)); \
	done; \
	test $$status -eq 0 && ! grep -q "pin not visited" $(@D)/session_$$((attempt - 1)).out

$(ECO)/4_route/inputs.sha: FORCE $(ECO)/3_place/tributary.odb eco/route.tcl
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO)/3_place/tributary.odb eco/route.tcl

$(ECO)/4_route/tributary.odb: $(ECO)/4_route/inputs.sha
	rm -f $(@D)/time.txt
	$(call eco_route,$(ECO)/3_place/tributary.odb,$(ECO)/3_place/changed_nets.txt)
	cat $(@D)/drc.rpt

# repair on the extracted parasitics of the routed ECO, func then shift, and the
# routes of what repair changed
ECO_REPAIR_INPUTS := $(ECO)/4_route/tributary.odb $(SDC) $(SHIFT_SDC) $(SRAM_LIB) $(RCX_SLOW) $(RCX_FAST) \
	flow/common.tcl flow/tree_sdc.tcl flow/eco_extract.tcl eco/repair.tcl eco/route.tcl

$(ECO)/5_repair/inputs.sha: FORCE $(ECO_REPAIR_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_REPAIR_INPUTS)

$(ECO)/5_repair/tributary.odb: $(ECO)/5_repair/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(ECO)/4_route/tributary.odb RCX_SLOW=$(RCX_SLOW) RCX_FAST=$(RCX_FAST) \
		$(call timed,eco_extract.tcl) $(OPENROAD) -log $(@D)/eco_extract.log flow/eco_extract.tcl
	STAGE_DIR=$(@D) PREVIOUS=$(ECO)/4_route/tributary.odb PATCH_DIR=$(ECO)/2_patch MODE=func MODE_SDC=$(SDC) \
		$(call timed,repair.tcl func) $(OPENROAD) -log $(@D)/repair_func.log eco/repair.tcl
	STAGE_DIR=$(@D) PATCH_DIR=$(ECO)/2_patch MODE=shift MODE_SDC=$(SHIFT_SDC) \
		$(call timed,repair.tcl shift) $(OPENROAD) -log $(@D)/repair_shift.log eco/repair.tcl
	$(call eco_route,$(@D)/shift.odb,$(@D)/changed_nets.txt)
	cat $(@D)/drc.rpt

# antennas on the repair's routes: diodes where check_antennas reports a pin, and their
# nets routed again, at most three rounds; a clean repaired database passes unchanged
ECO_ANTENNA_INPUTS := $(ECO)/5_repair/tributary.odb $(SRAM_LIB) flow/common.tcl eco/antenna.tcl eco/route.tcl

$(ECO)/5_antenna/inputs.sha: FORCE $(ECO_ANTENNA_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_ANTENNA_INPUTS)

$(ECO)/5_antenna/tributary.odb: $(ECO)/5_antenna/inputs.sha
	rm -f $(@D)/time.txt $(@D)/drc.rpt $(@D)/antenna_*.odb $(@D)/changed_nets_*.txt
	previous=$(ECO)/5_repair/tributary.odb; round=1; \
	while true; do \
		STAGE_DIR=$(@D) PREVIOUS=$$previous ROUND=$$round $(call timed,antenna.tcl $$round) \
			$(OPENROAD) -log $(@D)/antenna_$$round.log eco/antenna.tcl || exit 1; \
		if [ ! -s $(@D)/changed_nets_$$round.txt ]; then \
			[ "$$previous" = $@ ] || cp $$previous $@; echo "antenna round $$round: none"; break; \
		fi; \
		[ $$round -le 3 ] || { echo "antennas remain after three rounds"; exit 1; }; \
		{ $(call eco_route,$(@D)/antenna_$$round.odb,$(@D)/changed_nets_$$round.txt); } || exit 1; \
		cat $(@D)/drc.rpt; \
		previous=$@; round=$$((round + 1)); \
	done
	grep -q "^router violations \(0\|not run\)$$" $(@D)/drc.rpt 2>/dev/null || [ ! -f $(@D)/drc.rpt ]

# final views, as for the release
ECO_FINAL_INPUTS := $(ECO)/5_antenna/tributary.odb $(SDC) $(SRAM_LIB) $(RCX_SLOW) $(RCX_FAST) flow/common.tcl flow/tree_sdc.tcl flow/final.tcl flow/route_image.py

$(ECO)/final/inputs.sha: FORCE $(ECO_FINAL_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_FINAL_INPUTS)

$(ECO)/final/tributary.odb: $(ECO)/final/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(ECO)/5_antenna/tributary.odb RCX_SLOW=$(RCX_SLOW) RCX_FAST=$(RCX_FAST) $(call timed,final.tcl) $(OPENROAD) -log $(@D)/final.log flow/final.tcl
	cp $(SDC) $(@D)/tributary.sdc
	STAGE_DIR=$(@D) $(call timed,route_image.py) $(OPENROAD_PYTHON) flow/route_image.py

$(ECO)/final/tributary.def: $(ECO)/final/tributary.odb
	@test -f $@

ECO_GDS_INPUTS := $(ECO)/final/tributary.def $(TECH_LEF) $(CELL_LEF) $(ANTENNA_LEF) $(CELL_GDS) $(PLATFORM)/sky130hd.lyt flow/gds.py

$(ECO)/final/gds.sha: FORCE $(ECO_GDS_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_GDS_INPUTS)

$(ECO)/final/tributary.gds: $(ECO)/final/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sky130hd.lyt --output $(@D)/klayout.lyt \
		--lef-files $(TECH_LEF) $(CELL_LEF) $(ANTENNA_LEF) --reference-dir $(@D)
	$(call timed,def2stream.py) klayout -zz -rd design_name=tributary -rd in_def=$(@D)/tributary.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1
	$(call timed,gds.py) python3 flow/gds.py $@ $(@D)/tributary.def $(TECH_LEF)

# layout picture with the ECO's cells marked (for the run record, not part of the sign-off)
.PHONY: eco-image
eco-image: $(ECO)/final/tributary.odb eco/image.py
	STAGE_DIR=$(ECO)/final START=$(ECO_START) $(OPENROAD_PYTHON) eco/image.py
