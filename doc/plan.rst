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
       commits and AHB reads, in the order given under Template crossing.
   * - Delay line and dispatch
     - Holds payload beats for as long as the template read takes, builds the
       descriptor, keeps the credits of each partition and drives the bus.
   * - Bus repeater
     - One register stage at the east end of P1 that feeds P2 and P3.
   * - Collection chain
     - One merge stage above each partition in the north strip, and the line
       arbiter at the top of the strip above the channel between P1 and P2.
   * - AXI4 master
     - Output queue of 12 lines, its read select and the write channel
       registers, together in the northeast corner.
   * - AHB-Lite slave
     - Staging register, register map and the crossings to ``core_clk``, in the
       north part of the west region.
   * - Counters
     - The counters of the register map, in the core domain, at the east end
       of the AHB-Lite slave's region. Every event pulse passes a relay
       register at the top of the north strip on its way, so that no wire runs
       from the AXI4 master or a partition to the counters in one cycle.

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
     - Descriptor register in the south strip under the west region, which
       launches the bus beat.
   * - 4
     - Input registers of P0 and P1, and the bus repeater at the east end of P1.
   * - 5
     - Input registers of P2 and P3.

The limit is 6 cycles without contention, so one cycle is held in reserve. A
commit can delay a header by one cycle (see Template crossing). Payload beats
pass through a delay line of the same length, so a packet reaches its partition
as a descriptor beat followed by its payload beats, in link order. P0 and P1
take the bus from the descriptor register and only P2 and P3 take it from the
repeater, so the south strip carries one copy of the bus at every point. An
assertion in the RTL checks the bound, and the latency test measures it at every
partition.

The bus carries 512 data bits, a valid bit for each partition, a descriptor flag
and a last flag. A beat is launched only with a credit for its partition, and
every ``credit_return`` comes back through one register, below P0 and P1 for
them and at the east end of P1 for P2 and P3. The credits of each partition are
held as a 16-bit thermometer code (bit k set while more than k credits remain),
so that a returned credit reaches the launch decision through a gate or two and
not through the carry of a counter. The credit loop, from the launch that takes
a credit to the first launch that can reuse it, is 6 cycles for P0 and P1 and 7
for P2 and P3. The FIFO depth of 16 covers the longer loop plus 8 beats with one
entry to spare, so a partition that keeps up with the link is never held by
credits. The depth would fall short if the partition took more than 3 cycles
from its input register to ``credit_return`` for a beat that is read at once.
When a credit is missing the delay line stalls, and ``link_ready`` falls from
its register early enough that the 3-entry skid buffer behind the ingress
register takes every beat already accepted.

Packets leave the top in link order. A partition that is slower than the link
therefore holds the link for the rest of its packet.

Line writes are collected by a pipelined chain in the north strip. The AXI4
master arbitrates round robin among partitions with announced lines, issues at
most one grant per cycle and grants a partition only when the output queue has
room for the line, so the chain never stalls. The queue holds 12 lines, and the
output register loads only from its head. A line decided at edge t is in the
queue at edge t+9 and in the output register at t+10 at the earliest. Its
reservation ends when it moves to the output register, and the arbiter sees the
release one edge later, so 12 grants are outstanding at full rate and one line
leaves per cycle with both AXI4 readies high. Each grant owns the chain slot
that reaches the master a fixed number of cycles later. The grant of partition p
leaves p cycles after the arbiter's decision, and every granted line reaches the
last merge stage 8 edges after the decision. Two lines therefore never meet at a
merge stage.

Template crossing
-----------------

The AHB-Lite slave collects a template as eight words in the staging register,
and the write of word 7 commits it. The 256-bit entry then crosses to
``core_clk`` under a request and acknowledge handshake with two-flop
synchronizers, with the data held stable. The word 7 write holds
``ahb_hreadyout`` low until the core side acknowledges, so the staging register
cannot change while the entry crosses. Template and counter reads cross the same
way and hold ``ahb_hreadyout`` low until the data returns.

The core side first reads the entry's generation into a register, and then
writes the entry to all four banks of its row in one cycle with the generation
plus one in bits [63:56]. The increment is made on the write data, so that the
bank read has its whole cycle. The descriptor carries the generation to the
partition.

A header that is next in line for the port, or that still needs the banks'
read data, goes ahead of the generation read and of a template read. When a
commit's request arrives, dispatch counts the beats in the ingress register and
the skid buffer, at most 3. The write waits until all of them have entered the
delay line, because a header among them can have been taken before the word 7
write, and until no header needs the read data. Once ready, it goes ahead of the
next header. A header therefore sees either the old or the new template, and the
old one if it was taken before the word 7 write. Beats taken after the request
arrived are not counted, so that a stream of headers cannot hold the commit
back.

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
context read. Every packet is placed from its own descriptor base and steps by
its own layout, and the loop position comes from the context as a running
address and the remaining iterations of each loop. A later packet that names
another template of the same generation is therefore placed at a mix of both
layouts, and the link source must not send one.

Loop walk
~~~~~~~~~

The generator keeps the loop position and the running address, the latter as a
carry-save pair. Each cycle it gives up to ``LANES`` elements of one payload
beat in loop order, taking the rest of the current row and at most one more
row. The set-up passes over loops of one iteration. The row is the first loop
of more than one iteration, with its stride as the step between lanes, and the
next loop of more than one iteration is folded into it when that loop's stride
equals the row's stride times the row's iterations (mod 2^48). The remaining
loops are walked as outer loops, innermost first. A contiguous layout in any
number of loops therefore runs as one row, or in rows of at least four elements
that hold a whole beat per cycle.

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
one cycle, so the lanes of each beat see the previous beat's allocations. Misses
take new lines in loop order, and a lane whose line is open is placed even while
an earlier lane waits for a new line. Elements of one line are placed in order.
A lane that needs a new line waits while no slot is free. A full line closes two
cycles after the cycle that filled it and takes further hits until then. When a
lane needs a new line and all 16 entries are open, the lanes wait and the one or
two oldest lines still open close in the next cycle, even where a full line
closes in the cycle of the need, because the eviction is decided from the
entries open in that cycle. The lines of a packet close in the cycle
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
With ``LANES`` = 4 both rates halve. Folding keeps a contiguous layout in any
number of loops at these rates for every length of its loops. Without it a row
of 5 elements, or of fewer than 4, would lose part of a beat every cycle.

With stride0 = 8m bytes the 8 elements of a beat fall in banks (b + km) mod 8,
so gcd(m, 8) of them share each bank on different lines. The beat takes at
least gcd(m, 8) cycles, and at least as many as the new lines that it opens,
because the table takes one new line per cycle in the steady state. Stride0 = 16
gives at most 0.5 beats per cycle, stride0 = 32 at most 0.25 and any multiple of
64 at most 0.125. Lines that never fill stay open until they are evicted or
their packet ends. Once 16 are open most new lines evict an older one, and an
evicted entry is free two cycles after it closes. Together with cycles in which
the table places nothing, this brings the measured rates to 54% to 65% of the
bounds. Longer packets run slower, because each packet starts with an empty
table. Both losses are kept so that the open-line loop fits in one cycle.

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
the same for folded layouts with loop 0 of 1 to 8 iterations and for 2 x 2 x n.
In sustained traffic on one partition of the top (run ``strided_rates``), puts
of one loop of 65536 8-byte elements whose lines never fill run at 0.292, 0.155
and 0.081 link beats per cycle at stride0 = 16, 32 and 64 with packets of 32
beats, and at 0.270, 0.149 and 0.079 with packets of 64 beats. Stride0 = 128
puts one element in each line, as 64 does, and runs alike (0.081 and 0.079).
With 4-byte elements it runs at 0.040 and 0.039.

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
stage, whose output can still be metastable. The core logic of the top takes the
third stage. The registers that drive ``link_ready`` are held in reset while the
second or the fourth stage is low, so they enter reset one edge ahead of the
ingress and leave it one edge after, and no beat is handed over at an edge at
which the ingress is in reset. The partitions take their reset through one
register (P0 and P1) or two (P2 and P3) along the south strip, and one more
inside. These registers stand at the top of the south strip, halfway between the
reset pins of P0 and P1 and halfway between those of P2 and P3. Every other core
unit registers the reset again in its own unit, so that no reset net crosses the
die and fans out in one cycle. The counters and the core side of the AHB
crossing enter and leave reset one edge after the ingress. The line collection
and the AXI4 master follow two edges after the ingress. Their reset is a second
copy of the third stage, loaded from the second stage beside the bus repeater at
the foot of the channel between P1 and P2, then registered beside the line
arbiter at the top of the north strip and once more in each unit. The way from
the synchronizer to the middle of the north strip thus has two cycles.
``core_rst_n`` is also the AXI4 ARESETn, so the slave is reset with the core
domain and no write is left with its address taken and its data not.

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
exceed the longest reset pipeline, 4 edges to the AXI4 master and to the pins
of P2 and P3.

Floorplan
---------

The outline is about 3:1, with the partitions in a row from west to east. The
first figures were a die of about 735 x 245 um with partitions of 130 x 195 um.
They are corrected from the first synthesis and the first floorplan as below.
The partition width w follows from the synthesized area of the frozen RTL
(Outline at RTL freeze, below), w = 157.68 um, and the places below use it.

.. list-table:: Regions (um, origin at the southwest corner)
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Place
     - Contents
   * - South strip
     - full width, y 0 to 25.92
     - Descriptor and template registers under the west region's pin
       channels, bus repeater, the partitions' reset registers, credit
       returns, core clock trunk.
   * - West region
     - x 0 to 117, y 25.92 to 241.92
     - Ingress, delay line and template table. AHB-Lite slave, crossings and
       counters above the banks, from y 213.72.
   * - Partitions
     - Pk at x 125.28 + 165.888k, each 157.68 x 216, y 25.92 to 241.92
     - ``spe_scatter``, orientation R0, 8.21 um channels between them.
   * - North strip
     - full width, y 241.92 to 267.03
     - Collection chain in its lower part. Line arbiter and event relays in
       its top 10 um above the channel between P1 and P2.
   * - East region
     - x 788.62 to 846.72, y 25.92 to 241.92
     - AXI4 master, fenced from y 132.03 up to the die's north edge.

The die is about (215 + 4w) x 267 um: the 117 um west region, five channels of
8 um, the 58 um east region and two strips of 25 um. The partition origins and
the region edges are rounded up to the partition's placement grid (0.432 um in
x and 4.32 um in y, so that the partition pins stay on the top's tracks), and
the die height to the 0.27 um row. With w = 157.68 the die is 846.72 x 267.03
um (3.17:1). The strips hold pipeline registers and merge logic, so they are
placement regions and not plain channels. The plain channels between the regions
are 8.00 to 8.28 um, within the 12 um limit. Each partition takes its bus,
clock, reset, credit and scan pins on its south edge, with ``core_clk`` in the
middle, and its line, grant and ``stat_*`` pins on its north edge, on M3 and M5.
Data therefore flows north through each partition and east along both strips.
The top cannot route east to west over a partition, because the partitions use
M1 to M6 and M7 is vertical. The south strip has about 910 horizontal tracks on
M4 and M6 in its 25 um, against about 520 bus wires.

The AXI4 master, with its 12-line output queue, read select and port registers,
stands in the northeast corner, x 788.62 to 846.72 and y 132.03 to 267.03 (58.1
x 135 um). The lines arrive there from the north strip, and the line arbiter and
the event relays are about 350 um away, against about 540 um from the south of
the east region. The height follows from the pins: the master's 650 pins take
124.8 um of the east edge at 0.192 um, from y 265.02 down to y 140.43, and the
fence spans them. Its 3,906 um2 of cells fill half of the fence's 7,843 um2.
Nothing is fenced in the east region below y 132. The region keeps the plan's 58
um width, because a 90 um region widened the die by 32 um for no better worst
slack (run ``top_east_width``).

A trial global route of the placed top with the partition abstracts (M2 to M7,
30% of every layer held back) leaves 118 tracks of overflow, all on M6 over the
middle bank columns of the west region and none in the strips (run
``top_placed_closure``).

Partition size
~~~~~~~~~~~~~~

The partition's macros are four ``fakeram_256x64`` (16.72 x 42.0 um, 702.2 um2
each) and eight ``fakeregfile_128x64`` (8.36 x 33.6 um, 280.9 um2 each), 5,056
um2 in all. Utilization counts cells and macros over the core, which stands
1.08 um inside the outline, and starts at 62%.

The plan's 130 x 195 um left 15,717 um2 for cells and macros at 62%, so 10,661
um2 for the 70,000 cells of the mission's estimate (0.152 um2 a cell). The
first floorplan had 86,027 cells of 13,895 um2, which with the macros need
30,566 um2 of core. At the plan's height that is a width of 160.92 um, and four
such partitions do not fit a 735 um die at about 3:1. The height is therefore
216 um (800 rows of 0.27 um), and the width follows from the 62% start on a
1.08 um step: about 146 um with that RTL and 157.68 um (93,642 cells, 15,519
um2) with the RTL of the latest placed partition. The project's scripts measure
utilization and channel widths on the placed design.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 5963548, whose logic is that of commit a3c1de8,
and the outline below was derived from it. Three repairs changed the RTL after
the freeze (the order of commits and queued headers at the template port, the
folding of one-iteration loops, the AXI4 valids in reset), and the outline holds
them: the repaired partition synthesizes to 93,959 cells. At the freeze it
synthesized to 93,829 cells of 15,518.3 um2 after the scan swap, and its 12
macros take 5,056.1 um2: 20,574.4 um2 in all. At the 62% start utilization that
needs 33,184.5 um2 of core. The core stands 1.08 um inside the outline on each
side and is 213.84 um high (216 um of outline, 800 rows of 0.27 um), so it must be
at least 155.18 um wide, and the outline at least 157.34 um. The partition width
is a multiple of the 0.432 um placement grid, so w = 365 x 0.432 = 157.68 um,
which starts at 61.9% (157.25 um would start at 62.04%). Each partition is
157.68 x 216 um.

The top then takes its width from the regions: the west region's 117 um and the
first channel put P0 at x 125.28, the partitions stand 165.888 um apart (w and a
channel of 8.21 um, both on the grid), P3 ends at x 780.62, and after an 8.00 um
channel the east region spans x 788.62 to 846.72 (58.1 um). The height is the
south strip's 25.92 um, the partitions' 216 um and the north strip's 25.11 um,
rounded to the row: 267.03 um. The die outline at RTL freeze is therefore
846.72 x 267.03 um (3.17:1), with the partitions at x 125.28 + 165.888k, y 25.92.

Macros stand at the partition's west and east sides. Every signal pin of these
macros is on one edge, on M4, and the obstruction covers M1 to M4, so each macro
is mirrored to face the logic or a pin channel. Each side holds two context
banks in one column (84.0 um high) near the south edge, beside the input FIFO
and address generator, and four buffer banks as two facing columns of two (67.2
um high, 2 x 8.36 um wide with a pin channel of about 6 um) near the north edge,
beside the drain. That is about 151 um of the 216 um height before halos.

West region
~~~~~~~~~~~

The 16 template banks stand in four columns of four. Every signal pin of a bank
is on its west edge, so the columns form two facing pairs, each with a pin
channel between its columns, and the two pairs stand back to back in the middle.
The columns stand in reverse order, so that column 0, which holds the base
address that the descriptor adds to the header offset, faces the east channel
above the descriptor register.

.. list-table:: Template bank columns (um)
   :header-rows: 1
   :widths: 16 16 24 16 28

   * - Place from the west
     - Bank column
     - x
     - Orientation
     - Faces
   * - 1
     - 3
     - 10.37 to 27.09
     - MY
     - west channel, x 27.09 to 45.36
   * - 2
     - 2
     - 45.36 to 62.08
     - R0
     - west channel
   * - 3
     - 1
     - 62.21 to 78.93
     - MY
     - east channel, x 78.93 to 97.20
   * - 4
     - 0
     - 97.20 to 113.92
     - R0
     - east channel

Row r (entries 256r to 256r + 255) stands at y 28.08 + 47.52r. The row pitch is
the bank's 42.0 um and a 5.4 um gap, rounded up to the banks' 2.16 um grid, so
the four rows span y 28.08 to 212.64 (184.56 um). Across the region, the four
columns take 66.88 um and the two pin channels 36.54 um (18 um each, widened to
18.27 um when the columns are rounded down onto the 0.432 um grid). That leaves
10.37 um at the west edge and 3.08 um at the east. The banks take 11,236 um2 of
the region's 25,272 um2.

Each pin channel holds the 4:1 row select of its pair and the host's word select
within the pair. The descriptor fence in the south strip runs under both
channels and holds the template register, so each half of the template register
settles at the foot of its own channel and no bank output crosses the columns.
Only the final choice of the host word between the two pairs crosses. With 12 um
channels the global route overflowed on M6, the only horizontal layer over the
banks, where row selects of one channel were placed in the other.

The AHB-Lite slave, the host side of the crossings and the counters stand above
the banks, from 1.08 um above the top row (y 213.72) to the north strip, with
the counters in the east 45 um, nearest the event relays. The link pins take
the 100 um of the west edge just above the south strip, so that the delay line
settles low and its way to the descriptor register runs under the banks and not
over them.

Fences and repeaters
~~~~~~~~~~~~~~~~~~~~

Only the units whose place the plan fixes are fenced. A fence is exclusive: no
cell outside its group stands inside it.

.. list-table:: Fences (um)
   :header-rows: 1
   :widths: 16 36 48

   * - Fence
     - Place
     - Contents
   * - descriptor
     - x 27.09 to 117, y 0 to 25.92, under both pin channels
     - Descriptor register, template register, credit levels, launch
       decision, core reset synchronizer.
   * - repeater
     - x 424.85 to 456.85, y 0 to 25.92, at the east end of P1
     - Bus repeater register, credit return registers of P2 and P3, and the
       copy of the core reset for the north strip.
   * - reset_near, reset_far
     - x 289.14 to 295.14 and x 620.92 to 626.92, y 19.92 to 25.92
     - Partition reset registers of P0 and P1, and of P2 and P3, halfway
       between the reset pins that they drive.
   * - host
     - x 0 to 72, y 213.72 to 241.92
     - AHB-Lite slave, host port, fabric reset synchronizer.
   * - counters
     - x 72 to 117, y 213.72 to 241.92
     - Status counters.
   * - middle
     - x 438.06 to 468.06, y 257.03 to 267.03, above the channel between P1
       and P2
     - Line arbiter (pending and reserved counts, decision, last grant) and
       the middle register of the core reset.
   * - relay
     - x 470.68 to 500.68, y 257.03 to 267.03
     - Event relay registers.
   * - axi_port
     - x 788.62 to 846.72, y 132.03 to 267.03
     - The whole AXI4 master.

Registers and clock gates join the fence of their unit by name, and a cell at a
port joins the fence under the pin. A gate whose whole fan-out cone ends at the
registers of one fenced unit joins that fence as well. Without this rule the
3,857 gates of the output queue's read select stood in the channel east of P3,
and the trial global route had 99,993 tracks of overflow, most of it there and
at the AXI4 fence. A first form of the rule alone brought it down to 480 tracks.
The host port's read data, generation, capture strobe and word select registers
stay out of every fence, so that they settle beside the banks' word select.
Everything else is placed freely.

After global placement, every bus bit and every link that runs more than 200 um
along a strip (event relays, returned credits, reset copies) is rebuilt as a
chain of ``BUFx6f`` repeaters every 60 um, about 5,000 in all, and the chains
are marked so that repair keeps them. The clock tree and route repair must keep
them too. Repair alone had built the bus from the smallest buffers about 20 um
apart, about 1.8 ps/um at the slow corner, so a bus bit from the repeater
register reached the pins of P3 after 661 ps. Rebuilt with a repeater every 60
um, the same bit arrived after 373 ps. The longest run, from the repeater to the
far pins of P3, is 2w + 16, about 331 um, so it takes five repeaters.

Clocking
--------

``core_clk`` enters on the south edge halfway between the clock pins of P0 and
P3 (x 454.3 um, the first pin track clear of the M7 straps), in the channel
between P1 and P2. The trunk is an H-tree in the
south strip. Each half runs 166 um to a branch point between two partition
clock pins, and each partition tap hangs on its branch point through the same
cells and about 83 um of wire, so the four partitions see the same trunk at
every corner. Trunk buffers stand at most 120 um apart. The farthest registers,
in the AXI4 master in the northeast corner, lie about 570 um of wire from the
pin, against about 1,000 um from a pin in the southwest corner.

The top's own registers do not hang on one tree from the pin. They lie in the
west region, the south strip, the north strip and the east region, and each of
these areas has a tree of its own from a root at the mean place of its clock
pins. The registers at the link and AXI4 ports, with the clock gates in front of
them, take two more trees of their own, so that both port groups are reached
through runs of about the same length and cells from the two halves and keep
together at every corner. The west and east roots and the two port roots hang on
the halves, the north root on a run up the channel at the pin, and the south
root beside the pin. Each root is fed through a tap beside it. The SRAM clock
pins hang on the register trees.

Within an area, registers that come more than 20 ps before the area's latest
take delay buffers, each delay as high in the tree as every register below it
allows, so that a clock gate takes ahead of its clock pin the delay that its
registers share. Between areas, delay buffers in front of each tap bring every
area and every partition within 10 ps of the latest register of either level at
the slow corner, a partition's from the clock tree delay in its timing view.
Clock buffers, the trunk, the taps and the delay buffers are SLVT, as Threshold
voltages allows, so that delay buffers and trunk scale alike between corners.
The trunk and tap wires run on M6 and M7 at the layers' own width with twice
their spacing: sign-off's extraction prices a wider wire at the minimum width's
resistance, so width would shorten the tree only in the flow.

A clock gate stands at least one level ahead of its registers, and that much
comes off the budget of an input port that reaches its enable (the AXI4 readies
and ``link_valid``), since the budget counts from the registers' mean arrival.
Those gates are ``ICGx4``, drive their leaf buffers without a buffer between,
and take one delay buffer at their clock pin.

``hclk`` enters on the north edge and has a small tree of its own in the north
part of the west region. The request, acknowledge and core flag cross through
two-flop synchronizers. The data that they qualify (staging register, address
and read data) is held stable while it crosses, and its paths are limited by a
maximum delay of one period of the receiving clock (711 ps towards ``core_clk``,
1250 ps towards ``hclk``), so that it settles before the synchronized signal
that qualifies it.

The clock slew is at most 60 ps at every pin of every clock tree at both levels,
from the clock pin through buffers, inverters and clock gates to the register,
SRAM and partition clock pins, at every corner and in both modes. The trees must
meet it at the slow corner, where slews are longest. The constraints of both
levels set it as a clock-path transition limit on each clock.

.. list-table:: Core clock insertion at the slow corner
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - Pin, trunk and tap to a partition clock pin
     - 160 ps
   * - Delay buffers in front of the partition taps
     - 130 ps
   * - Inside a partition, pin to its latest flop
     - 260 ps
   * - Reserve
     - 100 ps
   * - Limit
     - 650 ps

The partitions' latest flops set the target, and the top's own trees end within
it, since the taps balance them to the latest register of either level. On run
``top_htree`` the latest flop of P2 is reached after 156.0 ps of pin, trunk, tap
and partition pin, 120.4 ps of delay buffers and 261.5 ps inside the partition,
537.9 ps in all at SS. The delay buffers stand in for the trunk that the
farthest top registers need (237 ps to the AXI4 area against 117 ps to a
partition tap). Skew is at most 120 ps over both levels, with 50 ps inside a
partition and 20 ps within a top area, and the taps within 10 ps of each other
at the slow corner. The project's flat timing script measures latency and skew
over both levels.

Port budgets count from the mean clock arrival at the port's registers. The
constraints reference each port budget to that arrival, and the integration
notes state the latency per corner that the neighbours must match.

Power
-----

Partitions use M1 to M6. Their rails run on M1 and M2 along the rows, with
a VDD and VSS pair of straps every 2.7 um on M5 (0.216 um wide) and on M6
(0.288 um), one more M5 pair just inside each row end beside a macro keep-out,
and the M6 straps are the supply pins. A pair every 5.4 um with 0.12 um M5
straps dropped 1.05% at sign-off, against the 0.4% share below. The SRAMs' M4
supply bars join the M5 straps that cross them through vias of one row of cuts
with 24 nm of enclosure along the bar, so that each via's M4 pad is 0.072 um,
three times M4's minimum width; the grid generator's two-row via has a pad of
the bar's 0.096 um height, an even multiple, which the rules forbid (M4.W.3). The top routes
signals up to M7 and carries power on M7 to M9, with its M7 straps landing on
the partitions' M6 pins. Bumps stand at most 50 um apart on each rail, and each
bump is given to sign-off as points along the M9 straps under its pad.

The 2% static IR limit is shared as 1.6% at the top and 0.4% in a partition,
because the drops of the two levels add. The analysis takes 2 mW for each
active SRAM, so 24 mW for the 12 macros of a partition and 32 mW for the 16 of
the top.

Top grid
~~~~~~~~

The top's grid carries 1.04 A on each rail at the whole sign-off run's 730.5
mW (TT, 0.7 V). The load and its density by region, from sign-off's instance
powers of run ``top_grid``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Current
     - Area
     - Density
   * - Each partition
     - 202 mA
     - 34,060 um2
     - 5.9 A/mm2
   * - West region, 16 template banks (8.4 mA each) and cells
     - 159 mA
     - 25,270 um2
     - 6.3 A/mm2
   * - South strip, cells
     - 28 mA
     - 21,950 um2
     - 1.3 A/mm2
   * - North strip, cells
     - 29 mA
     - 21,260 um2
     - 1.4 A/mm2
   * - East region, cells
     - 16 mA
     - 12,550 um2
     - 1.3 A/mm2

The grid is built for the densest regions, a partition and the west region:

* Bumps are 16 um pads on a checkerboard of VDD and VSS, adjacent pads at most
  24 um apart. Columns stand at both edges of the die and over the middle of
  each partition, with even steps of 21.8 to 23.7 um between them, and rows at
  the north and south edges, 22.8 um apart. Each rail thus has a column every
  21.8 to 23.7 um and a pad every 45.6 um along it, about 1,050 um2 a pad, and
  a pad over a partition or the west region feeds about 6.2 mA.
* M9 and M8 straps are 2.0 um wide (the rules' widest) with a VDD and VSS pair
  every 6 um (the rules' 1.0 um spacing between such straps). Each rail has a
  third of the layer, 1.2 ohm a square along the straps, M9 north to south and
  M8 east to west. M8 and M9 carry no signal.
* M7 straps are 0.544 um wide with a pair every 5.4 um, so a rail reaches a
  stack to M7 of its own net every 5.4 um and no cell is more than 2.7 um of
  rail from one. Where a rail ends at a macro's keep-out or the die's edge
  more than 2.7 um from its net's nearest strap, one more strap of that net
  stands just inside the end. The M7 straps take about a quarter of M7's
  tracks outside the partitions, where signals use M7 little.
* Each template bank has M7 straps of its own, a pair every 5.4 um, that cross
  its M4 supply bars whole: a strap over only a bar's end would take an M4 pad
  of the bar's 0.096 um height, which the rules forbid (M4.W.3).
* Over each partition the M7 pattern is centred on the partition's middle, with
  a band of four more straps there, so that each rail has three straps within
  1.8 um of the middle. Sign-off draws a partition's current at the middle of
  each of its M6 supply pins, 2.5 mA a pin, so the pins' own resistance (1.3
  ohm/um) from the nearest strap counts.
* Via arrays follow the cut spacing rules: cuts 0.078 um apart on V2 to V7
  (45 nm between V6 cuts and between V7 cuts) and 0.114 um on V8.

Expected static drop per segment on the worst path of each kind, against the
top's share of 1.6% (11.2 mV):

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Segment
     - Model
     - Drop
   * - Bump
     - 6.2 mA in 8 to 12 points of 2 um on 2 or 3 M9 straps, 4 um apart along
       each strap (0.2 ohm/um)
     - 0.2 mV
   * - M9 and M8
     - spreading from a pad over the 1,050 um2 that it feeds, 1.2 ohm a
       square on each layer: (I R / 2 pi) (ln(18 um / 7 um) - 1/2)
     - 0.6 mV, half on each layer
   * - Vias M7 to M9
     - V8 arrays of 306 cuts (0.02 ohm) and V7 arrays of 182 (0.05 ohm) at
       each crossing, 0.2 mA a crossing
     - under 0.1 mV
   * - M7 and below, cells
     - a hot row at 10 A/mm2: 29 uA through a stack of 19.6 ohm (single cut on
       V5) every 5.4 um of rail, and 2.7 um of M1 and M2 rail (28 ohm/um)
       either side
     - 1.1 mV
   * - M7 and below, banks
     - 8.4 mA a bank through about 165 stacks from its M4 bars to M7
     - 0.2 mV
   * - Partition's share at the top
     - 2.5 mA a pin from three straps 0.35 to 1.76 um off its middle (V6 of
       28 cuts, 0.29 ohm, and the pin), and the band's three straps carrying
       202 mA between M8 crossings 6 um apart
     - 2.2 mV
   * - Total
     - partition path 3.1 mV, hot rows of cells 2.0 mV
     - 0.45% of 0.7 V

The limit leaves room for hot spots that the model spreads out, such as the
top's clock roots (BUFx24, up to 84 uA in one cell).

Test
----

Every flop is a scan flop (``SDFHx*``), whose only output is QN, so every flop
inverts along its chain. No flop has an asynchronous reset, since no ASAP7 scan
flop has one. Each external reset goes through a synchronizer wrapper that
``test_mode`` makes controllable from its pin. Clock gates are ``ICGx*`` behind
a wrapper with SE tied to ``scan_en``.

Each partition has 8 chains, and the top has 6 of its own, 5 on ``core_clk`` and
1 on ``hclk``, so no chain mixes clocks. Chain c of partition p is top chain
8p + c, and the top's own chains are 32 to 37. Scan shift runs both clocks at 5
ns. The ports of chains 0 to 31 stand on the south edge, each under the
partition pin that it joins, because a partition's scan pins are on its south
edge and a port on the north edge would take the chain around its partition (up
to 460 ps of wire, run ``top_south_scan_pins``). The ports of the top's own
chains, ``scan_en`` and ``test_mode`` stand on the north edge, beside the AHB
pins or above the east region, where each chain starts or ends. The order is
given in the interface specification, section Pin order. In functional mode the
scan ports carry nothing, because ``scan_en`` is held low, so their functional
budget is set near 0 ps instead of the fifth of a period.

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
     - about 94,000 per partition, 33,000 at the top, 408,000 in all
     - The synthesized netlists at 8 lanes, in sign-off's size check of runs
       ``scatter_grid`` and ``top_grid``: 93,817 per partition and 33,109 for
       the top without its partitions, 4 x 93,817 + 33,109 = 408,377. The
       mission estimated 310,000 (4 x 70,000 + 30,000). A partition exceeds
       its 70,000 because the 16-entry open-line table, the slots, the context
       store and the input FIFO do not shrink with the lanes, and fewer lanes
       miss the link rate: at 4 lanes a partition synthesizes to about 77,000
       cells and the workload runs at 835 link beats per kcycle against 990
       (run record Partition size against the number of lanes).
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
     - Descriptor register to the far pins of P1, and the repeater at the
       east end of P1 to the far pins of P3. The repeater run is 2w + 16 um,
       276 um at the first w of 130 but about 331 um at w = 157.68. The
       descriptor register now spreads along the south strip under both bank
       pin channels (x 36.9 to 116.3), so its runs to P1 are 312 to 408 um
       (median 333 um, 196 of 512 bits over 350 um). With a ``BUFx6f`` every
       60 um the worst bus path has 174.4 ps of slack in the placed top against
       the partition's timing view, with ideal clocks (run
       ``top_placed_closure``).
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
     - 160 ps trunk and tap, 130 ps balance, 260 ps partition, 100 ps reserve
     - Sum 650 ps, the limit.
   * - Skew
     - 120 ps over both levels
     - 50 ps in a partition, 20 ps within a top area and 10 ps between taps
       leave 40 ps for the difference of corners and extraction.
   * - Static IR drop
     - 1.6% top, 0.4% partition
     - Sum 2%, the limit per rail.

Figures that rest on the SRAM models, whose Liberty is typical only, are
estimates.

Verification
------------

The testbench, the latency test and the protocol models check the function.
The checks below hold the layout and its netlists to this specification. Each
one must also fail on a seeded fault, so that a check that has stopped looking
cannot pass. All of them run in CI.

.. list-table:: The project's own checks
   :header-rows: 1
   :widths: 20 18 40 22

   * - Check
     - Make target
     - What it holds
     - Seeded fault
   * - Partition floorplan
     - ``spe_scatter-check``
     - Start utilization, die height, the 12 macros fixed at the west and east
       sides and facing logic or a pin channel, keep-outs, pin edges and
       layers, supply pins on M6, no wire above M6, every flop a scan flop and
       every clock gate on ``scan_en``, 8 chains through every scan flop.
     - Settings with the old height, a denser start, routing on M7, the grant
       on the south edge and no pin channel keep-out
       (``check-floorplan-case``).
   * - Top floorplan and scan
     - ``top-check``
     - The flow's settings against the region figures of section Floorplan,
       and the floorplan and placed databases against the settings: outline,
       partition row and channels, template bank grid and facing, pin edges
       and layers, partition pin layers, routing and supply layers, fences,
       every flop a scan flop on ``scan_en``, chains 0 to 31 through their
       partitions, chains 32 to 37 each on one clock and none ending on a
       synchronizer's first stage, a buffer tree on ``scan_en``.
     - Settings with 14 um channels, a narrower south strip and no arbiter
       fence, and a placed top with moved partitions,
       a turned bank, a link pin on the north edge, a fenced register moved
       out and a cut chain (``top-check-case``).
   * - Layout figures
     - ``layout-figures``
     - Channels at most 12 um, the partition's start utilization 62% to the
       whole percent, SLVT at most 25% of the cells at each level and stage.
     - The same placed top, with every second logic cell on SLVT
       (``layout-figures-case``).
   * - Withdrawn shape
     - ``check-withdrawn``
     - No netlist, DEF or LEF of either level names the withdrawn macro.
     - A netlist that names it.
   * - Scan shift simulation
     - ``scan-sim``
     - Every chain of both layout netlists, traced and shifted.
     - Partition chain 2 fed from the middle of chain 5 (``scan-sim-fault``).
   * - Four-state reset simulation
     - ``x-check``
     - No control output unknown after reset, at either level.
     - The reset removed from the partition's input FIFO head flag and from
       the top's AXI4 address valid (``x-check-fault``).
   * - Equivalence
     - ``equivalence``
     - The last layout netlist of each level against its RTL.
     - One AND2 gate of the top's netlist made an OR2
       (``equivalence-fault``).
   * - Clock slew
     - ``clock-slew``
     - Slew at every pin of every clock tree of both levels within the
       clock-path limit of the constraints, at each corner and mode.
     - The top's limit lowered to 30 ps, the top's constraints without the
       limit, and missing parasitics (``clock-slew-case``).

Layout figures
~~~~~~~~~~~~~~

Utilization counts cells and macros over the area, without taps. A region of
the top counts the cells whose centre lies in it and the part of each macro
inside it. Regions are taken from the placed partition row, and a channel is the
gap between a partition and the next partition or the outermost fence or macro
of the west or east region. The SLVT share counts cells other than taps and
macros. The utilization of the placed partition and of the top's regions is
printed and not judged, because no figure is set for it.

.. list-table:: Layout figures
   :header-rows: 1
   :widths: 28 24 28 20

   * - Figure
     - Partition (run ``scatter_pass3``)
     - Top (run ``top_placed_closure``)
     - Target
   * - Channels, west to east
     - 
     - 8.28, 8.21, 8.21, 8.21 and 8.00 um
     - at most 12 um
   * - Utilization at the floorplan
     - 61.9%
     - 
     - 62% to the whole percent (62.2% on run ``scatter_repairs``)
   * - Utilization placed
     - 69.9%
     - south strip 7.2%, west region 54.4%, north strip 12.9%, east region
       25.5%
     - not set
   * - SLVT share placed, of cells (of area)
     - 16.1% of 100,442 (11.2%)
     - 1.3% of 59,426 (1.0%)
     - at most 25% of cells

The top floorplan check holds the floorplan and placed databases of run
``top_placed_closure`` to section Floorplan, its West region and its fences: 86
and 117 items pass. It also holds the bank column order and pitch, the pin
channel widths, the link pin span, each fence's box and contents and the free
host registers. The template read wire (103 um on average, 194 um at most from
the top bank row, against about 100 um in the budget) and the bus runs are
measured by the timing runs, not by this check.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

Each chain is first traced in the layout netlist, from ``scan_out`` back through
QN and SI, buffers and inverters to ``scan_in``. The trace gives its length, its
inversion and its clock, and checks that SE comes from ``scan_en``, that every
scan flop is on exactly one chain, and that top chain 8p + c runs through chain
c of ``u_scatter_p``. The simulation then holds ``scan_en``, ``test_mode`` and
both reset pins high, runs both clocks at 5 ns with ``hclk`` a quarter period
behind ``core_clk``, starts from all X, and shifts through every chain a walking
one, alternating bits and 256 pseudo-random bits that differ from chain to
chain. The first known output gives the length, and all 432 bits out are
compared with what the trace predicts.

.. list-table:: Scan chains of the placed netlists (runs ``scatter_pass3`` and ``top_placed_closure``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Chains
     - Flops per chain
     - Inverts
     - Clock
   * - Partition chains 0 and 4
     - 3387
     - yes
     - ``core_clk``
   * - Partition chains 1 to 3 and 5 to 7
     - 3388
     - no
     - ``core_clk``
   * - Top chains 0 to 31
     - as chain c of partition p
     - as chain c
     - ``core_clk``
   * - Top chains 32, 33 and 35
     - 3148
     - no
     - ``core_clk``
   * - Top chains 34 and 36
     - 3149
     - yes
     - ``core_clk``
   * - Top chain 37
     - 313
     - yes
     - ``hclk``

The top holds 124,463 scan flops with its partitions: 27,102 in each partition
and 16,055 of its own. Every bit out matched on all 38 chains.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every state of the layout netlist starts as X. ``core_rst_n`` and ``hresetn``
are held low together from time 0 for 11,376 ps, so that 16 ``core_clk`` edges
and 9 ``hclk`` edges sample them low, which meets the minimum length of each.
The inputs stay idle (AXI4 readies low, AHB-Lite IDLE with ``ahb_hready`` high),
and each control output is then checked at every edge of its own clock for 200
``core_clk`` cycles. R0 is the first edge of that clock to sample its reset low.

.. list-table:: Control outputs and the edge after which each is known
   :header-rows: 1
   :widths: 55 45

   * - Output
     - Known after
   * - Partition alone: ``credit_return``, ``line_req``, ``line_valid`` and
       the five ``stat_*``
     - R0+1
   * - ``link_ready``
     - R0+2
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``, and the
       outputs of P0 and P1 as above
     - R0+5
   * - Outputs of P2 and P3 as above
     - R0+6
   * - ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``, ``m_axi_wlast``
     - R0 (fixed values)
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - R0+2 of ``hclk``

These are the edges of the interface specification, section Resets. All 42
outputs checked at the top and the 8 of the partition stay known to the end, on
the same netlists as the scan shift simulation.

Flat timing
~~~~~~~~~~~

Flat timing reads the routed netlists of both levels with the kit's and the
SRAMs' Liberty, the top's parasitics and each partition's parasitics under its
instance, and the top's constraints with the clock tree built, one corner a
session. Insertion is the latest late clock arrival at any register clock pin of
either level, against 650 ps. Skew is the larger of the late and the early spread
of those arrivals, against 120 ps. Clock gates and SRAM clock pins are reported
but not judged, because the partition clocks its SRAMs early on purpose. On run
``top_first_route`` the latest register is clocked 808.7 ps after the pin at SS,
with 183.0 ps of skew, and the partitions' registers come last.

Clock slew
~~~~~~~~~~

The clock slew check reads each level's routed database with the hand-off's
parasitics of one corner and the constraints of one mode, one session for each
mode and corner. For every clock that the constraints give a clock-path
transition limit, it walks the clock network from the clock's source through
every cell that passes the clock as a clock (buffers, inverters, clock gates and
muxes) to the register, SRAM and partition clock pins, and reads the late slew
at every pin on the way, the worse of rise and fall. Every register clock pin
that the timer puts on the clock must be reached. The check fails on a pin over
the limit, and also when the constraints set no limit, no clock pin is found, a
slew can't be read or the parasitics are missing.

Routed-layout check
~~~~~~~~~~~~~~~~~~~

After routing, each level is checked in both modes on its extracted parasitics
at every corner: every object that the constraints name exists, no endpoint is
unconstrained (inputs that the RTL leaves unread and the reset synchronizers'
first stages, which a path delay bounds, are not counted), no slack is negative
unless the open items list it, every macro is fixed inside the core on the
grid, every supply pin is connected, no net is unrouted and the router left no
marker.

Equivalence
~~~~~~~~~~~

Each level is proven in two steps. The netlist written from the placed database
is compared with a flat reference of that level's RTL, and the netlist written
from the last layout database is compared with the placed netlist, gate to gate.
Both must be proven equal, and together they prove the last netlist equal to the
RTL. The second step pairs registers by name, which they keep from placement on;
the layout adds clock trees, hold and repair buffers and restitched chains,
behind which a direct comparison of the routed partition with the RTL found no
pairing in its budget and ended without an answer. The gate-to-gate step found
a real fault of the chain restitch after the clock tree at both levels, which
moved functional loads with the scan branch of a shared buffer, and proves the
corrected layouts.

In the first step both clocks are listed at the top. Registers are not paired
between the two sides, and the reference may start in any state. The macros are
compared at their pins, and so is each partition at the top, while the clock
gate cell enters both sides as the same library cell. In both steps
``scan_en`` is held low, and at the top ``test_mode`` as well, and ``scan_out``
is left out on both sides, because the chains are stitched in layout.

The check therefore does not cover the scan wiring, which the scan shift
simulation checks, and at the top, with two clocks, it does not look for
glitches on clocks and resets or check the clock crossings. An X that the RTL
leaves open may take any value in the netlist. The partition needs this, because
its RTL reads past the end of an array, which gives X, in states that cannot be
reached: in ``spe_scatter_input_fifo``, ``entry[read_ptr]`` has 15 entries
behind a 4-bit pointer, and in ``spe_scatter_generator``,
``lane_offset[offset_select]`` has 9 entries behind a 4-bit select. With that
freedom removed the partition gives no answer in 857 s. At the top the only X
comes from case defaults, and the top is equivalent without the freedom too.

.. list-table:: Equivalence of both levels (runs ``scatter_slvt_tree`` and ``top_area_roots``)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Check
     - Result
     - Time, memory
     - Compared
   * - ``spe_scatter`` RTL and placed netlist
     - equivalent
     - 49 s, 3.0 GB
     - 626 outputs, 12 macros at 1,468 pins
   * - ``spe_scatter`` placed and routed netlists
     - equivalent
     - 17 s, 0.9 GB
     - as above
   * - ``spe_top`` RTL and placed netlist
     - equivalent
     - 7 s, 1.2 GB
     - 678 outputs, 16 macros and 4 partitions at 3,308 pins
   * - ``spe_top`` placed and routed netlists
     - equivalent
     - 2 s, 0.4 GB
     - as above

``make equivalence-fault`` changes one gate of the top's placed netlist and one
of its routed netlist, and each step must find the difference.
