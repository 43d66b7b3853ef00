Mentawai-SPE memory map
=======================

The design holds three arrays in 64 macros. The memory release withdraws the
256x128 single-port macro on which the template table and the context stores
were first built, so both are rebanked on ``fakeram_256x64``, the half-width
shape of the same family. Every array keeps its depth, its row decode and its
read latency in cycles. Only the split of the width changes. The combining
buffers already used ``fakeregfile_128x64`` and are not changed.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Macro
     - Size (um)
     - Ports
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - One port: enable, write enable, 8-bit address, 64-bit write data and
       read data. A write replaces the whole word. The read data holds its
       value while the port is idle or writing.
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - One write port with a 64-bit bit mask and one read port, on one clock.
       A read of the word being written returns the old word.

Every signal pin of both macros is on one edge, on M4, and the obstruction
covers M1 to M4. The PDK has only typical Liberty for them, so every figure that
rests on them is an estimate. Each macro is reached through a wrapper,
``spe_sram_256x64`` or ``spe_rf_128x64``, whose macro instance is ``u_macro``.
The project writes its own simulation model of each macro, because the kit's
models either merge writes by OR or have the wrong ports.

Arrays
------

.. list-table::
   :header-rows: 1
   :widths: 16 13 11 60

   * - Array
     - Words x bits
     - Macros
     - Organisation
   * - Template table (top)
     - 1024 x 256
     - 16 x ``fakeram_256x64``
     - 4 rows x 4 columns. Row r holds entries 256r to 256r + 255
       (entry bits [9:8]), column c holds template bits [64c+63:64c], and the
       bank address is entry bits [7:0]. A header read enables all 16 banks, and
       a commit writes the four banks of one row in one cycle. A host read
       takes its 32-bit word through a select of its own, first within each
       pair of columns (0 and 1, 2 and 3) and then between the pairs.
   * - Context store (each partition)
     - 256 x 256
     - 4 x ``fakeram_256x64``
     - 1 row x 4 columns. Column c holds context bits [64c+63:64c], and the
       bank address is put identifier bits [9:2].
   * - Combining buffer (each partition)
     - 128 x 512
     - 8 x ``fakeregfile_128x64``
     - 8 banks. Bank b holds line bytes [8b+7:8b], and the address is the
       line slot.

The design places 16 + 4 x 12 = 64 macros.

Instance names
--------------

Paths are relative to ``spe_top``. The macro itself is ``u_macro`` below each
path.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Array
     - Wrapper instance
     - Indices
   * - Template table
     - ``u_dispatch.u_template_table.g_row[r].g_col[c].u_bank``
     - r, c = 0 to 3
   * - Context store
     - ``u_scatter_p.u_context_store.g_bank[c].u_bank``
     - p, c = 0 to 3
   * - Combining buffer
     - ``u_scatter_p.u_combine_buffer.g_bank[b].u_bank``
     - p = 0 to 3, b = 0 to 7

Read latency
------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Array
     - Before the rebank
     - After the rebank
     - Read latency (unchanged)
   * - Template table
     - 8 x 256x128, 4 rows x 2 columns
     - 16 x ``fakeram_256x64``, 4 rows x 4 columns
     - Address taken by the banks at edge N, data in the template register at
       edge N+1, after the 4:1 row select.
   * - Context store
     - 2 x 256x128, 1 row x 2 columns
     - 4 x ``fakeram_256x64``, 1 row x 4 columns
     - Address taken by the banks at edge N, context in the store's output
       register at edge N+1.
   * - Combining buffer
     - 8 x ``fakeregfile_128x64``
     - unchanged
     - Read address taken by the banks at edge N, line in the ``line_*``
       registers at edge N+1.

The latency test measures each read latency on the rebanked design. The
registers at the two ends of each read are below (paths relative to
``spe_top``, with P for ``u_scatter_p``).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Array
     - Address at edge N
     - Data at edge N+1
   * - Template table
     - ``u_dispatch.bank_address_q``, a header read when
       ``u_dispatch.header_read`` is 1
     - ``u_dispatch.template_q``
   * - Context store
     - ``P.u_context_store.read_request_q`` rises
     - ``P.u_context_store.ctx_data_q``
   * - Combining buffer
     - one edge after ``P.u_drain.drain_read_q`` (address
       ``P.u_drain.drain_slot_q``)
     - ``P.line_valid``, ``P.line_data``

Context format
--------------

The context is internal to a partition. Of its 256 bits, 233 are used.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [47:0], [95:48]
     - Running address, as a carry-save pair.
   * - [143:96]
     - Base of the packet that wrote the context.
   * - [175:144]
     - Remaining iterations of the first loop, after folding.
   * - [223:176]
     - Remaining iterations of loops 1 to 3, after folding.
   * - [231:224]
     - Generation of the put's first packet.
   * - [232]
     - The nest is exhausted.
   * - [255:233]
     - Written as zero.

ACTIVE and FREE are not in the banks. They are kept in 256 flops
(``u_context_store.context_active``) that the core reset clears.

Withdrawn shape
---------------

The build makes a run-time copy of the platform without the 256x128 macro. No
netlist, DEF or LEF of either level may name that shape, and a project check in
the build fails if one does.
