First routed pass of both levels
================================

Both levels were taken from the RTL through clock tree, global and detailed
routing, repair on extracted parasitics and the GDS merge by ``make all`` on a
clean clone of commit 89219d4 (runs ``scatter_first_route`` and
``top_first_route``, six threads). The top was built on the routed partition's
views. Figures are from the flow's own reports on extracted parasitics, one
corner a session, not from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS / TT / FF (ps)
     - +6.4 / +142.1 / +174.3
     - -114.0 / +22.1 / +93.5
   * - Hold at SS / TT / FF (ps)
     - +28.8 / +15.1 / +8.1
     - +16.2 / +13.2 / +6.4
   * - Router DRC markers, unrouted nets
     - 0, 0
     - 0, 0
   * - Cells (fillers and taps out)
     - 107,169
     - 87,382
   * - Utilization without fillers
     - 74.3%
     - 71.1%
   * - Clock latency at the flops, SS (ps)
     - 262.5 to 307.3, mean 277.0
     - 586.1 to 671.3, mean 630.9
   * - Clock latency at the SRAM clock pins, SS (ps)
     - 184.0 to 227.0
     - 564.7 to 632.3
   * - Clock latency at the flops, FF (ps)
     - 161.4 to 191.4
     - 391.9 to 461.6

Stage times on the partition: synthesis 43 s, clock tree about 130 s, global
route 44 s, detailed route 33 s, repair 18 s, final 15 s; the whole partition
flow with views, GDS and checks takes about 8 minutes and 2.3 GB at most. The
top takes about 5 minutes.

Partition
---------

The tree is LVT (BUFx12f to BUFx24) over 1,419 clock gates, seven to eight
stages deep. Its insertion is 262 to 307 ps at SS against the plan's 260 ps, and
its spread 45 ps against 40 ps. The tree options tried (cluster size, buffer
list, slew target) moved it by less than 15 ps. The 12 SRAM clock pins are taken
off the tree while it is built and hung on a buffer three levels above the
register leaves, so they are clocked 40 to 80 ps ahead of the registers that
write them; their read paths had over 350 ps of slack.

Scan chains are stitched again after the tree in the order of its leaves. This
cut the hold buffers on scan wires from about 11,000 to a few hundred. Each
``scan_in`` port now drives a buffer of its own.

Top
---

The tree builder alone gave 800 to 1,000 ps at SS on the 847 um die, with the
partitions balanced by their views. The partitions now hang on a trunk of
BUFx24 every 120 um along the south strip (M6 and M7, double width and
spacing), with a tap under each partition clock pin, and the top's own registers
take a tree from the builder. Delay buffers in front of each partition tap and
of the top tree's root bring every group to the latest register of either
level. The top's own tree needs about 690 ps to its farthest registers in the
northeast corner, nine to ten stages from the clock pin in the southwest corner,
so every group ends at about 630 ps and the plan's 340 ps trunk budget is not
met.

Setup misses at SS by 114 ps. The worst paths run from ``m_axi_wready`` into the
enables of the AXI4 write clock gates, whose clock pins arrive about 100 ps
before the mean of the registers from which the port budget counts. The first
detailed route of the top left 2,045 markers at the port pins, which were drawn
0.032 um wide on M4 and M5, a width that their width table refuses; at the
layer's own width (commit cd329a5) the router left none.

Not run
-------

No sign-off run covers these layouts yet beyond the partition's slack and
electrical groups on an earlier database of the same flow, which passed (setup
+9.7 ps, hold +7.9 ps). Clock slew, port skew, IR drop, DRC and LVS are
unmeasured. The partition's clock audit ran past sign-off's default time-out
on that database, so the partition's configuration now triples its tool
time-outs.
