ANTENNA_LEF := $(FLOW)/lib/$(SRAM).lef
RCX_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_FAST := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

.PHONY: route eco chains final

route: $(FLOW)/6_route/tributary.odb
eco: $(FLOW)/6_eco4/tributary.odb
chains: $(FLOW)/6_chains/tributary.odb
final: $(FLOW)/6_final/tributary.odb $(FLOW)/6_final/tributary.gds

# run-time SRAM abstract
# the kit's LEF has no antenna values, so nets into the SRAMs would pass check_antennas
# whatever their length
$(ANTENNA_LEF): $(SRAM_LEF) flow/antenna_lef.py
	@mkdir -p $(@D)
	python3 flow/antenna_lef.py $< $@

# routing
ROUTE_INPUTS := $(FLOW)/5_repair/tributary.odb $(SDC) $(SRAM_LIB) $(ANTENNA_LEF) flow/common.tcl flow/tree_sdc.tcl flow/route.tcl flow/detail_route.tcl

$(FLOW)/6_route/inputs.sha: FORCE $(ROUTE_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ROUTE_INPUTS)

$(FLOW)/6_route/tributary.odb: $(FLOW)/6_route/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(FLOW)/5_repair/tributary.odb ANTENNA_LEF=$(ANTENNA_LEF) $(call timed,route.tcl) $(OPENROAD) -log $(@D)/route.log flow/route.tcl
	STAGE_DIR=$(@D) $(call timed,detail_route.tcl) $(OPENROAD) -log $(@D)/detail_route.log flow/detail_route.tcl
	cp $(SDC) $(@D)/tributary.sdc
	cat $(@D)/drc.rpt

# repair on the routed database, in four rounds
# a round judges the nets that it adds by a wire-load model, so the clock buffers
# of the first round hid hold misses that its extraction showed (second pass:
# -0.43 ns at ss); the second round starts from that extraction. The nets that the
# second round routes again are checked by no round, and a routed trial of commit
# 6521721 ended with setup at -0.16 ns and 66 pins over the slew limit at ss after
# two rounds, so a third round starts from the second round's extraction. The
# eighth pass's final layout kept what the third round's own routes broke (one
# antenna net at a wire buffer of that round, one net over the slew limit, an SRAM
# output over its capacitance and -0.03 ns of setup at ss), so a fourth round
# starts from the third round's extraction
ECO_SCRIPTS := $(SDC) $(SRAM_LIB) $(RCX_SLOW) $(RCX_FAST) flow/common.tcl flow/tree_sdc.tcl flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl

$(FLOW)/6_eco/inputs.sha: FORCE $(FLOW)/6_route/tributary.odb $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FLOW)/6_route/tributary.odb $(ECO_SCRIPTS)

$(FLOW)/6_eco2/inputs.sha: FORCE $(FLOW)/6_eco/tributary.odb $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FLOW)/6_eco/tributary.odb $(ECO_SCRIPTS)

$(FLOW)/6_eco3/inputs.sha: FORCE $(FLOW)/6_eco2/tributary.odb $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FLOW)/6_eco2/tributary.odb $(ECO_SCRIPTS)

$(FLOW)/6_eco4/inputs.sha: FORCE $(FLOW)/6_eco3/tributary.odb $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FLOW)/6_eco3/tributary.odb $(ECO_SCRIPTS)

$(FLOW)/6_eco/tributary.odb: ECO_FROM := $(FLOW)/6_route/tributary.odb
$(FLOW)/6_eco2/tributary.odb: ECO_FROM := $(FLOW)/6_eco/tributary.odb
$(FLOW)/6_eco3/tributary.odb: ECO_FROM := $(FLOW)/6_eco2/tributary.odb
$(FLOW)/6_eco4/tributary.odb: ECO_FROM := $(FLOW)/6_eco3/tributary.odb

$(FLOW)/6_eco/tributary.odb $(FLOW)/6_eco2/tributary.odb $(FLOW)/6_eco3/tributary.odb $(FLOW)/6_eco4/tributary.odb: %/tributary.odb: %/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(ECO_FROM) RCX_SLOW=$(RCX_SLOW) RCX_FAST=$(RCX_FAST) $(call timed,eco_extract.tcl) $(OPENROAD) -log $(@D)/eco_extract.log flow/eco_extract.tcl
	# status 3: the router stopped on a pin without an access point or left nets open,
	# and eco_route.tcl goes on from the saved database in a new session, at most four
	# times; each session's standard output is kept, since the router names open nets
	# there only
	rm -f $(@D)/resume.odb $(@D)/session_*.out
	STAGE_DIR=$(@D) PREVIOUS=$(ECO_FROM) $(call timed,eco.tcl) $(OPENROAD) -log $(@D)/eco.log flow/eco.tcl \
		> $(@D)/session_0.out 2>&1; \
	status=$$?; attempt=1; \
	while [ $$status -eq 3 ] && [ $$attempt -le 4 ]; do \
		echo "routing again from the saved database, attempt $$attempt"; \
		STAGE_DIR=$(@D) ECO_RESUME=1 SESSION_OUTPUT=$(@D)/session_$$((attempt - 1)).out $(call timed,eco_route.tcl) \
			$(OPENROAD) -log $(@D)/eco_route_$$attempt.log flow/eco_route.tcl > $(@D)/session_$$attempt.out 2>&1; \
		status=$$?; attempt=$$((attempt + 1)); \
	done; \
	test $$status -eq 0
	cp $(SDC) $(@D)/tributary.sdc
	cat $(@D)/drc.rpt

# serial buffer chains on the routed database (flow/chains.tcl): a path that
# still misses setup after the rounds has its long chain of single-load
# buffers replaced by buffers every 250 um or less, judged on the fourth
# round's extraction; the route and the resume loop are those of the rounds
CHAIN_SCRIPTS := $(SDC) $(SRAM_LIB) $(RCX_SLOW) $(RCX_FAST) flow/common.tcl flow/tree_sdc.tcl flow/eco_extract.tcl flow/chains.tcl flow/eco_route.tcl

$(FLOW)/6_chains/inputs.sha: FORCE $(FLOW)/6_eco4/tributary.odb $(CHAIN_SCRIPTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FLOW)/6_eco4/tributary.odb $(CHAIN_SCRIPTS)

$(FLOW)/6_chains/tributary.odb: $(FLOW)/6_chains/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(FLOW)/6_eco4/tributary.odb RCX_SLOW=$(RCX_SLOW) RCX_FAST=$(RCX_FAST) $(call timed,eco_extract.tcl) $(OPENROAD) -log $(@D)/eco_extract.log flow/eco_extract.tcl
	rm -f $(@D)/resume.odb $(@D)/session_*.out
	STAGE_DIR=$(@D) PREVIOUS=$(FLOW)/6_eco4/tributary.odb $(call timed,chains.tcl) $(OPENROAD) -log $(@D)/chains.log flow/chains.tcl \
		> $(@D)/session_0.out 2>&1; \
	status=$$?; attempt=1; \
	while [ $$status -eq 3 ] && [ $$attempt -le 4 ]; do \
		echo "routing again from the saved database, attempt $$attempt"; \
		STAGE_DIR=$(@D) ECO_RESUME=1 SESSION_OUTPUT=$(@D)/session_$$((attempt - 1)).out $(call timed,eco_route.tcl) \
			$(OPENROAD) -log $(@D)/eco_route_$$attempt.log flow/eco_route.tcl > $(@D)/session_$$attempt.out 2>&1; \
		status=$$?; attempt=$$((attempt + 1)); \
	done; \
	test $$status -eq 0
	cp $(SDC) $(@D)/tributary.sdc
	cat $(@D)/chains.rpt $(@D)/drc.rpt

# final views
FINAL_INPUTS := $(FLOW)/6_chains/tributary.odb $(SDC) $(SRAM_LIB) $(RCX_SLOW) $(RCX_FAST) flow/common.tcl flow/tree_sdc.tcl flow/final.tcl flow/route_image.py

$(FLOW)/6_final/inputs.sha: FORCE $(FINAL_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FINAL_INPUTS)

$(FLOW)/6_final/tributary.odb: $(FLOW)/6_final/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(FLOW)/6_chains/tributary.odb RCX_SLOW=$(RCX_SLOW) RCX_FAST=$(RCX_FAST) $(call timed,final.tcl) $(OPENROAD) -log $(@D)/final.log flow/final.tcl
	cp $(SDC) $(@D)/tributary.sdc
	STAGE_DIR=$(@D) $(call timed,route_image.py) $(OPENROAD_PYTHON) flow/route_image.py

$(FLOW)/6_final/tributary.def: $(FLOW)/6_final/tributary.odb
	@test -f $@

# stream out
# the LEF paths in the layer technology count from the DEF's folder, and KLayout only
# warns about a via whose LEF it cannot find, so the GDS is checked for every via
CELL_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM).gds
GDS_INPUTS := $(FLOW)/6_final/tributary.def $(TECH_LEF) $(CELL_LEF) $(ANTENNA_LEF) $(CELL_GDS) $(PLATFORM)/sky130hd.lyt flow/gds.py

$(FLOW)/6_final/gds.sha: FORCE $(GDS_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(GDS_INPUTS)

$(FLOW)/6_final/tributary.gds: $(FLOW)/6_final/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sky130hd.lyt --output $(@D)/klayout.lyt \
		--lef-files $(TECH_LEF) $(CELL_LEF) $(ANTENNA_LEF) --reference-dir $(@D)
	$(call timed,def2stream.py) klayout -zz -rd design_name=tributary -rd in_def=$(@D)/tributary.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1
	$(call timed,gds.py) python3 flow/gds.py $@ $(@D)/tributary.def $(TECH_LEF)
