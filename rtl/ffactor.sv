// F-factor pass: after each PRF B pass, the four map slots are read gate by
// gate, the velocity gradient along range is averaged over the valid beams,
// and a sliding window turns it into the F-factor of each window position.
// The words go out in order (header, one per window position, sector word)
// through a small queue. A gate is read only when its word has a reserved
// place in that queue, so the arithmetic pipeline never has to stop.
// At the end the tracker is updated once and its new state goes into the
// sector word.
module ffactor (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ff_start,
  input  logic                 ff_set,
  input  logic [7:0]           ff_beam,
  input  logic [3:0]           slot_valid,
  input  logic [7:0]           slot_beam [4],
  input  crocoite_pkg::param_t params [2],
  input  logic [31:0]          vmap_rdata,
  input  logic                 word_ready,
  input  logic [7:0]           alerts,
  input  logic [2:0]           sector_count,
  output logic                 vmap_re,
  output logic [8:0]           vmap_raddr,
  output logic                 word_valid,
  output logic [31:0]          word_data,
  output logic                 word_last,
  output logic                 ff_busy,
  output logic                 ff_set_out,
  output logic                 trk_update,
  output logic [2:0]           trk_sector,
  output logic                 trk_hit,
  output logic                 trk_set
);

  localparam int QUEUE_DEPTH = 8;
  localparam int PIPE = 13;

  typedef enum logic [3:0] {
    IDLE,
    RANGE,
    CHECK,
    HEADER,
    READ,
    DRAIN,
    UPDATE,
    SECTOR,
    FLUSH
  } state_t;

  state_t      state_q;
  logic        set_q;
  logic [7:0]  beam_q;
  logic [3:0]  snap_valid;
  logic [7:0]  snap_beam [4];
  logic [7:0]  beam_hi;
  logic [7:0]  beam_lo;
  logic        all_ok;
  logic [7:0]  rd_gate;
  logic        rd_half;
  logic [3:0]  reserved;
  logic [7:0]  hazard_count;
  logic [7:0]  window_index;

  // window size W = 4 << code, rounding shift 16 + log2(W)
  logic [1:0]  window;
  logic [4:0]  window_size;

  assign window = params[set_q].window;
  assign window_size = 5'd4 << window;

  // queue
  logic        push;
  logic [32:0] push_word;
  logic        pop;
  logic [32:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_wr;
  logic [2:0]  queue_rd;
  logic [3:0]  queue_count;

  assign pop = word_valid & word_ready;
  assign word_valid = (queue_count != 4'd0);
  assign {word_last, word_data} = queue[queue_rd];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_wr <= queue_wr + 3'd1;
      end
      if (pop) begin
        queue_rd <= queue_rd + 3'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_wr] <= push_word;
    end
  end

  // read issue
  logic first_read;
  logic second_read;
  logic reserve;
  logic room;

  assign room = (reserved < 4'(QUEUE_DEPTH));
  assign first_read = (state_q == READ) & !rd_half & ((rd_gate < 8'(window_size)) | room);
  assign second_read = (state_q == READ) & rd_half;
  assign reserve = (first_read & (rd_gate >= 8'(window_size))) | (state_q == HEADER) | ((state_q == SECTOR) & room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vmap_re <= 1'b0;
      reserved <= '0;
    end else begin
      vmap_re <= first_read | second_read;
      reserved <= reserved + 4'(reserve) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    vmap_raddr <= {second_read, rd_gate};
    if (state_q == HEADER) begin
      rd_gate <= 8'd0;
      rd_half <= 1'b0;
    end else if (first_read) begin
      rd_half <= 1'b1;
    end else if (second_read) begin
      rd_half <= 1'b0;
      rd_gate <= rd_gate + 8'd1;
    end
  end

  // gate tokens: every gate, gates with a gradient (g >= 1), gates with an F word (g >= W), last gate
  logic [3:0]    gate_tok;
  logic [8:0]    grad_tok;
  logic [PIPE:0] word_tok;
  logic [PIPE:0] end_tok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_tok <= '0;
      grad_tok <= '0;
      word_tok <= '0;
      end_tok <= '0;
    end else begin
      gate_tok <= {gate_tok[2:0], first_read};
      grad_tok <= {grad_tok[7:0], first_read & (rd_gate != 8'd0)};
      word_tok <= {word_tok[PIPE-1:0], first_read & (rd_gate >= 8'(window_size))};
      end_tok <= {end_tok[PIPE-1:0], first_read & (rd_gate == 8'd255)};
    end
  end

  // Bit k of a token register is high k cycles after the first read of the
  // gate was presented (t): slots 0 and 1 arrive at t+2, slots 2 and 3 at t+3.

  // gradients (t+3)
  logic [31:0]        low_word;
  logic [15:0]        current [4];
  logic [15:0]        previous [4];
  logic signed [16:0] g1_diff [4];
  logic [3:0]         g1_counted;

  assign current[0] = low_word[15:0];
  assign current[1] = low_word[31:16];
  assign current[2] = vmap_rdata[15:0];
  assign current[3] = vmap_rdata[31:16];

  always_ff @(posedge clk) begin
    low_word <= vmap_rdata;
    if (gate_tok[3]) begin
      for (int s = 0; s < 4; s++) begin
        previous[s] <= current[s];
        g1_diff[s] <= 17'(signed'(current[s])) - 17'(signed'(previous[s]));
        g1_counted[s] <= (current[s] != crocoite_pkg::VEL_INVALID) & (previous[s] != crocoite_pkg::VEL_INVALID);
      end
    end
  end

  // beam sum and count (t+4)
  logic signed [18:0] grad_sum;
  logic [2:0]         grad_count;
  logic signed [18:0] g2_sum;
  logic [16:0]        g2_recip;
  logic               g2_valid;

  always_comb begin
    grad_sum = '0;
    grad_count = '0;
    for (int s = 0; s < 4; s++) begin
      if (g1_counted[s]) begin
        grad_sum = grad_sum + 19'(g1_diff[s]);
        grad_count = grad_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    g2_sum <= grad_sum;
    g2_valid <= (grad_count >= params[set_q].min_beams) & (grad_count != 3'd0);
    case (grad_count)
      3'd1: g2_recip <= 17'd65536;
      3'd2: g2_recip <= 17'd32768;
      3'd3: g2_recip <= 17'd21845;
      3'd4: g2_recip <= 17'd16384;
      default: g2_recip <= 17'd0;
    endcase
  end

  // beam average (t+5 .. t+7)
  logic [35:0] mean_product;
  logic        g3_valid;
  logic        g4_valid;

  mul_pipe #(
    .A_W(19),
    .B_W(17),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0)
  ) u_mul_mean (
    .clk(clk),
    .a(g2_sum),
    .b(g2_recip),
    .p(mean_product)
  );

  always_ff @(posedge clk) begin
    g3_valid <= g2_valid;
    g4_valid <= g3_valid;
  end

  logic [35:0]        mean_round;
  logic signed [19:0] g5_mean;
  logic               g5_valid;

  assign mean_round = mean_product + 36'd32768;

  always_ff @(posedge clk) begin
    g5_mean <= signed'(mean_round[35:16]);
    g5_valid <= g4_valid;
  end

  // window sum (t+8)
  logic signed [19:0] history [16];
  logic signed [19:0] leaving;
  logic [14:0]        valid_history;
  logic [15:0]        valid_next;
  logic signed [23:0] window_sum;
  logic               window_valid;
  logic               g6_valid;

  assign leaving = history[4'(window_size - 5'd1)];
  assign valid_next = {valid_history, g5_valid};

  always_comb begin
    case (window)
      2'd0: window_valid = &valid_next[3:0];
      2'd1: window_valid = &valid_next[7:0];
      default: window_valid = &valid_next[15:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (state_q == HEADER) begin
      window_sum <= '0;
      valid_history <= '0;
      for (int i = 0; i < 16; i++) begin
        history[i] <= '0;
      end
    end else if (grad_tok[8]) begin
      window_sum <= window_sum + 24'(g5_mean) - 24'(leaving);
      valid_history <= valid_next[14:0];
      history[0] <= g5_mean;
      for (int i = 1; i < 16; i++) begin
        history[i] <= history[i-1];
      end
    end
    g6_valid <= all_ok & window_valid;
  end

  // F-factor product (t+9 .. t+11)
  logic [31:0] gsf_product;
  logic [19:0] gsf;
  logic [43:0] f_product;
  logic        g7_valid;
  logic        g8_valid;

  mul_pipe #(
    .A_W(16),
    .B_W(16),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_mul_gsf (
    .clk(clk),
    .a(params[set_q].ground_speed),
    .b(params[set_q].f_scale),
    .p(gsf_product)
  );

  always_ff @(posedge clk) begin
    if (state_q == HEADER) begin
      gsf <= gsf_product[31:12];
    end
  end

  mul_pipe #(
    .A_W(24),
    .B_W(20),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0)
  ) u_mul_f (
    .clk(clk),
    .a(window_sum),
    .b(gsf),
    .p(f_product)
  );

  always_ff @(posedge clk) begin
    g7_valid <= g6_valid;
    g8_valid <= g7_valid;
  end

  // rounding (t+11), shift and saturation (t+12)
  logic [43:0]        g9_round;
  logic               g9_valid;
  logic signed [43:0] f_shifted;
  logic signed [15:0] f_value;
  logic signed [15:0] g10_f;
  logic               g10_valid;

  always_ff @(posedge clk) begin
    g9_round <= f_product + (44'd1 << (5'd17 + 5'(window)));
    g9_valid <= g8_valid;
  end

  assign f_shifted = signed'(g9_round) >>> (5'd18 + 5'(window));

  always_comb begin
    if (f_shifted > 44'sd32767) begin
      f_value = 16'sh7FFF;
    end else if (f_shifted < -44'sd32768) begin
      f_value = -16'sh8000;
    end else begin
      f_value = f_shifted[15:0];
    end
  end

  always_ff @(posedge clk) begin
    g10_f <= g9_valid ? f_value : 16'sd0;
    g10_valid <= g9_valid;
  end

  // hazard and F word (t+13)
  logic        hazard;
  logic [31:0] f_word;

  assign hazard = g10_valid & (g10_f >= signed'(params[set_q].f_thresh));
  assign f_word = {2'b00, g10_valid, 4'b0000, hazard, window_index, g10_f};

  // header and sector words
  logic [31:0] header_word;
  logic [31:0] sector_word;

  assign header_word = {2'b01, all_ok, 3'b000, window, beam_q, 16'h0000};
  assign sector_word = {2'b10, all_ok, 2'b00, beam_q[5:3], hazard_count, alerts, 5'b00000, sector_count};

  always_comb begin
    push = 1'b0;
    push_word = {1'b0, f_word};
    if (state_q == HEADER) begin
      push = 1'b1;
      push_word = {1'b0, header_word};
    end else if ((state_q == SECTOR) & room) begin
      push = 1'b1;
      push_word = {1'b1, sector_word};
    end else if (word_tok[PIPE]) begin
      push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == HEADER) begin
      hazard_count <= 8'd0;
      window_index <= 8'd0;
    end else if (word_tok[PIPE]) begin
      window_index <= window_index + 8'd1;
      if (hazard & (hazard_count != 8'd255)) begin
        hazard_count <= hazard_count + 8'd1;
      end
    end
  end

  // pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (ff_start) begin
            state_q <= RANGE;
          end
        end
        RANGE: begin
          state_q <= CHECK;
        end
        CHECK: begin
          state_q <= HEADER;
        end
        HEADER: begin
          state_q <= READ;
        end
        READ: begin
          if (second_read & (rd_gate == 8'd255)) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (end_tok[PIPE]) begin
            state_q <= UPDATE;
          end
        end
        UPDATE: begin
          state_q <= SECTOR;
        end
        SECTOR: begin
          if (room) begin
            state_q <= FLUSH;
          end
        end
        FLUSH: begin
          if (pop & word_last) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // snapshot of the map slots
  always_ff @(posedge clk) begin
    if ((state_q == IDLE) & ff_start) begin
      set_q <= ff_set;
      beam_q <= ff_beam;
      snap_valid <= slot_valid;
      for (int s = 0; s < 4; s++) begin
        snap_beam[s] <= slot_beam[s];
      end
    end
  end

  logic [7:0] pair_hi [2];
  logic [7:0] pair_lo [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (snap_beam[2*i] > snap_beam[2*i+1]) begin
        pair_hi[i] = snap_beam[2*i];
        pair_lo[i] = snap_beam[2*i+1];
      end else begin
        pair_hi[i] = snap_beam[2*i+1];
        pair_lo[i] = snap_beam[2*i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RANGE) begin
      beam_hi <= (pair_hi[0] > pair_hi[1]) ? pair_hi[0] : pair_hi[1];
      beam_lo <= (pair_lo[0] < pair_lo[1]) ? pair_lo[0] : pair_lo[1];
    end
    if (state_q == CHECK) begin
      all_ok <= (&snap_valid) & ((beam_hi - beam_lo) == 8'd3);
    end
  end

  assign ff_busy = (state_q != IDLE);
  assign ff_set_out = set_q;

  // tracker update, one cycle before the sector word is formed
  assign trk_update = (state_q == UPDATE) & all_ok;
  assign trk_hit = (hazard_count != 8'd0);
  assign trk_sector = beam_q[5:3];
  assign trk_set = set_q;

  // bits dropped by the rounding shifts
  logic unused_bits;

  assign unused_bits = ^{mean_round[15:0], gsf_product[11:0]};

endmodule
