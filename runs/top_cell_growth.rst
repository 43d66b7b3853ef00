Cell growth of the top
======================

The top of run ``top_grid`` (the layouts of commit 14bc9a5) has 33,109 cells
after synthesis and 93,347 in its routed database. Cells are counted as the
final stage and sign-off count them, without taps, end caps, fillers, decaps,
the four partitions and the 16 SRAMs. The tables are the output of ``make
cell-growth`` at commit c0e824d: each stage's database is listed by
``scripts/stage_cells.tcl``, and ``scripts/cell_growth.py`` writes the tables
from the lists and checks the routed count against the final stage's own
figure. A cell's kind follows from its name, which the step that made it gives
it, and a stage's change is the cells it added less those it removed.

The sections up to Run top_gate_leaves read ``top_grid``; that section reads
the top of release 1.0, and section Run top_hold_trim the top after the hold
trim.

By kind and stage
-----------------

.. list-table:: Cells of the top by kind, run top_grid
   :header-rows: 1

   * - Kind
     - synth
     - floorplan
     - scan
     - gpl
     - dpl
     - cts
     - grt
     - drt
     - eco
     - final
     - routed
   * - synthesized logic
     - 33,109
     - 0
     - 0
     - -2
     - -564
     - -910
     - -19
     - 0
     - 0
     - 0
     - 31,614
   * - logic rewritten by repair
     - 0
     - 0
     - 0
     - 0
     - +664
     - +919
     - +19
     - 0
     - 0
     - 0
     - 1,602
   * - tie cells
     - 0
     - 0
     - 0
     - +26
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 26
   * - port buffers
     - 0
     - 0
     - 0
     - +1,184
     - -15
     - -1
     - 0
     - 0
     - 0
     - 0
     - 1,168
   * - bus repeaters
     - 0
     - 0
     - 0
     - +5,017
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5,017
   * - scan buffers
     - 0
     - 0
     - 0
     - +6
     - 0
     - -1
     - 0
     - 0
     - 0
     - 0
     - 5
   * - placement and setup buffers
     - 0
     - 0
     - 0
     - +17,774
     - -232
     - -1,259
     - -15
     - 0
     - 0
     - 0
     - 16,268
   * - electrical buffers
     - 0
     - 0
     - 0
     - 0
     - +2,618
     - -535
     - +8,852
     - 0
     - +999
     - 0
     - 11,934
   * - clock tree buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - +822
     - 0
     - 0
     - 0
     - 0
     - 822
   * - clock delay buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - +118
     - 0
     - 0
     - 0
     - 0
     - 118
   * - hold buffers
     - 0
     - 0
     - 0
     - 0
     - +1
     - +6,063
     - +728
     - 0
     - +17,981
     - 0
     - 24,773
   * - others
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cells
     - 33,109
     - 0
     - 0
     - +24,005
     - +2,472
     - +5,216
     - +9,565
     - 0
     - +18,980
     - 0
     - 93,347
   * - taps and end caps
     - 0
     - +16,558
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 16,558
   * - fillers and decaps
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - +264,093
     - 0
     - 264,093
   * - partitions and macros
     - 20
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 20

* synthesized logic: gates and registers of the synthesized netlist
* logic rewritten by repair: cones of logic that setup repair built anew (remap)
* tie cells: tie cells, one beside each constant load
* port buffers: a buffer at every switching port (input, output)
* bus repeaters: chains of repeaters on the bus and the strip links
* scan buffers: buffers at the ends of the top's scan chains
* placement and setup buffers: buffers that the repair in timing-driven placement and setup repair insert (rebuffer)
* electrical buffers: buffers for slew, load, fanout and long wires (load, max, wire, fanout)
* clock tree buffers: trunk, taps, area roots and tree levels, and the template banks' clock buffers
* clock delay buffers: delay buffers in front of the taps and at the clock pins of gates with a port at their enable
* hold buffers: hold repair, and the buffers in front of registers that take input ports (port_hold)
* others: none of the above

The growth of 60,238 cells is made of 24,773 hold buffers (41%), 16,268
placement and setup buffers (27%), 11,934 electrical buffers (20%), 5,017 bus
repeaters (8%), 1,168 port buffers, 940 clock buffers, 26 tie cells and 5 scan
buffers, less 1,495 synthesized cells that setup repair rewrote as 1,602 new
ones.

* Floorplan and scan add no counted cell. The floorplan adds 16,558 taps and end
  caps, and the scan stage swaps all 16,055 flops for scan flops under their
  own names.
* Global placement (+24,005) puts a buffer on every switching port and a tie
  cell beside each constant load, and keeps the buffers that its timing-driven
  repair inserted for slew, load and fanout (17,774 of them). The stage then
  builds the bus and the strip links as chains of repeaters at a fixed pitch,
  which take the place of 9,341 of those buffers (``gpl: 1032 bus registers and
  41 strip links, 9341 buffers replaced by 5017 repeaters``), and stitches the
  top's six chains with a buffer at each chain's output.
* Detailed placement (+2,472) repairs long wires, slew and fanout with 2,618
  buffers. Its setup repair takes out and puts in buffers (232 fewer in all),
  rewrites 396 cones of logic (664 new gates for 564 synthesized ones) and
  resizes cells.
* The clock tree stage (+5,216) builds the trunk, the taps, the area roots and
  trees and the template banks' buffers (822 cells) and the taps' and gates'
  delay buffers (118), and its hold repair at 8 ps over the three corners puts
  in 6,063 hold buffers, 3,736 of them on the link inputs. Its setup repair
  takes out 1,259 placement buffers and 535 electrical ones.
* Global routing (+9,565) repairs the routed estimates' long wires and slews
  with 8,852 electrical buffers, those of the scan enable and test mode trees
  among them, adds 676 hold buffers and puts 52 buffers in front of registers
  that take input ports (``port hold: 52 buffers in front of registers that
  take input ports``).
* Detailed routing adds nothing.
* The routed repair (+18,980) adds 17,981 hold buffers, 17,957 of them in its
  first round, where it stopped at its cap of 18,200 buffers with hold still
  short of its aim, and 999 electrical buffers. Its fillers and decaps (264,093)
  are not counted.
* The final stage adds nothing.

.. list-table:: Cells of the top that took another master at each stage, run top_grid
   :header-rows: 1

   * - Stage
     - Cells
     - By kind
   * - scan
     - 16,055
     - synthesized logic 16,055
   * - gpl
     - 5,169
     - synthesized logic 5,169
   * - dpl
     - 13,531
     - synthesized logic 6,654, placement and setup buffers 6,461, port buffers 414, scan buffers 2
   * - cts
     - 11,417
     - placement and setup buffers 6,334, synthesized logic 3,806, electrical buffers 981, port buffers 156, logic rewritten by repair 139, scan buffers 1
   * - grt
     - 6,566
     - placement and setup buffers 3,320, synthesized logic 2,178, electrical buffers 675, logic rewritten by repair 266, hold buffers 79, port buffers 48
   * - eco
     - 657
     - synthesized logic 220, hold buffers 209, electrical buffers 97, placement and setup buffers 75, port buffers 53, logic rewritten by repair 3

The repair steps count more resizes than this table, since they size some cells
more than once within a stage.

Hold buffers
------------

.. list-table:: Hold buffers of the routed top by the ends of their path, run top_grid
   :header-rows: 1

   * - Path
     - dpl
     - cts
     - grt
     - eco
     - routed
   * - register to register SI
     - 0
     - 646
     - 108
     - 13,230
     - 13,984
   * - input port link_* to register D
     - 0
     - 3,736
     - 11
     - 722
     - 4,469
   * - gate to register D
     - 0
     - 1,385
     - 317
     - 2,712
     - 4,414
   * - partition output to register D
     - 0
     - 164
     - 0
     - 533
     - 697
   * - register to gate
     - 0
     - 14
     - 8
     - 582
     - 604
   * - gate to output port
     - 0
     - 0
     - 251
     - 47
     - 298
   * - input port scan_* to partition input
     - 0
     - 44
     - 21
     - 23
     - 88
   * - gate to partition input
     - 0
     - 4
     - 0
     - 54
     - 58
   * - partition output to gate
     - 0
     - 19
     - 0
     - 32
     - 51
   * - partition output to output port
     - 0
     - 5
     - 0
     - 27
     - 32
   * - input port scan_* to register SI
     - 1
     - 19
     - 6
     - 1
     - 27
   * - gate to gate
     - 0
     - 12
     - 3
     - 9
     - 24
   * - gate to sram
     - 0
     - 1
     - 1
     - 7
     - 9
   * - register to output port
     - 0
     - 6
     - 0
     - 2
     - 8
   * - input port link_* to gate
     - 0
     - 6
     - 0
     - 0
     - 6
   * - input port ahb_* to gate
     - 0
     - 2
     - 2
     - 0
     - 4
   * - all
     - 1
     - 6,063
     - 728
     - 17,981
     - 24,773

A hold buffer's path is followed back through any buffers to its source (an
input port, a partition's output, a register's output or another gate) and
forward to its end. The link inputs carry 4,469 hold buffers in front of the
ingress registers, 3,736 of them from the clock tree stage. These registers are
the top's latest at SS, 80 ps after the port budgets' reference register in late
arrivals (Clock latency by segment), and the hold check at SS counts from the
reference's early arrival (586.9 ps) to their late arrival (751.1 ps). On the
detailed-routed database every ingress register keeps more than 30 ps of hold
slack at SS, 20.7 ps at TT and 12.0 ps at FF.

The routed repair's 17,981 buffers went mostly elsewhere: 13,230 on scan paths
from a register's output to the next flop's scan input (SI), 2,712 on paths
through gates into a register's D pin, 722 on the link inputs, 533 on paths from
a partition's outputs and 582 between a register's output and a gate.

The routed repair aims every endpoint at 20.3 ps of hold at every corner, the
routed margin of 12 ps and 8.3 ps more for the distance of the session's one
reference register from a corner's mean (``eco: the reference register stands
up to 8.3 ps from a corner's mean``). That distance concerns only the port
budgets, but the aim holds for reg-to-reg paths as well. The table below times
the detailed-routed database, which the routed repair started from, with all
three corners in one session and with each corner alone.

.. list-table:: Endpoints of the detailed-routed top short of the hold aim, run top_grid
   :header-rows: 1

   * - Corner
     - Aim, corners together (ps)
     - Endpoints
     - of them SI
     - of them given an eco hold buffer
     - Aim, corner alone (ps)
     - Endpoints
     - of them SI
     - Endpoints, corner alone, under the first aim
   * - SS
     - 20.3
     - 117
     - 0
     - 27
     - 12.1
     - 33
     - 0
     - 117
   * - TT
     - 20.3
     - 407
     - 208
     - 239
     - 12.0
     - 117
     - 0
     - 407
   * - FF
     - 20.3
     - 14,687
     - 13,489
     - 13,889
     - 12.0
     - 1,156
     - 983
     - 14,662

The buffers were needed at FF, and only because of the raised aim. At FF,
14,687 endpoints lie under 20.3 ps, 13,489 of them scan inputs, and the routed
repair put a buffer in front of 13,889 of them. Timed alone, FF puts nearly the
same endpoints under that aim (14,662), since reg-to-reg slack does not depend
on the reference register, but only 1,156 under its own aim of 12 ps. The scan
inputs count in the functional mode because the library's hold check on SI has
an arc with no condition on the scan enable. The slack of the scan inputs at FF
lies mostly between 10 and 22 ps, so the 8.3 ps moved some 12,500 of them under
the aim.

Run top_gate_leaves
-------------------

The signed-off top, run ``top_gate_leaves``, was rebuilt from an empty build
folder at commit 56e65d5 (the release build) with the same figures as the run
(82,852 routed cells, setup +11.5 ps at SS and hold +7.7 ps at FF in the final
stage), and ``make cell-growth`` read that build with the classes of commit
``ff74816``: the tree's leaf copies, feeds and branches count as clock tree
buffers and its pads in front of early registers as clock delay buffers (the
classes before it put these 582 cells under "others"). The tables
below are the output of ``scripts/cell_growth.py``, unedited but for their
titles.

The top has 33,180 cells after synthesis and 82,852 routed, a growth of 49,672
(60,238 on ``top_grid``): 19,946 placement and setup buffers (40%), 13,467 hold
buffers (27%; 24,773 on ``top_grid``), 8,504 electrical buffers (17%), 5,032 bus
repeaters (10%), 1,174 port buffers, 1,408 clock buffers (1,224 tree and 184
delay buffers), 26 tie cells and 7 scan buffers, and 108 more cells where setup
repair rewrote 574 synthesized ones as 682.

* The routed repair adds 2,579 hold buffers (17,981 on ``top_grid``). Each
  corner's port budgets are now timed from that corner's own reference, so the
  repair's aim is the routed margin of 12 ps with at most 0.2 ps more, and the
  scan inputs at FF no longer fall under a raised aim: register-to-SI hold
  buffers went from 13,984 to 2,291.
* The clock tree stage adds 7,677 hold buffers (6,063 on ``top_grid``), 2,621 of
  them on the link inputs, and 1,408 clock buffers, 455 of them copies of leaf
  buffers that drive more than 16 registers spread over more than 30 um.
* Global routing adds 6,301 electrical buffers and 3,211 hold buffers.
* The largest kind, placement and setup buffers, comes from global placement's
  timing-driven repair (+17,858), which the bus and strip-link repeaters partly
  replace, as on ``top_grid``.

Not done: a pass that takes out hold buffers that no corner needs. Timed alone,
FF leaves 438 endpoints of the detailed-routed database under 12 ps and SS and
TT none, while the three corners together leave 773 at FF (last table); no
buffer was taken out, and the routed count above includes every one.

Cells by kind: synthesized count, change at each stage, routed count

.. list-table:: Cells of the top by kind, run top_gate_leaves
   :header-rows: 1

   * - Kind
     - synth
     - floorplan
     - scan
     - gpl
     - dpl
     - cts
     - grt
     - drt
     - eco
     - final
     - routed
   * - synthesized logic
     - 33,180
     - 0
     - 0
     - -2
     - -403
     - -165
     - -4
     - 0
     - 0
     - 0
     - 32,606
   * - logic rewritten by repair
     - 0
     - 0
     - 0
     - 0
     - +525
     - +144
     - +13
     - 0
     - 0
     - 0
     - 682
   * - tie cells
     - 0
     - 0
     - 0
     - +26
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 26
   * - port buffers
     - 0
     - 0
     - 0
     - +1,179
     - -4
     - -1
     - 0
     - 0
     - 0
     - 0
     - 1,174
   * - bus repeaters
     - 0
     - 0
     - 0
     - +5,032
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5,032
   * - scan buffers
     - 0
     - 0
     - 0
     - +6
     - 0
     - +1
     - 0
     - 0
     - 0
     - 0
     - 7
   * - placement and setup buffers
     - 0
     - 0
     - 0
     - +17,858
     - +1,040
     - +1,054
     - -6
     - 0
     - 0
     - 0
     - 19,946
   * - electrical buffers
     - 0
     - 0
     - 0
     - 0
     - +2,067
     - -55
     - +6,301
     - 0
     - +191
     - 0
     - 8,504
   * - clock tree buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - +1,224
     - 0
     - 0
     - 0
     - 0
     - 1,224
   * - clock delay buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - +184
     - 0
     - 0
     - 0
     - 0
     - 184
   * - hold buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - +7,677
     - +3,211
     - 0
     - +2,579
     - 0
     - 13,467
   * - others
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cells
     - 33,180
     - 0
     - 0
     - +24,099
     - +3,225
     - +10,063
     - +9,515
     - 0
     - +2,770
     - 0
     - 82,852
   * - taps and end caps
     - 0
     - +16,558
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 16,558
   * - fillers and decaps
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - +262,322
     - 0
     - 262,322
   * - partitions and macros
     - 20
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 20

* synthesized logic: gates and registers of the synthesized netlist
* logic rewritten by repair: cones of logic that setup repair built anew (remap)
* tie cells: tie cells, one beside each constant load
* port buffers: a buffer at every switching port (input, output)
* bus repeaters: chains of repeaters on the bus and the strip links
* scan buffers: buffers at the ends of the top's scan chains
* placement and setup buffers: buffers that the repair in timing-driven placement and setup repair insert (rebuffer)
* electrical buffers: buffers for slew, load, fanout and long wires (load, max, wire, fanout)
* clock tree buffers: trunk, branches, feeds, taps, area roots, tree levels and leaf copies, and the template banks' clock buffers
* clock delay buffers: delay buffers in front of the taps, at the clock pins of gates with a port at their enable, and in front of early registers (pads)
* hold buffers: hold repair, and the buffers in front of registers that take input ports (port_hold)
* others: none of the above

Cells that kept their name and took another master (resized, threshold swapped or swapped for a scan flop)

.. list-table:: Cells of the top that took another master at each stage, run top_gate_leaves
   :header-rows: 1

   * - Stage
     - Cells
     - By kind
   * - scan
     - 16,055
     - synthesized logic 16,055
   * - gpl
     - 5,139
     - synthesized logic 5,139
   * - dpl
     - 14,703
     - placement and setup buffers 7,219, synthesized logic 7,079, port buffers 403, scan buffers 2
   * - cts
     - 13,230
     - placement and setup buffers 7,536, synthesized logic 4,364, electrical buffers 1,056, port buffers 165, logic rewritten by repair 109
   * - grt
     - 7,153
     - placement and setup buffers 4,337, synthesized logic 1,822, electrical buffers 579, hold buffers 187, logic rewritten by repair 180, port buffers 48
   * - eco
     - 118
     - placement and setup buffers 54, hold buffers 47, electrical buffers 12, port buffers 3, synthesized logic 2

Hold buffers of the routed top by where their path starts and ends (through other buffers), and the stage that added them

.. list-table:: Hold buffers of the routed top by the ends of their path, run top_gate_leaves
   :header-rows: 1

   * - Path
     - cts
     - grt
     - eco
     - routed
   * - gate to register D
     - 2,554
     - 2,330
     - 1,074
     - 5,958
   * - input port link_* to register D
     - 2,621
     - 6
     - 0
     - 2,627
   * - register to register SI
     - 861
     - 357
     - 1,073
     - 2,291
   * - register to gate
     - 1,552
     - 134
     - 407
     - 2,093
   * - gate to output port
     - 36
     - 352
     - 0
     - 388
   * - gate to gate
     - 19
     - 5
     - 4
     - 28
   * - partition output to gate
     - 5
     - 16
     - 5
     - 26
   * - gate to sram
     - 3
     - 0
     - 14
     - 17
   * - input port scan_* to register SI
     - 15
     - 1
     - 0
     - 16
   * - input port ahb_* to gate
     - 2
     - 11
     - 2
     - 15
   * - input port scan_* to partition input
     - 8
     - 0
     - 0
     - 8
   * - all
     - 7,676
     - 3,212
     - 2,579
     - 13,467

Endpoints of the detailed-routed top short of the routed repair's hold aim, on the layout tool's extraction

.. list-table:: Endpoints of the detailed-routed top short of the hold aim, run top_gate_leaves
   :header-rows: 1

   * - Corner
     - Aim, corners together (ps)
     - Endpoints
     - of them SI
     - of them given an eco hold buffer
     - Aim, corner alone (ps)
     - Endpoints
     - of them SI
     - Endpoints, corner alone, under the first aim
   * - SS
     - 12.2
     - 0
     - 0
     - 0
     - 12.0
     - 0
     - 0
     - 0
   * - TT
     - 12.2
     - 15
     - 0
     - 0
     - 12.0
     - 0
     - 0
     - 0
   * - FF
     - 12.2
     - 773
     - 220
     - 365
     - 12.0
     - 438
     - 179
     - 508

The eco stage's hold buffers end at 2,101 pins.

Not measured
------------

* The hold table uses a full extraction of the detailed-routed database,
  written as SPEF and read back, where the routed repair timed its own faster
  extraction. The repair found 14,273 endpoints short over all corners against
  the 14,687 at FF here.
* Kinds come from instance names. Electrical buffers of global routing on the
  scan enable and test mode trees cannot be told from the others by name, and a
  moved or resized cell keeps the kind of its name.
* A path that starts at a gate was not followed further back, so reg-to-reg and
  port paths through logic are counted together as "gate".
* Sign-off's extraction was not run on these figures.

Run top_hold_trim
-----------------

Run ``top_hold_trim`` differs from ``top_gate_leaves`` only in its eco stage,
which takes out the hold buffers that no corner needs before the routed repair
(record ``runs/top_hold_trim.rst``). ``make cell-growth`` read its build with the
classes of ``top_gate_leaves``, and the tables below are the output of
``scripts/cell_growth.py``, unedited. The routed top has 79,119 cells, a growth
of 45,939 from synthesis. Hold buffers fell from 13,467 to 9,739 (21% of the
growth): the eco stage took out 4,260 of the 10,888 that the earlier stages had
added and its repair put back 3,110, a change of -1,149 in that stage. The
endpoints short of the aim on the detailed-routed database are those of
``top_gate_leaves``, since no stage before eco changed.

Cells by kind: synthesized count, change at each stage, routed count

.. list-table::
   :header-rows: 1

   * - Kind
     - synth
     - floorplan
     - scan
     - gpl
     - dpl
     - cts
     - grt
     - drt
     - eco
     - final
     - routed
   * - synthesized logic
     - 33,180
     - 0
     - 0
     - -2
     - -403
     - -165
     - -4
     - 0
     - 0
     - 0
     - 32,606
   * - logic rewritten by repair
     - 0
     - 0
     - 0
     - 0
     - +525
     - +144
     - +13
     - 0
     - 0
     - 0
     - 682
   * - tie cells
     - 0
     - 0
     - 0
     - +26
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 26
   * - port buffers
     - 0
     - 0
     - 0
     - +1,179
     - -4
     - -1
     - 0
     - 0
     - 0
     - 0
     - 1,174
   * - bus repeaters
     - 0
     - 0
     - 0
     - +5,032
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5,032
   * - scan buffers
     - 0
     - 0
     - 0
     - +6
     - 0
     - +1
     - 0
     - 0
     - 0
     - 0
     - 7
   * - placement and setup buffers
     - 0
     - 0
     - 0
     - +17,858
     - +1,040
     - +1,054
     - -6
     - 0
     - 0
     - 0
     - 19,946
   * - electrical buffers
     - 0
     - 0
     - 0
     - 0
     - +2,067
     - -55
     - +6,301
     - 0
     - +186
     - 0
     - 8,499
   * - clock tree buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - +1,224
     - 0
     - 0
     - 0
     - 0
     - 1,224
   * - clock delay buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - +184
     - 0
     - 0
     - 0
     - 0
     - 184
   * - hold buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - +7,677
     - +3,211
     - 0
     - -1,149
     - 0
     - 9,739
   * - others
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cells
     - 33,180
     - 0
     - 0
     - +24,099
     - +3,225
     - +10,063
     - +9,515
     - 0
     - -963
     - 0
     - 79,119
   * - taps and end caps
     - 0
     - +16,558
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 16,558
   * - fillers and decaps
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - +263,902
     - 0
     - 263,902
   * - partitions and macros
     - 20
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 20

* synthesized logic: gates and registers of the synthesized netlist
* logic rewritten by repair: cones of logic that setup repair built anew (remap)
* tie cells: tie cells, one beside each constant load
* port buffers: a buffer at every switching port (input, output)
* bus repeaters: chains of repeaters on the bus and the strip links
* scan buffers: buffers at the ends of the top's scan chains
* placement and setup buffers: buffers that the repair in timing-driven placement and setup repair insert (rebuffer)
* electrical buffers: buffers for slew, load, fanout and long wires (load, max, wire, fanout)
* clock tree buffers: trunk, branches, feeds, taps, area roots, tree levels and leaf copies, and the template banks' clock buffers
* clock delay buffers: delay buffers in front of the taps, at the clock pins of gates with a port at their enable, and in front of early registers (pads)
* hold buffers: hold repair, and the buffers in front of registers that take input ports (port_hold)
* others: none of the above

Cells that kept their name and took another master (resized, threshold swapped or swapped for a scan flop)

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - By kind
   * - scan
     - 16,055
     - synthesized logic 16,055
   * - gpl
     - 5,139
     - synthesized logic 5,139
   * - dpl
     - 14,703
     - placement and setup buffers 7,219, synthesized logic 7,079, port buffers 403, scan buffers 2
   * - cts
     - 13,230
     - placement and setup buffers 7,536, synthesized logic 4,364, electrical buffers 1,056, port buffers 165, logic rewritten by repair 109
   * - grt
     - 7,153
     - placement and setup buffers 4,337, synthesized logic 1,822, electrical buffers 579, hold buffers 187, logic rewritten by repair 180, port buffers 48
   * - eco
     - 115
     - placement and setup buffers 53, hold buffers 42, electrical buffers 12, port buffers 6, synthesized logic 2

Hold buffers of the routed top by where their path starts and ends (through other buffers), and the stage that added them

.. list-table::
   :header-rows: 1

   * - Path
     - cts
     - grt
     - eco
     - routed
   * - gate to register D
     - 1,637
     - 571
     - 1,233
     - 3,441
   * - register to register SI
     - 734
     - 158
     - 1,281
     - 2,173
   * - input port link_* to register D
     - 1,903
     - 2
     - 177
     - 2,082
   * - register to gate
     - 1,370
     - 56
     - 401
     - 1,827
   * - gate to output port
     - 14
     - 124
     - 0
     - 138
   * - gate to gate
     - 17
     - 2
     - 4
     - 23
   * - input port ahb_* to gate
     - 2
     - 11
     - 1
     - 14
   * - input port scan_* to register SI
     - 12
     - 1
     - 0
     - 13
   * - gate to sram
     - 1
     - 0
     - 10
     - 11
   * - partition output to gate
     - 3
     - 4
     - 4
     - 11
   * - input port scan_* to partition input
     - 6
     - 0
     - 0
     - 6
   * - all
     - 5,699
     - 929
     - 3,111
     - 9,739

Endpoints of the detailed-routed top short of the routed repair's hold aim, on the layout tool's extraction

.. list-table::
   :header-rows: 1

   * - Corner
     - Aim, corners together (ps)
     - Endpoints
     - of them SI
     - of them given an eco hold buffer
     - Aim, corner alone (ps)
     - Endpoints
     - of them SI
     - Endpoints, corner alone, under the first aim
   * - SS
     - 12.2
     - 0
     - 0
     - 0
     - 12.0
     - 0
     - 0
     - 0
   * - TT
     - 12.2
     - 15
     - 0
     - 0
     - 12.0
     - 0
     - 0
     - 0
   * - FF
     - 12.2
     - 773
     - 220
     - 387
     - 12.0
     - 438
     - 179
     - 508

The eco stage's hold buffers end at 2,437 pins.

