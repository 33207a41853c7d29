`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int EXTRA_BITS = 128
);

  localparam realtime HALF_PERIOD = 5.0ns;
  localparam realtime RING_PHASE = 3.0ns;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // only the scan ports and clocks are driven, because shift ignores the rest
`ifdef SCAN_TOP_LEVEL
  palani_bp dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  view_engine dut (
    .clk_core(clk_core),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // clocks
  // clk_ring is offset from clk_core, so that each domain is driven and sampled on its own edges
  always #(HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(RING_PHASE);
    forever #(HALF_PERIOD) clk_ring = ~clk_ring;
  end

  // chain table
  int length [CHAINS];
  bit inverted [CHAINS];
  bit ring [CHAINS];
  int pattern_bits;
  int cycles;
  int seed = 1;

  // shift results
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [CHAINS][];

  function automatic bit next_lfsr(ref bit [31:0] state);
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[0];
  endfunction

  task automatic read_table();
    string path;
    int file;
    int longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain table %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      int chain_length;
      int chain_inverted;
      int chain_ring;
      if ($fscanf(file, "%d %d %d %d", index, chain_length, chain_inverted, chain_ring) != 4 || index != chain) begin
        $fatal(1, "chain table %s has no line for chain %0d", path, chain);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      ring[chain] = chain_ring[0];
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);
    pattern_bits = longest + EXTRA_BITS;
    cycles = longest + pattern_bits;
  endtask

  task automatic make_patterns();
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h1234_5678 ^ (32'(seed) << 8) ^ 32'(chain + 1);
      pattern[chain] = new[cycles + 1];
      for (int index = 0; index <= cycles; index++) begin
        pattern[chain][index] = next_lfsr(state);
      end
    end
  endtask

  // After the falling edge that follows rising edge n, scan_out holds pattern bit n - length,
  // inverted where the chain inverts an odd number of times. The next bit is then applied.
  task automatic shift(input bit domain);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if (domain) begin
        @(negedge clk_ring);
      end else begin
        @(negedge clk_core);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ring[chain] == domain) begin
          int index = cycle - length[chain];
          if (length[chain] > 0 && index >= 0 && index < pattern_bits) begin
            checked[chain]++;
            if (scan_out[chain] !== (pattern[chain][index] ^ inverted[chain])) begin
              mismatches[chain]++;
              if (first_mismatch[chain] < 0) begin
                first_mismatch[chain] = cycle;
              end
            end
          end
          scan_in[chain] = pattern[chain][cycle];
        end
      end
    end
  endtask

  initial begin
    int failed = 0;
    read_table();
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_mismatch[chain] = -1;
      scan_in[chain] = pattern[chain][0];
    end
    $display("shifting %0d bits through %0d chains, %0d cycles", pattern_bits, CHAINS, cycles);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // per-chain results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d: not checked (no length)", chain);
        failed++;
      end else if (mismatches[chain] != 0 || checked[chain] != pattern_bits) begin
        $display("chain %0d: FAIL %0d of %0d bits wrong, first at cycle %0d", chain, mismatches[chain],
                 checked[chain], first_mismatch[chain]);
        failed++;
      end else begin
        $display("chain %0d: pass %0d bits", chain, checked[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chains failed", failed);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog: shift did not finish");
  end

endmodule
