Sign-off correlation of the routed top
======================================

The routed top of run ``top_area_roots`` passed the flow's own checks within a
listed 12.8 ps setup miss, while sign-off's slack and electrical checks
(``--only slack,electrical``) failed it by far: hold -124.6 ps on the link inputs
at every corner and mode, setup -108.5 ps from a partition's status output, and
48 slew misses on the scan enable's tree. The trials below, each a rebuild of the
top from the clock tree stage (from the floorplan where a script that every stage
reads changed) and each judged by the same sign-off checks, found the causes.
Trials ran on uncommitted trees between commits 2f2082d and 3a0be03; the
partition's views were those of the build named in each row.

Causes found
------------

1. Unannotated clock nets. The trunk, tap and area root buffers drove nets of
   their own names. A SPEF reader reads ``NET:NODE`` of such a net as a pin of
   the instance, so sign-off's timer dropped the parasitics of all 98 of them
   (``STA-1652 ... pin clock_root_west:114 not found``), and their wires cost
   nothing: the reference register of the port budgets stood at 413 ps where the
   flow had 616. The nets are now named ``NAME_net``, and the routed-layout check
   fails on any net that bears an instance's name (seen failing on the database
   of ``top_area_roots``: 100 nets).
2. Scan enable slews. The flow repairs in the functional mode, where
   ``scan_en`` and ``test_mode`` are held low by case analysis, so their trees
   were never repaired; sign-off's shift mode found 48 pins at 328.8 ps against
   320 ps. Global routing now repairs their slews with both free.
3. Port budgets' reference register. Each stage read the SDC before its wires
   had parasitics, so ``at_mean_arrival`` picked the reference register from
   clock arrivals without wires; on the routed top it stood 36 ps after the mean
   at SS. Each stage now reads the SDC again once the parasitics change.
4. Sessions with several corners. Sign-off times one corner a session and picks
   the reference register nearest that corner's mean. The routed-layout check now
   runs one session for each mode and corner.
5. Wide wires. Sign-off's extraction prices a wire of a non-default width at
   the minimum width's resistance (the tap wire of the north area: 3,174 ohm at
   sign-off, 813 ohm in the layout tool's extraction at 0.16 um), while the layout
   tool prices it as drawn. Wide trunk wires therefore shorten the tree in the
   flow and not at sign-off, where they only add capacitance. The trunk and taps
   now run at the layers' own width with double spacing (the doubled width of
   before is not in the M6 and M7 width tables either).

Trials
------

Flow figures are the flow's own, on its extraction; sign-off figures are from
``signoff run --only slack,electrical`` on the same layout. Latencies are at the
top's flops at SS.

.. list-table::
   :header-rows: 1
   :widths: 20 32 24 24

   * - Run
     - Change
     - Flow (setup SS / hold FF, latency)
     - Sign-off (setup SS / hold FF, electrical)
   * - ``top_area_roots``
     - as committed at 2f2082d
     - -12.8 / +1.2 ps, 583 to 671 ps
     - -108.5 / -63.5 ps (-124.6 at SS), 48 slews
   * - ``top_net_names``
     - nets named ``NAME_net``
     - -18.5 / +2.5 ps, 575 to 660 ps
     - 0.0 / -21.6 ps, 48 slews
   * - ``top_wide_trunk``
     - trunk and taps 0.16 um wide, SLVT delay buffers, scan enable repair,
       estimates from the extraction rules at global routing
     - -18.1 / +5.5 ps, 484 to 588 ps
     - -15.6 / -35.8 ps, pass; 472 to 634 ps read on sign-off's parasitics
       (162 ps of spread)
   * - ``top_wide_lvt``
     - as ``top_wide_trunk`` with LVT delay buffers
     - -18.1 / +5.0 ps, 519 to 622 ps
     - -17.5 / -46.0 ps (883 endpoints), pass
   * - ``top_min_width``
     - trunk and taps at the layers' own width, double spacing, LVT delay
       buffers
     - -33.7 / +6.0 ps, 576 to 676 ps
     - -3.6 / -4.2 ps
   * - ``top_budget_reference``
     - the SDC read again once parasitics change
     - -13.3 / +6.7 ps (one corner a session), 575 to 672 ps
     - -7.8 / -0.9 ps, pass
   * - ``top_leaf_balance``
     - every leaf buffer of an area tree delayed to the latest register
     - -36.1 ps at SS, 617 to 694 ps (spread 77 ps, from 97)
     - not run; left out for the setup it cost
   * - ``top_port_hold_12``
     - input hold padding at 12 ps (was 25), routed hold aim 10 ps
     - -8.1 / +7.7 ps
     - -4.4 / +0.2 ps, pass
   * - ``top_gate_skew``
     - one delay buffer at the clock pin of the 16 clock gates whose enable an
       input port reaches
     - +7.0 / +5.5 ps, 574 to 675 ps
     - -3.5 / -2.1 ps, pass
   * - ``top_signoff_margins``
     - routed repair aims at 10 ps of setup and 12 ps of hold plus the reference
       register's distance from each corner's mean; the partition rebuilt with
       the same fixes
     - +3.2 / +11.0 ps (one corner a session), 567 to 685 ps
     - see below

The same settings as ``top_port_hold_12`` on the partition's rebuilt views gave
-60.4 ps at SS in the flow: the paths from ``m_axi_wready`` into the AXI4 write
clock gates' enables vary by tens of picoseconds from one layout to the next,
because the gates stand a tree level (up to 200 ps at SS) ahead of the registers'
mean arrival from which the 355 ps input budget counts. The delay buffer at those
gates' clock pins (``top_gate_skew``) takes 18 ps of that back; the rest stays a
property of the plan (the AXI4 master's registers stand in the northeast corner,
about 980 um of wire from the clock pin, and the port budget leaves 336 ps).
