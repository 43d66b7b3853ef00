Top placement with the partition's views
========================================

First placement of the whole top on the partition's placed abstract and timing
views (157.68 x 216 um, 00:23 UTC) and the top RTL of 00:20 UTC: 32,238 cells and
15,269 registers from synthesis, 66,902 cells after scan, port buffers and
repair, 10,596 um2 of cells, 16 template banks and four partitions on a die of
846.7 x 267.0 um. SS, func, ideal clocks, placement parasitics::

  stage dpl: worst slack -244.9 ps, total negative slack -86234.2 ps, worst hold slack -10.9 ps, 66902 cells

Seven groups of paths fail, and repair mends none of them (cells = cells on the
path, logic = cells other than buffers and inverters)::

  -244.9  u_axi_master.load_q -> u_axi_master.w_data_q[198]   cells 33 logic 6
  -238.8  u_axi_master.load_q -> u_axi_master.aw_addr_q[24]   cells 33 logic 6
  -228.8  u_axi_master.load_q -> u_axi_master.w_strb_q[41]    cells 29 logic 6
  -228.5  m_axi_wready        -> u_axi_master.release_q       cells 17 logic 3
  -209.0  m_axi_wready        -> u_axi_master.load_q          cells 16 logic 3
  -184.2  m_axi_awready       -> u_axi_master.written_q       cells 16 logic 1
  -176.8  u_scatter_2/scan_out[4] -> scan_out[20]             cells 15 logic 2

The first six are the RTL's: the queue's output select drives about 620 output
register inputs through the read multiplexer, and the ready inputs reach the
queue bookkeeping behind their 355 ps budget. They went to the RTL's owner. The
last is the pin plan's: the partitions take their scan pins on their south
edges and the top's scan pins stand on the north edge, so each chain runs around
its partition in the functional mode's 142 ps port budget.

Global routing (M2 to M7, not part of the flow yet) reported 19,565 tracks of
overflow, all at the channels and partition edges and 15 gcells in the north
strip. The south strip, which carries the bus (review finding R12), has none.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells and taps (um2)
     - Free area (um2)
     - Utilization
   * - West region
     - 2,755
     - 14,097
     - 19.5%
   * - South strip
     - 1,936
     - 21,947
     - 8.8%
   * - North strip
     - 4,078
     - 21,261
     - 19.2%
   * - East region
     - 795
     - 12,549
     - 6.3%
   * - Channels
     - 1,513
     -
     -

Not run: the clock tree, hold repair, the fast corner, the shift mode's timing
and detailed routing. The figures rest on the partition's pre-clock-tree views
and on typical-only SRAM views, so they are estimates.
