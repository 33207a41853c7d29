module voxel_accum
  import bp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // voxels leaving the hub, and their passes
  input  logic               hub_valid,
  output logic               contribution_expected,
  input  logic               pass_start,
  input  logic               pass_buffer,
  input  logic               pass_first,
  input  logic               pass_last,
  input  logic [3:0]         pass_out_shift,

  // the four contributions of a voxel, added
  input  logic signed [33:0] sum,

  output logic               release_valid,
  output logic               release_buffer,

  input  logic               clear_status,
  output logic               saturated,

  // output words
  output logic               fifo_valid,
  output logic               fifo_last,
  output logic [127:0]       fifo_data,
  input  logic               fifo_pop
);

  // a voxel's sum leaves contrib_sum ENGINE_LATENCY + 5 cycles after it
  // leaves the hub, and its accumulator word is read three cycles before
  // that, so the walk runs on the hub valid delayed by ENGINE_LATENCY + 2
  localparam int LOOKAHEAD = ENGINE_LATENCY + 2;
  localparam int FIFO_POINTER_WIDTH = $clog2(OUT_FIFO_DEPTH);

  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic [8:0] word;
    logic       first;
    logic       last;
    logic [3:0] out_shift;
    logic       pass_end;
    logic       buffer;
  } voxel_tag_t;

  logic [LOOKAHEAD-1:0] in_flight;

  // passes
  logic       buffer_first [2];
  logic       buffer_last [2];
  logic [3:0] buffer_out_shift [2];
  logic       walk_buffer;
  logic [10:0] walk_voxel;
  voxel_tag_t walk;
  voxel_tag_t stage_1;
  voxel_tag_t stage_2;
  voxel_tag_t stage_3;
  logic       walk_read;
  logic       read_1;
  logic       read_2;

  // memories
  logic [1:0]   sram_enable;
  logic [1:0]   sram_write;
  logic [7:0]   sram_address [2];
  logic [127:0] read_data [2];
  logic         write_request;

  // accumulation
  logic [127:0]       old_word;
  logic [127:0]       new_word;
  logic signed [31:0] old_lane;
  logic signed [34:0] total;
  logic               overflow;
  logic [31:0]        result;

  // output FIFO
  logic                          push;
  logic                          push_last;
  logic [3:0]                    push_shift;
  logic [128:0]                  push_entry;
  logic [OUT_FIFO_DEPTH-1:0][128:0] storage;
  logic [FIFO_POINTER_WIDTH-1:0] write_pointer;
  logic [FIFO_POINTER_WIDTH-1:0] read_pointer;
  logic [FIFO_POINTER_WIDTH:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[LOOKAHEAD-2:0], hub_valid};
    end
  end

  // pass descriptors, one a buffer
  always_ff @(posedge clk) begin
    if (pass_start) begin
      buffer_first[pass_buffer] <= pass_first;
      buffer_last[pass_buffer] <= pass_last;
      buffer_out_shift[pass_buffer] <= pass_out_shift;
    end
  end

  // walk of the tile, in step with the contributions at the partition pins
  assign contribution_expected = in_flight[LOOKAHEAD-1];
  assign walk.valid = in_flight[LOOKAHEAD-1];
  assign walk.lane = walk_voxel[1:0];
  assign walk.word = walk_voxel[10:2];
  assign walk.first = buffer_first[walk_buffer];
  assign walk.last = buffer_last[walk_buffer];
  assign walk.out_shift = buffer_out_shift[walk_buffer];
  assign walk.pass_end = &walk_voxel;
  assign walk.buffer = walk_buffer;
  assign walk_read = walk.valid & (walk.lane == 2'd0) & ~walk.first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_voxel <= 11'd0;
      walk_buffer <= 1'b0;
    end else if (walk.valid) begin
      walk_voxel <= walk_voxel + 11'd1;
      if (walk.pass_end) begin
        walk_buffer <= ~walk_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      stage_1 <= walk;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
      read_1 <= walk_read;
      read_2 <= read_1;
    end
  end

  // words alternate between the two memories, so at 3 cycles a voxel the
  // read of word w + 1 and the write of word w never meet in one memory
  assign write_request = stage_3.valid & (stage_3.lane == 2'd3) & ~stage_3.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 2'b00;
      sram_write <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        sram_enable[b] <= (walk_read & (walk.word[0] == 1'(b)))
                        | (write_request & (stage_3.word[0] == 1'(b)));
        sram_write[b] <= write_request & (stage_3.word[0] == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_request && stage_3.word[0] == 1'(b)) begin
        sram_address[b] <= stage_3.word[8:1];
      end else begin
        sram_address[b] <= walk.word[8:1];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x128 u_accumulators (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (sram_enable[b]),
      .write     (sram_write[b]),
      .address   (sram_address[b]),
      .write_data(new_word),
      .read_data (read_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read_2) begin
      old_word <= read_data[stage_2.word[0]];
    end
  end

  // accumulate one lane
  assign old_lane = old_word[32*stage_3.lane +: 32];
  assign total = stage_3.first ? 35'(sum) : 35'(old_lane) + 35'(sum);
  assign overflow = (total > 35'sd2147483647) | (total < -35'sd2147483648);

  always_comb begin
    result = total[31:0];
    if (overflow) begin
      result = total[34] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  end

  // one enable a lane, so that the netlist holds no variable part-select
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (stage_3.valid && stage_3.lane == 2'(l)) begin
        new_word[32*l +: 32] <= result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (clear_status) begin
      saturated <= 1'b0;
    end else if (stage_3.valid && overflow) begin
      saturated <= 1'b1;
    end
  end

  assign release_valid = stage_3.valid & stage_3.pass_end;
  assign release_buffer = stage_3.buffer;

  // output FIFO, written the cycle after a word of a last pass is complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= stage_3.valid & (stage_3.lane == 2'd3) & stage_3.last;
    end
  end

  always_ff @(posedge clk) begin
    push_last <= stage_3.word == 9'(TILE_WORDS - 1);
    push_shift <= stage_3.out_shift;
  end

  always_comb begin
    push_entry[128] = push_last;
    for (int l = 0; l < 4; l++) begin
      push_entry[32*l +: 32] = signed'(new_word[32*l +: 32]) >>> push_shift;
    end
  end

  for (genvar i = 0; i < OUT_FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [128:0] entry;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (push & (write_pointer == FIFO_POINTER_WIDTH'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign storage[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (FIFO_POINTER_WIDTH + 1)'(push) - (FIFO_POINTER_WIDTH + 1)'(fifo_pop);
    end
  end

  assign fifo_valid = count != '0;
  assign fifo_last = storage[read_pointer][128];
  assign fifo_data = storage[read_pointer][127:0];

endmodule
