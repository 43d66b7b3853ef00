Top power grid
==============

Why
---

On the layout of run ``top_grid`` sign-off's static drop at the top was 3.08%
on VDD and 4.65% on VSS against the top's 1.6% share (specification, Power).
``signoff run --only ir`` on that layout (out folder ``spe_top.ir_0``)
repeated both figures::

    fail drop/VDD: 3.0829 % (at most 1.6), 21.6 mV at u_scatter_2 (535.896, 133.197)
    fail drop/VSS: 4.6497 % (at most 1.6), 32.5 mV at _43473_ (9.099, 61.02)

Its drop maps (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``) and wire
currents (``ir/*.current.csv``) showed two causes:

* Sign-off draws each partition's current at the middle of each of its M6
  supply pins, and the pins carry it there as wires (1.3 ohm/um). The M6 pin
  of P2 at y 133.197 um took 1.16 mA over the 1.4 um from the nearest VDD
  strap at x 537.3 um and 0.58 mA from the strap 9.4 um west. The four
  partitions read 17.3 to 21.6 mV on VDD and 17.3 to 23.2 mV on VSS, all of it
  on the few M7 and M8 straps near each partition's middle, which carried up to
  9.6 mA a segment.
* The top's own cells: the first VSS bump column stood 51 um in from the west
  edge, and the cells at the edge (hold buffers of the link inputs, the
  ingress registers and a leaf clock buffer) read 27 to 33 mV. Rails met M7
  only every 10.8 um of each net, through a stack whose V5 is a single cut
  (about 19.6 ohm), and the rails that end at the die's edge or a keep-out
  were fed from one side over up to 10 um.

Change
------

The grid of commit ``35d0531``, derived in the specification (Power, Top
grid): a checkerboard of bumps at most 24 um apart with columns at both edges
and over each partition's middle; M8 and M9 straps of 2.0 um in pairs every
6 um; M7 pairs every 5.4 um, a strap inside each rail end that lay more than
2.7 um from its net's strap, and over each partition a pattern centred on its
middle with a band of four more straps; via arrays with cuts 0.078 um apart
(0.114 um on V8).

Trials on the ``top_grid`` placement, solved with OpenROAD's analysis, sign-off's
instance powers of ``spe_top.ir_0`` and the same sheet and via resistances,
reproduced ``spe_top.ir_0`` exactly on the old grid (3.08% on VDD, P2 at 21.58
mV) and set the grid step by step. The script of these trials is not part of
the project: the sign-off run is the measure.

.. list-table:: Trials, worst static drop, mV
   :header-rows: 1
   :widths: 52 12 12 24

   * - Grid
     - VDD
     - VSS
     - partitions
   * - Old grid (``spe_top.ir_0``; the trial gave the same VDD figures)
     - 21.6
     - 32.5
     - 17.3 to 23.2
   * - Bump checkerboard, M8 and M9 2.0 um every 6 um, M7 pairs every 5.4 um
       and straps at rail ends
     - 7.6
     - 7.7
     - 2.8 to 7.7
   * - and the centred pattern and band over each partition
     - 4.4
     - 4.3
     - 3.1 to 3.7

The first layout built on it (run ``top_grid_ir``) had a further fault: where
an M7 strap covered only the end of a template bank's M4 supply bar, the stack
got an M4 pad of the bar's 0.096 um height, 440 such pads in all, each an
M4.W.3 marker. The banks now have M7 straps of their own over their bars
(run ``top_grid_banks``), which left no such pad in the top's GDS.

Results
-------

``signoff run signoff/spe_top.toml --only ir -j 4``:

.. list-table:: Static drop at the top, against 1.6% (11.2 mV)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout (out folder)
     - VDD
     - VSS
     - partitions VDD
     - partitions VSS
   * - ``top_grid`` (``spe_top.ir_0``)
     - 3.08%, 21.6 mV at P2
     - 4.65%, 32.5 mV at x 9.1, y 61.0
     - 17.3 to 21.6 mV
     - 17.3 to 23.2 mV
   * - ``top_grid_ir`` (``spe_top.ir_2``)
     - 0.59%, 4.13 mV at x 843.0, y 131.5
     - 0.73%, 5.09 mV at x 785.5, y 248.4
     - 3.1 to 3.6 mV
     - 3.1 to 3.7 mV
   * - ``top_grid_banks`` (``spe_top.ir_3``)
     - 0.58%, 4.04 mV at x 96.4, y 26.2
     - 0.87%, 6.08 mV at x 785.9, y 245.2
     - 3.1 to 3.6 mV
     - 3.1 to 3.6 mV

Both rails pass with the partition's measured 0.30% and 0.25% added (0.88%
and 1.12% on ``top_grid_banks``, against 2%). The worst points are the top's
own clock buffers (BUFx24): a root in the south strip below the banks (VDD)
and the east region's clock root (VSS). The check's one failing item is the
pending row ``spe_top:ir``, under which nothing fails any more::

    FAIL  ir           2 of 3 items passed, 1702 s
            fail pending/*: nothing fails under the pending row spe_top:ir: remove the row

Routing and timing
------------------

Global routing of the three layouts, before the stage's repair, and the flow's
figures on the final database:

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Layout
     - Global route, edges over the adjusted capacity (all with free tracks)
     - Setup at SS before repair
     - Final setup at SS
     - Final hold, worst corner
   * - ``top_grid``
     - 249
     - -28.7 ps
     - +3.5 ps
     - +16.3 ps
   * - ``top_grid_ir``
     - 251
     - -37.4 ps
     - -19.2 ps
     - +6.3 ps
   * - ``top_grid_banks``
     - 292
     - -15.2 ps
     - -8.8 ps
     - +12.1 ps

No layout overflows, and detailed routing ends with no marker. The worst final
path of ``top_grid_ir`` runs from ``m_axi_wready`` into the enable of a write
clock gate of the AXI4 master, the path whose slack varies by tens of
picoseconds between layouts (an open item of the project's status); that of ``top_grid_banks``, on the
same grid, is 10 ps better. The M7 straps take about a quarter of M7's tracks
outside the partitions, where signals used 99 mm of M7 out of 1.5 m of wire on ``top_grid``.
The routed-layout check passes on both layouts (the setup miss is within the
pending row ``spe_top:slack:setup/func/*``).

Moving the M7 straps moved 184 ports on the north and south edges that keep
clear of them (``flow/top/pins.tcl``): the AHB, scan and partition chain ports.
``core_clk``, ``hclk`` and ``hresetn`` stayed where they were.

DRC
---

The whole run on ``top_grid`` drew 459 of 2,295 windows::

    fail rule/M4.W.3: 4096 of 'M4 vertical width may not be an even integer multiple of
    its minimum width' at (778.12, 239.52) in spe_top and 4093 more
    fail rule/V6.S.1-2-3: 76400 of 'Min. spacing between V6 : 45nm' at (7.90, 74.25) in
    spe_top and 76397 more

V6.S.1-2-3 came from pdngen's default cut arrays on the stacks from the rails
to M7 (``via6_7_544_36_1_8_66_66``, cuts 66 nm apart, 34 nm between them) and
on the banks' stacks. Every connection of the new grid gives a cut pitch of
0.078 um; in the GDS of ``top_grid_banks`` no via cell has V6 or V7 cuts closer
than 45 nm or V8 cuts closer than 57 nm.

M4.W.3 at the north edge of P3 is not the top's: the markers lie on the
partition's own vias from the SRAMs' M4 supply bars to its M5 straps
(``via4_5_216_96_2_1_250_58``, 5,038 in each partition), whose M4 layer pdngen
draws to the bar's 0.096 um height, four times M4's minimum width. The kit's
SRAM views are empty in the GDS, so only the via's pad is seen. The
partition's own whole run drew 71 of its 352 windows and reported no M4.W.3. Neither ``-max_rows 1`` nor the kit's fixed via ``VIA45`` changed
the pad (pdngen sizes the M4 layer to the bar either way, tried on the
partition's floorplan).

Open
----

* M4.W.3 in the partitions stays open. The fix belongs to the partition's
  grid: after pdngen, replace each ``via4_5_216_96_2_1_250_58`` by a via of
  the same rule with one row of cuts and 24 nm of enclosure along the bar,
  whose M4 pad is 0.216 x 0.072 um (three times the minimum width). Tried on
  the partition's floorplan, it swapped all 5,038 vias and left no even
  multiple. It halves the cuts on each bar crossing (one bar-shaped cut of
  11.8 ohm instead of two), so the partition's drop must be measured again,
  and it rebuilds the partition and asks for its whole sign-off and the top's
  levels check again; it was not made here, where the partition stays as
  signed off.
* Sign-off's DRC on ``top_grid_banks`` (``signoff run --only drc -j 4``, out
  folder ``spe_top.drc_1``, default seed) takes about three hours at four
  jobs (the partition's 71 windows took 29 minutes) and had not finished when
  this record was written. The markers after the change are therefore
  unmeasured; the expectation is no V6.S.1-2-3 and the partitions' M4.W.3
  alone. No further seed was run.
* The pending rows ``spe_top:ir`` and ``spe_top:drc`` and the open
  items still describe the old grid.
* The partition's GDS was streamed again once from the same DEF during the
  build, which changed its file (the sign-off reads it against the
  partition's run by content) and left the partition's power out of a first
  ``--only ir`` attempt (``spe_top.ir_1``, 0.165 W in all); the file of the
  partition's run was put back before ``spe_top.ir_2``.
