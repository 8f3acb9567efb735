# SETTINGS OF THE FASTER SPEED GRADE
# rbu_fast takes rbu_lp's settings, then overrides what the faster clock needs.
source [file join [file dirname [file normalize [info script]]] .. lp settings.tcl]

# PORT DELAY CELLS
# After routing, a delay cell between an input port and its register is taken out or made smaller, where that
# register is short of setup at SS, while hold at FF stays this far above the hold target. The touched nets are
# read on estimates there, and the next stage repairs hold on their extraction.
set pad_hold_guard 1.0
set pad_setup_bound 30.0           ;# ps of setup at SS under which a chain is trimmed

# PORT REGISTER CLOCKS
# The same stage first gives the driver of a clock net the next size up where one of its registers lies more
# than this after the register mean at SS, or a clock gate input on it over the routed slew limit.
set pad_clock_late 27.0             ;# ps at SS, under the 31.25 ps that 5% of the period leaves a port register
set pad_clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

