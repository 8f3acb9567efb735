# SETTINGS OF THE BASE REVISION
# rbu_a0 takes rbu_lp's settings, then adds those of its spare cells.
source [file join [file dirname [file normalize [info script]]] .. lp settings.tcl]

# SPARE CELLS (global placement stage)
# One group, as type and master in their order along the row. AO22 with an inverter serves as the multiplexer,
# which the kit's libraries lack. The HB cells come only in xp67 sizes, which the dont_use list bars, but hold
# repair lifts that bar for the HB family, so the delay spare is one of them.
set spare_group {tielo TIELOx1_ASAP7_75t_L flop0 SDFHx1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L inv0 INVx1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L delay HB1xp67_ASAP7_75t_L flop1 SDFHx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L}
set spare_prefix spare
set spare_share 0.02                ;# of the standard-cell area
set spare_clock clk
set spare_region_clocks {ahb hclk}  ;# regions whose spare flops take another clock port

# A grid cell of the core that holds at least spare_dense_flops registers of one of these regions takes two
# groups instead of one. Each region is a regular expression on register names, and one with a group in it
# becomes a region for each value of the group (lane0 to lane7). The first and the last region that reach the
# count in a cell name one group each, so a cell where the AHB slave meets the core registers holds one of each.
# A lane's control is its capture's control registers and its log's pointers, counts and flags, without the
# record, data and syndrome registers; the resolve unit's is all but its two 128-bit value registers.
set spare_regions {ahb regs sequencer resolve lane}
set spare_region_ahb {^u_ahb\.}
set spare_region_regs {^u_regs\.}
set spare_region_sequencer {^u_sequencer\.}
set spare_region_resolve {^u_resolve\.(?!(port_value|compare_value)\[)}
set spare_region_lane {^g_lane\[(\d+)\]\.u_lane\.(u_capture\.(armed|capture_ready|fault_a|fault_b|fault_double|inject_done|write_valid)|u_log\.(count|credits|head|head_below|newest|tail|target|read_pointer|write_pointer|walk_done|walking|data_valid|macro_bank|macro_valid|restore_valid|syndrome_valid|event_\w+))(\[|\$)}
set spare_dense_flops 8

# SPARE CELL CHECKS
set spare_reach 30.0                ;# um from any point of a row to the nearest group's centre
set spare_dense_ratio {1.5 2.5}     ;# groups per grid cell in dense cells over the other cells with rows
