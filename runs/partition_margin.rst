Partition timing margin and clock insertion
===========================================

The partition of run ``scatter_grid`` was signed off with +4.6 ps of setup at
SS and +9.0 ps of hold at FF, while its slow timing view gave the clock pin a
minimum period of 711.9 ps and its flops were clocked up to 266.9 ps after the
pin, against the plan's 260 ps. Two runs on the placed database of
``scatter_grid`` mended these: ``scatter_macro_feeds`` (commit eb35ae7) changed
how the macros' clock buffers join the tree, and ``scatter_setup_margin``
(commit 1eb4249) gave routed repair a setup margin. Each was judged by
``signoff run signoff/spe_scatter.toml --only slack``.

Worst paths
-----------

Sign-off's worst setup paths at SS ran between the head address registers of
the line table, about 620 ps of logic, launched from the latest branch of the
tree and captured on an early one. The launch side passed a tree buffer that
drove ten pins and 57 fF, where every other buffer on either clock path drove
11 to 31 fF::

  Startpoint: u_line_table.head_addr[303]$_DFF_P_
  Endpoint: u_line_table.head_addr[113]$_DFF_P_
      10   57.2178    0.0627    0.0359    0.1319 ^ clkbuf_3_2__f_core_clk/Y (BUFx12f_ASAP7_75t_SL)
                      0.0319    0.0020    0.2665 ^ u_line_table.head_addr[303]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                          0.0046   slack (MET)

Six of those ten pins were macro clock buffers. The clock tree stage hangs
each SRAM's buffer three levels above the nearest register leaf once the tree
is built, and the six combining buffer banks all found the same feed::

  macro clock of u_combine_buffer.g_bank\[0\].u_bank.u_macro from clknet_3_2__f_core_clk, 59.3 um from leaf buffer clkbuf_leaf_184_core_clk

Sign-off's clock arrivals at the 4,930 flops below that net ran from 240.1 to
266.8 ps (mean 255.3 ps), while the other branches' means lay between 230.6
and 239.8 ps and their latest flop at 253.1 ps. So one net held both the
latest flop and the worst setup paths. Timed on placement estimates in a trial
session on the placed database, the tree as built reached its flops at 233.5
to 259.8 ps at SS, and 233.5 to 287.7 ps once the macros were hung on it.

The slow view's minimum period is not taken from a macro pin or a pulse width.
Sign-off gives the SRAMs' read clock a minimum period of 157 ps, and the view's
pulse width tables lie near 100 ps. Written again from the same database in a
session with the setup uncertainty at 0 ps, the view's figure fell by exactly
the 20 ps of uncertainty, to 691.9 ps. It is thus the setup of the worst
register path inside, the same head address paths, which the session itself
times at +0.49 ps (710.5 ps). The writer puts 1.3 to 1.4 ps on top of that in
both layouts (711.9 against 710.5 ps, and 701.5 against 700.3 ps after the
changes), so the view meets 711 ps only while the worst register path keeps
about 1.4 ps of setup at SS.

Changes
-------

In ``scatter_macro_feeds`` each feed net's macro buffers hang on a copy of
that net's driver instead of the net itself. The copy takes the driver's input
and starts two rows above it, so the macros keep their depth in the tree and
the tree nets keep the load they were balanced for. The five feeds serve six,
three, one, one and one macro buffers. The feed nets are clock nets, so that
they are routed and estimated as such. In the trial session, copies beside the
drivers gave 234.4 to 261.8 ps at the flops and 150.7 to 220.1 ps at the macro
pins (157.7 to 227.2 ps before). One buffer on each second-level net, with the
macros hung a level higher, gave the flops 234.0 to 261.1 ps but the macros up
to 233.6 ps, and was not taken, since an SRAM clocked late needs hold buffers
on its inputs.

In ``scatter_setup_margin`` routed repair keeps 10 ps of setup in hand. It
had aimed at 0 ps and ended at +3.2 ps in the flow, close to the view's limit.
Routed repair still aims at 5 ps of hold.

Results
-------

Sign-off figures are from ``--only slack`` (``scatter_grid`` from its whole
run), flow figures from the routed-layout check, one corner a session, and
latencies at the flops from the final stage's report.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``scatter_grid``
     - ``scatter_macro_feeds``
     - ``scatter_setup_margin``
   * - Sign-off setup at SS (ps)
     - +4.6
     - +9.6
     - +15.5
   * - Sign-off hold at SS, TT, FF (ps)
     - +26.7, +16.5, +9.0
     - +28.4, +17.3, +9.3
     - +28.7, +17.3, +8.2
   * - Flow setup at SS (ps)
     - +0.4
     - +3.2
     - +10.6
   * - Flow hold at SS, TT, FF (ps)
     - +27.4, +16.7, +9.9
     - +23.3, +14.1, +4.5
     - +23.3, +14.1, +4.5
   * - Slow view's minimum period (ps)
     - 711.9
     - 708.9
     - 701.5
   * - Flop latency at SS (ps)
     - 221.8 to 266.9, mean 240.2
     - 225.3 to 253.7, mean 236.9
     - 225.3 to 253.7, mean 236.9
   * - Flop latency at TT (ps)
     - 171.3 to 209.2
     - 174.6 to 197.2
     - 174.6 to 197.2
   * - Flop latency at FF (ps)
     - 144.0 to 181.6
     - 146.2 to 168.0
     - 146.2 to 168.0
   * - Macro clock pins at SS (ps)
     - 150.2 to 196.0
     - 143.8 to 188.9
     - 143.8 to 188.9
   * - Cells
     - 107,491
     - 108,540
     - 108,559
   * - Cell area (um2)
     - 19,724.5
     - 19,727.3
     - 19,730.1

Sign-off's own arrivals at the flops agree within 1.1 ps: 224.9 to 252.6 ps at
SS (mean 235.9 ps, spread 27.7 ps), 173.9 to 197.0 ps at TT and 146.3 to
168.3 ps at FF in ``scatter_setup_margin``. The flops below
``clknet_3_2__f_core_clk`` now reach 232.4 to 249.1 ps (mean 239.4 ps), and
the tree buffer there drives four pins and 19.8 fF::

       4   19.7848    0.0262    0.0270    0.8235 ^ clkbuf_3_2__f_core_clk/Y (BUFx12f_ASAP7_75t_SL)
  figures: period_ns=0.711 setup_slack_ns=0.015489 hold_slack_ns=0.008197

Sign-off's electrical and clocks checks (``--only electrical,clocks``) pass on
the layout of ``scatter_setup_margin``. Its port registers now lie closer to
the mean arrival, which the top's port budgets count from.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clocks check
     - ``scatter_grid`` (whole run)
     - ``scatter_setup_margin``
   * - Latency and skew at SS (ps)
     - 239.3, 45.1
     - 235.9, 27.7
   * - Port skew at SS, TT, FF (ps, at most 35.6)
     - 27.5, 24.1, 23.0
     - 12.7, 10.6, 9.8
   * - Clock slew at TT (ps, at most 60)
     - 29.9
     - 31.5

The worst paths are still the head address registers, now at +15.5 ps. The
slow view's clock tree arcs are about 15 ps shorter at every corner (at 0 ps
of input slew, the latest path falls from 252.9 to 237.2 ps at SS, from 202.0
to 187.8 ps at TT and from 178.1 to 162.7 ps at FF). The top's tree and port
budgets were balanced on the old views and want a rebuild on these.

Shorter tree
------------

The tree has seven or eight levels. Trials of the tree builder's settings in
the same session gave no shorter tree: a slew aim of 45 or 55 ps at the leaves
cut the leaf buffers from 2,138 to 2,014 and 1,498 but left the depth and the
latest flop (259.1 and 259.9 ps, before the macros are hung), a distance of
80 um between buffers added a level, 150 and 300 um changed nothing, and
clusters of at most 60 um gained 3 ps before the macros were hung and lost
it after. None was taken.

Not done or unchecked
---------------------

- Sign-off ran only its slack, electrical and clocks checks on the layout of
  ``scatter_setup_margin``. DRC, LVS, static IR drop, power, equivalence and the
  gate-level runs were not run there, and the top's levels check needs a whole
  run of the partition on this GDS. The project's own equivalence check
  (``make equivalence-spe_scatter``) proves the routed netlist equal to the
  placed one (17 s) and the placed one to the RTL (38 s). The scan shift
  simulation was not run again. The chains follow the tree's order of flops,
  which the copies leave as it was.
- The flow's hold at FF fell from 9.9 to 4.5 ps. Routed repair left one end
  (``u_generator.u_loop_setup.continued_stride[46]``, behind a full adder's
  inverted sum) below its 5 ps aim. Sign-off reads +8.2 ps at FF, so flat
  timing over both levels, which reads hold inside a block a few ps worse, may
  leave little.
- Static IR drop was not measured. Repair's placement moved two of the five
  feed buffers next to their drivers, on a shared rail, which 643 pairs of tree
  buffers already do in ``scatter_grid``.
- The trial sessions' scripts are not part of the project. Their figures are on
  placement estimates, and only the sign-off runs measure the layouts.
