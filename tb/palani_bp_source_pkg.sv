package palani_bp_source_pkg;

  import bp_pkg::*;
  import bp_model_pkg::*;
  import palani_bp_scene_pkg::*;

  localparam int MAX_TILES = 16;

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic [3:0] kind;
    logic [8:0] index;
    logic [31:0] packet;
  } load_beat_t;

  // Builds the load stream, keeps what was sent and what the model expects back. A class keeps the
  // simulator from copying these bodies into every test that calls them.
  class load_source;

    load_beat_t load_queue [$];
    bit header_noise;
    int packet_counter;
    string problems [$];

    // what was sent
    ctrl_word_t slot_words [2][256];
    view_t pass_view [4];
    shortint pass_window [4][16][128];
    position_t pass_positions [2048];
    int pass_slot;
    int pass_blend;
    int last_group_slot;
    int outside_shift;

    // open tile
    int tile_origin [3];
    int tile_spacing;
    int tile_passes;
    int tile_pass_index;
    int tile_shift;
    logic signed [31:0] tile_accumulator [2048];

    // expected output
    logic signed [31:0] expected_voxels [MAX_TILES][2048];
    int expected_shift [MAX_TILES];
    int expected_head;
    int expected_tail;
    int beat_index;
    longint expected_outside;
    bit accumulator_saturated;
    bit engine_saturated;

    function new();
      header_noise = 1'b0;
      packet_counter = 0;
      pass_slot = 0;
      pass_blend = 0;
      last_group_slot = -1;
      outside_shift = 0;
      tile_spacing = 0;
      tile_passes = 0;
      tile_pass_index = 0;
      tile_shift = 0;
      expected_head = 0;
      expected_tail = 0;
      beat_index = 0;
      expected_outside = 0;
      accumulator_saturated = 1'b0;
      engine_saturated = 1'b0;
      for (int engine = 0; engine < 4; engine++) begin
        hashed_window(engine, engine, 1000);
        pass_view[engine] = '0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        for (int word = 0; word < 256; word++) begin
          slot_words[slot][word] = '0;
        end
      end
      for (int voxel = 0; voxel < 2048; voxel++) begin
        tile_accumulator[voxel] = '0;
      end
    endfunction

    function void problem(string message);
      problems.push_back(message);
    endfunction

    function bit tiles_pending();
      return expected_head != expected_tail;
    endfunction

    // checks one accepted voxel beat and returns 1 on the last beat of a tile
    function bit check_beat(logic [127:0] data, logic last);
      int slot;
      if (expected_head == expected_tail) begin
        problem($sformatf("voxel beat %h with no tile expected", data));
        return 1'b0;
      end
      slot = expected_head % MAX_TILES;
      for (int q = 0; q < 4; q++) begin
        logic [31:0] expected;
        expected = output_field(expected_voxels[slot][4 * beat_index + q], expected_shift[slot]);
        if (data[32 * q +: 32] !== expected) begin
          int voxel;
          voxel = 4 * beat_index + q;
          problem($sformatf("tile %0d voxel %0d (x %0d y %0d z %0d): got %h expected %h (accumulator %h, shift %0d)",
                            expected_head, voxel, voxel_x(voxel), voxel_y(voxel), voxel_z(voxel),
                            data[32 * q +: 32], expected, expected_voxels[slot][voxel], expected_shift[slot]));
        end
      end
      if (last !== (beat_index == 511)) begin
        problem($sformatf("tile %0d beat %0d: vox_last %b", expected_head, beat_index, last));
      end
      beat_index++;
      if (beat_index == 512) begin
        beat_index = 0;
        expected_head++;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // a core reset drops every tile in flight and returns how far the one on the port had gone
    function int drop_tiles();
      int cut;
      cut = beat_index;
      expected_head = expected_tail;
      beat_index = 0;
      return cut;
    endfunction

    function void forget_core_state();
      expected_outside = 0;
      accumulator_saturated = 1'b0;
      engine_saturated = 1'b0;
      last_group_slot = -1;
    endfunction

    function void push_beat(logic [127:0] data, logic last, logic [3:0] kind, int index);
      load_beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.kind = kind;
      beat.index = 9'(index);
      beat.packet = packet_counter;
      load_queue.push_back(beat);
    endfunction

    function logic [127:0] make_header(logic [3:0] kind, logic [127:0] fields, logic [127:0] used);
      logic [127:0] noise;
      noise = '0;
      if (header_noise) begin
        noise = random_bits128();
      end
      return (noise & ~(used | 128'hf)) | fields | 128'(kind);
    endfunction

    // pushes a header and starts a new packet
    function void push_header(logic [3:0] kind, logic [127:0] fields, logic [127:0] used, logic last);
      packet_counter++;
      push_beat(make_header(kind, fields, used), last, kind, 0);
    endfunction

    function void send_tile(int ox, int oy, int oz, int count, int spacing_code, int shift);
      logic [127:0] fields;
      logic [127:0] used;
      fields = '0;
      fields[15:8] = 8'(count);
      fields[17:16] = 2'(spacing_code);
      fields[43:32] = 12'(ox);
      fields[59:48] = 12'(oy);
      fields[75:64] = 12'(oz);
      used = '0;
      used[17:8] = '1;
      used[43:32] = '1;
      used[59:48] = '1;
      used[75:64] = '1;
      push_header(PKT_TILE, fields, used, 1'b1);
      tile_origin[0] = int'(sign_extend12(ox));
      tile_origin[1] = int'(sign_extend12(oy));
      tile_origin[2] = int'(sign_extend12(oz));
      tile_spacing = spacing_code & 3;
      tile_passes = pass_count(count & 255);
      tile_pass_index = 0;
      tile_shift = shift;
    endfunction

    function void send_ctrl(int slot, ctrl_word_t words [256]);
      logic [127:0] fields;
      fields = '0;
      fields[8] = slot[0];
      push_header(PKT_CTRL, fields, 128'h100, 1'b0);
      for (int b = 0; b < 256; b++) begin
        push_beat(words[b], b == 255, PKT_CTRL, b + 1);
        slot_words[slot][b] = words[b];
      end
    endfunction

    function void send_group(int slot, int t);
      logic [127:0] fields;
      fields = '0;
      fields[8] = slot[0];
      fields[24:16] = 9'(t);
      push_header(PKT_GROUP, fields, 128'h1ff_0100, 1'b1);
      pass_slot = slot;
      pass_blend = t;
      last_group_slot = slot;
    endfunction

    function void send_view_data(int engine, view_t view);
      logic [127:0] fields;
      fields = '0;
      fields[9:8] = 2'(engine);
      push_header(PKT_VIEW, fields, 128'h300, 1'b0);
      for (int b = 0; b < 4; b++) begin
        push_beat(view_beat(view, b), b == 3, PKT_VIEW, b + 1);
      end
    endfunction

    function logic [127:0] window_beat(int engine, int b);
      logic [127:0] data;
      for (int q = 0; q < 4; q++) begin
        data[16 * q +: 16] = pass_window[engine][window_beat_row(b, 0)][window_beat_column(b, q)];
        data[64 + 16 * q +: 16] = pass_window[engine][window_beat_row(b, 1)][window_beat_column(b, q)];
      end
      return data;
    endfunction

    function void send_window(int engine);
      logic [127:0] fields;
      fields = '0;
      fields[9:8] = 2'(engine);
      push_header(PKT_WINDOW, fields, 128'h300, 1'b0);
      for (int b = 0; b < 256; b++) begin
        push_beat(window_beat(engine, b), b == 255, PKT_WINDOW, b + 1);
      end
    endfunction

    function void send_nop();
      push_header(PKT_NOP, '0, '0, 1'b1);
    endfunction

    // the model's view of one pass, from what was sent for it
    function void model_pass();
      bit first;
      bit final_pass;
      first = tile_pass_index == 0;
      final_pass = tile_pass_index == tile_passes - 1;
      tile_positions(tile_origin[0], tile_origin[1], tile_origin[2], tile_spacing, pass_blend,
                     slot_words[pass_slot], pass_positions);
      for (int voxel = 0; voxel < 2048; voxel++) begin
        longint sum;
        longint total;
        sum = 0;
        for (int engine = 0; engine < 4; engine++) begin
          footprint_t footprint;
          longint product;
          int r;
          int c;
          footprint = engine_footprint(pass_view[engine], pass_positions[voxel]);
          if (footprint.outside) begin
            expected_outside++;
          end else begin
            r = int'(footprint.row);
            c = int'(footprint.column);
            product = engine_product(footprint, pass_window[engine][r][c], pass_window[engine][r][c + 1],
                                     pass_window[engine][r + 1][c], pass_window[engine][r + 1][c + 1]);
            if (saturates32(product)) begin
              engine_saturated = 1'b1;
            end
            sum += longint'(sat32(product));
          end
        end
        total = accumulate(tile_accumulator[voxel], sum, first);
        if (saturates32(total)) begin
          accumulator_saturated = 1'b1;
        end
        tile_accumulator[voxel] = sat32(total);
      end
      tile_pass_index++;
      if (final_pass) begin
        int slot;
        slot = expected_tail % MAX_TILES;
        for (int voxel = 0; voxel < 2048; voxel++) begin
          expected_voxels[slot][voxel] = tile_accumulator[voxel];
        end
        expected_shift[slot] = tile_shift;
        expected_tail++;
      end
    endfunction

    function void send_pass(int slot, int t);
      send_group(slot, t);
      for (int engine = 0; engine < 4; engine++) begin
        send_view_data(engine, pass_view[engine]);
        send_window(engine);
      end
      model_pass();
    endfunction

    // scenes
    function void realistic_scene(int slot, int t, int gate_low, int gate_high);
      real angle;
      angle = uniform_real(0.0, 2.0 * PI);
      tile_positions(tile_origin[0], tile_origin[1], tile_origin[2], tile_spacing, t, slot_words[slot], pass_positions);
      for (int engine = 0; engine < 4; engine++) begin
        longint p [12];
        real waves [9];
        int u0;
        int v0;
        cone_beam_matrix(angle, p);
        fit_window(p, pass_positions, u0, v0);
        if (engine == 3) begin
          u0 += outside_shift;
        end
        pass_view[engine] = make_view(p, uniform(gate_low, gate_high), u0, v0);
        random_waves(waves);
        for (int r = 0; r < 16; r++) begin
          for (int c = 0; c < 128; c++) begin
            pass_window[engine][r][c] = smooth_sample(waves, v0 + r, u0 + c);
          end
        end
        angle += uniform_real(0.004, 0.4);
      end
    endfunction

    function void still_lattice(output ctrl_word_t words [256]);
      for (int w = 0; w < 256; w++) begin
        words[w] = '0;
      end
    endfunction

    function void send_cardiac_ctrl(int slot);
      ctrl_word_t words [256];
      cardiac_lattice(uniform(300, 700), words);
      send_ctrl(slot, words);
    endfunction

    function void send_realistic_tile(int ox, int oy, int oz, int count, int spacing_code, int shift, int slot,
                                                bit new_ctrl);
      send_tile(ox, oy, oz, count, spacing_code, shift);
      if (new_ctrl) begin
        send_cardiac_ctrl(slot);
      end
      for (int pass = 0; pass < pass_count(count); pass++) begin
        int t;
        t = uniform(0, 256);
        realistic_scene(slot, t, 16'h1000, 16'h8000);
        send_pass(slot, t);
      end
    endfunction

    // drops every queued packet after the one on the port
    function void cut_load_queue();
      int keep;
      keep = (load_queue.size() > 0) ? int'(load_queue[0].packet) : packet_counter;
      while (load_queue.size() > 0 && int'(load_queue[load_queue.size() - 1].packet) > keep) begin
        void'(load_queue.pop_back());
      end
    endfunction

    // scenes for particular cases
    function position_t grid_position(int x, int y, int z);
      return {20'(z * 256), 20'(y * 256), 20'(x * 256)};
    endfunction

    function void gated_scene(int slot, int t, int gate);
      realistic_scene(slot, t, gate, gate);
      for (int engine = 0; engine < 4; engine++) begin
        pass_view[engine][384 +: 16] = 16'(gate + engine * 16'h0280);
      end
    endfunction

    // every sample independent of its neighbours and a different gating weight in every engine, so that a
    // contribution summed one voxel early or late changes the sum
    function void lockstep_scene(int slot, int t);
      realistic_scene(slot, t, 16'h2000, 16'h7000);
      for (int engine = 0; engine < 4; engine++) begin
        hashed_window(engine, uniform(100, 100000), 12000);
        pass_view[engine][384 +: 16] = 16'(16'h1800 + engine * 16'h1700);
      end
    endfunction

    function void hashed_window(int engine, int salt, int magnitude);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 128; c++) begin
          pass_window[engine][r][c] = hashed_sample(salt, r, c, magnitude);
        end
      end
    endfunction

    function void clear_matrix(output longint p [12]);
      for (int i = 0; i < 12; i++) begin
        p[i] = 0;
      end
    endfunction

    // The depth sits just under a power of two, where one step of the scaled coordinate is one fraction
    // step, so that every fraction can be reached. One column (or row) a voxel step and 1/256 of one a
    // y step, and the offset is searched so that four probe voxels land on the edge with fractions 0 and 255.
    function view_t edge_view(int axis, int target, int gate);
      longint p [12];
      longint estimate;
      view_t view;
      int probe_step [4];
      int probe_y [4];
      int probe_index [4];
      int probe_fraction [4];
      probe_step = '{1, 1, 0, 2};
      probe_y = '{0, 1, 1, 0};
      probe_index = '{target, target + 1, target, target + 1};
      probe_fraction = '{255, 0, 0, 255};
      estimate = longint'(256 * target + 255) * 512 - 131072;
      for (longint offset = estimate - 8192; offset <= estimate + 8192; offset++) begin
        bit matched;
        clear_matrix(p);
        if (axis == 0) begin
          p[0] = 131072;
          p[1] = 512;
          p[3] = offset;
          p[6] = 3 * 131072;
          p[7] = fixed16(4.8);
        end else begin
          p[0] = 2 * 131072;
          p[3] = fixed16(40.0) + 74;
          p[5] = 512;
          p[6] = 131072;
          p[7] = offset;
        end
        p[11] = 131071;
        view = make_view(p, gate, 0, 0);
        matched = 1'b1;
        for (int k = 0; k < 4; k++) begin
          footprint_t footprint;
          if (axis == 0) begin
            footprint = engine_footprint(view, grid_position(probe_step[k], probe_y[k], 0));
            matched &= int'(footprint.column) == probe_index[k] && int'(footprint.column_fraction) == probe_fraction[k];
          end else begin
            footprint = engine_footprint(view, grid_position(0, probe_y[k], probe_step[k]));
            matched &= int'(footprint.row) == probe_index[k] && int'(footprint.row_fraction) == probe_fraction[k];
          end
        end
        if (matched) begin
          return view;
        end
      end
      problem($sformatf("no view puts axis %0d on edge %0d", axis, target));
      return view;
    endfunction

    function void edge_scene();
      pass_view[0] = edge_view(0, -1, 16'h8000);
      pass_view[1] = edge_view(0, 126, 16'h7fff);
      pass_view[2] = edge_view(1, -1, 16'h4000);
      pass_view[3] = edge_view(1, 14, 16'hffff);
      for (int engine = 0; engine < 4; engine++) begin
        hashed_window(engine, engine + 11, 20000);
      end
    endfunction

    // the tile sits at (5, -7, 1990) and does not move
    function void depth_scene();
      longint p [12];
      real waves [9];

      // depth 0 to 3 and negative: shift left by up to 16
      clear_matrix(p);
      p[8] = 1024;
      p[10] = 1;
      p[11] = -1024 * 21 - 1990;
      for (int i = 0; i < 4; i++) begin
        p[i] = 3 * p[8 + i];
        p[4 + i] = 2 * p[8 + i];
      end
      pass_view[0] = make_view(p, 3, -57, -5);
      hashed_window(0, 21, 3);

      // depth 2**20 to 2**23
      clear_matrix(p);
      p[8] = 1 << 17;
      p[9] = 1 << 13;
      p[11] = (1 << 20) - 5 * (1 << 17) + 7 * (1 << 13);
      p[0] = 3 * p[8] + (1 << 18);
      p[1] = 3 * p[9];
      p[3] = 3 * p[11] - 5 * (1 << 18);
      p[4] = 2 * p[8];
      p[5] = 2 * p[9];
      p[6] = 1 << 19;
      p[7] = 2 * p[11] - 1990 * (1 << 19);
      pass_view[1] = make_view(p, 16'h8000, -57, -5);
      random_waves(waves);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 128; c++) begin
          pass_window[1][r][c] = smooth_sample(waves, r, c);
        end
      end

      // depth near 2**29
      clear_matrix(p);
      p[8] = 1 << 22;
      p[10] = 1 << 18;
      p[0] = 1 << 23;
      p[2] = 1 << 19;
      p[4] = p[8];
      p[6] = p[10];
      pass_view[2] = make_view(p, 16'hffff, -60, -6);
      hashed_window(2, 23, 30000);

      // depth near 2**41: the shift passes the word
      clear_matrix(p);
      p[8] = 1 << 30;
      p[10] = 64'sd2147483647;
      p[0] = 1 << 28;
      p[2] = 1 << 30;
      p[6] = 1 << 29;
      pass_view[3] = make_view(p, 16'hffff, -60, -7);
      hashed_window(3, 24, 30000);
    endfunction

    // unit gain at depth 256: full-scale samples saturate the contribution
    function void saturation_scene(int pass);
      longint p [12];
      footprint_t probe;
      int signs [2][2][3];
      signs = '{'{'{1, 1, -1}, '{1, -1, -1}}, '{'{-1, 1, 1}, '{-1, 1, 1}}};
      clear_matrix(p);
      p[0] = 896;
      p[3] = 2560;
      p[5] = 64;
      p[6] = 768;
      p[7] = 512;
      p[11] = 256;
      pass_view[0] = make_view(p, 16'hffff, 0, 0);
      pass_view[1] = make_view(p, 16'hffff, 0, 0);
      pass_view[2] = make_view(p, (pass == 0) ? 1 : 0, 0, 0);

      // a column far beyond 24 bits: clamped, it lands at column 65 of a window at 32767, and the
      // negative clamp lands left of any window
      clear_matrix(p);
      p[3] = (pass == 0) ? 64'sd2147483647 : -64'sd2147483648;
      p[5] = 60;
      p[6] = 1533;
      p[7] = 2044;
      p[11] = 511;
      pass_view[3] = make_view(p, 16'h8000, (pass == 0) ? 32767 : -32768, 0);
      probe = engine_footprint(pass_view[3], grid_position(0, 0, 0));
      if (probe.outside == (pass == 0)) begin
        problem("the clamped column did not land where intended");
      end
      for (int engine = 0; engine < 2; engine++) begin
        for (int r = 0; r < 16; r++) begin
          for (int c = 0; c < 128; c++) begin
            int region;
            region = (c < 48) ? 0 : (c < 86) ? 1 : 2;
            pass_window[engine][r][c] = (signs[pass][engine][region] > 0) ? 16'sh7fff : -16'sh8000;
          end
        end
      end
      hashed_window(2, 31 + pass, 5000);
      hashed_window(3, 33 + pass, 100);
    endfunction

    // both engines clamp, in opposite directions, so that the sum stays small
    function void clamp_scene();
      saturation_scene(0);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 128; c++) begin
          pass_window[0][r][c] = 16'sh7fff;
          pass_window[1][r][c] = -16'sh8000;
        end
      end
    endfunction

    function void send_view_bad_last(int engine, view_t view, int last_beat);
      logic [127:0] fields;
      fields = '0;
      fields[9:8] = 2'(engine);
      push_header(PKT_VIEW, fields, 128'h300, last_beat == 0);
      for (int b = 0; b < 4; b++) begin
        push_beat(view_beat(view, b), b + 1 == last_beat, PKT_VIEW, b + 1);
      end
    endfunction

    function void send_window_without_last(int engine);
      logic [127:0] fields;
      fields = '0;
      fields[9:8] = 2'(engine);
      push_header(PKT_WINDOW, fields, 128'h300, 1'b0);
      for (int b = 0; b < 256; b++) begin
        push_beat(window_beat(engine, b), 1'b0, PKT_WINDOW, b + 1);
      end
    endfunction

    function view_t random_view();
      view_t view;
      for (int b = 0; b < 4; b++) begin
        view[128 * b +: 128] = random_bits128();
      end
      return view;
    endfunction

    function void send_shuffled_pass(int slot, int t);
      int order [4];
      order = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = uniform(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      send_group(slot, t);
      for (int i = 0; i < 4; i++) begin
        if (chance(15)) begin
          send_view_data(order[i], random_view());
          send_view_data(order[i], pass_view[order[i]]);
          send_window(order[i]);
        end else if (chance(50)) begin
          send_window(order[i]);
          send_view_data(order[i], pass_view[order[i]]);
        end else begin
          send_view_data(order[i], pass_view[order[i]]);
          send_window(order[i]);
        end
        if (chance(20)) begin
          send_nop();
        end
      end
      model_pass();
    endfunction

  endclass

endpackage
