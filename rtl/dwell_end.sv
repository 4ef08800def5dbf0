// Dwell end: turns the pulse-pair sums of one block into a phase per gate.
// A pass reads R0, R1re and R1im for gates 0..255 at one gate per clock,
// normalizes R1, takes its phase and magnitude in cordic_vector and checks
// power and coherence. A PRF A pass stores the phase in u_prfa. A PRF B pass
// combines it with the stored PRF A phase to unfold the velocity and writes
// the result into the beam's slot of the velocity map, then starts ffactor.
module dwell_end (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pass_start,
  input  logic                 pass_set,
  input  logic                 pass_prf,
  input  logic [7:0]           pass_beam,
  input  logic                 pass_pair,
  input  logic                 ff_busy,
  input  crocoite_pkg::param_t params [2],
  input  logic [31:0]          r0_rdata,
  input  logic [31:0]          r1re_rdata,
  input  logic [31:0]          r1im_rdata,
  input  logic [31:0]          prfa_rdata,
  output logic                 de_rd_en,
  output logic [7:0]           de_rd_addr,
  output logic                 prfa_we,
  output logic [7:0]           prfa_waddr,
  output logic [31:0]          prfa_wdata,
  output logic                 prfa_re,
  output logic [7:0]           prfa_raddr,
  output logic                 vmap_we,
  output logic [8:0]           vmap_waddr,
  output logic [31:0]          vmap_wdata,
  output logic [3:0]           vmap_wmask,
  output logic                 de_start,
  output logic                 de_start_prf,
  output logic                 de_busy,
  output logic                 de_set,
  output logic [3:0]           slot_valid,
  output logic [7:0]           slot_beam [4],
  output logic                 ff_start,
  output logic                 ff_set,
  output logic [7:0]           ff_beam
);

  // Stage timing, counted from the cycle c0 in which gate g is read:
  // c0+2 read data, c0+5 cordic input, c0+23 cordic output (K),
  // K+4 u_prfa write, K+10 velocity map write.
  localparam int CORDIC_IN = 5;
  localparam int CORDIC_OUT = CORDIC_IN + 18;
  localparam int PRFA_READ = CORDIC_OUT - 2;
  localparam int MAP_WRITE = CORDIC_OUT + 10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DONE
  } state_t;

  state_t state_q;
  logic   set_q;
  logic   prf_q;
  logic   pair_q;
  logic [7:0] beam_q;
  logic   issue_q;
  logic [7:0] rd_addr_q;
  logic [MAP_WRITE-1:0] live_q;
  logic   start;
  logic   pass_end;

  // pass control
  assign start = ((state_q == IDLE) & pass_start & !(pass_prf & ff_busy)) | ((state_q == WAIT) & !ff_busy);
  assign pass_end = live_q[MAP_WRITE-1] & !live_q[MAP_WRITE-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      issue_q <= 1'b0;
      de_start <= 1'b0;
      ff_start <= 1'b0;
      slot_valid <= '0;
      slot_beam <= '{default: '0};
    end else begin
      de_start <= start;
      ff_start <= 1'b0;
      if (issue_q & (rd_addr_q == 8'd255)) begin
        issue_q <= 1'b0;
      end
      case (state_q)
        IDLE: begin
          if (pass_start) begin
            state_q <= (pass_prf & ff_busy) ? WAIT : RUN;
          end
        end
        WAIT: begin
          if (!ff_busy) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (pass_end) begin
            state_q <= DONE;
            ff_start <= prf_q;
            if (prf_q) begin
              slot_valid[beam_q[1:0]] <= 1'b1;
              slot_beam[beam_q[1:0]] <= beam_q;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      if (start) begin
        issue_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == IDLE) & pass_start) begin
      set_q <= pass_set;
      prf_q <= pass_prf;
      pair_q <= pass_pair;
      beam_q <= pass_beam;
    end
    if (start) begin
      rd_addr_q <= 8'd0;
    end else if (issue_q) begin
      rd_addr_q <= rd_addr_q + 8'd1;
    end
  end

  assign de_busy = (state_q != IDLE);
  assign de_set = set_q;
  assign de_start_prf = prf_q;
  assign de_rd_en = issue_q;
  assign de_rd_addr = rd_addr_q;
  assign ff_set = set_q;
  assign ff_beam = beam_q;

  // occupancy of each stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= '0;
    end else begin
      live_q <= {live_q[MAP_WRITE-2:0], issue_q};
    end
  end

  // leading sign count and power check (c0+2)
  logic [4:0]  lz_a;
  logic [4:0]  lz_b;
  logic [31:0] n1_a;
  logic [31:0] n1_b;
  logic [31:0] n1_r0;
  logic [4:0]  n1_lz_a;
  logic [4:0]  n1_lz_b;
  logic        n1_pv;
  logic [7:0]  n1_gate;
  logic [7:0]  gate_d1;
  logic [7:0]  gate_d2;

  function automatic logic [4:0] sign_run(input logic [31:0] value);
    logic [4:0] count;
    count = 5'd31;
    for (int i = 0; i <= 30; i++) begin
      if (value[i] != value[31]) begin
        count = 5'(30 - i);
      end
    end
    return count;
  endfunction

  assign lz_a = sign_run(r1re_rdata);
  assign lz_b = sign_run(r1im_rdata);

  always_ff @(posedge clk) begin
    gate_d1 <= rd_addr_q;
    gate_d2 <= gate_d1;
    n1_a <= r1re_rdata;
    n1_b <= r1im_rdata;
    n1_r0 <= r0_rdata;
    n1_lz_a <= lz_a;
    n1_lz_b <= lz_b;
    n1_pv <= (r0_rdata >= params[set_q].pmin);
    n1_gate <= gate_d2;
  end

  // common shift (c0+3)
  logic [31:0] n2_a;
  logic [31:0] n2_b;
  logic [31:0] n2_r0;
  logic [4:0]  n2_shift;
  logic        n2_pv;
  logic [7:0]  n2_gate;

  always_ff @(posedge clk) begin
    n2_a <= n1_a;
    n2_b <= n1_b;
    n2_r0 <= n1_r0;
    n2_shift <= (n1_lz_a < n1_lz_b) ? n1_lz_a : n1_lz_b;
    n2_pv <= n1_pv;
    n2_gate <= n1_gate;
  end

  // normalization (c0+4)
  logic [31:0] a_shifted;
  logic [31:0] b_shifted;
  logic [62:0] r0_shifted;
  logic [23:0] r0_norm;
  logic [19:0] n3_a;
  logic [19:0] n3_b;
  logic [23:0] n3_r0;
  logic        n3_pv;
  logic [7:0]  n3_gate;

  assign a_shifted = n2_a << n2_shift;
  assign b_shifted = n2_b << n2_shift;
  assign r0_shifted = {31'd0, n2_r0} << n2_shift;
  assign r0_norm = (|r0_shifted[62:36]) ? 24'hFFFFFF : r0_shifted[35:12];

  always_ff @(posedge clk) begin
    n3_a <= a_shifted[31:12];
    n3_b <= b_shifted[31:12];
    n3_r0 <= r0_norm;
    n3_pv <= n2_pv;
    n3_gate <= n2_gate;
  end

  // phase and magnitude (c0+5 .. K)
  logic        cv_valid;
  logic [32:0] cv_user;
  logic [15:0] cv_phase;
  logic [21:0] cv_mag;
  logic        k_pv;
  logic [23:0] k_r0;
  logic [7:0]  k_gate;

  cordic_vector #(
    .USER_W(33)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(live_q[CORDIC_IN-1]),
    .in_user({n3_pv, n3_r0, n3_gate}),
    .in_x(n3_a),
    .in_y(n3_b),
    .out_valid(cv_valid),
    .out_user(cv_user),
    .out_phase(cv_phase),
    .out_mag(cv_mag)
  );

  assign k_pv = cv_user[32];
  assign k_r0 = cv_user[31:8];
  assign k_gate = cv_user[7:0];

  // PRF A phase read, timed to arrive with the cordic output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prfa_re <= 1'b0;
    end else begin
      prfa_re <= live_q[PRFA_READ-2] & prf_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      prfa_raddr <= 8'd0;
    end else if (prfa_re) begin
      prfa_raddr <= prfa_raddr + 8'd1;
    end
  end

  // coherence threshold and PRF B velocity products (K .. K+2)
  logic [39:0] coh_product;
  logic [31:0] vb_product;

  mul_pipe #(
    .A_W(16),
    .B_W(24),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0)
  ) u_mul_coh (
    .clk(clk),
    .a(params[set_q].coh_k),
    .b(k_r0),
    .p(coh_product)
  );

  mul_pipe #(
    .A_W(16),
    .B_W(16),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0)
  ) u_mul_vb (
    .clk(clk),
    .a(cv_phase),
    .b(params[set_q].vnyq_b),
    .p(vb_product)
  );

  // phase difference (K)
  logic [15:0] e1_dphi;
  logic        e1_valid_a;
  logic [15:0] e1_phase;
  logic [21:0] e1_mag;
  logic        e1_pv;
  logic [7:0]  e1_gate;

  always_ff @(posedge clk) begin
    e1_dphi <= prfa_rdata[15:0] - cv_phase;
    e1_valid_a <= prfa_rdata[31];
    e1_phase <= cv_phase;
    e1_mag <= cv_mag;
    e1_pv <= k_pv;
    e1_gate <= k_gate;
  end

  logic [31:0] ext_product;

  mul_pipe #(
    .A_W(16),
    .B_W(16),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0)
  ) u_mul_ext (
    .clk(clk),
    .a(e1_dphi),
    .b(params[set_q].vext),
    .p(ext_product)
  );

  logic [15:0] e2_phase;
  logic [21:0] e2_mag;
  logic        e2_pv;
  logic        e2_valid_a;
  logic [7:0]  e2_gate;

  always_ff @(posedge clk) begin
    e2_phase <= e1_phase;
    e2_mag <= e1_mag;
    e2_pv <= e1_pv;
    e2_valid_a <= e1_valid_a;
    e2_gate <= e1_gate;
  end

  // coherence check and PRF B velocity (K+2)
  logic [31:0] vb_round;
  logic        coherent;
  logic        e3_valid;
  logic [16:0] e3_vb;
  logic [15:0] e3_phase;
  logic        e3_valid_a;
  logic [7:0]  e3_gate;

  // M >= floor(P / 2^15) is the same test as {M, 15'h7FFF} >= P
  assign coherent = ({3'd0, e2_mag, 15'h7FFF} >= coh_product);
  assign vb_round = vb_product + 32'd16384;

  always_ff @(posedge clk) begin
    e3_valid <= e2_pv & coherent;
    e3_vb <= vb_round[31:15];
    e3_phase <= e2_phase;
    e3_valid_a <= e2_valid_a;
    e3_gate <= e2_gate;
  end

  // PRF A store (K+3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prfa_we <= 1'b0;
    end else begin
      prfa_we <= live_q[CORDIC_OUT+2] & !prf_q;
    end
  end

  always_ff @(posedge clk) begin
    prfa_waddr <= e3_gate;
    prfa_wdata <= {e3_valid, 15'd0, e3_phase};
  end

  // extended velocity and difference (K+3, K+4)
  logic [31:0] ext_round;
  logic [16:0] e4_vext;
  logic [16:0] e4_vb;
  logic        e4_valid;
  logic [7:0]  e4_gate;

  assign ext_round = ext_product + 32'd16384;

  always_ff @(posedge clk) begin
    e4_vext <= ext_round[31:15];
    e4_vb <= e3_vb;
    e4_valid <= e3_valid_a & e3_valid & pair_q;
    e4_gate <= e3_gate;
  end

  logic [17:0] e5_diff;
  logic [16:0] e5_vb;
  logic        e5_valid;
  logic [7:0]  e5_gate;

  always_ff @(posedge clk) begin
    e5_diff <= 18'(signed'(e4_vext)) - 18'(signed'(e4_vb));
    e5_vb <= e4_vb;
    e5_valid <= e4_valid;
    e5_gate <= e4_gate;
  end

  // unfolding interval (K+5 .. K+7)
  logic [33:0] k_product;

  mul_pipe #(
    .A_W(18),
    .B_W(16),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0)
  ) u_mul_k (
    .clk(clk),
    .a(e5_diff),
    .b(params[set_q].unfold_recip),
    .p(k_product)
  );

  logic [16:0] e6_vb;
  logic        e6_valid;
  logic [7:0]  e6_gate;
  logic [16:0] e7_vb;
  logic        e7_valid;
  logic [7:0]  e7_gate;

  always_ff @(posedge clk) begin
    e6_vb <= e5_vb;
    e6_valid <= e5_valid;
    e6_gate <= e5_gate;
    e7_vb <= e6_vb;
    e7_valid <= e6_valid;
    e7_gate <= e6_gate;
  end

  logic [33:0]        k_round;
  logic signed [17:0] k_wide;
  logic [2:0]         k_clamped;
  logic [2:0]         e8_k;
  logic [16:0]        e8_vb;
  logic               e8_valid;
  logic [7:0]         e8_gate;

  assign k_round = k_product + 34'd32768;
  assign k_wide = signed'(k_round[33:16]);
  assign k_clamped = (k_wide < -18'sd4) ? 3'b100 : (k_wide > 18'sd3) ? 3'b011 : k_wide[2:0];

  always_ff @(posedge clk) begin
    e8_k <= k_clamped;
    e8_vb <= e7_vb;
    e8_valid <= e7_valid;
    e8_gate <= e7_gate;
  end

  // unfolded velocity (K+8, K+9)
  logic signed [20:0] fold_step;
  logic signed [20:0] e9_offset;
  logic [16:0]        e9_vb;
  logic               e9_valid;
  logic [7:0]         e9_gate;

  assign fold_step = 21'(signed'(e8_k)) * 21'(signed'({2'b00, params[set_q].vnyq_b, 1'b0}));

  always_ff @(posedge clk) begin
    e9_offset <= fold_step;
    e9_vb <= e8_vb;
    e9_valid <= e8_valid;
    e9_gate <= e8_gate;
  end

  logic signed [20:0] velocity;
  logic [15:0]        velocity_clamped;
  logic [15:0]        map_word;

  assign velocity = 21'(signed'(e9_vb)) + e9_offset;
  assign velocity_clamped = (velocity > 21'sd32767) ? 16'h7FFF : (velocity < -21'sd32767) ? 16'h8001 : velocity[15:0];
  assign map_word = e9_valid ? velocity_clamped : crocoite_pkg::VEL_INVALID;

  // velocity map write (K+10)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vmap_we <= 1'b0;
    end else begin
      vmap_we <= live_q[MAP_WRITE-2] & prf_q;
    end
  end

  always_ff @(posedge clk) begin
    vmap_waddr <= {beam_q[1], e9_gate};
    vmap_wdata <= {map_word, map_word};
    vmap_wmask <= beam_q[0] ? 4'b1100 : 4'b0011;
  end

  // bits dropped by the rounding shifts
  logic unused_bits;

  assign unused_bits = ^{prfa_rdata[30:16], a_shifted[11:0], b_shifted[11:0], r0_shifted[11:0], cv_valid, vb_round[14:0], ext_round[14:0], k_round[15:0]};

endmodule
