# clock tree: SLVT buffers, which the plan allows for clock buffers within the SLVT share
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40
set macro_clock_pins {clk rclk wclk}
# the SRAMs take their clock three buffers above the register leaves, about 40 ps at the fast corner
# before the flops that write them, which keeps hold buffers off their inputs; their read paths had
# over 350 ps to spare
set macro_clock_levels 4
set hold_margin 8
set port_hold_margin 25
set hold_buffer BUFx2_ASAP7_75t_L
set scan_buffer BUFx2_ASAP7_75t_L
set routed_hold_margin 5
# routed repair keeps 10 ps of setup in hand, since sign-off's extraction moves the worst paths by a few ps
# either way and the slow view's minimum period follows the worst path inside
set routed_setup_margin 10

# routing
set clock_layers M4-M6
set layer_adjustments {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.20}
# gaps of one site need the half-width filler, which the dont-use list bars elsewhere, and a row of
# SLVT cells takes SLVT fillers
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# final netlists leave out cells that carry no logic
set physical_cells {TAPCELL* FILLER* DECAP*}
# clock nets are held to 50 ps at the slow corner on placement estimates, 10 ps under the limit for
# extraction, and no edge of the macros' feeds runs more than about 40 um of wire
set clock_slew_aim 50
set clock_repeat_distance 40
