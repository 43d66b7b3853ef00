Release 1.1
===========

Release 1.1 is commit ``518aecf``. It differs from release 1.0 in the top's
eco stage alone, which now
takes out the hold buffers that no corner needs before the routed repair (run
``top_hold_trim``, record ``runs/top_hold_trim.rst``). This record gives how it
was built and judged, the wall time of each step, short excerpts of the
sign-off reports, and each figure of the README's targets table beside the
release runs.

The build
---------

A new clone of ``main`` at commit ``fb2e128``, with an empty build folder, ran

.. code-block:: text

   make signoff handoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_PARTITION_JOBS=8 SIGNOFF_JOBS=12

twice. The first invocation (23:18:54 to 23:54:02 UTC, 2026-12-25) built both
levels from the RTL in 13 minutes and started the partition's run, which the
kernel ended for lack of memory after about a quarter of an hour: DRC seed runs and a mutant
run of another clone were running beside it. Those runs were stopped, and the
top's run, which the invocation had gone on to, was stopped too. The second
invocation, in the same clone and build folder (23:54:21 to 02:15:52 UTC),
found every layout stage up to date, ran the whole sign-off of the partition
and then of the top under the release bars, and then the project's checks, and
exited 2: the top's run failed one check, ``record``.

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
     - 33,180 cells synthesized, 79,119 routed; setup +11.6 ps at SS, hold
       +7.8 ps at FF in the final stage; the eco stage took out 4,260 hold
       buffers and its repair added 3,110
   * - partition, ``signoff run --release -j 8``
     - 1 h 31 min (5,471 s)
     - SIGNOFF PASS, 29 checks
   * - top, ``signoff run --release -j 12``
     - about 47 min (2,678 s for the longest check, DRC)
     - SIGNOFF FAIL: 29 checks passed, ``record`` failed
   * - the project's checks and the hand-off
     - 3 min
     - every check passed and every bad case failed as it should

The partition's final DEF and routed netlist are byte for byte those of
release 1.0, and its GDS differs only in the date fields of its library and
structure records (every other record of the stream is equal).

The record check
~~~~~~~~~~~~~~~~

The top's run failed only ``record``, which holds the run's main figures to
within 2% of ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       34 of 35 items passed, 0 s
           fail cell_area_um2: 12242, recorded as 12533 (within 251)

The hold trim took 291 um2 of cells out of the top, and the figures had not
been recorded again after it. The top's figures were then recorded (``signoff
run signoff/spe_top.toml --record``, section Recording) and committed, and the
top's release run was repeated on the same build (section Top, second run).

Partition, ``signoff run signoff/spe_scatter.toml --release -j 8``
------------------------------------------------------------------

.. code-block:: text

   signoff 1.6d: spe_scatter (block, asap7)
   N/A   lock         (the folder of locked limits is not beside the clone; see The lock check)
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 542 s
   PASS  lvs          7 of 7 items passed, 656 s
   PASS  slack        36 of 36 items passed, 1186 s
   PASS  coverage     3 of 3 items passed, 2782 s
   PASS  drc          3 of 3 items passed, 3083 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 3188 s
   PASS  ir           2 of 2 items passed, 3235 s
   PASS  mutants      2 of 2 items passed, 3479 s
   PASS  clocks       10 of 10 items passed, 5470 s
   PASS  sdc          20 of 20 items passed, 5471 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS spe_scatter: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure equals release 1.0's: setup +17.2 ps at SS, hold +9.1 ps at FF;
clock latency 240.5 ps at SS, port skew 19.6, 15.8 and 13.8 ps at SS, TT and
FF, clock slew 29.0 ps at TT; static drop 0.25% on VDD and 0.27% on VSS; power
141.7 mW on the workload at TT; mutants 27 of 30 and 19 of 20 (survivors 5, 7,
30 and control 105); DRC found no violation in the 71 windows drawn, the same
windows as release 1.0's run.

Top, ``signoff run signoff/spe_top.toml --release -j 12``, first run
--------------------------------------------------------------------

.. code-block:: text

   signoff 1.6d: spe_top (block, asap7)
   N/A   lock         (the folder of locked limits is not beside the clone; see The lock check)
   PASS  rebuilt      5 of 5 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  slack        36 of 36 items passed, 665 s
   PASS  lvs          7 of 7 items passed, 886 s
   PASS  clocks       16 of 16 items passed, 1580 s
   PASS  gatesim      24 of 24 items passed, 1679 s
   PASS  ir           2 of 2 items passed, 1858 s
   PASS  mutants      2 of 2 items passed, 2402 s
           note: survivor 92 (control): rtl/scatter/spe_scatter_generator.sv:574: u_scatter_2.u_generator.held_valid stuck at 1
   PASS  drc          3 of 3 items passed, 2678 s
           note: the deck ran on 459 of the die's 2295 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       34 of 35 items passed, 0 s
           fail cell_area_um2: 12242, recorded as 12533 (within 251)
   SIGNOFF FAIL spe_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, faults

Figures (report): setup +14.5 ps at SS (+98.9 at TT, +139.7 at FF), hold
+8.1 ps at FF (+32.7 at SS, +19.1 at TT); clock latency 492.4 ps at SS; port
skew of ``core_clk`` 30.3, 24.0 and 24.9 ps at SS, TT and FF (``hclk`` 12.0,
8.8 and 7.0 ps); clock slew 52.0 ps at TT (0 of 16,055 pins over 60 ps);
static drop 0.64% on VDD (4.49 mV) and 0.83% on VSS (5.80 mV); power 731.9 mW
on the workload at TT; 33,152 logic cells, 79,119 placed, 33,180 synthesized,
12,241.8 um2 of cells; DRC found no violation in the 459 windows drawn.

Recording
~~~~~~~~~

In the same clone and build, ``signoff run signoff/spe_top.toml --record -j
14`` (02:18:02 to 02:51:56 UTC, 34 min) renewed the top's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 496 s
   PASS  ir           2 of 2 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 2022 s
   SIGNOFF PASS spe_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

Five rows moved: cell area 12,532.8 to 12,241.8 um2, hold slack +9.6 to
+8.1 ps, power 733.1 to 731.9 mW, setup slack +13.5 to +14.5 ps and wire
length 1.5099 to 1.5080 m. The partition's rows did not change. The file was
committed as ``518aecf``, whose other commits since ``fb2e128`` change no
layout input (a proof of mutant 92's invariant, open items and documents).

Top, ``signoff run signoff/spe_top.toml --release -j 14``, second run
---------------------------------------------------------------------

In the same clone, now at ``518aecf``, on the same build (02:56:38 to
03:32:46 UTC, 36 min):

.. code-block:: text

   signoff 1.6d: spe_top (block, asap7)
   N/A   lock         (the folder of locked limits is not beside the clone; see The lock check)
   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  slack        36 of 36 items passed, 453 s
   PASS  lvs          7 of 7 items passed, 744 s
   PASS  gatesim      24 of 24 items passed, 1004 s
   PASS  clocks       16 of 16 items passed, 1299 s
   PASS  ir           2 of 2 items passed, 1610 s
   PASS  mutants      2 of 2 items passed, 1864 s
           note: survivor 92 (control): rtl/scatter/spe_scatter_generator.sv:574: u_scatter_2.u_generator.held_valid stuck at 1
   PASS  drc          3 of 3 items passed, 2160 s
           note: the deck ran on 459 of the die's 2295 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS spe_top: 30 passed; not applicable: lock, frozen, antenna, faults

Every figure of the report equals the first run's, but for the simulator's
time (``rtl_simulation_s``); DRC drew the same 459 windows.

The lock check
~~~~~~~~~~~~~~

The release runs print the lock check as not applicable, because the clone
that they ran in does not stand beside the folder of locked limits. In the
working copy, which does, ``signoff run --only lock`` passed at both levels;
no commit after ``56e65d5`` touches a locked file.

The project's own checks
------------------------

The second invocation ran ``make checks`` after the top's run, on the release
build. Each check passed, and each bad case failed as it should:

* floorplan, pin order and scan checks: partition 101 items, top 132 items,
  none failed; the routed-layout check of each level;
* scan shift simulation on the routed netlists: ``SCAN PASS: spe_scatter, 8
  chains`` and ``SCAN PASS: spe_top, 38 chains``;
* four-state reset simulation of both levels, with their fault cases;
* latency test on the routed netlists: dispatch 4, 4, 5 and 5 cycles to P0 to
  P3, ``LATENCY PASS``, and the cut-bus case failed;
* flat timing over both levels (12 items at each corner, none failed): latest
  register 550.3 ps at SS, skew 66.8, 66.1 and 73.7 ps at SS, TT and FF, setup
  +10.6 ps at SS; hold +17.7 ps at SS, +7.2 ps at TT and -3.9 ps at FF (see
  below);
* the withdrawn-shape check (kit copy, build and hand-off), with its bad cases;
* the hand-off constraints in the open timer, and the committed bump points
  against the floorplan.

Flat timing reads hold at FF 5.8 ps worse than on release 1.0 (+1.9 ps), and
below zero. Its five worst hold paths all start at input ports and end at top
registers: ``scan_in[34]`` into the scan input of an AXI4 entry register
(-3.9 ps), ``m_axi_wready`` into ``w_valid_q`` and ``aw_valid_q`` (-3.1 and
-2.5 ps) and two ``link_data`` bits into their ingress registers (-1.7 and
-1.2 ps). A session of the same analysis on the working copy's build of these
layouts, which listed every endpoint under zero, found 31 at FF, every one
behind an input port (``link_data``, ``scan_in[33]`` and ``[34]``,
``m_axi_wready`` and ``m_axi_bresp[1]``), and +4.95 ps on the worst path
between registers of the core clock (inside ``u_scatter_0``). The flat
check reports hold and does not judge it. Sign-off's run of the top reads
+8.1 ps at FF with the same constraints. The hold trim took buffers off these
port paths. The flat analysis counts their budgets from a register inside
``u_scatter_0`` whose clock arrives at 294.7 ps at FF (the launch clock of the
worst path), while the hand-off and sign-off's run of the top count them from
``u_dispatch.received_beats_q[1]`` at 329.8 ps, so the flat analysis times
the inputs 35 ps earlier than the hand-off's budgets do. Why the flat
constraints pick that register was not examined. The
miss is listed in ``signoff/pending`` (``flat_port_hold``) and the README.

``make equivalence`` was run on the working copy's build of the same layouts
(both levels, both steps EQUIVALENT), not on the release build.

The hand-off
------------

``build/handoff/MANIFEST.csv``, written by ``scripts/handoff_manifest.py`` in
the checks: 37 files, 1,674.3 MB, commit ``fb2e128c078a``. The integration
notes in it are those of ``fb2e128``, which give the figures of release 1.0
for the top; the figures of release 1.1 are in this record and in the notes
of later commits. The partition's LEF and netlist equal release 1.0's.

.. list-table:: Hand-off files whose content the release names
   :header-rows: 1
   :widths: 45 55

   * - File
     - SHA-256
   * - ``spe_scatter/spe_scatter.gds``
     - ``6c75c706f2940ddd3b31a76fa71b40a68f02788af322507af768a8a34856039e``
   * - ``spe_scatter/spe_scatter.v``
     - ``6e83a185029cf0caf340e4263f106efee6b7a9df5e77c1b62d579493a42171cc``
   * - ``spe_scatter/spe_scatter.lef``
     - ``f408179843f0362544a2110eddbcb3c9c7eab2e979ee2e5fd5435ec9a4c11861``
   * - ``spe_top/spe_top.gds``
     - ``36233be814f9db34879493dcc096cf3677ef70bbf22a1594611503cd31dbf750``
   * - ``spe_top/spe_top.v``
     - ``0cc2884b37f20f2947a4946bb04a2af29a245cc499f59c7eea5fbe06ed2c8590``
   * - ``spe_top/spe_top.lef``
     - ``615bdb0e987ce0d951d77a517618a585c960c7be4843e71f7d392603115ff3ca``
   * - ``spe_top/spe_top_pins.csv``
     - ``aca7b5e5366e49636acc461f03f5d1e8cf3906ca1bd0ba4dc82f8cebe1e4cf2d``

DRC windows
-----------

The partition's layout is that of release 1.0, so its seed runs on release
1.0's build count for it: seeds 2 to 11 and 13 to 15 (seeds 12 and 16 were
stopped part-way to free memory for the release run, and are not counted).
The top's layout is new; its release run and seed 2, run on the working copy's
build of the same layout (identical final DEF), count for it.

.. list-table:: Windows drawn by each DRC run and their union, layouts of release 1.1
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Run
     - Windows drawn
     - Not drawn before
     - Union
   * - top
     - release 1.1
     - 459
     - 459
     - 459 of 2,295
   * - top
     - seed 2
     - 459
     - 203
     - 662
   * - partition
     - release 1.1
     - 71
     - 71
     - 71 of 352
   * - partition
     - release 1.0
     - 71
     - 0
     - 71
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
   * - partition
     - seed 9
     - 71
     - 6
     - 260
   * - partition
     - seed 10
     - 71
     - 5
     - 265
   * - partition
     - seed 11
     - 71
     - 10
     - 275
   * - partition
     - seed 13
     - 71
     - 7
     - 282
   * - partition
     - seed 14
     - 71
     - 4
     - 286
   * - partition
     - seed 15
     - 71
     - 1
     - 287

Every run passed with no violation. The partition's windows that were never
drawn lie mostly in the two outer columns at each side, where the SRAM banks
stand. Those windows, and those of the top that were never drawn, were not
checked.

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
     - +14.5 ps
     - +14.5 ps
   * - hold at FF (sign-off), partition and top
     - +9.1 and +8.1 ps
     - +9.1 and +8.1 ps
   * - flat latest register at SS, and skew at SS, TT and FF
     - 550.3 ps; 66.8, 66.1, 73.7 ps
     - 550.3 ps; 66.8, 66.1, 73.7 ps
   * - flat hold at FF
     - -3.9 ps
     - -3.9 ps
   * - partition clock latency at SS
     - 240.5 ps
     - 240.5 ps
   * - port skew, partition; top at SS, TT, FF
     - 19.6 ps; 30.3, 24.0, 24.9 ps
     - 19.6 ps; 30.3, 24.0, 24.9 ps
   * - clock slew, partition and top
     - 29.0 and 52.0 ps
     - 29.0 and 52.0 ps
   * - static drop, partition VDD and VSS; top VDD and VSS
     - 0.25%, 0.27%; 0.64%, 0.83%
     - 0.25%, 0.27%; 0.64%, 0.83%
   * - power, partition and top
     - 141.7 and 731.9 mW
     - 141.7 and 731.9 mW
   * - cells synthesized, partition and top
     - 93,817 and 33,180
     - 93,817 and 33,180
   * - cells routed, partition and top
     - 107,518 and 79,119
     - 107,518 and 79,119
   * - SLVT share of the routed top
     - 3.0% of cells
     - 3.0% (layout figures in the checks)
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

* ``make equivalence`` on the release build (it ran on the working copy's
  build of the same layouts).
* The lock comparison inside the release runs (see The lock check).
* DRC on every window of either die (see DRC windows).

CI's run after the release
--------------------------

A new clone of commit ``eb4e866`` (the release's documents; the flow and the
checks are those of ``518aecf``) ran the CI script with an empty home folder
and an empty build folder: exit 0 after 1,991 s (33.2 min). The function checks
passed at both levels (design, bench, coverage and mutants; lock does not apply
in that clone), as did the flow with the hold trim, the early sign-off, the
project's checks with their bad cases, the latency test and its fault, and
equivalence: the four steps (RTL to placed and placed to routed, at each level)
proven equivalent, and the changed-gate cases found not equivalent.
