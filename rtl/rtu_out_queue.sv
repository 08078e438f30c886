// Leaf and done record queue

module rtu_out_queue #(
  parameter int POINTER_BITS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // One entry a decision: {leaf, done, ray, base, count, indices}
  input  logic record_valid,
  input  logic [43:0] record,
  output logic dequeue,

  // Tile port, held until the top's acknowledge
  output logic out_valid,
  output logic out_done,
  output logic [41:0] out_data,
  input  logic out_ready
);

  localparam int ENTRIES = 1 << POINTER_BITS;

  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0][43:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] used;
  logic [43:0] head;
  logic taken;
  logic done_follows;
  logic advance;

  // Write at the tail
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(record_valid && write_pointer == POINTER_BITS'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [43:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= record;
    end

    assign entries[e] = stored;
  end

  assign head = entries[read_pointer];

  // The top acknowledges the record it has taken with one cycle of
  // out_ready; show the next record from the cycle after
  assign taken = out_valid && out_ready;
  assign advance = !out_valid || taken;
  assign dequeue = advance && !(taken && done_follows) && used != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
      out_valid <= 1'b0;
      done_follows <= 1'b0;
    end else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      used <= used + (POINTER_BITS + 1)'(record_valid) - (POINTER_BITS + 1)'(dequeue);
      if (advance) begin
        if (taken && done_follows) begin
          out_valid <= 1'b1;
          done_follows <= 1'b0;
        end else if (dequeue) begin
          out_valid <= 1'b1;
          done_follows <= head[43] && head[42];
        end else begin
          out_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (taken && done_follows) begin
        out_done <= 1'b1;
      end else if (dequeue) begin
        out_done <= !head[43];
        out_data <= head[41:0];
      end
    end
  end

endmodule
