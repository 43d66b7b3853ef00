Partition: late table decisions from registers
==============================================

The partition placed at WNS -55.3 ps with every failing group register to
register and 16 to 25 logic levels, so the gap was in the RTL. The worst group
was the open-line table's head register reloading itself through the advance
decision (20 levels, a select with a fan-out of 384), followed by the slot list,
the crossbar queue and the row position of the address generator.

The slot list now applies the table's take one cycle later, the head's advance
counts the lanes' needs in two saturating halves, free table entries load every
cycle, and the generator's row position and its flags come from registers. The
hit check, allocation and table update still close in one cycle.

.. list-table::
   :header-rows: 1

   * - Path group
     - Before (ps)
     - After (ps)
   * - head_addr to head_addr
     - -55.3
     - +22.4
   * - head_addr to the slot list
     - -46.5
     - +111.8
   * - position_row to position_sum
     - -46.7
     - +34.4
   * - stride_wide to product_digit
     - -36.1
     - +22.4
   * - Worst (WNS), TNS
     - -55.3, -22.7 ns
     - +17.6, 0

Placed at SS in func with scan flops, clock gates, 5% OCV and 20 ps
uncertainty, ideal clocks and placement parasitics. Synthesized cells 93,829,
placed cells 100,442, utilization 70.2%. The SRAM views are typical only, so
the figures are estimates. After global placement the partition is still
-110.8 ps and repair closes it, so the margin rests on that repair. Clock tree,
hold at the fast corner and routing were not run.
