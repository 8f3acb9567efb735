# THE BASE REVISION
# rbu_a0 takes rbu_lp's stages. Its global placement stage also inserts the spare cell groups, so that the scan
# stitch that follows puts the spare flops into their clocks' chains.
ifeq ($(DERIVATIVE),a0)
GLOBAL_STAGE_SCRIPT := flow/spares.tcl
endif
