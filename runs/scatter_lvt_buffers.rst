Partition placement: LVT buffers
================================

After the tree rebuild the placed partition held 27,159 SLVT cells of about
102,000, 26.6% against the limit of 25%. Synthesis had left 16,094 SLVT logic
cells and 3,593 SLVT inverters and buffers. Port buffering, timing-driven global
placement and repair then added about 10,000 SLVT buffers, since the smallest
strong buffer that they pick is ``BUFx3`` in SLVT.

Layout now takes its buffers and inverters from LVT alone (``BUF*``, ``INV*``
and ``HB*`` of SLVT are in the layout's dont-use list), while repair may still
change logic cells to SLVT. On the same netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - SLVT share
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - scatter_trees
     - 26.6%
     - -212.6
     - -481,988
   * - scatter_lvt_buffers
     - 17.3%
     - -228.2
     - -576,672

A later trial on newer RTL let setup repair alone take SLVT buffers again
(scatter_slvt_repair). It gained 27 ps of worst slack (-123.8 to -96.5 ps) but
turned most repair buffers to SLVT, 25.7% of the cells, over the limit, so it was
dropped. The same run showed that the clock inverters (``CKINV*``) that repair
uses as buffers must be barred in SLVT too.

The partition's floorplan check now also holds the SLVT share and the flops'
threshold. The cost is 16 ps of worst slack on RTL that misses by over 200 ps,
and 7.7 points of the SLVT share stay free for the paths that remain once the RTL
meets the clock.
