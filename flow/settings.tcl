# FLOORPLAN
set utilization 0.63
set aspect_ratio 1.5                ;# die width over height
set core_margin 2.16                ;# 8 rows, also a multiple of the M4 pitch
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_min_row 14.0                ;# a row piece narrower than this gets no tap
set placed_utilization_max 0.72    ;# after placement repair, before the clock tree

# CELLS
# The platform bars the xp sizes, and flops without a scan twin stay out. Flops and clock gates stay LVT, as the
# plan has them, so repair may not move them to another Vt.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}

# MACROS
set north_band 32.0
set macro_halo 1.08
set image_channel 20.0
set prediction_inset 15.12
set prediction_gap 2.16
set log_bank_gap 0.864              ;# bank 0's lowest pin sits 0.048 um above its edge: keep M4 spacing to bank 1

# PINS
set pin_layer_north_south M5
set pin_layer_east_west M4
set clock_pin_span 2.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# POWER GRID
set m5_width 0.12
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set macro_m5_pitch 2.7
set macro_m5_offset 0.6
set register_file_m5_width 0.216
set register_file_m5_pitch 1.35
set m7_width 0.288
set m7_pitch 5.0                    ;# so that each register file, 8.4 um wide, lies under straps of both rails
set m7_offset 2.0
set m8_width 2.0                    ;# the technology LEF's widest M8
set m8_pitch 10.0
set m9_width 2.9
set m9_pitch 8.0                    ;# a fifth of the bump pitch, so both rails' bumps sit on strap centres
set bump_pitch 40.0                 ;# between bumps of one rail
set bump_size 16.0
set macro_power_mw 4.0
set supply_volts 0.63               ;# slow corner, whose Liberty the flow reads

# SCAN
set scan_chains 16
set scan_ahb_chain 15
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_trunk_fanout 6        ;# a net above the first level crosses a band of the die
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# PLACEMENT
set place_density 0.70
set port_buffer BUFx2_ASAP7_75t_R     ;# for a port whose buffer a repair took out
set lane_fence_registers {}         ;# names under a lane held in its north slice, as string match patterns
set lane_fence_depth 0.0            ;# um of the slice above the log field that the fence takes
set threads 8

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_tap_buffer BUFx8_ASAP7_75t_L
set clock_tap_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trunk_layers M6-M7
set clock_wire_layer M5
set clock_cluster_size 24
set clock_max_skew 20
set clock_slew_max 45              ;# ps at SS on estimated wires; routed wires came out 44% slower
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_gate_reach 60.0         ;# um from a clock gate to its farthest load, past which it moves to their middle
set clock_gate_input_reach 40.0   ;# um from a clock gate to its input's driver, past which it takes a nearer net
set clock_gate_input_match 5.0    ;# ps from the register mean within which a gate's registers may land
set clock_gate_input_tries 8      ;# nets tried in place for each gate
set clock_balance_rounds 6
set clock_balance_step 10          ;# ps ahead of the aim after sizing that takes a delay buffer, about half of one
set clock_balance_trim 3           ;# ps off the aim that a tap may stay
set clock_macro_buffer BUFx6f_ASAP7_75t_L
set clock_macro_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_fast_late_scale [expr {1.05 / 0.95}]   ;# late over early derate of the constraints
set clock_macro_window 10.0        ;# ps from the register mean allowed to a macro clock pin
set clock_macro_aim 4              ;# ps from the register mean that the trim aims for
set clock_macro_reach 40.0         ;# um from its buffer to a net that may feed a macro clock
set clock_macro_share 2            ;# macro buffers on one tree net at most
set clock_macro_rounds 16
set clock_macro_levels 2           ;# buffers between the registers and a net that may feed a macro clock

# TIMING REPAIR
set setup_margin 5
set hold_margin 5
# The routed database is read on the same extraction as sign-off's, and both agree within 0.5 ps on hold and
# 1 ps on setup over the worst paths. These targets cover that gap and no more.
set eco_setup_target 2              ;# ps at SS on the routed database
set eco_hold_target 1               ;# ps at FF on the routed database
set eco_hold_margin 2
set clock_routed_skew 50            ;# ps over the registers at SS on the routed database, past which the taps are balanced again
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING STAGES
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]
