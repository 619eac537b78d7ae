`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 40ns;
  localparam int MARKER_AT = 8;
  localparam logic [7:0] MARKER = 8'b1110_1000;
  localparam int INDEX_AT = MARKER_AT + 8;

  function automatic int longest_chain();
    int length;
    length = 0;
    foreach (CHAIN_LENGTH[k]) length = (CHAIN_LENGTH[k] > length) ? CHAIN_LENGTH[k] : length;
    return length;
  endfunction

  localparam int SHIFTS = longest_chain() + 96;

  logic          clk_vid = 1'b0;
  logic          clk_osc = 1'b0;
  logic          clk_ring = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_vid_n = 1'b1;
  logic          rst_core_n = 1'b1;
  logic          rst_ring_n = 1'b1;
  logic          rate_sel = 1'b1;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [151:0]  bus_in = '0;
  wire  [151:0]  bus_out;
  logic [39:0]   host_data = '0;
  logic          host_valid = 1'b0;
  logic          host_sof = 1'b0;
  wire           host_ready;
  logic [39:0]   rb_data = '0;
  logic          rb_valid = 1'b0;
  logic          rb_sof = 1'b0;
  wire           rb_ready;
  wire           clk_core_rb;
  wire  [119:0]  px_data;
  wire           px_valid;
  wire           px_sof;
  wire           px_sol;
  wire  [17:0]   px_rate;
  logic          px_ready = 1'b1;
  wire           clk_core_px;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_sop = 1'b0;
  wire  [7:0]    ring_out_data;
  wire           ring_out_valid;
  wire           ring_out_sop;

  kilrush_prc dut (.*);

  // 0011 repeated, with a marker and the chain's own index near the start,
  // so that a wrong length or two exchanged chains cannot match
  function automatic logic pattern(int chain, int position);
    if (position >= MARKER_AT && position < MARKER_AT + 8)
      return MARKER[7 - (position - MARKER_AT)];
    if (position >= INDEX_AT && position < INDEX_AT + 6)
      return chain[5 - (position - INDEX_AT)];
    return position % 4 >= 2;
  endfunction

  logic seen [CHAINS][SHIFTS + 1];

  // first length that explains every known output bit, for the report
  function automatic int apparent_length(int chain);
    for (int length = 1; length < SHIFTS - INDEX_AT - 6; length++) begin
      bit fits;
      fits = 1'b1;
      for (int edge_count = length; edge_count <= SHIFTS && fits; edge_count++)
        if (seen[chain][edge_count] !== pattern(chain, edge_count - length)) fits = 1'b0;
      if (fits) return length;
    end
    return -1;
  endfunction

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  initial begin
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int failed_chains;
    string verdict;
    int length;

    failed_chains = 0;
    foreach (mismatches[k]) begin
      mismatches[k] = 0;
      unknowns[k] = 0;
    end

    // inputs change early in the low phase, outputs are read late in the
    // high phase, where chains that end on falling-edge flops have also
    // moved by exactly one bit a cycle
    #(PERIOD / 8);
    for (int edge_count = 0; edge_count <= SHIFTS; edge_count++) begin
      if (edge_count > 0) begin
        #(PERIOD * 3 / 4);
        for (int k = 0; k < CHAINS; k++) begin
          seen[k][edge_count] = scan_out[k];
          if (edge_count >= CHAIN_LENGTH[k]) begin
            if ($isunknown(scan_out[k]))
              unknowns[k]++;
            else if (scan_out[k] !== pattern(k, edge_count - CHAIN_LENGTH[k]))
              mismatches[k]++;
          end
        end
        #(PERIOD / 4);
      end
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern(k, edge_count);
    end

    for (int k = 0; k < CHAINS; k++) begin
      verdict = "ok";
      if (mismatches[k] != 0 || unknowns[k] != 0) begin
        length = apparent_length(k);
        failed_chains++;
        verdict = (length > 0) ? $sformatf("FAIL, output fits a length of %0d", length)
                               : "FAIL, output fits no length";
      end
      $display("chain %2d %8s %4d flops %4d bits compared %4d wrong %4d unknown  %s",
               k, CHAIN_CLOCK[k], CHAIN_LENGTH[k], SHIFTS - CHAIN_LENGTH[k] + 1,
               mismatches[k], unknowns[k], verdict);
    end

    if (failed_chains != 0)
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
