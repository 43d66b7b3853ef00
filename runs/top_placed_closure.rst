Top: placed timing and global route for Milestone 1
=====================================================

The placed top started from run top_south_scan_pins: SS, func, scan flops and
clock gates in, 5% OCV, 20 ps uncertainty, placement parasitics, WNS -76.2 ps
and TNS -1,234 ps. A trial global route of that placement (M2 to M7, 30% of
every layer held back) left 99,993 tracks of overflow, most of it at the fence
of the AXI4 master and in the channel east of P3, up to 343% of the tracks in
one place. Four causes were found and each was mended where it arose. All runs
below use the partition views of 01:19 UTC and the die of 846.72 x 267.03 um,
which did not change.

Fences without their logic
--------------------------

Each fence held only its unit's registers and clock gates, and the numbered
gates of synthesis, which belong to no group, can never stand inside a fence.
The 3,857 gates of the output queue's read select therefore stood in the 8 um
channel east of P3 and along the fence's north edge, and every queue line left
the fence and came back. Of the 400 nets seen most often in the congested cells
at the fence's north edge, 282 were queue outputs. A gate whose whole fan-out
cone ends at the registers of one unit now joins that unit (7,673 gates in the
final run). A first form of this rule, which also asked the fan-in cone to end
in the unit, took the overflow from 99,993 to 480 tracks with nothing else
changed.

Buffering of the bus and of long links
--------------------------------------

Repair built each bus bit as a chain of the smallest buffers about 20 um apart,
17 of them between the repeater register and P3, about 1.8 ps/um at SS::

  -76.2  u_dispatch.repeat_data_q[274] -> u_scatter_3/bus_data[274]  17 buffers, 661 ps at the pin

The same bit, rebuilt by hand with a repeater every 60 um, reached the pin at
373 ps. Global placement is now followed by a step that builds such chains for
every register behind the partitions' bus pins (1,032) and for every link that
runs more than 200 um along a strip (44 in the final run: event relays,
returned credits, reset copies), and marks them so that repair keeps them. The
loads of every driver, followed through buffers and inverters with their
polarity, were compared before and after this step on the final run and are
the same for all 29,751 drivers. The placed top has 59,426 cells instead of
68,002.

AXI4 master in the northeast corner
-----------------------------------

With the queue in the south of the east region, the lines came down about 230
um from the north strip into a queue entry, and the handshake events went back
about 540 um to the relays and the line arbiter::

  -67.2  u_line_collect.g_stage[3].g_merge.id_q[1] -> u_axi_master.g_entry[4].id_q[1]
  -62.0  u_axi_master.aw_valid_q -> written_relay_q

The whole AXI4 master now stands in the northeast corner, x 788.6 to 846.7 and
y 132 to 267, where the lines arrive, and its pins run down the east edge from
that corner with the handshakes and responses first. Its 3,906 um2 of cells fill
half of the 7,843 um2 region. The arbiter and the event relays take only the top
10 um of the north strip, so the line chain passes below them. The relays stand
halfway between the stat pins of P0 and P3, the counters at the east end of the
host region, and the partitions' reset registers halfway between the reset pins
they drive.

West region
-----------

What overflow was left lay on M6 over the middle pair of bank columns, the only
horizontal layer there: row selects of one pin channel placed in the other, and
a delay line split between the two channels. The pin channels are now 18 um
wide (12 before), the bank rows 5.4 um apart (1.08), and the columns stand in
reverse order, so that column 0, which holds the base address, faces the
channel above the descriptor register. The descriptor fence runs under both
channels and holds the template register, the credit levels, the launch
decision and the core reset synchronizer, so each half of the template register
settles with its row select at the foot of its own channel. The link pins take
the lowest 100 um of the west edge.

RTL
---

Four paths needed a change of structure, and none changes a visible latency.
The credit count of each partition is a thermometer code, because synthesis had
turned the late returned credit into a carry chain (-69 ps in one placement).
The increment of a committed template's generation moved from the bank read to
the write data. The host's word select is made in each pin channel before the
final choice between the two, its capture strobes are decoded one cycle ahead,
and the word selects are copied one cycle after the request, so the read
registers take nothing from the state register at the AHB side. A copy of the
reset synchronizer's third stage at the foot of the channel between P1 and P2
gives the way to the middle of the north strip two cycles with the same reset
edges. The twelve bench runs pass (workload 1000 link beats per kcycle), and the
latency test gives 4, 4, 5 and 5 edges to P0 to P3.

.. list-table::
   :header-rows: 1

   * - Worst path of each group (ps)
     - top_south_scan_pins
     - top_placed_closure
   * - Repeater to P3 bus pins
     - -76.2
     - +174.4
   * - Descriptor register to P1 bus pins
     - -22.1
     - +180.5
   * - Merge stage 3 to output queue
     - -67.2
     - +125.5
   * - AXI4 master to written relay
     - -62.0
     - +146.4
   * - Returned credit to launch
     - -24.9
     - +172.5
   * - Template banks to generation register
     - -17.6
     - +101.8
   * - Relays to counter events
     - -16.6
     - +207.9
   * - Middle reset to AXI4 reset register
     - -15.8
     - +329.8
   * - Template banks to host read data
     - -7.7
     - +70.0
   * - WNS / TNS
     - -76.2 / -1,234
     - +19.9 / 0
   * - Worst hold, SS, ideal clocks
     - +13.2
     - +0.2
   * - Trial global route overflow (tracks)
     - 99,993
     - 118
   * - Global route wire length (um)
     - 2,302,804
     - 1,541,913
   * - Cells placed / synthesized
     - 68,002 / 32,982
     - 59,426 / 33,099

The final run's worst path is now local, the 32-bit counter increment in the
counters (+19.9 ps). The same floorplan placed again with two other placer seeds
gave WNS +32.8 and +33.0 ps with TNS 0, and global routes of 813 and 94 tracks
of overflow, all of it on M6 over the middle bank columns. With global-route
parasitics the final run reads WNS -23.3 ps and TNS -45 ps, against -149.1 ps
and -20,571 ps before.

Tried and not kept: a fence for the delay line west of the middle bank columns
(overflow 551, and -89 ps with a second seed), the same in the west margin alone
(12,699), and 8.64 um between bank rows (374, -48.6 ps on the returned
credits). Not run: the clock tree, hold at the fast corner, the shift mode's
timing and detailed routing. The figures rest on the partition's pre-clock-tree
views and on typical-only SRAM views, so they are estimates.
