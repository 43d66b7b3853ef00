Whole sign-off runs
===================

Partition, run ``scatter_budgets``
----------------------------------

``signoff run signoff/spe_scatter.toml -j 4`` (sign-off 1.6d, all checks) on the
routed partition of the build of commit 3a0be03, before the RTL check change of
commit d309531. Verdict FAIL: 25 checks pass, gatesim, ir and record fail, and
frozen, antenna (the kit has none), rebuilt, levels, goals and faults do not
apply. Wall time 2 h 33 min, peak memory about 16 GB beside other runs.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20

   * - Check
     - Status
     - Items passed
     - Finished after (s)
   * - lock
     - pass
     - 2 of 2
     - 0
   * - design
     - pass
     - 14 of 14
     - 69
   * - bench
     - pass
     - 15 of 15
     - 3741
   * - coverage
     - pass
     - 3 of 3
     - 3063
   * - mutants
     - pass
     - 2 of 2
     - 6538
   * - gatesim
     - fail
     - 0 of 24
     - 5635
   * - size
     - pass
     - 2 of 2
     - 45
   * - equiv
     - pass
     - 6 of 6
     - 980
   * - rtl
     - pass
     - 7 of 7
     - 2676
   * - structure
     - pass
     - 6 of 6
     - 51
   * - crossings
     - pass
     - 2 of 2
     - 164
   * - frozen
     - n/a
     - 0 of 0
     - 0
   * - placement
     - pass
     - 4 of 4
     - 39
   * - macros
     - pass
     - 11 of 11
     - 3726
   * - grid
     - pass
     - 7 of 7
     - 59
   * - routing
     - pass
     - 6 of 6
     - 4914
   * - antenna
     - n/a
     - 0 of 0
     - 22
   * - power
     - pass
     - 3 of 3
     - 4151
   * - ir
     - fail
     - 0 of 2
     - 4347
   * - drc
     - pass
     - 3 of 3
     - 5640
   * - lvs
     - pass
     - 7 of 7
     - 276
   * - corners
     - pass
     - 11 of 11
     - 3491
   * - parasitics
     - pass
     - 3 of 3
     - 3487
   * - slack
     - pass
     - 36 of 36
     - 3491
   * - clocks
     - pass
     - 10 of 10
     - 9168
   * - electrical
     - pass
     - 13 of 13
     - 3485
   * - sdc
     - pass
     - 20 of 20
     - 9169
   * - constrained
     - pass
     - 19 of 19
     - 9168
   * - exceptions
     - pass
     - 3 of 3
     - 9166
   * - rebuilt
     - n/a
     - 0 of 0
     - 0
   * - levels
     - n/a
     - 0 of 0
     - 0
   * - goals
     - n/a
     - 0 of 0
     - 0
   * - faults
     - n/a
     - 0 of 0
     - 0
   * - record
     - error
     - 0 of 1
     - 0

Figures (report): setup slack +9.7 ps and hold slack +7.4 ps over every mode
and corner; clock latency 247.8 ps, skew 31.7 ps, port skew 15.4 ps, clock slew
27.3 ps; power 141.3 mW at the typical corner on the workload run; wire length
921,842 um; 0 router violations; 93,817 synthesized cells.

Excerpts of the failures, as the command reported them:

::

    FAIL  gatesim      0 of 24 items passed, 5636 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
            spe_host_port.sv:221: Assertion failed in spe_tb.dut.u_host_port: capture
            strobe differs from the state
            (72 of the 96 runs, 4 start states for each of the 24 items, stop so
            at time 0; the other 24 stop on
            spe_axi_master.sv:198, "read pointer copies differ")
    FAIL  ir           0 of 2 items passed, 4347 s
            fail drop/VDD: 1.046 % (at most 0.4), 7.32 mV at output948 (130.383, 213.57)
            fail drop/VSS: 1.097 % (at most 0.4), 7.68 mV at output950 (130.329, 213.3)
    error record: runs/signoff.csv has no row for spe_scatter: run once with --record

The gate-level runs judged the top's RTL (the bench's device is ``spe_top`` with
the partition's netlist in it), whose checks saw a random start state before the
first reset. Commits d309531 and 5963548 start every RTL check once its reset has been low
for 8 edges; the RTL bench built with random start values then passes all 12
runs at four start states, where before every run failed at time 0 or 1 ns. The
gate-level runs have not been made again.

The drop map, read from the run's ``ir/VDD.voltage.csv`` in cells of 20 x 27 um
(mV below 0.7 V, north at the top):

::

    5.5  3.3  2.3  2.1  2.2  1.9  7.3  6.9
    5.5  5.5  2.2  3.7  2.1  2.5  5.4  7.0
    2.6  1.7  1.9  2.6  2.3  2.8  3.7  2.4
    2.4  1.7  1.5  2.1  3.3  2.7  2.6  1.6
    2.1  1.7  2.6  1.8  2.0  3.0  2.3  2.4
    2.4  2.6  3.0  2.1  2.4  2.5  2.6  2.0
     -   2.3  2.6  2.5  2.4  3.2  2.3   -
    2.4  2.7  1.8  2.1  2.7  2.5  2.3  2.0

Most of the core drops 2 to 3 mV, near the 2.8 mV of the 0.4% share, and the
north corners beside the buffer banks drop up to 7.3 mV. The grid was then
thickened (``runs/partition_grid.rst``); the run below measures it.

Partition, run ``scatter_grid``
-------------------------------

``signoff run signoff/spe_scatter.toml -j 12 --record`` (sign-off 1.6d, all
checks) on the partition of the build of commit fdab1f9, whose layouts are
those of commit 14bc9a5 (the thicker grid). Verdict FAIL: 25 checks pass;
gatesim is open (listed); ir and record fail only because the pending rows
``spe_scatter:ir`` and ``spe_scatter:record``, written for the previous run,
were still in the list while both passed (the rows are now removed); frozen,
antenna, rebuilt, levels, goals and faults do not apply. Wall time 1 h 41 min.

Excerpt of the command's output (items and notes shortened)::

    PASS  drc          3 of 3 items passed, 1929 s
            note: the deck ran on 71 of the die's 352 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2288 s
    PASS  power        3 of 3 items passed, 2444 s
    FAIL  ir           2 of 3 items passed, 2567 s
            fail pending/*: nothing fails under the pending row spe_scatter:ir: remove the row
            note: static, with ideal supplies: VDD over its 79 pin shapes on M6; VSS over its 80 pin shapes on M6
    OPEN  gatesim      23 of 24 items passed, 1989 s
            fail final/test=reset_both: fails from seed1, seed2, seed3, ones: %Error:
            spe_line_collect.sv:222: Assertion failed in spe_tb.dut.u_line_collect.unnamedblk5:
            partition 0 line not 3 edges after its grant
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row spe_scatter:record: remove the row
            note: 32 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL spe_scatter (not signed off): 25 passed; failed: ir, record; open: gatesim;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures (report): static drop 0.30% on VDD (2.10 mV) and 0.25% on VSS (1.72
mV) against the 0.4% share; setup slack +4.6 ps and hold slack +9.0 ps over
every mode and corner; clock latency 239.3 ps at SS, skew 45.1 ps, port skew
27.5 ps, clock slew 29.9 ps; power 141.4 mW; wire length 956,297 um; 93,817
synthesized cells. ``runs/signoff.csv`` holds the 32 recorded figures; it is
written by sign-off's ``--record``.

The gate-level run of ``test=reset_both`` failed at every start state, 34 ns
into the run: the bench's test-mode reset raised ``scan_en`` with
``test_mode``, which in a netlist makes every scan flop shift its chain. The
device of the partition's gate-level runs is the top's RTL with the
partition's netlist in it, so the top's RTL checks, live once the shifted
reset registers read high, saw the partition's outputs move with the chain.
The RTL has no chains and passed. The bench now leaves ``scan_en`` low there
(``test_mode`` alone still hands the resets to the pins); the chains are
exercised by the project's scan shift simulation.

Partition, run ``scatter_grid``, second run
-------------------------------------------

``signoff run signoff/spe_scatter.toml -j 10 --record`` on the same partition
layout, with the bench of commit 7eb10ef and the stale pending rows removed.
Verdict: ``SIGNOFF PASS spe_scatter: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record`` (record wrote its figures,
which equal the first run's). gatesim passes 24 of 24 items and ir 2 of 2; the
other figures are those of the first run (setup +4.6 ps, hold +9.0 ps, 141.4
mW, 956,297 um of wire). Wall time 1 h 53 min beside other runs.

With this report, the top's levels check passes (``--only levels``; the top's
whole run had read the first run's FAIL).

Top, run ``top_grid``
---------------------

``signoff run signoff/spe_top.toml -j 14 --record`` (sign-off 1.6d, all checks)
on the top of the build of commit fdab1f9 (layouts of commit 14bc9a5), reading
the partition's views, GDS and first whole run on the same grid. Verdict FAIL:
23 checks pass; slack is open (listed); gatesim, ir, drc, clocks and levels
fail; frozen, antenna, rebuilt and faults do not apply, and record wrote its 33
figures. Wall time 43 min. A first attempt, started before the partition's run
had written its report, was stopped: its power and ir checks could not read the
partition's figures. Before the run, structure and crossings failed on a trial
(20 constant AXI4 outputs, 26 unread inputs, 1,168 unlisted crossings); the
ports and crossings are now listed in ``signoff/spe_top.toml`` with the
interface specification's reasons, and both checks pass.

Excerpt of the command's output (items and notes shortened)::

    PASS  crossings    8 of 8 items passed, 126 s
            note: listed with a reason, and not verified: other/core_rst_n
    OPEN  slack        34 of 36 items passed, 743 s
            fail setup/func/SS: -0.012417 ns (at least 0), link_data[307] to
            u_dispatch.ingress_data_q[307]$_DFF_P_/D; 148 of 35460 endpoints miss
            fail min_period/func/SS: -0.000918 ns (at least 0), u_scatter_0/core_clk
    PASS  power        4 of 4 items passed, 1402 s
            note: each spe_scatter counts with the 141.4 mW of its own run
    FAIL  gatesim      23 of 24 items passed, 1478 s
            fail final/test=reset_both: fails from seed1, seed2, seed3, ones: %Error:
            spe_scatter_drain.sv:204: Assertion failed in spe_tb.dut.u_u_scatter_0.u_drain
    FAIL  ir           0 of 2 items passed, 1728 s
            error drop/VDD: power.sources: ['M9', 23.2, 259.515] lies on no wire of VDD
            fail drop/VSS: 4.6497 % (at most 1.6), 32.5 mV at _43473_ (9.099, 61.02)
    FAIL  clocks       11 of 16 items passed, 1815 s
            fail port_skew/func/SS/core_clk: 0.059863 ns (at most 0.03555); 567 of 1150 port registers over
            fail slew/func/TT: 75.901 ps (at most 60), u_axi_master.g_entry[1].strb_q[26]$_DFF_P_/CLK;
            711 of 16055 pins over
            (and port_skew at TT 49.1 ps and FF 54.7 ps, slew in shift at TT)
    FAIL  drc          3 of 5 items passed, 2545 s
            fail rule/M4.W.3: 4096 of 'M4 vertical width may not be an even integer multiple of
            its minimum width' at (778.12, 239.52) in spe_top and 4093 more
            fail rule/V6.S.1-2-3: 76400 of 'Min. spacing between V6 : 45nm' at (7.90, 74.25) in
            spe_top and 76397 more (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
            note: the deck ran on 459 of the die's 2295 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail spe_scatter: build/signoff/spe_scatter.full/report.json says FAIL
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL spe_top (not signed off): 23 passed; failed: gatesim, ir, drc, clocks, levels;
    open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Figures (report): setup slack -12.4 ps at SS and hold slack +4.6 ps at FF;
mean clock arrival at the core clock's registers 639.8 ps at SS, skew 121.7 ps,
port skew 59.9 ps, clock slew 75.9 ps; power 730.5 mW with the four partitions;
wire length 1,526,674 um; 33,109 synthesized cells.

What each miss comes from, as far as it was read:

* Setup at SS: the ``link_data`` inputs run through up to ten hold buffers
  (``link_data[307]``: ten, about 250 ps at SS with its input buffer). Timed one corner at a time,
  that path keeps 99.6, 95.4 and 89.9 ps of hold slack at SS, TT and FF, so
  most of the buffers are not needed. The routed repair times all three corners
  in one session, in which the port budgets of every corner count from one
  reference register, and it added 17,957 hold buffers (5,146 on the previous
  partition views).
* The minimum period of 711.9 ps comes from the partition's slow view, written
  by the flow's timer.
* IR on VSS: the drop is largest along the west edge (up to 32.5 mV in its
  first 40 um, 23 mV near x 680 um); the first VSS bump column stands 51 um in
  from the west edge, and the top's rails reach M7 only through stacked vias.
  The VDD sources of the top bump row lay 2.2 um past the ends of the VDD M9
  straps (257.3 um); the flow now leaves such points out, and the committed
  bump points are compared with the latest floorplan by ``make
  check-power-sources``. With those points, ``signoff run --only ir`` on the
  same layout (commit c7c2645) measures VDD at 3.08% (21.6 mV at partition P2,
  x 535.9 um, y 133.2 um) and VSS again at 4.65%.
* V6.S.1-2-3 lies in the via arrays that join the rails to M7 (from the west
  edge on); M4.W.3 lies at the north edge of partition P3, which the
  partition's own run (71 of its 352 windows) did not draw.
* gatesim: the bench raised ``scan_en`` in its test-mode reset, so the top's
  netlist shifted its chains while the partitions' RTL checks were live;
  mended in commit 7eb10ef (``--only gatesim`` on the same netlists: 24 of 24
  items pass).
* levels: the partition's first run said FAIL through two stale pending rows;
  against the second run's PASS, ``--only levels`` passes.

A trial of the top with ``-cut_pitch 0.078`` on the grid's connection from the
rails to M7 (not committed; its flow check reads setup -2.7 ps at SS, listed)
cut V6.S.1-2-3 from 76,400 to 3,570 markers, left near x 46 um, y 75.7 um, on
the same 459 windows (``--only drc``); M4.W.3 stayed at 4,106.

Partition, run ``scatter_setup_margin``
---------------------------------------

``signoff run signoff/spe_scatter.toml -j 10 --record`` (sign-off 1.6d, all
checks) on the partition of run ``scatter_setup_margin``, built by ``make`` at
commit 471c5b7 (the flow of commit 673fcf3). Verdict SIGNOFF PASS: 29 checks
pass; frozen, antenna (the kit has none), levels and faults do not apply, and
record wrote its 32 figures to ``runs/signoff.csv``. Wall time 1 h 51 min, of
which the clock audits, on one core, took the last 75 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  lvs          7 of 7 items passed, 447 s
   PASS  equiv        6 of 6 items passed, 976 s
   PASS  slack        36 of 36 items passed, 1332 s
   PASS  drc          3 of 3 items passed, 2913 s
   PASS  gatesim      24 of 24 items passed, 2968 s
   PASS  ir           2 of 2 items passed, 3077 s
   PASS  mutants      2 of 2 items passed, 3187 s
   PASS  clocks       10 of 10 items passed, 6678 s
   SIGNOFF PASS spe_scatter: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures (report): setup slack +15.5 ps at SS, hold slack +8.2 ps at FF (+28.7
at SS, +17.3 at TT); clock latency 235.9 ps at SS, skew 27.7 ps, port skew 12.7,
10.6 and 9.8 ps at SS, TT and FF, clock slew 31.5 ps at TT; static drop 0.30%
on VDD and 0.27% on VSS; power 141.5 mW; 108,559 cells placed, 92,349 logic
cells. DRC reported no violation on the windows that it drew; its stock deck
reported 81,086 markers of rules that sign-off does not judge.

Top, run ``top_closure``
------------------------

``signoff run signoff/spe_top.toml -j 14 --record`` (sign-off 1.6d, all
checks) on the top of run ``top_closure``, built by ``make`` from the flow of
commit 6f5cf58 on the partition of run ``scatter_setup_margin``, after that
partition's whole run. Verdict SIGNOFF OPEN: 28 checks pass; DRC and clocks
fail only on items listed in ``signoff/pending``; frozen, antenna, faults and
record do not apply (record wrote 33 figures to ``runs/signoff.csv``). Wall time
50 min.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 5 s
   PASS  slack        36 of 36 items passed, 839 s
   PASS  lvs          7 of 7 items passed, 1191 s
   PASS  power        4 of 4 items passed, 1458 s
   PASS  gatesim      24 of 24 items passed, 1558 s
   OPEN  clocks       13 of 16 items passed, 1617 s
           fail port_skew/func/SS/core_clk: 0.038798 ns (at most 0.03555), u_axi_master.w_slice[0].data_q[45]$_DFF_P_/CLK at 0.5478, mean 0.509; 64 of 1150 port registers over
           fail slew/func/TT: 101.97 ps (at most 60), u_axi_master.g_entry[4].strb_q[17]$_DFF_P_/CLK; 1673 of 16055 pins over
   PASS  ir           2 of 2 items passed, 2105 s
   PASS  mutants      2 of 2 items passed, 2518 s
   PASS  routing      6 of 6 items passed, 2641 s
   OPEN  drc          3 of 4 items passed, 2976 s
           fail rule/M4.W.3: 3980 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (778.12, 239.52) in spe_top
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN spe_top (not signed off): 28 passed; open: drc, clocks; not applicable: frozen, antenna, faults, record

Figures (report): setup slack +8.5 ps at SS, hold slack +4.0 ps at FF; clock
latency 509.0 ps at SS, skew 79.2 ps, port skew 38.8 ps, clock slew 102.0 ps at
TT; static drop 0.62% on VDD (4.35 mV) and 0.58% on VSS (4.03 mV); power
729.0 mW on the workload at TT with the partitions' own runs; 83,116 cells
placed, 33,086 logic cells. DRC drew 459 of 2,295 windows with the default seed;
no other seed was run. Against the first whole run (``top_grid``) the slack,
IR and gate-level checks now pass, and V6.S.1-2-3 is gone.

The partition's layout was built at commit 471c5b7; rebuilding it at commit
12715fd, after the layout hooks changed, gave the same DEF, netlist, LEF and
Liberty views, and a GDS that differs only in its structures' dates (1,134
bytes of 175 MB).

Partition, run ``scatter_bar_vias``
-----------------------------------

``signoff run signoff/spe_scatter.toml -j 8 --record`` (sign-off 1.6d, all
checks) on the partition of run ``scatter_bar_vias``, built by ``make`` at
commit 797f48b: the flow of ``scatter_setup_margin`` with each via from an
SRAM's M4 supply bar to an M5 strap drawn with one row of cuts, so that its M4
pad is 0.072 um (three times M4's minimum width) and no longer the bar's 0.096
um, which M4.W.3 forbids. Verdict SIGNOFF PASS: 29 checks pass; frozen,
antenna (the kit has none), levels and faults do not apply, and record wrote its
32 figures to ``runs/signoff.csv``. Wall time 1 h 27 min.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 941 s
   PASS  slack        36 of 36 items passed, 944 s
   PASS  ir           2 of 2 items passed, 3172 s
   PASS  gatesim      24 of 24 items passed, 3270 s
   PASS  drc          3 of 3 items passed, 3307 s
   PASS  mutants      2 of 2 items passed, 3566 s
   PASS  clocks       10 of 10 items passed, 5216 s
   SIGNOFF PASS spe_scatter: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures (report): setup slack +17.2 ps at SS, hold slack +9.1 ps at FF (+25.2
at SS, +17.0 at TT); clock latency 240.5 ps at SS, skew 31.6 ps, port skew 19.6,
15.8 and 13.8 ps at SS, TT and FF, clock slew 29.0 ps at TT; static drop 0.25%
on VDD and 0.27% on VSS (1.92 mV); power 141.7 mW; 107,518 cells placed, 92,349
logic cells. DRC drew 71 of the die's 352 windows and reported no violation
there; its stock deck reported 79,471 markers of rules that sign-off does not
judge. The one-row vias halve the cuts on each bar crossing; the drop moved
from 0.30% to 0.25% on VDD and stayed at 0.27% on VSS.

Top, run ``top_gate_leaves``
----------------------------

``signoff run signoff/spe_top.toml -j 10 --record`` (sign-off 1.6d, all
checks) on the top of run ``top_gate_leaves``, built by ``make`` from the flow of
commit 9fd57f9 on the partition of run ``scatter_bar_vias``, after that
partition's whole run, with the views of commit 783778b. Verdict SIGNOFF FAIL,
wall time 1 h 0 min: 28 checks passed, and DRC and clocks failed only on their
pending rows, under which nothing failed any more (``nothing fails under the
pending row spe_top:drc: remove the row``, the same for ``spe_top:clocks``).
With both rows removed (commit 1cc7001), the same command at 12 jobs on the same
layout:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  slack        36 of 36 items passed, 672 s
   PASS  lvs          7 of 7 items passed, 1041 s
   PASS  gatesim      24 of 24 items passed, 1653 s
   PASS  clocks       16 of 16 items passed, 1702 s
   PASS  power        4 of 4 items passed, 1737 s
   PASS  ir           2 of 2 items passed, 2407 s
   PASS  mutants      2 of 2 items passed, 2498 s
   PASS  routing      6 of 6 items passed, 2593 s
   PASS  drc          3 of 3 items passed, 3091 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS spe_top: 30 passed; not applicable: frozen, antenna, faults, record

Wall time 52 min; record wrote 33 figures to ``runs/signoff.csv``. Figures
(report): setup slack +13.5 ps at SS (+98.3 at TT, +139.2 at FF), hold slack
+9.6 ps at FF (+33.3 at SS, +19.2 at TT); clock latency 492.4 ps at SS, skew
74.1 ps, port skew 30.1, 23.8 and 24.9 ps at SS, TT and FF, clock slew 52.0 ps
at TT (0 of 16,055 pins over 60 ps); static drop 0.65% on VDD (4.53 mV) and
0.83% on VSS (5.80 mV); power 733.1 mW on the workload at TT with the
partitions' own runs; 82,852 cells placed, 33,152 logic cells, 33,180
synthesized. DRC drew 459 of 2,295 windows with the default seed and found no
violation; its stock deck reported 1,274,702 markers of rules that sign-off
does not judge. The partition's one-row bar vias removed M4.W.3, which
``top_closure`` showed 3,980 times in the same windows.

Release 1.0, commit ``56e65d5``
-------------------------------

``make signoff handoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_PARTITION_JOBS=8
SIGNOFF_JOBS=12`` in a new clone with an empty build folder (record
``runs/release_1_0.rst``). The build reproduced the layouts of
``scatter_bar_vias`` and ``top_gate_leaves``.

.. code-block:: text

   signoff run signoff/spe_scatter.toml --release -j 8 --out build/signoff/spe_scatter.full
   SIGNOFF PASS spe_scatter: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   signoff run signoff/spe_top.toml --release -j 12 --out build/signoff/spe_top.full
   SIGNOFF PASS spe_top: 30 passed; not applicable: lock, frozen, antenna, faults

Wall time 1 h 29 min (5,340 s) for the partition and 51 min (3,049 s) for the
top. Every figure equals that of the earlier whole runs on the same layouts
(``scatter_bar_vias`` and ``top_gate_leaves`` above), and the record check
passed (34 and 35 items). The lock check does not apply in a clone that does
not stand beside the folder of locked limits; the release record says how the
lock was compared instead.

Partition DRC, further seeds
----------------------------

``signoff run signoff/spe_scatter.toml --only drc --seed N`` on
``scatter_bar_vias``, each drawing 71 of the die's 352 windows: seed 2 (15 min
at 4 jobs), seed 3 and seed 4 (18 and 19 min at 3 jobs, beside the top's runs)
all passed with no violation. With the whole run's default draw that is four
draws of 71 windows. Sign-off's report does not give the windows drawn; the
seed runs on the release build and the union of their windows, counted from
each run's window clips by ``make drc-windows``, are in the release record
(``runs/release_1_0.rst``, section DRC windows).

Release 1.1, commit ``518aecf``
-------------------------------

``make signoff handoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_PARTITION_JOBS=8
SIGNOFF_JOBS=12`` in a new clone of ``fb2e128`` with an empty build folder
(record ``runs/release_1_1.rst``), on the layouts of ``scatter_bar_vias`` and
``top_hold_trim``; then ``--record`` and a second release run of the top at
``518aecf`` in the same clone and build.

.. code-block:: text

   signoff run signoff/spe_scatter.toml --release -j 8 --out build/signoff/spe_scatter.full
   SIGNOFF PASS spe_scatter: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   signoff run signoff/spe_top.toml --release -j 12 --out build/signoff/spe_top.full
   FAIL  record       34 of 35 items passed, 0 s
           fail cell_area_um2: 12242, recorded as 12533 (within 251)
   SIGNOFF FAIL spe_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, faults
   signoff run signoff/spe_top.toml --record -j 14 --out build/signoff/spe_top.record
   SIGNOFF PASS spe_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
   signoff run signoff/spe_top.toml --release -j 14 --out build/signoff/spe_top.full2
   SIGNOFF PASS spe_top: 30 passed; not applicable: lock, frozen, antenna, faults

The partition's figures equal release 1.0's. The top's: setup +14.5 ps at SS,
hold +8.1 ps at FF, clock latency 492.4 ps at SS, port skew 30.3, 24.0 and
24.9 ps at SS, TT and FF, clock slew 52.0 ps at TT, static drop 0.64% and
0.83%, power 731.9 mW, 79,119 cells placed; DRC drew 459 of 2,295 windows and
found no violation.

Design repairs, runs ``scatter_repairs`` and ``top_repairs``
------------------------------------------------------------

Whole runs with ``--record`` in the working copy (record
``runs/design_repairs.rst``). The first partition run was made on a layout
whose width had followed the start utilization to 158.76 um and failed only the
locked die area; the partition was laid out again on the frozen outline.

.. code-block:: text

   signoff run signoff/spe_scatter.toml --record -j 8 --out build/signoff/spe_scatter.full
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 34292 (at most 34059)
   SIGNOFF FAIL spe_scatter (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record
   signoff run signoff/spe_scatter.toml --record -j 10 --out build/signoff/spe_scatter.full
   PASS  mutants      2 of 2 items passed, 3514 s
   SIGNOFF PASS spe_scatter: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff run signoff/spe_top.toml --record -j 14 --out build/signoff/spe_top.full
   FAIL  clocks       15 of 16 items passed, 2580 s
           fail port_skew/func/SS/core_clk: 0.036896 ns (at most 0.03555), u_axi_master.w_slice[0].data_q[27]$_DFF_P_/CLK at 0.517, mean 0.4801; 39 of 1148 port registers over
   PASS  mutants      2 of 2 items passed, 3421 s
   SIGNOFF FAIL spe_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

The partition (2 h 17 min at 10 jobs, the two SS timing audits the longest
part): setup +15.3 ps at SS, hold +9.4 ps at FF, clock latency 237.9 ps at
SS, port skew 18.6 ps, clock slew 34.0 ps at TT, static drop 0.25%, power
141.3 mW, 107,859 cells placed, mutants 27 of 30 (survivors 5, 7, 31, control
103 and 107); DRC drew 71 of the 352 windows and found no violation.
The top (1 h 5 min at 14 jobs): port skew 36.9 ps at SS against 35.55 ps, the
only miss; setup +13.8 ps at SS, hold +8.5 ps at FF, clock latency 480.1 ps at
SS, clock slew 34.8 ps at TT, static drop 0.57%, power 731.4 mW, 81,576 cells
placed, mutants 96.7% (survivors 29 and control 92); DRC drew 459 of the 2,295
windows and found no violation.

Top port skew, runs ``scatter_repairs`` and ``top_port_skew``
------------------------------------------------------------

Whole runs with ``--record`` in the working copy (record
``runs/top_port_skew.rst``). The first top run on the new layout failed only
the levels check: a fresh checkout had given the GDS merge script a new date,
so make had merged the partition again, and its GDS (with timestamps) no longer
equalled the one that the partition's run had judged. The merge now writes no
timestamps, and the partition was judged again on its new GDS before the top.

.. code-block:: text

   signoff run signoff/spe_top.toml --record -j 14 --out build/signoff/spe_top.full
   PASS  clocks       16 of 16 items passed, 1686 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail spe_scatter: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL spe_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record
   signoff run signoff/spe_scatter.toml --record -j 12 --out build/signoff/spe_scatter.full
   PASS  mutants      2 of 2 items passed, 3180 s
   PASS  constrained  19 of 19 items passed, 8374 s
   SIGNOFF PASS spe_scatter: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff run signoff/spe_top.toml --record -j 14 --out build/signoff/spe_top.full
   PASS  clocks       16 of 16 items passed, 2498 s
   PASS  drc          3 of 3 items passed, 4089 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS spe_top: 30 passed; not applicable: frozen, antenna, faults, record

The partition (2 h 20 min at 12 jobs) gave every figure of its run on the
same layout before: setup +15.3 ps at SS, hold +9.4 ps at FF, clock latency
237.9 ps at SS, port skew 18.6 ps, clock slew 34.0 ps at TT, static drop
0.25%, power 141.3 mW, 107,859 cells placed, mutants 27 of 30; DRC drew the
same 71 of the 352 windows and found no violation. The top (1 h 9 min at 14
jobs): port skew 26.3, 25.9 and 26.2 ps at SS, TT and FF, whose worst register
is now an early one (``u_line_collect.stage_data_q[129]``, 453.3 ps against a
mean of 479.6 ps at SS); setup +9.1 ps at SS (``u_scatter_3/stat_err_proto`` to
``protocol_relay_q[3]``), hold +7.1 ps at FF, clock latency 479.6 ps at SS,
clock slew 46.6 ps at TT, static drop 0.52%, power 730.9 mW with the four
partitions, 81,984 cells placed, 406,001 over both levels, mutants 29 of 30
(survivor 29 and control 92); DRC drew 459 of the 2,295 windows and found no
violation. The first top run gave the same figures but for power, which counts
the partitions only once the levels check passes (165.7 mW for the top alone).
