Mentawai-SPE interface specification
====================================

Mentawai-SPE is the strided put engine of one network port. It takes puts from
the link layer as packets of 64-byte beats, places each payload element at the
address that the put's template gives, combines the elements into 64-byte lines
and writes the lines to memory on a 512-bit AXI4 write master. Templates are
loaded and counters are read through a 32-bit AHB-Lite slave on the fabric
clock. The top level is ``spe_top``. It contains four copies of the partition
``spe_scatter``, whose ports are given at the end of this document for
integration inside the block.

Every port is sampled and driven at the rising edge of its clock. "Edge n"
counts rising edges of the clock named in the same statement.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 711 ps (1.406 GHz)
     - link ingress, template table, dispatch, partitions, AXI4 master,
       counters
   * - ``hclk``
     - 1250 ps (800 MHz)
     - AHB-Lite slave and template staging register

The two clocks are asynchronous to each other. ``hclk`` may stop between
transfers while neither reset is asserted. In scan shift (``test_mode`` = 1,
``scan_en`` = 1) both run at 5 ns.

Ports of spe_top
----------------

The edge column gives the side of the die on which the pin is placed, and
section Pin order gives the order along it.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 12 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - south (x 454.284, between ``u_scatter_1`` and ``u_scatter_2``)
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - southwest corner
     - Core domain reset, active low. It is also the AXI4 ARESETn.
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - Fabric clock.
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - north
     - Fabric domain reset, active low.
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - Scan shift enable. It also enables every clock gate.
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 in scan modes. Both reset pins then act directly on the flops,
       without their synchronizers. 0 in functional mode.
   * - ``scan_in``
     - in
     - 38
     - both
     - south (0 to 31), north (32 to 37)
     - Scan chain inputs. Chain 8p + c is chain c of partition p (0 to 31).
       Chains 32 to 36 are the top's own ``core_clk`` chains and chain 37 its
       ``hclk`` chain.
   * - ``scan_out``
     - out
     - 38
     - both
     - south (0 to 31), north (32 to 37)
     - Scan chain outputs, numbered as ``scan_in``. The flops hold QN, so a
       chain inverts when it holds an odd number of flops and inverters.

Link ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 12 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``link_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - A beat is offered.
   * - ``link_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - The engine takes a beat at this edge. Driven from a register.
   * - ``link_data``
     - in
     - 512
     - ``core_clk``
     - west
     - Beat. Byte k is ``link_data[8k+7:8k]``.
   * - ``link_last``
     - in
     - 1
     - ``core_clk``
     - west
     - Last beat of a packet.

AXI4 ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 12 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``core_clk``
     - east
     - Write address valid.
   * - ``m_axi_awready``
     - in
     - 1
     - ``core_clk``
     - east
     - Write address ready.
   * - ``m_axi_awid``
     - out
     - 2
     - ``core_clk``
     - east
     - Number of the partition that wrote the line.
   * - ``m_axi_awaddr``
     - out
     - 48
     - ``core_clk``
     - east
     - Line address with bits [5:0] zero.
   * - ``m_axi_awlen``
     - out
     - 8
     - ``core_clk``
     - east
     - Always 0 (one beat).
   * - ``m_axi_awsize``
     - out
     - 3
     - ``core_clk``
     - east
     - Always 6 (64 bytes).
   * - ``m_axi_awburst``
     - out
     - 2
     - ``core_clk``
     - east
     - Always 1 (INCR).
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``core_clk``
     - east
     - Write data valid.
   * - ``m_axi_wready``
     - in
     - 1
     - ``core_clk``
     - east
     - Write data ready.
   * - ``m_axi_wdata``
     - out
     - 512
     - ``core_clk``
     - east
     - Line data. Bytes whose strobe is 0 are zero.
   * - ``m_axi_wstrb``
     - out
     - 64
     - ``core_clk``
     - east
     - Byte strobes of the line.
   * - ``m_axi_wlast``
     - out
     - 1
     - ``core_clk``
     - east
     - Always 1.
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``core_clk``
     - east
     - Write response valid.
   * - ``m_axi_bready``
     - out
     - 1
     - ``core_clk``
     - east
     - High whenever the core domain is out of reset.
   * - ``m_axi_bid``
     - in
     - 2
     - ``core_clk``
     - east
     - Not used.
   * - ``m_axi_bresp``
     - in
     - 2
     - ``core_clk``
     - east
     - A value other than 0 (OKAY) is counted in ERR_BRESP.

The interface has no AWLOCK, AWCACHE, AWPROT, AWQOS, AWREGION or user
signals. The interconnect takes their AXI4 default values.

AHB-Lite ports
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 12 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - north
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 32
     - ``hclk``
     - north
     - Address. Bits [31:16] are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - north
     - Transfer type. IDLE and BUSY get a zero-wait OKAY.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - north
     - Only 2 (word) is accepted.
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - north
     - Ignored.
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - north
     - Ignored.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - Write data, sampled in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - north
     - Previous transfer on the bus has ended. Qualifies the address phase.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - Transfer done. Driven from a register.
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - north
     - 1 is ERROR. Driven from a register.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - Read data. Driven from a register.

A transfer has its address phase at the ``hclk`` edge at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are all high.

Pin order
~~~~~~~~~

The pins are placed in the order below, which is fixed. Positions are in um
from the southwest corner of the die (846.72 x 267.03 um), as y on the west and
east edges and as x on the north and south edges. The pins of a group are spread
at the step given, and each then stands on the nearest track of its layer. The
AXI4 pins therefore stand 0.172 to 0.212 um apart, and pins on the north and
south edges skip the M7 power straps, which leaves wider gaps between some of
them. Every bus is placed from bit 0. A pin on M4 or M5 is 0.024 um wide and
one on M6 0.032 um, each its layer's narrowest wire, and 0.2 um deep.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 40 12 10

   * - Group
     - Edge, direction
     - Layer
     - Order
     - First pin
     - Step
   * - Link
     - west, south to north
     - M4 and M6 in turn, from M4
     - ``link_valid``, ``link_last``, ``link_ready``, ``link_data[0]`` to
       ``link_data[511]``. The last pin is at y 125.100.
     - y 26.412
     - 0.192
   * - AXI4
     - east, north to south
     - M4 and M6 in turn, from M4
     - ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_wvalid``,
       ``m_axi_wready``, ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bid``,
       ``m_axi_bresp``, then ``m_axi_awid``, ``m_axi_awaddr``,
       ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``, ``m_axi_wlast``,
       ``m_axi_wstrb``, ``m_axi_wdata``. The last pin is at y 140.432.
     - y 265.020
     - 0.192
   * - Core clock
     - south
     - M5
     - ``core_clk``, on the first track clear of the M7 straps from halfway
       between the clock pins of ``u_scatter_0`` and ``u_scatter_3``, in the
       channel between ``u_scatter_1`` and ``u_scatter_2``.
     - x 454.284
     - 
   * - Core reset
     - south
     - M5
     - ``core_rst_n``.
     - x 1.980
     - 
   * - Fabric clock and reset
     - north, west to east
     - M5
     - ``hclk``, ``hresetn``.
     - x 3.996
     - 0.192
   * - AHB-Lite
     - north, west to east
     - M5
     - ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_haddr``,
       ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``. The
       last pin is at x 50.508.
     - x 5.964
     - 0.192
   * - Scan control and the top's chains, west
     - north, west to east
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[32]``, ``scan_out[35]``,
       ``scan_in[36]``, ``scan_out[36]``, ``scan_in[37]``, ``scan_out[37]``.
     - x 52.716
     - 0.192
   * - The top's chains, east
     - north, west to east
     - M5
     - ``scan_out[32]``, ``scan_in[33]``, ``scan_out[33]``, ``scan_in[34]``,
       ``scan_out[34]``, ``scan_in[35]``.
     - x 792.636
     - 0.384
   * - Partition chains
     - south
     - M5
     - ``scan_in[8p+c]`` and ``scan_out[8p+c]`` each under the pin
       ``scan_in[c]`` or ``scan_out[c]`` of partition p that it joins, or one
       step east of the pin before it where two would meet.
     - ``scan_in[0]`` at x 146.556
     - 0.384

The link pins take the 100 um of the west edge just above the south strip, and
the AXI4 pins run from the northeast corner down to y 140.4, beside the AXI4
master.

The requirements put the core clock's entry at the southwest corner. The pin
``core_clk`` stands on the south edge at x 454.284 instead, where the clock
trunk divides into its two halves. A clock that arrives at the southwest corner
must be brought about 454 um along the south edge to the pin, and that run
counts against the same insertion limit of 650 ps. Built as the trunk is built
(four ``BUFx24`` buffers at most 120 um apart), it adds 180.7 ps at SS, so
the latest register would be clocked 718.0 ps after the corner at SS, 581.8 ps
at TT and 512.0 ps at FF. Skew would stay within 0.4 ps of 73.0, 61.4 and
62.2 ps, because every register gets the same added delay (runs
``clock_entry`` and ``top_port_skew``).

The place of every link, AXI4 and AHB-Lite pin in the layout is listed in
``views/spe_top_pins.csv``, one pin a line, with its group, port, bit,
direction, edge, layer, position (x and y in um from the southwest corner) and
order along its edge. The file is generated by ``scripts/pin_order.py`` from the
top's final DEF, shipped in the hand-off and renewed with the committed views
(``make refresh-views``). The top's floorplan check holds the floorplan and the
placed layout to the order above, group by group, and the hand-off holds the
final layout to it before it lists the pins. Neither holds the positions, which
follow the layout.

Link ingress
------------

A beat is taken at every ``core_clk`` edge at which ``link_valid`` and
``link_ready`` are both high. ``link_data`` and ``link_last`` matter only at
those edges. ``link_ready`` can fall at any edge (for example when a partition's
input FIFO is full), and it never depends combinationally on an input.

A put is carried as one or more packets. A packet is a header beat followed by
1 to 64 payload beats, and ``link_last`` marks its last beat. Packets of one put
are sent in order, and packets of different puts can alternate. The link source
must also keep these rules:

* Every packet of a put names the same template. A packet that names another
  one is placed at addresses that are not specified, and nothing is counted
  unless the generations differ.
* A put identifier is not reused while its put is open. If it is, a first or
  only packet restarts the context (ERR_PROTO, see Context protocol), and
  middle and last packets continue the open put.
* After a core reset, the link source starts again with the header of a first
  or only packet.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [9:0]
     - Put identifier. Bits [1:0] select the partition and bits [9:2] the
       context in it.
   * - [19:10]
     - Template index (0 to 1023).
   * - [21:20]
     - Kind: 0 first, 1 middle, 2 last, 3 only.
   * - [28:22]
     - Payload beat count (1 to 64).
   * - [31:29]
     - Reserved, ignored.
   * - [79:32]
     - Address offset (48 bits).
   * - [511:80]
     - Reserved, ignored.

Framing follows ``link_last``. A header beat that has ``link_last`` set is
dropped and counted in ERR_EMPTY, and not in ERR_LENGTH, whatever its beat
count. When the payload beats received differ from the header's beat count,
ERR_LENGTH counts once, at ``link_last``, and the packet is still delivered as
framed by ``link_last``. The link never sends more than 64 payload beats in a
packet. If it does, the packet is delivered as framed and ERR_LENGTH may or may
not count it.

Every packet goes to the partition given by put identifier bits [1:0], and
packets leave the top in the order in which they were taken from the link.

Payload beat
~~~~~~~~~~~~

The template gives the element size E, 4 or 8 bytes. A payload beat holds 64/E
elements. Element j of a beat is bytes [jE, jE+E) of the beat, little-endian.
Elements are taken in loop order, continuing from beat to beat and from packet
to packet of a put.

Dispatch latency
~~~~~~~~~~~~~~~~

A header taken at edge 0 is in the ingress register from edge 0. Its descriptor
is in the input register of partitions 0 and 1 at edge 4 and of partitions 2
and 3 at edge 5, when nothing contends. The limit is 6. A template commit can
delay a header by one cycle. A missing credit delays it further, and that counts
as contention. The latency test probes these registers inside the design.

Templates
---------

A template is 256 bits. AHB word w of a template entry holds bits [32w+31:32w].

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [47:0]
     - Base address.
   * - [48]
     - Element size: 0 is 4 bytes, 1 is 8 bytes.
   * - [50:49]
     - Loop depth minus one (1 to 4 loops).
   * - [55:51]
     - Reserved. Stored as written, no effect.
   * - [63:56]
     - Generation. Each commit stores the entry's previous generation plus one
       (mod 256). The value written by the host is ignored.
   * - [79:64], [95:80], [111:96], [127:112]
     - ``count0`` to ``count3``: iterations of loops 0 to 3, minus one (1 to
       65536 iterations).
   * - [159:128], [191:160], [223:192], [255:224]
     - ``stride0`` to ``stride3``: signed 32-bit byte strides.

Loops at or above the depth are inactive: their count is taken as one iteration
and their stride is not used. The table is not cleared by any reset. An entry
must be committed before a put uses it, and its contents before the first commit
(its generation included) are unknown.

Elements and addresses
----------------------

Loop k runs ``count_k`` + 1 iterations, and loop 0 is innermost. Element
(i0, i1, i2, i3) of a packet is written at

  (B + i0·stride0 + i1·stride1 + i2·stride2 + i3·stride3) mod 2^48

where B is the packet's own descriptor base, (template base + header offset) mod
2^48. Every packet of a put is addressed from its own base, and the loop
position continues from where the previous packet of the put stopped. A link
source normally gives every packet of a put the same offset.

The following rules apply to every packet that reaches a partition.

Alignment
  If B or the stride of any active loop is not a multiple of E, the packet is
  dropped whole and ERR_ALIGN counts once. A misaligned first or middle packet
  leaves the context as it was. A misaligned last or only packet ends the put,
  so its context is FREE afterwards, and PUTS_DONE does not count. Alignment is
  checked before the context protocol, so a misaligned packet gives only
  ERR_ALIGN.

End of the loop nest
  Elements after the last element of the nest are discarded. ERR_OVERRUN counts
  once for every payload beat whose first element lies beyond the end of the
  nest. A beat that holds the last element of the nest is not counted.

End of a put
  A put ends with its last or only packet. Elements of the nest that were never
  sent are not written, and nothing is counted for them. PUTS_DONE counts when
  the descriptor of the last or only packet is accepted, before its elements
  are placed and its lines written.

Dropped packets
  A dropped packet writes nothing. The next packet of the put that is accepted
  resumes where the last accepted packet stopped, so after a dropped middle
  packet the later elements of the put are written one packet early.

Context protocol
~~~~~~~~~~~~~~~~

Each partition holds 256 contexts, one for each value of put identifier bits
[9:2]. A context is FREE after reset. The generation compared is the one carried
in the packet's descriptor (the entry's generation when the header read it)
against the one that the context took from its first packet.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Kind
     - Context FREE
     - ACTIVE, same generation
     - ACTIVE, other generation
   * - first
     - Starts at position 0, becomes ACTIVE.
     - ERR_PROTO. Restarts at position 0 with the packet's generation, stays
       ACTIVE.
     - As for the same generation.
   * - middle
     - ERR_PROTO. Packet dropped.
     - Resumes, stays ACTIVE.
     - ERR_GEN. Packet dropped, stays ACTIVE.
   * - last
     - ERR_PROTO. Packet dropped.
     - Resumes, then PUTS_DONE, becomes FREE.
     - ERR_GEN. Packet dropped, becomes FREE.
   * - only
     - Starts at position 0, then PUTS_DONE, stays FREE.
     - ERR_PROTO. Restarts at position 0, then PUTS_DONE, becomes FREE.
     - As for the same generation.

The generation is 8 bits, so a template committed a multiple of 256 times
between two packets of a put is not detected. The host must not do that.

Lines
~~~~~

A line is 64 bytes at line address ``addr[47:6]``. Each partition combines its
elements into lines in an open-line table of 16 entries.

* On one byte, the element that comes later in the partition's order of packets
  and elements wins.
* A line closes within two cycles of the cycle in which all 64 of its bytes
  are written. Elements that reach it before then join it.
* When a new line is needed and all 16 entries are open, the one or two
  oldest lines still open close in the next cycle, even where a full line
  closes in the cycle of the need.
* When a packet ends, every line that it left open closes. Lines of one packet
  are never combined with lines of another.
* Lines that close in one cycle are drained oldest-allocated first. Lines of one
  partition are written in the order in which they closed.
* A line that is written to again after it closed goes out again as a second
  write with its own strobes.

AXI4 write master
-----------------

Each line is one write: ``awaddr`` = {line address, 6'b0}, ``awlen`` 0,
``awsize`` 6, ``awburst`` INCR, ``awid`` the partition, ``wdata`` and ``wstrb``
from the line, ``wlast`` 1. Every strobe pattern can occur, and at least one
strobe is set.

AW and W of a line are offered in the same cycle. Each valid stays high until
its ready is seen high at an edge, and the ready inputs act at that edge on the
output registers. The next line is offered in the cycle after both channels of
the current line have been taken, so with both readies held high the master
writes one line per cycle. Lines of one partition (one ``awid``) are written in
close order. Lines of different partitions are written in any order.

``m_axi_bready`` is high whenever the core domain is out of reset, so every
response is taken at the edge at which ``m_axi_bvalid`` is high. A response
with ``bresp`` other than OKAY counts in ERR_BRESP. ``bid`` is not used, and
there is no limit on outstanding writes.

AHB-Lite slave
--------------

Register map
~~~~~~~~~~~~

Addresses are ``haddr[15:0]``. Every counter is 32 bits, wraps, lives in the
core domain and is cleared by ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 56

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000 to 0x7FFC
     - template window
     - read, write
     - Entry ``haddr[14:5]``, word ``haddr[4:2]``. A write loads that word of
       the staging register, and a write of word 7 also commits. A read
       returns the word from the table.
   * - 0x8000
     - ID
     - read
     - 0x5350_4501.
   * - 0x8004
     - STATUS
     - read
     - Bit 0 is 1 when the core domain is out of reset, as the slave sees it
       through its synchronizer. Bits [31:1] are 0.
   * - 0x8010
     - PUTS_DONE
     - read
     - Last or only packets placed (see Context protocol).
   * - 0x8014
     - ERR_PROTO
     - read
     - Packets that break the context protocol.
   * - 0x8018
     - ERR_GEN
     - read
     - Middle or last packets whose generation differs from their put's.
   * - 0x801C
     - ERR_ALIGN
     - read
     - Misaligned packets.
   * - 0x8020
     - ERR_OVERRUN
     - read
     - Payload beats that begin beyond the end of the loop nest.
   * - 0x8024
     - ERR_EMPTY
     - read
     - Header beats with ``link_last`` set.
   * - 0x8028
     - ERR_LENGTH
     - read
     - Packets whose payload beats differ from the header's count.
   * - 0x802C
     - ERR_BRESP
     - read
     - Write responses other than OKAY.
   * - 0x8030
     - LINES
     - read
     - AW handshakes.
   * - 0x8034
     - PACKETS
     - read
     - Header beats, dropped ones included.

The four partitions' events are summed, and events of one cycle all count.
PACKETS, ERR_EMPTY and ERR_LENGTH count a beat when it leaves the ingress, which
holds at most the last three beats taken while dispatch waits for a credit. A
counter read returns the count of every event up to the core edge at which the
core side sees the read request, and of none after it.

Templates are written as eight words into a staging register, and the write of
word 7 commits the whole register to the entry that its address gives. The
staging register keeps its contents after a commit, so an entry can be
committed after rewriting only some of words 0 to 6. The staging register
cannot be read.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - OKAY, no wait state.
   * - Read of ID or STATUS
     - OKAY, no wait state.
   * - Write of template words 0 to 6
     - OKAY, no wait state. This holds while the core domain is in reset too.
   * - Write of template word 7 (commit)
     - OKAY once the entry is in the table. Wait states follow.
   * - Read of the template window or of a counter
     - OKAY with the data. Wait states follow.
   * - ``hsize`` other than 2, ``haddr[1:0]`` not 0, a write to 0x8000 or
       above, a read of 0x8008, 0x800C or 0x8038 to 0xFFFF
     - ERROR, with no effect.
   * - An access that needs the core side while the core domain is in reset,
       or that is waiting when the core domain enters reset
     - ERROR.

An ERROR takes the usual two cycles: ``hreadyout`` low with ``hresp`` high,
then both high. An error found in the address phase therefore costs one wait
state.

A commit, a template read and a counter read need the core side. They cross to
``core_clk`` under a request and acknowledge handshake with two-flop
synchronizers, and ``ahb_hreadyout`` stays low until the answer returns. The
number of wait states depends on the phase of the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access, handshake idle, core domain out of reset
     - Wait states
   * - Counter read
     - 6 to 8
   * - Template read
     - 5 to 7
   * - Commit (write of word 7)
     - 6 to 8

A template read takes one more ``core_clk`` cycle for every cycle in which
headers use the table port, and it waits while a header that lacks a credit
holds the port. A commit also waits for the headers that were taken from the
link before its request crossed but have not read the table yet. It is written
into the table 4 or 5 ``core_clk`` edges after the edge at which its request
leaves its synchronizer, and one edge later for every cycle in which dispatch
waits for a credit. An access that follows another access to the core side
closely can wait up to 5 more cycles while the previous handshake returns to
idle. Any of these accesses ends with ERROR if the core domain enters reset
before it is answered. A commit that ends with ERROR has either been written to
the table whole, with its new generation, or not at all.

Rates
-----

The rates below assume ``LANES`` = 8 and an AXI4 slave that holds both readies
high. A packet has 1 header and N payload beats. In every cycle a partition
places elements of one payload beat, up to 8 of them, and takes new lines in
loop order. It stops before an element that would need one of these:

* a third line in the cycle that is not already open
* an 8-byte bank (address bits [5:3]) that an element of another line already
  uses in the cycle
* the next payload beat.

A lane whose line is open is placed even while an earlier lane waits for a new
line. Elements of one line are placed in order.

When a new line is needed and all 16 entries are open, the lanes wait one cycle
while the one or two oldest lines close. Loops of one iteration are passed
over. The first two loops of more than one iteration, i and j above it, are
walked as one loop when stride_j = (``count_i`` + 1) · stride_i, so a contiguous
layout in one to four loops runs at the rate of a single loop. A cycle of any
other layout takes the rest of a row of loop i and at most one more row.

Each packet also costs its partition one cycle for the descriptor and one cycle
to close its lines after its last elements. A packet whose layout (element
size, depth, counts and strides) differs from the previous packet's in that
partition takes 8 more cycles of set-up. For packets of N payload beats to one
partition, all of one layout, the link rate is therefore (N + 1) / (N/r + 2),
where r is the figure in the last column of the table below. With packets
rotating over the four partitions the input FIFOs hide this overhead.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Traffic
     - Elements per cycle in a partition
     - Link beats per cycle
   * - 8-byte elements, contiguous lines, in one to four loops
     - 8
     - 1
   * - 4-byte elements, contiguous lines, packets to one partition
     - 8
     - 0.5
   * - 4-byte elements, contiguous lines, four puts in link order over the
       four partitions, N = 64
     - 8
     - about 0.67
   * - 8-byte elements, stride0 = 16, at most 16 lines open
     - 4
     - 0.5
   * - 8-byte elements, stride0 a multiple of 64, at most 16 lines open (for
       example a transpose of 8 x 8)
     - 1
     - 0.125
   * - 8-byte elements, lines that never fill, more than 16 open, stride0 =
       16, 32 or 64
     - 2.3, 1.2 or 0.63 (N = 32), 2.1, 1.2 or 0.62 (N = 64)
     - 0.292, 0.155 or 0.081 (N = 32), 0.270, 0.149 or 0.079 (N = 64)
   * - Each element in a line of its own, stride0 = 128
     - 0.62 to 0.63
     - 0.081 (8-byte) and 0.040 (4-byte) at N = 32, 0.079 and 0.039 at N = 64

A strided layout whose lines never fill keeps more than 16 lines open, so most
new lines evict an older one. An evicted entry is free two cycles after it
closes, and that wait sets the last two rows. Their figures are link rates in
sustained traffic of one put on one partition, with one loop of 65536 elements
and packets of N payload beats (run ``strided_rates``), so the formula above is
not applied to them.

The rate with four puts in link order follows from the 16-entry input FIFOs.
For a partition that takes r beats per cycle, a packet runs at one beat per
cycle until its FIFO is full, which takes 16/(1-r) beats, and at r after that.
At r = 0.5 and N = 64 that is 32 beats in 32 cycles and 33 in 66, about 0.67
beats per cycle. The credit loop (6 cycles to P0 and P1, 7 to P2 and P3) holds
some of the 16 entries, which lowers the figure to about 0.63 by the same count.
Packets of every kind leave the top in link order, so a partition slower than
the link holds the link for the rest of its packet.

Traffic that writes few bytes of each line is also bound by the AXI4 master,
which writes at most one line per cycle for all four partitions. With every
element in a line of its own, that is 1/8 beat per cycle with 8-byte elements
and 1/16 with 4-byte elements.

Resets
------

Every external reset passes through a synchronizer, and all logic has
synchronous reset. Below, R0 is the first edge of the named clock that
samples its reset pin low and D0 the first that samples it high again. When the
pin changes with setup and hold met, R0 or D0 is the first edge after the
change. Otherwise it can be one edge later.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length, with both clocks running
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 8 ``hclk`` cycles
   * - ``hresetn``
     - 8 ``hclk`` cycles and 16 ``core_clk`` cycles

Both resets can be asserted in any cycle of any transfer, alone or together,
from any state.

Core domain reset
~~~~~~~~~~~~~~~~~

Here R0 and D0 are edges of ``core_clk``. The units enter and leave reset at
these edges:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Unit
     - In reset at edges
     - Runs from
   * - Ingress and dispatch
     - R0+3 to D0+2
     - D0+3
   * - Counters and the core side of the AHB crossing
     - R0+4 to D0+3
     - D0+4
   * - Line collection and AXI4 master, P0 and P1
     - R0+5 to D0+4
     - D0+5
   * - P2 and P3
     - R0+6 to D0+5
     - D0+6


* ``link_ready`` falls at edge R0+2 at the latest and rises at edge D0+4, so no
  beat is taken at edges R0+3 to D0+4. A beat offered after edge D0+4 is taken
  at D0+5.
* Every put in progress is abandoned. Lines not yet written are lost, and lines
  already written stay written. All contexts become FREE, and the open-line
  tables, FIFOs and output queues are emptied. The template table keeps its
  contents.
* The link source must be reset with the core domain and start again with the
  header of a first or only packet.
* ``m_axi_awvalid`` and ``m_axi_wvalid`` are gated with ``core_rst_n``. They
  fall at the ports at most 1,778 ps after the pin falls, stay low while it is
  low and rise at edge D0+5 at the earliest. ``m_axi_bready`` is low after edge
  R0+5 and rises at edge D0+5. The AXI4 slave is reset by the same pin, so no
  write is left with its address taken and its data not, and responses to
  writes issued before the reset are neither expected nor counted. As AXI4
  requires, ``core_rst_n`` must be released synchronously to ``core_clk``.
* Every counter reads zero after the reset.
* On the AHB side, a STATUS read whose address phase comes up to the second
  ``hclk`` edge after core edge R0+4 returns bit 0 as 1, and one at the fourth
  such edge or later returns 0. After core edge D0+4 it returns 0 up to the
  second ``hclk`` edge and 1 from the fourth. Accesses
  that need the core side end with ERROR while the slave sees bit 0 as 0, as
  given under Responses. Writes of words 0 to 6 and reads of ID and STATUS are
  served as usual.

Fabric domain reset
~~~~~~~~~~~~~~~~~~~

Here R0 and D0 are edges of ``hclk``. The AHB side is in reset for edges R0+2
to D0+1 and takes its first address phase at D0+2.

* While it is in reset, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and
  transfers are ignored. ``hresetn`` must be released synchronously to
  ``hclk``, so that the fabric's first transfer comes at D0+2 or later.
* The slave learns the core domain's state again through its synchronizer. An
  access that needs the core side with its address phase at D0+2 or D0+3
  therefore ends with ERROR, and STATUS reads bit 0 as 0 there, even though
  the core domain is running. From D0+4 such accesses are served.
* A template or counter read in progress is abandoned. A commit in progress is
  either written to the table whole or not at all.
* The staging register is cleared at edges R0+5 to D0+1. It is held for three
  edges first, so that a commit in flight is finished or dropped before its
  data changes.
* The core domain goes on with its traffic, and the counters keep their values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lanes of one cycle on one line
     - They share one open-line entry and one write.
   * - Two elements on one byte, one partition
     - The later element in packet and element order wins, in one line or
       across two writes of the line.
   * - One line written twice by one partition
     - Two writes with the same ``awid``, in close order. Memory holds the
       later bytes where the second write's strobes are set.
   * - Lines of two partitions, on one address or not
     - Order free.
   * - A template committed while headers read it
     - A header taken before the data phase of the word 7 write sees the old
       entry, and one taken after that write has completed sees the new
       entry. A header in between sees one or the other, never a mix. The
       commit can delay a header by one cycle.
   * - A template committed between two packets of a put
     - The later packet carries the new generation, so it is dropped and
       counted in ERR_GEN (see Context protocol).
   * - An AHB write of the staging register while a commit is pending
     - Cannot happen. The commit holds ``ahb_hreadyout`` low until it is
       acknowledged.
   * - An AHB access during a core domain reset
     - See Responses and Core domain reset.
   * - An AHB access during a fabric domain reset
     - Ignored, see Fabric domain reset.
   * - AXI4 write responses
     - Every one is taken, and each one other than OKAY counts in ERR_BRESP.
   * - Counter read and counter events around it
     - The read returns the count of every event up to the core edge at which
       the core side sees the read request, and of none after it.
   * - Events of several partitions in one cycle
     - All count.

Partition ports (integration inside the block)
----------------------------------------------

``spe_scatter`` has the parameter ``LANES`` (8, and 4 to 8 allowed). Every input
is captured in a register with no logic in front, and every output comes from a
register. The reset is synchronous and is driven from a register of the top's
core reset tree. It passes one more register inside, so the partition enters
and leaves reset one edge after its pin, and the top must send no bus beat and
no grant that the partition samples at D0, the first edge at which it samples
``core_rst_n`` high. The edge column gives the side of the partition.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 12 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - south
     - Synchronous reset, active low.
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - south
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 8
     - ``core_clk``
     - south
     - Chain inputs (stitched in layout).
   * - ``scan_out``
     - out
     - 8
     - ``core_clk``
     - south
     - Chain outputs (tied low in RTL, stitched in layout).
   * - ``bus_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - This partition's valid bit of the bus.
   * - ``bus_desc``
     - in
     - 1
     - ``core_clk``
     - south
     - The beat is a descriptor.
   * - ``bus_last``
     - in
     - 1
     - ``core_clk``
     - south
     - Last payload beat of a packet.
   * - ``bus_data``
     - in
     - 512
     - ``core_clk``
     - south
     - Descriptor or payload beat.
   * - ``credit_return``
     - out
     - 1
     - ``core_clk``
     - south
     - One pulse for each input FIFO entry freed.
   * - ``line_req``
     - out
     - 1
     - ``core_clk``
     - north
     - One pulse for each closed line whose bank writes have all landed, in
       close order.
   * - ``line_grant``
     - in
     - 1
     - ``core_clk``
     - north
     - One pulse for each line that the top takes.
   * - ``line_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - Line presented.
   * - ``line_addr``
     - out
     - 42
     - ``core_clk``
     - north
     - Line address, address bits [47:6].
   * - ``line_data``
     - out
     - 512
     - ``core_clk``
     - north
     - Line data. Bytes whose strobe is 0 are zero.
   * - ``line_strb``
     - out
     - 64
     - ``core_clk``
     - north
     - Byte strobes.
   * - ``stat_put_done``
     - out
     - 1
     - ``core_clk``
     - north
     - Pulse to PUTS_DONE.
   * - ``stat_err_proto``
     - out
     - 1
     - ``core_clk``
     - north
     - Pulse to ERR_PROTO.
   * - ``stat_err_gen``
     - out
     - 1
     - ``core_clk``
     - north
     - Pulse to ERR_GEN.
   * - ``stat_err_align``
     - out
     - 1
     - ``core_clk``
     - north
     - Pulse to ERR_ALIGN.
   * - ``stat_err_overrun``
     - out
     - 1
     - ``core_clk``
     - north
     - Pulse to ERR_OVERRUN.

Bus and credits
~~~~~~~~~~~~~~~

The bus has no ready. The top sends a beat to a partition only with a credit
for it. Its credit counter for each partition starts at 16 (the input FIFO
depth) after reset, is decremented for every beat sent and incremented for
every ``credit_return`` pulse. A packet arrives as one descriptor beat
(``bus_desc`` high) followed by its payload beats, ``bus_last`` high on the last
one. A descriptor never has ``bus_last`` set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Descriptor bits
     - Field
   * - [255:0]
     - The template, with the base replaced by (template base + header
       offset) mod 2^48 and the generation as stored.
   * - [265:256]
     - Put identifier.
   * - [267:266]
     - Kind.
   * - [274:268]
     - Payload beat count from the header.
   * - [511:275]
     - Zero.

Line interface
~~~~~~~~~~~~~~

The top counts the ``line_req`` pulses of each partition and grants at most one
line per cycle in all. When ``line_grant`` is high at edge n, ``line_valid`` is
high at edge n+3 for exactly one cycle, with the line on ``line_addr``,
``line_data`` and ``line_strb``. Lines leave in the order in which they were
announced.

The ``stat_*`` outputs are one-cycle pulses, one for each event.
