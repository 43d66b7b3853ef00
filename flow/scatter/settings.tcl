# outline: the height is fixed at 800 rows; the width, which followed the start utilization up to the RTL freeze, is frozen
set plan_height 216.0
set start_utilization 0.62
# the outline of the RTL freeze (design specification, Outline at RTL freeze), which the locked die area
# holds; the repaired RTL's cells would round the width up by one step
set frozen_die_width 157.68
set core_margin 1.08

# macros; the side keep-out is half the pin channel, so no cell stands in the channel
set pin_channel 6.048
set macro_halo_x 3.078
set macro_halo_y 2.16
set context_gap 1.08

# pins
set pin_layers {M3 M5}
set south_prefixes {core_clk core_rst_n scan_ bus_ credit_}
set north_prefixes {line_ stat_}

# rows, taps and grid
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M6
set supply_pin_layer M6
# pitch of the M5 and M6 strap pairs
set strap_pitch 2.7

# placement
set place_density 0.70
