Partition size against the number of lanes
===========================================

The first syntheses put the partition well above the planned 70,000 cells at
8 lanes, so the partition was synthesized at 4 and 6 lanes as well, with the
same constraints and libraries at SS. These two are trial runs of the synthesis
alone: default effort and without the register-keeping policy of the flow, so
they come out some 5% smaller than the flow's own figure.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Cell area (um2, macros included)
     - Run
   * - 4
     - 77,180
     - 22,576
     - 17,542
     - scatter_lanes4 (trial)
   * - 6
     - 87,100
     - 24,283
     - 19,025
     - scatter_lanes6 (trial)
   * - 8
     - 93,829
     - 27,102
     - 20,472
     - scatter_pass3 (flow)

With the top at 33,413 cells, the whole design is about 409,000 cells at 8
lanes, 382,000 at 6 and 342,000 at 4, against 310,000 planned. Fewer lanes save
less than the plan's estimate of a third, because the 16-line table, the
slots, the context store and the input FIFO do not scale with the lanes.

Four lanes come nearest the planned partition size. The throughput goal of 990
link beats per kcycle assumes 8 lanes, and the plan takes a smaller count only
if synthesis forces it. It does not: 93,829 cells fit one level of the
sign-off. The bench at 4 lanes, below, settles the count.

Bench at 4 and 8 lanes
----------------------

The workload and rate tests of the bench (``+test=workload`` and
``+test=rates``) were run in the simulator with every partition at 4 lanes and
again at 8, as runs ``bench_lanes4`` and ``bench_lanes8`` (``make lanes
LANES=4`` and ``make lanes LANES=8`` at commit 073153f, seed 1). The committed
RTL is unchanged: a wrapper around the bench sets ``LANES`` of ``u_scatter_0``
to ``u_scatter_3`` by name, because ``spe_top`` passes no parameter to its
partitions and an override of the top's parameters does not reach them. Each
run prints the lane count of all four partitions, and 3 lanes stop at the
partition's range check (``make lanes-case``). At 8 lanes the figures equal
those of sign-off's bench, which runs the same tests in Verilator (``make
function`` at commit 597edba: 1000 on the workload, 625 on the four 4-byte
puts).

At 4 lanes the reference model finds no wrong line. Both runs fail on rate
alone: the workload on its one bound and the rate test on 14 of its bounds.

::

    lanes by partition: 4 4 4 4
    FIGURE link_beats_per_kcycle 835
    error: 4124.156 ns workload: 835 beats per kcycle, stated 1000
    FIGURE link_beats_4byte_per_kcycle 325
    error: 4146.197 ns link_beats_8byte_one_partition_per_kcycle: 507 beats per kcycle, stated 970
    test rates seed 1: 28648 core cycles, 8656 lines, 14 errors
    BENCH FAIL

Rates are link beats per kcycle. A bound is the rate that the bench derives
from the interface specification for 8 lanes and fails below 97% of. The
workload's bound is 1,000 (the goal is 990), and rates without a bound are
printed and not judged.

.. list-table::
   :header-rows: 1

   * - Test
     - 4 lanes
     - 8 lanes
     - Bound
   * - Workload, 140 puts over the four partitions
     - 835
     - 1000
     - 1000
   * - Four 4-byte puts over the four partitions
     - 325
     - 625
     - none
   * - 8-byte puts, one partition
     - 507
     - 1000
     - 970
   * - 4-byte puts, one partition
     - 255
     - 507
     - 500
   * - Stride 16 bytes, two rows a line
     - 507
     - 515
     - 500
   * - Transposes of 8 x 8
     - 128
     - 128
     - 127
   * - Stride 64 bytes, P0 to P3
     - 86 each
     - 95 each
     - none
   * - Rows sharing their end line, P0 to P3
     - 96 each
     - 112, 112, 111, 111
     - none
   * - Two loops, 8 shapes
     - 552 each
     - 1000 each
     - 970
   * - Layout change on each one-beat packet, P0 to P3
     - 166 each
     - 182, 182, 181, 181
     - 181
   * - Bench verdict, workload
     - fail (1 error)
     - pass
     -
   * - Bench verdict, rates
     - fail (14 errors)
     - pass
     -

A partition places up to one element a lane each cycle, so at 4 lanes a beat
of 8-byte elements takes two cycles and one of 4-byte elements four. The rates
into one partition halve, and the four 4-byte puts over the four partitions
nearly do (325 against 625), since they arrive in link order and the
partitions overlap only as far as their input FIFOs allow. The workload loses
less, because its puts rotate over the partitions and the FIFOs hide part of
the slower placing, but at 835 it stays below the goal of 990. Strided puts
whose lines never fill are bound by the lines more than by the lanes, and lose
up to 14%.

``LANES`` therefore stays at 8. The partition synthesizes to 93,829 cells in
the flow (93,817 in sign-off's size check, which counts its own way), and the
specification's size is corrected to the synthesized counts.

Only seed 1 was run, and only the workload and rate tests: the other ten runs
of the bench, sign-off's bench, synthesis and layout were not run at 4 lanes.
The 4-lane size is that of the trial synthesis above, about 5% below what the
flow would give.
