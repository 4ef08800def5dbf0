// Slow-time clutter notch over NOTCH_TAPS pulses of one gate.
// The same gate of the last NOTCH_TAPS-1 pulses is read from the history
// memories, and x(n) is then written over the oldest of them. Instead of
// rotating the read data we rotate the taps, so memory m is weighted by
// tap[k] with k = (n - m) mod (NOTCH_TAPS-1), where 0 stands for NOTCH_TAPS-1.
// y(n) is stored in the previous-output memory and leaves with y(n-1).
module notch_filter
  import crocoite_pkg::*;
#(
  parameter int NOTCH_TAPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  ctrl_t                        in_ctrl,
  input  logic [31:0]                  in_data,
  input  param_t                       params [2],
  input  logic [NOTCH_TAPS-2:0][31:0]  hist_rdata,
  input  logic [31:0]                  prev_rdata,
  output logic [NOTCH_TAPS-2:0]        hist_we,
  output logic [7:0]                   hist_waddr,
  output logic [31:0]                  hist_wdata,
  output logic                         hist_re,
  output logic [7:0]                   hist_raddr,
  output logic                         prev_we,
  output logic [7:0]                   prev_waddr,
  output logic [31:0]                  prev_wdata,
  output logic                         prev_re,
  output logic [7:0]                   prev_raddr,
  output ctrl_t                        out_ctrl,
  output logic [31:0]                  out_y,
  output logic [31:0]                  out_yprev
);

  localparam int HIST = NOTCH_TAPS - 1;
  localparam int SUM_W = 35;
  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(1 << 14);

  // Lag of the sample held in memory m when pulse n is in flight
  function automatic logic [2:0] lag_of(input logic [2:0] slot, input int m);
    int lag;
    lag = int'(slot) - m;
    if (lag <= 0) begin
      lag = lag + HIST;
    end
    return 3'(lag);
  endfunction

  // History read, issued from the input stage
  assign hist_re = in_ctrl.valid;
  assign hist_raddr = in_ctrl.gate;

  // Control and sample delay
  ctrl_t ctrl_d1;
  ctrl_t ctrl_d2;
  ctrl_t ctrl_d3;
  ctrl_t ctrl_d4;
  ctrl_t ctrl_d5;
  logic [31:0] data_d1;
  logic [31:0] data_d2;
  logic [2:0] slot_d1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_d1 <= '0;
      ctrl_d2 <= '0;
      ctrl_d3 <= '0;
      ctrl_d4 <= '0;
      ctrl_d5 <= '0;
    end else begin
      ctrl_d1 <= in_ctrl;
      ctrl_d2 <= ctrl_d1;
      ctrl_d3 <= ctrl_d2;
      ctrl_d4 <= ctrl_d3;
      ctrl_d5 <= ctrl_d4;
    end
  end

  always_ff @(posedge clk) begin
    data_d1 <= in_data;
    data_d2 <= data_d1;
  end

  // Oldest slot and tap selection
  assign slot_d1 = 3'(ctrl_d1.pulse % 6'(HIST));

  // The table is padded to eight entries so that no lag can index past its end
  logic [7:0][15:0] tap_table;
  logic signed [15:0] tap_now;
  logic signed [15:0] tap_hist [HIST];

  assign tap_table = 128'(params[ctrl_d1.set].tap);

  always_ff @(posedge clk) begin
    tap_now <= tap_table[0];
    for (int m = 0; m < HIST; m++) begin
      tap_hist[m] <= tap_table[lag_of(slot_d1, m)];
    end
  end

  // History write, two cycles after the read of the same gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_we <= '0;
    end else begin
      for (int m = 0; m < HIST; m++) begin
        hist_we[m] <= ctrl_d1.valid && (slot_d1 == 3'(m));
      end
    end
  end

  assign hist_waddr = ctrl_d2.gate;
  assign hist_wdata = data_d2;

  // Tap products
  logic signed [31:0] prod_now_i;
  logic signed [31:0] prod_now_q;
  logic signed [31:0] prod_hist_i [HIST];
  logic signed [31:0] prod_hist_q [HIST];

  mul_pipe u_mul_now_i (
    .clk (clk),
    .a   (data_d2[15:0]),
    .b   (tap_now),
    .p   (prod_now_i)
  );

  mul_pipe u_mul_now_q (
    .clk (clk),
    .a   (data_d2[31:16]),
    .b   (tap_now),
    .p   (prod_now_q)
  );

  for (genvar m = 0; m < HIST; m++) begin : g_hist
    mul_pipe u_mul_i (
      .clk (clk),
      .a   (hist_rdata[m][15:0]),
      .b   (tap_hist[m]),
      .p   (prod_hist_i[m])
    );

    mul_pipe u_mul_q (
      .clk (clk),
      .a   (hist_rdata[m][31:16]),
      .b   (tap_hist[m]),
      .p   (prod_hist_q[m])
    );
  end

  // Partial sums
  logic signed [SUM_W-1:0] head_i;
  logic signed [SUM_W-1:0] head_q;
  logic signed [SUM_W-1:0] tail_i;
  logic signed [SUM_W-1:0] tail_q;
  logic signed [SUM_W-1:0] head_i_d5;
  logic signed [SUM_W-1:0] head_q_d5;
  logic signed [SUM_W-1:0] tail_i_d5;
  logic signed [SUM_W-1:0] tail_q_d5;

  always_comb begin
    head_i = SUM_W'(prod_now_i);
    head_q = SUM_W'(prod_now_q);
    tail_i = ROUND;
    tail_q = ROUND;
    for (int m = 0; m < HIST; m++) begin
      if (m < 2) begin
        head_i = head_i + SUM_W'(prod_hist_i[m]);
        head_q = head_q + SUM_W'(prod_hist_q[m]);
      end else begin
        tail_i = tail_i + SUM_W'(prod_hist_i[m]);
        tail_q = tail_q + SUM_W'(prod_hist_q[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    head_i_d5 <= head_i;
    head_q_d5 <= head_q;
    tail_i_d5 <= tail_i;
    tail_q_d5 <= tail_q;
  end

  // Final sum, scaling and saturation
  function automatic logic [15:0] scale_sat(input logic signed [SUM_W-1:0] sum);
    logic signed [SUM_W-16:0] scaled;
    scaled = (SUM_W-15)'(sum >>> 15);
    if (scaled > 32767) begin
      return 16'h7fff;
    end
    if (scaled < -32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  logic signed [SUM_W-1:0] total_i;
  logic signed [SUM_W-1:0] total_q;

  assign total_i = head_i_d5 + tail_i_d5;
  assign total_q = head_q_d5 + tail_q_d5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ctrl <= '0;
    end else begin
      out_ctrl <= ctrl_d5;
      out_ctrl.valid <= ctrl_d5.valid && (ctrl_d5.pulse >= 6'(HIST));
    end
  end

  always_ff @(posedge clk) begin
    out_y <= {scale_sat(total_q), scale_sat(total_i)};
  end

  // Previous output, read two cycles ahead and written as it leaves
  assign prev_re = ctrl_d4.valid;
  assign prev_raddr = ctrl_d4.gate;
  assign out_yprev = prev_rdata;

  assign prev_we = out_ctrl.valid;
  assign prev_waddr = out_ctrl.gate;
  assign prev_wdata = out_y;

endmodule
