Design repairs: layouts of runs scatter_repairs and top_repairs
==============================================================

Three defects of release 1.1 were mended in the RTL, and the clock trees of
both levels were rebuilt to the 60 ps clock-path slew limit, which the
project's own check (``make clock-slew``) measures at every clock-tree pin, at
SS, TT and FF, in func and shift. Both levels were laid out once more from the
RTL: runs ``scatter_repairs`` and ``top_repairs``.

Defects and tests
-----------------

Each defect has a bench case that failed on release 1.1's RTL and passes after
the mend.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Defect
     - Test, release 1.1's RTL
     - Mend
   * - A template commit overtook headers already taken from the link
       (interface specification, section Where requests meet)
     - ``generation``: a queued only header placed by the new entry (1,122
       lines written, 1,108 predicted), a queued middle header dropped,
       ERR_GEN 21 against 20; 23 errors
     - a commit waits for the beats queued in the ingress register and skid
       buffer when its request reaches the core side, and for no later one
   * - Contiguous layouts in three or four loops with rows of one or two
       elements ran at a quarter or half of the stated rate
     - ``rates``: 1 x 1 x n, 2 x 1 x n, 1 x 1 x 1 x n and 1 x 2 x 1 x n at 290,
       552, 290 and 290 link beats per kcycle against 970; 4-byte 1 x 2 x n at
       290 against 500
     - the loop set-up passes over loops of one iteration and folds the next
       loop of more than one iteration into the row when it continues it
   * - ``m_axi_awvalid`` and ``m_axi_wvalid`` stayed high for five edges of a
       core reset (AXI4, section A3.1.2)
     - ``reset_core``: 36 errors in the sign-off's simulator, valids high at
       edge R0 with ``core_rst_n`` low
     - the valids are gated with ``core_rst_n``; the pin-to-port path is
       bounded at three core clock periods (1,778 ps on the die)

At 4 lanes (``make lanes LANES=4``) the contiguous three- and four-loop cases
read 552 link beats per kcycle, as a one-loop layout does there, against 290
before. With folding, no bench layout carried twice into a loop of more than
two iterations, and partition control mutant 103 survived the first whole run;
the ``lines`` run now puts a 2 x 4 x 3 layout on each partition, which fails
with 69 errors under that mutation applied by hand.

Clock-tree slew
---------------

.. list-table:: Worst clock-tree pin at SS, func mode (``make clock-slew``, hand-off parasitics)
   :header-rows: 1

   * - Layout
     - Partition
     - Top, ``core_clk``
     - Top, ``hclk``
   * - release 1.1
     - 63.0 ps, 4 pins over
     - 111.7 ps, 470 pins over
     - 62.2 ps, 2 pins over
   * - first layout of the repaired RTL
     - 132.9 ps, 12 pins over
     - 296.4 ps, 445 pins over
     - 61.1 ps, 2 pins over
   * - ``scatter_repairs``, ``top_repairs``
     - 53.5 ps, none over
     - 51.1 ps, none over
     - 38.0 ps, none over

In the partition the SRAMs' clock buffers hang on a copy of a driver high in
the tree, which stood up to 145 um from them. Far groups of these loads now
take a chain of repeaters, one every 40 um at most, each register-file clock
pin takes a buffer of its own, and clock drivers whose loads are slower than
50 ps at SS on placement estimates move up a size. At the top the tree
builder's buffers at a fence's edge move into the fence of their loads, the
trunk's runs to the area roots start 80 um along, and every clock net over its
aim is repaired before the balance and once more at global route (sizing,
moves, copies, drivers for gates, buffers for far loads). The link's ingress
clock gate, an ICGx1 that drove four buffers at 296 ps, is one of them.

Global routing's estimates read some leaf feeds up to 25 ps under extraction,
and three top layouts in a row kept one to four pins at 61.6 to 75.2 ps at SS.
The global-route round now aims 6 ps lower (44, 46 and 52 ps), and the eco
stage, on extracted wires, repairs once more and splits the nets of buffers at
the largest size that stay over 54 ps between the buffer and a copy of it
halfway to the far half of its loads, reading the wires again after each
split. On ``top_repairs`` it split five nets in two rounds.

.. list-table:: Top layouts of the repaired RTL, worst clock-tree pin at SS
   :header-rows: 1

   * - Tree repair
     - Worst pin
     - Pins over
     - Flow setup at SS
   * - tree stage only
     - 75.2 ps
     - 4
     - +11.2 ps
   * - and a global-route round at 48, 50 and 56 ps
     - 64.5 ps
     - 2
     - +10.6 ps
   * - that round at 44, 46 and 52 ps
     - 74.6 ps
     - 3
     - +16.4 ps
   * - and an eco round of sizing and moves on extracted wires
     - 74.5 ps
     - 2
     - +14.5 ps
   * - and splits, the copy at the far half's centre
     - 65.3 ps
     - 2
     - +16.2 ps
   * - the copy halfway to that centre
     - 61.6 ps
     - 1
     - +11.9 ps
   * - and the wires read again after each split (``top_repairs``)
     - 51.1 ps
     - 0
     - +15.5 ps

The partition's width follows the start utilization, and the repaired
partition's cells rounded it up one step to 158.76 um: its whole run on that
layout failed only the locked die-area goal (34,292 against 34,059 um2). The
floorplan now holds the RTL freeze's 157.68 um, which the cells fill at 62.2%.

Whole runs
----------

The partition's whole run on ``scatter_repairs`` says SIGNOFF PASS (29
checks). The top's on ``top_repairs`` fails the clocks check alone: port skew
at the core clock's port registers is 36.9 ps at SS against 35.55 ps, on 39 of
the 1,148 port registers, all in the AXI4 write slices, whose tree runs 30 ps
after the other taps on purpose. Release 1.1 read 30.3 ps; the clock-slew
repair moved that tree's arrivals. The miss is open, and no further layout was
made (excerpts in ``runs/signoff_runs.rst``).

Not checked
-----------

Partition control mutant 103 survived the whole run on ``scatter_repairs`` with
the new ``lines`` case too. The case kills the fault in the first outer loop,
where a second carry in one cycle lands; sign-off's mutant sets it in the count
of an outer loop above the first, which no layout reaches once loops of one
iteration are passed over, since every outer loop then has at least two
iterations. It is listed with the other survivors.
