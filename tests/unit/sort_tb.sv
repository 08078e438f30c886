// Child-order testbench

module sort_tb;

  localparam int LIMIT = 1 << 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [103:0] vectors [LIMIT];
  logic child_valid;
  logic [1:0] child_index;
  logic child_hit;
  logic child_internal;
  logic [22:0] child_entry;
  logic sorted_valid;
  logic [3:0] sorted_hit;
  logic [3:0][1:0] sorted_index;
  logic [3:0] sorted_internal;
  logic [3:0][22:0] sorted_entry;
  int count;
  int out;
  int done_count;
  string vector_file;
  string result_file;

  always #1 clk = !clk;

  rtu_sort4 u_sort (
    .clk(clk),
    .rst(rst),
    .child_valid(child_valid),
    .child_index(child_index),
    .child_hit(child_hit),
    .child_internal(child_internal),
    .child_entry(child_entry),
    .sorted_valid(sorted_valid),
    .sorted_hit(sorted_hit),
    .sorted_index(sorted_index),
    .sorted_internal(sorted_internal),
    .sorted_entry(sorted_entry)
  );

  // Write each node's order as it leaves the sort
  always @(posedge clk) begin
    if (sorted_valid) begin
      $fwrite(out, "%0d", done_count);
      for (int p = 0; p < 4; p++) begin
        if (sorted_hit[p]) begin
          $fwrite(out, " %0d:%0d:%06x", sorted_index[p], sorted_internal[p], sorted_entry[p]);
        end
      end
      $fwrite(out, "\n");
      done_count <= done_count + 1;
    end
  end

  // One node every four cycles, children in order; a node's vector is four
  // children of {hit, internal, entry}
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("results=%s", result_file)
        || !$value$plusargs("count=%d", count) || count > LIMIT) begin
      $fatal(1, "usage: +vectors=FILE +count=N +results=FILE");
    end
    $readmemh(vector_file, vectors);
    out = $fopen(result_file, "w");
    done_count = 0;
    child_valid = 1'b0;
    repeat (2) @(posedge clk);
    #0.5;
    rst = 1'b0;
    for (int n = 0; n < count; n++) begin
      for (int c = 0; c < 4; c++) begin
        child_valid = 1'b1;
        child_index = 2'(c);
        {child_hit, child_internal, child_entry} = vectors[n][26 * c +: 25];
        @(posedge clk);
        #0.5;
      end
    end
    child_valid = 1'b0;
    repeat (4) @(posedge clk);
    $fclose(out);
    $finish;
  end

endmodule
