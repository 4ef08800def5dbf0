// One-read one-write memory, IHP SG13G2 two-port macros
module mem_1r1w #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32,
  localparam int ADDR_W = (DEPTH > 256) ? 9 : 8
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               we,
  input  logic [ADDR_W-1:0]  waddr,
  input  logic [WIDTH-1:0]   wdata,
  input  logic [WIDTH/8-1:0] wmask,
  input  logic               re,
  input  logic [ADDR_W-1:0]  raddr,
  output logic [WIDTH-1:0]   rdata
);

  // Both ports idle during scan shift
  logic write_on;
  logic read_on;

  assign write_on = we && !scan_en;
  assign read_on = re && !scan_en;

  // Byte enables to bit mask
  logic [WIDTH-1:0] bit_mask;

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      bit_mask[b] = wmask[b/8];
    end
  end

  // Port A only writes, port B only reads. The datasheet asks for the
  // delay pins tied high. BIST is not used.
  logic [WIDTH-1:0] macro_dout;

  if (DEPTH > 256) begin : g_512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write_on),
      .A_WEN       (write_on),
      .A_REN       (1'b0),
      .A_ADDR      (waddr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0),
      .B_CLK       (clk),
      .B_MEN       (read_on),
      .B_WEN       (1'b0),
      .B_REN       (read_on),
      .B_ADDR      (raddr),
      .B_DIN       ('0),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_dout),
      .B_BM        ('0),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end else begin : g_256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write_on),
      .A_WEN       (write_on),
      .A_REN       (1'b0),
      .A_ADDR      (waddr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0),
      .B_CLK       (clk),
      .B_MEN       (read_on),
      .B_WEN       (1'b0),
      .B_REN       (read_on),
      .B_ADDR      (raddr),
      .B_DIN       ('0),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_dout),
      .B_BM        ('0),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end

  // The macro gives read data after the rising edge. Registering it keeps
  // the two-cycle read latency of the sky130 wrapper.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
