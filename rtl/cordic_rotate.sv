// Rotation CORDIC: turns each sample (in_i, in_q) by -in_angle, one sample per
// clock. A first stage moves the angle into +/-45 degrees by an exact rotation
// through a multiple of 90 degrees, sixteen unrolled stages follow with one
// iteration each, and the last two stages take out the CORDIC gain together
// with a further 1/sqrt(2), so every result fits 16 bits after rounding and
// saturation. The first and last steps follow the initialisation (ST_INIT)
// and gain-removal (ST_RM_GAIN) steps of "YAC - Yet Another CORDIC Core",
// VHDL implementation (cordic_iterative_int).
module cordic_rotate #(
  parameter int USER_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [USER_W-1:0] in_user,
  input  logic [15:0]       in_i,
  input  logic [15:0]       in_q,
  input  logic [15:0]       in_angle,
  output logic              out_valid,
  output logic [USER_W-1:0] out_user,
  output logic [15:0]       out_i,
  output logic [15:0]       out_q
);

  localparam int STAGES = 16;
  localparam int LATENCY = STAGES + 3;

  // ATAN[i] = round(atan(2^-i) / (2*pi) * 2^18), angle units of 2^-18 cycle
  localparam logic signed [17:0] ATAN [STAGES] = '{
    18'sd32768, 18'sd19344, 18'sd10221, 18'sd5188,
    18'sd2604,  18'sd1303,  18'sd652,   18'sd326,
    18'sd163,   18'sd81,    18'sd41,    18'sd20,
    18'sd10,    18'sd5,     18'sd3,     18'sd1
  };

  logic signed [20:0] x_q [STAGES+1];
  logic signed [20:0] y_q [STAGES+1];
  logic signed [17:0] z_q [STAGES+1];
  logic [LATENCY-1:0] valid_q;
  logic [USER_W-1:0]  user_q [LATENCY];

  // quadrant pre-rotation
  logic [15:0]        turn;
  logic [1:0]         quadrant;
  logic signed [15:0] residual;
  logic signed [16:0] i_ext;
  logic signed [16:0] q_ext;
  logic signed [16:0] x_start;
  logic signed [16:0] y_start;

  assign turn = 16'd8192 - in_angle;
  assign quadrant = turn[15:14];
  assign residual = signed'({2'b00, turn[13:0]}) - 16'sd8192;
  assign i_ext = 17'(signed'(in_i));
  assign q_ext = 17'(signed'(in_q));

  always_comb begin
    case (quadrant)
      2'd0: begin
        x_start = i_ext;
        y_start = q_ext;
      end
      2'd1: begin
        x_start = -q_ext;
        y_start = i_ext;
      end
      2'd2: begin
        x_start = -i_ext;
        y_start = -q_ext;
      end
      default: begin
        x_start = q_ext;
        y_start = -i_ext;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    x_q[0] <= 21'(x_start) <<< 2;
    y_q[0] <= 21'(y_start) <<< 2;
    z_q[0] <= 18'(residual) <<< 2;
  end

  // iterations
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic signed [20:0] x_shift;
    logic signed [20:0] y_shift;

    assign x_shift = x_q[i] >>> i;
    assign y_shift = y_q[i] >>> i;

    always_ff @(posedge clk) begin
      if (!z_q[i][17]) begin
        x_q[i+1] <= x_q[i] - y_shift;
        y_q[i+1] <= y_q[i] + x_shift;
        z_q[i+1] <= z_q[i] - ATAN[i];
      end else begin
        x_q[i+1] <= x_q[i] + y_shift;
        y_q[i+1] <= y_q[i] - x_shift;
        z_q[i+1] <= z_q[i] + ATAN[i];
      end
    end
  end

  // gain removal, first half
  // The factor round(2^16 / (K * sqrt(2))) = 28141, with K the gain of the 16
  // iterations, is applied as 2^15 - 2^12 - 2^9 - 2^4 - 2^1 - 2^0 over two
  // stages. The rounding constant 2^17 rides in the first sum.
  localparam logic signed [36:0] ROUND = 37'sd131072;

  logic signed [36:0] x_wide;
  logic signed [36:0] y_wide;
  logic signed [36:0] x_upper_q;
  logic signed [36:0] x_lower_q;
  logic signed [36:0] y_upper_q;
  logic signed [36:0] y_lower_q;

  assign x_wide = 37'(x_q[STAGES]);
  assign y_wide = 37'(y_q[STAGES]);

  always_ff @(posedge clk) begin
    x_upper_q <= (x_wide <<< 15) - (x_wide <<< 12) - (x_wide <<< 9) + ROUND;
    x_lower_q <= (x_wide <<< 4) + (x_wide <<< 1) + x_wide;
    y_upper_q <= (y_wide <<< 15) - (y_wide <<< 12) - (y_wide <<< 9) + ROUND;
    y_lower_q <= (y_wide <<< 4) + (y_wide <<< 1) + y_wide;
  end

  // gain removal, second half, with saturation
  // A full-scale sample turned near a diagonal can land one or two steps
  // outside the 16-bit range (+32768 for I = Q = -32768 turned by 135
  // degrees), so the result keeps three more bits until it is clamped.
  logic signed [36:0] x_scaled;
  logic signed [36:0] y_scaled;
  logic signed [18:0] x_result;
  logic signed [18:0] y_result;
  logic [15:0]        x_clamped;
  logic [15:0]        y_clamped;

  assign x_scaled = x_upper_q - x_lower_q;
  assign y_scaled = y_upper_q - y_lower_q;
  assign x_result = x_scaled[36:18];
  assign y_result = y_scaled[36:18];

  always_comb begin
    if (x_result > 19'sd32767) begin
      x_clamped = 16'h7FFF;
    end else if (x_result < -19'sd32768) begin
      x_clamped = 16'h8000;
    end else begin
      x_clamped = x_result[15:0];
    end
    if (y_result > 19'sd32767) begin
      y_clamped = 16'h7FFF;
    end else if (y_result < -19'sd32768) begin
      y_clamped = 16'h8000;
    end else begin
      y_clamped = y_result[15:0];
    end
  end

  always_ff @(posedge clk) begin
    out_i <= x_clamped;
    out_q <= y_clamped;
  end

  // user data beside the samples
  always_ff @(posedge clk) begin
    user_q[0] <= in_user;
  end

  for (genvar k = 1; k < LATENCY; k++) begin : g_user
    always_ff @(posedge clk) begin
      user_q[k] <= user_q[k-1];
    end
  end

  assign out_user = user_q[LATENCY-1];

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[LATENCY-1];

endmodule
