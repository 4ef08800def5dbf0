// Control, status and the two parameter sets, in the core clock domain.
// A request from the APB bridge arrives on reg_req through a synchronizer. We capture
// the command in the next cycle, perform the access in the cycle after and raise
// reg_ack with the response, which stays valid until reg_req falls (four-phase).
// APB reaches only the shadow set. Each register word of each set has its own clock
// gate, opened on an accepted write or on the copy that ends SHADOW_BUSY.
module registers
  import crocoite_pkg::*;
#(
  parameter int NOTCH_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic [9:0]  reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        block_start,
  input  logic [1:0]  set_in_pipe,
  input  logic        de_busy,
  input  logic        de_set,
  input  logic        ff_busy,
  input  logic        ff_set,
  input  logic        block_open,
  input  logic        a_ok,
  input  logic [7:0]  a_beam,
  input  logic [3:0]  slot_valid,
  input  logic [7:0]  slot_beam [4],
  input  logic [7:0]  alerts,
  input  logic        err_short,
  input  logic        err_long,
  input  logic        err_sequence,

  output param_t      params [2],
  output logic        next_block_set
);

  localparam logic [31:0] ID_VALUE = 32'h4350_5753;
  localparam int N_PULSES_MIN = NOTCH_TAPS + 2;

  // parameter word index in 0x100..0x134
  localparam int P_N_PULSES = 0;
  localparam int P_GROUND_SPEED = 1;
  localparam int P_TILT_COS = 2;
  localparam int P_PHASE_SCALE_A = 3;
  localparam int P_PHASE_SCALE_B = 4;
  localparam int P_PMIN = 5;
  localparam int P_COH_K = 6;
  localparam int P_VNYQ_B = 7;
  localparam int P_VEXT = 8;
  localparam int P_UNFOLD_RECIP = 9;
  localparam int P_F_SCALE = 10;
  localparam int P_F_THRESH = 11;
  localparam int P_FF_CTRL = 12;
  localparam int P_TRACK_CTRL = 13;
  localparam int P_WORDS = 14;

  // request synchronizer and command capture
  logic        req_sync;
  logic        take;
  logic        access;
  logic [9:0]  cmd_word;
  logic        cmd_write;
  logic [31:0] cmd_wdata;

  synchronizer #(
    .WIDTH(1)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (reg_req),
    .q    (req_sync)
  );

  assign take = req_sync & ~reg_ack & ~access & ~respond;

  // The bridge holds reg_addr, reg_write and reg_wdata steady while reg_req is
  // high, so they are sampled only once the synchronized request has arrived.

  always_ff @(posedge clk) begin
    if (take) begin
      cmd_word <= reg_addr;
      cmd_write <= reg_write;
      cmd_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= take;
    end
  end

  // The read multiplexer spans both parameter sets, so a read takes a second
  // cycle (respond) between the access and the acknowledge.
  logic respond;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      respond <= 1'b0;
    end else begin
      respond <= access;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (respond) begin
      reg_ack <= 1'b1;
    end else if (!req_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // set control state
  logic   active;
  logic   shadow;
  logic   armed;
  logic   shadow_busy;
  logic   write_blocked;
  logic   shadow_free;
  logic   copy;
  logic   commit_write;
  param_t shadow_params;

  assign shadow = ~active;
  assign next_block_set = armed ? ~active : active;
  assign shadow_params = params[shadow];

  // A set switch at this very edge makes the set being written active, so
  // writes in the cycle of a switching block start are refused as well.
  assign write_blocked = shadow_busy | (block_start & armed);

  assign shadow_free = ~set_in_pipe[shadow]
                     & ~(de_busy & (de_set == shadow))
                     & ~(ff_busy & (ff_set == shadow));
  assign copy = shadow_busy & shadow_free;

  // address decode
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_errors;
  logic        hit_alerts;
  logic        hit_slots;
  logic        hit_param;
  logic        hit_tap;
  logic        hit_dep;
  logic        hit_bias;
  logic [3:0]  index;
  logic        read_only;
  logic        mapped;
  logic        banked;
  logic        value_refused;
  logic        error;
  logic        write_ok;

  assign index = cmd_word[3:0];
  assign hit_id = (cmd_word == 10'h000);
  assign hit_ctrl = (cmd_word == 10'h001);
  assign hit_status = (cmd_word == 10'h002);
  assign hit_errors = (cmd_word == 10'h003);
  assign hit_alerts = (cmd_word == 10'h004);
  assign hit_slots = (cmd_word == 10'h005);
  assign hit_param = (cmd_word[9:4] == 6'h04) & (index < 4'(P_WORDS));
  assign hit_tap = (cmd_word[9:4] == 6'h05) & (index < 4'(NOTCH_TAPS));
  assign hit_dep = (cmd_word[9:3] == 7'h0C);
  assign hit_bias = (cmd_word[9:4] == 6'h08);

  assign read_only = hit_id | hit_status | hit_alerts | hit_slots;
  assign banked = hit_param | hit_tap | hit_dep | hit_bias;
  assign mapped = read_only | banked | hit_ctrl | hit_errors;

  // range checks on the written field values
  always_comb begin
    value_refused = 1'b0;
    if (hit_param && index == 4'(P_N_PULSES)) begin
      value_refused = (cmd_wdata[6:0] < 7'(N_PULSES_MIN)) | (cmd_wdata[6:0] > 7'd64);
    end
    if (hit_param && index == 4'(P_FF_CTRL)) begin
      value_refused = (cmd_wdata[1:0] == 2'd3) | (cmd_wdata[6:4] == 3'd0) | (cmd_wdata[6:4] > 3'd4);
    end
    if (hit_param && index == 4'(P_TRACK_CTRL)) begin
      value_refused = (cmd_wdata[2:0] == 3'd0) | (cmd_wdata[6:4] == 3'd0);
    end
  end

  assign error = ~mapped
               | (cmd_write & read_only)
               | (cmd_write & (banked | hit_ctrl) & write_blocked)
               | (cmd_write & value_refused);
  assign write_ok = access & cmd_write & ~error;
  assign commit_write = write_ok & hit_ctrl & cmd_wdata[0];

  // set switching
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      armed <= 1'b0;
      shadow_busy <= 1'b0;
    end else begin
      if (block_start) begin
        active <= next_block_set;
        armed <= commit_write;
      end else if (commit_write) begin
        armed <= 1'b1;
      end
      if (block_start && armed) begin
        shadow_busy <= 1'b1;
      end else if (copy) begin
        shadow_busy <= 1'b0;
      end
    end
  end

  // error flags, set wins over clear
  logic [2:0] errors;
  logic [2:0] error_clear;

  assign error_clear = (write_ok & hit_errors) ? cmd_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 3'b000;
    end else begin
      errors <= (errors & ~error_clear) | {err_sequence, err_long, err_short};
    end
  end

  // read data, first stage: one value per group of registers
  logic [31:0] status;
  logic [31:0] control_value;
  logic [31:0] param_value;
  logic [31:0] table_value;
  logic [31:0] control_q;
  logic [31:0] param_q;
  logic [31:0] table_q;
  logic        error_q;

  assign status = {9'd0, 3'(NOTCH_TAPS), slot_valid, a_beam, 1'b0, a_ok, ff_busy, de_busy, block_open,
                   active, shadow_busy, armed};

  always_comb begin
    control_value = 32'd0;
    if (hit_id) begin
      control_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      control_value[0] = armed;
    end
    if (hit_status) begin
      control_value = status;
    end
    if (hit_errors) begin
      control_value[2:0] = errors;
    end
    if (hit_alerts) begin
      control_value[7:0] = alerts;
    end
    if (hit_slots) begin
      control_value = {slot_beam[3], slot_beam[2], slot_beam[1], slot_beam[0]};
    end
  end

  always_comb begin
    param_value = 32'd0;
    if (hit_param) begin
      case (index)
        4'(P_N_PULSES):      param_value[6:0] = shadow_params.n_pulses;
        4'(P_GROUND_SPEED):  param_value[15:0] = shadow_params.ground_speed;
        4'(P_TILT_COS):      param_value[15:0] = shadow_params.tilt_cos;
        4'(P_PHASE_SCALE_A): param_value[15:0] = shadow_params.phase_scale_a;
        4'(P_PHASE_SCALE_B): param_value[15:0] = shadow_params.phase_scale_b;
        4'(P_PMIN):          param_value = shadow_params.pmin;
        4'(P_COH_K):         param_value[15:0] = shadow_params.coh_k;
        4'(P_VNYQ_B):        param_value[15:0] = shadow_params.vnyq_b;
        4'(P_VEXT):          param_value[15:0] = shadow_params.vext;
        4'(P_UNFOLD_RECIP):  param_value[15:0] = shadow_params.unfold_recip;
        4'(P_F_SCALE):       param_value[15:0] = shadow_params.f_scale;
        4'(P_F_THRESH):      param_value[15:0] = shadow_params.f_thresh;
        4'(P_FF_CTRL):       param_value[6:0] = {shadow_params.min_beams, 2'b00, shadow_params.window};
        4'(P_TRACK_CTRL):    param_value[6:0] = {shadow_params.clear_count, 1'b0, shadow_params.raise_count};
        default:             param_value = 32'd0;
      endcase
    end
  end

  always_comb begin
    table_value = 32'd0;
    for (int k = 0; k < NOTCH_TAPS; k++) begin
      if (hit_tap && index == 4'(k)) begin
        table_value[15:0] = shadow_params.tap[k];
      end
    end
    if (hit_dep) begin
      table_value = shadow_params.dep[2*index[2:0] +: 2];
    end
    if (hit_bias) begin
      table_value = shadow_params.bias[4*index +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      control_q <= control_value;
      param_q <= param_value;
      table_q <= table_value;
      error_q <= error;
    end
  end

  // read data, second stage
  always_ff @(posedge clk) begin
    if (respond) begin
      reg_rdata <= error_q ? 32'd0 : (control_q | param_q | table_q);
      reg_err <= error_q;
    end
  end

  // parameter sets
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic                  load_set;
    logic                  copy_set;
    logic [P_WORDS-1:0]    param_load;
    logic [P_WORDS-1:0]    param_clk;
    logic [NOTCH_TAPS-1:0] tap_load;
    logic [NOTCH_TAPS-1:0] tap_clk;
    logic [7:0]            dep_load;
    logic [7:0]            dep_clk;
    logic [15:0]           bias_load;
    logic [15:0]           bias_clk;
    param_t                other;

    logic [6:0]  n_pulses;
    logic [15:0] ground_speed;
    logic [15:0] tilt_cos;
    logic [15:0] phase_scale_a;
    logic [15:0] phase_scale_b;
    logic [31:0] pmin;
    logic [15:0] coh_k;
    logic [15:0] vnyq_b;
    logic [15:0] vext;
    logic [15:0] unfold_recip;
    logic [15:0] f_scale;
    logic [15:0] f_thresh;
    logic [1:0]  window;
    logic [2:0]  min_beams;
    logic [2:0]  raise_count;
    logic [2:0]  clear_count;
    logic [15:0] tap [NOTCH_TAPS];
    logic [31:0] dep [8];
    logic [31:0] bias [16];

    assign other = params[1-s];
    assign load_set = write_ok & (shadow == 1'(s));
    assign copy_set = copy & (shadow == 1'(s));

    // clock gates, one a register word
    for (genvar w = 0; w < P_WORDS; w++) begin : g_param_gate
      assign param_load[w] = (load_set & hit_param & (index == 4'(w))) | copy_set;
      clock_gate u_gate (
        .clk    (clk),
        .en     (param_load[w]),
        .test_en(scan_en),
        .gclk   (param_clk[w])
      );
    end

    for (genvar k = 0; k < NOTCH_TAPS; k++) begin : g_tap_gate
      assign tap_load[k] = (load_set & hit_tap & (index == 4'(k))) | copy_set;
      clock_gate u_gate (
        .clk    (clk),
        .en     (tap_load[k]),
        .test_en(scan_en),
        .gclk   (tap_clk[k])
      );
    end

    for (genvar k = 0; k < 8; k++) begin : g_dep_gate
      assign dep_load[k] = (load_set & hit_dep & (index[2:0] == 3'(k))) | copy_set;
      clock_gate u_gate (
        .clk    (clk),
        .en     (dep_load[k]),
        .test_en(scan_en),
        .gclk   (dep_clk[k])
      );
    end

    for (genvar k = 0; k < 16; k++) begin : g_bias_gate
      assign bias_load[k] = (load_set & hit_bias & (index == 4'(k))) | copy_set;
      clock_gate u_gate (
        .clk    (clk),
        .en     (bias_load[k]),
        .test_en(scan_en),
        .gclk   (bias_clk[k])
      );
    end

    // scalar parameters
    always_ff @(posedge param_clk[P_N_PULSES] or negedge rst_n) begin
      if (!rst_n) begin
        n_pulses <= 7'd64;
      end else begin
        n_pulses <= copy ? other.n_pulses : cmd_wdata[6:0];
      end
    end

    always_ff @(posedge param_clk[P_GROUND_SPEED] or negedge rst_n) begin
      if (!rst_n) begin
        ground_speed <= 16'd0;
      end else begin
        ground_speed <= copy ? other.ground_speed : cmd_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[P_TILT_COS] or negedge rst_n) begin
      if (!rst_n) begin
        tilt_cos <= 16'h8000;
      end else begin
        tilt_cos <= copy ? other.tilt_cos : cmd_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[P_PHASE_SCALE_A] or negedge rst_n) begin
      if (!rst_n) begin
        phase_scale_a <= 16'd0;
      end else begin
        phase_scale_a <= copy ? other.phase_scale_a : cmd_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[P_PHASE_SCALE_B] or negedge rst_n) begin
      if (!rst_n) begin
        phase_scale_b <= 16'd0;
      end else begin
        phase_scale_b <= copy ? other.phase_scale_b : cmd_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[P_PMIN] or negedge rst_n) begin
      if (!rst_n) begin
        pmin <= 32'd0;
      end else begin
        pmin <= copy ? other.pmin : cmd_wdata;
      end
    end

    always_ff @(posedge param_clk[P_COH_K] or negedge rst_n) begin
      if (!rst_n) begin
        coh_k <= 16'd0;
      end else begin
        coh_k <= copy ? other.coh_k : cmd_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[P_VNYQ_B] or negedge rst_n) begin
      if (!rst_n) begin
        vnyq_b <= 16'd0;
      end else begin
        vnyq_b <= copy ? other.vnyq_b : cmd_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[P_VEXT] or negedge rst_n) begin
      if (!rst_n) begin
        vext <= 16'd0;
      end else begin
        vext <= copy ? other.vext : cmd_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[P_UNFOLD_RECIP] or negedge rst_n) begin
      if (!rst_n) begin
        unfold_recip <= 16'd0;
      end else begin
        unfold_recip <= copy ? other.unfold_recip : cmd_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[P_F_SCALE] or negedge rst_n) begin
      if (!rst_n) begin
        f_scale <= 16'd0;
      end else begin
        f_scale <= copy ? other.f_scale : cmd_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[P_F_THRESH] or negedge rst_n) begin
      if (!rst_n) begin
        f_thresh <= 16'h7FFF;
      end else begin
        f_thresh <= copy ? other.f_thresh : cmd_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[P_FF_CTRL] or negedge rst_n) begin
      if (!rst_n) begin
        window <= 2'd0;
        min_beams <= 3'd4;
      end else begin
        window <= copy ? other.window : cmd_wdata[1:0];
        min_beams <= copy ? other.min_beams : cmd_wdata[6:4];
      end
    end

    always_ff @(posedge param_clk[P_TRACK_CTRL] or negedge rst_n) begin
      if (!rst_n) begin
        raise_count <= 3'd2;
        clear_count <= 3'd2;
      end else begin
        raise_count <= copy ? other.raise_count : cmd_wdata[2:0];
        clear_count <= copy ? other.clear_count : cmd_wdata[6:4];
      end
    end

    // tables
    for (genvar k = 0; k < NOTCH_TAPS; k++) begin : g_tap
      localparam logic [15:0] TAP_RESET = (k == 0) ? 16'h4000 : ((k == 1) ? 16'hC000 : 16'h0000);

      logic [15:0] value;

      always_ff @(posedge tap_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          value <= TAP_RESET;
        end else begin
          value <= copy ? other.tap[k] : cmd_wdata[15:0];
        end
      end

      assign tap[k] = value;
    end

    for (genvar k = 0; k < 8; k++) begin : g_dep
      logic [31:0] value;

      always_ff @(posedge dep_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          value <= 32'h8000_8000;
        end else begin
          value <= copy ? other.dep[2*k +: 2] : cmd_wdata;
        end
      end

      assign dep[k] = value;
    end

    for (genvar k = 0; k < 16; k++) begin : g_bias
      logic [31:0] value;

      always_ff @(posedge bias_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else begin
          value <= copy ? other.bias[4*k +: 4] : cmd_wdata;
        end
      end

      assign bias[k] = value;
    end

    // set value
    always_comb begin
      params[s] = '0;
      params[s].n_pulses = n_pulses;
      params[s].ground_speed = ground_speed;
      params[s].tilt_cos = tilt_cos;
      params[s].phase_scale_a = phase_scale_a;
      params[s].phase_scale_b = phase_scale_b;
      params[s].pmin = pmin;
      params[s].coh_k = coh_k;
      params[s].vnyq_b = vnyq_b;
      params[s].vext = vext;
      params[s].unfold_recip = unfold_recip;
      params[s].f_scale = f_scale;
      params[s].f_thresh = f_thresh;
      params[s].window = window;
      params[s].min_beams = min_beams;
      params[s].raise_count = raise_count;
      params[s].clear_count = clear_count;
      for (int k = 0; k < NOTCH_TAPS; k++) begin
        params[s].tap[k] = tap[k];
      end
      for (int k = 0; k < 8; k++) begin
        params[s].dep[2*k +: 2] = dep[k];
      end
      for (int k = 0; k < 16; k++) begin
        params[s].bias[4*k +: 4] = bias[k];
      end
    end
  end

endmodule
