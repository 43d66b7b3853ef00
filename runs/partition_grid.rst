Partition power grid
====================

Why
---

The whole sign-off run of ``scatter_budgets`` measured a static drop of 1.05%
on VDD and 1.10% on VSS (7.3 and 7.7 mV) against the partition's 0.4% share
(2.8 mV) of the specification's 2% (Power). Its drop map (``ir/VDD.voltage.csv``
of that run) had 170 cells over 2.8 mV out of 193,000, in three kinds of place:

* the register-file macros of the buffer banks (up to 7.0 mV at the east
  columns and 5.5 mV at the west ones): their M4 supply bars join the grid only
  where M5 straps cross them, one or two of each net per 8.36 um macro;
* the rows' ends beside the macros' keep-outs, where a rail is fed from one side
  only, and above all the macros' clock buffers there (5.5 mV): the buffer of an
  outer macro, whose spot lies in the channel between two macro columns, was
  legalized to the row end beside the inner column, next to the inner macro's
  buffer, and the two shared a rail;
* the rows above the last M6 strap at the north edge, where the M5 straps are
  cut by the output pins (7.3 mV at the output buffers).

The grid had rails on M1 and M2, a VDD and VSS pair of M5 straps (0.12 um)
every 5.4 um and a pair of M6 straps (0.288 um) every 5.4 um.

Trials
------

Each trial was judged by OpenROAD's ``analyze_power_grid`` on the routed
database, fed over all M6 straps as sign-off feeds a partition, with the
extraction rules' sheet and via resistances and a uniform activity (0.1 on
inputs, 2 on the clock; 232 to 255 mW against the 141 mW of sign-off's
workload). The trial activity loads the core more evenly than the workload
does (median drop 1.5 mV against sign-off's 0.25 mV on the old grid), so each
trial's figure at a place is scaled by sign-off's drop at the same place over
the trial's drop there on the old grid ("estimate" below; 10 um cells). The
script of these trials is not part of the project: the sign-off run is the
measure.

.. list-table:: Worst static drop, mV
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Grid (layout)
     - trial VDD
     - trial VSS
     - estimate VDD
     - estimate VSS
   * - Old grid (``scatter_budgets``)
     - 9.1
     - 9.8
     - 7.3 (measured)
     - 7.7 (measured)
   * - M5 pairs every 2.7 um (same layout)
     - 5.0
     - 4.6
     - 
     - 
   * - M6 pairs every 2.7 um (same layout)
     - 8.1
     - 8.4
     - 
     - 
   * - Both every 2.7 um (same layout)
     - 4.9
     - 3.7
     - 
     - 
   * - Both every 2.7 um, routed (``scatter_grid_trial1``)
     - 4.2
     - 8.5
     - 
     - 
   * - and row-end pairs, buffers off the keep-out (``scatter_grid_trial2``)
     - 3.5
     - 2.6
     - 3.5
     - 2.3
   * - and buffers off the channels, no shared rail (``scatter_grid_trial3``)
     - 3.1
     - 2.6
     - 3.5
     - 2.3
   * - and 0.216 um M5 straps (``scatter_grid_trial4``)
     - 2.6
     - 2.2
     - 1.9
     - 1.5

The 2.7 um M6 pitch alone did little, since the M6 straps are the sources; the
2.7 um M5 pitch took the north rows from 7.8 to 1.9 mV. The first routed trial
still had two macro clock buffers on one rail at a row end (8.5 mV on VSS).
After the buffers moved, the west outer register file (2.9 mA at its pins) was
the worst place until the M5 straps widened.

.. list-table:: Routed trials in the flow (slow corner setup, fast corner hold)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - setup ps
     - hold ps
     - cells
     - cell area um2
     - router DRC
   * - ``scatter_budgets`` (old grid)
     - +5.3
     - +7.7
     - 106,438
     - 19,534.7
     - 0
   * - ``scatter_grid_trial1``
     - +2.4
     - +7.6
     - 107,274
     - 19,676.4
     - 0
   * - ``scatter_grid_trial2``
     - +2.2
     - +8.3
     - 109,953
     - 19,851.1
     - 0
   * - ``scatter_grid_trial3``
     - +0.9
     - +10.1
     - 109,469
     - 19,831.0
     - 0
   * - ``scatter_grid_trial4``
     - +0.4
     - +9.9
     - 107,491
     - 19,724.5
     - 0

The grid of ``scatter_grid_trial4`` is the flow's from commit ``14bc9a5``. The
strap pairs take about 23% of the M5 tracks and 28% of the M6 tracks (7% and
14% before); global routing reports more congested cells after repair (60
against 4) but detailed routing ends clean. Sign-off's figure on the rebuilt
layout is in ``runs/signoff_runs.rst``.
