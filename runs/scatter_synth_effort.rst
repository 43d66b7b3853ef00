Partition synthesis: effort
===========================

With the RTL of 22:50 UTC and the 216 um outline, the partition synthesized at the
default (medium) effort was estimated 143 ps short and placed at -123.5 ps. Its
worst paths were the generator's position update (``position_row`` to
``position_sum``), 28 to 30 logic cells deep. The partition's RTL owner had seen
in trial synthesis that this design meets the clock only at high effort, so both
efforts were run on one copy of the RTL through placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Effort
     - Synthesis estimate
     - Synthesis time
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Cells after placement
     - Outline (um)
   * - scatter_synth_medium
     - medium
     - 143 ps short
     - 17 s
     - -123.5
     - -84,733
     - 100,827
     - 152.28 x 216
   * - scatter_synth_high
     - high
     - 42 ps short
     - 90 s
     - -55.3
     - -8,629
     - 98,696
     - 151.20 x 216

A third run on the same RTL (scatter_synth_derate) added a 3% derate for
synthesis alone, to cover the scan flops that replace the plain ones after the
floorplan. It placed at -63.8 ps (TNS -22,770 ps), worse than without it, since a
clock that synthesis cannot reach gains nothing from a tighter aim. It was
dropped.

High effort is now the synthesis script's setting. It gives fewer cells as well,
so the outline shrinks by one width step. The figures are estimates at the slow
corner with ideal clocks and typical-only SRAM views; hold, routing and the fast
corner were not run.
