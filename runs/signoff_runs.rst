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
north corners beside the buffer banks drop up to 7.3 mV. A denser strap pitch
on M5 and M6 and straps over the bank columns are the next step; none was tried.

Top
---

No whole run has been made on the top. Its slack and electrical checks pass on
run ``top_signoff_margins`` (``--only slack,electrical``: setup +2.9 ps, hold
+4.7 ps, 13 of 13 electrical items; see ``runs/signoff_correlation.rst``).
