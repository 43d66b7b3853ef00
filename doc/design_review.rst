Mentawai-SPE design review
==========================

The plan was reviewed before design work, from the requirements and the plan
alone. The review worked concrete cases through it and recomputed its budgets.
The fourteen findings below were accepted, and the plan was corrected before the
RTL was written. Bench runs are named by the testbench's ``+test`` argument.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Three one-beat packets of one put back to back. Packet 2 reads its
       context before packet 1's final position has been written back, so it
       resumes from a stale position.
     - high
     - When the next packet belongs to the put that the generator holds, the
       generator's next state is used and no read is made.
     - ``+test=lines`` (one put in three one-beat packets back to back, 4- and
       8-byte elements, every partition), and the context pipeline model.
   * - R2
     - A partition slower than the link holds the link for its packet. At 4
       lanes the workload reaches about 660 beats per kcycle against 990, and
       4-byte puts over four partitions about 570 at 8 lanes.
     - medium
     - No deep FIFO (about 20,000 flops per partition). The FIFO is the credit
       loop plus 8 beats, the specification states the rate of each kind of
       traffic, and the throughput goal assumes 8 lanes.
     - ``+test=workload`` (throughput goal) and ``+test=rates`` (4-byte puts
       over four partitions, and the stated rates of one partition).
   * - R3
     - A transpose layout (stride0 = 64, 8 iterations) fills eight lines in one
       cycle whose last bank writes land over eight cycles. The lines leave
       with stale bytes under full strobes, and late writes hit a reused slot.
     - high
     - Each slot counts its bank writes in the crossbar, and the drain reads a
       slot only when none is pending.
     - ``+test=lines`` (transpose, transpose cut at packet ends, lone
       contiguous puts with an empty output queue, byte by byte), and the slot
       pipeline model.
   * - R4
     - The put's template is rewritten between its packets. Packet 2 takes the
       new strides with the old loop position.
     - medium
     - An 8-bit generation per entry, incremented by each commit, carried in
       the descriptor and kept by the context. A later packet with another
       generation is dropped and counted in ERR_GEN.
     - ``+test=generation`` (the put's own template committed at every core
       cycle offset from -22 to +4 of the second header).
   * - R5
     - A contiguous layout in two loops runs below rate when the lanes stop at
       the end of loop 0 (12 iterations give 0.75 beats per cycle, 3 give
       0.3).
     - low
     - The elements of one cycle may span one wrap of loop 0. The
       specification states the rate where that is not enough.
     - ``+test=rates`` (two-loop layouts with loop 0 of 1 to 7 and 12
       iterations).
   * - R6
     - A registered ``m_axi_awready`` lets a line be taken twice, so AW and W
       pair the wrong data with an address. A registered AHB address phase
       answers one cycle late.
     - high
     - The ready inputs act directly on their output register's enable, and
       the AHB address phase feeds the response registers directly.
     - ``+test=axi`` (readies high, toggled, random, AW and W independent) and
       ``+test=ahb`` (IDLE transfers, another slave with wait states, every
       ERROR case). The RTL asserts that the AW and W handshake counts match
       the lines loaded.
   * - R7
     - Templates written back to back. Word 0 of the next template changes
       the staging register before the core has captured the committed entry.
     - high
     - The word 7 write holds ``ahb_hreadyout`` low until the core
       acknowledges.
     - ``+test=ahb`` (8 templates back to back with no wait states at random
       clock phases, six times, each read back and used by a put).
   * - R8
     - ``link_ready`` is still high in the cycle after the synchronized reset
       asserts, so a beat is taken and lost. The AHB side learns of a core
       reset up to 2.5 ns late and answers OKAY to a commit that never
       happens.
     - medium
     - ``link_ready``'s registers enter reset one cycle ahead of the ingress
       and leave one after. A core access completes only on its acknowledge
       and ends with ERROR if the core enters reset first. Minimum reset
       lengths are derived from these delays.
     - ``+test=reset_core``, ``+test=reset_fabric`` and ``+test=reset_both``
       (each reset at the minimum length in mid-traffic, the edge swept over a
       commit and a counter read, an access in the first cycle after the
       reset).
   * - R9
     - A core reset alone leaves an AXI4 write with its address taken and its
       data not, and the next line's data then pairs with the old address.
     - medium
     - ``core_rst_n`` is the AXI4 ARESETn, so the slave is reset with the core
       domain.
     - ``+test=reset_core`` (AXI4 slave reset with AW taken and W stalled) and
       the pairing checks of ``+test=axi``.
   * - R10
     - The partition's 12 macros stacked in one column per side need 218.4 um
       against 195 um, and a second column behind the first has its M4 pins
       blocked.
     - high
     - Each side holds two context banks and four buffer banks as two facing
       columns of two with a pin channel, about 151 um before halos.
     - The partition's floorplan check (macro columns, orientation, keep-outs)
       on the floorplan and placed databases, and ``check_placement``.
   * - R11
     - Clock insertion over 650 ps. The plan gave 430 ps to the partition pins
       and 180 ps inside, while a block of this size needs about 300 ps
       inside, and the farthest top registers are about 980 um from the clock
       pin.
     - high
     - The trunk is balanced to the farthest register, the AXI4 registers are
       kept in the south of the east region, and the budget is 340 ps of trunk
       and 260 ps inside a partition. Since run ``top_placed_closure`` the
       AXI4 master stands in the northeast corner, and the farthest top
       register is about 1,110 um from the clock pin.
     - Trial clock tree of the partition and trial trunk at the top, read by
       the flat timing script at the slow corner. Not yet run.
   * - R12
     - With one repeater rank in the middle of the south strip, P0 and P1 take
       the bus back west beside the incoming copy, 1,036 wires against about
       910 tracks.
     - high
     - The descriptor register stands at the southeast corner of the west
       region and feeds P0 and P1. One repeater at the east end of P1 feeds P2
       and P3, a cycle later.
     - The latency test at each partition (4, 4, 5 and 5 edges). A trial
       global route of the placed top with the partition abstracts (run
       ``top_placed_closure``, M2 to M7 with 30% of every layer held back)
       leaves 118 tracks of overflow, none in the south strip and all on M6
       over the middle template bank columns.
   * - R13
     - With equal grant latencies, P0 granted in one cycle and P1 in the next
       meet at the merge stage above P1.
     - high
     - At most one grant per cycle, each owning the chain slot that reaches the
       master a fixed time later, so grant latency rises by one cycle per
       partition to the east.
     - ``+test=axi`` (all four partitions with lines waiting while both
       readies are low, then released), the RTL's assertion that no merge
       stage sees two lines in one cycle, and the slot pipeline model.
   * - R14
     - The top's share of the IR limit was too small: 2.7% with each bump as a
       single source point, 1.3% with points along the straps under each pad.
     - medium
     - Bumps at most 50 um apart on each rail, each given as points along the
       M9 straps under its pad, and the limit shared as 1.6% at the top and
       0.4% in a partition.
     - Static IR analysis of sign-off at each level with the planned sources.
       Not yet run.

A second review read the corrected plan and the interface specification.
Nothing was run for it.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 30 9 32 12 12

   * - ID
     - Failing case
     - Severity
     - Fix or outcome
     - Test or run
     - Status
   * - S1
     - A core reset in mid-packet. The link source goes on with the rest of
       the packet, and the ingress takes a payload beat as a header.
     - high
     - The link source is reset with the core domain and restarts with the
       header of a first or only packet. The integration notes require it.
     - ``+test=reset_core`` asserts that the first packet after a core reset
       opens a put.
     - handled
   * - S2
     - Port budgets that ignore clock insertion have no valid reference edge,
       since the port registers see the clock several hundred ps after the
       pin.
     - medium
     - Port delays count from the mean clock arrival at the port registers,
       and the constraints reference each budget to it. The integration notes
       state the latency per corner for the neighbours (figure open until the
       clock tree is built).
     - Port budget check of sign-off at each level. Not yet run.
     - fixed
   * - S3
     - Four half-rate puts in link order with 16-entry FIFOs run at about
       0.67 beats per cycle, not four at once.
     - medium
     - The FIFO stays at 16 entries for area. The specification states the
       rate, and it stands as an open item against "four puts run at once"
       for half-rate traffic.
     - ``+test=rates`` prints ``FIGURE link_beats_4byte_per_kcycle`` for
       4-byte puts of 64-beat packets over four partitions (625 measured).
     - handled
   * - S4
     - Contiguous layouts with 5, or fewer than 4, iterations in loop 0 miss
       one beat per cycle.
     - low
     - Loops 0 and 1 are folded into one at packet set-up where stride1
       equals stride0 times the iterations of loop 0.
     - ``+test=rates`` (loop 0 of 1 to 7 and 12 iterations). The partition's
       own bench measured 1.0 (8-byte) and 0.5 (4-byte) beats per cycle for
       loop 0 of 1 to 8 iterations.
     - fixed
