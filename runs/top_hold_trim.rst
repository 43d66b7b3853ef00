Top hold trim: hold buffers that no corner needs
================================================

The signed-off top of run ``top_gate_leaves`` carries 13,467 hold buffers, 27%
of its growth from synthesis to routing. Run ``top_hold_trim`` takes out those
that no corner needs before the routed repair, on the same placed and routed
database up to the detailed-routing stage. Only the eco stage of the top
changed, so the partition and every earlier stage of the top are those of runs
``scatter_bar_vias`` and ``top_gate_leaves``.

What was read
-------------

The routed top of ``top_gate_leaves`` was timed once for each corner, each in a
session of its own (each corner's port budgets then count from its own
reference register, as at sign-off). For every hold buffer the worst hold path
through its output and the buffer's own delay were listed.

.. list-table:: Hold through the 13,467 hold buffers of ``top_gate_leaves``, layout tool's extraction
   :header-rows: 1

   * - Corner
     - Median hold slack through the buffer (ps)
     - Median buffer delay (ps)
   * - SS
     - 83.5
     - 21.9
   * - TT
     - 52.6
     - 15.5
   * - FF
     - 35.0
     - 11.6

Taken one at a time, 11,242 of the buffers would leave every corner at least
the routed repair's aim of 12 ps after their own delay. Most of them come from
the repairs before routing: the clock tree stage added 7,677 and global routing
3,211, both on estimated wires and with the input budgets widened for the
reference register of all corners together, while the routed repair pads only
to 12 ps on extracted wires.

Change
------

The eco stage now takes out unneeded hold buffers ahead of its repair
(``flow/common/hold_trim.tcl``). For each hold buffer it finds the worst hold
path through the buffer's output at each corner, and takes the buffer's delay
at FF for the fast corner and at SS for the other two. A buffer goes when every
corner keeps 12 ps after that delay, and the buffers whose worst paths end at
the same register share that register's spare hold, so that a chain loses no
more than its path can give. The merged nets are routed again by incremental
global and detailed routing, and the routed repair then mends what the estimate
missed.

.. code-block:: text

   hold trim: 8154 of the hold buffers have spare hold at every corner, 4260 go
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RSZ-0032] Inserted 3110 hold buffers.
   stage eco: fast setup 139.5 ps hold 12.0 ps

Result
------

.. list-table:: Before and after, final stage at SS and FF, and sign-off
   :header-rows: 1

   * - Figure
     - ``top_gate_leaves``
     - ``top_hold_trim``
   * - Hold buffers
     - 13,467
     - 9,739
   * - Routed cells
     - 82,852
     - 79,119
   * - Cell area (um2)
     - 12,532.8
     - 12,241.8
   * - Hold buffers added by the routed repair
     - 2,574
     - 3,110
   * - Final stage setup at SS / hold at FF (ps)
     - +11.5 / +7.7
     - +11.6 / +7.8
   * - Sign-off setup at SS / hold at FF (ps)
     - +13.5 / +9.6
     - +14.5 / +8.1
   * - Eco stage wall time (s)
     - 51
     - 79

The sign-off figures of ``top_hold_trim`` are from ``signoff run --only
slack,electrical,clocks`` on its layout (all 65 items pass); the whole run is
recorded in the sign-off run list. Of the 4,260 buffers taken out, 1,978 came
from the clock tree stage and 2,282 from global routing. The routed repair then
added 536 more buffers than before, on endpoints that the estimate had left
just under the aim. The net saving is 3,728 hold buffers and 291 um2 of cells.

A second pass of the same kind on the result was tried and left out. It took
out 2,984 more buffers, after which FF hold read -10.8 ps and TT +1.8 ps, and
the routed repair put 2,389 back, a saving of 595 for another detailed route.
The estimate breaks down there because the remaining buffers stand on paths
near the aim, where the change of wire load and slew when a buffer goes counts.
The 9,739 buffers that remain are those that this estimate cannot show to be
unneeded; whether fewer would do has not been checked otherwise.
