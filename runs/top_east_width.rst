Top floorplan: width of the east region
=======================================

With every unit fenced, the east region of the plan (58 um) held the AXI4
master's output queue, 11 lines of 620 bits in flops with an 11-way read
multiplexer, and global routing overflowed there by up to ten times the tracks on
a stand-in partition (231,000 tracks in all against 53,000 with a 90 um region).
A wider east region was tried again once only the port registers were fenced.

Both runs used the partition views of 00:23 UTC (157.68 x 216 um) and the top RTL
of 00:20 UTC; SS, func, ideal clocks, placement parasitics, after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - East region (um)
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Global-route overflow
     - Cells
   * - top_east90
     - 90
     - 878.7 x 267.0
     - -352.7
     - -59,941
     - 5,966
     - 65,768
   * - top_first_place
     - 58
     - 846.7 x 267.0
     - -244.9
     - -86,234
     - 19,565
     - 66,902

Once the queue is free it leaves the east region for the north strip, and the
wider region no longer pays for itself: the worst slack is better at 58 um, the
total worse, and the die grows 32 um. The plan's 58 um stays. The figures move
by 100 ps and more between runs that differ only in such a setting, so neither
run settles the queue's placement.
