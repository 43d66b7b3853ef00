Top clock tree redesign
=======================

The clock breakdown of run ``top_grid`` (record *Clock latency by segment*)
showed where the time and the skew came from. The clock pin stood in the
southwest corner and a linear trunk ran east along the south strip, so the
registers of the AXI4 master in the northeast corner lay about 1,000 um of wire
from the pin. Every tap nearer the pin was then held back by a chain of LVT
delay buffers, 24 at the west tap (459 ps of the latest register's 751 ps at
SS). Delay buffers keep about 0.56 of their SS delay at FF, where a trunk hop
keeps 0.77, so the same tree put the link-side port registers after the port
budgets' reference at SS and before it at FF. The routed repair then padded the
link inputs for hold with up to ten buffers, which cost their setup at SS, and
it raised its hold aim at every endpoint by the reference register's distance
from a corner's mean, which put 13,230 buffers on scan inputs at FF (record
*Top cell growth*).

Changes
-------

- ``core_clk`` moves to the south edge, halfway between the clock pins of P0 and
  P3 (x 453.9 um, in the channel between P1 and P2). The trunk is an H-tree:
  each half runs 166 um to a branch point between two partition pins, and each
  partition tap hangs on its branch point through the same cells and about 83 um
  of wire.
- The area roots hang on the halves (west, east) or on a run up the channel at
  the pin (north). The farthest registers now lie about 570 um from the pin.
- The link and AXI4 port registers, with the clock gates in front of them, leave
  the west and east area trees for two trees of their own, fed from the two
  halves through runs of about the same length and cells.
- Early registers of every area tree take SLVT delay buffers, as high in the tree
  as every register below allows, until each lands within 20 ps of its area's
  latest. A clock gate whose registers are all early takes their shared delay
  ahead of its clock pin.
- The tap balance measures what one delay buffer added at each tap and takes
  buffers away when a round overshoots. Delay buffers are SLVT, as the trunk is.
- The clock gates whose enable comes from an AXI4 ready or ``link_valid`` are
  ``ICGx4`` and drive their leaf buffers without a buffer between.
- The routed repair keeps its hold aim of 12 ps at every endpoint. Only the core
  clock's port budgets widen by the reference register's distance from each
  corner's mean, through two variables in the constraints that the flow sets and
  sign-off leaves at zero.

Trunk width was left at the minimum: sign-off's extraction prices a wider wire
at the minimum width's resistance, so a wider non-default rule would shorten the
tree only in the flow.

Figures
-------

Before: run ``top_grid`` (layouts of commit 14bc9a5). After: run ``top_htree``,
the flow of commit 309d0c7 on the same partition views and grid, and run
``top_closure``, the flow of commit 6f5cf58 on the partition of run
``scatter_setup_margin`` and the new grid (record *Top power grid*), which is
the layout of the whole sign-off run. Port-register skew is the largest distance
of a port register's arrival from the mean of the port registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_grid``
     - ``top_htree``
     - ``top_closure``
   * - Latest register over both levels at SS (flat)
     - 751.1 ps
     - 537.9 ps
     - 577.1 ps
   * - Skew over both levels at SS, TT, FF (flat)
     - 150.5, 88.8, 103.2 ps
     - 72.0, 52.2, 49.8 ps
     - 83.4, 56.3, 63.7 ps
   * - Top flops at SS (flow)
     - 561.9 to 700.0 ps
     - 434.9 to 497.4 ps
     - 460.6 to 538.8 ps
   * - Port-register skew at SS, TT, FF (sign-off)
     - 59.9, 49.1, 54.7 ps
     - within 35.55 ps (14 of 16 clock items pass)
     - 38.8 ps at SS (listed)
   * - Clock slew at TT (sign-off)
     - 75.9 ps on 711 pins
     - 87.0 ps on 487 pins
     - 102.0 ps on 1,673 pins (listed)
   * - Sign-off setup at SS, hold at FF
     - -12.4, +4.6 ps
     - +5.8, +9.2 ps
     - +8.5, +4.0 ps
   * - Delay buffers in front of the taps
     - 102
     - 66
     - 78
   * - Hold buffers of the routed repair
     - 17,981
     - 2,667
     - 1,248
   * - Cells, routed
     - 93,347
     - 77,121
     - 83,116

Steps from ``top_grid`` to ``top_htree``, all on the same partition views: the
H-tree and port trees alone (top flops 397.2 to 507.8 ps, spread 110.6 ps at
SS, port-register skew 95.1 ps at SS in the layout tool, setup +12.0 ps);
padding the early leaves (spread 72.8 ps, port-register skew 37.9 ps, but setup
-8.9 ps on ``m_axi_awready`` into the write slices' gate enables, whose gates
now stood four levels ahead of their registers); copying those gates once for
each cluster of 16 registers, which spread each enable over 40 gate pins and
lost 100 ps on it, and was taken back; then the stronger gate cell, padding as
high in the tree as allowed and the gates driving their leaves (setup +12.0
ps).

Steps from ``top_htree`` to ``top_closure``:

- Sign-off's clock slew on ``top_htree`` was 87.0 ps at TT on 487 pins, on leaf
  nets of about 40 registers over 140 um of wire. A slew aim of 50 ps at the
  registers changed the tree, and the setup repair at the tree stage then took
  out and re-inserted about 5,700 buffers at once (5,730 cells moved over 20 um,
  measured between the steps of the stage), leaving reset and line paths up to
  770 ps short; global route's repair did the same (1,575 buffers out, -210.2
  ps). Both repairs now take out no buffers.
- The write slices' gate enables missed by 35 to 48 ps once the tree changed.
  Clocking the AXI4 port tree after the other taps gives them that room: 45 ps
  met setup (+7.0 ps in the flow) but put sign-off's port skew at 48.0 ps, 30
  ps gave 34.4 ps of port skew and -7.1 ps on the enables, and 25 ps on the
  final layout gives +8.5 ps of setup and 38.8 ps of port skew.
- LVT delay buffers inside the area trees (to scale like the gates and flops)
  made each about 70 ps long and were taken back.
- The clock slew limit went into the constraints (``set_max_transition 60
  -clock_path``). On ``top_closure`` the slew is worse than before, 102.0 ps on
  1,673 pins, on 66 leaf nets of 33 to 40 registers over 120 to 170 um of wire:
  the new grid's M7 straps take a quarter of M7's tracks, where the clock
  routes. A trial with leaf clusters of at most 20 registers and 20 um was
  stopped unfinished: it deepened the tree by 50 ps and global route's repair
  left -180.6 ps.

What the tree still leaves open: port skew and clock slew (listed), the write
slices' gate enables, which the port skew limit bounds, and the south strip's
registers, which stand next to the pin and take 20 delay buffers whose share
of their latency scales less from SS to FF than the trunk's.

Latency by segment
------------------

``make clock-breakdown`` on ``top_closure`` (flat over both levels, the layout
tool's extraction, late arrivals at SS in ps), for the registers named in its
first table: A the latest register (an AXI4 write slice's), B the earliest, C
the earliest at FF, D and E the latest partition registers at SS and FF, F and G
the earliest, H the latest link-side port register, I and J the port budgets'
references at SS and FF.

.. list-table::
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
     - 7.1
     - 7.1
     - 7.1
     - 7.1
     - 7.1
     - 7.1
     - 7.1
     - 7.1
     - 7.1
     - 7.1
   * - trunk
     - 252.2
     - 264.4
     - 42.0
     - 136.7
     - 136.7
     - 124.6
     - 124.6
     - 227.0
     - 264.4
     - 225.6
   * - tap delay buffers
     - 63.3
     - -
     - 333.8
     - 138.9
     - 138.9
     - 138.1
     - 138.1
     - 133.3
     - -
     - 88.2
   * - tap buffer
     - 20.3
     - 26.5
     - 20.3
     - 20.3
     - 20.3
     - 20.2
     - 20.2
     - 18.5
     - 26.5
     - 19.3
   * - partition pin
     - -
     - -
     - -
     - 12.3
     - 12.3
     - 12.3
     - 12.3
     - -
     - -
     - -
   * - area root
     - 27.6
     - 27.5
     - 21.9
     - -
     - -
     - -
     - -
     - 21.2
     - 27.6
     - 31.5
   * - area tree
     - 63.6
     - 122.7
     - 85.9
     - -
     - -
     - -
     - -
     - 71.0
     - 143.2
     - 121.0
   * - tree delay buffers
     - 60.0
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 22.2
     - 21.2
   * - clock gates
     - 71.8
     - 32.4
     - 28.8
     - 32.7
     - -
     - 29.4
     - 29.9
     - 70.9
     - 30.4
     - 27.7
   * - partition tree
     - -
     - -
     - -
     - 212.1
     - 233.2
     - 180.5
     - 185.5
     - -
     - -
     - -
   * - flop wire
     - 11.3
     - 13.2
     - 1.7
     - 0.2
     - 3.1
     - 4.2
     - 2.0
     - 2.9
     - 16.5
     - 2.5
   * - total
     - 577.1
     - 493.7
     - 541.4
     - 560.3
     - 551.7
     - 516.4
     - 519.6
     - 551.8
     - 537.9
     - 544.1
