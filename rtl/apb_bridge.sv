// APB3 slave in the pclk domain, forwarding every access to the register file.
// At the end of the setup phase we load the holding registers and raise reg_req,
// then hold the access with wait states until the synchronized reg_ack arrives and
// drop reg_req again. pready and pslverr are registered. While the core is in reset
// an access ends at once with pslverr and never reaches the core.
module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        reg_req,
  output logic [9:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // resets in the pclk domain
  logic bridge_rst_n;
  logic core_rst_n;
  logic core_in_reset;
  logic req_rst_n;

  reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(bridge_rst_n)
  );

  reset_sync u_core_reset (
    .clk      (pclk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // The core reset asserts asynchronously at the reset_sync output, so two
  // more flops settle it before it can touch pready or pslverr. They take no
  // reset, so that presetn never hides a core reset.
  synchronizer #(
    .WIDTH(1)
  ) u_core_state (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (~core_rst_n),
    .q    (core_in_reset)
  );

  assign req_rst_n = bridge_rst_n & core_rst_n;

  // acknowledge synchronizer, cleared synchronously during a core reset
  logic ack_seen;

  synchronizer #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (reg_ack & ~core_in_reset),
    .q    (ack_seen)
  );

  // transfer control
  logic start;
  logic pending;
  logic send;

  // penable is not needed. A transfer starts in its setup phase, or in its
  // access phase when presetn was released in between.
  assign start = psel & ~pready & ~pending;
  assign send = start & ~core_in_reset & ~ack_seen;

  always_ff @(posedge pclk) begin
    if (send) begin
      reg_addr <= paddr[11:2];
      reg_write <= pwrite;
      reg_wdata <= pwdata;
    end
  end

  // Only this flop sees the core reset asynchronously, so no request is ever
  // left outstanding across a core reset. Both resets assert asynchronously
  // and release at a pclk edge, so their AND can only shorten a release.
  always_ff @(posedge pclk or negedge req_rst_n) begin
    if (!req_rst_n) begin
      reg_req <= 1'b0;
    end else if (send) begin
      reg_req <= 1'b1;
    end else if (pending && (ack_seen || core_in_reset)) begin
      reg_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      pending <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (start && core_in_reset) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (send) begin
        pending <= 1'b1;
      end else if (pending && core_in_reset) begin
        pending <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (pending && ack_seen) begin
        pending <= 1'b0;
        pready <= 1'b1;
        pslverr <= reg_err;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (start && core_in_reset) begin
      prdata <= 32'd0;
    end else if (pending && core_in_reset) begin
      prdata <= 32'd0;
    end else if (pending && ack_seen) begin
      prdata <= reg_rdata;
    end
  end

endmodule
