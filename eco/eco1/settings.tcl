# CHANGED REGISTERS
# The registers whose logic the patch changes, as patterns of their names without the synthesis suffix. Every
# other register keeps its released cone, which the equivalence check holds to the patched RTL.
set eco_registers {*u_ahb.host_request *u_ahb.host_wdata[[]* *u_ahb.write_wait[[]*}
set eco_prefix eco1

# TIMING REPAIR
# The patch's own paths run in hclk, with most of its 2 ns to spare, so the repair round only answers what the
# new cells and wires break. rbu gets no hold repair, so that its setup margin is not spent, and keeps release
# 1.1's +4.9 ps at sign-off. The ports' reference register can move a few tenths of a ps with the new wires, and
# sign-off reads this level's worst path 0.2 ps below the flow, so the flow aims above both.
set eco_setup_target 6.0            ;# ps at SS on the extracted database
set eco_setup_margin 7.0
set eco_hold_target {}              ;# ps at FF on the extracted database; none repairs no hold
set eco_hold_margin 2
