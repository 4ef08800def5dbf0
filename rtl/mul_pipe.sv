// Two-stage multiplier, cut inside the partial-product sum
module mul_pipe #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic                 clk,
  input  logic [A_W-1:0]       a,
  input  logic [B_W-1:0]       b,
  output logic [A_W+B_W-1:0]   p
);

  // The B operand is split in two halves. Stage 1 forms the two partial
  // products, stage 2 adds them, so neither stage holds the whole tree.
  localparam int LO_W = B_W / 2;
  localparam int HI_W = B_W - LO_W;
  localparam int P_W = A_W + B_W;

  logic signed [A_W:0]       a_ext;
  logic signed [HI_W:0]      b_hi;
  logic signed [LO_W:0]      b_lo;
  logic signed [A_W+HI_W+1:0] hi_prod;
  logic signed [A_W+LO_W+1:0] lo_prod;
  logic signed [A_W+HI_W+1:0] hi_q;
  logic signed [A_W+LO_W+1:0] lo_q;
  logic signed [P_W+1:0]     hi_shifted;
  logic signed [P_W+1:0]     sum;

  assign a_ext = A_SIGNED ? {a[A_W-1], a} : {1'b0, a};
  assign b_hi = B_SIGNED ? {b[B_W-1], b[B_W-1:LO_W]} : {1'b0, b[B_W-1:LO_W]};
  assign b_lo = {1'b0, b[LO_W-1:0]};
  assign hi_prod = a_ext * b_hi;
  assign lo_prod = a_ext * b_lo;

  // stage 1: partial products
  always_ff @(posedge clk) begin
    hi_q <= hi_prod;
    lo_q <= lo_prod;
  end

  // stage 2: final sum
  assign hi_shifted = (P_W+2)'(hi_q) <<< LO_W;
  assign sum = hi_shifted + (P_W+2)'(lo_q);

  always_ff @(posedge clk) begin
    p <= sum[P_W-1:0];
  end

endmodule
