// Crocoite-PWS top level: units, memories and the core reset synchronizer
module crocoite_pws
  import crocoite_pkg::*;
#(
  parameter int NOTCH_TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [31:0]  smp_data,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_first,
  input  logic [14:0]  smp_tag,

  input  logic [127:0] refl_in_data,
  input  logic         refl_in_valid,
  input  logic [7:0]   refl_in_side,
  output logic [127:0] refl_out_data,
  output logic         refl_out_valid,
  output logic [7:0]   refl_out_side,

  output logic [31:0]  alert_data,
  output logic         alert_valid,
  output logic         alert_last,
  input  logic         alert_ready,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int USER_W = $bits(ctrl_t) - 1;

  // The flow stitches the scan chains
  assign scan_out = 8'd0;

  // core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // registers and APB
  param_t      params [2];
  logic        next_block_set;
  logic        reg_req;
  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  logic        block_start;
  logic        block_open;
  logic [1:0]  set_in_pipe;
  logic        err_short;
  logic        err_long;
  logic        err_sequence;
  logic        a_ok;
  logic [7:0]  a_beam;
  logic        de_busy;
  logic        de_set;
  logic        ff_busy;
  logic        ff_set;
  logic [3:0]  slot_valid;
  logic [7:0]  slot_beam [4];
  logic [7:0]  alerts;
  logic [2:0]  sector_count;

  apb_bridge u_apb_bridge (
    .pclk     (pclk),
    .presetn  (presetn),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .paddr    (paddr),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .reg_req  (reg_req),
    .reg_addr (reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err  (reg_err)
  );

  registers #(
    .NOTCH_TAPS(NOTCH_TAPS)
  ) u_registers (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .block_start   (block_start),
    .set_in_pipe   (set_in_pipe),
    .de_busy       (de_busy),
    .de_set        (de_set),
    .ff_busy       (ff_busy),
    .ff_set        (ff_set),
    .block_open    (block_open),
    .a_ok          (a_ok),
    .a_beam        (a_beam),
    .slot_valid    (slot_valid),
    .slot_beam     (slot_beam),
    .alerts        (alerts),
    .err_short     (err_short),
    .err_long      (err_long),
    .err_sequence  (err_sequence),
    .params        (params),
    .next_block_set(next_block_set)
  );

  // sample input and framing
  ctrl_t       in_ctrl;
  logic [31:0] in_data;
  logic        de_start;
  logic        de_start_prf;

  stream_in #(
    .NOTCH_TAPS(NOTCH_TAPS)
  ) u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_tag       (smp_tag),
    .params        (params),
    .next_block_set(next_block_set),
    .ff_busy       (ff_busy),
    .de_busy       (de_busy),
    .de_start      (de_start),
    .de_start_prf  (de_start_prf),
    .smp_ready     (smp_ready),
    .out_ctrl      (in_ctrl),
    .out_data      (in_data),
    .block_start   (block_start),
    .block_open    (block_open),
    .set_in_pipe   (set_in_pipe),
    .err_short     (err_short),
    .err_long      (err_long),
    .err_sequence  (err_sequence),
    .a_ok          (a_ok),
    .a_beam        (a_beam)
  );

  // clutter phase prediction and derotation
  ctrl_t       predict_ctrl;
  logic [31:0] predict_data;
  logic [15:0] predict_angle;
  ctrl_t       rotate_ctrl;
  logic        rotate_valid;
  logic [USER_W-1:0] rotate_user;
  logic [15:0] rotate_i;
  logic [15:0] rotate_q;

  clutter_predictor u_clutter_predictor (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_ctrl  (in_ctrl),
    .in_data  (in_data),
    .params   (params),
    .out_ctrl (predict_ctrl),
    .out_data (predict_data),
    .out_angle(predict_angle)
  );

  cordic_rotate #(
    .USER_W(USER_W)
  ) u_cordic_rotate (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (predict_ctrl.valid),
    .in_user  (predict_ctrl[USER_W-1:0]),
    .in_i     (predict_data[15:0]),
    .in_q     (predict_data[31:16]),
    .in_angle (predict_angle),
    .out_valid(rotate_valid),
    .out_user (rotate_user),
    .out_i    (rotate_i),
    .out_q    (rotate_q)
  );

  assign rotate_ctrl = {rotate_valid, rotate_user};

  // clutter notch with its history memories
  logic [NOTCH_TAPS-2:0][31:0] hist_rdata;
  logic [NOTCH_TAPS-2:0]       hist_we;
  logic [7:0]  hist_waddr;
  logic [31:0] hist_wdata;
  logic        hist_re;
  logic [7:0]  hist_raddr;
  logic        prev_we;
  logic [7:0]  prev_waddr;
  logic [31:0] prev_wdata;
  logic        prev_re;
  logic [7:0]  prev_raddr;
  logic [31:0] prev_rdata;
  ctrl_t       notch_ctrl;
  logic [31:0] notch_y;
  logic [31:0] notch_yprev;

  notch_filter #(
    .NOTCH_TAPS(NOTCH_TAPS)
  ) u_notch_filter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_ctrl   (rotate_ctrl),
    .in_data   ({rotate_q, rotate_i}),
    .params    (params),
    .hist_rdata(hist_rdata),
    .prev_rdata(prev_rdata),
    .hist_we   (hist_we),
    .hist_waddr(hist_waddr),
    .hist_wdata(hist_wdata),
    .hist_re   (hist_re),
    .hist_raddr(hist_raddr),
    .prev_we   (prev_we),
    .prev_waddr(prev_waddr),
    .prev_wdata(prev_wdata),
    .prev_re   (prev_re),
    .prev_raddr(prev_raddr),
    .out_ctrl  (notch_ctrl),
    .out_y     (notch_y),
    .out_yprev (notch_yprev)
  );

  for (genvar i = 0; i < NOTCH_TAPS - 1; i++) begin : u_hist
    mem_1r1w #(
      .DEPTH(256),
      .WIDTH(32)
    ) u_mem (
      .clk    (clk),
      .scan_en(scan_en),
      .we     (hist_we[i]),
      .waddr  (hist_waddr),
      .wdata  (hist_wdata),
      .wmask  (4'hF),
      .re     (hist_re),
      .raddr  (hist_raddr),
      .rdata  (hist_rdata[i])
    );
  end

  mem_1r1w #(
    .DEPTH(256),
    .WIDTH(32)
  ) u_prev (
    .clk    (clk),
    .scan_en(scan_en),
    .we     (prev_we),
    .waddr  (prev_waddr),
    .wdata  (prev_wdata),
    .wmask  (4'hF),
    .re     (prev_re),
    .raddr  (prev_raddr),
    .rdata  (prev_rdata)
  );

  // pulse-pair sums
  logic        de_rd_en;
  logic [7:0]  de_rd_addr;
  logic        pp_we_r0;
  logic        pp_we_r1;
  logic [7:0]  pp_waddr;
  logic [31:0] r0_wdata;
  logic [31:0] r1re_wdata;
  logic [31:0] r1im_wdata;
  logic        pp_re;
  logic [7:0]  pp_raddr;
  logic [31:0] r0_rdata;
  logic [31:0] r1re_rdata;
  logic [31:0] r1im_rdata;
  logic        pass_start;
  logic        pass_set;
  logic        pass_prf;
  logic [7:0]  pass_beam;
  logic        pass_pair;

  pulse_pair #(
    .NOTCH_TAPS(NOTCH_TAPS)
  ) u_pulse_pair (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_ctrl   (notch_ctrl),
    .in_y      (notch_y),
    .in_yprev  (notch_yprev),
    .de_rd_en  (de_rd_en),
    .de_rd_addr(de_rd_addr),
    .r0_rdata  (r0_rdata),
    .r1re_rdata(r1re_rdata),
    .r1im_rdata(r1im_rdata),
    .pp_we_r0  (pp_we_r0),
    .pp_we_r1  (pp_we_r1),
    .pp_waddr  (pp_waddr),
    .r0_wdata  (r0_wdata),
    .r1re_wdata(r1re_wdata),
    .r1im_wdata(r1im_wdata),
    .pp_re     (pp_re),
    .pp_raddr  (pp_raddr),
    .pass_start(pass_start),
    .pass_set  (pass_set),
    .pass_prf  (pass_prf),
    .pass_beam (pass_beam),
    .pass_pair (pass_pair)
  );

  mem_1r1w #(
    .DEPTH(256),
    .WIDTH(32)
  ) u_pp_r0 (
    .clk    (clk),
    .scan_en(scan_en),
    .we     (pp_we_r0),
    .waddr  (pp_waddr),
    .wdata  (r0_wdata),
    .wmask  (4'hF),
    .re     (pp_re),
    .raddr  (pp_raddr),
    .rdata  (r0_rdata)
  );

  mem_1r1w #(
    .DEPTH(256),
    .WIDTH(32)
  ) u_pp_r1re (
    .clk    (clk),
    .scan_en(scan_en),
    .we     (pp_we_r1),
    .waddr  (pp_waddr),
    .wdata  (r1re_wdata),
    .wmask  (4'hF),
    .re     (pp_re),
    .raddr  (pp_raddr),
    .rdata  (r1re_rdata)
  );

  mem_1r1w #(
    .DEPTH(256),
    .WIDTH(32)
  ) u_pp_r1im (
    .clk    (clk),
    .scan_en(scan_en),
    .we     (pp_we_r1),
    .waddr  (pp_waddr),
    .wdata  (r1im_wdata),
    .wmask  (4'hF),
    .re     (pp_re),
    .raddr  (pp_raddr),
    .rdata  (r1im_rdata)
  );

  // dwell end: phase, velocity and the map
  logic        prfa_we;
  logic [7:0]  prfa_waddr;
  logic [31:0] prfa_wdata;
  logic        prfa_re;
  logic [7:0]  prfa_raddr;
  logic [31:0] prfa_rdata;
  logic        vmap_we;
  logic [8:0]  vmap_waddr;
  logic [31:0] vmap_wdata;
  logic [3:0]  vmap_wmask;
  logic        vmap_re;
  logic [8:0]  vmap_raddr;
  logic [31:0] vmap_rdata;
  logic        ff_start;
  logic        ff_start_set;
  logic [7:0]  ff_beam;

  dwell_end u_dwell_end (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pass_start  (pass_start),
    .pass_set    (pass_set),
    .pass_prf    (pass_prf),
    .pass_beam   (pass_beam),
    .pass_pair   (pass_pair),
    .ff_busy     (ff_busy),
    .params      (params),
    .r0_rdata    (r0_rdata),
    .r1re_rdata  (r1re_rdata),
    .r1im_rdata  (r1im_rdata),
    .prfa_rdata  (prfa_rdata),
    .de_rd_en    (de_rd_en),
    .de_rd_addr  (de_rd_addr),
    .prfa_we     (prfa_we),
    .prfa_waddr  (prfa_waddr),
    .prfa_wdata  (prfa_wdata),
    .prfa_re     (prfa_re),
    .prfa_raddr  (prfa_raddr),
    .vmap_we     (vmap_we),
    .vmap_waddr  (vmap_waddr),
    .vmap_wdata  (vmap_wdata),
    .vmap_wmask  (vmap_wmask),
    .de_start    (de_start),
    .de_start_prf(de_start_prf),
    .de_busy     (de_busy),
    .de_set      (de_set),
    .slot_valid  (slot_valid),
    .slot_beam   (slot_beam),
    .ff_start    (ff_start),
    .ff_set      (ff_start_set),
    .ff_beam     (ff_beam)
  );

  mem_1r1w #(
    .DEPTH(256),
    .WIDTH(32)
  ) u_prfa (
    .clk    (clk),
    .scan_en(scan_en),
    .we     (prfa_we),
    .waddr  (prfa_waddr),
    .wdata  (prfa_wdata),
    .wmask  (4'hF),
    .re     (prfa_re),
    .raddr  (prfa_raddr),
    .rdata  (prfa_rdata)
  );

  mem_1r1w #(
    .DEPTH(512),
    .WIDTH(32)
  ) u_vmap (
    .clk    (clk),
    .scan_en(scan_en),
    .we     (vmap_we),
    .waddr  (vmap_waddr),
    .wdata  (vmap_wdata),
    .wmask  (vmap_wmask),
    .re     (vmap_re),
    .raddr  (vmap_raddr),
    .rdata  (vmap_rdata)
  );

  // F-factor, sector alerts and the output stream
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_ready;
  logic        trk_update;
  logic [2:0]  trk_sector;
  logic        trk_hit;
  logic        trk_set;

  ffactor u_ffactor (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ff_start    (ff_start),
    .ff_set      (ff_start_set),
    .ff_beam     (ff_beam),
    .slot_valid  (slot_valid),
    .slot_beam   (slot_beam),
    .params      (params),
    .vmap_rdata  (vmap_rdata),
    .word_ready  (word_ready),
    .alerts      (alerts),
    .sector_count(sector_count),
    .vmap_re     (vmap_re),
    .vmap_raddr  (vmap_raddr),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .ff_busy     (ff_busy),
    .ff_set_out  (ff_set),
    .trk_update  (trk_update),
    .trk_sector  (trk_sector),
    .trk_hit     (trk_hit),
    .trk_set     (trk_set)
  );

  alert_tracker u_alert_tracker (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .trk_update  (trk_update),
    .trk_sector  (trk_sector),
    .trk_hit     (trk_hit),
    .trk_set     (trk_set),
    .params      (params),
    .alerts      (alerts),
    .sector_count(sector_count)
  );

  alert_out u_alert_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .alert_ready(alert_ready),
    .word_ready (word_ready),
    .alert_valid(alert_valid),
    .alert_data (alert_data),
    .alert_last (alert_last)
  );

  // reflectivity bus
  refl_pipe u_refl_pipe (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .refl_in_data  (refl_in_data),
    .refl_in_valid (refl_in_valid),
    .refl_in_side  (refl_in_side),
    .refl_out_data (refl_out_data),
    .refl_out_valid(refl_out_valid),
    .refl_out_side (refl_out_side)
  );

endmodule
