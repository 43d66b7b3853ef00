Clock latency by segment
========================

The core clock enters at the clock pin in the southwest corner and runs east
along the south strip on a trunk of ``BUFx24`` buffers (``clock_trunk_0`` to
``clock_trunk_6``) 120 um apart. A tap (``BUFx16f``) under each partition's
clock pin and under each of the four area roots takes the clock off the trunk,
and each tap has a chain of ``BUFx2`` delay buffers in front of it
(``clock_tap_*_delay_*``). The clock tree stage adds these at SS, on placement
estimates, until every tap's latest register lies within 10 ps of the latest of
all. Behind a partition's tap the clock crosses the partition pin into the
partition's own tree. Behind an area root it runs through the area's tree
(``clkbuf_*``), and often through a clock gate, to the flops.

All figures below are from runs ``scatter_grid`` and ``top_grid`` (the layouts
of commit 14bc9a5), timed flat over both levels with each level's SPEF from the
layout tool's extraction, as ``make flat-timing`` does. Arrivals are late
arrivals of the rising edge, with the constraints' 5% derate, at SS and FF. The
tables are the output of ``make clock-breakdown`` at commit c0e824d
(``scripts/clock_breakdown.py`` writes them into
``build/analysis/clock_breakdown.rst``).

Each segment runs from the input of its cell to the input of the next cell, so
it holds the cell's delay and the wire that the cell drives on the path. The
flop row is the wire from the last tree buffer to the register, and the
partition pin row the wire from a partition's tap to the first buffer of the
partition's tree, over the top's net and the partition's port net. Two lengths
are given for the wire of each segment. "Net routed" is the routed length of
the whole net in the routed database, branches to other loads included, and
"Driver to load" is the Manhattan distance from the driving pin to the load pin
on the path. The route of a single branch was not measured.

Registers
---------

The latest and earliest register over both levels at each corner, the latest
and earliest partition register, the latest link-side port register
(``u_dispatch.ingress_*``), the latest AXI4-side port register (a register of
``u_axi_master`` on a path to or from an ``m_axi_*`` port) and the reference
register of the port budgets at each corner. The reference is the top's own
register nearest the mean arrival, midway between early and late, as sign-off
takes it one corner a session. The mean of the top's registers is 629.4 ps at
SS and 425.2 ps at FF on this extraction, where sign-off's own extraction gave
639.8 ps at SS.

.. list-table:: Chosen registers, late arrival in ps (top_grid)
   :header-rows: 1

   * - Key
     - Register
     - Chosen as
     - SS
     - FF
   * - A
     - ``u_dispatch.ingress_data_q[213]$_DFF_P_/CLK``
     - latest register at SS, latest link-side port register at SS, latest link-side port register at FF
     - 751.1
     - 446.5
   * - B
     - ``u_axi_master.w_slice[4].data_q[55]$_DFF_P_/CLK``
     - latest AXI4-side port register at SS, latest register at FF, latest AXI4-side port register at FF
     - 718.8
     - 509.7
   * - C
     - ``u_axi_master.scan_en_q$_DFF_P_/CLK``
     - earliest register at SS
     - 600.6
     - 436.2
   * - D
     - ``u_host_port.read_data_q[21]$_DFFE_PP_/CLK``
     - earliest register at FF
     - 694.6
     - 406.5
   * - E
     - ``u_scatter_0/u_drain.line_addr[30]$_DFFE_PP_/CLK``
     - latest partition register at SS
     - 745.8
     - 467.9
   * - F
     - ``u_scatter_3/u_drain.moved_line[79]$_DFF_P_/CLK``
     - latest partition register at FF
     - 713.0
     - 498.2
   * - G
     - ``u_scatter_3/u_generator.u_loop_setup.row_length[2]$_DFFE_PP_/CLK``
     - earliest partition register at SS
     - 665.7
     - 457.4
   * - H
     - ``u_scatter_0/u_generator.u_loop_setup.stride_triple[137]$_DFFE_PP_/CLK``
     - earliest partition register at FF
     - 702.7
     - 430.9
   * - I
     - ``u_dispatch.credit_returned_q[3]$_DFF_P_/CLK``
     - port budgets' reference register at SS
     - 671.2
     - 425.9
   * - J
     - ``u_axi_master.g_entry[4].addr_q[27]$_DFF_P_/CLK``
     - port budgets' reference register at FF
     - 631.7
     - 454.9

The latest register over both levels is A at SS (751.1 ps) and B at FF
(509.7 ps), and the earliest is C at SS (600.6 ps) and D at FF (406.5 ps). The
skew over both levels is therefore 150.5 ps at SS and 103.2 ps at FF, as the flat
timing reports.

Where the time goes
-------------------

.. list-table:: By kind of segment at SS, in ps (top_grid)
   :header-rows: 1

   * - Segment
     - A
     - B
     - C
     - D
     - E
     - F
     - G
     - H
     - I
     - J
   * - clock pin
     - 6.6
     - 6.6
     - 6.6
     - 6.6
     - 6.6
     - 6.6
     - 6.6
     - 6.6
     - 6.6
     - 6.6
   * - trunk
     - 33.3
     - 304.0
     - 304.0
     - 33.3
     - 82.8
     - 269.0
     - 269.0
     - 82.8
     - 170.4
     - 304.0
   * - tap delay buffers
     - 458.9
     - 46.5
     - 46.5
     - 458.9
     - 361.8
     - 146.4
     - 146.4
     - 361.8
     - 361.7
     - 46.5
   * - tap buffer
     - 25.6
     - 63.9
     - 63.9
     - 25.6
     - 21.0
     - 20.9
     - 20.9
     - 21.0
     - 20.6
     - 63.9
   * - partition pin
     - -
     - -
     - -
     - -
     - 12.2
     - 12.2
     - 12.2
     - 12.2
     - -
     - -
   * - area root
     - 32.2
     - 45.0
     - 45.0
     - 32.2
     - -
     - -
     - -
     - -
     - 23.0
     - 48.8
   * - area tree
     - 128.5
     - 164.4
     - 132.9
     - 106.6
     - -
     - -
     - -
     - -
     - 84.4
     - 120.8
   * - clock gates
     - 61.9
     - 79.2
     - -
     - 30.1
     - 33.4
     - -
     - 29.3
     - 31.7
     - -
     - 34.6
   * - partition tree
     - -
     - -
     - -
     - -
     - 227.9
     - 255.3
     - 176.8
     - 186.4
     - -
     - -
   * - flop wire
     - 4.2
     - 9.3
     - 1.9
     - 1.2
     - 0.2
     - 2.7
     - 4.6
     - 0.2
     - 4.5
     - 6.7
   * - total
     - 751.1
     - 718.8
     - 600.6
     - 694.6
     - 745.8
     - 713.0
     - 665.7
     - 702.7
     - 671.2
     - 631.7

.. list-table:: By kind of segment at FF, in ps (top_grid)
   :header-rows: 1

   * - Segment
     - A
     - B
     - C
     - D
     - E
     - F
     - G
     - H
     - I
     - J
   * - clock pin
     - 3.9
     - 3.9
     - 3.9
     - 3.9
     - 3.9
     - 3.9
     - 3.9
     - 3.9
     - 3.9
     - 3.9
   * - trunk
     - 23.4
     - 232.3
     - 232.3
     - 23.4
     - 62.8
     - 207.1
     - 207.1
     - 62.8
     - 129.9
     - 232.3
   * - tap delay buffers
     - 255.5
     - 26.7
     - 26.7
     - 255.5
     - 200.5
     - 82.1
     - 82.1
     - 200.5
     - 200.6
     - 26.7
   * - tap buffer
     - 17.3
     - 55.0
     - 55.0
     - 17.3
     - 12.5
     - 12.4
     - 12.4
     - 12.5
     - 13.1
     - 55.0
   * - partition pin
     - -
     - -
     - -
     - -
     - 12.3
     - 12.3
     - 12.3
     - 12.3
     - -
     - -
   * - area root
     - 23.3
     - 29.5
     - 29.5
     - 23.3
     - -
     - -
     - -
     - -
     - 15.8
     - 33.8
   * - area tree
     - 84.9
     - 110.4
     - 86.7
     - 65.9
     - -
     - -
     - -
     - -
     - 58.3
     - 77.9
   * - clock gates
     - 33.7
     - 42.3
     - -
     - 15.9
     - 17.7
     - -
     - 15.9
     - 16.7
     - -
     - 18.5
   * - partition tree
     - -
     - -
     - -
     - -
     - 158.0
     - 177.3
     - 119.2
     - 121.9
     - -
     - -
   * - flop wire
     - 4.4
     - 9.5
     - 2.0
     - 1.3
     - 0.2
     - 3.0
     - 4.5
     - 0.2
     - 4.3
     - 6.7
   * - total
     - 446.5
     - 509.7
     - 436.2
     - 406.5
     - 467.9
     - 498.2
     - 457.4
     - 430.9
     - 425.9
     - 454.9

The trunk costs 0.378 ps a micron at SS and 0.291 ps at FF (six hops of
119.1 um from buffer to buffer, 270.0 ps and 208.2 ps). The east area is fed
from the last trunk buffer through its tap, whose wire runs 233 um to the root,
so B and C spend 304.0 ps in the trunk and 63.9 ps in the tap before their root.

The delay buffers are the largest single cost. The west tap has 24 of them, 23
from the first balance round and one from the last, and they take 458.9 ps of
A's 751.1 ps at SS, about 19 ps each. Behind them the west root, four tree
levels, a gate delay buffer and a clock gate take another 222.6 ps. The other
taps have 18 (south and ``u_scatter_0``), 14 (``u_scatter_1``), 10
(``u_scatter_2``), 9 (north), 7 (``u_scatter_3``) and 2 (east).

In a partition the clock spends 12.2 ps on the partition pin (84 um, of which
70 um is the partition's own port net) and 177 to 255 ps in the partition's
tree, six or seven levels deep, at SS.

.. list-table:: A, latest register at SS and latest link-side port register (top_grid)
   :header-rows: 1

   * - Segment
     - SS (ps)
     - FF (ps)
     - FF/SS
     - Net routed (um)
     - Driver to load (um)
   * - clock pin
     - 6.6
     - 3.9
     - 0.59
     - 11.0
     - 11.0
   * - trunk_0
     - 33.3
     - 23.4
     - 0.70
     - 138.8
     - 52.3
   * - tap delay buffers (24)
     - 458.9
     - 255.5
     - 0.56
     - 3.4
     - 4.0
   * - tap west
     - 25.6
     - 17.3
     - 0.68
     - 53.9
     - 48.6
   * - area root west
     - 32.2
     - 23.3
     - 0.72
     - 81.3
     - 44.4
   * - area tree 1
     - 33.7
     - 22.6
     - 0.67
     - 160.4
     - 51.5
   * - gate delay buffer
     - 33.6
     - 18.6
     - 0.55
     - 3.1
     - 2.5
   * - clock gate
     - 28.3
     - 15.1
     - 0.54
     - 0.4
     - 0.4
   * - area tree 2
     - 42.5
     - 29.8
     - 0.70
     - 155.9
     - 39.5
   * - area tree 3
     - 26.2
     - 17.4
     - 0.66
     - 41.2
     - 13.1
   * - area tree 4
     - 26.0
     - 15.3
     - 0.59
     - -
     - 0.0
   * - flop
     - 4.2
     - 4.4
     - 1.07
     - 46.7
     - 6.4
   * - total
     - 751.1
     - 446.5
     - 0.59
     - 
     - 

.. list-table:: B, latest register at FF and latest AXI4-side port register (top_grid)
   :header-rows: 1

   * - Segment
     - SS (ps)
     - FF (ps)
     - FF/SS
     - Net routed (um)
     - Driver to load (um)
   * - clock pin
     - 6.6
     - 3.9
     - 0.59
     - 11.0
     - 11.0
   * - trunk_0
     - 40.1
     - 30.7
     - 0.77
     - 138.8
     - 119.1
   * - trunk_1
     - 45.0
     - 34.6
     - 0.77
     - 124.5
     - 119.1
   * - trunk_2
     - 42.5
     - 32.2
     - 0.76
     - 118.5
     - 119.1
   * - trunk_3
     - 47.4
     - 37.3
     - 0.79
     - 129.5
     - 119.1
   * - trunk_4
     - 49.8
     - 39.1
     - 0.78
     - 129.8
     - 119.1
   * - trunk_5
     - 45.2
     - 34.3
     - 0.76
     - 124.1
     - 119.1
   * - trunk_6
     - 34.0
     - 24.1
     - 0.71
     - 64.8
     - 64.2
   * - tap delay buffers (2)
     - 46.5
     - 26.7
     - 0.57
     - 1.3
     - 1.6
   * - tap east
     - 63.9
     - 55.0
     - 0.86
     - 239.4
     - 233.3
   * - area root east
     - 45.0
     - 29.5
     - 0.66
     - 21.7
     - 4.2
   * - area tree 1
     - 28.9
     - 18.5
     - 0.64
     - 46.9
     - 4.0
   * - area tree 2
     - 20.2
     - 12.9
     - 0.64
     - 30.4
     - 30.1
   * - gate delay buffer
     - 24.3
     - 13.8
     - 0.57
     - 0.2
     - 0.3
   * - clock gate
     - 54.9
     - 28.5
     - 0.52
     - 32.1
     - 30.6
   * - area tree 3
     - 48.1
     - 32.0
     - 0.67
     - 74.5
     - 68.8
   * - area tree 4
     - 42.5
     - 32.3
     - 0.76
     - 118.8
     - 91.0
   * - area tree 5
     - 24.7
     - 14.7
     - 0.60
     - -
     - 0.0
   * - flop
     - 9.3
     - 9.5
     - 1.03
     - 70.0
     - 53.6
   * - total
     - 718.8
     - 509.7
     - 0.71
     - 
     - 

.. list-table:: C, earliest register at SS (top_grid)
   :header-rows: 1

   * - Segment
     - SS (ps)
     - FF (ps)
     - FF/SS
     - Net routed (um)
     - Driver to load (um)
   * - clock pin
     - 6.6
     - 3.9
     - 0.59
     - 11.0
     - 11.0
   * - trunk_0
     - 40.1
     - 30.7
     - 0.77
     - 138.8
     - 119.1
   * - trunk_1
     - 45.0
     - 34.6
     - 0.77
     - 124.5
     - 119.1
   * - trunk_2
     - 42.5
     - 32.2
     - 0.76
     - 118.5
     - 119.1
   * - trunk_3
     - 47.4
     - 37.3
     - 0.79
     - 129.5
     - 119.1
   * - trunk_4
     - 49.8
     - 39.1
     - 0.78
     - 129.8
     - 119.1
   * - trunk_5
     - 45.2
     - 34.3
     - 0.76
     - 124.1
     - 119.1
   * - trunk_6
     - 34.0
     - 24.1
     - 0.71
     - 64.8
     - 64.2
   * - tap delay buffers (2)
     - 46.5
     - 26.7
     - 0.57
     - 1.3
     - 1.6
   * - tap east
     - 63.9
     - 55.0
     - 0.86
     - 239.4
     - 233.3
   * - area root east
     - 45.0
     - 29.5
     - 0.66
     - 21.7
     - 4.2
   * - area tree 1
     - 27.4
     - 16.9
     - 0.62
     - 46.9
     - 1.4
   * - area tree 2
     - 20.7
     - 12.9
     - 0.62
     - 34.7
     - 3.0
   * - area tree 3
     - 16.1
     - 10.5
     - 0.65
     - 3.3
     - 2.9
   * - area tree 4
     - 24.6
     - 17.2
     - 0.70
     - 21.8
     - 9.5
   * - area tree 5
     - 24.5
     - 16.8
     - 0.68
     - 5.0
     - 3.2
   * - area tree 6
     - 19.6
     - 12.5
     - 0.64
     - -
     - 0.0
   * - flop
     - 1.9
     - 2.0
     - 1.04
     - 50.0
     - 6.8
   * - total
     - 600.6
     - 436.2
     - 0.73
     - 
     - 

.. list-table:: D, earliest register at FF (top_grid)
   :header-rows: 1

   * - Segment
     - SS (ps)
     - FF (ps)
     - FF/SS
     - Net routed (um)
     - Driver to load (um)
   * - clock pin
     - 6.6
     - 3.9
     - 0.59
     - 11.0
     - 11.0
   * - trunk_0
     - 33.3
     - 23.4
     - 0.70
     - 138.8
     - 52.3
   * - tap delay buffers (24)
     - 458.9
     - 255.5
     - 0.56
     - 3.4
     - 4.0
   * - tap west
     - 25.6
     - 17.3
     - 0.68
     - 53.9
     - 48.6
   * - area root west
     - 32.2
     - 23.3
     - 0.72
     - 81.3
     - 44.4
   * - area tree 1
     - 30.5
     - 19.5
     - 0.64
     - 160.4
     - 18.0
   * - area tree 2
     - 20.2
     - 12.7
     - 0.63
     - 8.5
     - 8.8
   * - area tree 3
     - 27.5
     - 16.5
     - 0.60
     - 213.8
     - 4.3
   * - clock gate
     - 30.1
     - 15.9
     - 0.53
     - 0.1
     - 0.1
   * - area tree 4
     - 28.4
     - 17.2
     - 0.61
     - -
     - 0.0
   * - flop
     - 1.2
     - 1.3
     - 1.06
     - 59.9
     - 8.4
   * - total
     - 694.6
     - 406.5
     - 0.59
     - 
     - 

.. list-table:: E, latest partition register at SS (top_grid with scatter_grid)
   :header-rows: 1

   * - Segment
     - SS (ps)
     - FF (ps)
     - FF/SS
     - Net routed (um)
     - Driver to load (um)
   * - clock pin
     - 6.6
     - 3.9
     - 0.59
     - 11.0
     - 11.0
   * - trunk_0
     - 40.1
     - 30.7
     - 0.77
     - 138.8
     - 119.1
   * - trunk_1
     - 42.7
     - 32.1
     - 0.75
     - 124.5
     - 83.2
   * - tap delay buffers (18)
     - 361.8
     - 200.5
     - 0.55
     - 15.7
     - 16.7
   * - tap u_scatter_0
     - 21.0
     - 12.5
     - 0.60
     - -
     - 0.0
   * - partition pin
     - 12.2
     - 12.3
     - 1.01
     - 84.4
     - 83.1
   * - partition tree 1
     - 44.0
     - 32.8
     - 0.75
     - 125.7
     - 74.6
   * - partition tree 2
     - 28.7
     - 19.7
     - 0.68
     - 61.7
     - 40.6
   * - partition tree 3
     - 53.1
     - 39.6
     - 0.75
     - 239.3
     - 48.5
   * - partition tree 4
     - 34.2
     - 22.4
     - 0.66
     - 57.9
     - 16.0
   * - partition tree 5
     - 39.9
     - 26.7
     - 0.67
     - 37.7
     - 12.0
   * - partition clock gate
     - 33.4
     - 17.7
     - 0.53
     - 2.5
     - 2.5
   * - partition tree 6
     - 28.0
     - 16.8
     - 0.60
     - -
     - 0.0
   * - flop
     - 0.2
     - 0.2
     - 1.14
     - 2.9
     - 1.6
   * - total
     - 745.8
     - 467.9
     - 0.63
     - 
     - 

.. list-table:: I, reference register at SS (top_grid)
   :header-rows: 1

   * - Segment
     - SS (ps)
     - FF (ps)
     - FF/SS
     - Net routed (um)
     - Driver to load (um)
   * - clock pin
     - 6.6
     - 3.9
     - 0.59
     - 11.0
     - 11.0
   * - trunk_0
     - 40.1
     - 30.7
     - 0.77
     - 138.8
     - 119.1
   * - trunk_1
     - 45.0
     - 34.6
     - 0.77
     - 124.5
     - 119.1
   * - trunk_2
     - 42.5
     - 32.2
     - 0.76
     - 118.5
     - 119.1
   * - trunk_3
     - 42.7
     - 32.4
     - 0.76
     - 129.5
     - 61.4
   * - tap delay buffers (18)
     - 361.7
     - 200.6
     - 0.55
     - 15.9
     - 16.3
   * - tap south
     - 20.6
     - 13.1
     - 0.64
     - 8.7
     - 8.2
   * - area root south
     - 23.0
     - 15.8
     - 0.68
     - 5.1
     - 1.9
   * - area tree 1
     - 26.5
     - 19.5
     - 0.74
     - 93.9
     - 93.5
   * - area tree 2
     - 35.1
     - 24.9
     - 0.71
     - 153.9
     - 69.7
   * - area tree 3
     - 22.9
     - 13.9
     - 0.61
     - -
     - 0.0
   * - flop
     - 4.5
     - 4.3
     - 0.97
     - 49.7
     - 47.5
   * - total
     - 671.2
     - 425.9
     - 0.63
     - 
     - 

.. list-table:: J, reference register at FF (top_grid)
   :header-rows: 1

   * - Segment
     - SS (ps)
     - FF (ps)
     - FF/SS
     - Net routed (um)
     - Driver to load (um)
   * - clock pin
     - 6.6
     - 3.9
     - 0.59
     - 11.0
     - 11.0
   * - trunk_0
     - 40.1
     - 30.7
     - 0.77
     - 138.8
     - 119.1
   * - trunk_1
     - 45.0
     - 34.6
     - 0.77
     - 124.5
     - 119.1
   * - trunk_2
     - 42.5
     - 32.2
     - 0.76
     - 118.5
     - 119.1
   * - trunk_3
     - 47.4
     - 37.3
     - 0.79
     - 129.5
     - 119.1
   * - trunk_4
     - 49.8
     - 39.1
     - 0.78
     - 129.8
     - 119.1
   * - trunk_5
     - 45.2
     - 34.3
     - 0.76
     - 124.1
     - 119.1
   * - trunk_6
     - 34.0
     - 24.1
     - 0.71
     - 64.8
     - 64.2
   * - tap delay buffers (2)
     - 46.5
     - 26.7
     - 0.57
     - 1.3
     - 1.6
   * - tap east
     - 63.9
     - 55.0
     - 0.86
     - 239.4
     - 233.3
   * - area root east
     - 48.8
     - 33.8
     - 0.69
     - 21.7
     - 7.9
   * - clock gate
     - 34.6
     - 18.5
     - 0.53
     - 5.1
     - 5.1
   * - area tree 1
     - 35.8
     - 23.4
     - 0.65
     - 56.8
     - 46.0
   * - area tree 2
     - 33.5
     - 23.4
     - 0.70
     - 144.5
     - 45.0
   * - area tree 3
     - 25.4
     - 15.9
     - 0.62
     - 24.1
     - 0.4
   * - area tree 4
     - 26.0
     - 15.2
     - 0.59
     - -
     - 0.0
   * - flop
     - 6.7
     - 6.7
     - 1.01
     - 77.3
     - 12.5
   * - total
     - 631.7
     - 454.9
     - 0.72
     - 
     - 

The tables of F, G and H are in the make target's output.

From SS to FF
-------------

The kinds of segment scale differently from SS to FF. A delay buffer keeps
0.55 to 0.57 of its SS delay and a clock gate 0.52 to 0.55, while a trunk hop
keeps 0.70 to 0.79, the east tap with its long wire 0.86 and the wires into the
flops and across the partition pin all of it. The taps were balanced at SS, so
a tap that stands in delay buffers for trunk hops that another tap takes comes
earlier than the other at FF.

The same tree puts the latest link-side register A 79.9 ps after the SS
reference register I at SS and 8.4 ps before the FF reference register J at FF
(midway between early and late, as the budgets count: 71.0 ps after and 7.0 ps
before). The link-side registers are thus late against the port budgets'
reference at SS and early at FF, a swing of 78 ps (88.3 ps in late arrivals).

.. list-table:: Link-side port register A less the reference register, by kind of segment, in ps (top_grid)
   :header-rows: 1

   * - Segment
     - SS reference, at SS
     - SS reference, at FF
     - FF reference, at SS
     - FF reference, at FF
   * - clock pin
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - trunk
     - -137.1
     - -106.5
     - -270.7
     - -208.9
   * - tap delay buffers
     - 97.1
     - 54.9
     - 412.4
     - 228.8
   * - tap buffer
     - 5.0
     - 4.2
     - -38.3
     - -37.7
   * - partition pin
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - area root
     - 9.2
     - 7.5
     - -16.6
     - -10.5
   * - area tree
     - 44.0
     - 26.7
     - 7.7
     - 7.0
   * - clock gates
     - 61.9
     - 33.7
     - 27.3
     - 15.2
   * - partition tree
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - flop wire
     - -0.3
     - 0.1
     - -2.5
     - -2.3
   * - total
     - 79.9
     - 20.6
     - 119.3
     - -8.4

Against J, the reference at FF in the east area, A goes from 119.3 ps after it
at SS to 8.4 ps before it at FF, a swing of 127.7 ps. Of it, 183.6 ps comes from
the west tap's 24 delay buffers against the east tap's 2. A's delay buffers lose
203.4 ps from SS to FF, while the trunk, which J runs to its east end and A
leaves at its first buffer, loses 71.7 ps on J's path and 9.9 ps on A's, which
gives 61.8 ps back. The clock gates on A's path take another 12.1 ps.

Against I, the reference at SS in the south area behind 18 delay buffers and
three more trunk hops, A goes from 79.9 ps to 20.6 ps after it, a swing of
59.3 ps. Of it, 42.2 ps comes from the six delay buffers that A has more,
28.2 ps from A's gate delay buffer and clock gate and 17.3 ps from the west
area's tree, less 30.6 ps that the trunk gives back.

For the same reason the earliest register lies in the east area at SS (C) and in
the west area at FF (D).

Not measured
------------

* Sign-off's extraction, whose mean arrival at SS is 10.4 ps later than the one
  here, was not run on these paths.
* The typical corner was left out (``CLOCK_CORNERS`` takes it), as were the
  ``hclk`` tree and the SRAM clock pins.
* Routed lengths are those of whole nets. The length of the branch on the path
  is given only as the Manhattan distance from driver to load.
