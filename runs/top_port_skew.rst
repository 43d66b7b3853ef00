Top port skew: run top_port_skew
================================

The whole sign-off of run ``top_repairs`` failed on the port skew of the core
clock alone: 39 of the 1,148 port registers, all in the AXI4 write slices,
stood up to 36.9 ps after the mean arrival at SS, against the limit of
35.55 ps. Run ``top_port_skew`` lays the top out again from its tree stage on
the same placement and the same partition (run ``scatter_repairs``).

Cause
-----

The AXI4 port registers have a tree of their own, whose tap is aimed
``axi_port_lead`` after the other taps, because the AXI4 readies reach the
write slices' clock gates a tree level ahead of their registers. The tree
stage counts delay buffers in front of the tap until its latest register lands
within the balance tolerance of 10 ps of that aim, and with a lead of 30 ps the
tap took five buffers and landed 9.5 ps late:

.. code-block:: text

   cts round 1: clock_tap_axi latest register 552.0 ps, target 542.5 ps, +0 delay buffers of 15.6 ps

The slew repair after the tree then moved the write slices' leaves. Timed on
sign-off's parasitics of ``top_repairs``, the registers behind each write
slice's gate spread over 2 to 16 ps, and the latest gate's registers (slice 0)
stood about 23 ps after those of slice 2. No other port group came near the limit:
the link port registers stood within 26.8 ps of the mean.

Change
------

The lead is 20 ps (``flow/top/backend_settings.tcl``). The tap now takes four
delay buffers and lands 4.0 ps after its aim. The eco stage's second round of
clock splits had also copied the copy of the trunk's root buffer onto the core
clock's port net, whose driving cell in the constraints is a ``BUFx4``, and that
net read 64.9 ps of slew at SS in ``make clock-slew`` on the first layout with
the new lead. A port's net now takes two clock buffers at most
(``flow/top/clock_repair.tcl``):

.. code-block:: text

   clock split of clock_split_0_net skipped: its feed is a port's net with two loads, 55.3 ps at its loads

Result
------

.. list-table:: Port registers of the core clock against the mean arrival of its registers, in ps (latest / earliest)
   :header-rows: 1

   * - Group
     - ``top_repairs``, SS
     - ``top_port_skew``, SS
     - ``top_port_skew``, TT
     - ``top_port_skew``, FF
   * - AXI4 (626 registers)
     - +39.3 / +11.3
     - +21.7 / -6.3
     - +16.7 / -7.2
     - +14.6 / -7.4
   * - link (516 registers)
     - +26.8 / -3.5
     - +21.5 / +1.2
     - +17.1 / -1.0
     - +14.2 / -3.2

The figures come from the layout tool on the routed top, each corner in a
session of its own: for ``top_repairs`` on sign-off's SS parasitics (which read
2.4 ps above sign-off's own 36.9 ps), for ``top_port_skew`` on the final
stage's extraction. The whole sign-off of ``top_port_skew`` reads port skew of
26.3, 25.9 and 26.2 ps at SS, TT and FF, now set by an early register
(``u_line_collect.stage_data_q[129]``), and says SIGNOFF PASS
(``runs/signoff_runs.rst``).

.. list-table:: Flow and project checks
   :header-rows: 1

   * - Figure
     - ``top_repairs``
     - ``top_port_skew``
   * - Setup at SS, final stage
     - +15.5 ps
     - +11.0 ps (``m_axi_wready`` to the gate of write slice 6)
   * - Hold at FF, final stage
     - +12.0 ps
     - +12.0 ps
   * - Worst clock-tree pin, top ``core_clk`` (SS, TT, FF)
     - 51.1, 48.1, 48.5 ps
     - 55.4, 52.2, 51.7 ps (``clock_trunk_west_1/A``)
   * - Flat insertion at SS, latest register
     - 542.4 ps
     - 537.3 ps
   * - Flat skew (SS, TT, FF)
     - 81.6, 70.2, 66.4 ps
     - 73.0, 61.4, 62.2 ps
   * - Flat setup at SS, hold at FF
     - +1.0, +7.3 ps
     - +1.0, +7.3 ps
   * - From the southwest corner (``make clock-entry``, SS, TT, FF)
     - 725.3, 586.7, 515.4 ps
     - 718.0, 581.8, 512.0 ps
   * - Cells, routed
     - 81,576
     - 81,984

The lead costs the write slices' gate enables about 4.5 ps of setup at SS in
the flow, and they remain the top's worst paths. The top's worst clock-tree
pin is now the input of the west trunk's first buffer, which the copy of the
root buffer drives, 4.3 ps above ``top_repairs``'s worst and 4.6 ps under the
limit. ``make clock-entry`` had counted on one load at
the pin and now drives every load of the pin's net from its run.
