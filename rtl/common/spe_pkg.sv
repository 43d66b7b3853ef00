package spe_pkg;

  // beats and lines
  localparam int BEAT_BITS = 512;
  localparam int BEAT_BYTES = 64;
  localparam int ADDR_BITS = 48;
  localparam int LINE_ADDR_BITS = 42;

  // partitions
  localparam int PARTITIONS = 4;
  localparam int LANES_DEFAULT = 8;
  localparam int FIFO_DEPTH = 16;
  localparam int CONTEXTS = 256;
  localparam int OPEN_LINES = 16;
  localparam int SLOTS = 128;
  localparam int LINE_LATENCY = 3;

  // template table
  localparam int TEMPLATES = 1024;
  localparam int TEMPLATE_BITS = 256;

  // packet kinds
  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_MIDDLE = 2'd1;
  localparam logic [1:0] KIND_LAST = 2'd2;
  localparam logic [1:0] KIND_ONLY = 2'd3;

  // header fields of a link header beat
  localparam int HDR_PUT_LSB = 0;
  localparam int HDR_TEMPLATE_LSB = 10;
  localparam int HDR_KIND_LSB = 20;
  localparam int HDR_BEATS_LSB = 22;
  localparam int HDR_OFFSET_LSB = 32;

  // template fields, also the first 256 bits of a descriptor beat
  localparam int TPL_BASE_LSB = 0;
  localparam int TPL_ELEM8_BIT = 48;
  localparam int TPL_DEPTH_LSB = 49;
  localparam int TPL_GEN_LSB = 56;
  localparam int TPL_COUNT_LSB = 64;
  localparam int TPL_STRIDE_LSB = 128;

  // descriptor fields above the template
  localparam int DSC_PUT_LSB = 256;
  localparam int DSC_KIND_LSB = 266;
  localparam int DSC_BEATS_LSB = 268;

endpackage
