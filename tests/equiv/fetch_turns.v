// Fetch turns of the matcher: a tile that asks to fetch in every frame,
// with no root request and no fill for it, gets its fetch grant before the
// other tiles take more than TURN_LIMIT fetch grants (Specification, Tile
// interface, Requests and grants).

module fetch_turns (
  input rst_n,
  input [63:0] req_mask,
  input [7:0] req_root,
  input [7:0] req_fetch,
  input [7:0] req_valid,
  input [39:0] req_ray,
  input [207:0] req_addr,
  input fill_valid,
  input fill_root,
  input [2:0] fill_tile,
  input [2:0] fill_bank,
  input [1:0] entry_free,
  output violated
);

`ifndef TURN_LIMIT
`define TURN_LIMIT 13
`endif

  reg clk = 1'b0;
  reg [1:0] phase;
  wire [7:0] plan_fetch_select;
  wire [7:0] row_block;
  reg [7:0] asked;
  reg [4:0] turns [0:7];
  reg over;
  integer t;

  // Toggle the clock at every solver step
  always @($global_clock) clk <= !clk;

  // The frame counter of the top, reset with the matcher
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

`ifdef MUTANT
  rtu_matcher_gate matcher (
`else
  rtu_matcher matcher (
`endif
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .phase(phase),
    .req_mask(req_mask), .req_root(req_root), .req_fetch(req_fetch),
    .req_valid(req_valid), .req_ray(req_ray), .req_addr(req_addr),
    .fill_valid(fill_valid), .fill_root(fill_root), .fill_tile(fill_tile), .fill_bank(fill_bank),
    .entry_free(entry_free),
    .grant_valid(), .grant_kind(), .grant_bank(),
    .plan_read(), .plan_root(), .plan_fetch(), .plan_fetch_tile(), .plan_fetch_select(plan_fetch_select),
    .plan_fetch_entry(),
    .answer_valid(), .answer_ray(), .answer_addr()
  );

  // A fill for a tile, or a root load, blocks it for the frame
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_tile
      assign row_block[g] = fill_valid && (fill_root || fill_tile == g);
    end
  endgenerate

  // The fetch grant of a frame, decided in phase 2 and sent at the end of
  // phase 3, is in plan_fetch_select from the next phase 0
  always @(posedge clk) begin
    if (!rst_n) begin
      asked <= 8'd0;
      over <= 1'b0;
      for (t = 0; t < 8; t = t + 1) begin
        turns[t] <= 5'd0;
      end
    end else begin
      if (phase == 2'd2) begin
        asked <= req_fetch & ~req_root & ~row_block;
      end
      if (phase == 2'd0) begin
        for (t = 0; t < 8; t = t + 1) begin
          if (!asked[t] || plan_fetch_select[t]) begin
            turns[t] <= 5'd0;
          end else if (plan_fetch_select != 8'd0 && turns[t] != 5'd31) begin
            turns[t] <= turns[t] + 5'd1;
            if (turns[t] + 5'd1 > `TURN_LIMIT) begin
              over <= 1'b1;
            end
          end
        end
      end
    end
  end

  assign violated = over;

endmodule
