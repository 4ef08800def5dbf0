// Per-sector alert state, raised and cleared with hysteresis
module alert_tracker (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 trk_update,
  input  logic [2:0]           trk_sector,
  input  logic                 trk_hit,
  input  logic                 trk_set,
  input  crocoite_pkg::param_t params [2],
  output logic [7:0]           alerts,
  output logic [2:0]           sector_count
);

  logic [2:0] count [8];
  logic [3:0] count_next;
  logic [2:0] limit;
  logic       change;

  // A raised sector counts passes without a hit, a quiet one counts hits.
  assign change = alerts[trk_sector] ? !trk_hit : trk_hit;
  assign limit = alerts[trk_sector] ? params[trk_set].clear_count : params[trk_set].raise_count;
  assign count_next = {1'b0, count[trk_sector]} + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alerts <= '0;
      for (int s = 0; s < 8; s++) begin
        count[s] <= '0;
      end
    end else if (trk_update) begin
      if (!change) begin
        count[trk_sector] <= 3'd0;
      end else if (count_next >= {1'b0, limit}) begin
        alerts[trk_sector] <= !alerts[trk_sector];
        count[trk_sector] <= 3'd0;
      end else begin
        count[trk_sector] <= count_next[2:0];
      end
    end
  end

  // Counter of the sector that ffactor holds on trk_sector, which is the
  // sector last updated once its pass has ended.
  assign sector_count = count[trk_sector];

endmodule
