# a floorplan that breaks the plan: old height, denser start, routing on M7, grant on the south edge and no pin channel keep-out
set plan_height 195.0
set start_utilization 0.70
set core_margin 1.08
set pin_channel 6.048
set macro_halo_x 1.08
set macro_halo_y 2.16
set pin_layers {M3 M5}
set south_prefixes {core_clk core_rst_n scan_ bus_ credit_ line_grant}
set north_prefixes {line_ stat_}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M7
set supply_pin_layer M6
set place_density 0.70
