Area trees and SLVT clock buffers
=================================

Both levels were taken from placement through clock tree, global and detailed
routing, repair on extracted parasitics and the GDS merge by ``make all`` at
commit 2f2082d, six threads, from the placed databases of the clean build of
commit 89219d4, whose inputs are unchanged (runs ``scatter_slvt_tree`` and
``top_area_roots``). The top was built on the routed partition's views.
Figures are from the flow's own reports on extracted parasitics, one corner a
session, not from sign-off.

Changes against run ``scatter_first_route`` and ``top_first_route``: the chain
restitch after the clock tree no longer moves functional loads with a shared
scan buffer; clock buffers, trunk and taps are SLVT; the top's registers hang on
four area trees (west region, south strip, north strip, east region) whose roots
the trunk feeds, instead of one tree from the clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS / TT / FF (ps)
     - +6.4 / +140.5 / +181.6
     - -12.8 / +59.8 / +86.1
   * - Hold at SS / TT / FF (ps)
     - +27.3 / +15.1 / +7.7
     - +16.3 / +15.6 / +1.2
   * - Router DRC markers
     - 0
     - 0
   * - Cells (fillers and taps out)
     - 106,446
     - 86,699
   * - Utilization without fillers
     - 74.2%
     - 71.1%
   * - Clock latency at the flops, SS (ps)
     - 233.6 to 264.8, mean 248.9
     - 582.9 to 670.9, mean 624.8
   * - Clock latency at the SRAM clock pins, SS (ps)
     - 167.0 to 201.9
     - 572.7 to 605.6
   * - Clock latency at the flops, FF (ps)
     - 154.9 to 184.5
     - 354.2 to 483.4
   * - Equivalence (RTL to placed, placed to routed)
     - equivalent, equivalent
     - equivalent, equivalent

Trials at the clock tree stage only (placement estimates, SS), on the same
placed databases:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flop latency (ps)
     - Setup (ps)
   * - Partition, LVT tree (as before)
     - 272.7 to 321.6, mean 289.2
     - +1.1
   * - Partition, LVT, gates over 16 registers split
     - 279.4 to 316.5, mean 295.2
     - +2.2
   * - Partition, SLVT, gates split
     - 226.3 to 307.7, mean 250.6
     - +0.3
   * - Partition, SLVT (kept)
     - 244.5 to 283.0, mean 258.4
     - +4.2
   * - Top, one LVT tree from the pin (as before)
     - 629.9 to 740.1, mean 665.3
     - -84.1
   * - Top, one tree, gates split
     - 561.4 to 724.4, mean 582.6
     - -57.6
   * - Top, SLVT area trees, gates split
     - 484.3 to 638.7, mean 553.5
     - -107.9
   * - Top, SLVT area trees (kept)
     - 520.8 to 630.1, mean 576.9
     - -33.6

Splitting clock gates lowered the mean but widened the spread, and the top's
AXI4 gate enables lost slack, so gates stay whole. ``repair_clock_tree`` after
the tree changed the partition's spread by 3 ps.

Sign-off on the routed partition (``signoff run signoff/spe_scatter.toml -j 4
--only slack,electrical``, commit 54c1828 build), excerpt:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 769 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 771 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   figures: period_ns=0.711 setup_slack_ns=0.011235 hold_slack_ns=0.007298
   SIGNOFF PARTIAL spe_scatter (not signed off): 2 passed

The top has not been through sign-off's slack check on this layout.

Sign-off on the routed top (``signoff run signoff/spe_top.toml -j 4 --only
slack,electrical``, same build), excerpt:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 393 s
           fail slew/func/SS: 48 pins over; worst rebuffer2924/A 0.3288 ns (at most 0.32), u_status_counters.partition_increment_q[0]$_DFF_P_/SE 0.3288 ns (at most 0.32)
   FAIL  slack        28 of 36 items passed, 394 s
           fail hold/func/SS: -0.12457 ns (at least 0), link_data[332] to u_dispatch.ingress_data_q[332]$_DFF_P_/D; 526 of 34445 endpoints miss, by 31.57 ns in all
           fail hold/func/FF: -0.063484 ns (at least 0), link_data[332] to u_dispatch.ingress_data_q[332]$_DFF_P_/D; 533 of 34445 endpoints miss, by 17.56 ns in all
           fail setup/func/SS: -0.10853 ns (at least 0), u_scatter_0/stat_put_done to put_done_relay_q[0]$_DFF_P_/D; 63 of 35460 endpoints miss, by 1.241 ns in all
   figures: period_ns=0.711 setup_slack_ns=-0.10853 hold_slack_ns=-0.12457
   SIGNOFF FAIL spe_top (not signed off): 0 passed; failed: slack, electrical

Sign-off sees the top far from the flow's figures (setup -12.8 ps, hold +16.3 ps
at SS): hold misses by up to 125 ps on the link inputs at every corner and in
both modes, setup by 109 ps from a partition's status output to its relay, and
48 pins over the 320 ps slew limit on the scan enable's tree. The flow balances
the port budgets against its own mean arrival, which sign-off places elsewhere;
the cause is not yet found.
