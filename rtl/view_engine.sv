module view_engine (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         ld_valid,
  input  logic         ld_buf,
  input  logic         ld_kind,
  input  logic [7:0]   ld_index,
  input  logic [127:0] ld_data,
  input  logic         pos_valid,
  input  logic         pos_buf,
  input  logic [19:0]  pos_x,
  input  logic [19:0]  pos_y,
  input  logic [19:0]  pos_z,
  output logic         con_valid,
  output logic         con_outside,
  output logic [31:0]  con_value,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // pipeline ranks, counted in cycles after the pins
  localparam int CYCLES = bp_pkg::ENGINE_CYCLES_PER_VOXEL;
  localparam int PROJECTED = CYCLES + 5;
  localparam int EXPONENT = PROJECTED + 1;
  localparam int RECIPROCAL = PROJECTED + 7;
  localparam int DISTANCE = PROJECTED + 9;
  localparam int BOUNDED = PROJECTED + 10;
  localparam int GATHERED = PROJECTED + 15;
  localparam int INTERPOLATED = PROJECTED + 19;
  localparam int WEIGHTED = PROJECTED + 22;

  // chains are inserted by the flow
  assign scan_out = '0;

  // pin registers
  logic             reset_n;
  logic             load_valid;
  logic             load_buffer;
  logic             load_kind;
  logic [7:0]       load_index;
  logic [127:0]     load_data;
  logic             position_valid;
  logic             position_buffer;
  logic [2:0][19:0] position;

  engine_input u_input (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .ld_valid       (ld_valid),
    .ld_buf         (ld_buf),
    .ld_kind        (ld_kind),
    .ld_index       (ld_index),
    .ld_data        (ld_data),
    .pos_valid      (pos_valid),
    .pos_buf        (pos_buf),
    .pos_x          (pos_x),
    .pos_y          (pos_y),
    .pos_z          (pos_z),
    .reset_n        (reset_n),
    .load_valid     (load_valid),
    .load_buffer    (load_buffer),
    .load_kind      (load_kind),
    .load_index     (load_index),
    .load_data      (load_data),
    .position_valid (position_valid),
    .position_buffer(position_buffer),
    .position       (position)
  );

  // voxel valid and buffer by rank
  logic [WEIGHTED:2]       valid_stage;
  logic [WEIGHTED:1]       voxel_valid;
  logic [INTERPOLATED-2:2] buffer_stage;
  logic [INTERPOLATED-2:1] voxel_buffer;

  assign voxel_valid = {valid_stage, position_valid};
  assign voxel_buffer = {buffer_stage, position_buffer};

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= voxel_valid[WEIGHTED-1:1];
    end
  end

  always_ff @(posedge clk_core) begin
    buffer_stage <= voxel_buffer[INTERPOLATED-3:1];
  end

  // the projection takes a voxel at most once every CYCLES cycles. The check starts at the
  // first edge that sees the reset at the pin and in its register, because the pipeline and
  // the register may power up in any state. reset_seen feeds only the assertion, so
  // synthesis leaves no cell for it
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_n === 1'b0 && reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
                   !(position_valid && |voxel_valid[CYCLES:2]));

  // the ranks must add up to the latency of the package
  assert property (@(posedge clk_core) WEIGHTED + 1 == bp_pkg::ENGINE_LATENCY);

  // view parameters
  logic [1:0][2:0][3:0][31:0] matrix;
  logic [1:0][15:0]           gating;
  logic [1:0][15:0]           origin_u;
  logic [1:0][15:0]           origin_v;

  engine_params u_params (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .load_valid (load_valid),
    .load_kind  (load_kind),
    .load_buffer(load_buffer),
    .load_beat  (load_index[1:0]),
    .load_data  (load_data),
    .matrix     (matrix),
    .gating     (gating),
    .origin_u   (origin_u),
    .origin_v   (origin_v)
  );

  // projection
  logic [2:0][44:0] projected;

  engine_project u_project (
    .clk            (clk_core),
    .valid          (voxel_valid[CYCLES+3:1]),
    .position_buffer(voxel_buffer[1]),
    .position       (position),
    .sum_buffer     (voxel_buffer[PROJECTED-1]),
    .matrix         (matrix),
    .projected      (projected)
  );

  // depth reciprocal
  logic [5:0]  exponent;
  logic        positive;
  logic [16:0] reciprocal;

  engine_reciprocal u_reciprocal (
    .clk       (clk_core),
    .depth     (projected[2]),
    .exponent  (exponent),
    .positive  (positive),
    .reciprocal(reciprocal)
  );

  // window coordinates
  logic [15:0] distance;
  logic        in_window;
  logic [6:0]  column;
  logic [3:0]  row;
  logic [7:0]  fraction_u;
  logic [7:0]  fraction_v;

  engine_coordinates u_coordinates (
    .clk               (clk_core),
    .homogeneous_column(projected[0]),
    .homogeneous_row   (projected[1]),
    .exponent          (exponent),
    .positive          (positive),
    .reciprocal        (reciprocal),
    .buffer            (voxel_buffer[RECIPROCAL+1]),
    .origin_u          (origin_u),
    .origin_v          (origin_v),
    .distance          (distance),
    .in_window            (in_window),
    .column            (column),
    .row               (row),
    .fraction_u        (fraction_u),
    .fraction_v        (fraction_v)
  );

  // window store
  logic [15:0] sample_00;
  logic [15:0] sample_01;
  logic [15:0] sample_10;
  logic [15:0] sample_11;

  engine_window u_window (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .load_valid (load_valid),
    .load_kind  (load_kind),
    .load_buffer(load_buffer),
    .load_index (load_index),
    .load_data  (load_data),
    .read_valid (voxel_valid[BOUNDED] && in_window),
    .column     (column),
    .row        (row),
    .read_buffer(voxel_buffer[BOUNDED+1]),
    .data_buffer(voxel_buffer[BOUNDED+3]),
    .sample_00  (sample_00),
    .sample_01  (sample_01),
    .sample_10  (sample_10),
    .sample_11  (sample_11)
  );

  // side values that wait for the samples
  logic [7:0]  interpolate_fraction_u;
  logic [7:0]  interpolate_fraction_v;
  logic [15:0] weight_distance;
  logic [5:0]  weight_exponent;
  logic        weight_in_window;

  engine_delay #(
    .WIDTH(8),
    .DEPTH(GATHERED + 1 - BOUNDED)
  ) u_fraction_u (
    .clk    (clk_core),
    .source (fraction_u),
    .delayed(interpolate_fraction_u)
  );

  engine_delay #(
    .WIDTH(8),
    .DEPTH(INTERPOLATED - 1 - BOUNDED)
  ) u_fraction_v (
    .clk    (clk_core),
    .source (fraction_v),
    .delayed(interpolate_fraction_v)
  );

  engine_delay #(
    .WIDTH(16),
    .DEPTH(INTERPOLATED - 2 - DISTANCE)
  ) u_distance (
    .clk    (clk_core),
    .source (distance),
    .delayed(weight_distance)
  );

  engine_delay #(
    .WIDTH(6),
    .DEPTH(WEIGHTED - 1 - EXPONENT)
  ) u_exponent (
    .clk    (clk_core),
    .source (exponent),
    .delayed(weight_exponent)
  );

  engine_delay #(
    .WIDTH(1),
    .DEPTH(WEIGHTED - 1 - BOUNDED)
  ) u_inside (
    .clk    (clk_core),
    .source (in_window),
    .delayed(weight_in_window)
  );

  // bilinear interpolation
  logic [23:0] interpolated;

  engine_interpolate u_interpolate (
    .clk         (clk_core),
    .sample_00   (sample_00),
    .sample_01   (sample_01),
    .sample_10   (sample_10),
    .sample_11   (sample_11),
    .fraction_u  (interpolate_fraction_u),
    .fraction_v  (interpolate_fraction_v),
    .interpolated(interpolated)
  );

  // gating and distance weights
  logic [31:0] value;
  logic        outside;

  engine_weight u_weight (
    .clk         (clk_core),
    .interpolated(interpolated),
    .distance    (weight_distance),
    .buffer      (voxel_buffer[INTERPOLATED-2]),
    .gating      (gating),
    .exponent    (weight_exponent),
    .in_window      (weight_in_window),
    .value       (value),
    .outside     (outside)
  );

  engine_output u_output (
    .clk        (clk_core),
    .reset_n    (reset_n),
    .valid      (voxel_valid[WEIGHTED]),
    .outside    (outside),
    .value      (value),
    .con_valid  (con_valid),
    .con_outside(con_outside),
    .con_value  (con_value)
  );

endmodule
