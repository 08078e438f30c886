// Node-buffer valid bits and bank control

module rtu_node_buffer
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] phase,

  // Read grants of this frame and their answers
  input  logic [TILES-1:0] plan_read,
  input  logic [TILES-1:0][2:0] plan_bank,
  input  logic [TILES-1:0] answer_valid,
  input  logic [TILES-1:0][NODE_ADDR_BITS-1:0] answer_addr,

  // Fill of this frame
  input  logic fill_valid,
  input  logic fill_root,
  input  logic [2:0] fill_bank,
  input  logic [5:0] fill_line,

  // Fill committed at the end of this frame
  input  logic pick_valid,
  input  logic pick_root,
  input  logic [2:0] pick_bank,
  input  logic [5:0] pick_line,

  // Bank pins
  output logic [BANKS-1:0] bank_enable,
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0][7:0] bank_address,

  // Line found valid, from phase 0 to phase 3
  output logic [BANKS-1:0] bank_hit
);

  logic [BANKS-1:0][63:0] line_valid;
  logic [BANKS-1:0][TILES-1:0] bank_tile;
  logic [BANKS-1:0][5:0] read_line;
  logic [BANKS-1:0] read_asked;
  logic [BANKS-1:0] hit_next;
  logic [BANKS-1:0] fill_here;
  logic [63:0] pick_select;
  logic [BANKS-1:0] bank_set;
  logic clear_all;
  logic [BANKS-1:0] row_clk;

  // Find the tile that reads each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_tile <= '0;
    end else if (phase == 2'd0) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int t = 0; t < TILES; t++) begin
          bank_tile[b][t] <= plan_read[t] && (plan_bank[t] == 3'(b));
        end
      end
    end
  end

  // Look up the requested line
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_line[b] = '0;
      read_asked[b] = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        read_line[b] = read_line[b] | ({6{bank_tile[b][t]}} & answer_addr[t][8:3]);
        read_asked[b] = read_asked[b] | (bank_tile[b][t] && answer_valid[t]);
      end
      hit_next[b] = read_asked[b] && line_valid[b][read_line[b]];
      fill_here[b] = fill_valid && !fill_root && (fill_bank == 3'(b));
    end
  end

  // Load the frame's access at the end of phase 3, then step the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_hit <= '0;
    end else if (phase == 2'd3) begin
      bank_enable <= hit_next | fill_here;
      bank_write <= fill_here;
      bank_hit <= hit_next;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (phase == 2'd3) begin
        bank_address[b] <= {fill_here[b] ? fill_line : read_line[b], 2'd0};
      end else begin
        bank_address[b][1:0] <= bank_address[b][1:0] + 2'd1;
      end
    end
  end

  // Mark the filled line valid, or clear every line for a root load
  always_comb begin
    pick_select = '0;
    pick_select[pick_line] = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      bank_set[b] = (phase == 2'd3) && pick_valid && !pick_root && (pick_bank == 3'(b));
    end
    clear_all = (phase == 2'd3) && pick_valid && pick_root;
  end

  // Clock a bank's row only when it changes, so each bit needs a single gate
  for (genvar b = 0; b < BANKS; b++) begin : g_row
    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(bank_set[b] || clear_all || !rst_n),
      .scan_en(scan_en),
      .gated_clk(row_clk[b])
    );

    logic [63:0] row;

    always_ff @(posedge row_clk[b]) begin
      row <= (row | pick_select) & {64{rst_n && !clear_all}};
    end

    assign line_valid[b] = row;
  end

endmodule
