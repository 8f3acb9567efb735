# DERIVATIVE STAGES
# rbu_lp takes rbu's stages up to placement. Its tree stage hangs each macro gate where the released tree puts
# a macro buffer, then feeds each gate through a driver of its own from a gate tap beside the nearest register
# tap; global routing and the routed setup rounds trim the gate taps and drivers. Every repair after the tree is
# a session that reads the constraints of one mode once: hold in
# functional mode with the scan enable at 0, hold in shift mode at its own clocks, slews with the enable free,
# and setup in functional mode last. The same four readings follow detailed routing, each routing what it
# changed, with two rounds of the last. Detailed routing, extraction, fill, the report and the views are the flow's own stages.
ifneq ($(DERIVATIVE),)
LP_STAGE_COMMON := $(FLOW_COMMON) $(FLOW_CLOCK) flow/clock_lp.tcl flow/clock_lp_drivers.tcl flow/repair_lp.tcl

# lp_stage: stage name, script, the stage before, more inputs
define lp_stage
$(FLOW_BUILD)/$(1).odb: $(call flow_stamp,$(1))
	$$(call flow_stage,$(2),$(1))
$(call flow_stamp,$(1)): $(2) $(LP_STAGE_COMMON) $(FLOW_BUILD)/$(3).odb $(FLOW_SDC) $(4)
endef

$(eval $(call lp_stage,7_1_tree,flow/cts_lp_drivers.tcl,6_place,flow/cts_lp.tcl))
$(eval $(call lp_stage,7_2_hold_func,flow/cts_lp_hold_func.tcl,7_1_tree))
$(eval $(call lp_stage,7_3_hold_shift,flow/cts_lp_hold_shift.tcl,7_2_hold_func))
$(eval $(call lp_stage,7_4_limits,flow/cts_lp_limits.tcl,7_3_hold_shift))
$(eval $(call lp_stage,7_cts,flow/cts_lp_setup.tcl,7_4_limits))
$(eval $(call lp_stage,8_1_groute,flow/global_route_lp.tcl,7_cts))

$(foreach stage,8_3_hold_func 8_3_hold_shift 8_3_limits 8_4_setup,$(eval $(call extract_stage,$(stage))))
$(eval $(call lp_stage,8_3_hold_func,flow/route_lp_hold_func.tcl,8_2_route,$(FLOW_BUILD)/8_2_route.spef))
$(eval $(call lp_stage,8_3_hold_shift,flow/route_lp_hold_shift.tcl,8_3_hold_func,$(FLOW_BUILD)/8_3_hold_func.spef))
$(eval $(call lp_stage,8_3_limits,flow/route_lp_limits.tcl,8_3_hold_shift,$(FLOW_BUILD)/8_3_hold_shift.spef))
# A derivative may add routed stages ahead of setup (fast/stages.mk).
LP_SETUP_FROM := $(if $(filter fast,$(DERIVATIVE)),8_3_pads_hold,8_3_limits)
$(FLOW_BUILD)/8_4_setup.odb: export LP_FROM = $(LP_SETUP_FROM)
$(FLOW_BUILD)/8_4_setup.odb: export LP_TO = 8_4_setup
$(eval $(call lp_stage,8_4_setup,flow/route_lp_setup.tcl,$(LP_SETUP_FROM),$(FLOW_BUILD)/$(LP_SETUP_FROM).spef))
$(FLOW_BUILD)/8_4_eco.odb: export LP_FROM = 8_4_setup
$(FLOW_BUILD)/8_4_eco.odb: export LP_TO = 8_4_eco
$(eval $(call lp_stage,8_4_eco,flow/route_lp_setup.tcl,8_4_setup,$(FLOW_BUILD)/8_4_setup.spef))

$(FLOW_BUILD)/final.odb: $(call flow_stamp,9_final)
	$(call flow_stage,flow/finish.tcl,9_final)
$(call flow_stamp,9_final): flow/finish.tcl $(FLOW_COMMON) $(FLOW_BUILD)/8_4_eco.odb

.PHONY: flow-tree
flow-tree: $(FLOW_BUILD)/7_1_tree.odb
endif
