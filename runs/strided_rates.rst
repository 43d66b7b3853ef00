Strided rates in sustained traffic
==================================

The specifications gave strided 8-byte puts whose lines never fill as about
0.32, 0.17 and 0.09 link beats per cycle at stride0 = 16, 32 and 64, from runs
of the partition alone with packets of 32 or 64 beats, and 0.29, 0.15 and 0.09
at the top, with no run named for either set. Run ``strided_rates`` measures them again
in sustained traffic at the top, one figure for each stride0 and packet length.

What was run
------------

``make strided-rates`` runs the bench ``tests/strided/spe_strided_tb.sv`` in the
simulator, once for each element size, stride0 and packet length, at seed 1,
with the RTL of commit 151eae4 (that of RTL freeze) and ``LANES`` = 8. The bench
and the target are committed with this record.

* One put on P0: a first packet and then middle packets, back to back, each of
  N payload beats. The link source never leaves a gap.
* One template with one loop of 65536 elements at stride0, 8-byte or 4-byte
  elements. No run reaches the end of the loop.
* Both AXI4 readies high, each write answered OKAY in the next cycle.
* Warm-up of 3,000 core cycles from the first beat offered, then a window of
  12,000 cycles in which the link beats taken are counted.

After the window the source ends its packet and the design runs 2,000 more
cycles. The bench then reads the counters over the AHB-Lite port and fails the
run unless PACKETS equals the packets sent, every error counter is 0 and LINES
is not. ``make strided-rates-case`` runs stride0 = 12 with 8-byte elements,
whose packets are all dropped as misaligned, and passes only when that run
fails:

::

    8:12:32: no pass
    error: 12353.492 ns ERR_ALIGN 455
    error: 12353.492 ns no line written
    STRIDED FAIL

The table entry's contents before its first commit are unknown, and four-state
simulation carries them as X, so the commit's new generation would be X as
well. The bench therefore sets the entry's generation word to 0 before it
commits the template.

Results
-------

::

    FIGURE strided_rate element 8 stride0 16 beats 32: 3503 link beats (3397 payload) in 12000 cycles after 3000, 0.292 per cycle
    FIGURE strided_rate element 8 stride0 16 beats 64: 3238 link beats (3188 payload) in 12000 cycles after 3000, 0.270 per cycle
    FIGURE strided_rate element 8 stride0 64 beats 32: 972 link beats (943 payload) in 12000 cycles after 3000, 0.081 per cycle

.. list-table:: Link beats taken in the 12,000-cycle window
   :header-rows: 1

   * - Element
     - stride0
     - N
     - Link beats
     - Payload beats
     - Link beats per cycle
     - Elements per cycle
   * - 8 bytes
     - 16
     - 32
     - 3,503
     - 3,397
     - 0.292
     - 2.26
   * - 8 bytes
     - 16
     - 64
     - 3,238
     - 3,188
     - 0.270
     - 2.13
   * - 8 bytes
     - 32
     - 32
     - 1,860
     - 1,803
     - 0.155
     - 1.20
   * - 8 bytes
     - 32
     - 64
     - 1,786
     - 1,759
     - 0.149
     - 1.17
   * - 8 bytes
     - 64
     - 32
     - 972
     - 943
     - 0.081
     - 0.63
   * - 8 bytes
     - 64
     - 64
     - 949
     - 934
     - 0.079
     - 0.62
   * - 8 bytes
     - 128
     - 32
     - 972
     - 943
     - 0.081
     - 0.63
   * - 8 bytes
     - 128
     - 64
     - 949
     - 934
     - 0.079
     - 0.62
   * - 4 bytes
     - 128
     - 32
     - 482
     - 468
     - 0.040
     - 0.62
   * - 4 bytes
     - 128
     - 64
     - 472
     - 465
     - 0.039
     - 0.62

Elements per cycle are the payload beats times the elements in a beat, over the
window. Every run passed its counter check, and LINES equals the elements
placed divided by the elements that each line takes in a packet (8,576 lines
for 134 packets at stride0 = 16 and N = 32), so no line was written twice.
Stride0 = 64 and 128 put one element in each line and give the same counts.

.. list-table:: Link beats per cycle, before and after
   :header-rows: 1

   * - stride0
     - Specification before
     - ``strided_rates``, N = 32
     - ``strided_rates``, N = 64
   * - 16
     - about 0.32 (partition), 0.29 (top)
     - 0.292
     - 0.270
   * - 32
     - about 0.17 (partition), 0.15 (top)
     - 0.155
     - 0.149
   * - 64
     - about 0.09
     - 0.081
     - 0.079
   * - 128
     - about 0.083
     - 0.081
     - 0.079

The 8-byte figures stay below their bounds of 0.5, 0.25 and 0.125 (stride0 =
16, 32, and 64 or more). Packets of 64 beats run slower than packets of 32,
although they pay the descriptor and closing cycles half as often, because a
packet's end closes its lines and the next packet opens up to 16 lines without
an eviction.

Not checked
-----------

Only seed 1 and only P0 were run. The line data is not compared with the
reference model here, which the sign-off bench does for strided puts. The
AXI4 readies were never low, 4-byte elements were run at stride0 = 128 only,
and no run used packets of other lengths. The ten runs took 12 s together.
