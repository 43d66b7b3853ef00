Top: AXI4 output queue fenced beside its output registers
=========================================================

After the AXI4 master was split into ten output groups behind their own clock
gates (run top_axi_groups), the placed top fell to WNS -615.5 ps. Every worst
path ran from a group's read-select register to its data register, through the
12-line queue's read multiplexer::

  u_axi_master.w_slice[1].read_select_q[5] -> u_axi_master.w_slice[1].data_q[54]   -615.55
  u_core_reset_sync.chain[2] -> core_reset_middle_q                                -579.81

Only the output registers were fenced in the east region. The queue's 7,000
flops had no fence and settled at the east end of the north strip, about 200 um
from the registers that its multiplexer feeds. The whole AXI4 master is now
fenced in the east region, which grows to 150 um above the south strip.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cells
   * - top_axi_groups
     - -615.5
     - -149.6
     - 68,917
   * - top_axi_fence
     - -117.2
     - -4.0
     - 69,049

The worst paths left are the scan outputs of the partitions in functional mode
(-117 to -58 ps, chains that carry nothing while scan_en is low but are still
timed), the repeater register to P3's bus (-76.5 ps), the template banks'
read data to the host port's generation register (-58.6 ps), the last merge
stage into the output queue (-47.5 ps) and the reset synchronizer to the near
partitions' reset register (-41.7 ps). The partition views have ideal clocks,
and the SRAM views are typical only, so the figures are estimates. Clock tree,
hold at the fast corner and routing were not run.

Scan port budget
----------------

Sign-off's constraint check takes no output or input delay of 0 on a port, so
the scan ports in func got a token 10 ps (run top_scan_budget). Repair then
placed the top at WNS -156.0 ps and TNS -4.2 ns. The scan outputs of the
partitions still lead (-156 to -131 ps), followed by functional paths::

  u_dispatch.credit_returned_q -> u_dispatch.launch_q                 -97.85
  u_axi_master.aw_load_toggle_q -> written_relay_q                    -70.11
  u_dispatch.repeat_data_q -> u_scatter_3/bus_data                    -68.01
  template bank rd_out -> u_host_port.generation_q                    -51.12
  alignment_relay_q -> u_status_counters.partition_event_q            -45.25
