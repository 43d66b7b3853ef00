# clock trunk along the south strip; clock buffers are SLVT, as the plan allows within the SLVT share
set trunk_y 9.0
set trunk_pitch 120.0
# the runs to the area roots leave the branch points and the root buffer with a buffer this far along, so
# that those nets reach no farther than the partition taps (83 um): with 96 to 112 um they reached 80 ps of
# clock slew at SS
set trunk_lead 80.0
set trunk_buffer BUFx24_ASAP7_75t_SL
# the trunk and the taps' wires run on the widest signal layers at their own width and twice their
# spacing: sign-off's extraction prices a wider wire at the minimum width's resistance, so width buys
# nothing there but capacitance
set trunk_layers M6-M7
set trunk_width *1
set trunk_spacing *2
set tap_buffer BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL
# about what one delay buffer adds at the slow corner
set delay_buffer_ps 15
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_strong_buffer BUFx24_ASAP7_75t_SL
set clock_gate_cells {ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_slew_aims {35 40 46}
set clock_reach 50
set fence_reach 3
set clock_max_skew 40
# a leaf net of 40 registers over 140 um of wire reached 87 ps of slew at the registers at TT, against
# sign-off's 60 ps
set clock_max_slew 50
# a leaf of more than leaf_split_loads registers that spread over more than leaf_spread um (half-perimeter)
# is shared between copies of its buffer
set leaf_spread 30
set leaf_split_loads 16
# the template banks take their clock one buffer above the register leaves
set macro_clock_pins {clk}
set macro_clock_levels 2
# taps land within this much of the latest register of either level, and the leaves of an area's tree
# within leaf_tolerance of its latest
set balance_tolerance 10
set leaf_tolerance 20
# the AXI4 readies reach clock gates a tree level ahead of their registers, so the AXI4 port registers
# are clocked this much after the other taps (useful skew), which their output budgets afford. The lead
# leaves room under the port skew limit for the balance tolerance and for the slew repair after the tree,
# which moves the write slices' registers by up to 9 ps.
set axi_port_lead 20
# The last line stage in the north strip loads the AXI4 master's entries in the east region. The two
# trees share only the trunk's root, so the derates weigh on about 480 ps of insertion on each side, and
# a line bit at the stage's west end missed by 28 ps (run top_regroup). The east region's tree is clocked
# this much after the other taps; the entries feed the write slices, whose tree is later still.
set east_lead 20
set port_gate_cell ICGx4_ASAP7_75t_L
set hold_margin 8
set port_hold_margin 12
set hold_buffer BUFx2_ASAP7_75t_L
# the top's chains are stitched again along the tree; none may end on a synchronizer's first stage
set scan_buffer BUFx2_ASAP7_75t_L
set sync_first_stage {sync[^.]*\.(stage1|chain\\?\[0\\?\])}
# the routed repair aims this far above zero: sign-off's extraction read the top's port paths up to 10 ps
# slower in setup and 8 ps tighter in hold than the layout tool's (runs top_budget_reference, top_gate_skew)
set routed_hold_margin 12
set routed_setup_margin 10

# routing: signals up to M7, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M6-M7
set layer_adjustments {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
# gaps of one site need the half-width filler, which the dont-use list bars elsewhere, and a row of
# SLVT cells takes SLVT fillers
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
set physical_cells {TAPCELL* FILLER* DECAP*}
