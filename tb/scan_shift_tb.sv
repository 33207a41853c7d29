`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 4
);

  localparam realtime HALF_PERIOD = 5.0ns;
  localparam realtime RING_PHASE = 3.0ns;
  localparam int FLUSH_MARGIN = 64;
  localparam int GAP_BITS = 32;
  localparam int RANDOM_BITS = 256;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs stay unknown, because a shifting flop must ignore its D input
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
  always #(HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(RING_PHASE);
    forever #(HALF_PERIOD) clk_ring = ~clk_ring;
  end

  // chain table
  int length [CHAINS];
  bit inverted [CHAINS];
  bit ring [CHAINS];
  int longest = 0;
  int flush_bits;
  int stream_bits;
  int cycles;
  int seed = 1;

  bit stream [CHAINS][];
  logic observed [CHAINS][];

  task automatic read_table();
    string path;
    int file;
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
      if ($fscanf(file, "%d %d %d %d", index, chain_length, chain_inverted, chain_ring) != 4
          || index != chain) begin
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
  endtask

  // The stream of every chain is a flush of zeros, one walking bit, a gap of zeros, an
  // alternating run as long as the longest chain and a random tail.
  task automatic make_streams();
    void'($value$plusargs("seed=%d", seed));
    flush_bits = longest + FLUSH_MARGIN;
    stream_bits = flush_bits + GAP_BITS + longest + 2 + RANDOM_BITS;
    cycles = stream_bits + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h1234_5678 ^ (32'(seed) << 8) ^ 32'(chain + 1);
      int alternating_start = flush_bits + GAP_BITS;
      int random_start = alternating_start + longest + 2;
      stream[chain] = new[stream_bits];
      observed[chain] = new[cycles + 1];
      for (int index = 0; index < stream_bits; index++) begin
        if (index == flush_bits) begin
          stream[chain][index] = 1'b1;
        end else if (index >= random_start) begin
          state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
          stream[chain][index] = state[0];
        end else if (index >= alternating_start) begin
          stream[chain][index] = (index - alternating_start) % 2 == 0;
        end else begin
          stream[chain][index] = 1'b0;
        end
      end
    end
  endtask

  // Each rising edge n shifts in the bit applied after edge n - 1. scan_out is sampled on the
  // falling edge that follows, and then the next bit is applied.
  task automatic shift(input bit domain);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if (domain) begin
        @(negedge clk_ring);
      end else begin
        @(negedge clk_core);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ring[chain] == domain) begin
          observed[chain][cycle] = scan_out[chain];
          scan_in[chain] = cycle < stream_bits ? stream[chain][cycle] : 1'b0;
        end
      end
    end
  endtask

  // The walking bit leaves the chain at the first change after the flushed value.
  function automatic string judge(int chain);
    logic flushed = observed[chain][flush_bits];
    int seen_length = -1;
    int wrong = 0;
    int first_wrong = -1;
    if ($isunknown(flushed)) begin
      return $sformatf("FAIL scan_out unknown after a flush of %0d cycles (traced length %0d)",
                       flush_bits, length[chain]);
    end
    for (int cycle = flush_bits + 1; cycle <= cycles; cycle++) begin
      if (observed[chain][cycle] !== flushed) begin
        seen_length = cycle - flush_bits;
        break;
      end
    end
    if (seen_length < 0) begin
      return $sformatf("FAIL walking bit never reached scan_out (traced length %0d)", length[chain]);
    end
    if (seen_length != length[chain]) begin
      return $sformatf("FAIL observed length %0d, traced length %0d", seen_length, length[chain]);
    end
    if (flushed != inverted[chain]) begin
      return $sformatf("FAIL observed %s, traced %s", flushed ? "inverting" : "not inverting",
                       inverted[chain] ? "inverting" : "not inverting");
    end
    for (int index = 0; index < stream_bits; index++) begin
      if (observed[chain][index + length[chain]] !== (stream[chain][index] ^ inverted[chain])) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = index;
        end
      end
    end
    if (wrong != 0) begin
      return $sformatf("FAIL %0d of %0d bits wrong, first at stream bit %0d", wrong, stream_bits,
                       first_wrong);
    end
    return $sformatf("pass length %0d, %s, %0d bits", seen_length,
                     flushed ? "inverting" : "not inverting", stream_bits);
  endfunction

  initial begin
    automatic int failed = 0;
    read_table();
    make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end
    $display("shifting %0d bits through %0d chains in %0d cycles", stream_bits, CHAINS, cycles);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string result = judge(chain);
      $display("chain %0d: %s", chain, result);
      if (result.substr(0, 3) != "pass") begin
        failed++;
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
