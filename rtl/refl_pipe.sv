// Reflectivity bus pass-through, stage A at the west pins and stage B at the east pins
module refl_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] refl_in_data,
  input  logic         refl_in_valid,
  input  logic [7:0]   refl_in_side,
  output logic [127:0] refl_out_data,
  output logic         refl_out_valid,
  output logic [7:0]   refl_out_side
);

  logic         valid_a;
  logic [127:0] data_a;
  logic [7:0]   side_a;
  logic         clk_a;
  logic         clk_b;

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      refl_out_valid <= 1'b0;
    end else begin
      valid_a <= refl_in_valid;
      refl_out_valid <= valid_a;
    end
  end

  // stage A
  clock_gate u_gate_a (
    .clk    (clk),
    .en     (refl_in_valid),
    .test_en(scan_en),
    .gclk   (clk_a)
  );

  always_ff @(posedge clk_a) begin
    data_a <= refl_in_data;
    side_a <= refl_in_side;
  end

  // stage B
  clock_gate u_gate_b (
    .clk    (clk),
    .en     (valid_a),
    .test_en(scan_en),
    .gclk   (clk_b)
  );

  always_ff @(posedge clk_b) begin
    refl_out_data <= data_a;
    refl_out_side <= side_a;
  end

endmodule
