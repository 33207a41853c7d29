`timescale 1ns/1ps
module palani_bp_tb;

  import bp_pkg::*;
  import bp_model_pkg::*;
  import palani_bp_scene_pkg::*;
  import palani_bp_source_pkg::*;

  localparam real RING_HALF_PERIOD = 5.001;
  localparam real RING_PHASE = 3.217;
  localparam int MAX_MESSAGES = 25;

  // core cycles from the load of the CONFIG copy to the first voxel beat of a tile that waited for run
  localparam longint CONFIG_TO_FIRST_BEAT = 48;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic clk_ring;
  logic rst_ring_n;
  logic load_valid;
  logic load_ready;
  logic load_last;
  logic [127:0] load_data;
  logic vox_valid;
  logic vox_ready;
  logic vox_last;
  logic [127:0] vox_data;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  palani_bp dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_last     (load_last),
    .load_data     (load_data),
    .vox_valid     (vox_valid),
    .vox_ready     (vox_ready),
    .vox_last      (vox_last),
    .vox_data      (vox_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string test_name = "workload";
  int error_count = 0;
  bit framing_expected = 1'b0;
  real core_period = 0.9375;
  real watchdog_ns = 60000.0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_MESSAGES) begin
      $error("%0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note %0.1f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_PHASE);
    forever #(RING_HALF_PERIOD) clk_ring = ~clk_ring;
  end

  // timing noise has its own generator, so the stimulus does not depend on the design's timing
  longint unsigned timing_state = 64'h6a09_e667_f3bc_c909;

  function automatic int timing_uniform(int low, int high);
    timing_state ^= timing_state << 13;
    timing_state ^= timing_state >> 7;
    timing_state ^= timing_state << 17;
    return low + int'(timing_state % longint'(high - low + 1));
  endfunction

  // the synchronizer puts the logic in reset two edges after the port, so an output sampled at an edge
  // is judged by the reset port as it was sampled two edges before
  logic [1:0] core_reset_history = 2'b11;
  logic core_armed = 1'b0;
  logic [1:0] ring_reset_history = 2'b11;
  logic ring_armed = 1'b0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_reset_history <= {core_reset_history[0], rst_core_n === 1'b1};
    if (!core_reset_history[1]) begin
      core_armed <= 1'b1;
    end
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_history <= {ring_reset_history[0], rst_ring_n === 1'b1};
    if (!ring_reset_history[1]) begin
      ring_armed <= 1'b1;
    end
  end

  // configuration handshake, edge for edge as in the crossing, for the core cycles in which the copy of CONFIG
  // loads (it runs free, one round trip after another)
  bit config_request = 1'b0;
  bit [1:0] config_acknowledge_sync = '0;
  bit [1:0] config_request_sync = '0;
  bit config_acknowledge = 1'b0;
  longint config_load_cycles [$];

  always @(posedge clk_ring) begin
    config_acknowledge_sync <= {config_acknowledge_sync[0], config_acknowledge};
    if (!ring_reset_history[1]) begin
      config_request <= 1'b0;
    end else if (config_acknowledge_sync[1] == config_request) begin
      config_request <= ~config_request;
    end
  end

  always @(posedge clk_core) begin
    config_request_sync <= {config_request_sync[0], config_request};
    if (!core_reset_history[1]) begin
      config_acknowledge <= 1'b0;
    end else if (config_request_sync[1] != config_acknowledge) begin
      config_acknowledge <= ~config_acknowledge;
      config_load_cycles.push_back(core_cycle);
      if (config_load_cycles.size() > 8) begin
        void'(config_load_cycles.pop_front());
      end
    end
  end

  // port checks
  core_reset_quiet: assert property (@(posedge clk_core)
    !core_reset_history[1] |-> load_ready === 1'b0 && vox_valid === 1'b0)
    else fail($sformatf("load_ready %b vox_valid %b in a core reset (reset history %b)", $sampled(load_ready),
                        $sampled(vox_valid), $sampled(core_reset_history)));

  core_outputs_known: assert property (@(posedge clk_core)
    core_armed || !core_reset_history[1] |-> !$isunknown({load_ready, vox_valid, vox_last, scan_out}))
    else fail($sformatf("load_ready %b vox_valid %b vox_last %b scan_out %b", $sampled(load_ready),
                        $sampled(vox_valid), $sampled(vox_last), $sampled(scan_out)));

  voxel_beat_known: assert property (@(posedge clk_core)
    core_armed && vox_valid === 1'b1 |-> !$isunknown(vox_last) && !$isunknown(vox_data))
    else fail("unknown bits in a valid voxel beat");

  voxel_beat_held: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
    core_armed && vox_valid === 1'b1 && vox_ready === 1'b0 |=> vox_valid === 1'b1 && $stable(vox_data) && $stable(vox_last))
    else fail("voxel beat changed before it was accepted");

  ring_valid_known: assert property (@(posedge clk_ring)
    ring_armed || !ring_reset_history[1] |-> !$isunknown(ring_out_valid))
    else fail("ring_out_valid unknown");

  ring_byte_known: assert property (@(posedge clk_ring)
    ring_armed && ring_out_valid === 1'b1 |-> !$isunknown(ring_out_data))
    else fail("ring_out_data unknown while valid");

  // load stream source
  load_source source = new();
  load_beat_t load_front;
  int load_gap_percent = 0;
  bit load_pause = 1'b0;
  bit load_fire = 1'b0;

  longint load_accept_cycle = 0;

  always @(posedge clk_core) begin
    load_fire = (load_valid === 1'b1) && (load_ready === 1'b1);
    if (load_fire) begin
      load_accept_cycle = core_cycle;
    end
  end

  always @(negedge clk_core) begin
    if (load_fire) begin
      void'(source.load_queue.pop_front());
      load_fire = 1'b0;
      load_valid = 1'b0;
    end
    if (load_valid !== 1'b1) begin
      if (source.load_queue.size() > 0 && !load_pause && timing_uniform(0, 99) >= load_gap_percent) begin
        load_front = source.load_queue[0];
        load_valid = 1'b1;
        load_data = load_front.data;
        load_last = load_front.last;
      end else begin
        load_valid = 1'b0;
        load_last = 1'b0;
        load_data = {4{timing_state[31:0]}};
      end
    end
  end

  // voxel stream sink
  int ready_mode = 0;
  bit ready_hold = 1'b0;
  int ready_low_left = 0;
  int ready_high_left = 0;

  always @(negedge clk_core) begin
    if (ready_hold) begin
      vox_ready = 1'b0;
    end else if (ready_mode == 0) begin
      vox_ready = 1'b1;
    end else if (ready_low_left > 0) begin
      vox_ready = 1'b0;
      ready_low_left--;
    end else if (ready_high_left > 0) begin
      vox_ready = 1'b1;
      ready_high_left--;
    end else begin
      case (timing_uniform(0, 9))
        0, 1: begin
          ready_low_left = timing_uniform(150, 700);
          vox_ready = 1'b0;
        end
        2, 3, 4, 5: begin
          vox_ready = timing_uniform(0, 1) == 1;
        end
        6: begin
          ready_low_left = timing_uniform(1, 12);
          vox_ready = 1'b0;
        end
        default: begin
          ready_high_left = timing_uniform(1, 80);
          vox_ready = 1'b1;
        end
      endcase
    end
  end

  // voxel stream checks
  int tiles_received = 0;
  int cut_beats = -1;
  bit core_reset_acting = 1'b0;
  bit core_reset_acted = 1'b0;
  longint tile_done_cycle [$];
  longint tile_first_cycle [$];
  real tile_done_time [$];

  always @(posedge clk_core) begin
    if (core_armed && vox_valid === 1'b1 && vox_ready === 1'b1) begin
      if (source.beat_index == 0) begin
        tile_first_cycle.push_back(core_cycle);
      end
      if (source.check_beat(vox_data, vox_last)) begin
        tiles_received++;
        tile_done_cycle.push_back(core_cycle);
        tile_done_time.push_back($realtime);
      end
    end
    core_reset_acting = !core_reset_history[1];
    if (core_reset_acting && !core_reset_acted) begin
      cut_beats = source.drop_tiles();
      if (cut_beats != 0) begin
        note($sformatf("core reset cut a tile after %0d beats", cut_beats));
      end
    end
    core_reset_acted = core_reset_acting;
    while (source.problems.size() > 0) begin
      fail(source.problems.pop_front());
    end
  end

  // waits
  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ring_cycles(int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic wait_load_drained();
    while (source.load_queue.size() > 0 || load_valid === 1'b1) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_tiles(int count);
    while (tiles_received < count) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_all_tiles();
    while (source.expected_head != source.expected_tail) begin
      @(posedge clk_core);
    end
  endtask

  // holds back the final beat of what is queued and offers it in the given cycle (at once for 0)
  task automatic offer_final_beat(longint cycle, output longint accepted);
    load_beat_t final_beat;
    final_beat = source.load_queue.pop_back();
    wait_load_drained();
    #(core_period / 4.0);
    if (cycle > 0 && core_cycle >= cycle) begin
      fail($sformatf("loads ran until cycle %0d, past the final beat's cycle %0d", core_cycle, cycle));
    end
    while (core_cycle < cycle) begin
      @(posedge clk_core);
      #(core_period / 4.0);
    end
    source.load_queue.push_back(final_beat);
    wait_load_drained();
    accepted = load_accept_cycle;
    if (cycle > 0 && accepted != cycle) begin
      fail($sformatf("final beat meant for cycle %0d was taken in cycle %0d", cycle, accepted));
    end
  endtask

  // resets
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 1'b0;
  endtask

  // a paused source starts offering beats from the first cycle after the release
  task automatic core_reset_release();
    @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 1'b1;
    load_pause = 1'b0;
  endtask

  // the bench forgets what a core reset clears
  function automatic void forget_core_state();
    source.forget_core_state();
    tiles_received = 0;
    framing_expected = 1'b0;
  endfunction

  // register ring
  typedef struct packed {
    logic [127:0] bytes;
    logic [7:0] length;
    logic [63:0] start;
  } ring_frame_t;

  ring_frame_t ring_received [$];
  ring_frame_t ring_collect;
  bit ring_out_active = 1'b0;
  bit ring_in_active = 1'b0;
  longint ring_in_starts [$];
  int ring_frames_sent = 0;
  logic [31:0] ring_config_value = CONFIG_DEFAULT;
  logic [31:0] ring_scratch_value = '0;

  always @(posedge clk_ring) begin
    if (ring_in_valid === 1'b1 && !ring_in_active) begin
      ring_in_starts.push_back(ring_cycle);
    end
    ring_in_active = ring_in_valid === 1'b1;
    if (ring_armed && ring_out_valid === 1'b1) begin
      if (!ring_out_active) begin
        ring_collect = '0;
        ring_collect.start = ring_cycle;
      end
      if (ring_collect.length < 16) begin
        ring_collect.bytes[8 * ring_collect.length +: 8] = ring_out_data;
      end
      ring_collect.length++;
      ring_out_active = 1'b1;
    end else if (ring_out_active) begin
      ring_received.push_back(ring_collect);
      ring_out_active = 1'b0;
    end
  end

  function automatic logic [127:0] ring_request(int hop, bit write, bit done, int index, logic [31:0] data);
    logic [127:0] bytes;
    bytes = '0;
    bytes[7:0] = 8'(hop);
    bytes[15:8] = {write, done, 6'(index)};
    bytes[47:16] = data;
    return bytes;
  endfunction

  // what one node in front of the bench returns
  function automatic logic [127:0] ring_forwarded(logic [127:0] bytes, int length, bit decoding, logic [31:0] value);
    logic [127:0] result;
    result = bytes;
    result[7:0] = bytes[7:0] - 8'd1;
    if (decoding && length >= 2 && bytes[7:0] == 8'd0 && !bytes[14]) begin
      result[14] = 1'b1;
      if (!bytes[15]) begin
        for (int i = 2; i < 6 && i < length; i++) begin
          result[8 * i +: 8] = value[8 * (i - 2) +: 8];
        end
      end
    end
    return result;
  endfunction

  // one process owns ring_in, and tests queue their frames to it
  ring_frame_t ring_requests [$];
  ring_frame_t ring_responses [$];
  int ring_issued = 0;
  int ring_completed = 0;

  initial begin : ring_master
    ring_frame_t request;
    ring_frame_t received;
    int waited;
    longint start;
    forever begin
      wait (ring_issued != ring_completed);
      request = ring_requests.pop_front();

      // frames leave exactly one idle cycle behind them
      for (int i = 0; i < int'(request.length); i++) begin
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data = request.bytes[8 * i +: 8];
      end
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data = 8'(timing_uniform(0, 255));
      ring_frames_sent++;

      waited = 0;
      while (ring_received.size() == 0 && waited < 8) begin
        @(posedge clk_ring);
        #0.001;
        waited++;
      end
      received = '0;
      if (ring_received.size() == 0 || ring_in_starts.size() == 0) begin
        fail($sformatf("ring frame %h of %0d bytes did not come back", request.bytes, request.length));
      end else begin
        received = ring_received.pop_front();
        start = ring_in_starts.pop_front();
        if (received.start != start + 1) begin
          fail($sformatf("ring frame left %0d cycles after it arrived", received.start - start));
        end
        if (received.length != request.length) begin
          fail($sformatf("ring frame %h of %0d bytes came back with %0d bytes", request.bytes, request.length,
                         received.length));
        end
      end
      ring_responses.push_back(received);
      ring_completed++;
    end
  end

  task automatic ring_transfer(logic [127:0] bytes, int length, output ring_frame_t received);
    ring_frame_t request;
    request = '0;
    request.bytes = bytes;
    request.length = 8'(length);
    ring_requests.push_back(request);
    ring_issued++;
    wait (ring_completed == ring_issued);
    received = ring_responses.pop_front();
  endtask

  task automatic ring_frame_check(logic [127:0] bytes, int length, bit decoding, logic [31:0] value, string what);
    ring_frame_t received;
    logic [127:0] expected;
    ring_transfer(bytes, length, received);
    expected = ring_forwarded(bytes, length, decoding, value);
    for (int i = 0; i < length && i < 16; i++) begin
      if (received.bytes[8 * i +: 8] !== expected[8 * i +: 8]) begin
        fail($sformatf("%s: byte %0d is %h, expected %h (sent %h)", what, i, received.bytes[8 * i +: 8],
                       expected[8 * i +: 8], bytes));
      end
    end
  endtask

  task automatic ring_read(int index, output logic [31:0] value);
    ring_frame_t received;
    logic [127:0] request;
    logic [31:0] filler;
    filler[15:0] = 16'(timing_uniform(0, 65535));
    filler[31:16] = 16'(timing_uniform(0, 65535));
    request = ring_request(0, 1'b0, 1'b0, index, filler);
    ring_transfer(request, 6, received);
    if (received.bytes[15:0] !== {request[15:8] | 8'h40, 8'hff}) begin
      fail($sformatf("read of register %0d came back with hop %h command %h", index, received.bytes[7:0],
                     received.bytes[15:8]));
    end
    value = received.bytes[47:16];
  endtask

  task automatic ring_write(int index, logic [31:0] value);
    logic [127:0] request;
    request = ring_request(0, 1'b1, 1'b0, index, value);
    ring_frame_check(request, 6, 1'b1, '0, $sformatf("write of register %0d", index));
    if (index == REG_CONFIG) begin
      ring_config_value = value;
    end
    if (index == REG_SCRATCH) begin
      ring_scratch_value = value;
    end
  endtask

  task automatic ring_expect(int index, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    ring_read(index, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, index, value, expected, mask));
    end
  endtask

  function automatic logic [31:0] saturated_count(longint count);
    return (count > 64'sd4294967295) ? 32'hffff_ffff : 32'(count);
  endfunction

  // core status reaches the ring domain within a round trip of the crossing
  task automatic check_core_registers(string when);
    logic [31:0] expected;
    wait_ring_cycles(30);
    ring_expect(REG_TILES_DONE, tiles_received, '1, {when, ", tiles done"});
    ring_expect(REG_OUTSIDE_COUNT, saturated_count(source.expected_outside), '1, {when, ", outside count"});
    expected = {28'd0, 1'b1, source.accumulator_saturated, framing_expected, 1'b0};
    ring_expect(REG_STATUS, expected, 32'hf, {when, ", status"});
  endtask

  // figures
  task automatic report_throughput(int passes_per_tile);
    longint cycles;
    real updates;
    real rate;
    if (tile_done_cycle.size() < 2) begin
      fail("too few tiles to measure throughput");
      return;
    end
    cycles = tile_done_cycle[tile_done_cycle.size() - 1] - tile_done_cycle[0];
    updates = 4.0 * 2048.0 * passes_per_tile * (tile_done_cycle.size() - 1);
    rate = updates / real'(cycles);
    $display("FIGURE updates_per_cycle %0.4f", rate);
    $display("FIGURE cycles_per_voxel %0d", ENGINE_CYCLES_PER_VOXEL);
    $display("FIGURE steady_start_ns %0.3f", tile_done_time[0]);
    $display("FIGURE steady_end_ns %0.3f", tile_done_time[tile_done_time.size() - 1]);
    if (rate < 1.267) begin
      fail($sformatf("throughput %0.4f updates a cycle is below 1.267", rate));
    end
    if (rate * ENGINE_CYCLES_PER_VOXEL / 4.0 < 0.95) begin
      fail($sformatf("engine occupancy %0.4f is below 0.95", rate * ENGINE_CYCLES_PER_VOXEL / 4.0));
    end

    // a source that keeps a pass ahead and a sink that is always ready never stall the engines
    if (cycles != longint'(updates) * ENGINE_CYCLES_PER_VOXEL / 4) begin
      fail($sformatf("%0d cycles for %0.0f updates: the engines stalled for %0d cycles", cycles, updates,
                     cycles - longint'(updates) * ENGINE_CYCLES_PER_VOXEL / 4));
    end
  endtask

  // tests
  task automatic run_workload();
    int origin [4][3];
    origin = '{'{-32, -16, -2}, '{0, -16, -2}, '{-32, 0, -2}, '{0, 0, -2}};
    ring_write(REG_CONFIG, 32'h0000_0201);
    wait_ring_cycles(30);
    for (int n = 0; n < 4; n++) begin
      source.send_realistic_tile(origin[n][0], origin[n][1], origin[n][2], 2, n % 3, 2, n % 2, 1'b1);
    end
    wait_all_tiles();
    report_throughput(2);
    check_core_registers("workload");
  endtask

  task automatic run_passes();
    int gates [5];
    int t;
    longint completed;
    gates = '{16'h7800, 16'h0c00, 16'h5a00, 16'h1c00, 16'h6e00};
    ring_write(REG_CONFIG, 32'h0000_0101);
    wait_ring_cycles(30);

    // three phase brackets in one tile
    source.send_tile(-20, -8, 0, 3, 1, 1);
    for (int pass = 0; pass < 3; pass++) begin
      source.send_cardiac_ctrl(pass % 2);
      t = uniform(0, 256);
      source.gated_scene(pass % 2, t, gates[pass]);
      source.send_pass(pass % 2, t);
    end

    // these control points wait for the slot that the tile above still reads
    source.send_tile(8, -8, -1, 2, 0, 1);
    source.send_cardiac_ctrl(1);
    for (int pass = 0; pass < 2; pass++) begin
      t = uniform(0, 256);
      source.gated_scene(1 - pass, t, gates[3 + pass]);
      source.send_pass(1 - pass, t);
    end

    wait_all_tiles();
    check_core_registers("passes");

    // each pass completes 0 to 3 cycles after the one before it has run, so that issue pauses for each
    // of those lengths while the accumulators still write back the previous pass
    source.send_tile(-4, 8, 1, 5, 0, 1);
    source.send_cardiac_ctrl(0);
    for (int pass = 0; pass < 5; pass++) begin
      t = uniform(0, 256);
      source.gated_scene(0, t, gates[pass]);
      source.send_pass(0, t);
      if (pass == 0) begin
        offer_final_beat(0, completed);
      end else begin
        offer_final_beat(completed + 2048 * ENGINE_CYCLES_PER_VOXEL + pass - 1, completed);
      end
    end
    wait_all_tiles();
    check_core_registers("passes with paced completion");
  endtask

  task automatic run_edges();
    ctrl_word_t still [256];
    source.still_lattice(still);
    ring_write(REG_CONFIG, 32'h0000_0001);
    wait_ring_cycles(30);

    source.send_tile(0, 0, 0, 1, 0, 0);
    source.send_ctrl(0, still);
    source.edge_scene();
    source.send_pass(0, 77);
    wait_all_tiles();
    check_core_registers("window edges");

    source.send_tile(5, -7, 1990, 1, 1, 0);
    source.send_ctrl(1, still);
    source.depth_scene();
    source.send_pass(1, 200);
    wait_all_tiles();
    check_core_registers("depth exponents");

    // the engines' own clamp is not reported
    source.engine_saturated = 1'b0;
    source.send_tile(0, 0, 0, 1, 2, 0);
    source.clamp_scene();
    source.send_pass(0, 300);
    wait_all_tiles();
    if (!source.engine_saturated || source.accumulator_saturated) begin
      fail("the clamp tile did not clamp in the engines alone");
    end
    check_core_registers("engine clamp");

    source.send_tile(0, 0, 0, 2, 2, 0);
    source.saturation_scene(0);
    source.send_pass(0, 300);
    source.saturation_scene(1);
    source.send_pass(0, 0);
    wait_all_tiles();
    if (!source.accumulator_saturated) begin
      fail("the saturation tile did not saturate");
    end
    check_core_registers("saturation");

    // the sticky bit reads 0 while clear_status is set
    ring_write(REG_CONFIG, 32'h0000_0f03);
    wait_ring_cycles(30);
    source.accumulator_saturated = 1'b0;
    source.send_realistic_tile(-8, -8, 0, 1, 3, 15, 1, 1'b1);
    wait_all_tiles();
    check_core_registers("out_shift 15 and clear_status");
    ring_write(REG_CONFIG, 32'h0000_0f01);
    check_core_registers("after clear_status");
  endtask

  task automatic run_backpressure();
    ring_write(REG_CONFIG, 32'h0000_0301);
    wait_ring_cycles(30);
    ready_mode = 1;
    source.send_realistic_tile(-16, -16, 0, 2, 2, 3, 0, 1'b1);
    source.send_realistic_tile(16, 0, 2, 1, 0, 3, 1, 1'b1);
    wait_all_tiles();
    ready_mode = 0;
    check_core_registers("backpressure");
  endtask

  // short enough for a four-state run from power-up
  task automatic run_power_up();
    ring_write(REG_CONFIG, 32'h0000_0201);
    wait_ring_cycles(30);
    source.send_realistic_tile(-8, -8, 0, 1, 1, 2, 0, 1'b1);
    wait_all_tiles();
    check_core_registers("after power-up");
  endtask

  task automatic run_lockstep();
    longint delay;
    int t;
    ring_write(REG_CONFIG, 32'h0000_0001);
    wait_ring_cycles(30);

    // a one-pass tile on an idle block, from its last load beat to its first voxel beat
    source.send_tile(-16, -8, 0, 1, 1, 0);
    source.send_cardiac_ctrl(0);
    source.lockstep_scene(0, 128);
    source.send_pass(0, 128);
    wait_all_tiles();
    delay = tile_first_cycle[tile_first_cycle.size() - 1] - load_accept_cycle;
    $display("FIGURE first_voxel_cycles %0d", delay);

    // passes back to back and a tile right behind them, with the voxel stream held back at random
    ready_mode = 1;
    source.send_tile(8, -8, -1, 3, 0, 0);
    source.send_cardiac_ctrl(1);
    for (int pass = 0; pass < 3; pass++) begin
      t = uniform(0, 256);
      source.lockstep_scene(1, t);
      source.send_pass(1, t);
    end
    source.send_tile(-8, 8, 1, 1, 2, 0);
    t = uniform(0, 256);
    source.lockstep_scene(1, t);
    source.send_pass(1, t);
    wait_all_tiles();
    ready_mode = 0;
    check_core_registers("lockstep");
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int sent_before;
    int started;
    longint start;
    bit copy_loaded;
    int read_only [6];
    int unknown [4];
    read_only = '{REG_ID, REG_STATUS, REG_TILES_DONE, REG_OUTSIDE_COUNT, REG_RING_FRAMES, REG_RING_ERRORS};
    unknown = '{8, 21, 47, 63};

    // defaults
    ring_read(REG_RING_FRAMES, frames_before);
    if (frames_before != 0) begin
      fail($sformatf("first frame after reset reads RING_FRAMES %0d", frames_before));
    end
    ring_expect(REG_ID, ID_VALUE, '1, "ID");
    ring_expect(REG_CONFIG, CONFIG_DEFAULT, '1, "CONFIG default");
    ring_expect(REG_SCRATCH, '0, '1, "SCRATCH default");
    ring_expect(REG_RING_ERRORS, '0, '1, "RING_ERRORS default");
    check_core_registers("after reset");

    // unknown indices and plain registers
    foreach (unknown[i]) begin
      ring_write(unknown[i], 32'hffff_ffff);
      ring_expect(unknown[i], '0, '1, "unknown index");
    end
    ring_write(REG_SCRATCH, 32'ha5c3_0f96);
    ring_expect(REG_SCRATCH, 32'ha5c3_0f96, '1, "SCRATCH");
    ring_write(REG_CONFIG, 32'hffff_f0fd);
    ring_expect(REG_CONFIG, 32'h0000_0001, '1, "CONFIG all ones");
    ring_write(REG_CONFIG, 32'h0000_0101);
    ring_expect(REG_CONFIG, 32'h0000_0101, '1, "CONFIG");

    // read-only registers ignore writes
    foreach (read_only[i]) begin
      ring_write(read_only[i], 32'h5a5a_1234);
    end
    ring_expect(REG_ID, ID_VALUE, '1, "ID after write");
    ring_expect(REG_RING_ERRORS, '0, '1, "RING_ERRORS after write");
    check_core_registers("after writes to read-only registers");

    // hop counts
    ring_read(REG_RING_FRAMES, frames_before);
    sent_before = ring_frames_sent;
    ring_frame_check(ring_request(0, 1'b1, 1'b1, REG_SCRATCH, 32'h1111_1111), 6, 1'b1, '0, "hop 0 done set");
    ring_frame_check(ring_request(0, 1'b0, 1'b1, REG_ID, 32'h7777_7777), 6, 1'b1, '0, "hop 0 read done set");
    ring_frame_check(ring_request(1, 1'b1, 1'b0, REG_SCRATCH, 32'h2222_2222), 6, 1'b1, '0, "hop 1");
    ring_frame_check(ring_request(7, 1'b0, 1'b0, REG_ID, 32'h3333_3333), 6, 1'b1, '0, "hop 7");
    ring_frame_check(ring_request(255, 1'b1, 1'b0, REG_SCRATCH, 32'h4444_4444), 6, 1'b1, '0, "hop 255");
    ring_frame_check(ring_request(128, 1'b1, 1'b1, REG_CONFIG, 32'h0), 6, 1'b1, '0, "hop 128 done set");
    ring_expect(REG_SCRATCH, 32'ha5c3_0f96, '1, "SCRATCH after frames for other nodes");
    ring_expect(REG_CONFIG, 32'h0000_0101, '1, "CONFIG after frames for other nodes");

    // short and long frames
    ring_read(REG_RING_ERRORS, errors_before);
    for (int length = 1; length <= 5; length++) begin
      ring_frame_check(ring_request(0, 1'b1, 1'b0, REG_SCRATCH, 32'hc0de_0000 + length), length, 1'b1, '0,
                       $sformatf("write cut after byte %0d", length));
    end
    for (int length = 2; length <= 5; length++) begin
      ring_frame_check(ring_request(0, 1'b0, 1'b0, REG_SCRATCH, 32'h0bad_f00d), length, 1'b1, ring_scratch_value,
                       $sformatf("read cut after byte %0d", length));
    end
    ring_frame_check(ring_request(3, 1'b1, 1'b0, REG_SCRATCH, 32'h0bad_0003), 4, 1'b1, '0, "cut frame for another node");
    ring_frame_check({8'h99, 8'h88, ring_request(0, 1'b1, 1'b0, REG_SCRATCH, 32'hbeef_0007)}, 8, 1'b1, '0,
                     "write of 8 bytes");
    ring_frame_check({8'h66, ring_request(0, 1'b0, 1'b0, REG_SCRATCH, 32'hbeef_0008)}, 7, 1'b1, ring_scratch_value,
                     "read of 7 bytes");
    ring_frame_check({32'h1234_5678, ring_request(2, 1'b1, 1'b0, REG_SCRATCH, 32'hbeef_0009)}, 10, 1'b1, '0,
                     "frame of 10 bytes for another node");
    ring_expect(REG_SCRATCH, 32'ha5c3_0f96, '1, "SCRATCH after short and long frames");
    ring_read(REG_RING_ERRORS, errors_after);
    if (errors_after - errors_before != 13) begin
      fail($sformatf("RING_ERRORS went from %0d to %0d over 13 bad frames", errors_before, errors_after));
    end
    ring_read(REG_RING_FRAMES, frames_after);
    if (frames_after - frames_before != 32'(ring_frames_sent - sent_before)) begin
      fail($sformatf("RING_FRAMES went from %0d to %0d over %0d frames", frames_before, frames_after,
                     ring_frames_sent - sent_before));
    end

    // one idle cycle between a write and its read
    ring_write(REG_SCRATCH, 32'h600d_cafe);
    ring_expect(REG_SCRATCH, 32'h600d_cafe, '1, "SCRATCH read right after its write");

    // the core takes CONFIG only at a tile start
    source.send_realistic_tile(-16, -8, 0, 1, 1, 1, 0, 1'b1);
    wait_load_drained();
    wait_core_cycles(300);
    ring_write(REG_CONFIG, 32'h0000_0300);
    wait_ring_cycles(30);
    source.send_realistic_tile(16, -8, 0, 1, 0, 3, 1, 1'b1);
    wait_tiles(1);
    wait_load_drained();
    wait_core_cycles(2500);
    if (tiles_received != 1 || source.beat_index != 0) begin
      fail("a tile ran while CONFIG.run was 0");
    end
    wait_ring_cycles(30);
    ring_expect(REG_STATUS, 32'h9, 32'hf, "STATUS with a tile held");
    started = tile_first_cycle.size();
    ring_write(REG_CONFIG, 32'h0000_0301);
    wait (tile_first_cycle.size() > started);

    // the held tile starts in a cycle in which the copy loads, never while the bundle may change
    start = tile_first_cycle[started] - CONFIG_TO_FIRST_BEAT;
    copy_loaded = 1'b0;
    foreach (config_load_cycles[i]) begin
      copy_loaded |= config_load_cycles[i] == start;
    end
    if (!copy_loaded) begin
      fail($sformatf("the held tile started in cycle %0d, in which the copy of CONFIG does not load", start));
    end
    wait_all_tiles();
    check_core_registers("after run");
  endtask

  // waits at a falling edge until the load port offers the given beat of a packet
  task automatic wait_load_beat(logic [3:0] kind, int first, int last, int tile_beats, output bit found);
    int guard;
    guard = 0;
    found = 1'b0;
    while (guard < 40000) begin
      @(negedge clk_core);
      if (source.beat_index >= tile_beats && load_valid === 1'b1 && source.load_queue.size() > 0
          && source.load_queue[0].kind == kind && source.load_queue[0].index >= first
          && source.load_queue[0].index <= last) begin
        found = 1'b1;
        return;
      end
      guard++;
    end
    fail($sformatf("load beat %0d to %0d of packet type %0d never came", first, last, kind));
  endtask

  // the source finishes the packet on the port, sends a NOP and restarts at a TILE
  task automatic core_reset_recover();
    wait_core_cycles(4);
    forget_core_state();
    source.cut_load_queue();
    source.send_nop();
  endtask

  task automatic core_reset_in_packet(logic [3:0] kind, int first, int last, int tile_beats, int hold_cycles);
    bit found;
    wait_load_beat(kind, first, last, tile_beats, found);
    if (!found) begin
      return;
    end
    note($sformatf("core reset in packet type %0d beat %0d with %0d tile beats out", kind,
                   source.load_queue[0].index, source.beat_index));
    load_pause = 1'b1;
    core_reset_assert();
    core_reset_recover();
    wait_core_cycles(hold_cycles);
    core_reset_release();
  endtask

  task automatic run_core_reset();
    bit found;

    // one CONFIG write before the first reset
    ring_write(REG_CONFIG, 32'h0000_0201);
    wait_ring_cycles(30);
    source.send_realistic_tile(-16, -8, 0, 2, 0, 2, 0, 1'b1);
    source.send_realistic_tile(16, -8, 0, 1, 1, 2, 1, 1'b1);

    // reset while a WINDOW streams in and the first tile streams out
    wait_load_beat(PKT_WINDOW, 16, 200, 40, found);
    if (!found) begin
      return;
    end
    note($sformatf("core reset in WINDOW beat %0d with %0d tile beats out", source.load_queue[0].index, source.beat_index));
    core_reset_assert();
    core_reset_recover();
    if (cut_beats <= 0) begin
      fail("the core reset cut no tile");
    end
    source.outside_shift = 45;
    source.send_realistic_tile(0, 0, -2, 1, 2, 2, 0, 1'b1);
    source.outside_shift = 0;
    ring_expect(REG_SCRATCH, ring_scratch_value, '1, "ring during a core reset");
    core_reset_release();
    wait_all_tiles();
    check_core_registers("after a core reset in a packet");
    ring_expect(REG_CONFIG, 32'h0000_0201, '1, "CONFIG after a core reset");

    // a second write, then a reset between packets, and packets before the TILE that must be skipped
    ring_write(REG_CONFIG, 32'h0000_0501);
    wait_ring_cycles(30);
    load_pause = 1'b1;
    core_reset_assert();
    wait_core_cycles(4);
    forget_core_state();
    source.send_nop();
    source.send_view_data(2, source.random_view());
    source.send_cardiac_ctrl(0);
    source.send_realistic_tile(-8, 4, 1, 1, 3, 5, 1, 1'b1);
    wait_core_cycles(20);
    core_reset_release();
    wait_ring_cycles(30);
    ring_expect(REG_TILES_DONE, '0, '1, "TILES_DONE after a core reset");
    ring_expect(REG_OUTSIDE_COUNT, '0, '1, "OUTSIDE_COUNT after a core reset");
    ring_expect(REG_STATUS, 32'h9, 32'hf, "STATUS after a core reset");
    wait_all_tiles();
    check_core_registers("after a core reset between packets");

    // a reset in a CTRL packet forgets the slot, which must be loaded again
    source.send_realistic_tile(8, 8, 0, 1, 0, 5, 1, 1'b1);
    core_reset_in_packet(PKT_CTRL, 30, 200, 0, 3);
    source.send_realistic_tile(8, 8, 0, 1, 0, 5, 1, 1'b1);
    wait_all_tiles();
    check_core_registers("after a core reset in a CTRL");

    // a reset in the VIEW of a second pass, with the first pass running
    source.send_realistic_tile(-24, 0, 1, 2, 1, 5, 0, 1'b1);
    wait_core_cycles(1500);
    core_reset_in_packet(PKT_VIEW, 2, 3, 0, 7);
    if (source.tiles_pending()) begin
      fail("the tile cut by a reset in a VIEW is still expected");
    end
    source.send_realistic_tile(-24, 0, 1, 1, 1, 5, 0, 1'b1);
    wait_all_tiles();
    check_core_registers("after a core reset in a VIEW");

    // a reset while the voxel stream is held back and the output credits have stopped issue
    source.send_realistic_tile(4, -12, 0, 1, 2, 5, 1, 1'b1);
    source.send_realistic_tile(4, 4, 0, 1, 2, 5, 1, 1'b0);
    while (source.beat_index < 64) begin
      @(posedge clk_core);
    end
    ready_hold = 1'b1;
    wait_core_cycles(400);
    core_reset_assert();
    core_reset_recover();
    if (cut_beats < 64) begin
      fail($sformatf("the reset under back-pressure cut the tile after %0d beats", cut_beats));
    end
    source.send_realistic_tile(4, 4, 0, 1, 2, 5, 1, 1'b1);
    wait_core_cycles(9);
    core_reset_release();
    ready_hold = 1'b0;
    wait_all_tiles();
    check_core_registers("after a core reset under back-pressure");
  endtask

  task automatic run_ring_reset();
    logic [31:0] frames;

    // two CONFIG writes leave the toggle where the reset puts it
    ring_write(REG_CONFIG, 32'h0000_0301);
    ring_write(REG_CONFIG, 32'h0000_0401);
    ring_write(REG_SCRATCH, 32'h1234_abcd);
    wait_ring_cycles(30);
    source.send_realistic_tile(-16, -8, 0, 2, 1, 4, 0, 1'b1);
    source.send_realistic_tile(16, -8, 0, 1, 2, 0, 1, 1'b1);
    wait_core_cycles(1600);

    // a read in flight when the reset starts: only its length and hop count are certain
    fork
      begin
        ring_frame_t received;
        ring_transfer(ring_request(0, 1'b0, 1'b0, REG_SCRATCH, 32'h0), 6, received);
        if (received.bytes[7:0] !== 8'hff) begin
          fail("frame cut by a ring reset lost its hop decrement");
        end
      end
      begin
        repeat (3) @(negedge clk_ring);
        #(2.3);
        rst_ring_n = 1'b0;
      end
    join
    wait_ring_cycles(3);
    ring_frame_check(ring_request(0, 1'b1, 1'b0, REG_SCRATCH, 32'hdead_0001), 6, 1'b0, '0, "hop 0 in a ring reset");
    ring_frame_check(ring_request(1, 1'b0, 1'b0, REG_ID, 32'hdead_0002), 6, 1'b0, '0, "hop 1 in a ring reset");
    ring_frame_check(ring_request(0, 1'b0, 1'b1, REG_ID, 32'hdead_0003), 6, 1'b0, '0, "done set in a ring reset");

    // a frame across the end of the reset
    fork
      ring_frame_check(ring_request(0, 1'b1, 1'b0, REG_SCRATCH, 32'hdead_0004), 6, 1'b0, '0,
                       "frame across the end of a ring reset");
      begin
        repeat (3) @(negedge clk_ring);
        #(2.3);
        rst_ring_n = 1'b1;
      end
    join
    wait_ring_cycles(4);
    ring_read(REG_RING_FRAMES, frames);
    if (frames != 0) begin
      fail($sformatf("RING_FRAMES reads %0d after a ring reset", frames));
    end
    ring_scratch_value = '0;
    ring_config_value = CONFIG_DEFAULT;
    ring_expect(REG_SCRATCH, '0, '1, "SCRATCH after a ring reset");
    ring_expect(REG_CONFIG, CONFIG_DEFAULT, '1, "CONFIG after a ring reset");
    ring_expect(REG_RING_ERRORS, '0, '1, "RING_ERRORS after a ring reset");

    // a frame in the first ring cycle after the reset
    @(posedge clk_ring);
    #(2.0);
    rst_ring_n = 1'b0;
    wait_ring_cycles(4);
    @(posedge clk_ring);
    #(3.3);
    rst_ring_n = 1'b1;
    ring_frame_check(ring_request(0, 1'b1, 1'b0, REG_SCRATCH, 32'h0bad_0bad), 6, 1'b0, '0,
                     "frame in the first cycle after a ring reset");
    ring_expect(REG_SCRATCH, '0, '1, "SCRATCH after a frame in the first cycle");
    wait_ring_cycles(30);
    ring_expect(REG_TILES_DONE, '0, '1, "TILES_DONE after ring resets");
    ring_expect(REG_STATUS, 32'h9, 32'hb, "STATUS after ring resets");

    wait_all_tiles();
    check_core_registers("after a ring reset");
  endtask

  task automatic run_protocol();
    int t;
    source.header_noise = 1'b1;

    // VIEW and WINDOW with no pass open are dropped, NOPs go between packets, pass count 0 is one pass
    source.send_tile(-12, -4, 0, 0, 0, 0);
    source.send_view_data(1, source.random_view());
    source.hashed_window(2, 41, 32000);
    source.send_window(2);
    source.send_nop();
    source.send_cardiac_ctrl(0);
    source.send_nop();
    source.realistic_scene(0, 300, 16'h2000, 16'h8000);
    source.send_group(0, 300);
    for (int engine = 0; engine < 4; engine++) begin
      source.send_nop();
      source.send_view_data(engine, source.pass_view[engine]);
      source.send_window(engine);
    end
    source.model_pass();
    wait_all_tiles();
    framing_expected = 1'b1;
    check_core_registers("VIEW and WINDOW before any GROUP");

    // clear_status held over a tile
    ring_write(REG_CONFIG, 32'h0000_0103);
    wait_ring_cycles(30);
    framing_expected = 1'b0;
    source.send_realistic_tile(24, -4, 0, 1, 1, 1, 1, 1'b1);
    wait_all_tiles();
    check_core_registers("tile under clear_status");
    ring_write(REG_CONFIG, 32'h0000_0101);
    wait_ring_cycles(30);
    check_core_registers("after clear_status");

    // unknown types and load_last at the wrong beat
    source.send_tile(20, -4, 0, 1, 1, 1);
    for (int kind = 6; kind < 16; kind++) begin
      source.push_header(4'(kind), random_bits128(), '0, 1'b1);
    end
    source.realistic_scene(0, 511, 16'h2000, 16'h8000);
    source.push_header(PKT_GROUP, {103'd0, 9'd511, 7'd0, 1'b0, 8'h00}, 128'h1ff_0100, 1'b0);
    source.pass_slot = 0;
    source.pass_blend = 511;
    source.last_group_slot = 0;
    source.push_header(PKT_NOP, '0, '0, 1'b0);
    source.send_view_bad_last(0, source.pass_view[0], 2);
    source.send_window_without_last(0);
    source.send_view_bad_last(1, source.pass_view[1], 0);
    source.send_window(1);
    for (int engine = 2; engine < 4; engine++) begin
      source.send_view_data(engine, source.pass_view[engine]);
      source.send_window(engine);
    end
    source.model_pass();
    framing_expected = 1'b1;

    // a second TILE waits while one is held
    source.send_tile(-4, 12, -1, 1, 2, 1);
    source.send_cardiac_ctrl(1);
    source.send_group(1, 256);
    source.send_view_data(0, source.random_view());
    source.hashed_window(3, 43, 32000);
    source.send_window(3);
    source.realistic_scene(1, 256, 16'h2000, 16'h8000);
    for (int engine = 0; engine < 3; engine++) begin
      source.send_view_data(engine, source.pass_view[engine]);
      source.send_window(engine);
    end
    source.send_window(3);
    source.send_view_data(3, source.pass_view[3]);
    source.model_pass();

    // CTRL for the slot that the running tile reads is held
    source.send_tile(12, 12, 1, 1, 3, 1);
    source.send_cardiac_ctrl(0);
    t = 0;
    source.realistic_scene(0, t, 16'h2000, 16'h8000);
    source.send_pass(0, t);
    source.send_view_data(2, source.random_view());
    source.send_nop();

    wait_all_tiles();
    check_core_registers("protocol");
  endtask

  task automatic run_random();
    int bad_frames;
    logic [31:0] errors;
    int shift;
    source.header_noise = 1'b1;
    load_gap_percent = uniform(5, 45);
    ready_mode = chance(50) ? 1 : 0;
    shift = uniform(0, 15);
    ring_write(REG_CONFIG, {20'd0, 4'(shift), 8'h01});
    wait_ring_cycles(30);

    for (int n = 0; n < 3; n++) begin
      int count;
      int slot;
      int ox;
      int oy;
      int oz;
      int spacing;
      count = uniform(1, 2);
      ox = chance(20) ? uniform(-2048, 2047) : uniform(-300, 300);
      oy = chance(20) ? uniform(-2048, 2047) : uniform(-300, 300);
      oz = uniform(-40, 40);
      if (count == 1 && chance(30)) begin
        count = 0;
      end
      spacing = uniform(0, 3);
      source.send_tile(ox, oy, oz, count, spacing, shift);
      count = source.tile_passes;
      if (source.last_group_slot < 0 || chance(70)) begin
        slot = (source.last_group_slot < 0) ? uniform(0, 1) : 1 - source.last_group_slot;
        source.send_cardiac_ctrl(slot);
      end else begin
        slot = source.last_group_slot;
      end
      for (int pass = 0; pass < count; pass++) begin
        int t;
        if (pass > 0 && chance(35)) begin
          slot = 1 - source.last_group_slot;
          source.send_cardiac_ctrl(slot);
        end
        if (chance(25)) begin
          source.send_nop();
        end
        t = uniform(0, 511);
        source.realistic_scene(slot, t, 0, 16'hffff);
        source.send_shuffled_pass(slot, t);
      end
    end

    // ring traffic while the tiles run
    bad_frames = 0;
    while (source.expected_head != source.expected_tail) begin
      case (timing_uniform(0, 5))
        0: begin
          logic [31:0] value;
          value[15:0] = 16'(timing_uniform(0, 65535));
          value[31:16] = 16'(timing_uniform(0, 65535));
          ring_write(REG_SCRATCH, value);
          ring_expect(REG_SCRATCH, value, '1, "SCRATCH under load");
        end
        1: ring_expect(REG_ID, ID_VALUE, '1, "ID under load");
        2: begin
          int hop;
          bit write;
          int index;
          logic [31:0] data;
          hop = timing_uniform(1, 255);
          write = timing_uniform(0, 1) == 1;
          index = timing_uniform(0, 63);
          data[15:0] = 16'(timing_uniform(0, 65535));
          data[31:16] = 16'(timing_uniform(0, 65535));
          ring_frame_check(ring_request(hop, write, 1'b0, index, data), 6, 1'b1, '0, "frame for another node under load");
        end
        3: begin
          ring_frame_check(ring_request(0, 1'b1, 1'b0, REG_SCRATCH, 32'hbad0_0000), timing_uniform(1, 5), 1'b1, '0,
                           "short frame under load");
          bad_frames++;
        end
        4: ring_expect(REG_CONFIG, ring_config_value, '1, "CONFIG under load");
        default: wait_ring_cycles(timing_uniform(1, 40));
      endcase
    end
    ring_expect(REG_RING_ERRORS, 32'(bad_frames), '1, "RING_ERRORS under load");
    ready_mode = 0;
    load_gap_percent = 0;
    check_core_registers("random");
  endtask

  task automatic finish_bench();
    if (source.expected_head != source.expected_tail) begin
      fail($sformatf("%0d tiles never came out", source.expected_tail - source.expected_head));
    end
    if (source.load_queue.size() > 0) begin
      fail($sformatf("%0d load beats were never taken", source.load_queue.size()));
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns: %0d load beats queued, %0d of %0d tiles out, beat %0d",
                   watchdog_ns, source.load_queue.size(), source.expected_head, source.expected_tail, source.beat_index));
    finish_bench();
  end

  initial begin : main
    int seed;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    load_valid = 1'b0;
    load_last = 1'b0;
    load_data = '0;
    vox_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int engine = 0; engine < 4; engine++) begin
      source.hashed_window(engine, engine, 1000);
    end

    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed * 7919 + test_name.len() * 31 + int'(test_name[0]));
    timing_state ^= longint'(seed) * 64'h9e37_79b9_7f4a_7c15;
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "backpressure": watchdog_ns = 80000.0;
      "core_reset": watchdog_ns = 120000.0;
      default: watchdog_ns = 60000.0;
    endcase

    #(42.3);
    rst_ring_n = 1'b1;
    #(6.1);
    rst_core_n = 1'b1;
    wait_ring_cycles(4);

    // the ingress discards through the first load_last after every core reset, power-up included
    source.send_nop();

    case (test_name)
      "workload": run_workload();
      "passes": run_passes();
      "edges": run_edges();
      "backpressure": run_backpressure();
      "lockstep": run_lockstep();
      "power_up": run_power_up();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "protocol": run_protocol();
      "random": run_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end
endmodule
