module spe_ahb_slave (
  input  logic          hclk,
  input  logic          rst_n,
  input  logic          staging_rst_n,
  input  logic          scan_en,

  input  logic          ahb_hsel,
  input  logic [31:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  output logic          host_request,
  output logic          host_commit,
  output logic [15:2]   host_address,
  output logic [255:0]  staging,
  input  logic          host_acknowledge,
  input  logic          core_alive,
  input  logic [31:0]   host_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4501;

  typedef enum logic [1:0] {
    IDLE,
    ERROR_FIRST,
    COMMIT_DATA,
    CORE_WAIT
  } state_t;

  // crossings from the core side
  logic acknowledge_sync;
  logic alive_sync;

  spe_sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (host_acknowledge),
    .q     (acknowledge_sync)
  );

  spe_sync_2ff u_alive_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_alive),
    .q     (alive_sync)
  );

  // address phase decode
  logic        transfer;
  logic [15:0] address;
  logic [3:0]  register_index;
  logic        in_window;
  logic        is_id;
  logic        is_status;
  logic        is_counter;
  logic        is_commit;
  logic        needs_core;
  logic        bad;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address = ahb_haddr[15:0];
  assign register_index = address[5:2];
  assign in_window = ~address[15];
  assign is_id = address == 16'h8000;
  assign is_status = address == 16'h8004;
  assign is_counter = (address[15:6] == 10'h200) & (register_index >= 4'd4) & (register_index <= 4'd13);
  assign is_commit = in_window & (address[4:2] == 3'd7);
  assign needs_core = ahb_hwrite ? is_commit : (in_window | is_counter);
  assign bad = (ahb_hsize != 3'b010)
             | (address[1:0] != 2'd0)
             | (ahb_hwrite & ~in_window)
             | (~ahb_hwrite & ~in_window & ~is_id & ~is_status & ~is_counter)
             | (needs_core & ~alive_sync);

  // response registers and handshake
  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        request_q;
  logic        commit_q;
  logic [15:2] address_q;
  logic        word_write_q;
  logic [2:0]  word_q;
  logic        commit_capture;

  assign commit_capture = state_q == COMMIT_DATA;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      request_q <= 1'b0;
      commit_q <= 1'b0;
      address_q <= '0;
      word_write_q <= 1'b0;
      word_q <= 3'd0;
    end else begin
      word_write_q <= 1'b0;
      case (state_q)
        IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (transfer) begin
            if (bad) begin
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
              state_q <= ERROR_FIRST;
            end else if (ahb_hwrite && !is_commit) begin
              word_write_q <= 1'b1;
              word_q <= address[4:2];
            end else if (needs_core) begin
              hreadyout_q <= 1'b0;
              commit_q <= ahb_hwrite;
              address_q <= address[15:2];
              request_q <= ~ahb_hwrite & ~acknowledge_sync;
              state_q <= ahb_hwrite ? COMMIT_DATA : CORE_WAIT;
            end
          end
        end
        ERROR_FIRST: begin
          hreadyout_q <= 1'b1;
          state_q <= IDLE;
        end
        COMMIT_DATA: begin
          request_q <= ~acknowledge_sync;
          state_q <= CORE_WAIT;
        end
        CORE_WAIT: begin
          if (request_q && acknowledge_sync) begin
            request_q <= 1'b0;
            hreadyout_q <= 1'b1;
            state_q <= IDLE;
          end else if (!alive_sync) begin
            request_q <= 1'b0;
            hresp_q <= 1'b1;
            state_q <= ERROR_FIRST;
          end else if (!request_q && !acknowledge_sync) begin
            request_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (state_q == IDLE && transfer && is_id) begin
      hrdata_q <= ID_VALUE;
    end else if (state_q == IDLE && transfer && is_status) begin
      hrdata_q <= {31'd0, alive_sync};
    end else if (state_q == CORE_WAIT && request_q && acknowledge_sync && !commit_q) begin
      hrdata_q <= host_read_data;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // staging register, one gate per word
  logic [7:0]       staging_load;
  logic [7:0]       staging_clk;
  logic [7:0][31:0] staging_q;

  for (genvar word = 0; word < 8; word++) begin : g_word
    if (word == 7) begin : g_last
      assign staging_load[word] = commit_capture | ~staging_rst_n;
    end else begin : g_other
      assign staging_load[word] = (word_write_q & (word_q == 3'(word))) | ~staging_rst_n;
    end

    spe_clock_gate u_gate (
      .clk       (hclk),
      .enable    (staging_load[word]),
      .scan_en   (scan_en),
      .gated_clk (staging_clk[word])
    );

    logic [31:0] word_data_q;

    always_ff @(posedge staging_clk[word]) begin
      if (!staging_rst_n) begin
        word_data_q <= 32'd0;
      end else begin
        word_data_q <= ahb_hwdata;
      end
    end

    assign staging_q[word] = word_data_q;
  end

  assign staging = staging_q;
  assign host_request = request_q;
  assign host_commit = commit_q;
  assign host_address = address_q;

endmodule
