// Tile sign-off bench

`timescale 1ns / 1ps

module tile_bench;

  localparam int MAX_RAYS = 256;
  localparam int MAX_RECORDS = 4096;
  localparam int WATCHDOG = 60000;

  logic clk = 1'b0;
  real period_ns = 1.0;

  // Case contents
  logic [169:0] rays [MAX_RAYS];
  logic [39:0] expect_mem [MAX_RECORDS];
  logic [31:0] first_record [MAX_RAYS];
  logic [31:0] info [3];
  string case_name;
  string next_case = "";

  // Bench state
  int errors = 0;
  int leaf_records = 0;
  int seen [MAX_RAYS];
  bit tmax_taken;
  int started_slot;
  bit reset_done = 1'b0;

  always begin
    #(period_ns / 2.0) clk = 1'b1;
    #(period_ns / 2.0) clk = 1'b0;
  end

  `include "tile_host.svh"

  task automatic complain(input string message);
    errors++;
    $display("BENCH FAIL %s: cycle %0d: %s", case_name, cycle, message);
    $finish;
  endtask

  // Check one record against the model's
  task automatic take_record(input logic done, input logic [41:0] data);
    int slot;
    int ray;
    int index;
    logic [39:0] want;
    slot = int'(data[41:37]);
    if (!slot_busy[slot] || slot_releasing[slot]) begin
      complain($sformatf("record for idle slot %0d", slot));
      return;
    end
    ray = slot_ray[slot];
    index = int'(first_record[ray]) + seen[ray];
    if (index >= (ray + 1 < ray_count ? int'(first_record[ray + 1]) : int'(info[2]))) begin
      complain($sformatf("ray %0d: record beyond its done record", ray));
      return;
    end
    want = expect_mem[index];
    seen[ray]++;
    if (done != want[37]) begin
      complain($sformatf("ray %0d record %0d: done %0d, expected %0d (leaf %07x %0d %02x)", ray, seen[ray] - 1, done,
                         want[37], want[36:11], want[10:8], want[7:0]));
    end else if (!done && data[36:0] != want[36:0]) begin
      complain($sformatf("ray %0d record %0d: leaf %07x %0d %02x, expected %07x %0d %02x", ray, seen[ray] - 1,
                         data[36:11], data[10:8], data[7:0], want[36:11], want[10:8], want[7:0]));
    end else if (done) begin
      schedule_release(slot);
      finished++;
    end else begin
      leaf_records++;
    end
  endtask

  // Read one case into the bench's memories
  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < MAX_RAYS; i++) begin
      seen[i] = 0;
    end
    for (int i = 0; i < NODE_SLOTS; i++) begin
      node_mem[i] = '0;
    end
    leaf_records = 0;
    info[1] = 32'hffffffff;
    $readmemh({"tests/cases/", case_name, "/info.hex"}, info);
    $readmemh({"tests/cases/", case_name, "/nodes.hex"}, node_mem);
    $readmemh({"tests/cases/", case_name, "/rays.hex"}, rays);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expect_mem);
    $readmemh({"tests/cases/", case_name, "/index.hex"}, first_record);
    if (info[1] == 32'hffffffff || info[1] > MAX_RAYS || info[2] > MAX_RECORDS) begin
      $display("BENCH FAIL case %s is missing or too large", case_name);
      $finish;
    end
    root_address = int'(info[0]);
    ray_count = int'(info[1]);
    $display("case %s: %0d rays, %0d records, %0d slots, latency %0d, miss %0d%%, mismatch %0d%%, ready %0d%%, update %0d",
             case_name, ray_count, info[2], slots, latency, miss_percent, mismatch_percent, ready_percent, update_mode);
  endtask

  // Load the first case and the run's settings; +then names a case that
  // follows it after a reset of the tile, and +reset the cycle of a reset in
  // mid-traffic
  initial begin
    string first_case;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case=%s", first_case)) begin
      $display("BENCH FAIL no +case given");
      $finish;
    end
    void'($value$plusargs("then=%s", next_case));
    read_settings();
    load_case(first_case);
  end

  // Play the top's side, registered like the top's logic
  always @(posedge clk) begin
    begin_cycle();

    // Lower the t-max of the ray started in the last cycle, or raise a
    // running ray's t-max, which the tile must ignore
    lower_started_tmax(tmax_taken);
    if (!tmax_taken && (update_mode & 4) != 0 && cycle > 24 && ($urandom % 8) == 0) begin
      int slot;
      slot = int'($urandom % slots);
      if (slot_busy[slot] && cycle > slot_started[slot] + 4) begin
        logic [22:0] limit;
        tmax_taken = 1'b1;
        limit = rays[slot_ray[slot]][169:147];
        tmax_valid <= 1'b1;
        tmax_ray <= 5'(slot);
        tmax_value <= limit == TMAX_LARGEST ? limit : limit + 23'(1 + $urandom % (TMAX_LARGEST - limit));
      end
    end

    // Start rays into free slots
    start_next_ray(started_slot);
    if (started_slot >= 0) begin
      if ((update_mode & 1) != 0 && slot_ray[started_slot] % 2 == 0) begin
        // Start at the largest t-max and lower it in the next cycle
        update_slot = started_slot;
        update_value = rays[slot_ray[started_slot]][169:147];
        start_tmax <= TMAX_LARGEST;
      end else if ((update_mode & 2) != 0 && slot_ray[started_slot] % 2 == 1 && !tmax_taken) begin
        // An update of the same ray in the start's cycle is cancelled
        tmax_valid <= 1'b1;
        tmax_ray <= 5'(started_slot);
        tmax_value <= 23'(($urandom % 2) == 0 ? 0 : $urandom % 23'h400000);
      end
    end

    serve_tile();

    // Reset the tile once with rays in flight, as a core reset of the top does, and run the
    // case again from its first ray
    if (reset_at > 0 && cycle == reset_at && !reset_done) begin
      reset_done = 1'b1;
      if (slot_busy == '0) begin
        complain($sformatf("no ray in flight at cycle %0d for the tile reset", reset_at));
      end
      $display("case %s: tile reset at cycle %0d with %0d rays in flight and %0d finished", case_name, cycle,
               $countones(slot_busy), finished);
      load_case(case_name);
      restart_host();
    end

    // Finish when every ray is done and freed
    if (finished == ray_count && next_ray == ray_count && slot_busy == '0) begin
      $display("case %s: %0d rays, %0d leaf records checked in %0d cycles", case_name, finished, leaf_records, cycle);
      if (next_case != "") begin
        load_case(next_case);
        next_case = "";
        restart_host();
      end else begin
        if (errors == 0) begin
          $display("BENCH PASS");
        end
        $finish;
      end
    end
    if (cycle > WATCHDOG) begin
      complain($sformatf("watchdog with %0d of %0d rays finished", finished, ray_count));
    end
  end

endmodule
