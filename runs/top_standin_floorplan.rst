Top floorplan and grid on a stand-in partition
==============================================

Before the partition had views, the floorplan and power grid of the top were
built with a private stand-in abstract of 130 x 195 um (the plan's size, with the
partition's pins on its north and south edges on M3 and M5 and its supply on M6)
and the top RTL as it stood at 21:40 UTC (31,136 cells, 14,671 registers from
synthesis).

The run placed the four partitions, the 16 template banks as two facing pairs of
columns, the pins, the taps and the grid, and wrote the bump points for sign-off.
The die came out at 736.1 x 246.0 um. Every row got a tap from the tap cell step
(1,822 end caps, 3,577 taps), so none had to be added in short rows::

  floorplan: 0 taps added in short rows
  floorplan: bumps VDD 75, VSS 75, points in build/spe_top/floorplan//power_sources.toml

The early sign-off run on the floorplan DEF, with a draft configuration, passed
lock, placement (taps), exceptions, constrained and sdc in both modes::

  PASS  constrained  12 of 12 items passed
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL spe_top (not signed off): 5 passed

The first early run failed sdc on every port, because no ``[[timing.port]]`` entry
gave the driver, the load, the scan budgets and the shift-mode budgets. Those
entries were added to the draft, and the second run passed.

Two faults of the first scripts were found on this layout. The partitions were
sorted by their database handles, not their names, which placed ``u_scatter_2``
westmost and drove the global-placement wire length to 2.3 m. Synthesis also
names its gates by number, so a region by instance name caught the registers but
not the gates. Both were mended before the runs that followed.

Not checked here: timing through the partitions (the stand-in had no Liberty),
routing, and the grid's drop.
