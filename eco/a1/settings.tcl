# SETTINGS OF THE METAL REVISION
set metal_eco_prefix a1             ;# names of the nets that the revision adds
set metal_eco_reach 40.0            ;# um from a failing pin to a spare buffer or delay cell that may serve it
set metal_eco_setup_target 2        ;# ps at SS on the new paths, as the routed repair stages of the base
set metal_eco_hold_target 1         ;# ps at FF on the new paths
