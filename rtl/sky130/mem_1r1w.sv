// One-read one-write memory, sky130 OpenRAM macros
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
  logic write_select_n;
  logic read_select_n;

  assign write_select_n = !we || scan_en;
  assign read_select_n = !re || scan_en;

  // Port 0 only writes, port 1 only reads
  logic [WIDTH-1:0] macro_dout;

  if (DEPTH > 256) begin : g_512
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk),
      .csb0   (write_select_n),
      .web0   (1'b0),
      .wmask0 (wmask),
      .addr0  (waddr),
      .din0   (wdata),
      .dout0  (),
      .clk1   (clk),
      .csb1   (read_select_n),
      .addr1  (raddr),
      .dout1  (macro_dout)
    );
  end else begin : g_256
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk),
      .csb0   (write_select_n),
      .web0   (1'b0),
      .wmask0 (wmask),
      .addr0  (waddr),
      .din0   (wdata),
      .dout0  (),
      .clk1   (clk),
      .csb1   (read_select_n),
      .addr1  (raddr),
      .dout1  (macro_dout)
    );
  end

  // The macro drives dout1 after the falling edge, so the data is taken
  // at the next rising edge. Keep this flop free of any logic in front.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
