module spe_host_port #(
  parameter int EVENT_LAG = 5
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          host_request,
  input  logic          host_commit,
  input  logic [15:2]   host_address,
  input  logic [255:0]  staging,
  output logic          host_acknowledge,
  output logic          core_alive,
  output logic [31:0]   host_read_data,

  output logic          gen_read_request,
  output logic          table_read_request,
  output logic          commit_write_request,
  output logic [9:0]    host_entry,
  output logic [1:0]    host_column,
  output logic [255:0]  host_write_data,
  input  logic          gen_read_go,
  input  logic          table_read_go,
  input  logic          commit_write_go,
  output logic [1:0]    host_row,
  output logic [2:0]    host_word,
  input  logic [31:0]   host_word_data,

  output logic [3:0]    counter_index,
  input  logic [31:0]   counter_value
);

  typedef enum logic [2:0] {
    IDLE,
    GEN_READ,
    GEN_CAPTURE,
    WRITE,
    READ,
    READ_CAPTURE,
    COUNT_WAIT
  } state_t;

  localparam int WAIT_BITS = $clog2(EVENT_LAG);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // the fabric side holds the address and staging data stable while its request is high
  logic request_sync;

  spe_sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (reset_n_q),
    .d     (host_request),
    .q     (request_sync)
  );

  state_t               state_q;
  logic                 acknowledge_q;
  logic                 alive_q;
  logic [WAIT_BITS-1:0] wait_q;
  logic                 request_new;

  assign request_new = (state_q == IDLE) & request_sync & ~acknowledge_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      state_q <= IDLE;
      acknowledge_q <= 1'b0;
      alive_q <= 1'b0;
      wait_q <= '0;
    end else begin
      alive_q <= 1'b1;
      case (state_q)
        IDLE: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
          end else if (!acknowledge_q) begin
            if (host_commit) begin
              state_q <= GEN_READ;
            end else if (host_address[15]) begin
              wait_q <= WAIT_BITS'(EVENT_LAG - 1);
              state_q <= COUNT_WAIT;
            end else begin
              state_q <= READ;
            end
          end
        end
        GEN_READ: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end else if (gen_read_go) begin
            state_q <= GEN_CAPTURE;
          end
        end
        GEN_CAPTURE: begin
          state_q <= WRITE;
        end
        // a write whose request was withdrawn by a fabric reset is dropped whole
        WRITE: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end else if (commit_write_go) begin
            acknowledge_q <= 1'b1;
            state_q <= IDLE;
          end
        end
        READ: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end else if (table_read_go) begin
            state_q <= READ_CAPTURE;
          end
        end
        READ_CAPTURE: begin
          acknowledge_q <= 1'b1;
          state_q <= IDLE;
        end
        // an event reaches the counter value read here EVENT_LAG edges after its source register, so the
        // read waits for every event up to the edge at which the request crossed
        COUNT_WAIT: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end else if (wait_q == '0) begin
            acknowledge_q <= 1'b1;
            state_q <= IDLE;
          end else begin
            wait_q <= wait_q - 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // core-side copy of the request's address, so no fabric register reaches the table or the counters
  logic [9:0] entry_q;
  logic [2:0] word_q;
  logic [3:0] counter_index_q;

  always_ff @(posedge clk) begin
    if (request_new) begin
      entry_q <= host_address[14:5];
      word_q <= host_commit ? 3'd1 : host_address[4:2];
      counter_index_q <= host_address[5:2];
    end
  end

  // read data and the generation of a commit
  // The capture strobes are decoded a cycle ahead and the word selects copied a cycle after the request,
  // so the registers at the banks' word select take nothing from the state register, which stands with
  // the AHB side. The selects are used two cycles after the request at the earliest. The old generation
  // is captured as read and incremented on its way to the write data, which has the whole WRITE cycle.
  logic        capture_word_q;
  logic        capture_generation_q;
  logic        capture_count_q;
  logic [1:0]  select_row_q;
  logic [2:0]  select_word_q;
  logic [7:0]  generation_q;
  logic [31:0] read_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      capture_word_q <= 1'b0;
      capture_generation_q <= 1'b0;
      capture_count_q <= 1'b0;
    end else begin
      capture_word_q <= (state_q == READ) & request_sync & table_read_go;
      capture_generation_q <= (state_q == GEN_READ) & request_sync & gen_read_go;
      capture_count_q <= (state_q == COUNT_WAIT) & request_sync & (wait_q == WAIT_BITS'(1));
    end
    select_row_q <= entry_q[9:8];
    select_word_q <= word_q;
  end

  always_ff @(posedge clk) begin
    if (capture_generation_q) begin
      generation_q <= host_word_data[31:24];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_count_q) begin
      read_data_q <= counter_value;
    end else if (capture_word_q) begin
      read_data_q <= host_word_data;
    end
  end

  assign host_acknowledge = acknowledge_q;
  assign core_alive = alive_q;
  assign host_read_data = read_data_q;

  assign gen_read_request = (state_q == GEN_READ) & request_sync;
  assign table_read_request = (state_q == READ) & request_sync;
  assign commit_write_request = (state_q == WRITE) & request_sync;
  assign host_entry = entry_q;
  assign host_column = word_q[2:1];
  assign host_row = select_row_q;
  assign host_word = select_word_q;
  assign host_write_data = {staging[255:64], generation_q + 8'd1, staging[55:0]};
  assign counter_index = counter_index_q;

`ifndef SYNTHESIS
  // checks
  // a random start state can hold reset_n_q high before the first reset, so the checks start once it has
  // been low for 8 edges, by which the partitions behind it are reset too
  logic reset_seen = 1'b0;
  logic [3:0] reset_low_q = '0;
  always_ff @(posedge clk) begin
    if (reset_n_q !== 1'b0) begin
      reset_low_q <= '0;
    end else if (reset_low_q != 4'd8) begin
      reset_low_q <= reset_low_q + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // the count strobe is decoded from a wait of one, so a counter read must wait at least one cycle
  initial begin
    assert (EVENT_LAG >= 2)
      else $error("EVENT_LAG below 2");
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n_q === 1'b1) begin
      assert (capture_word_q == (state_q == READ_CAPTURE)
              && capture_generation_q == (state_q == GEN_CAPTURE)
              && capture_count_q == (state_q == COUNT_WAIT && wait_q == '0))
        else $error("capture strobe differs from the state");
      assert (!(capture_word_q || capture_generation_q) || (select_row_q == entry_q[9:8] && select_word_q == word_q))
        else $error("word select copy differs from the request");
    end
  end
`endif

endmodule
