# STAGES OF THE FASTER GRADE
# rbu_fast takes rbu_lp's stages, with one more after the routed limits: the delay cells between the input ports
# and their registers are sized to the fast corner's hold need, hold is repaired on their extraction, and both
# setup rounds follow.
ifeq ($(DERIVATIVE),fast)
$(eval $(call extract_stage,8_3_pads))
$(eval $(call extract_stage,8_3_pads_hold))
$(eval $(call lp_stage,8_3_pads,flow/route_fast_pads.tcl,8_3_limits,$(FLOW_BUILD)/8_3_limits.spef))
$(eval $(call lp_stage,8_3_pads_hold,flow/route_fast_pads_hold.tcl,8_3_pads,$(FLOW_BUILD)/8_3_pads.spef))
endif
