export SHIFT_SDC := constraints/shift.sdc

.PHONY: cts repair

cts: $(FLOW)/5_cts/tributary.odb
repair: $(FLOW)/5_repair/tributary.odb

# clock trees and scheduled offsets
CTS_INPUTS := $(FLOW)/4_place/tributary.odb $(SDC) flow/common.tcl flow/tree_sdc.tcl flow/cts.tcl flow/offsets.tcl flow/clock_offsets.tcl

$(FLOW)/5_cts/inputs.sha: FORCE $(CTS_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(CTS_INPUTS)

$(FLOW)/5_cts/tributary.odb: $(FLOW)/5_cts/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(FLOW)/4_place/tributary.odb $(call timed,cts.tcl) $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl
	STAGE_DIR=$(@D) $(call timed,offsets.tcl) $(OPENROAD) -log $(@D)/offsets.log flow/offsets.tcl

# timing repair after the tree, func then shift
REPAIR_INPUTS := $(FLOW)/5_cts/tributary.odb $(SDC) $(SHIFT_SDC) flow/common.tcl flow/tree_sdc.tcl flow/repair.tcl flow/shift_hold.tcl flow/report_tree.tcl

$(FLOW)/5_repair/inputs.sha: FORCE $(REPAIR_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(REPAIR_INPUTS)

$(FLOW)/5_repair/tributary.odb: $(FLOW)/5_repair/inputs.sha
	rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) PREVIOUS=$(FLOW)/5_cts/tributary.odb $(call timed,repair.tcl) $(OPENROAD) -log $(@D)/repair.log flow/repair.tcl
	STAGE_DIR=$(@D) $(call timed,shift_hold.tcl) $(OPENROAD) -log $(@D)/shift_hold.log flow/shift_hold.tcl
	STAGE_DIR=$(@D) MODE=func MODE_SDC=$(SDC) $(call timed,report_tree.tcl) $(OPENROAD) -log $(@D)/report_func.log flow/report_tree.tcl
	STAGE_DIR=$(@D) MODE=shift MODE_SDC=$(SHIFT_SDC) $(call timed,report_tree.tcl) $(OPENROAD) -log $(@D)/report_shift.log flow/report_tree.tcl
