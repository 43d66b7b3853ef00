Partition placement on the RTL of 23:07 UTC
===========================================

The partition was synthesized, floorplanned, given scan flops and placed with
the flow's settings of 23:20 UTC: synthesis at high effort with chains rebuilt as
trees, the 216 um outline, LVT buffers in layout and repair at high effort. The
slow corner is timed in the functional mode with ideal clocks, placement
parasitics, 20 ps of setup uncertainty and 5% derates (10% on the SRAMs).

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (RTL of 21:58, first settings)
     - This run
   * - Synthesized cells
     - 86,168
     - 90,428 (25,378 registers, 1,228 clock gates)
   * - Outline (um)
     - 162.00 x 194.94
     - 153.36 x 216.00
   * - Start utilization (cells and macros over the core)
     - 61.6%
     - 61.8%
   * - Placed utilization
     - 70.3%
     - 69.9%
   * - Cells after placement
     - 96,282
     - 99,789
   * - SLVT share
     - not measured
     - 12.9%
   * - WNS / TNS (ps)
     - -369.9 / -892,622
     - -61.0 / -19,811
   * - Trial global route overflow (M2 to M6)
     - not run
     - 22 gcell edges, 37% of tracks used

Port buffering put 517 input and 626 output buffers in, all LVT. Repair
resized 5,364 cells (2,559 of them to SLVT) and left the worst paths in the
generator::

  Startpoint: u_generator.position_row[23]$_DFFE_PP_
  Endpoint: u_generator.position_carry[3]$_DFFE_PP_
     2    1.20   17.16   48.41   48.41 ^ u_generator.position_row[23]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
                                717.51   data arrival time
                               -61.0     slack (VIOLATED)

The 36 failing groups of build/spe_scatter/dpl/path_groups.rpt are all register
to register, with 17 to 29 logic cells and under 6 ps of wire per net, and repair
at the highest effort changes nothing, so the remaining 25 ps to the milestone of
-36 ps lie in the RTL's logic depth and went to its owner with the start and end
registers of each group. No input or output port path fails its budget.

The floorplan check passed all 78 items on the floorplan and 88 on the placed
design (macros, keep-outs, pins, layers, SLVT share, scan flops, 8 chains through
all 25,378 scan flops). Clock tree, hold, routing, the fast corner and the shift
mode were not run; the timing figures are estimates on typical-only SRAM views.

The RTL of 00:04 UTC, with the same flow, placed at -55.3 ps (TNS -22,661 ps) in
157.68 x 216 um, with 101,320 cells, 8.6% SLVT and 62 overflowing gcell edges in
a trial global route (scatter_0004). Its worst group is the line table's head
register back into itself, 20 logic cells ending in a select of fanout 39.

