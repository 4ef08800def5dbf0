// Clutter phase prediction: for every sample, the phase that main-beam clutter
// has reached at this pulse, as a 16-bit binary angle for the derotator. The
// platform speed along the beam comes from ground speed, tilt and azimuth (an
// interpolated cosine table), is scaled by the depression curve at the gate and
// turned into phase per pulse, and the pulse index then multiplies it. Every
// product takes two stages in mul_pipe, and the sample waits beside the chain.
module clutter_predictor
  import crocoite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  ctrl_t       in_ctrl,
  input  logic [31:0] in_data,
  input  param_t      params [2],
  output ctrl_t       out_ctrl,
  output logic [31:0] out_data,
  output logic [15:0] out_angle
);

  localparam int LATENCY = 14;

  // COS_TABLE[k] = round(32768 * cos(k * pi / 32)), k = 0..16
  localparam logic [16:0] COS_TABLE [17] = '{
    17'd32768, 17'd32610, 17'd32138, 17'd31357,
    17'd30274, 17'd28899, 17'd27246, 17'd25330,
    17'd23170, 17'd20788, 17'd18205, 17'd15447,
    17'd12540, 17'd9512,  17'd6393,  17'd3212,
    17'd0
  };

  // COS_STEP[k] = COS_TABLE[k+1] - COS_TABLE[k], and 0 at k = 16
  localparam logic signed [16:0] COS_STEP [17] = '{
    -17'sd158,  -17'sd472,  -17'sd781,  -17'sd1083,
    -17'sd1375, -17'sd1653, -17'sd1916, -17'sd2160,
    -17'sd2382, -17'sd2583, -17'sd2758, -17'sd2907,
    -17'sd3028, -17'sd3119, -17'sd3181, -17'sd3212,
    17'sd0
  };

  // sample and control beside the chain
  ctrl_t            ctrl_q [1:LATENCY];
  logic [31:0]      data_q [1:LATENCY];
  logic [LATENCY:1] valid_q;

  always_ff @(posedge clk) begin
    ctrl_q[1] <= in_ctrl;
    data_q[1] <= in_data;
  end

  for (genvar k = 2; k <= LATENCY; k++) begin : g_delay
    always_ff @(posedge clk) begin
      ctrl_q[k] <= ctrl_q[k-1];
      data_q[k] <= data_q[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-1:1], in_ctrl.valid};
    end
  end

  always_comb begin
    out_ctrl = ctrl_q[LATENCY];
    out_ctrl.valid = valid_q[LATENCY];
  end

  assign out_data = data_q[LATENCY];

  // cycle 0: table look-ups
  param_t             set_params;
  logic [1:0]         az_quadrant;
  logic [6:0]         az_index;
  logic [3:0]         dep_index;
  logic [15:0]        dep_base;
  logic [15:0]        dep_next;
  logic signed [16:0] dep_step;

  assign set_params = params[in_ctrl.set];
  assign az_quadrant = in_ctrl.beam[7:6];
  assign dep_index = in_ctrl.gate[7:4];
  assign dep_base = set_params.dep[dep_index];
  assign dep_next = set_params.dep[dep_index + 4'd1];

  always_comb begin
    if (az_quadrant[0]) begin
      az_index = 7'd64 - {1'b0, in_ctrl.beam[5:0]};
    end else begin
      az_index = {1'b0, in_ctrl.beam[5:0]};
    end
    if (dep_index == 4'd15) begin
      dep_step = '0;
    end else begin
      dep_step = signed'({1'b0, dep_next}) - signed'({1'b0, dep_base});
    end
  end

  logic [15:0]        ground_speed_q1;
  logic [15:0]        tilt_cos_q1;
  logic [16:0]        cos_base_q1;
  logic signed [16:0] cos_step_q1;
  logic [1:0]         cos_frac_q1;
  logic               cos_negative_q1;
  logic [15:0]        dep_base_q1;
  logic signed [16:0] dep_step_q1;
  logic [3:0]         dep_frac_q1;

  always_ff @(posedge clk) begin
    ground_speed_q1 <= set_params.ground_speed;
    tilt_cos_q1 <= set_params.tilt_cos;
    cos_base_q1 <= az_index[6] ? COS_TABLE[16] : COS_TABLE[az_index[5:2]];
    cos_step_q1 <= az_index[6] ? COS_STEP[16] : COS_STEP[az_index[5:2]];
    cos_frac_q1 <= az_index[1:0];
    cos_negative_q1 <= az_quadrant[0] ^ az_quadrant[1];
    dep_base_q1 <= dep_base;
    dep_step_q1 <= dep_step;
    dep_frac_q1 <= in_ctrl.gate[3:0];
  end

  // cycles 1-2: first products
  logic [31:0] track_prod;
  logic [18:0] cos_prod;
  logic [20:0] dep_prod;

  mul_pipe #(
    .A_W(16),
    .B_W(16),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_track_mul (
    .clk(clk),
    .a(ground_speed_q1),
    .b(tilt_cos_q1),
    .p(track_prod)
  );

  mul_pipe #(
    .A_W(17),
    .B_W(2),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0)
  ) u_cos_mul (
    .clk(clk),
    .a(cos_step_q1),
    .b(cos_frac_q1),
    .p(cos_prod)
  );

  mul_pipe #(
    .A_W(17),
    .B_W(4),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0)
  ) u_dep_mul (
    .clk(clk),
    .a(dep_step_q1),
    .b(dep_frac_q1),
    .p(dep_prod)
  );

  logic [16:0] cos_base_q2;
  logic [16:0] cos_base_q3;
  logic        cos_negative_q2;
  logic        cos_negative_q3;
  logic [15:0] dep_base_q2;
  logic [15:0] dep_base_q3;

  always_ff @(posedge clk) begin
    cos_base_q2 <= cos_base_q1;
    cos_base_q3 <= cos_base_q2;
    cos_negative_q2 <= cos_negative_q1;
    cos_negative_q3 <= cos_negative_q2;
    dep_base_q2 <= dep_base_q1;
    dep_base_q3 <= dep_base_q2;
  end

  // cycle 3: interpolation and azimuth sign
  logic signed [16:0] cos_offset;
  logic signed [17:0] cos_magnitude;
  logic signed [16:0] dep_offset;
  logic [15:0]        dep_value;

  assign cos_offset = 17'(signed'(cos_prod) >>> 2);
  assign cos_magnitude = signed'({1'b0, cos_base_q3}) + 18'(cos_offset);
  assign dep_offset = 17'(signed'(dep_prod) >>> 4);
  assign dep_value = 16'(signed'({1'b0, dep_base_q3}) + dep_offset);

  logic [16:0]        track_speed_q4;
  logic signed [17:0] cos_az_q4;
  logic [15:0]        dep_q4;

  always_ff @(posedge clk) begin
    track_speed_q4 <= track_prod[31:15];
    if (cos_negative_q3) begin
      cos_az_q4 <= -cos_magnitude;
    end else begin
      cos_az_q4 <= cos_magnitude;
    end
    dep_q4 <= dep_value;
  end

  // cycles 4-5: speed along the beam
  logic [34:0] beam_prod;
  logic [15:0] dep_q5;
  logic [15:0] dep_q6;

  mul_pipe #(
    .A_W(18),
    .B_W(17),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0)
  ) u_beam_mul (
    .clk(clk),
    .a(cos_az_q4),
    .b(track_speed_q4),
    .p(beam_prod)
  );

  always_ff @(posedge clk) begin
    dep_q5 <= dep_q4;
    dep_q6 <= dep_q5;
  end

  // cycles 6-7: depression correction
  logic [34:0] gate_prod;

  mul_pipe #(
    .A_W(19),
    .B_W(16),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0)
  ) u_gate_mul (
    .clk(clk),
    .a(beam_prod[33:15]),
    .b(dep_q6),
    .p(gate_prod)
  );

  // The scale and bias are taken late, from the sample's own set, to save
  // delay registers. A set is never rewritten while it has samples in flight.
  logic [15:0] scale_q8;

  always_ff @(posedge clk) begin
    if (ctrl_q[7].prf) begin
      scale_q8 <= params[ctrl_q[7].set].phase_scale_b;
    end else begin
      scale_q8 <= params[ctrl_q[7].set].phase_scale_a;
    end
  end

  // cycles 8-9: phase step per pulse
  logic [35:0] step_prod;
  logic [7:0]  bias_q10;

  mul_pipe #(
    .A_W(20),
    .B_W(16),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0)
  ) u_step_mul (
    .clk(clk),
    .a(gate_prod[34:15]),
    .b(scale_q8),
    .p(step_prod)
  );

  always_ff @(posedge clk) begin
    bias_q10 <= params[ctrl_q[9].set].bias[ctrl_q[9].beam[7:2]];
  end

  // cycle 10: azimuth bias
  logic [23:0] phase_step_q11;

  always_ff @(posedge clk) begin
    phase_step_q11 <= step_prod[23:0] + {{8{bias_q10[7]}}, bias_q10, 8'd0};
  end

  // cycles 11-12: phase at this pulse
  logic [29:0] phase_prod;

  mul_pipe #(
    .A_W(24),
    .B_W(6),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_phase_mul (
    .clk(clk),
    .a(phase_step_q11),
    .b(ctrl_q[11].pulse),
    .p(phase_prod)
  );

  // cycle 13: round to 16 bits
  logic [23:0] phase_rounded;

  assign phase_rounded = phase_prod[23:0] + 24'd128;

  always_ff @(posedge clk) begin
    out_angle <= phase_rounded[23:8];
  end

endmodule
