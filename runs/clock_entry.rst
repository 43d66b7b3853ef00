Core clock entry at the southwest corner
========================================

The requirements put the core clock's entry at the southwest corner of the top,
from the link's clock source. The layout places the pin ``core_clk`` on the
south edge at x 454.284 um instead, between ``u_scatter_1`` and ``u_scatter_2``,
where the H-tree trunk starts (record *Top clock tree redesign*). Run
``clock_entry`` measures what a clock arriving at the southwest corner would
see if it were brought to the present pin along the south strip, with the
layout left as it is.

What was run
------------

``make clock-entry clock-entry-case TOOL_THREADS=4`` at commit ``d1f5002``, on
a build of commit ``151eae4`` whose routed levels are those of release 1.1 (the
top has 79,119 cells and 12,241.8 um2 of cells, and flat timing reads the
README's figures). ``scripts/clock_entry.tcl`` opens the routed top with the
partitions' timing views, one corner a session, and never writes the database.
It times the top on its extraction with the pin where it is, and then builds
the run in memory:

- A new input port ``core_clk_corner`` on M5 at x 0.012 um, the first M5 track
  of the south edge, clear of the M7 straps and of ``core_rst_n`` at x 1.980.
- A root buffer beside it on the trunk's row (y 9.0 um), as the trunk's root
  stands beside the present pin, then ``trunk_run`` of the trunk's own
  procedures to the present pin's x. It places three more buffers, so that
  buffers and the trunk root stand 113.6 um apart (the trunk's pitch is at
  most 120 um). All four are ``BUFx24_ASAP7_75t_SL``, and the run's nets take
  the trunk's non-default rule.
- The present pin's one sink, ``clock_trunk_root/A``, moved from the old port's
  net to the run's last net, and the constraints read again with the core
  clock's ``create_clock`` on the new port.

The run's five nets take placement estimates with the clock wire values of the
clock tree stage (``set_wire_rc -clock -layer M5``), 72.5 fF of wire in all,
and every other net keeps its extraction (the script checks that the trunk
root's net keeps its 35.944 fF). The run's buffers are not legalized and its
wires are not routed.

To see how far the estimates stand from routed wire, the west half of the
present trunk (root buffer to west branch, two hops of the same buffer) was
timed on both:

.. list-table:: Present trunk, root to west branch, late
   :header-rows: 1

   * - Corner
     - Estimates (ps)
     - Extraction (ps)
   * - SS
     - 87.3
     - 85.9
   * - TT
     - 71.1
     - 70.7
   * - FF
     - 62.9
     - 63.0

Results
-------

The added delay is the late arrival with the run less the late arrival from the
present pin. The flat insertion and skew are those of ``make flat-timing`` in
the same build, over both levels. The table is the one that the target writes
into ``build/analysis/clock_entry.rst``.

.. list-table:: Core clock from the southwest corner
   :header-rows: 1

   * - Corner
     - Flat insertion from the present pin (ps)
     - Added at ``clock_trunk_root/A`` (ps)
     - Added at the registers (ps)
     - Insertion from the corner (ps)
     - Flat skew (ps)
     - Skew from the corner, at most (ps)
     - Slew along the run (ps)
   * - SS
     - 550.3
     - 176.9
     - 182.8 to 182.9
     - 733.2
     - 66.8
     - 66.9
     - 46.7
   * - TT
     - 442.5
     - 148.9
     - 154.3 to 154.4
     - 596.9
     - 66.1
     - 66.2
     - 44.1
   * - FF
     - 387.0
     - 134.1
     - 138.9 to 139.1
     - 526.1
     - 73.7
     - 73.9
     - 44.0

The insertion from the corner is the flat insertion plus the largest added
delay at the registers. At SS it is 733.2 ps, 83.2 ps over the 650 ps limit.
The skew column adds the spread of the added delay to the flat skew.

The registers gain about 6 ps more than the trunk root's input at SS. The
run's last wire is 113.6 um long where the present pin's is 9 um, so the slew
at the trunk root's input rises and the root buffer is slower. The SS session
shows it for the latest register and a partition's clock pin:

.. code-block:: text

   clock entry: u_axi_master.g_entry[2].data_q[353]$_DFF_P_/CLK              early    473.5 ->    635.6  late    550.3 ->    733.1
   clock entry: u_scatter_2/core_clk                                         early    223.9 ->    386.1  late    256.4 ->    439.2
   clock entry: slew at clock_trunk_root/A 46.7 ps (19.4 ps from the present pin)

Every register sits behind the trunk root, so the run adds the same delay to
each of them and skew does not change. This was confirmed at all 15,742 of the
top's core clock registers and at the four partitions' clock pins, early and
late: the added delay spreads over at most 0.16 ps at any corner (138.90 to
139.06 ps late at FF). The partitions' own registers were taken at their clock
pins, since the partitions enter as timing views. The slew along the run stays
under the 60 ps clock path limit at every corner. It is highest at the trunk
root's input (46.7 ps at SS).

The row of run ``clock_entry`` in the run table gives the setup of the SS
session and the cells and cell area with the run (79,123 cells, 12,243.5 um2),
and no hold, for the reason given under Not checked.

Cause of the departure
----------------------

The latest register is clocked 550.3 ps after the present pin at SS, which
leaves 99.7 ps of the 650 ps limit. A clock from the southwest corner must
first cross 454 um of the south strip to the trunk's root, which costs
182.9 ps at SS with the trunk's own buffers and pitch. From a
pin in the corner, the tree of run ``top_grid`` reached 751.1 ps. An integrator
who brings the clock to the present pin from the corner, outside the block,
adds that run's delay against the same limit from the same source. The pin
therefore stays on the south edge, and the interface specification (section
Pin order) and the integration notes say so.

Not checked
-----------

- The run inside the block stands in for wire and buffers outside it, which
  the integrator builds. Its wires were estimated, not routed or extracted, and
  sign-off's extraction was not used.
- In the SS session, the worst setup moves from +11.6 ps to -5.7 ps, on
  ``m_axi_wready`` into the clock gate enable of ``u_axi_master.w_slice[5]``.
  That is an input-port path whose budget counts from a register's clock
  arrival, and the run adds 182.9 ps late but 162.1 ps early at the registers.
  Port paths were not examined further.
- The one-corner sessions pick the port budgets' reference register for their
  own corner, where the final stage picks one for all three corners, so hold on
  port paths in these sessions is not the flow's (-8.9 ps at FF before the run,
  against +7.8 ps in the final stage) and was not judged.

``make clock-entry-case`` passed. It shows the script failing on a missing
parasitics file and the table failing on an unparsed figure and on a slew over
60 ps:

.. code-block:: text

   FAIL clock_entry_inputs: missing input build/analysis/entry_case/missing.spef
   FAIL clock entry: unparsed figure clock_entry_typical_added_late in build/analysis/entry_case/clock_entry_typical.log: FIGURE clock_entry_typical_added_late -nan
   FAIL clock entry: slew 60.5 ps along the run at slow, above the limit of 60 ps

The three flat timing sessions took 21.6 to 25.7 s each at 2.5 GB, the three
measurement sessions 7.1 to 8.3 s at 1.2 GB, and the whole command 99 s.

On run top_repairs
------------------

``make clock-entry`` on the layouts of runs ``scatter_repairs`` and
``top_repairs`` (commit ``edfc45d``, whose clock trees were rebuilt to the
clock slew limit) gave the table below, with the same run of four buffers.

.. list-table:: Core clock from the southwest corner, run ``top_repairs``
   :header-rows: 1

   * - Corner
     - Flat insertion from the present pin (ps)
     - Added at the registers (ps)
     - Insertion from the corner (ps)
     - Skew from the corner, at most (ps)
     - Slew along the run (ps)
   * - SS
     - 542.4
     - 182.8 to 182.9
     - 725.3
     - 81.7
     - 46.7
   * - TT
     - 432.3
     - 154.3 to 154.4
     - 586.7
     - 70.3
     - 44.1
   * - FF
     - 376.4
     - 138.9 to 139.0
     - 515.4
     - 66.5
     - 44.0

The insertion from the corner stays 75.3 ps over the 650 ps limit at SS.

On run top_port_skew
--------------------

``make clock-entry`` on the layouts of runs ``scatter_repairs`` and
``top_port_skew`` gave the table below, with the same run of four buffers. The
present pin drives two buffers on this layout (the trunk's root and its copy
from the eco stage's clock split), and the run drives both.

.. list-table:: Core clock from the southwest corner, run ``top_port_skew``
   :header-rows: 1

   * - Corner
     - Flat insertion from the present pin (ps)
     - Added at the registers (ps)
     - Insertion from the corner (ps)
     - Skew from the corner, at most (ps)
     - Slew along the run (ps)
   * - SS
     - 537.3
     - 180.4 to 180.7
     - 718.0
     - 73.3
     - 55.5
   * - TT
     - 427.7
     - 153.7 to 154.1
     - 581.8
     - 61.8
     - 53.6
   * - FF
     - 372.0
     - 139.6 to 140.0
     - 512.0
     - 62.6
     - 54.4

The insertion from the corner stays 68.0 ps over the 650 ps limit at SS.
