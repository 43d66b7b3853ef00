Release 1.0
===========

Release 1.0 is commit ``56e65d5``. This record gives how it was built and
judged, the wall time of each step, short excerpts of the sign-off reports, and
each figure of the README's targets table beside the release runs.

The build
---------

A new clone of ``main`` at commit ``56e65d5``, with an empty build folder, ran

.. code-block:: text

   make signoff handoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_PARTITION_JOBS=8 SIGNOFF_JOBS=12

``make signoff`` builds both levels from the RTL (kit copy, synthesis, layout,
views, GDS), runs the whole sign-off of the partition and then of the top (here
with ``--release``, the release bars, under which an open item fails), and then
the project's own checks; ``make handoff`` then had nothing left to do, since
the checks build the hand-off and its manifest. The command exited 0 after
2 h 37 min (17:36:36 to 20:13:56 UTC, 2026-12-25), on 15 cores, with DRC seed
runs of the same layouts beside it from 19:04 on (section DRC windows).

A first try at commit ``3a70b89`` stopped after 7 s: ``make signoff`` asks for
the top before the partition, and the top's synthesis did not wait for the
partition's views (``cannot read build/spe_scatter/views/spe_scatter_slow.lib``).
Commit ``56e65d5`` adds that prerequisite; it changes no recipe and no stage's
inputs. ``make ci`` was not affected, since it builds the partition first.

.. list-table:: Steps of the release build
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Wall time
     - Result
   * - kit copy, partition synthesis, layout and views
     - 6 min
     - 93,817 cells synthesized, 107,518 placed; setup +10.6 ps at SS, hold
       +9.8 ps at FF in the final stage
   * - top synthesis and layout
     - 4 min
     - 33,180 cells synthesized, 82,852 routed; setup +11.5 ps at SS, hold
       +7.7 ps at FF in the final stage
   * - GDS of both levels
     - 3 min
     - merged with the kit's cells and, at the top, the partition's GDS
   * - partition, ``signoff run --release -j 8``
     - 1 h 29 min (5,340 s)
     - SIGNOFF PASS, 29 checks
   * - top views, pin order, ``signoff run --release -j 12``
     - 53 min (3,049 s for the run)
     - SIGNOFF PASS, 30 checks
   * - the project's checks and the hand-off
     - 3 min
     - every check passed and every bad case failed as it should

The layouts are those of runs ``scatter_bar_vias`` and ``top_gate_leaves``: the
final stages print the same cell counts and slacks, and the sign-off figures
below equal those of the earlier whole runs on them to the last digit given.

Partition, ``signoff run signoff/spe_scatter.toml --release -j 8``
------------------------------------------------------------------

.. code-block:: text

   signoff 1.6d: spe_scatter (block, asap7)
   N/A   lock         (the folder of locked limits is not beside the clone; see The lock check)
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  rtl          7 of 7 items passed, 800 s
   PASS  slack        36 of 36 items passed, 1633 s
   PASS  ir           2 of 2 items passed, 2411 s
   PASS  gatesim      24 of 24 items passed, 2711 s
   PASS  drc          3 of 3 items passed, 2729 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2976 s
   PASS  clocks       10 of 10 items passed, 5339 s
   PASS  sdc          20 of 20 items passed, 5340 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS spe_scatter: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Figures (report): setup +17.2 ps at SS (+122.5 at TT, +162.8 at FF), hold
+9.1 ps at FF (+25.2 at SS, +17.0 at TT); clock latency 240.5 ps at SS, port
skew 19.6, 15.8 and 13.8 ps at SS, TT and FF, clock slew 29.0 ps at TT; static
drop 0.25% on VDD (1.74 mV) and 0.27% on VSS (1.92 mV); power 141.7 mW on the
workload at TT; 92,349 logic cells, 107,518 placed, 93,817 synthesized; DRC
found no violation in the 71 windows drawn. Mutants: 27 of 30 caught in the
whole draw and 19 of 20 in the control draw; the survivors are 5, 7 and 30
and control 105 (control 96, which survived earlier runs, was caught by the
``lines`` test).

Top, ``signoff run signoff/spe_top.toml --release -j 12``
---------------------------------------------------------

.. code-block:: text

   signoff 1.6d: spe_top (block, asap7)
   N/A   lock         (the folder of locked limits is not beside the clone; see The lock check)
   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  rtl          6 of 6 items passed, 579 s
   PASS  slack        36 of 36 items passed, 727 s
   PASS  lvs          7 of 7 items passed, 889 s
   PASS  gatesim      24 of 24 items passed, 1414 s
   PASS  clocks       16 of 16 items passed, 1748 s
   PASS  ir           2 of 2 items passed, 2038 s
   PASS  mutants      2 of 2 items passed, 2492 s
           note: survivor 92 (control): rtl/scatter/spe_scatter_generator.sv:574: u_scatter_2.u_generator.held_valid stuck at 1
   PASS  drc          3 of 3 items passed, 3049 s
           note: the deck ran on 459 of the die's 2295 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS spe_top: 30 passed; not applicable: lock, frozen, antenna, faults

Figures (report): setup +13.5 ps at SS, hold +9.6 ps at FF; clock latency
492.4 ps at SS; port skew of ``core_clk`` 30.1, 23.8 and 24.9 ps at SS, TT and
FF (``hclk`` 12.0, 8.8 and 7.0 ps); clock slew 52.0 ps at TT (0 of 16,055 pins
over 60 ps); static drop 0.65% on VDD (4.53 mV) and 0.83% on VSS (5.80 mV);
power 733.1 mW on the workload at TT, with each partition at the 141.7 mW of its
own run; 33,152 logic cells, 82,852 placed, 33,180 synthesized, 402,548 over
both levels; DRC found no violation in the 459 windows drawn.

The lock check
~~~~~~~~~~~~~~

Both release runs print the lock check as not applicable, because the clone
that they ran in does not stand beside the folder of locked limits, and
sign-off looks for that folder beside the project. The release runs therefore
did not compare the locked files. In the working copy, which does stand beside
it, ``signoff run --only lock`` passed at both levels (2 of 2 items each) at a
later commit whose locked files are those of ``56e65d5`` (no commit after
``56e65d5`` touches ``signoff/``).

The project's own checks
------------------------

``make signoff`` ran ``make checks`` after the top's run, on the release
build. Each check passed, and each bad case failed as it should:

* floorplan, pin order and scan checks: partition 101 items, top 132 items,
  none failed; the routed-layout check of each level; the bad settings,
  layout and constraints cases each failed on the items they break;
* scan shift simulation on the routed netlists: ``SCAN PASS: spe_scatter, 8
  chains`` and ``SCAN PASS: spe_top, 38 chains``; the crossed-chain case failed;
* four-state reset simulation: ``XCHECK PASS: spe_scatter, 8 control outputs
  known for 200 cycles after reset`` and the top's, with its fault case;
* latency test on the routed netlists: dispatch 4, 4, 5 and 5 cycles to P0 to
  P3, ``LATENCY PASS``, and the cut-bus case failed;
* flat timing over both levels (12 items at each corner, none failed): latest
  register 550.2 ps at SS, skew 66.8, 66.1 and 73.7 ps at SS, TT and FF;
* the withdrawn-shape check: no file of the kit copy, the build or the hand-off
  names ``fakeram_256x128`` (163 kit files, 16 build files, 12 and 6 hand-off
  files), and the netlist and GDS bad cases failed;
* the hand-off constraints in the open timer (18 items at each level), and the
  committed bump points against the floorplan.

``make equivalence`` (the project's own two-step proof of each routed level
against its RTL) is part of ``make ci``, not of ``make signoff``, and was not
run on the release build; sign-off's ``equiv`` and ``rtl`` checks passed in
both release runs.

The hand-off
------------

``build/handoff/MANIFEST.csv``, written by ``scripts/handoff_manifest.py``:
37 files, 1,679.4 MB, commit ``56e65d55d176``. Per level: merged GDS, LEF,
Liberty at SS, TT and FF, the routed netlist, SPEF at each corner, SDC by mode
(``func``, ``shift``) and corner with each port budget's reference written in,
and the port references (reference register and its clock arrival at each
corner); for the top also the pin order and the rebanked memory map (64
macros), and the interface specification, memory map and integration notes.

.. list-table:: Hand-off files whose content the release names
   :header-rows: 1
   :widths: 45 55

   * - File
     - SHA-256
   * - ``spe_scatter/spe_scatter.gds``
     - ``191c39eaf1c2f482f48df91dcba3fca27f128dafa4b41587b515595ba0ef2f49``
   * - ``spe_scatter/spe_scatter.v``
     - ``6e83a185029cf0caf340e4263f106efee6b7a9df5e77c1b62d579493a42171cc``
   * - ``spe_scatter/spe_scatter.lef``
     - ``f408179843f0362544a2110eddbcb3c9c7eab2e979ee2e5fd5435ec9a4c11861``
   * - ``spe_top/spe_top.gds``
     - ``3d1c4801e967660cc990751d0d98a08fd162b80a46319238b34669459f3aaf35``
   * - ``spe_top/spe_top.v``
     - ``bbd2e1fa484d40f937c1899a86644da3210876f352bb7310b3bf574cce618d71``
   * - ``spe_top/spe_top.lef``
     - ``615bdb0e987ce0d951d77a517618a585c960c7be4843e71f7d392603115ff3ca``
   * - ``spe_top/spe_top_pins.csv``
     - ``aca7b5e5366e49636acc461f03f5d1e8cf3906ca1bd0ba4dc82f8cebe1e4cf2d``

The integration notes in the 1.0 hand-off are those of ``56e65d5``. Their
Power section (bump pads, current on each rail, each level's share of the
static IR limit) was written after the release, in commit ``7f8bf73``, and is
not in the 1.0 hand-off; the same figures stand in the design specification
(section Power) and in this record.

DRC windows
-----------

Sign-off's DRC on ASAP7 checks a die of more than 36 windows of 10 um on a
fifth of them, drawn by the seed. The report gives only the number drawn, so
``make drc-windows`` places each run's window clips (``drc/windowN.gds``) on
the die's grid and counts the union (``scripts/drc_windows.py``, whose bad case
``make drc-windows-case`` fails as it should). The seed runs ran in a second
clone of ``56e65d5`` on a copy of the release build, with ``make drc-seeds``
(the top at 4 jobs, 58 to 72 minutes a seed beside other runs, the partition
at 3 jobs, 16 to 20 minutes a seed). Top seeds 5 and 6 were stopped part-way,
to free the cores for a rehearsal of CI's run; seeds 5, 6 and 7, started again
at 5 jobs each, were stopped after 30 minutes at a third of their windows, too
slow to finish before this record closed. None of them is counted.

.. list-table:: Windows drawn by each DRC run and their union
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Run
     - Windows drawn
     - Not drawn before
     - Union
   * - top
     - release
     - 459
     - 459
     - 459 of 2,295
   * - top
     - seed 2
     - 459
     - 198
     - 657
   * - top
     - seed 3
     - 459
     - 132
     - 789
   * - top
     - seed 4
     - 459
     - 122
     - 911
   * - partition
     - release
     - 71
     - 71
     - 71 of 352
   * - partition
     - seed 2
     - 71
     - 57
     - 128
   * - partition
     - seed 3
     - 71
     - 34
     - 162
   * - partition
     - seed 4
     - 71
     - 28
     - 190
   * - partition
     - seed 5
     - 71
     - 21
     - 211
   * - partition
     - seed 6
     - 71
     - 24
     - 235
   * - partition
     - seed 7
     - 71
     - 9
     - 244
   * - partition
     - seed 8
     - 71
     - 10
     - 254

Every run passed with no violation. The draws overlap more than uniform draws
would: at the top, seed 2 added 198 new windows where a uniform draw of 459
from 2,295 would add about 367. At that rate the whole die is out of reach of
the seeds that a session can run, and 1,384 of the top's windows and 98 of the
partition's were never drawn. They were not checked.

README figures beside the release runs
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure in the README
     - README
     - Release runs and checks
   * - partition setup at SS (sign-off)
     - +17.2 ps
     - +17.2 ps
   * - top setup at SS (sign-off)
     - +13.5 ps
     - +13.5 ps
   * - hold at FF (sign-off), partition and top
     - +9.1 and +9.6 ps
     - +9.1 and +9.6 ps
   * - flat latest register at SS, and skew at SS, TT and FF
     - 550.2 ps; 66.8, 66.1, 73.7 ps
     - 550.2 ps; 66.8, 66.1, 73.7 ps
   * - partition clock latency at SS
     - 240.5 ps
     - 240.5 ps
   * - port skew, partition; top at SS, TT, FF
     - 19.6 ps; 30.1, 23.8, 24.9 ps
     - 19.6 ps; 30.1, 23.8, 24.9 ps
   * - clock slew, partition and top
     - 29.0 and 52.0 ps
     - 29.0 and 52.0 ps
   * - static drop, partition VDD and VSS; top VDD and VSS
     - 0.25%, 0.27%; 0.65%, 0.83%
     - 0.25%, 0.27%; 0.65%, 0.83%
   * - power, partition and top
     - 141.7 and 733.1 mW
     - 141.7 and 733.1 mW
   * - cells synthesized, partition and top
     - 93,817 and 33,180
     - 93,817 and 33,180
   * - cells routed, partition and top
     - 107,518 and 82,852
     - 107,518 and 82,852
   * - dispatch bound at P0 to P3
     - 4, 4, 5, 5 cycles
     - 4, 4, 5, 5 cycles (routed netlists)
   * - workload rate
     - 1,000 link beats per kcycle
     - 1,000 (sign-off's bench, both levels)
   * - die area at RTL freeze, top and partition
     - 226,099.6 and 34,058.9 um2
     - 226,099.6 and 34,058.9 um2 (goals passed)

Not run at the release
----------------------

* ``make equivalence`` (see above) and the function checks of ``make ci``
  outside the whole runs (the whole runs include sign-off's bench, coverage
  and mutants checks).
* The lock comparison inside the release runs (see The lock check).
* DRC on every window of either die (see DRC windows).

CI's run after the release
--------------------------

A new clone of commit ``4a7202a`` (the release's documents, no change to the
flow or the checks since ``56e65d5``) ran the CI script with an empty home
folder and an empty build folder, beside one top and two partition DRC seed
runs: exit 0 after 2,197 s (36.6 min). The function checks passed at both
levels (design, bench, coverage and mutants; lock does not apply in that clone,
for the reason given under The lock check), as did the flow, the early
sign-off, the project's checks with their bad cases, the latency test and its
fault, and equivalence: the four steps (RTL to placed and placed to routed, at
each level) proven equivalent, and the changed-gate cases found not
equivalent, as they should be.
