// Tile smoke testbench

module tile_tb;

  localparam int MAX_RAYS = 4096;

  logic clk = 1'b0;

  // Test inputs
  logic [169:0] rays [MAX_RAYS];
  int timeout = 2000000;
  int trace = 0;
  string node_file;
  string ray_file;
  string result_file;
  int out;

  // Bench state
  int first_start = 0;
  int last_done = 0;
  int window_frames = 0;
  int window_requests = 0;
  bit lowered;
  int started_slot;

  always #1 clk = !clk;

  `include "tile_host.svh"

  // Errors go to the results file, which the test reads
  task automatic complain(input string message);
    $fwrite(out, "E %s\n", message);
  endtask

  task automatic take_record(input logic done, input logic [41:0] data);
    int ray;
    ray = slot_ray[data[41:37]];
    if (done) begin
      $fwrite(out, "D %0d\n", ray);
      schedule_release(int'(data[41:37]));
      finished++;
      last_done = cycle;
    end else begin
      $fwrite(out, "L %0d %07x %0d %02x\n", ray, data[36:11], data[10:8], data[7:0]);
    end
  endtask

  initial begin
    if (!$value$plusargs("nodes=%s", node_file) || !$value$plusargs("rays=%s", ray_file)
        || !$value$plusargs("count=%d", ray_count) || !$value$plusargs("root=%h", root_address)
        || !$value$plusargs("results=%s", result_file)) begin
      $fatal(1, "usage: +nodes +rays +count +root +results [+latency +miss +mismatch +ready +grant +update +seed]");
    end
    read_settings();
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("trace=%d", trace));
    $readmemh(node_file, node_mem);
    $readmemh(ray_file, rays);
    out = $fopen(result_file, "w");
  end

  // The top's side, registered like the top's logic
  always @(posedge clk) begin
    begin_cycle();
    lower_started_tmax(lowered);

    // Start rays into free slots; with updates on, every ray starts at the
    // largest t-max and has it lowered in the next cycle
    start_next_ray(started_slot);
    if (started_slot >= 0) begin
      if (first_start == 0) begin
        first_start = cycle;
      end
      if (update_mode != 0) begin
        update_slot = started_slot;
        update_value = rays[slot_ray[started_slot]][169:147];
        start_tmax <= TMAX_LARGEST;
      end
    end

    // Count the frames in which the tile asks for work while rays are still
    // being fed to it
    if (cycle % 4 == 0 && first_start != 0 && cycle > first_start + 200 && next_ray < ray_count) begin
      window_frames++;
      if (req_mask != 8'd0 || req_root || req_fetch || (fill_ray.size() != 0 && fill_time[0] <= cycle)) begin
        window_requests++;
      end
    end

    serve_tile();

    // Optional trace of the box tester's results
    if (trace != 0 && dut.result_valid) begin
      $fwrite(out, "T %0d %07x", slot_ray[dut.result_ray], dut.result_base);
      for (int p = 0; p < 4; p++) begin
        $fwrite(out, " %0d:%0d:%0d:%06x", dut.result_hit[p], dut.result_index[p], dut.result_internal[p],
                dut.result_entry[p]);
      end
      $fwrite(out, "\n");
    end

    // Finish when every ray is done and freed
    if (finished == ray_count && next_ray == ray_count && slot_busy == '0) begin
      $fwrite(out, "C %0d %0d %0d %0d\n", last_done - first_start, bursts, window_frames, window_requests);
      $fclose(out);
      $finish;
    end
    if (cycle > timeout) begin
      $fwrite(out, "E timeout with %0d of %0d rays finished\n", finished, ray_count);
      $fclose(out);
      $finish;
    end
  end

endmodule
