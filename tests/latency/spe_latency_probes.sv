module spe_latency_probes;

  logic        ingress_valid;
  logic        ingress_header;
  logic [255:0] template_register;
  logic        descriptor_header;
  logic [3:0]  descriptor_valid;
  logic [9:0]  bank_address;
  logic        input_valid [4];
  logic        input_descriptor [4];

  logic        template_enable [4][4];
  logic        template_write [4][4];
  logic [7:0]  template_address [4][4];

  logic        context_enable [4][4];
  logic        context_write [4][4];
  logic [7:0]  context_address [4][4];
  logic [63:0] context_write_data [4][4];
  logic [63:0] context_read_data [4][4];

  logic        buffer_read_enable [4][8];
  logic [6:0]  buffer_read_address [4][8];
  logic [63:0] buffer_read_data [4][8];
  logic        buffer_write_enable [4][8];
  logic [6:0]  buffer_write_address [4][8];
  logic [63:0] buffer_write_data [4][8];
  logic [63:0] buffer_write_mask [4][8];

  assign ingress_valid = spe_latency_tb.dut.u_dispatch.ingress_valid_q;
  assign ingress_header = spe_latency_tb.dut.u_dispatch.ingress_header_q;
  assign template_register = spe_latency_tb.dut.u_dispatch.template_q;
  assign descriptor_header = spe_latency_tb.dut.u_dispatch.desc_header_q;
  assign descriptor_valid = spe_latency_tb.dut.u_dispatch.desc_valid_q;
  assign bank_address = spe_latency_tb.dut.u_dispatch.bank_address_q;

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column
      assign template_enable[r][c] = spe_latency_tb.dut.u_dispatch.u_template_table.g_row[r].g_col[c].u_bank.u_macro.ce_in;
      assign template_write[r][c] = spe_latency_tb.dut.u_dispatch.u_template_table.g_row[r].g_col[c].u_bank.u_macro.we_in;
      assign template_address[r][c] = spe_latency_tb.dut.u_dispatch.u_template_table.g_row[r].g_col[c].u_bank.u_macro.addr_in;
    end
  end

  `define PARTITION_PROBES(P) \
    assign input_valid[P] = spe_latency_tb.dut.u_scatter_``P.in_valid_q; \
    assign input_descriptor[P] = spe_latency_tb.dut.u_scatter_``P.in_desc_q; \
    for (genvar c = 0; c < 4; c++) begin : g_context_``P \
      assign context_enable[P][c] = spe_latency_tb.dut.u_scatter_``P.u_context_store.g_bank[c].u_bank.u_macro.ce_in; \
      assign context_write[P][c] = spe_latency_tb.dut.u_scatter_``P.u_context_store.g_bank[c].u_bank.u_macro.we_in; \
      assign context_address[P][c] = spe_latency_tb.dut.u_scatter_``P.u_context_store.g_bank[c].u_bank.u_macro.addr_in; \
      assign context_write_data[P][c] = spe_latency_tb.dut.u_scatter_``P.u_context_store.g_bank[c].u_bank.u_macro.wd_in; \
      assign context_read_data[P][c] = spe_latency_tb.dut.u_scatter_``P.u_context_store.g_bank[c].u_bank.u_macro.rd_out; \
    end \
    for (genvar b = 0; b < 8; b++) begin : g_buffer_``P \
      assign buffer_read_enable[P][b] = spe_latency_tb.dut.u_scatter_``P.u_combine_buffer.g_bank[b].u_bank.u_macro.ren_in; \
      assign buffer_read_address[P][b] = spe_latency_tb.dut.u_scatter_``P.u_combine_buffer.g_bank[b].u_bank.u_macro.raddr_in; \
      assign buffer_read_data[P][b] = spe_latency_tb.dut.u_scatter_``P.u_combine_buffer.g_bank[b].u_bank.u_macro.rdata_out; \
      assign buffer_write_enable[P][b] = spe_latency_tb.dut.u_scatter_``P.u_combine_buffer.g_bank[b].u_bank.u_macro.wen_in; \
      assign buffer_write_address[P][b] = spe_latency_tb.dut.u_scatter_``P.u_combine_buffer.g_bank[b].u_bank.u_macro.waddr_in; \
      assign buffer_write_data[P][b] = spe_latency_tb.dut.u_scatter_``P.u_combine_buffer.g_bank[b].u_bank.u_macro.wdata_in; \
      assign buffer_write_mask[P][b] = spe_latency_tb.dut.u_scatter_``P.u_combine_buffer.g_bank[b].u_bank.u_macro.wmask_in; \
    end

  `PARTITION_PROBES(0)
  `PARTITION_PROBES(1)
  `PARTITION_PROBES(2)
  `PARTITION_PROBES(3)

endmodule
