module spe_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out,

  input  logic         link_valid,
  output logic         link_ready,
  input  logic [511:0] link_data,
  input  logic         link_last,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [1:0]   m_axi_awid,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // a grant holds its line's place in the queue until the cycle after the line moves to the output register
  localparam int OUTPUT_QUEUE_LINES = 12;

  // link_ready enters reset on the second tap and leaves it on the last, one cycle either side of the ingress
  // No register takes the first tap, which can still be metastable.
  logic [3:0] core_reset_taps;
  logic       core_reset_n;
  logic       link_reset_n;

  spe_reset_sync #(
    .STAGES (4)
  ) u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_taps  (core_reset_taps)
  );

  assign core_reset_n = core_reset_taps[2];
  assign link_reset_n = core_reset_taps[1] & core_reset_taps[3];

  // registered copies of the core reset, so no reset net crosses the die and fans out in one cycle
  // The partitions follow the bus along the south strip. The north strip and the east region take a copy
  // from the middle of the die and register it again in their own unit, two cycles behind the ingress.
  // The host port and the counters register their own copy, one cycle behind.
  // core_reset_copy_q is the synchronizer's third stage once more, loaded from its second, at the foot
  // of the channel between P1 and P2, so the way to the middle of the north strip takes two cycles with
  // the same reset edges as one.
  logic partition_reset_near_q;
  logic partition_reset_far_q;
  logic core_reset_copy_q;
  logic core_reset_middle_q;

  always_ff @(posedge core_clk) begin
    partition_reset_near_q <= core_reset_n;
    partition_reset_far_q <= partition_reset_near_q;
    core_reset_copy_q <= core_reset_taps[1];
    core_reset_middle_q <= core_reset_copy_q;
  end

  // the staging register enters reset three cycles after the request to the core is withdrawn, so a commit in flight stays whole
  logic [4:0] fabric_reset_taps;
  logic       fabric_reset_n;
  logic       staging_reset_n;

  spe_reset_sync #(
    .STAGES (5)
  ) u_fabric_reset_sync (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .test_mode   (test_mode),
    .rst_n_taps  (fabric_reset_taps)
  );

  assign fabric_reset_n = fabric_reset_taps[1];
  assign staging_reset_n = fabric_reset_taps[1] | fabric_reset_taps[4];

  // partition signals
  logic [3:0]            bus_valid;
  logic                  bus_near_desc;
  logic                  bus_near_last;
  logic [511:0]          bus_near_data;
  logic                  bus_far_desc;
  logic                  bus_far_last;
  logic [511:0]          bus_far_data;
  logic [3:0]            credit_return;
  logic [3:0]            line_req;
  logic [3:0]            line_grant;
  logic [3:0]            line_valid;
  logic [3:0][41:0]      line_addr;
  logic [3:0][511:0]     line_data;
  logic [3:0][63:0]      line_strb;
  logic [3:0]            stat_put_done;
  logic [3:0]            stat_err_proto;
  logic [3:0]            stat_err_gen;
  logic [3:0]            stat_err_align;
  logic [3:0]            stat_err_overrun;

  // table port between the host side and dispatch
  logic         gen_read_request;
  logic         table_read_request;
  logic         commit_write_request;
  logic [9:0]   host_entry;
  logic [1:0]   host_column;
  logic [255:0] host_write_data;
  logic         gen_read_go;
  logic         table_read_go;
  logic         commit_write_go;
  logic [255:0] table_row_data;
  logic [1:0]   host_row;
  logic [2:0]   host_word;
  logic [31:0]  host_word_data;
  logic         packet_pulse;
  logic         empty_pulse;
  logic         length_pulse;

  spe_dispatch u_dispatch (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .link_rst_n           (link_reset_n),
    .scan_en              (scan_en),
    .link_valid           (link_valid),
    .link_ready           (link_ready),
    .link_data            (link_data),
    .link_last            (link_last),
    .bus_valid            (bus_valid),
    .bus_near_desc        (bus_near_desc),
    .bus_near_last        (bus_near_last),
    .bus_near_data        (bus_near_data),
    .bus_far_desc         (bus_far_desc),
    .bus_far_last         (bus_far_last),
    .bus_far_data         (bus_far_data),
    .credit_return        (credit_return),
    .gen_read_request     (gen_read_request),
    .table_read_request   (table_read_request),
    .commit_write_request (commit_write_request),
    .host_entry           (host_entry),
    .host_column          (host_column),
    .host_write_data      (host_write_data),
    .gen_read_go          (gen_read_go),
    .table_read_go        (table_read_go),
    .commit_write_go      (commit_write_go),
    .table_row_data       (table_row_data),
    .host_row             (host_row),
    .host_word            (host_word),
    .host_word_data       (host_word_data),
    .packet_pulse         (packet_pulse),
    .empty_pulse          (empty_pulse),
    .length_pulse         (length_pulse)
  );

  // scatter partitions, west to east
  spe_scatter u_scatter_0 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_near_q),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .bus_valid        (bus_valid[0]),
    .bus_desc         (bus_near_desc),
    .bus_last         (bus_near_last),
    .bus_data         (bus_near_data),
    .credit_return    (credit_return[0]),
    .line_req         (line_req[0]),
    .line_grant       (line_grant[0]),
    .line_valid       (line_valid[0]),
    .line_addr        (line_addr[0]),
    .line_data        (line_data[0]),
    .line_strb        (line_strb[0]),
    .stat_put_done    (stat_put_done[0]),
    .stat_err_proto   (stat_err_proto[0]),
    .stat_err_gen     (stat_err_gen[0]),
    .stat_err_align   (stat_err_align[0]),
    .stat_err_overrun (stat_err_overrun[0])
  );

  spe_scatter u_scatter_1 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_near_q),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .bus_valid        (bus_valid[1]),
    .bus_desc         (bus_near_desc),
    .bus_last         (bus_near_last),
    .bus_data         (bus_near_data),
    .credit_return    (credit_return[1]),
    .line_req         (line_req[1]),
    .line_grant       (line_grant[1]),
    .line_valid       (line_valid[1]),
    .line_addr        (line_addr[1]),
    .line_data        (line_data[1]),
    .line_strb        (line_strb[1]),
    .stat_put_done    (stat_put_done[1]),
    .stat_err_proto   (stat_err_proto[1]),
    .stat_err_gen     (stat_err_gen[1]),
    .stat_err_align   (stat_err_align[1]),
    .stat_err_overrun (stat_err_overrun[1])
  );

  spe_scatter u_scatter_2 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_far_q),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .bus_valid        (bus_valid[2]),
    .bus_desc         (bus_far_desc),
    .bus_last         (bus_far_last),
    .bus_data         (bus_far_data),
    .credit_return    (credit_return[2]),
    .line_req         (line_req[2]),
    .line_grant       (line_grant[2]),
    .line_valid       (line_valid[2]),
    .line_addr        (line_addr[2]),
    .line_data        (line_data[2]),
    .line_strb        (line_strb[2]),
    .stat_put_done    (stat_put_done[2]),
    .stat_err_proto   (stat_err_proto[2]),
    .stat_err_gen     (stat_err_gen[2]),
    .stat_err_align   (stat_err_align[2]),
    .stat_err_overrun (stat_err_overrun[2])
  );

  spe_scatter u_scatter_3 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_far_q),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .bus_valid        (bus_valid[3]),
    .bus_desc         (bus_far_desc),
    .bus_last         (bus_far_last),
    .bus_data         (bus_far_data),
    .credit_return    (credit_return[3]),
    .line_req         (line_req[3]),
    .line_grant       (line_grant[3]),
    .line_valid       (line_valid[3]),
    .line_addr        (line_addr[3]),
    .line_data        (line_data[3]),
    .line_strb        (line_strb[3]),
    .stat_put_done    (stat_put_done[3]),
    .stat_err_proto   (stat_err_proto[3]),
    .stat_err_gen     (stat_err_gen[3]),
    .stat_err_align   (stat_err_align[3]),
    .stat_err_overrun (stat_err_overrun[3])
  );

  // the top's own chains are stitched in layout
  assign scan_out[37:32] = 6'd0;

  // line collection and the AXI4 master
  logic         line_release;
  logic         line_written;
  logic         response_error;
  logic         chain_valid;
  logic [1:0]   chain_id;
  logic [41:0]  chain_addr;
  logic [511:0] chain_data;
  logic [63:0]  chain_strb;

  spe_line_collect #(
    .RESERVED_LINES (OUTPUT_QUEUE_LINES)
  ) u_line_collect (
    .clk          (core_clk),
    .rst_n        (core_reset_middle_q),
    .scan_en      (scan_en),
    .line_req     (line_req),
    .line_grant   (line_grant),
    .line_valid   (line_valid),
    .line_addr    (line_addr),
    .line_data    (line_data),
    .line_strb    (line_strb),
    .line_release (line_release),
    .chain_valid  (chain_valid),
    .chain_id     (chain_id),
    .chain_addr   (chain_addr),
    .chain_data   (chain_data),
    .chain_strb   (chain_strb)
  );

  spe_axi_master #(
    .QUEUE_LINES (OUTPUT_QUEUE_LINES)
  ) u_axi_master (
    .clk            (core_clk),
    .rst_n          (core_reset_middle_q),
    .aresetn        (core_rst_n),
    .scan_en        (scan_en),
    .chain_valid    (chain_valid),
    .chain_id       (chain_id),
    .chain_addr     (chain_addr),
    .chain_data     (chain_data),
    .chain_strb     (chain_strb),
    .line_release   (line_release),
    .line_written   (line_written),
    .response_error (response_error),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp)
  );

  // host access: fabric side, crossing, core side
  logic         host_request;
  logic         host_commit;
  logic [15:2]  host_address;
  logic [255:0] staging;
  logic         host_acknowledge;
  logic         core_alive;
  logic [31:0]  host_read_data;
  logic [3:0]   counter_index;
  logic [31:0]  counter_value;

  spe_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .rst_n            (fabric_reset_n),
    .staging_rst_n    (staging_reset_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .host_request     (host_request),
    .host_commit      (host_commit),
    .host_address     (host_address),
    .staging          (staging),
    .host_acknowledge (host_acknowledge),
    .core_alive       (core_alive),
    .host_read_data   (host_read_data)
  );

  spe_host_port u_host_port (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .host_request         (host_request),
    .host_commit          (host_commit),
    .host_address         (host_address),
    .staging              (staging),
    .host_acknowledge     (host_acknowledge),
    .core_alive           (core_alive),
    .host_read_data       (host_read_data),
    .gen_read_request     (gen_read_request),
    .table_read_request   (table_read_request),
    .commit_write_request (commit_write_request),
    .host_entry           (host_entry),
    .host_column          (host_column),
    .host_write_data      (host_write_data),
    .gen_read_go          (gen_read_go),
    .table_read_go        (table_read_go),
    .commit_write_go      (commit_write_go),
    .host_row             (host_row),
    .host_word            (host_word),
    .host_word_data       (host_word_data),
    .counter_index        (counter_index),
    .counter_value        (counter_value)
  );

  // event pulses from the partitions and the AXI4 master cross the die in one more register
  logic [3:0] put_done_relay_q;
  logic [3:0] protocol_relay_q;
  logic [3:0] generation_relay_q;
  logic [3:0] alignment_relay_q;
  logic [3:0] overrun_relay_q;
  logic       response_relay_q;
  logic       written_relay_q;

  always_ff @(posedge core_clk) begin
    put_done_relay_q <= stat_put_done;
    protocol_relay_q <= stat_err_proto;
    generation_relay_q <= stat_err_gen;
    alignment_relay_q <= stat_err_align;
    overrun_relay_q <= stat_err_overrun;
    response_relay_q <= response_error;
    written_relay_q <= line_written;
  end

  spe_status_counters u_status_counters (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .put_done         (put_done_relay_q),
    .error_protocol   (protocol_relay_q),
    .error_generation (generation_relay_q),
    .error_alignment  (alignment_relay_q),
    .error_overrun    (overrun_relay_q),
    .error_empty      (empty_pulse),
    .error_length     (length_pulse),
    .error_response   (response_relay_q),
    .line_written     (written_relay_q),
    .packet_taken     (packet_pulse),
    .index            (counter_index),
    .value            (counter_value)
  );

endmodule
