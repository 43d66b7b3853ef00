Mentawai-SPE design specification
=================================

Mentawai-SPE is the strided put engine of one network port. It takes puts from
the link layer, reads each put's layout from a template table, scatters the
payload elements to the addresses that a nested loop gives, combines them into
64-byte lines and writes the lines on a 512-bit AXI4 master. It is built in
ASAP7 at 1.406 GHz (711 ps) on the memory release that withdraws the 256x128
single-port macro. The behaviour at the ports, the header, template and
descriptor formats and the register map are given in the interface
specification.

Levels and units
----------------

The design has two levels. The top, ``spe_top``, holds the ingress, the template
table, dispatch, the bus to the partitions, the collection of line writes, the
AXI4 master and the AHB-Lite slave. Four identical hardened partitions
``spe_scatter`` (``u_scatter_0`` to ``u_scatter_3``, called P0 to P3 below) do
the scatter. They stand in a row from west to east.

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Ingress
     - Input register and skid buffer at the west edge, header decode, framing
       checks (ERR_EMPTY, ERR_LENGTH).
   * - Template table
     - 1024 entries of 256 bits in 16 macros. Its one port serves header reads,
       commits and AHB reads. A commit write goes ahead of a header, and a
       header goes ahead of an AHB read.
   * - Delay line and dispatch
     - Holds payload beats for as long as the template read takes, builds the
       descriptor, keeps one credit counter per partition and drives the bus.
   * - Bus repeater
     - One register stage at the east end of P1 that feeds P2 and P3.
   * - Collection chain
     - One merge stage above each partition in the north strip, and the grants.
   * - AXI4 master
     - Output queue at the east end of the north strip, and the write channel
       registers in the south of the east region.
   * - AHB-Lite slave
     - Staging register, register map and the crossings to ``core_clk``, in the
       north part of the west region.
   * - Counters
     - The counters of the register map, in the core domain, beside the
       AHB-Lite slave. Every event pulse passes a relay register in the top on
       its way, so that no wire runs from the east region or a partition to the
       counters in one cycle.

.. list-table:: Units of a partition
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Input FIFO
     - 16 bus beats in arrival order, a head register and 15 rows behind it.
       One credit is returned, from a register, for each entry freed.
   * - Context store
     - 256 contexts of 256 bits, one for each put identifier bits [9:2]. A
       context holds the loop position and the generation of its put's first
       packet.
   * - Address generator
     - Walks the loop nest and gives up to ``LANES`` consecutive elements per
       cycle.
   * - Element lanes
     - ``LANES`` lanes (8, and 4 to 8 allowed), each placing one element per
       cycle.
   * - Open-line table
     - 16 lines in flops, each with its line address, slot and byte mask.
   * - Bank crossbar
     - Sends each lane's bytes to its 8-byte bank (address bits [5:3]) and
       merges lanes that write one bank word.
   * - Combining buffer
     - 128 line slots in eight two-port 128x64 banks with bit masks. Free slots
       are kept in a free list.
   * - Drain
     - Holds closed lines in a 16-line queue in close order, announces each on
       ``line_req`` once its writes have landed, and on a grant reads the slot
       and presents the line on ``line_*``.

Dispatch pipeline
-----------------

A header selects its partition from put identifier bits [1:0], so every packet
of a put goes to the partition that holds its context. The header's template
index drives the address pins of all 16 template banks, whose own input
registers capture it at edge 1.

.. list-table:: Edges after the header is taken into the ingress register (edge 0)
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register that captures
   * - 1
     - Template bank address (input registers of all 16 banks) and header
       fields.
   * - 2
     - Template register, after the 4:1 row select.
   * - 3
     - Descriptor register at the southeast corner of the west region, which
       launches the bus beat.
   * - 4
     - Input registers of P0 and P1, and the bus repeater at the east end of P1.
   * - 5
     - Input registers of P2 and P3.

The limit is 6 cycles without contention, so one cycle is held in reserve. A
commit writes the table in one cycle, ahead of any header, and can delay a
header by one cycle. Payload beats pass through a delay line of the same length,
so a packet reaches its partition as a descriptor beat followed by its payload
beats, in link order. P0 and P1 take the bus from the descriptor register and
only P2 and P3 take it from the repeater, so the south strip carries one copy of
the bus at every point. An assertion in the RTL checks the bound, and the
latency test measures it at every partition.

The bus carries 512 data bits, a valid bit for each partition, a descriptor flag
and a last flag. A beat is launched only with a credit for its partition, and
every ``credit_return`` comes back through one register, below P0 and P1 for
them and at the east end of P1 for P2 and P3. The credit loop, from the launch
that takes a credit to the first launch that can reuse it, is 6 cycles for P0
and P1 and 7 for P2 and P3. The FIFO depth of 16 covers the longer loop plus 8
beats with one entry to spare, so a partition that keeps up with the link is
never held by credits. The depth would fall short if the partition took more
than 3 cycles from its input register to ``credit_return`` for a beat that is
read at once. When a credit is missing the delay line stalls, and ``link_ready``
falls from its register early enough that the 3-entry skid buffer behind the
ingress register takes every beat already accepted.

Packets leave the top in link order. A partition that is slower than the link
therefore holds the link for the rest of its packet.

Line writes are collected by a pipelined chain in the north strip. The AXI4
master arbitrates round robin among partitions with announced lines, issues at
most one grant per cycle and grants a partition only when the output queue has
room for the line, so the chain never stalls. The queue holds 11 lines, and the
output register is a twelfth. A reservation is held from the arbiter's decision
until the line moves to the output register 9 edges later, and is seen by the
arbiter one edge after that, so 11 grants are outstanding at full rate and one
line leaves per cycle with both AXI4 readies high. Each grant owns the chain slot that reaches the master a fixed
number of cycles later. The grant of partition p leaves p cycles after the
arbiter's decision, and every granted line reaches the last merge stage 8 edges
and the AXI4 output register 9 edges after the decision. Two lines therefore never meet at a merge stage.

Template crossing
-----------------

The AHB-Lite slave collects a template as eight words in the staging register,
and the write of word 7 commits it. The 256-bit entry then crosses to
``core_clk`` under a request and acknowledge handshake with two-flop
synchronizers, with the data held stable. The core side first reads the entry's
generation in a cycle in which no header uses the port, and then writes the
entry to all four banks of its row in one cycle with the generation plus one in
bits [63:56]. The word 7 write holds ``ahb_hreadyout`` low until the core side
acknowledges, so the staging register cannot change while the entry crosses,
and a header sees either the old or the new template. The descriptor carries the
generation to the partition. Template and counter reads cross the same way and
hold ``ahb_hreadyout`` low until the data returns.

Put processing
--------------

Formats
~~~~~~~

The header, template and descriptor formats are the tables of the interface
specification, sections Header beat, Templates and Bus and credits.

Contexts
~~~~~~~~

A first or only packet starts its context at position 0, a middle or last
packet resumes the position that the context holds, and a last packet frees it.
ACTIVE and FREE are kept in 256 flops that the core reset clears, because the
banks hold no reset value and a clearing walk of 256 cycles would not fit the
minimum reset. The banks hold the rest of the context, whose format is in the
memory map.

The store is read in the cycle in which a descriptor stands at the FIFO head and
the generator is idle, and the context is in its output register two edges
later. It is written back when its packet ends. The write-back is held in a
one-entry flop buffer and retired in any cycle without a read, and a read of the
same context in the meantime is served from that buffer. When the descriptor
belongs to the put that the generator holds, from the cycle in which the
generator loads that put's packet up to the cycle in which its last beat is
placed, no read is made and the generator's final state is used. Back-to-back
packets of one put therefore lose no cycle.

The descriptor takes one cycle at the FIFO head. A packet whose layout (element
size, depth, counts and strides) equals the previous packet's needs no set-up,
and any other packet takes 8 cycles of set-up, which overlap the 2 cycles of a
context read. Every packet is placed from its own descriptor base with its own
layout, and the loop position comes from the context.

Loop walk
~~~~~~~~~

The generator keeps the loop position and the running address, the latter as a
carry-save pair. Each cycle it gives up to ``LANES`` elements of one payload
beat in loop order, taking the rest of the current row of loop 0 and at most
one more row. The set-up folds loops 0 and 1 into one loop when stride1 equals
stride0 times the iterations of loop 0 (mod 2^48). Only this pair is folded, so
a contiguous layout in two or three loops runs as one loop.

Alignment and the end of a put
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The alignment of the packet's own base and of the strides of its active loops
is checked when the descriptor is taken, before the context protocol. A
misaligned packet is dropped whole. A misaligned first or middle packet leaves
its context as it was, and a misaligned last or only packet frees it. The
generator knows the number of elements in the nest and discards those beyond
it, counting each payload beat that starts beyond the end. The ``stat_*``
pulses are registered at the descriptor's decision, so PUTS_DONE counts a last
or only packet when its descriptor is accepted. When the packet ends, every
line that it left open closes and the lines drain afterwards.

Errors
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Case
     - Found in
     - Counter
   * - Header with ``link_last`` set
     - ingress
     - ERR_EMPTY
   * - Payload beats differ from the header's count
     - ingress
     - ERR_LENGTH
   * - Base or an active stride not a multiple of the element size
     - partition
     - ERR_ALIGN
   * - Kind not allowed in the context's state
     - partition
     - ERR_PROTO
   * - Middle or last packet with another generation than its put
     - partition
     - ERR_GEN
   * - Payload beat that starts beyond the end of the nest
     - partition
     - ERR_OVERRUN
   * - AXI4 response other than OKAY
     - AXI4 master
     - ERR_BRESP
   * - AHB access with a bad size, address or direction, or needing the core
       side while it is in reset
     - AHB slave
     - none (ERROR response)

Lines
~~~~~

All lanes of a cycle are checked against the open-line table and against each
other, misses allocate at most two new lines, and the table is updated, all in
one cycle, so the lanes of each beat see the previous beat's allocations. A lane
that needs a new line waits while no slot is free. A full line closes two cycles
after the cycle that filled it and takes further hits until then. When a lane
needs a new line and all 16 entries are open, the one or two oldest lines close
in the next cycle and the lanes wait. The lines of a packet close in the cycle
after its last elements, and the table takes no lanes in that cycle. Closed
lines move into a 16-line drain queue, two a cycle, in close order, and lines
that close in one cycle go oldest-allocated first.

Lanes of one cycle that write different slots of one bank are served one per
cycle, which also bounds the writes in flight to one bank. Each slot counts its
bank writes still in the crossbar or the bank write registers, and the count
falls at the edge at which a write is performed. A line is announced on
``line_req`` only when its registered count is 0, so a line never leaves with
stale bytes. On a grant the drain reads the slot, presents the line 3 edges
after the grant and returns the slot to the free list.

Link rate
---------

The rates for each kind of traffic are listed in the interface specification,
section Rates. They follow from the partition's rules: each lane places one
element per cycle, the elements of one cycle come from one payload beat, at most
two new lines are allocated per cycle, elements of different lines in one bank
go in successive cycles, and an eviction from a full table costs a cycle.

With 8-byte elements bound for contiguous lines, 8 lanes place a whole beat per
cycle, one beat per cycle at the link. 4-byte elements take two cycles a beat.
With ``LANES`` = 4 both rates halve. Folding keeps a contiguous layout in two or
three loops at these rates for every length of loop 0. Without it a loop 0 of 5
iterations, or fewer than 4, would lose part of a beat every cycle.

With stride0 = 8m bytes the 8 elements of a beat fall in banks (b + km) mod 8,
so gcd(m, 8) of them share each bank on different lines. The beat takes at
least gcd(m, 8) cycles, and at least as many as the new lines that it opens,
because the table takes one new line per cycle in the steady state. Stride0 = 16
gives at most 0.5 beats per cycle, stride0 = 32 at most 0.25 and any multiple of
64 at most 0.125. Lines that never fill stay open until they are evicted or
their packet ends. Once 16 are open most new lines evict an older one, and an
evicted entry is free two cycles after it closes. Together with cycles in which
the table places nothing, this brings the measured rates to about two thirds of
the bounds. Both losses are kept so that the open-line loop fits in one cycle.

Each packet costs its partition a cycle for the descriptor and a cycle to close
its lines, and 8 more for set-up when its layout changes. For 8-byte contiguous
packets rotating over the four partitions the FIFOs hide this, because each
partition has the other three packets' time to catch up.

With puts in link order over the four partitions, the 16-entry FIFO decides the
rate of half-rate traffic. A packet of 64 payload beats is sent at one beat per
cycle while its partition's FIFO fills, which takes 32 beats, and at half a beat
per cycle for the rest. The link then carries about 0.67 beats per cycle, not
four puts at once. A deeper FIFO would hold full rate longer, but one of about
40 entries costs about 20,000 flops per partition, so the FIFO stays at 16 and
the rate is stated instead. Counting the credit loop, which holds some of the 16
entries, the same reasoning gives about 0.63, and the throughput run measured
0.625. Whatever the layout, the AXI4 master writes at most one line per cycle.

The partition's own bench measured, at 8 lanes with packets of 32 or 64 beats,
1.0 beats per cycle for contiguous 8-byte elements and 0.5 for 4-byte elements,
the same for folded layouts with loop 0 of 1 to 8 iterations and for 2 x 2 x n,
and for 8-byte elements whose lines never fill 0.32 at stride0 = 16, 0.17 at 32,
0.090 at 64 and 0.083 at 128 (0.040 with 4-byte elements). The top-level bench
measured 0.29, 0.15 and 0.09 link beats per cycle for the first three on one
partition.

Protocol models
---------------

The put protocol and the partition's context and slot pipeline were
model-checked in Murphi before their RTL was written (``make model``, outside
CI). The pipeline is checked as two models joined at the lane stage, because the
joined model had not finished after 5 minutes. Each half lets the other's
inputs arrive at any time, so it over-approximates what the other does to it.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Model
     - Sizes
     - States
   * - Put protocol
     - 2 puts on one identifier, a nest of 3 elements, packets of 1 or 2
       elements, generation modulo 3, a link of 2 packets, commits and core
       reset at any time
     - 4,605,432
   * - Context pipeline
     - 2 contexts, input FIFO of 3 with credits, packets of 1 or 2 beats, beats
       of 2 elements, a nest of 4
     - 313,943
   * - Slot pipeline
     - 2 lanes, 2 banks, 2 open-line entries, 3 slots, a crossbar of 3 stages
       with a 2-entry queue per bank, an output queue of 2, P0 in full and P1 as
       a grant pipeline
     - 1,044,568

They check ownership of contexts and slots, data (resume position, no mixed
layouts, no read of a slot with a write pending), order (lines reach the output
queue in close order, no two lines at one merge stage) and freedom from
deadlock. They leave out more than two misses in a cycle, 4-byte elements and
partial bank words, strobes and line data, the AXI4 channels, P2 and P3, reset
in the pipeline models, and pipeline timing, framing errors and template
indices in the message model. How stalls of the two pipeline halves line up in
time is not checked.

These rules of the specification were decided from the models: a misaligned
last or only packet frees its context, the context state is kept in flops that
the core reset clears, the generation limit of 256 commits, the link source's
rule on templates and on reusing a put identifier, the resume after a dropped
packet, the bypass condition of R1, the wait for a free slot, the bound on
writes in flight to one bank, the pending counts of R3 and the grant slots of
R13. Each counterexample that the models gave is a bench case to be run against
the RTL.

Resets
------

Each external reset goes through a synchronizer wrapper, and every flop has a
synchronous reset or none. ``test_mode`` connects the reset pins directly for
scan. The behaviour at the ports, with the edge of each change, is given in the
interface specification, section Resets.

``core_rst_n`` passes a four-stage synchronizer. No register takes the first
stage, whose output can still be metastable. The core logic of the top takes
the third stage. The registers that drive ``link_ready`` are held in reset
while the second or the fourth stage is low, so they enter reset one edge ahead of
the ingress and leave it one edge after, and no beat is handed over at an edge
at which the ingress is in reset. The partitions take their reset through one
register (P0 and P1) or two (P2 and P3) along the south strip, and one more
inside. Every other core unit registers the reset again in its own unit, so
that no reset net crosses the die and fans out in one cycle. The counters and
the core side of the AHB crossing enter and leave reset one edge after the
ingress. The line collection and the AXI4 master take a copy registered in the
middle of the die and follow two edges after the ingress. ``core_rst_n`` is
also the AXI4 ARESETn, so the slave is reset with the core domain and no write
is left with its address taken and its data not.

A core reset alone clears everything on ``core_clk``: ingress, credits, every
partition's contexts, open lines, slots and queues, the collection chain, the
AXI4 master and the counters. Puts in progress are abandoned. The link source
must be reset with the core domain, because the ingress would otherwise take the
rest of a packet's payload as a header. The template table keeps its contents.
A flag that the core domain sets when it leaves reset crosses to the AHB side
through a two-flop synchronizer. While the AHB side sees it low, accesses that
need the core end with ERROR, and a request already raised is withdrawn.

``hresetn`` passes a five-stage synchronizer. The AHB side takes the second
stage, and the staging register is cleared only while the second and the fifth
stages are both low. The request to the core is therefore withdrawn three edges
before the staging data changes, and the core side has by then either finished
or dropped a commit. A fabric reset alone leaves the core domain running with
its traffic and counters. After the reset, the AHB side raises no new request
until it sees the core's acknowledge return to idle.

The minimum lengths are set by the crossings, because every flop takes its reset
at one edge and no pipeline needs several cycles to clear. The derivation takes
the worst case, with one extra synchronizer cycle for metastability, at Tc = 711
ps and Th = 1250 ps.

.. list-table:: Minimum length of core_rst_n
   :header-rows: 1
   :widths: 70 30

   * - Step, from the fall of the pin
     - Time
   * - The core clears its acknowledge and the core flag (6 Tc)
     - 4.27 ns
   * - The AHB side sees the flag low (3 Th)
     - 3.75 ns
   * - The AHB side withdraws its request or ends the access with ERROR (Th)
     - 1.25 ns
   * - Request low, at the latest
     - 9.27 ns
   * - Less the time from the rise of the pin to the first sample of the
       request by the core's synchronizer, held in reset until then (4 Tc)
     - 2.84 ns
   * - Minimum length
     - 6.43 ns

The flag's low pulse, as long as the reset, must also outlast two ``hclk``
periods (2.5 ns) to be seen.

.. list-table:: Minimum length of hresetn
   :header-rows: 1
   :widths: 70 30

   * - Step, from the fall of the pin
     - Time
   * - The request falls (4 Th)
     - 5.00 ns
   * - The core sees it and drops its acknowledge (4 Tc)
     - 2.84 ns
   * - Acknowledge low, at the latest
     - 7.84 ns
   * - Less the time from the rise of the pin to the first sample of the
       acknowledge by the AHB side's synchronizer (2 Th)
     - 2.50 ns
   * - Minimum length
     - 5.34 ns

The staging register also needs the pin low for more than 3 ``hclk`` cycles to
be cleared at all. The core writes the table only while its synchronized request
is high, at most 2.84 ns after the request falls, and the staging register
changes no earlier than 3.75 ns after it, so a commit is written whole or not at
all. The specified minimums, 16 ``core_clk`` cycles (11.38 ns) and 8 ``hclk``
cycles (10 ns) for either reset, exceed both lengths, and 16 core cycles also
exceed the longest reset pipeline, 4 edges to the east region and to the pins of
P2 and P3.

Floorplan
---------

The outline is about 3:1, with the partitions in a row from west to east. The
first figures were a die of about 735 x 245 um with partitions of 130 x 195 um.
They are corrected from the first synthesis and the first floorplan as below. The partition width w follows from the
synthesized area and is open until the RTL is frozen.

.. list-table:: Regions (um, origin at the southwest corner)
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Place
     - Contents
   * - South strip
     - full width, y 0 to 25
     - Bus repeater stage, credit returns, core clock trunk.
   * - West region
     - x 0 to 117, y 25 to 241
     - Ingress, delay line, template table, dispatch, AHB-Lite slave and
       crossings in its north part.
   * - Partitions
     - Pk at x 125 + k (w + 8), each w x 216, y 25 to 241
     - ``spe_scatter``, orientation R0, 8 um channels between them.
   * - North strip
     - full width, y 241 to 266
     - Collection chain and grants, line arbiter above the P1 to P2 channel,
       AXI4 output queue at its east end.
   * - East region
     - 58 um wide at the east edge, y 25 to 241
     - AXI4 port registers in its southern part.

The die is about (215 + 4w) x 267 um. The first full placement, with w =
157.68, has a die of 846.72 x 267.03 um (3.17:1). The output queue of the AXI4
master settles along the east end of the north strip, where the lines arrive,
and only the AXI4 port registers stand in the east region. The strips hold
pipeline registers and merge logic, so they are placement regions and not plain
channels. The plain channels between the regions are 8 um, within the 12 um
limit. Each partition takes its bus, clock, reset, credit and scan pins on its
south edge, with ``core_clk`` in the middle, and its line, grant and ``stat_*``
pins on its north edge, on M3 and M5. Data therefore flows north through each
partition and east along both strips. The top cannot route east to west over a
partition, because the partitions use M1 to M6 and M7 is vertical. The south
strip has about 910 horizontal tracks on M4 and M6 in its 25 um, against about
520 bus wires.

Only the units whose place the plan fixes are fenced: the descriptor register,
the repeater with the credit registers of P2 and P3, the AHB side with the host
port and counters, the AXI4 port registers, and the line arbiter with the event
relays and the middle reset register. Everything else is placed freely.

Partition size
~~~~~~~~~~~~~~

The partition's macros are four ``fakeram_256x64`` (16.72 x 42.0 um, 702.2 um2
each) and eight ``fakeregfile_128x64`` (8.36 x 33.6 um, 280.9 um2 each), 5,056
um2 in all. Utilization counts cells and macros over the core, which stands
1.08 um inside the outline, and starts at 62%.

The plan's 130 x 195 um left 15,717 um2 for cells and macros at 62%, so 10,661
um2 for the planned 70,000 cells (0.152 um2 a cell). The first floorplan had
86,027 cells of 13,895 um2, which with the macros need 30,566 um2 of core. At
the plan's height that is a width of 160.92 um, and four such partitions do not
fit a 735 um die at about 3:1. The height is therefore 216 um (800 rows of 0.27
um), and the width follows from the 62% start on a 1.08 um step: about 146 um
with that RTL and 157.68 um (93,642 cells, 15,519 um2) with the RTL of the
latest placed partition. The final w is open. The project's scripts measure
utilization and channel widths on the placed design.

Macros stand at the partition's west and east sides. Every signal pin of these
macros is on one edge, on M4, and the obstruction covers M1 to M4, so each macro
is mirrored to face the logic or a pin channel. Each side holds two context
banks in one column (84.0 um high) near the south edge, beside the input FIFO
and address generator, and four buffer banks as two facing columns of two (67.2
um high, 2 x 8.36 um wide with a pin channel of about 6 um) near the north edge,
beside the drain. That is about 151 um of the 216 um height before halos.

In the west region the 16 template banks form two facing pairs of columns of
four banks (168 um high), with the row select and template register between the
pairs and the AHB-Lite slave above them. The banks take 11,236 um2 of the
region's 25,272 um2.

Clocking
--------

``core_clk`` enters at the southwest corner. A trunk with a non-default rule runs
east along the south strip and feeds each partition's clock pin on its south
edge and the top's local trees. It is balanced to the farthest register of
either level, which is in the east region, so the AXI4 registers are kept in the
southern part of that region. The SRAM clock pins hang on the register tree.
``hclk`` enters on the north edge and has a small tree of its own in the north
part of the west region. The request, acknowledge and core flag cross through
two-flop synchronizers. The data that they qualify (staging register, address
and read data) is held stable while it crosses, and its paths are limited by a
maximum delay of one period of the receiving clock (711 ps towards ``core_clk``,
1250 ps towards ``hclk``), so that it settles before the synchronized signal
that qualifies it.

.. list-table:: Core clock insertion at the slow corner
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - Trunk, pin to any partition clock pin or top leaf buffer
     - 340 ps
   * - Inside a partition
     - 260 ps
   * - Reserve
     - 50 ps
   * - Limit
     - 650 ps

Skew is at most 120 ps over both levels, with 40 ps inside a partition and 30 ps
among the partition clock pins. The project's flat timing script measures latency and skew over both levels.

Port budgets count from the mean clock arrival at the port's registers. The
constraints reference each port budget to that arrival, and the integration
notes state the latency per corner that the neighbours must match.

Power
-----

Partitions use M1 to M6. Their rails run on M1 and M2 along the rows, with
straps on M5 and M6, and the M6 straps are the supply pins. The top routes
signals up to M7 and carries power on M7 to M9, with its M7 straps landing on
the partitions' M6 pins. Bumps stand at most 50 um apart on each rail, and each
bump is given to sign-off as points along the M9 straps under its pad.

The 2% static IR limit is shared as 1.6% at the top and 0.4% in a partition,
because the drops of the two levels add. The analysis takes 2 mW for each
active SRAM, so 24 mW for the 12 macros of a partition and 32 mW for the 16 of
the top.

Test
----

Every flop is a scan flop (``SDFHx*``), whose only output is QN, so the chains
invert. No flop has an asynchronous reset, since no ASAP7 scan flop has one.
Each external reset goes through a synchronizer wrapper that ``test_mode`` makes
controllable from its pin. Clock gates are ``ICGx*`` behind a wrapper with SE
tied to ``scan_en``.

Each partition has 8 chains, and the top has 6 of its own, 5 on ``core_clk`` and
1 on ``hclk``, so no chain mixes clocks. Chain c of partition p is top chain
8p + c, and the top's own chains are 32 to 37. Scan shift runs both clocks at 5
ns. The ports of chains 0 to 31 stand on the south edge, each under the
partition pin that it joins, because a partition's scan pins are on its south
edge and a port on the north edge would take the chain around its partition (up
to 460 ps of wire, run ``top_south_scan_pins``). The ports of the top's own
chains, ``scan_en`` and ``test_mode`` stand on the north edge. In functional
mode the scan ports carry nothing, because ``scan_en`` is held low, so their
functional budget is set near 0 ps instead of the fifth of a period.

Threshold voltages
------------------

Cells are LVT. SLVT is allowed on critical paths up to 25% of the cells at each
level. Flops are LVT, and clock buffers may be SLVT within the share.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Item
     - Plan
     - Derivation
   * - Cells
     - 70,000 per partition, 30,000 at the top, 310,000 in all
     - 4 x 70,000 + 30,000, at 8 lanes. Trial syntheses of the RTL in progress
       gave 93,642 cells for a partition and 32,957 for the top without its
       partitions. The corrected figures are open.
   * - Macros
     - 64 placed
     - 16 at the top and 12 in each partition, 16 + 4 x 12.
   * - Open-line loop
     - one cycle
     - 711 ps less 20 ps uncertainty is 691 ps, about 658 ps after the 5%
       derate, for the table register, 128 compares of 42-bit line addresses
       (16 entries x 8 lanes) and 28 between lanes, allocation of two entries
       and the update.
   * - Template read
     - one cycle
     - 218 ps clock to output in the typical view, 240 ps with a 10% derate,
       leaves about 450 ps of the 691 ps for the 4:1 row select, about 100 um of
       wire and setup.
   * - Bus
     - at most about 300 um of buffered wire between registers
     - Descriptor register at the east edge of the west region to the far
       pins of P1, and the repeater at the east end of P1 to the far pins of
       P3, each 2w + 16 um. That is 276 um at the first w of 130 but about 331
       um at w = 157.68, which the partition's input budget must be checked
       against.
   * - Partition ports
     - inputs 380 ps (hold 30 ps), outputs 320 ps, from the mean clock arrival
       at the partition's registers
     - A bus input comes from a top register over about 300 um: about 60 ps
       clock to output, three repeaters of about 40 ps, 5% derate and up to
       70 ps of skew, about 260 ps, so 380 ps leaves the top some 120 ps and
       the partition 711 - 380 - 20 = 311 ps. An output reaches the merge stage
       or credit register over about 50 um, about 170 ps with the same skew,
       which leaves the partition 371 ps.
   * - Dispatch
     - 4 cycles to P0 and P1, 5 to P2 and P3
     - Edge table under Dispatch pipeline, against a limit of 6. The latency
       test measured 4, 4, 5 and 5 edges to P0 to P3.
   * - Clock insertion
     - 340 ps trunk, 260 ps partition, 50 ps reserve
     - Sum 650 ps, the limit.
   * - Skew
     - 120 ps over both levels
     - 40 ps in a partition and 30 ps among partition pins leave 50 ps between
       the top's own trees and the partitions.
   * - Static IR drop
     - 1.6% top, 0.4% partition
     - Sum 2%, the limit per rail.

Figures that rest on the SRAM models, whose Liberty is typical only, are
estimates.
