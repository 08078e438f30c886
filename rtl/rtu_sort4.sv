// Child sort

module rtu_sort4 (
  input  logic clk,
  input  logic rst,

  // Child results, child 0 to 3 in consecutive cycles
  input  logic child_valid,
  input  logic [1:0] child_index,
  input  logic child_hit,
  input  logic child_internal,
  input  logic [22:0] child_entry,

  // Hit children in order, a cycle after child 3
  output logic sorted_valid,
  output logic [3:0] sorted_hit,
  output logic [3:0][1:0] sorted_index,
  output logic [3:0] sorted_internal,
  output logic [3:0][22:0] sorted_entry
);

  logic [3:0][22:0] entry_q;
  logic [3:0] hit_q;
  logic [3:0] internal_q;
  logic [2:0] not_after;
  logic [3:0][3:0] ahead_q;
  logic last_q;
  logic [3:0][1:0] rank;
  logic [3:0][3:0] ahead;

  // Compare the new child with the earlier ones; an earlier child goes
  // first on a tie
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      not_after[j] = entry_q[j] <= child_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (child_valid) begin
      entry_q[child_index] <= child_entry;
      hit_q[child_index] <= child_hit;
      internal_q[child_index] <= child_internal;
      for (int j = 0; j < 3; j++) begin
        if (j < int'(child_index)) begin
          ahead_q[j][child_index] <= not_after[j];
          ahead_q[child_index][j] <= !not_after[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 1'b0;
    end else begin
      last_q <= child_valid && child_index == 2'd3;
    end
  end

  // Rank each hit child among the hits, then place it
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rank[c] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        ahead[c][j] = j != c && hit_q[j] && ahead_q[j][c];
        rank[c] = rank[c] + 2'(ahead[c][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sorted_valid <= 1'b0;
    end else begin
      sorted_valid <= last_q;
    end
    for (int p = 0; p < 4; p++) begin
      sorted_hit[p] <= 1'b0;
      sorted_index[p] <= 2'd0;
      sorted_internal[p] <= 1'b0;
      sorted_entry[p] <= 23'd0;
      for (int c = 0; c < 4; c++) begin
        if (hit_q[c] && rank[c] == 2'(p)) begin
          sorted_hit[p] <= 1'b1;
          sorted_index[p] <= 2'(c);
          sorted_internal[p] <= internal_q[c];
          sorted_entry[p] <= entry_q[c];
        end
      end
    end
  end

endmodule
