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
the flow of commit 309d0c7 on the same partition views. Port-register skew is
the largest distance of a port register's arrival from the mean of the 1,140
port registers, measured in the layout tool.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_grid``
     - ``top_htree``
   * - Latest register over both levels at SS (flat)
     - 751.1 ps
     - 537.9 ps
   * - Skew over both levels at SS, TT, FF (flat)
     - 150.5, 88.8, 103.2 ps
     - 72.0, 52.2, 49.8 ps
   * - Top flops at SS
     - 561.9 to 700.0 ps
     - 434.9 to 497.4 ps
   * - Port-register skew at SS, TT, FF (layout tool)
     - 
     - 30.3, 20.0, 13.7 ps
   * - Delay buffers in front of the taps
     - 102
     - 66
   * - Hold buffers of the routed repair
     - 17,981
     - 2,667
   * - Hold buffers inserted at the tree, global route and routed stages
     - 24,772
     - 11,762
   * - Cells, routed
     - 93,347
     - 77,121
   * - Flow setup at SS, hold at SS, TT, FF
     - +3.5, +22.3, +27.2, +16.3 ps
     - +12.0, +27.5, +20.4, +11.7 ps

Steps between the two, all on the same partition views: the H-tree and port
trees alone (top flops 397.2 to 507.8 ps, spread 110.6 ps at SS, port-register
skew 95.1 ps at SS, setup +12.0 ps); padding the early leaves (spread 72.8 ps,
port-register skew 37.9 ps, but setup -8.9 ps on ``m_axi_awready`` into the
write slices' gate enables, whose gates now stood four levels ahead of their
registers); copying those gates once for each cluster of 16 registers, which
spread each enable over 40 gate pins and lost 100 ps on it, and was taken back;
then the stronger gate cell, padding as high in the tree as allowed and the
gates driving their leaves (setup +12.0 ps).

What the tree still leaves open: the south strip's registers stand next to the
pin and take 20 delay buffers, whose share of their latency scales less from SS
to FF than the trunk's. Sign-off's own figures for this layout are in the
sign-off run records.
