// Scan shift driver and checker for every chain of a netlist
module scan_shift_checker #(
  parameter int CHAINS = 2
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 20.0;
  localparam int MARGIN = 64;
  localparam int ALTERNATING_BITS = 32;
  localparam int WALKING_BITS = 32;
  localparam int ERROR_PRINT_LIMIT = 20;

  int length[CHAINS];
  int longest = 0;
  int pattern_bits;
  int compared[CHAINS];
  int mismatches[CHAINS];
  int error_count = 0;
  logic pattern[CHAINS][$];

  // Pattern of chain c: alternating bits, a walking one, a walking zero, then a 32-bit LFSR seeded
  // by c, so that chains that are swapped or joined also differ
  function automatic void build_pattern(int chain);
    logic [31:0] state;
    state = 32'h1 + 32'h9E37_79B9 * chain;
    for (int index = 0; index < pattern_bits; index++) begin
      logic bit_value;
      if (index < ALTERNATING_BITS) begin
        bit_value = (index + chain) % 2;
      end else if (index < ALTERNATING_BITS + WALKING_BITS) begin
        bit_value = index == ALTERNATING_BITS + 1 + chain % 16;
      end else if (index < ALTERNATING_BITS + 2 * WALKING_BITS) begin
        bit_value = index != ALTERNATING_BITS + WALKING_BITS + 1 + chain % 16;
      end else begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        bit_value = state[0];
      end
      pattern[chain].push_back(bit_value);
    end
  endfunction

  function automatic logic pattern_bit(int chain, int index);
    if (index < pattern_bits) begin
      return pattern[chain][index];
    end
    return 1'b0;
  endfunction

  initial begin
    int chain_count;
    int edges;
    scan_clk = 1'b0;
    scan_in = '0;

    // Chain lengths from the flow's chain lists
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $fatal(1, "scan_shift: +chains=%0d missing or not %0d", chain_count, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: +chain_length_%0d missing", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_bits = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_pattern(chain);
      scan_in[chain] = pattern_bit(chain, 0);
    end

    // Shift. After rising edge j, scan_out of a chain of L flops holds the bit that entered at
    // edge j-L+1, which is pattern bit j-L; it is sampled half a period later.
    edges = longest + pattern_bits;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_index - length[chain];
        if (index >= 0 && index < pattern_bits) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, index)) begin
            mismatches[chain]++;
            error_count++;
            if (error_count <= ERROR_PRINT_LIMIT) begin
              $error("chain %0d: scan_out is %b after edge %0d, pattern bit %0d is %b", chain, scan_out[chain], edge_index, index, pattern_bit(chain, index));
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_index);
      end
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain], mismatches[chain]);
      if (compared[chain] != pattern_bits) begin
        error_count++;
      end
    end
    if (error_count > 0) begin
      $display("SCAN SHIFT FAIL: %0d errors", error_count);
      $fatal(1, "scan_shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d edges", CHAINS, longest, edges);
    $finish;
  end

endmodule
