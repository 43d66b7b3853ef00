package spe_model_pkg;

  import spe_pkg::*;

  typedef logic [BEAT_BITS-1:0] beat_t;
  typedef logic [TEMPLATE_BITS-1:0] template_t;
  typedef logic [LINE_ADDR_BITS-1:0] line_addr_t;

  typedef enum int {
    PUTS_DONE,
    ERR_PROTO,
    ERR_GEN,
    ERR_ALIGN,
    ERR_OVERRUN,
    ERR_EMPTY,
    ERR_LENGTH,
    ERR_BRESP,
    LINES,
    PACKETS,
    COUNTER_COUNT
  } counter_e;

  // counter register offsets, in counter_e order
  localparam logic [15:0] COUNTER_ADDRESS [COUNTER_COUNT] = '{
    16'h8010, 16'h8014, 16'h8018, 16'h801C, 16'h8020,
    16'h8024, 16'h8028, 16'h802C, 16'h8030, 16'h8034
  };

  localparam string COUNTER_NAME [COUNTER_COUNT] = '{
    "PUTS_DONE", "ERR_PROTO", "ERR_GEN", "ERR_ALIGN", "ERR_OVERRUN",
    "ERR_EMPTY", "ERR_LENGTH", "ERR_BRESP", "LINES", "PACKETS"
  };

  typedef struct {
    line_addr_t  line;
    logic [63:0] strb;
    beat_t       data;
  } line_write_t;

  // template fields
  function automatic logic [47:0] template_base(template_t t);
    return t[TPL_BASE_LSB +: 48];
  endfunction

  function automatic int template_element_bytes(template_t t);
    return t[TPL_ELEM8_BIT] ? 8 : 4;
  endfunction

  function automatic int template_depth(template_t t);
    return int'(t[TPL_DEPTH_LSB +: 2]) + 1;
  endfunction

  function automatic int unsigned template_iterations(template_t t, int loop);
    if (loop >= template_depth(t)) begin
      return 1;
    end
    return int'(t[TPL_COUNT_LSB + 16*loop +: 16]) + 1;
  endfunction

  function automatic longint template_stride(template_t t, int loop);
    logic signed [31:0] stride;
    stride = t[TPL_STRIDE_LSB + 32*loop +: 32];
    return longint'(stride);
  endfunction

  function automatic template_t make_template(logic [47:0] base, int element_bytes, int depth,
                                              int unsigned iterations [4], int strides [4]);
    template_t t;
    t = '0;
    t[TPL_BASE_LSB +: 48] = base;
    t[TPL_ELEM8_BIT] = (element_bytes == 8);
    t[TPL_DEPTH_LSB +: 2] = 2'(depth - 1);
    for (int k = 0; k < 4; k++) begin
      t[TPL_COUNT_LSB + 16*k +: 16] = 16'(iterations[k] - 1);
      t[TPL_STRIDE_LSB + 32*k +: 32] = strides[k];
    end
    return t;
  endfunction

  function automatic beat_t make_header(logic [9:0] put, logic [9:0] template_index, logic [1:0] kind,
                                        int beats, logic [47:0] offset);
    beat_t h;
    h = '0;
    h[HDR_PUT_LSB +: 10] = put;
    h[HDR_TEMPLATE_LSB +: 10] = template_index;
    h[HDR_KIND_LSB +: 2] = kind;
    h[HDR_BEATS_LSB +: 7] = 7'(beats);
    h[HDR_OFFSET_LSB +: 48] = offset;
    return h;
  endfunction

  // values written to each byte of one line by one partition, in element order
  class line_history;
    byte unsigned values [64][$];
    int           matched [64];
  endclass

  // expected line writes of one packet
  class packet_lines;
    line_write_t writes [$];
    bit          exact;
    bit          ordered;
    int          sequence_number;
  endclass

  // open line of the sequential walk
  typedef struct {
    line_addr_t  line;
    logic [63:0] strb;
    beat_t       data;
    int          age;
  } open_line_t;

  // the model takes events in link order and places elements one at a time
  //
  // these comparisons are exact in every case. The counters, the bytes that each partition
  // may write, the final value of every byte that one partition alone writes, and the order
  // of one partition's writes to one byte, which must be a subsequence of its elements'
  // values that ends with the last.
  //
  // The list of line writes of a packet (address, strobes, data) depends on how lanes group
  // elements into cycles, so it is compared only where the walk gives the hardware's list.
  // That holds unless a line is touched again after it closed in the same packet (full or
  // evicted), because the hardware merges such a touch when it falls in the closing cycle.
  // The order of the list is compared when the walk closes lines in allocation order, since
  // lines that close in one cycle leave oldest-allocated first.
  class spe_model;

    template_t   table_entry [TEMPLATES];
    bit          table_known [TEMPLATES];
    int unsigned commits [TEMPLATES];
    bit          generation_known [TEMPLATES];
    int unsigned generation_base [TEMPLATES];

    bit          context_active [PARTITIONS][CONTEXTS];
    int unsigned context_generation [PARTITIONS][CONTEXTS];
    int unsigned context_index [PARTITIONS][CONTEXTS][4];
    bit          context_done [PARTITIONS][CONTEXTS];

    longint unsigned counter [COUNTER_COUNT];

    line_history history [logic [43:0]];
    packet_lines expected [PARTITIONS][$];
    bit          sequence_on [PARTITIONS];
    int          packets_seen;
    bit          lines_exact;

    string       errors [$];

    function new();
      for (int i = 0; i < TEMPLATES; i++) begin
        table_known[i] = 0;
        commits[i] = 0;
        generation_known[i] = 0;
      end
      core_reset();
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    // clock-free events

    function void core_reset();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          context_active[p][c] = 0;
        end
      end
      foreach (counter[i]) begin
        counter[i] = 0;
      end
      lines_exact = 1;
      clear_lines();
    endfunction

    function void clear_lines();
      history.delete();
      for (int p = 0; p < PARTITIONS; p++) begin
        expected[p].delete();
        sequence_on[p] = 1;
      end
    endfunction

    function void commit(int index, template_t value);
      commits[index] = commits[index] + 1;
      table_entry[index] = value;
      table_entry[index][TPL_GEN_LSB +: 8] = '0;
      table_known[index] = 1;
    endfunction

    // The generation before the first commit is unknown, so until the bench reads one back a
    // generation stands for its own entry alone and never equals another entry's.
    function void learn_generation(int index, int unsigned value);
      generation_known[index] = 1;
      generation_base[index] = (value + 256 - commits[index] % 256) % 256;
    endfunction

    function int unsigned generation(int index);
      if (generation_known[index]) begin
        return (generation_base[index] + commits[index]) % 256;
      end
      return 256 * (index + 1) + commits[index] % 256;
    endfunction

    function void bresp_error();
      counter[ERR_BRESP]++;
    endfunction

    // a header carrying link_last comes with an empty payload
    function void packet(beat_t header, beat_t payload [$]);
      logic [9:0]  put;
      logic [9:0]  index;
      logic [1:0]  kind;
      int          partition;
      int          context_id;
      template_t   t;
      logic [47:0] base;
      int          element_bytes;
      int unsigned generation;
      bit          aligned;

      counter[PACKETS]++;
      packets_seen++;
      if (payload.size() == 0) begin
        counter[ERR_EMPTY]++;
        return;
      end
      if (int'(header[HDR_BEATS_LSB +: 7]) != payload.size()) begin
        counter[ERR_LENGTH]++;
      end

      put = header[HDR_PUT_LSB +: 10];
      index = header[HDR_TEMPLATE_LSB +: 10];
      kind = header[HDR_KIND_LSB +: 2];
      partition = int'(put[1:0]);
      context_id = int'(put[9:2]);
      if (!table_known[index]) begin
        error($sformatf("model: packet of put %0d uses template %0d, which was never committed", put, index));
        return;
      end
      t = table_entry[index];
      base = template_base(t) + header[HDR_OFFSET_LSB +: 48];
      element_bytes = template_element_bytes(t);
      generation = this.generation(int'(index));

      // alignment comes first, and a misaligned last or only packet ends the put
      aligned = (base % element_bytes) == 0;
      for (int k = 0; k < template_depth(t); k++) begin
        if (template_stride(t, k) % element_bytes != 0) begin
          aligned = 0;
        end
      end
      if (!aligned) begin
        counter[ERR_ALIGN]++;
        if (kind == KIND_LAST || kind == KIND_ONLY) begin
          context_active[partition][context_id] = 0;
        end
        return;
      end

      // context protocol
      case (kind)
        KIND_FIRST, KIND_ONLY: begin
          if (context_active[partition][context_id]) begin
            counter[ERR_PROTO]++;
          end
          context_active[partition][context_id] = 1;
          context_generation[partition][context_id] = generation;
          context_done[partition][context_id] = 0;
          for (int k = 0; k < 4; k++) begin
            context_index[partition][context_id][k] = 0;
          end
        end
        default: begin
          if (!context_active[partition][context_id]) begin
            counter[ERR_PROTO]++;
            return;
          end
          if (context_generation[partition][context_id] != generation) begin
            if ((context_generation[partition][context_id] >= 256 || generation >= 256)
                && context_generation[partition][context_id] / 256 != generation / 256) begin
              error($sformatf("model: put %0d compares generations of two entries that were never read back", put));
            end
            counter[ERR_GEN]++;
            if (kind == KIND_LAST) begin
              context_active[partition][context_id] = 0;
            end
            return;
          end
        end
      endcase

      place(partition, context_id, t, base, payload);

      if (kind == KIND_LAST || kind == KIND_ONLY) begin
        counter[PUTS_DONE]++;
        context_active[partition][context_id] = 0;
      end
    endfunction

    // element placement and the sequential line model
    function void place(int partition, int context_id, template_t t, logic [47:0] base, beat_t payload [$]);
      int           element_bytes;
      int           per_beat;
      int unsigned  index [4];
      bit           done;
      open_line_t   open [$];
      bit           closed [line_addr_t];
      int           close_ages [$];
      int           next_age;
      packet_lines  lines;

      element_bytes = template_element_bytes(t);
      per_beat = BEAT_BYTES / element_bytes;
      for (int k = 0; k < 4; k++) begin
        index[k] = context_index[partition][context_id][k];
      end
      done = context_done[partition][context_id];
      lines = new();
      lines.exact = 1;
      lines.ordered = 1;
      lines.sequence_number = packets_seen;
      next_age = 0;

      foreach (payload[b]) begin
        if (done) begin
          counter[ERR_OVERRUN]++;
          continue;
        end
        for (int j = 0; j < per_beat && !done; j++) begin
          logic [47:0] address;
          line_addr_t  line;
          int          slot;
          longint      sum;

          sum = longint'(base);
          for (int k = 0; k < 4; k++) begin
            if (k < template_depth(t)) begin
              sum = sum + longint'(index[k]) * template_stride(t, k);
            end
          end
          address = sum[47:0];
          line = address[47:6];

          // find or open the line
          slot = -1;
          foreach (open[s]) begin
            if (open[s].line == line) begin
              slot = s;
            end
          end
          if (slot < 0) begin
            if (closed.exists(line)) begin
              lines.exact = 0;
            end
            if (open.size() == OPEN_LINES) begin
              close_line(open[0], lines, close_ages);
              closed[open[0].line] = 1;
              void'(open.pop_front());
            end
            open.push_back('{line: line, strb: '0, data: '0, age: next_age});
            next_age++;
            slot = open.size() - 1;
          end

          // later element wins on a byte
          for (int e = 0; e < element_bytes; e++) begin
            int          offset;
            byte unsigned value;
            offset = int'(address[5:0]) + e;
            value = payload[b][(j*element_bytes + e)*8 +: 8];
            open[slot].strb[offset] = 1'b1;
            open[slot].data[offset*8 +: 8] = value;
            record_byte(partition, line, offset, value);
          end

          if (&open[slot].strb) begin
            close_line(open[slot], lines, close_ages);
            closed[line] = 1;
            open.delete(slot);
          end

          done = advance(t, index);
        end
      end

      // packet end closes the rest, oldest first
      while (open.size() > 0) begin
        close_line(open[0], lines, close_ages);
        void'(open.pop_front());
      end

      for (int i = 1; i < close_ages.size(); i++) begin
        if (close_ages[i] < close_ages[i-1]) begin
          lines.ordered = 0;
        end
      end
      if (!lines.exact) begin
        lines_exact = 0;
      end
      if (lines.writes.size() > 0) begin
        expected[partition].push_back(lines);
      end

      for (int k = 0; k < 4; k++) begin
        context_index[partition][context_id][k] = index[k];
      end
      context_done[partition][context_id] = done;
    endfunction

    function void close_line(open_line_t entry, packet_lines lines, ref int close_ages [$]);
      lines.writes.push_back('{line: entry.line, strb: entry.strb, data: entry.data});
      close_ages.push_back(entry.age);
      counter[LINES]++;
    endfunction

    // i0 innermost; returns 1 past the last element of the nest
    function bit advance(template_t t, ref int unsigned index [4]);
      for (int k = 0; k < 4; k++) begin
        index[k]++;
        if (index[k] < template_iterations(t, k)) begin
          return 0;
        end
        index[k] = 0;
      end
      return 1;
    endfunction

    function void record_byte(int partition, line_addr_t line, int offset, byte unsigned value);
      logic [43:0] key;
      key = {2'(partition), line};
      if (!history.exists(key)) begin
        history[key] = new();
      end
      history[key].values[offset].push_back(value);
    endfunction

    // comparisons

    // byte histories always, expected line list while it is exact
    function void check_write(int partition, line_addr_t line, logic [63:0] strb, beat_t data);
      logic [43:0] key;
      key = {2'(partition), line};

      for (int i = 0; i < 64; i++) begin
        if (!strb[i] && data[i*8 +: 8] != 8'h00) begin
          error($sformatf("P%0d line 0x%011h: byte %0d has strobe 0 and data 0x%02h", partition, line, i, data[i*8 +: 8]));
          break;
        end
      end

      if (!history.exists(key)) begin
        error($sformatf("P%0d wrote line 0x%011h, which none of its puts touch", partition, line));
        return;
      end
      for (int i = 0; i < 64; i++) begin
        if (strb[i]) begin
          int k;
          k = history[key].matched[i];
          while (k < history[key].values[i].size() && history[key].values[i][k] != data[i*8 +: 8]) begin
            k++;
          end
          if (k >= history[key].values[i].size()) begin
            if (history[key].values[i].size() == 0) begin
              error($sformatf("P%0d line 0x%011h: strobe on byte %0d, which none of its puts write", partition, line, i));
            end else begin
              error($sformatf("P%0d line 0x%011h: byte %0d = 0x%02h is not the next value written there", partition, line, i, data[i*8 +: 8]));
            end
            return;
          end
          history[key].matched[i] = k + 1;
        end
      end

      if (!sequence_on[partition]) begin
        return;
      end
      if (expected[partition].size() == 0) begin
        error($sformatf("P%0d wrote line 0x%011h beyond the expected list", partition, line));
        sequence_on[partition] = 0;
        return;
      end
      if (!expected[partition][0].exact) begin
        $display("note: P%0d line list not exact from packet %0d, checking bytes only", partition, expected[partition][0].sequence_number);
        sequence_on[partition] = 0;
        return;
      end
      begin
        packet_lines group;
        int          found;
        group = expected[partition][0];
        found = -1;
        for (int i = 0; i < group.writes.size(); i++) begin
          if (group.writes[i].line == line && group.writes[i].strb == strb && group.writes[i].data == data) begin
            found = i;
            break;
          end
          if (group.ordered) begin
            break;
          end
        end
        if (found < 0) begin
          error($sformatf("P%0d wrote line 0x%011h strb %016h, expected line 0x%011h strb %016h (packet %0d)",
                          partition, line, strb, group.writes[0].line, group.writes[0].strb, group.sequence_number));
          sequence_on[partition] = 0;
          return;
        end
        group.writes.delete(found);
        if (group.writes.size() == 0) begin
          void'(expected[partition].pop_front());
        end
      end
    endfunction

    // a byte that several partitions write may hold the last value of any of them
    function void check_image(ref byte unsigned memory [longint unsigned]);
      logic [43:0] key;
      byte unsigned last_values [longint unsigned][$];

      for (int p = 0; p < PARTITIONS; p++) begin
        if (sequence_on[p] && expected[p].size() > 0) begin
          error($sformatf("P%0d: %0d expected line writes never seen, first line 0x%011h", p,
                          count_expected(p), expected[p][0].writes[0].line));
        end
      end

      if (history.first(key)) begin
        do begin
          for (int i = 0; i < 64; i++) begin
            int n;
            n = history[key].values[i].size();
            if (n > 0) begin
              longint unsigned address;
              address = {key[41:0], 6'(i)};
              last_values[address].push_back(history[key].values[i][n-1]);
              if (history[key].matched[i] == 0 || history[key].values[i][history[key].matched[i]-1] != history[key].values[i][n-1]) begin
                error($sformatf("P%0d byte 0x%012h: last value 0x%02h never written", key[43:42], address, history[key].values[i][n-1]));
                return;
              end
            end
          end
        end while (history.next(key));
      end

      foreach (last_values[address]) begin
        bit           ok;
        byte unsigned candidates [$];
        ok = 0;
        candidates = last_values[address];
        if (memory.exists(address)) begin
          foreach (candidates[v]) begin
            if (memory[address] == candidates[v]) begin
              ok = 1;
            end
          end
        end
        if (!ok) begin
          if (memory.exists(address)) begin
            error($sformatf("memory byte 0x%012h = 0x%02h, expected 0x%02h", address, memory[address], last_values[address][0]));
          end else begin
            error($sformatf("memory byte 0x%012h never written, expected 0x%02h", address, last_values[address][0]));
          end
          return;
        end
      end
    endfunction

    function int count_expected(int partition);
      int n;
      n = 0;
      foreach (expected[partition][g]) begin
        n += expected[partition][g].writes.size();
      end
      return n;
    endfunction

  endclass

endpackage
