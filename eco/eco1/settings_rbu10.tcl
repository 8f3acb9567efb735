# SETUP REPAIR
# rbu10 had 21 ps of setup in release 1.1, which the hold repair may spend down to the flow's usual target.
set eco_setup_target 2
set eco_setup_margin 5

# HOLD REPAIR
# rbu10 raises hold at FF on every path inside the block to 6 ps at sign-off, the margin that flat timing needs.
# The flow reads hold up to 1.15 ps above sign-off on this level, so it aims at 7.2 ps.
set eco_hold_target 7.2
set eco_hold_margin 7.7
