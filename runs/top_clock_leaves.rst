Top clock leaves: slew and port skew on the new grid
====================================================

Run ``top_closure`` (layout of commit 6f5cf58) left two clock items of the top
open in its whole sign-off run: port skew 38.8 ps at SS against 35.55 ps, on
the AXI4 write slices' registers, and clock slew 102.0 ps at TT against 60 ps
on 1,673 of 16,055 register pins. This record follows the class from what was
read to the layout of run ``top_gate_leaves``. Every run below starts from the
same placed top on the partition views of run ``scatter_bar_vias`` and differs
only from the tree stage on, unless it says otherwise; the flow's figures are
the layout tool's, at SS unless named.

What was read
-------------

* Sign-off's TT parasitics of ``top_closure``, timed in the layout tool at TT:
  59 leaf nets above 60 ps. The worst, 102.0 ps, is a leaf of 39 registers
  with 172 um of routed wire, whose BUFx24 driver gives 15.8 ps at its output;
  all 59 lie in the east region (x 700 to 850 um), with 24 to 40 registers and
  116 to 187 um of wire each.
* The half-perimeter of those leaves, driver included, was 82 to 89 um, and
  every one had its driver at x 786 to 788 um, while its registers stood at x
  828 to 845 um. The AXI4 master's region is a fence from x 788.6 um. Clock
  buffers and repair buffers belong to no group, and the detailed placer keeps
  a cell of no group out of every fence, so a leaf buffer that the tree builder
  had put at its cluster's middle inside the fence was legalized to the
  fence's west edge, 40 to 60 um from its registers.
* The same edge held about 1,500 repair buffers in 22 x 22 um (784
  ``rebuffer`` and 734 ``load_slew``), most of them on the line bits from the
  last line stage to the AXI4 master's entries.
* The worst setup path of sign-off on ``top_closure`` besides a partition's
  output was ``m_axi_wready`` into the write slices' clock gate enables (+8.9
  ps): the gate of ``w_slice[4]`` stood at the AXI4 pins, its clock pin 160 ps
  before the reference register at SS, and its output reached its leaves 62 to
  70 ps later through up to 120 um of wire to the fence's edge.

Runs
----

.. list-table:: Runs of the class, flow figures at SS unless named
   :header-rows: 1
   :widths: 16 40 44

   * - Run
     - Change
     - Result
   * - ``top_gate_move``
     - each port gate moved to the middle of its leaves
     - tree stage -60.1 ps: the enable then ran about 100 um through three
       repair buffers (95 ps); taken back
   * - ``top_split45``
     - a leaf whose registers spread over 45 um shares copies of its buffer (33
       copies)
     - global route's repair -73.4 ps, detailed routing left 10 markers at x
       780 to 782 um, y 241 to 244 um, among the repair buffers at the fence's
       edge; stopped
   * - ``top_regroup``
     - clock and repair buffers join the fence where the tree builder or the
       repair put them, at the tree stage and at global route; AXI4 port lead 15
       ps
     - tree stage +0.9 ps and hold +16.2 ps (-15.6 and -7.5 before); routed
       clean; final -28.4 ps on one line bit, from a last-stage register at x
       661.7 um to the entries; leaves now among their registers, but a leaf of
       31 to 40 registers over about 40 x 40 um still took 110 to 150 um of
       wire, 97.3 ps at SS
   * - ``top_split``
     - leaves of more than 16 registers over 30 um share copies (321); AXI4 port
       lead 25 ps; the east region's tree 20 ps after the other taps (the last
       line stage and the entries share only the trunk's root, so the 5%
       derates weigh on about 480 ps of insertion on each side)
     - final -4.1 ps, on the ``m_axi_wready`` enables (the gates now drive more
       leaves); hold +12.0 ps at FF; two leaves over 60 ps at SS
   * - ``top_leaves``
     - the port gates' leaves keep their buffers; leaves of more than 32
       registers share copies whatever their spread (443)
     - final +0.6 ps, hold +12.0 ps at FF, flops 449.6 to 506.5 ps at SS;
       ``signoff run --only clocks``: port skew 26.6, 21.1 and 22.5 ps at SS,
       TT and FF (pass; the write slices' registers now the earliest, 26.6 ps
       before the mean), slew 82.7 ps at TT on 76 pins, on the port gates'
       leaves and one west leaf of 10 registers over 160 um
   * - ``top_gate_leaves``
     - the port gates' leaves share copies too, and any leaf whose registers
       spread over 60 um (455 copies); AXI4 port lead 30 ps
     - final +11.5 ps, hold +7.7 ps at FF, flops 459.2 to 513.2 ps at SS
       (spread 54.0 ps, 97.2 ps on ``top_regroup``), worst leaf slew 55.8 ps at
       SS; 82,852 cells; whole sign-off below

For comparison, the flow of ``top_closure`` with only the two floorplan fixes of
this milestone (north pin rows, template register bits) gave +6.0 ps after its
routed repair on the same partition views.

Whole sign-off on top_gate_leaves
---------------------------------

The first whole run on this layout failed only on the pending rows of the top's
DRC and clocks, under which nothing failed any more; with the rows removed the
same run says SIGNOFF PASS (30 checks, record ``runs/signoff_runs.rst``). Its
clock figures against ``top_closure``:

.. list-table:: Clock items of the top in the whole sign-off run
   :header-rows: 1

   * - Item
     - Limit
     - ``top_closure``
     - ``top_gate_leaves``
   * - Port skew at SS, TT, FF (ps)
     - 35.55
     - 38.8, 29.3, 24.8
     - 30.1, 23.8, 24.9
   * - Clock slew at TT (ps)
     - 60
     - 102.0 on 1,673 pins
     - 52.0, no pin over
   * - Setup at SS, hold at FF (ps)
     - 0
     - +8.5, +4.0
     - +13.5, +9.6
   * - Flat over both levels: latest register at SS, skew at SS, TT, FF (ps)
     - 650, 120
     - 577.1; 83.4, 56.3, 63.7
     - 550.2; 66.8, 66.1, 73.7

The latest register at SS is now a write slice's, 30.1 ps after the port
registers' mean, where the AXI4 port lead puts it; the worst setup at TT and FF
is still ``m_axi_wready`` into a write slice's gate enable, and at SS a template
bank's read into the host's read register (+13.5 ps). The static drop on VSS
rose from 0.58% to 0.83% (at a clock buffer of the descriptor's tree), with the
455 leaf copies among the cells it feeds; it stays within the top's 1.6% share.
