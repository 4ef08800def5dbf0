// Pulse-pair sums per gate, kept in three memories by read-modify-write.
// The power |y|^2 and the lag-one product y(n) conj(y(n-1)) are formed in
// two-stage multipliers while the old sums are read, then added and written
// back four cycles after the sample arrives. The dwell-end pass shares the
// read port, and our own read wins.
module pulse_pair
  import crocoite_pkg::*;
#(
  parameter int NOTCH_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  ctrl_t       in_ctrl,
  input  logic [31:0] in_y,
  input  logic [31:0] in_yprev,
  input  logic        de_rd_en,
  input  logic [7:0]  de_rd_addr,
  input  logic [31:0] r0_rdata,
  input  logic [31:0] r1re_rdata,
  input  logic [31:0] r1im_rdata,
  output logic        pp_we_r0,
  output logic        pp_we_r1,
  output logic [7:0]  pp_waddr,
  output logic [31:0] r0_wdata,
  output logic [31:0] r1re_wdata,
  output logic [31:0] r1im_wdata,
  output logic        pp_re,
  output logic [7:0]  pp_raddr,
  output logic        pass_start,
  output logic        pass_set,
  output logic        pass_prf,
  output logic [7:0]  pass_beam,
  output logic        pass_pair
);

  localparam logic [5:0] FIRST_R0 = 6'(NOTCH_TAPS - 1);
  localparam logic [5:0] FIRST_R1 = 6'(NOTCH_TAPS);
  localparam logic signed [32:0] ROUND = 33'(1 << (PP_SHIFT - 1));

  // Control delay
  ctrl_t ctrl_d1;
  ctrl_t ctrl_d2;
  ctrl_t ctrl_d3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_d1 <= '0;
      ctrl_d2 <= '0;
      ctrl_d3 <= '0;
    end else begin
      ctrl_d1 <= in_ctrl;
      ctrl_d2 <= ctrl_d1;
      ctrl_d3 <= ctrl_d2;
    end
  end

  // Read port, also used by the dwell-end pass
  logic own_re;

  assign own_re = ctrl_d1.valid;
  assign pp_re = own_re || de_rd_en;
  assign pp_raddr = own_re ? ctrl_d1.gate : de_rd_addr;

  // The dwell-end pass starts after a block's last write and ends while the
  // next block is still filling the notch history, so the reads never meet.
  own_read_alone: assert property (@(posedge clk) !(own_re && de_rd_en));

  // Products
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_qq;
  logic signed [31:0] prod_iwi;
  logic signed [31:0] prod_qwq;
  logic signed [31:0] prod_qwi;
  logic signed [31:0] prod_iwq;

  mul_pipe u_mul_ii (
    .clk (clk),
    .a   (in_y[15:0]),
    .b   (in_y[15:0]),
    .p   (prod_ii)
  );

  mul_pipe u_mul_qq (
    .clk (clk),
    .a   (in_y[31:16]),
    .b   (in_y[31:16]),
    .p   (prod_qq)
  );

  mul_pipe u_mul_iwi (
    .clk (clk),
    .a   (in_y[15:0]),
    .b   (in_yprev[15:0]),
    .p   (prod_iwi)
  );

  mul_pipe u_mul_qwq (
    .clk (clk),
    .a   (in_y[31:16]),
    .b   (in_yprev[31:16]),
    .p   (prod_qwq)
  );

  mul_pipe u_mul_qwi (
    .clk (clk),
    .a   (in_y[31:16]),
    .b   (in_yprev[15:0]),
    .p   (prod_qwi)
  );

  mul_pipe u_mul_iwq (
    .clk (clk),
    .a   (in_y[15:0]),
    .b   (in_yprev[31:16]),
    .p   (prod_iwq)
  );

  // Rounded terms
  logic [24:0] term_r0;
  logic signed [25:0] term_r1re;
  logic signed [25:0] term_r1im;

  always_ff @(posedge clk) begin
    term_r0 <= 25'((33'(prod_ii) + 33'(prod_qq) + ROUND) >>> PP_SHIFT);
    term_r1re <= 26'((33'(prod_iwi) + 33'(prod_qwq) + ROUND) >>> PP_SHIFT);
    term_r1im <= 26'((33'(prod_qwi) - 33'(prod_iwq) + ROUND) >>> PP_SHIFT);
  end

  // Accumulation
  logic first_r0;
  logic first_r1;

  assign first_r0 = (ctrl_d3.pulse == FIRST_R0);
  assign first_r1 = (ctrl_d3.pulse == FIRST_R1);

  always_ff @(posedge clk) begin
    r0_wdata <= first_r0 ? 32'(term_r0) : r0_rdata + 32'(term_r0);
    r1re_wdata <= first_r1 ? 32'(term_r1re) : r1re_rdata + 32'(term_r1re);
    r1im_wdata <= first_r1 ? 32'(term_r1im) : r1im_rdata + 32'(term_r1im);
  end

  // Write back
  logic last_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_we_r0 <= 1'b0;
      pp_we_r1 <= 1'b0;
      pp_waddr <= '0;
      last_write <= 1'b0;
    end else begin
      pp_we_r0 <= ctrl_d3.valid;
      pp_we_r1 <= ctrl_d3.valid && !first_r0;
      pp_waddr <= ctrl_d3.gate;
      last_write <= ctrl_d3.valid && ctrl_d3.last;
    end
  end

  // Pass start, once the last write is out. The block's fields are held
  // until the next block ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_set <= 1'b0;
      pass_prf <= 1'b0;
      pass_beam <= '0;
      pass_pair <= 1'b0;
    end else begin
      pass_start <= last_write;
      if (ctrl_d3.valid && ctrl_d3.last) begin
        pass_set <= ctrl_d3.set;
        pass_prf <= ctrl_d3.prf;
        pass_beam <= ctrl_d3.beam;
        pass_pair <= ctrl_d3.pair;
      end
    end
  end

endmodule
