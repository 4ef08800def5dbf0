// Testbench model of the OpenRAM macro, quiet on every access
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  parameter DELAY = 3;
  parameter T_HOLD = 1;

  reg [31:0] mem [0:255];

  // Port 0, read-write
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  integer    byte_index;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    // The macro's output turns unknown shortly after each rising edge
    dout0 <= #(T_HOLD) 32'bx;
  end

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0_q[byte_index]) begin
          mem[addr0_q][8*byte_index +: 8] <= din0_q[8*byte_index +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #(DELAY) mem[addr0_q];
    end
  end

  // Port 1, read only
  reg        csb1_q;
  reg [7:0]  addr1_q;

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    // The macro's output turns unknown shortly after each rising edge
    dout1 <= #(T_HOLD) 32'bx;
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #(DELAY) mem[addr1_q];
    end
  end

endmodule
