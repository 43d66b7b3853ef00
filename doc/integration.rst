Mentawai-SPE integration notes
==============================

Mentawai-SPE is placed once for each network port of the NIC, two in all. Each
copy is the hardened top level ``spe_top`` with its four partitions
``spe_scatter`` inside. The behaviour at its ports is given in the interface
specification.

Clocks and resets
-----------------

``core_clk`` (711 ps) comes from the link's clock source and enters on the
south edge at x 453.9 um, halfway between the outer partitions' clock pins,
where the block's clock trunk divides into its west and east halves. ``hclk`` (1250 ps) is the fabric clock, asynchronous to it,
and enters on the north edge.

``core_rst_n`` resets the engine's core domain. It is also the AXI4 ARESETn, so
it must reset the AXI4 slave at the same time, and it must reset the link
source. After a core reset the link source must start again with the header of
a first or only packet, because the engine has forgotten every packet in
progress and would take the rest of one as a header. ``hresetn`` is the
fabric's reset. Both can be asserted asynchronously. ``core_rst_n`` must be
released synchronously to ``core_clk`` and ``hresetn`` synchronously to
``hclk``, and each must stay low for the minimum length that the interface
specification gives in section Resets, with both clocks running. ``test_mode``
is tied low in functional use.

The dispatch bound of 6 ``core_clk`` cycles, from a header in the ingress
register to its descriptor at a partition, is what the link layer's credit
return assumes. The engine meets it with 4 and 5 cycles when nothing contends.

Port timing reference
---------------------

Every port budget counts from the mean arrival of its clock at the port's
registers, not from the clock pin. The constraints reference each budget to that
arrival, and the neighbours must launch and capture against the same latency.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 16 16 16

   * - Port group
     - Clock
     - Budget, in and out
     - Latency, slow corner
     - Latency, fast corner
     - Edge
   * - ``link_*``
     - ``core_clk``
     - 320 ps
     - 640 ps
     - 435 ps
     - west
   * - ``m_axi_*``
     - ``core_clk``
     - 355 ps
     - 640 ps
     - 435 ps
     - east
   * - ``ahb_*``
     - ``hclk``
     - 500 ps
     - 134 ps
     - 85 ps
     - north

The latencies are the mean clock arrivals at the level's registers that
sign-off reported for the routed top of run ``top_grid`` (508 and 102 ps at
the typical corner); each budget counts from the register nearest that mean.
They move with every layout, so the neighbours take them from the release they
integrate. The core clock's insertion
delay is at most 650 ps and its skew at most 120 ps over both levels.

Pins
----

The order and place of every pin are given in the interface specification,
section Pin order, and the flow's pin script places them so. The link pins take
the 100 um of the west edge just above the south strip, and the AXI4 pins run
down the east edge from the northeast corner, with the handshakes and responses
first. The link layer and the AXI4 interconnect should be placed to meet them
there. ``core_clk`` stands in the middle of the south edge and ``core_rst_n``
at its west end, and ``hclk``, ``hresetn`` and the AHB-Lite pins at the west end
of the north edge. The scan ports of chains 0 to 31 stand on the south edge under the
partitions, and those of chains 32 to 37 on the north edge.

Scan
----

The block has 38 scan chains, shifted at 200 MHz with ``scan_en`` and
``test_mode`` high. Chain 8p + c is chain c of partition p, for p = 0 to 3 and
c = 0 to 7. Chains 32 to 36 are the top's own ``core_clk`` chains and chain 37
its ``hclk`` chain, so no chain mixes clocks. Every flop passes its data on
inverted (QN), so a chain inverts when it holds an odd number of flops and
inverters. The length and polarity of each chain are set in layout, and the
specification gives them in section Scan shift simulation. Both reset pins act
directly on the flops while ``test_mode`` is high, and the tester holds them
inactive while it shifts.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``spe_top``
     - ``spe_scatter``
   * - GDS
     - Full layout, partitions merged in.
     - Layout.
   * - LEF
     - Abstract for the chip.
     - Abstract used by the top.
   * - Liberty
     - Timing model at each corner (slow, typical, fast).
     - Timing model at each corner (slow, typical, fast).
   * - Netlist
     - Gate-level Verilog with the partitions as instances.
     - Gate-level Verilog.
   * - SPEF
     - Parasitics at each corner.
     - Parasitics at each corner.
   * - SDC
     - Functional and scan shift modes.
     - Functional and scan shift modes.

The build makes these views from the routed databases. The macros have only
typical Liberty, so every timing and power figure that rests on them, the
Liberty models of both levels included, is an estimate.
