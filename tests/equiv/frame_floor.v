// Frame floor of the matcher: in every frame in which a tile that tests no
// root, fetches nothing and gets no fill asks in phase 2 for a bank that the
// next fill does not take, the grants at the end of phase 3 give some tile a
// read of a bank that it asked for, no two read grants name the same bank,
// and a tile that asks for a root test without a fill gets a root grant.
// Every such grant is a node test on a resident workload, so the eight
// tiles make at least one node test a frame while any tile asks
// (Specification, Size and throughput).
//
// The check also holds the invariant that carries the property from frame
// to frame, so that an induction of a few frames proves it: while the
// requests are let through, the matcher's draft pairs each tile with at most
// one bank and each bank with at most one tile, and in phases 0 and 2 its
// free banks are exactly those that the draft leaves.
//
// The tiles ask for nothing while the core reset holds and in the first
// frame after it, since a tile frees every ray at reset and a ray reaches a
// tile only through the intake and the ray-state bank. The check holds the
// requests at zero until the first phase 3 after each reset; the matcher's
// draft, which the reset does not clear, is then drawn again from empty
// requests, as in the RTU.

module frame_floor (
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

  reg clk = 1'b0;
  reg [1:0] phase;
  wire [7:0] grant_valid;
  wire [15:0] grant_kind;
  wire [23:0] grant_bank;
  wire [7:0] plan_read;
  wire [7:0] plan_root;
  wire [7:0] plan_fetch_select;
  wire [7:0] row_block;
  reg [63:0] mask_q;
  reg [7:0] root_q;
  reg [7:0] row_q;
  reg [7:0] column_q;
  reg checking;
  reg live;
  wire [63:0] draft;
  wire [7:0] open;
  reg [7:0] held;
  reg paired;
  wire [63:0] mask_in;
  wire [7:0] root_in;
  wire [7:0] fetch_in;
  reg [7:0] asked;
  reg [7:0] served;
  reg [7:0] used;
  reg repeated;
  integer t;

  // Toggle the clock at every solver step
  always @($global_clock) clk <= !clk;

  // The frame counter of the top, reset with the matcher
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      live <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        live <= 1'b1;
      end
    end
  end

  assign mask_in = live ? req_mask : 64'd0;
  assign root_in = live ? req_root : 8'd0;
  assign fetch_in = live ? req_fetch : 8'd0;

`ifdef MUTANT
  rtu_matcher_gate matcher (
`else
  rtu_matcher matcher (
`endif
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .phase(phase),
    .req_mask(mask_in), .req_root(root_in), .req_fetch(fetch_in),
    .req_valid(req_valid), .req_ray(req_ray), .req_addr(req_addr),
    .fill_valid(fill_valid), .fill_root(fill_root), .fill_tile(fill_tile), .fill_bank(fill_bank),
    .entry_free(entry_free),
    .grant_valid(grant_valid), .grant_kind(grant_kind), .grant_bank(grant_bank),
    .plan_read(plan_read), .plan_root(plan_root), .plan_fetch(), .plan_fetch_tile(),
    .plan_fetch_select(plan_fetch_select), .plan_fetch_entry(),
    .answer_valid(), .answer_ray(), .answer_addr(),
    .draft_q(draft), .open_q(open)
  );

  // A fill for a tile, or a root load, blocks it for the frame
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_tile
      assign row_block[g] = fill_valid && (fill_root || fill_tile == g);
    end
  endgenerate

  // The requests and the fill that the matcher samples in phase 2; the
  // grants of that frame stand from the next phase 0
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else if (phase == 2'd2) begin
      checking <= 1'b1;
      mask_q <= mask_in;
      root_q <= root_in;
      row_q <= row_block;
      column_q <= (fill_valid && !fill_root) ? (8'd1 << fill_bank) : 8'd0;
    end else if (phase == 2'd0) begin
      checking <= 1'b0;
    end
  end

  // In phase 0, after the grants of the frame
  always @(*) begin
    used = 8'd0;
    repeated = 1'b0;
    for (t = 0; t < 8; t = t + 1) begin
      // A tile asks for a read when it tests no root, fetches nothing, gets
      // no fill and asks for a bank that the fill leaves free
      asked[t] = !root_q[t] && !row_q[t] && !plan_fetch_select[t] &&
                 ((mask_q[8 * t +: 8] & ~column_q) != 8'd0);
      served[t] = grant_valid[t] && plan_read[t] && grant_kind[2 * t +: 2] == 2'd0 &&
                  mask_q[8 * t + grant_bank[3 * t +: 3]] && !column_q[grant_bank[3 * t +: 3]];
      if (plan_read[t]) begin
        repeated = repeated || used[grant_bank[3 * t +: 3]];
        used = used | (8'd1 << grant_bank[3 * t +: 3]);
      end
    end
  end

  // The draft is a matching, and its free banks are exact where the matcher relies on them
  always @(*) begin
    held = 8'd0;
    paired = 1'b1;
    for (t = 0; t < 8; t = t + 1) begin
      if ((draft[8 * t +: 8] & (draft[8 * t +: 8] - 8'd1)) != 8'd0 || (draft[8 * t +: 8] & held) != 8'd0) begin
        paired = 1'b0;
      end
      held = held | draft[8 * t +: 8];
    end
  end

  assign violated = (live && (!paired || ((phase == 2'd0 || phase == 2'd2) && open != ~held))) ||
                    checking && phase == 2'd0 &&
                    ((asked != 8'd0 && served == 8'd0) || repeated ||
                     ((root_q & ~row_q) != 8'd0 && plan_root == 8'd0));

endmodule
