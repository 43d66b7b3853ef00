Partition synthesis: priority searches as trees
===============================================

The first placement of the partition, on its RTL as it then stood, missed the
clock by 370 ps. The worst paths ran from the free map of the slot list through
about 40 cells in a row (``OA331`` and ``AO331``) to the offered slots and back
into the free map. The RTL writes the search for the lowest and highest free slot
as a loop of assignments, and synthesis kept that loop as a chain of one cell per
slot::

  Startpoint: u_line_table.u_slot_list.free_map[126]$_SDFFE_PP1P_
  Endpoint: u_line_table.u_slot_list.ready[1]$_SDFF_PP0_
   ...  v _117557_/Y (OA331x1_ASAP7_75t_SL)   625.40
                              -369.93   slack (VIOLATED)

Synthesis now rebuilds chains and choices that the RTL writes link by link as
trees (``-rebuild {chains choices}`` in the synthesis script). Both runs below
used one copy of the RTL, so only that setting differs. The slot list left the
worst paths, which now lie in the loop setup's multiplier, the generator's
position sum and the line table's group read pointer. Those are in the RTL's
logic depth and go to its owner.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis estimate
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Cells after placement
   * - scatter_trees_base
     - 339 ps short
     - -256.0
     - -567,319
     - 100,999
   * - scatter_trees
     - 240 ps short
     - -212.6
     - -481,988
     - 102,061

Timing is at the slow corner with ideal clocks, 20 ps of setup uncertainty and 5%
derates (10% on the SRAMs, whose views are typical only), so these figures are
estimates. Hold, routing and the fast corner were not run.
