// Vectoring CORDIC: returns the phase and scaled magnitude of (in_x, in_y),
// one vector per clock. A vector in the left half-plane is first negated and
// its phase starts at half a cycle, as in the initialisation step of
// "YAC - Yet Another CORDIC Core", VHDL implementation (quadrant moves in
// vector mode). Sixteen unrolled stages then drive Y to zero, one iteration
// per stage, and the magnitude leaves with the CORDIC gain K (about 1.647).
module cordic_vector #(
  parameter int USER_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [USER_W-1:0] in_user,
  input  logic [19:0]       in_x,
  input  logic [19:0]       in_y,
  output logic              out_valid,
  output logic [USER_W-1:0] out_user,
  output logic [15:0]       out_phase,
  output logic [21:0]       out_mag
);

  localparam int STAGES = 16;

  // ATAN[i] = round(atan(2^-i) / (2*pi) * 2^18), angle units of 2^-18 cycle
  localparam logic [17:0] ATAN [STAGES] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188,
    18'd2604,  18'd1303,  18'd652,   18'd326,
    18'd163,   18'd81,    18'd41,    18'd20,
    18'd10,    18'd5,     18'd3,     18'd1
  };

  logic signed [23:0] x_q [STAGES+1];
  logic signed [23:0] y_q [STAGES+1];
  logic [17:0]        z_q [STAGES+1];
  logic [STAGES+1:0]  valid_q;
  logic [USER_W-1:0]  user_q [STAGES+2];

  // half-plane pre-rotation
  logic signed [20:0] x_ext;
  logic signed [20:0] y_ext;
  logic               left;

  assign x_ext = 21'(signed'(in_x));
  assign y_ext = 21'(signed'(in_y));
  assign left = in_x[19];

  always_ff @(posedge clk) begin
    if (left) begin
      x_q[0] <= 24'(-x_ext) <<< 2;
      y_q[0] <= 24'(-y_ext) <<< 2;
      z_q[0] <= 18'h20000;
    end else begin
      x_q[0] <= 24'(x_ext) <<< 2;
      y_q[0] <= 24'(y_ext) <<< 2;
      z_q[0] <= 18'h00000;
    end
    user_q[0] <= in_user;
  end

  // iterations
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic signed [23:0] x_shift;
    logic signed [23:0] y_shift;

    assign x_shift = x_q[i] >>> i;
    assign y_shift = y_q[i] >>> i;

    always_ff @(posedge clk) begin
      if (!y_q[i][23]) begin
        x_q[i+1] <= x_q[i] + y_shift;
        y_q[i+1] <= y_q[i] - x_shift;
        z_q[i+1] <= z_q[i] + ATAN[i];
      end else begin
        x_q[i+1] <= x_q[i] - y_shift;
        y_q[i+1] <= y_q[i] + x_shift;
        z_q[i+1] <= z_q[i] - ATAN[i];
      end
      user_q[i+1] <= user_q[i];
    end
  end

  // phase rounding
  logic [17:0] z_round;

  assign z_round = z_q[STAGES] + 18'd2;

  always_ff @(posedge clk) begin
    out_phase <= z_round[17:2];
    out_mag <= x_q[STAGES][23:2];
    user_q[STAGES+1] <= user_q[STAGES];
  end

  assign out_user = user_q[STAGES+1];

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES:0], in_valid};
    end
  end

  assign out_valid = valid_q[STAGES+1];

  logic unused_bits;

  assign unused_bits = ^z_round[1:0];

endmodule
