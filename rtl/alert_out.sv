// Alert word FIFO, head held in the output registers
module alert_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        alert_ready,
  output logic        word_ready,
  output logic        alert_valid,
  output logic [31:0] alert_data,
  output logic        alert_last
);

  localparam int DEPTH = 4;

  logic [32:0] entry [DEPTH];
  logic [2:0]  count;
  logic [2:0]  fill;
  logic        push;
  logic        pop;

  assign word_ready = (count != 3'(DEPTH));
  assign push = word_valid & word_ready;
  assign pop = alert_valid & alert_ready;
  assign alert_valid = (count != 3'd0);
  assign {alert_last, alert_data} = entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // entries move one place towards the head on each pop
  assign fill = pop ? count - 3'd1 : count;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [32:0] behind;

    if (i < DEPTH - 1) begin : g_shift
      assign behind = entry[i+1];
    end else begin : g_tail
      assign behind = entry[i];
    end

    always_ff @(posedge clk) begin
      if (push & (fill == 3'(i))) begin
        entry[i][31:0] <= word_data;
      end else if (pop) begin
        entry[i][31:0] <= behind[31:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i][32] <= 1'b0;
      end else if (push & (fill == 3'(i))) begin
        entry[i][32] <= word_last;
      end else if (pop) begin
        entry[i][32] <= behind[32];
      end
    end
  end

endmodule
