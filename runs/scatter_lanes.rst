Partition size against the number of lanes
===========================================

The first syntheses put the partition well above the planned 70,000 cells at
8 lanes, so the partition was synthesized at 4 and 6 lanes as well, with the
same constraints and libraries at SS. These two are trial runs of the synthesis
alone: default effort and without the register-keeping policy of the flow, so
they come out some 5% smaller than the flow's own figure.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Cell area (um2, macros included)
     - Run
   * - 4
     - 77,180
     - 22,576
     - 17,542
     - scatter_lanes4 (trial)
   * - 6
     - 87,100
     - 24,283
     - 19,025
     - scatter_lanes6 (trial)
   * - 8
     - 93,829
     - 27,102
     - 20,472
     - scatter_pass3 (flow)

With the top at 33,413 cells, the whole design is about 409,000 cells at 8
lanes, 382,000 at 6 and 342,000 at 4, against 310,000 planned. Fewer lanes save
less than the plan's estimate of a third, because the 16-line table, the
slots, the context store and the input FIFO do not scale with the lanes.

Four lanes come nearest the planned partition size. The throughput goal of 990
link beats per kcycle assumes 8 lanes, and the plan takes a smaller count only
if synthesis forces it. It does not: 93,829 cells fit one level of the
sign-off, so the partition stays at 8 lanes, the planned size is missed by
34%, and the miss is listed. At 4 lanes the workload would run at about half
rate.
