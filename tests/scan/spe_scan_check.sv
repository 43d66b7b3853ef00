`timescale 1ps/1ps

module spe_scan_check #(
  parameter int FIRST = 0,
  parameter int CHAINS = 8
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  // pattern: a walking one among zeros, alternating bits, then pseudo-random bits, all per chain
  localparam int ONE_BASE = 24;
  localparam int ALTERNATING_START = 96;
  localparam int RANDOM_START = 160;
  localparam int PATTERN = 416;
  localparam int SAMPLE_DELAY = 1000;

  int traced_length [CHAINS];
  int traced_parity [CHAINS];
  int longest;
  int level_flops;
  logic random_bits [CHAINS][PATTERN];

  int first_known [CHAINS];
  int one_seen [CHAINS];
  int measured_parity [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int early_known [CHAINS];

  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN) begin
      return 1'b0;
    end
    if (index < ALTERNATING_START) begin
      return index == ONE_BASE + FIRST + chain;
    end
    if (index < RANDOM_START) begin
      return 1'((index + FIRST + chain) % 2);
    end
    return random_bits[chain][index];
  endfunction

  task automatic read_table();
    string path;
    int file;
    int count;
    int chain;
    int length;
    int parity;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", path);
    end
    if ($fscanf(file, "%d %d %d", count, level_flops, longest) != 3) begin
      $fatal(1, "scan: bad header in %s", path);
    end
    for (int line = 0; line < count; line++) begin
      if ($fscanf(file, "%d %d %d", chain, length, parity) != 3) begin
        $fatal(1, "scan: %s ends at line %0d", path, line + 2);
      end
      if (chain >= FIRST && chain < FIRST + CHAINS) begin
        traced_length[chain - FIRST] = length;
        traced_parity[chain - FIRST] = parity;
      end
    end
    $fclose(file);
  endtask

  // 16-bit Galois LFSR, seeded by the chain number
  task automatic fill_random();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ 16'((FIRST + chain + 1) * 16'h9e37);
      for (int index = 0; index < PATTERN; index++) begin
        state = state[0] ? (state >> 1) ^ 16'hb400 : state >> 1;
        random_bits[chain][index] = state[0];
      end
    end
  endtask

  initial begin
    int edges;
    int length;
    int parity;
    logic expected;
    logic value;

    done = 1'b0;
    failures = 0;
    read_table();
    fill_random();
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      one_seen[chain] = -1;
      measured_parity[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      early_known[chain] = -1;
    end

    // after shift edge e the output shows input bit e - length, inverted for odd parity; the flops start
    // unknown, so the first known output also gives the length
    edges = longest + PATTERN + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge clock);
      #(SAMPLE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = scan_out[chain];
        if (!$isunknown(value) && first_known[chain] < 0) begin
          first_known[chain] = edge_count;
          measured_parity[chain] = int'(value);
        end
        if (first_known[chain] >= 0 && one_seen[chain] < 0 && !$isunknown(value)
            && (int'(value) ^ measured_parity[chain]) == 1) begin
          one_seen[chain] = edge_count;
        end

        length = traced_length[chain] >= 0 ? traced_length[chain] : first_known[chain];
        parity = traced_length[chain] >= 0 ? traced_parity[chain] : measured_parity[chain];
        if (length < 0 || edge_count < length) begin
          if (!$isunknown(value) && early_known[chain] < 0) begin
            early_known[chain] = edge_count;
          end
        end else if (edge_count < length + PATTERN + 16) begin
          expected = pattern_bit(chain, edge_count - length) ^ 1'(parity);
          if (value !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edge_count;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      int one_length;
      string verdict;

      index = FIRST + chain;
      one_length = one_seen[chain] < 0 ? -1 : one_seen[chain] - (ONE_BASE + index);
      verdict = "";
      if (traced_length[chain] < 0) begin
        verdict = {verdict, ", broken in the netlist"};
      end else if (first_known[chain] != traced_length[chain]) begin
        verdict = {verdict, ", length differs from the netlist"};
      end else if (measured_parity[chain] != traced_parity[chain]) begin
        verdict = {verdict, ", inversion differs from the netlist"};
      end
      if (one_length != first_known[chain]) begin
        verdict = {verdict, ", walking one out of place"};
      end
      if (early_known[chain] >= 0) begin
        verdict = {verdict, ", output known before the chain was filled"};
      end
      if (mismatches[chain] > 0) begin
        verdict = {verdict, ", pattern corrupted"};
      end
      if (verdict != "") begin
        failures++;
      end
      $display("scan chain %0d: %0d flops (netlist %s), walking one after %0d edges, %s inversion (netlist %s), %0d of %0d bits wrong%s: %s",
               index, first_known[chain], traced_length[chain] < 0 ? "broken" : $sformatf("%0d", traced_length[chain]), one_length,
               measured_parity[chain] == 1 ? "odd" : measured_parity[chain] == 0 ? "even" : "no",
               traced_parity[chain] == 1 ? "odd" : "even", mismatches[chain], PATTERN + 16,
               first_mismatch[chain] >= 0 ? $sformatf(", first at edge %0d", first_mismatch[chain]) : "",
               verdict == "" ? "pass" : {"FAIL", verdict});
    end
    done = 1'b1;
  end

endmodule
