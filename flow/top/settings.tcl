# floorplan, um
set south_strip 25.0
set north_strip 25.0
set west_width 117.0
set east_width 58.0
set channel 8.0

# partitions and template banks keep their pins on the top's tracks
set block_x_grid 0.432
set block_y_grid 4.32
set bank_y_grid 2.16
set bank_gap 12.0
set bank_row_gap 1.08
set bank_east_margin 3.0
set macro_halo 1.08

# fenced units by instance name; the first pattern that matches wins, and [23] picks the credit
# registers of P2 and P3, which stand with the repeater
set unit_patterns {
  repeater   {u_dispatch.repeat_* u_dispatch.u_repeat_gate* u_dispatch.credit_returned_q*[23]*}
  descriptor {u_dispatch.desc_* u_dispatch.u_desc_gate*}
  host       {u_ahb_slave.* u_host_port.* u_status_counters.* u_fabric_reset_sync.*}
  axi_port   {u_axi_master.*}
  middle     {u_line_collect.pending_q* u_line_collect.reserved_q* u_line_collect.decision_q* u_line_collect.last_grant_q*
              *_relay_q* core_reset_middle_q*}
}
set descriptor_width 27.0
set middle_width 70.0

# power grid
set rail_width 0.018
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 8.0
set bump_size 16.0
set bump_pitch 48.0

# taps
set tap_distance 25

# placement
set place_density 0.70
set scan_fanout 24
