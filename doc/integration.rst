Mentawai-SPE integration notes
==============================

Mentawai-SPE is placed once for each network port of the NIC, two in all. Each
copy is the hardened top level ``spe_top`` with its four partitions
``spe_scatter`` inside. The behaviour at its ports is given in the interface
specification.

Clocks and resets
-----------------

``core_clk`` (711 ps) comes from the link's clock source and enters on the
south edge at x 454.3 um, next to halfway between the outer partitions' clock
pins, where the block's clock trunk divides into its west and east halves.
``hclk`` (1250 ps) is the fabric clock, asynchronous to it, and enters on the
north edge.

The requirements put the core clock's entry at the southwest corner, and the
pin does not stand there. A clock that arrives at the southwest corner must be
brought about 454 um along the south edge, outside the block, to the pin, and
the delay of that run counts against the same insertion limit from the same
source. Built as the block's trunk is built (four ``BUFx24`` buffers at most
120 um apart), the run adds 180.7 ps at the slow corner, 154.1 ps at the
typical and 140.0 ps at the fast corner. The latest register would then be
clocked 718.0, 581.8 and 512.0 ps after the corner, against the limit of
650 ps, and skew over both levels would stay within 0.4 ps of 73.0, 61.4 and
62.2 ps, because every register gets the same added delay (runs
``clock_entry`` and ``top_port_skew``). On this layout, 112.7 ps of the limit
is left at the slow corner for the way from the source to the pin.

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
     - 480 ps
     - 334 ps
     - west
   * - ``m_axi_*``
     - ``core_clk``
     - 355 ps
     - 480 ps
     - 334 ps
     - east
   * - ``ahb_*``
     - ``hclk``
     - 500 ps
     - 125 ps
     - 80 ps
     - north

The latencies are the mean clock arrivals at the level's registers that
sign-off reported for the routed top of run ``top_port_skew`` (384 and 96 ps
at the typical corner); each budget counts from the register nearest that mean.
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
there. ``core_clk`` stands in the middle of the south edge, not at the southwest
corner where the requirements put it (see Clocks and resets), and ``core_rst_n``
at its west end, and ``hclk``, ``hresetn`` and the AHB-Lite pins at the west end
of the north edge. The scan ports of chains 0 to 31 stand on the south edge
under the partitions, and those of chains 32 to 37 on the north edge.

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

Power
-----

The block has one supply pair, VDD at 0.7 V and VSS, and no power domain. The
top carries power on M7 to M9 and takes it from 444 bump pads of 16 um, 222 on
each rail, on a checkerboard of VDD and VSS: 37 columns, at both edges of the
die and 21 to 24 um apart, and 12 rows, at the north and south edges and
22.8 um apart, so that adjacent pads are at most 24 um apart. M8 and M9 carry
no signal. The pads' places are those of the design specification (section
Power, Top grid); the points at which sign-off feeds each pad, along the M9
straps under it, are generated into the top's sign-off power configuration
(``signoff/spe_top.power.toml``), which ``make check-power-sources`` holds to
the floorplan. The package must give every pad its bump.

.. list-table::
   :header-rows: 1

   * - Figure (TT, 0.7 V, the workload)
     - Partition
     - Top with its four partitions
   * - Power
     - 141.3 mW
     - 730.9 mW
   * - Current on each rail
     - 0.20 A
     - 1.04 A
   * - Share of the 2% static IR limit
     - 0.4% (2.8 mV)
     - 1.6% (11.2 mV)
   * - Static drop, VDD and VSS
     - 0.25% and 0.24%
     - 0.52% and 0.52%

The figures are those of the whole sign-off runs on ``scatter_repairs`` and
``top_port_skew``. The drops of the two levels add, so a partition's cells
see at most about 0.8% on each rail. The SRAMs have typical Liberty only, and
the analysis takes 2 mW for each active SRAM, so the power figures are
estimates.

Open items
----------

Both levels pass the whole sign-off on runs ``scatter_repairs`` and
``top_port_skew``, the layouts of this hand-off. What the neighbours should
still know:

* Four 4-byte puts over the four partitions run at 625 link beats per kcycle,
  and strided 8-byte puts whose lines never fill at 0.292, 0.155 and 0.081 link
  beats per cycle for strides of 16, 32 and 64 bytes with packets of 32 beats,
  and 0.270, 0.149 and 0.079 with packets of 64 (interface specification,
  section Rates; run ``strided_rates``).
* The bus from the repeater to P3 runs about 330 um of wire, above the plan's
  300 um; it meets timing in the layouts above.
* The top's setup margin is thin: +9.1 ps at SS in sign-off, on a
  partition's status output into the top's relay register
  (``u_scatter_3/stat_err_proto``), and the enables from ``m_axi_wready`` into
  the write slices' clock gates are among the worst paths.
* ``m_axi_awvalid`` and ``m_axi_wvalid`` fall at most 1,778 ps after
  ``core_rst_n`` at the ports, so a slave reset by the same pin can see them
  high at the first two or three edges of its reset.
* Sign-off's DRC checks a fifth of each die's 10 um windows a run. On these
  layouts it drew 459 of the top's 2,295 windows and 71 of the
  partition's 352, with no violation; the others were not checked.

Hand-off
--------

``make handoff`` writes the views of both levels from their routed databases
into ``build/handoff/``, one folder a level, and a manifest that gives every
file's size, SHA-256 and the commit that it was built from. The corners are slow
(SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C), and
the modes ``func`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout. The top's holds its four partitions' layouts. The SRAM macros
       are empty outlines, since the kit has no drawing of them.
   * - ``LEVEL.lef``
     - Abstract.
   * - ``LEVEL_CORNER.lib``
     - Timing model at each corner, written from the level's constraints
       without driving cells, one corner a session.
   * - ``LEVEL.v``
     - Gate-level netlist without taps and fill. The top's holds the
       partitions as instances of ``spe_scatter``.
   * - ``LEVEL_CORNER.spef``
     - Parasitics, extracted in a session of each corner.
   * - ``LEVEL_MODE_CORNER.sdc``
     - Constraints of each mode, with each port budget's reference register
       written in for the corner (see below), without driving cells, and with
       the clocks propagated.
   * - ``LEVEL_port_references.csv``
     - Each budget's reference register by mode, corner and clock, with its
       clock arrival and the mean arrival at the level's registers.
   * - ``spe_top_pins.csv``
     - Position, layer and order of every link, AXI4 and AHB-Lite pin (see the
       interface specification, section Pin order).
   * - ``spe_top_memory_map.csv``
     - Every SRAM bank with its address and data bits, instance, position and
       orientation in the top (see the memory map).
   * - ``doc/``
     - Interface specification, integration notes and memory map.

The extraction rules of the kit hold one process model, so the three SPEF files
of a level carry the same parasitics, and the corners differ by their Liberty
alone. The macros have only typical Liberty, so every timing and power figure
that rests on them, the Liberty models of both levels included, is an estimate.
The top's models leave out the exceptions that name ``-to`` (the bounds and
the hold exceptions between ``hclk`` and ``core_clk``), so a path from a port
that crosses between the clocks is timed as an ordinary path, which is tighter
than the constraints.

The LEF and Liberty of both levels are also committed in ``views/``, with the
pin order. ``make refresh-views`` renews them, the memory map's generated
sections and the table of budget references below from a build in one command,
and sign-off's rebuilt check compares the committed copies with the hand-off's.
The generated text names the runs given in ``LAYOUT_RUNS``, which a refresh
after a new layout sets on the command line.

Budget references
~~~~~~~~~~~~~~~~~

Each handed constraint file names the register that its budgets count from in
place of the sign-off helper's ``at_mean_arrival``, so the neighbours can time
the ports without the helper.

.. generated by scripts/reference_table.py from here to the end marker

The references of the hand-off built from runs ``scatter_repairs`` and
``top_port_skew`` are below, as ``scripts/reference_table.py`` (``make
refresh-views``) writes them from the hand-off's lists. They are the same in
both modes. Arrivals are the mean of early and late at the register's clock pin,
from the layout tool's extraction, and each stands within 0.0 ps of its corner's
mean.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 50 18

   * - Level
     - Clock
     - Corner
     - Reference register, clock pin
     - Arrival (ps)
   * - ``spe_scatter``
     - ``core_clk``
     - slow
     - ``u_line_table.entry_line[648]$_DFFE_PP_/CLK``
     - 230.4
   * - ``spe_scatter``
     - ``core_clk``
     - typical
     - ``u_line_table.g_group[1].stored_data[409]$_DFF_P_/CLK``
     - 180.6
   * - ``spe_scatter``
     - ``core_clk``
     - fast
     - ``u_line_table.g_group[1].stored_addr[30]$_DFF_P_/CLK``
     - 154.8
   * - ``spe_top``
     - ``core_clk``
     - slow
     - ``u_axi_master.g_entry[6].data_q[35]$_DFF_P_/CLK``
     - 455.3
   * - ``spe_top``
     - ``core_clk``
     - typical
     - ``u_axi_master.g_entry[7].strb_q[9]$_DFF_P_/CLK``
     - 365.4
   * - ``spe_top``
     - ``core_clk``
     - fast
     - ``u_axi_master.g_entry[7].data_q[425]$_DFF_P_/CLK``
     - 318.4
   * - ``spe_top``
     - ``hclk``
     - slow
     - ``u_ahb_slave.g_word[2].word_data_q[3]$_DFF_P_/CLK``
     - 104.2
   * - ``spe_top``
     - ``hclk``
     - typical
     - ``u_ahb_slave.g_word[2].word_data_q[22]$_DFF_P_/CLK``
     - 82.5
   * - ``spe_top``
     - ``hclk``
     - fast
     - ``u_ahb_slave.g_word[2].word_data_q[25]$_DFF_P_/CLK``
     - 71.0

.. end of the text generated by scripts/reference_table.py

The arrivals lie below the latencies of section Port timing reference, because
the handed constraints drive no port, so the clock ports' own driver is left out
(10 ps on ``core_clk`` and 17 ps on ``hclk`` at the slow corner of runs
``scatter_grid`` and ``top_grid``, from the same session with the project's
constraints), and because sign-off's extraction gives the core clock about
10 ps more than the layout tool's.
