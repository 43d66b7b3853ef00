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
set bank_gap 18.0
set bank_row_gap 5.4
set bank_east_margin 3.0
set macro_halo 1.08

# fenced units by instance name; the first pattern that matches wins, and [23] picks the credit
# registers of P2 and P3, which stand with the repeater. The template register, the credit levels and
# the launch decision stand with the descriptor register that they load, and so does the core reset
# synchronizer, within one cycle of every unit that takes its taps. Registers listed under free stay out
# of every fence: the host's read, generation, strobe and word select registers settle beside the banks'
# word select
set unit_patterns {
  free       {u_host_port.read_data_q* u_host_port.generation_q* u_host_port.capture_* u_host_port.select_*}
  repeater   {u_dispatch.repeat_* u_dispatch.u_repeat_gate* u_dispatch.credit_returned_q*[23]* core_reset_copy_q*}
  descriptor {u_dispatch.desc_* u_dispatch.u_desc_gate* u_dispatch.template_q* u_dispatch.u_template_gate*
              u_dispatch.credit_level_q* u_dispatch.launch_q* u_core_reset_sync.*}
  reset_near {partition_reset_near_q*}
  reset_far  {partition_reset_far_q*}
  counters   {u_status_counters.*}
  host       {u_ahb_slave.* u_host_port.* u_fabric_reset_sync.*}
  axi_port   {u_axi_master.*}
  middle     {u_line_collect.pending_q* u_line_collect.reserved_q* u_line_collect.decision_q* u_line_collect.last_grant_q*
              core_reset_middle_q*}
  relay      {*_relay_q*}
}
set middle_width 30.0
set relay_width 30.0
set reset_box 6.0
set counters_width 45.0
# the arbiter and the relays take the top of the north strip, and the line chain passes below them
set strip_fence_height 10.0
# the AXI4 master stands in the northeast corner, where the lines arrive
set axi_height 135.0

# pins
set link_span 100.0

# power grid (specification, Power); pitches are those of a VDD and VSS pair
set rail_width 0.018
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 2.7
set m8_width 2.0
set m8_pitch 6.0
set m9_width 2.0
set m9_pitch 6.0
set via_cut_pitch 0.078
set partition_strap_halo 0.54
set bank_strap_offset 1.5
# the band over a partition's middle, as shift from the middle and net; the pattern's VDD strap is the
# one at partition_vdd_shift
set partition_vdd_shift -0.352
set partition_band {-1.76 VDD -1.056 VSS 0.352 VSS 1.056 VDD}
set bump_size 16.0
set bump_pitch 24.0
set pin_depth 0.2

# taps
set tap_distance 25

# placement
set place_density 0.70
set scan_fanout 24
set repeater_cell BUFx6f_ASAP7_75t_L
set repeater_pitch 60.0
set strip_link_length 200.0
set strip_link_loads 4
set strip_link_cluster 40.0
