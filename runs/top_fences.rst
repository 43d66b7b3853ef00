Top placement: fences
=====================

The router treats a region as a fence for every cell outside its group, in
global and in detailed placement: a cell of no group is never placed inside one.
The first placement fenced every unit (west region, north strip, east region and
the small boxes) and put each numbered gate into the unit that most of its loads
belonged to, so that nearly the whole die was fenced. Gates that serve several
units, above all the core reset tree, and the buffers that repair adds could then
stand only in the few strips and channels left free, and the reset path wound
around the die::

  -2115.4  u_core_reset_sync.chain[1]$_DFF_P_/QN -> u_dispatch.desc_valid_q[1]$_DFF_P_/D  cells 60 logic 2

Only the units whose place the plan fixes are now fenced, and only by their
registers and clock gates: the descriptor register at the southeast corner of the
west region, the bus repeater (with the credit registers of P2 and P3) at the east
end of P1, the AHB slave and the status counters in the north part of the west
region, the AXI4 port registers in the south part of the east region, and the
line arbiter with the status relays in the middle of the north strip. Port
buffers take the fence under their pin, repair buffers the fence where repair put
them. Every other cell is free and settles beside the registers it serves.

The arbiter first stood at the east end of the north strip, beside the output
queue. With the partition's timing views the grant to P0, which leaves the
decision register in the same cycle, missed by 469 ps over about 620 um, so the
arbiter moved above the channel between P1 and P2.

All runs used the partition views of 22:37 UTC (166.32 x 194.94 um) and one copy
of the top RTL; SS, func, ideal clocks, placement parasitics, after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - WNS (ps)
     - TNS (ps)
     - Global-route overflow
     - Cells
   * - top_fences_all
     - every unit, gates by vote
     - -2115.4
     - -334,357
     - 34,649
     - 68,920
   * - top_fences_registers
     - five small fences, registers only
     - -369.5
     - -93,600
     - 0
     - 61,888
   * - top_middle_arbiter
     - as above, arbiter in the middle
     - -228.8
     - -50,681
     - 17,917
     - 62,903

The output queue of the AXI4 master, now free, settles along the east end of the
north strip, where the lines arrive, and not in the east region. The overflow of
the last run lies at the top of the channel between P1 and P2, where the line
data of P1 and P2 meet the arbiter. Detailed routing was not run.
