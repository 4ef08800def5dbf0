// Sample input and framing: checks every pulse against its block and passes on
// only the pulses of a block that starts at index 0 and runs on in order, with
// one PRF and one beam and exactly 256 gates a pulse. A pulse that breaks the
// order aborts the block, and samples are then dropped until the next index 0.
// Back-pressure is applied only between pulses, while a PRF B pass is owed and
// the dwell-end or F-factor stage is still busy.
module stream_in
  import crocoite_pkg::*;
#(
  parameter int NOTCH_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [14:0] smp_tag,
  input  param_t      params [2],
  input  logic        next_block_set,
  input  logic        ff_busy,
  input  logic        de_busy,
  input  logic        de_start,
  input  logic        de_start_prf,
  output logic        smp_ready,
  output ctrl_t       out_ctrl,
  output logic [31:0] out_data,
  output logic        block_start,
  output logic        block_open,
  output logic [1:0]  set_in_pipe,
  output logic        err_short,
  output logic        err_long,
  output logic        err_sequence,
  output logic        a_ok,
  output logic [7:0]  a_beam
);

  localparam logic [6:0] PIPE_HOLD = 7'd96;

  logic [5:0] tag_pulse;
  logic       tag_prf;
  logic [7:0] tag_beam;

  assign tag_pulse = smp_tag[5:0];
  assign tag_prf = smp_tag[6];
  assign tag_beam = smp_tag[14:7];

  // pulse and block state
  logic       running;
  logic       pulse_active;
  logic       taking;
  logic [8:0] gate_count;
  logic [5:0] pulse_index;
  logic [5:0] expected_pulse;
  logic       block_set;
  logic       block_prf;
  logic [7:0] block_beam;
  logic [6:0] block_pulses;
  logic       block_pair;
  logic       pass_owed;

  // handshake
  logic at_boundary;
  logic hold;
  logic accept;

  assign at_boundary = !pulse_active || gate_count[8];
  assign hold = pass_owed && (ff_busy || de_busy);
  assign smp_ready = running && !(at_boundary && hold);
  assign accept = smp_valid && smp_ready;

  // framing decisions
  // A short pulse aborts the block before the new tag is looked at, so the
  // tag that cut the pulse short adds no sequence error of its own.
  logic short_pulse;
  logic open_after_short;
  logic new_block;
  logic in_order;
  logic continues;
  logic out_of_order;
  logic beyond_end;
  logic long_pulse;
  logic in_pulse;
  logic forward;
  logic last;
  ctrl_t next_ctrl;

  assign short_pulse = smp_first && pulse_active && taking && !gate_count[8];
  assign open_after_short = block_open && !short_pulse;
  assign new_block = smp_first && (tag_pulse == 6'd0);
  assign in_order = (tag_pulse == expected_pulse) && (tag_prf == block_prf) && (tag_beam == block_beam);
  assign continues = smp_first && !new_block && open_after_short && in_order;
  assign out_of_order = smp_first && open_after_short && !continues;
  assign beyond_end = !smp_first && at_boundary;
  assign long_pulse = beyond_end && pulse_active && taking;
  assign in_pulse = !smp_first && !at_boundary;
  assign forward = new_block || continues || (in_pulse && taking);
  assign last = in_pulse && taking && (gate_count[7:0] == 8'd255) && ({1'b0, pulse_index} == block_pulses - 7'd1);

  // block_start comes in the cycle that the first sample is accepted, so the
  // registers switch sets on the same edge at which the block binds
  // next_block_set, and a commit in between can never split the two.
  assign block_start = accept && new_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // pulse tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_active <= 1'b0;
      taking <= 1'b0;
      gate_count <= '0;
      pulse_index <= '0;
    end else if (accept) begin
      if (smp_first) begin
        pulse_active <= 1'b1;
        taking <= new_block || continues;
        gate_count <= 9'd1;
        pulse_index <= tag_pulse;
      end else if (beyond_end) begin
        pulse_active <= 1'b0;
      end else begin
        gate_count <= gate_count + 9'd1;
      end
    end
  end

  // block tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      expected_pulse <= '0;
      block_set <= 1'b0;
      block_prf <= 1'b0;
      block_beam <= '0;
      block_pulses <= '0;
      block_pair <= 1'b0;
    end else if (accept) begin
      if (new_block) begin
        block_open <= 1'b1;
        expected_pulse <= 6'd1;
        block_set <= next_block_set;
        block_prf <= tag_prf;
        block_beam <= tag_beam;
        block_pulses <= params[next_block_set].n_pulses;
        block_pair <= next_ctrl.pair;
      end else if (continues) begin
        expected_pulse <= tag_pulse + 6'd1;
      end else if (short_pulse || out_of_order || long_pulse || last) begin
        block_open <= 1'b0;
      end
    end
  end

  // last completed PRF A block, and the PRF B pass still owed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_ok <= 1'b0;
      a_beam <= '0;
      pass_owed <= 1'b0;
    end else begin
      if (accept && new_block && !tag_prf) begin
        a_ok <= 1'b0;
      end else if (accept && last && !block_prf) begin
        a_ok <= 1'b1;
        a_beam <= block_beam;
      end
      if (accept && last && block_prf) begin
        pass_owed <= 1'b1;
      end else if (de_start && de_start_prf) begin
        pass_owed <= 1'b0;
      end
    end
  end

  // errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_short <= 1'b0;
      err_long <= 1'b0;
      err_sequence <= 1'b0;
    end else begin
      err_short <= accept && short_pulse;
      err_long <= accept && long_pulse;
      err_sequence <= accept && out_of_order;
    end
  end

  // forwarded sample
  ctrl_t out_fields;
  logic  out_valid;

  always_comb begin
    next_ctrl.valid = accept && forward;
    if (new_block) begin
      next_ctrl.set = next_block_set;
      next_ctrl.prf = tag_prf;
      next_ctrl.beam = tag_beam;
      next_ctrl.pair = tag_prf && a_ok && (a_beam == tag_beam);
    end else begin
      next_ctrl.set = block_set;
      next_ctrl.prf = block_prf;
      next_ctrl.beam = block_beam;
      next_ctrl.pair = block_pair;
    end
    if (smp_first) begin
      next_ctrl.pulse = tag_pulse;
      next_ctrl.gate = 8'd0;
    end else begin
      next_ctrl.pulse = pulse_index;
      next_ctrl.gate = gate_count[7:0];
    end
    next_ctrl.last = last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= next_ctrl.valid;
    end
  end

  always_ff @(posedge clk) begin
    out_fields <= next_ctrl;
    out_data <= smp_data;
  end

  always_comb begin
    out_ctrl = out_fields;
    out_ctrl.valid = out_valid;
  end

  // parameter-set usage timers
  logic [6:0] set_timer [2];

  for (genvar s = 0; s < 2; s++) begin : g_timer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_timer[s] <= '0;
      end else if (next_ctrl.valid && (next_ctrl.set == 1'(s))) begin
        set_timer[s] <= PIPE_HOLD;
      end else if (set_timer[s] != '0) begin
        set_timer[s] <= set_timer[s] - 7'd1;
      end
    end

    assign set_in_pipe[s] = (set_timer[s] != '0);
  end

endmodule
