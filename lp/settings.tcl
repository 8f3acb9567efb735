# MACRO CLOCK GATES
# Each macro clock pin has a gate of its own, which takes the place of the released tree's macro buffer. The
# gates that can drive the 25 fF pin within the clock slew limit at SS, weakest first.
set macro_gate_sizes {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# MACRO GATE DRIVERS
# Each macro gate hangs on a driver of its own, fed from a gate tap beside the nearest register tap. The gate
# tap's size and delay buffers, and the driver's size and place along the line from the gate tap, set the
# gate's clock arrival.
set gate_tap_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set gate_tap_delays 2                        ;# delay buffers in front of a gate tap at most
set gate_driver_buffer BUFx3_ASAP7_75t_L  ;# a new driver, halfway to its gate, with which the gate taps are sized
set gate_driver_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set gate_driver_fractions {0.15 0.5 0.85}   ;# of the way from the gate tap to the gate, measured first at the tree
set gate_driver_refine 2                     ;# rounds of closer places around the best
set gate_driver_passes 3                     ;# the first places every driver, the rest those off the aim
set gate_driver_moves {0.1 0.3 0.5 0.7 0.9}  ;# places tried on global routes for a pin still off the aim

# REPAIR AFTER ROUTING
# ps at SS and FF on the extracted database, in the sessions of one reading each. Hold inside the block is kept
# at the 6 ps that the integration notes leave for flat timing, and 1 ps more for the gap between the flow and
# sign-off.
set lp_setup_target 2
set lp_setup_margin 4
set lp_hold_target 7
set lp_hold_margin 8

# A gate is about 20 ps slower than the released macro buffer, so its clock input taps the tree a level higher
# and may reach farther for it.
set clock_macro_levels 4
set clock_macro_reach 80.0
set clock_macro_share 3
set gate_candidates 8              ;# tree nets measured in place for a gate outside the window
# On the longest tree nets a detailed route reads 19% over its global route, and SS reads 19% over TT, so the
# limits at SS keep those nets within sign-off's 60 ps at TT.
set clock_slew_max_global 58       ;# ps at SS on global routes
set clock_slew_max_routed 70       ;# ps at SS on detailed routes
set gate_passes 5                  ;# trim passes, the first aiming at clock_macro_aim, the rest at the window
