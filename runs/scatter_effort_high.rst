Partition placement: repair effort
==================================

With the RTL of 22:20 UTC the placed partition missed by 124 ps at the slow
corner. Its failing paths were register to register with 25 to 30 logic cells
each, so repair could only size and swap thresholds along them. The router's
repair has an effort setting (in the tools' make include); at high effort it
tries more sizes and rebuilds per path. Repair at placement took 30 s at normal
effort, so the higher effort is affordable. Both runs used one netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Effort
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Cells
     - Time, floorplan to placement
   * - scatter_lvt_ckinv
     - normal
     - -123.8
     - -218,262
     - 103,212
     - 44 s
   * - scatter_effort_high
     - high
     - -93.3
     - -151,778
     - 104,229
     - 61 s

On the RTL of 23:07 UTC the top effort (scatter_effort_top) gave the same
placement, to the picosecond, as high effort (scatter_2325, -61.0 ps), at the same
time. The repair had nothing left to try on those paths.

High effort is now the flow's default. The remaining paths are the RTL's logic
depth and are listed for its owner. The figures are estimates (ideal clocks,
placement parasitics, typical-only SRAM views); hold, routing and the fast corner
were not run.
