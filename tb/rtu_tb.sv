// Waterline-RTU top-level testbench

module rtu_tb;

  // Register addresses
  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] ROOT_ADDR = 12'h008;
  localparam logic [11:0] RAYS_IN_ADDR = 12'h010;
  localparam logic [11:0] RAYS_DONE_ADDR = 12'h014;
  localparam logic [11:0] NODES_ADDR = 12'h018;
  localparam logic [11:0] LEAVES_ADDR = 12'h01C;
  localparam logic [11:0] FETCHES_ADDR = 12'h020;

  // Bench limits
  localparam int MAX_RAYS = 16384;
  localparam int MAX_WORDS = 1 << 18;
  localparam int IMAGE_WORDS = 1 << 16;
  localparam int HISTORY = 4096;
  localparam int TILE_NODES = IMAGE_WORDS / 4;
  localparam int STALL_LIMIT = 5000;
  localparam logic [63:0] DONE_WORD = 64'hFFFF_FFFF_FFFF_FFFF;

  // Edges from a reset port change until the registers behind the ports take it. The core reset
  // passes two synchroniser stages, a distribution register and a local register before the
  // logic's own register; the register reset passes the synchroniser alone.
  localparam int CORE_RESET_EDGES = 5;
  localparam int AXI_RESET_EDGES = 3;

  // In test mode the core reset bypasses the two synchroniser stages
  localparam int SCAN_RESET_EDGES = CORE_RESET_EDGES - 2;

  // Slack between a register write that closes intake and the last ray accepted
  localparam int CLOSE_MARGIN = 8;

  // Rays of the workload run, warmed up and then measured, to keep the run short
  localparam int MEASURED_RAYS = 1000;

  // Rays of the misses run, and rays left queued once a reset or ROOT write has been checked
  localparam int MISS_RAYS = 80;
  localparam int TAIL_RAYS = 64;

  // Cycles after a core reset within which the first 8 credits must arrive
  localparam int GRANT_CYCLES = 8;

  // ROOT sweep: the first of two rays is offered from three cycles before the write data is taken
  // to the end of the close margin
  localparam int SWEEP_RAYS = 2;
  localparam int SWEEP_POOL = 24;
  localparam int OFFSET_FIRST = -3;
  localparam int OFFSET_LAST = CLOSE_MARGIN;

  // t-max pairs: an update reaches its tile at most TMAX_REACH cycles after the port, and the
  // held fill's first beat follows the first update of a pair by PAIR_HOLD cycles
  localparam int TMAX_REACH = 8;
  localparam int PAIR_HOLD = 20;

  // Ray checks
  localparam int CHECK_FIRST = 0;
  localparam int CHECK_SECOND = 1;
  localparam int CHECK_BETWEEN = 2;
  localparam int CHECK_BOUND = 3;

  // Expected-word sets
  localparam int SET_FIRST = 0;
  localparam int SET_SECOND = 1;
  localparam int SET_BOUND = 2;
  localparam int SET_UNBOUNDED = 3;

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string cases_dir = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 1.0;
  longint edge_limit = 150000;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Design ports
  logic         ray_in_valid = 1'b0;
  logic         ray_in_ready;
  logic [255:0] ray_in_data = '0;
  logic         node_req_valid;
  logic         node_req_ready = 1'b0;
  logic [31:0]  node_req_addr;
  logic [7:0]   node_req_tag;
  logic         node_rsp_valid = 1'b0;
  logic [127:0] node_rsp_data = '0;
  logic [7:0]   node_rsp_tag = '0;
  logic         node_rsp_credit;
  logic         leaf_valid;
  logic         leaf_ready = 1'b0;
  logic [63:0]  leaf_data;
  logic         done_valid;
  logic         done_ready = 1'b0;
  logic [31:0]  done_id;
  logic [7:0]   done_slot;
  logic         tmax_valid = 1'b0;
  logic [39:0]  tmax_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rtu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .ray_in_valid    (ray_in_valid),
    .ray_in_ready    (ray_in_ready),
    .ray_in_data     (ray_in_data),
    .node_req_valid  (node_req_valid),
    .node_req_ready  (node_req_ready),
    .node_req_addr   (node_req_addr),
    .node_req_tag    (node_req_tag),
    .node_rsp_valid  (node_rsp_valid),
    .node_rsp_data   (node_rsp_data),
    .node_rsp_tag    (node_rsp_tag),
    .node_rsp_credit (node_rsp_credit),
    .leaf_valid      (leaf_valid),
    .leaf_ready      (leaf_ready),
    .leaf_data       (leaf_data),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_id         (done_id),
    .done_slot       (done_slot),
    .tmax_valid      (tmax_valid),
    .tmax_data       (tmax_data),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Case data
  logic [255:0] rays [MAX_RAYS];
  logic [511:0] tile_nodes [TILE_NODES];
  logic [169:0] tile_rays [MAX_RAYS];
  logic [39:0] tile_records [MAX_WORDS];
  bit tile_case = 1'b0;
  logic [127:0] image_first [IMAGE_WORDS];
  logic [127:0] image_second [IMAGE_WORDS];
  logic [63:0]  words_first [MAX_WORDS];
  logic [63:0]  words_second [MAX_WORDS];
  logic [63:0]  words_bound [MAX_WORDS];
  logic [63:0]  words_unbounded [MAX_WORDS];
  logic [31:0]  index_first [MAX_RAYS];
  logic [31:0]  index_second [MAX_RAYS];
  logic [31:0]  index_bound [MAX_RAYS];
  logic [31:0]  index_unbounded [MAX_RAYS];
  logic [31:0]  tmax_update [MAX_RAYS];
  logic [31:0]  info [8];
  int ray_count = 0;
  bit have_second = 1'b0;
  bit have_bound = 1'b0;
  bit have_unbounded = 1'b0;
  bit image_select = 1'b0;

  // Stimulus settings
  int gap_pct = 0;
  int gap_max = 1;
  int leaf_stall_pct = 0;
  int done_stall_pct = 0;
  int req_stall_pct = 0;
  int req_hold_pct = 0;
  int req_hold_left = 0;
  int latency_min = 8;
  int latency_max = 8;
  int beat_idle_pct = 0;
  bit interleave = 1'b0;
  int update_delay_max = 40;

  // Run state
  bit failed = 1'b0;
  bit started = 1'b0;
  longint edge_index = 0;
  longint last_progress = 0;
  int unsigned random_state = 32'h1234_5678;

  // Dispatcher
  int send_queue [$];
  bit dispatch_on = 1'b0;
  bit offer_on = 1'b0;
  int offer_ray = 0;
  logic [31:0] offer_id = '0;
  int gap_left = 0;
  int unsigned instance_number = 0;
  int check_mode = CHECK_FIRST;
  int ready_low_run = 0;

  // Rays in flight, by ID
  int flight_ray [int unsigned];
  int flight_check [int unsigned];
  longint flight_edge [int unsigned];

  // Intake rules
  bit root_ready = 1'b0;
  longint close_edge = -1;
  bit ctrl_enable = 1'b0;
  logic [31:0] root_model = '0;

  // Memory side (L1)
  bit fetch_valid [4];
  logic [31:0] fetch_addr [4];
  logic [7:0] fetch_tag [4];
  int fetch_beat [4];
  longint fetch_ready_edge [4];
  longint fetch_order [4];
  bit fetch_root [4];
  int credits = 0;
  longint credits_granted = 0;
  longint fills_sent = 0;
  longint fetch_sequence = 0;
  longint last_beat_fetch = -1;
  longint interleaved_beats = 0;
  int most_outstanding = 0;
  longint grant_check_edge = -1;

  // Triangle unit
  logic [63:0] got_word [256][$];
  longint got_edge [256][$];
  bit slot_live [256];
  bit slot_mapped [256];
  bit slot_tainted [256];
  logic [31:0] slot_id [256];
  bit map_rays = 1'b0;
  logic [63:0] unmapped_first [int unsigned];
  longint update_edge [$];
  int update_slot [$];
  logic [31:0] update_value [$];
  longint updates_sent = 0;
  bit done_hold = 1'b0;

  // Done race against a t-max update
  bit race_arm = 1'b0;
  bit race_fired = 1'b0;
  bit race_full = 1'b0;
  int race_slot = 0;
  bit race_next_known = 1'b0;
  logic [31:0] race_next_id = '0;
  bit race_checked = 1'b0;

  // Two t-max updates for one ray against a held fill
  bit pair_on = 1'b0;
  int pair_line = 0;
  int pair_slot = -1;
  int pair_entry = -1;
  logic [31:0] pair_first = '0;
  logic [31:0] pair_second = '0;
  logic [31:0] pair_address = '0;
  longint pair_fetch_edge = -1;
  longint pair_beat_edge = -1;
  longint pair_sent [$];

  // ROOT written beside a ray accept
  bit track_image = 1'b0;
  bit image_pending = 1'b0;
  bit image_next = 1'b0;
  bit sweep_on = 1'b0;
  longint root_write_edge = -1;
  longint write_data_edge = -1;
  longint sweep_accept_edge = -1;
  int sweep_before = 0;
  int sweep_window = 0;
  int sweep_after = 0;
  longint sweep_latest = -1000;

  // Core reset in mid-traffic
  bit reset_arm = 1'b0;
  bit reset_trigger = 1'b0;
  int reset_updates = 0;
  longint reset_arm_edge = 0;

  // Bench counts since the last core reset
  longint count_rays_in = 0;
  longint count_rays_done = 0;
  longint count_leaves = 0;
  longint count_fetches = 0;
  longint count_dropped = 0;
  longint first_accept_edge = -1;
  longint last_done_edge = -1;
  longint overflow_missed = 0;
  longint overflow_repeated = 0;
  bit collect_overflow = 1'b0;
  int unsigned history_rays_in [HISTORY];
  int unsigned history_rays_done [HISTORY];
  int unsigned history_leaves [HISTORY];
  int unsigned history_fetches [HISTORY];

  // Port monitors
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_acting = 1'b0;
  bit core_reset_seen = 1'b0;
  longint core_reset_end = -1;
  bit previous_rst_n = 1'b0;
  bit request_pending = 1'b0;
  logic [39:0] request_held = '0;
  bit leaf_pending = 1'b0;
  logic [63:0] leaf_held = '0;
  bit done_pending = 1'b0;
  logic [39:0] done_held = '0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit axi_acting = 1'b0;
  bit axi_reset_seen = 1'b0;
  bit previous_axi_rst_n = 1'b0;
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  bit bresp_pending = 1'b0;
  logic [1:0] bresp_held = '0;
  bit rresp_pending = 1'b0;
  logic [33:0] rresp_held = '0;
  bit write_waited = 1'b0;
  bit read_waited = 1'b0;
  int last_access = 0;
  int contended_accesses = 0;

  // Clocks: rising clk edges at every period, axi_clk rising with every other one
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
    end
  end

  // Assertions from the end of the first reset on
  // The design's assertions hold for a state that a reset has set. Both
  // reset synchronisers are plain flip-flops, so from a random start (as in
  // gate-level simulation) the tiles can leave reset for the first cycles
  // with random state, before the reset port's value has passed the
  // synchronisers. The bench holds both reset ports low from time 0 and
  // releases them after several edges, so the assertions are switched on
  // when the core reset port first rises.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  // ---------------------------------------------------------------------
  // Common functions

  function automatic longint edge_now();
    return longint'($realtime / period_ns);
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0d] ERROR %s", edge_now(), message);
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endtask

  task automatic note(input string message);
    if (!failed) $display("[%0d] %s: %s", edge_now(), test_name, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int pct);
    return pct > 0 && int'(next_random() % 100) < pct;
  endfunction

  function automatic int pick(input int low, input int high);
    return high <= low ? low : low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [127:0] image_word(input logic [31:0] word);
    return image_select ? image_second[word[15:0]] : image_first[word[15:0]];
  endfunction

  function automatic logic [63:0] expected_word(input int set, input int position);
    case (set)
      SET_FIRST: return words_first[position];
      SET_SECOND: return words_second[position];
      SET_BOUND: return words_bound[position];
      default: return words_unbounded[position];
    endcase
  endfunction

  function automatic int expected_start(input int set, input int ray);
    case (set)
      SET_FIRST: return int'(index_first[ray]);
      SET_SECOND: return int'(index_second[ray]);
      SET_BOUND: return int'(index_bound[ray]);
      default: return int'(index_unbounded[ray]);
    endcase
  endfunction

  function automatic int leaf_count(input logic [63:0] word);
    return int'(word[36:34]);
  endfunction

  function automatic int unsigned leaf_address(input logic [63:0] word, input int position);
    return {word[33:8], 6'b0} + 32'(64 * word[37 + 2 * position +: 2]);
  endfunction

  function automatic string state_text();
    int owed = 0;
    string intake = "closed";
    if (root_ready) intake = "open";
    for (int entry = 0; entry < 4; entry++) if (fetch_valid[entry]) owed += 4 - fetch_beat[entry];
    return $sformatf("rays queued %0d, in flight %0d, done %0d, beats owed %0d, L1 credits %0d, intake %s",
                     send_queue.size() + int'(offer_on), flight_ray.num(), count_rays_done, owed, credits, intake);
  endfunction

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // Case loading

  task automatic load_words(input string folder, input string name, input int set);
    string path = {folder, name};
    if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
    case (set)
      SET_FIRST: $readmemh(path, words_first);
      SET_SECOND: $readmemh(path, words_second);
      SET_BOUND: $readmemh(path, words_bound);
      default: $readmemh(path, words_unbounded);
    endcase
  endtask

  task automatic load_index(input string folder, input string name, input int set);
    string path = {folder, name};
    if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
    case (set)
      SET_FIRST: $readmemh(path, index_first);
      SET_SECOND: $readmemh(path, index_second);
      SET_BOUND: $readmemh(path, index_bound);
      default: $readmemh(path, index_unbounded);
    endcase
  endtask

  // Check that every ray's list in a set ends with the done word
  task automatic check_set(input int set, input string name);
    for (int ray = 0; ray < ray_count; ray++) begin
      int position = expected_start(set, ray);
      if (position < 0 || position >= MAX_WORDS)
        fail($sformatf("%s: ray %0d starts at word %0d, outside the bench's %0d words", name, ray, position, MAX_WORDS));
      while (expected_word(set, position) !== DONE_WORD) begin
        if ($isunknown(expected_word(set, position)) || position + 1 >= MAX_WORDS)
          fail($sformatf("%s: the list of ray %0d from word %0d has no done word", name, ray, expected_start(set, ray)));
        position++;
      end
    end
  endtask

  task automatic load_case();
    string folder = {cases_dir, "/", case_name, "/"};
    string extras;
    have_second = 1'b0;
    have_bound = 1'b0;
    have_unbounded = 1'b0;
    for (int word = 0; word < IMAGE_WORDS; word++) begin
      image_first[word] = '0;
      image_second[word] = '0;
    end
    for (int ray = 0; ray < MAX_RAYS; ray++) tmax_update[ray] = '0;
    for (int word = 0; word < 8; word++) info[word] = '0;
    if (!file_exists({folder, "info.hex"})) fail($sformatf("case %s has no info.hex in %s", case_name, cases_dir));
    $readmemh({folder, "info.hex"}, info);
    tile_case = case_name.len() > 5 && case_name.substr(0, 4) == "tile_";
    if (tile_case) begin
      load_tile_case(folder);
      return;
    end
    ray_count = int'(info[1]);
    if (ray_count < 1 || ray_count > MAX_RAYS)
      fail($sformatf("case %s: %0d rays, the bench takes 1 to %0d", case_name, ray_count, MAX_RAYS));
    if (info[2] > MAX_WORDS) fail($sformatf("case %s: %0d expected words, the bench takes %0d", case_name, info[2], MAX_WORDS));
    if (!file_exists({folder, "nodes.hex"}) || !file_exists({folder, "rays.hex"}))
      fail($sformatf("case %s lacks nodes.hex or rays.hex", case_name));
    $readmemh({folder, "nodes.hex"}, image_first);
    $readmemh({folder, "rays.hex"}, rays);
    load_words(folder, "expect.hex", SET_FIRST);
    load_index(folder, "index.hex", SET_FIRST);
    check_set(SET_FIRST, "expect.hex");
    for (int ray = 0; ray < ray_count; ray++)
      if (rays[ray][15:0] != 16'(ray)) fail($sformatf("case %s: ray on line %0d has ID 0x%08h", case_name, ray, rays[ray][31:0]));
    if (file_exists({folder, "nodes2.hex"})) begin
      $readmemh({folder, "nodes2.hex"}, image_second);
      load_words(folder, "expect2.hex", SET_SECOND);
      load_index(folder, "index2.hex", SET_SECOND);
      check_set(SET_SECOND, "expect2.hex");
      have_second = 1'b1;
    end
    if (file_exists({folder, "tmax.hex"})) begin
      $readmemh({folder, "tmax.hex"}, tmax_update);
      load_words(folder, "bound.hex", SET_BOUND);
      load_index(folder, "bound_index.hex", SET_BOUND);
      check_set(SET_BOUND, "bound.hex");
      have_bound = 1'b1;
    end
    if (file_exists({folder, "unbounded.hex"})) begin
      load_words(folder, "unbounded.hex", SET_UNBOUNDED);
      load_index(folder, "unbounded_index.hex", SET_UNBOUNDED);
      check_set(SET_UNBOUNDED, "unbounded.hex");
      have_unbounded = 1'b1;
    end
    extras = "";
    if (have_second) extras = {extras, ", second image"};
    if (have_bound) extras = {extras, ", t-max updates"};
    if (have_unbounded) extras = {extras, ", unbounded run"};
    note($sformatf("case %s: %0d rays, root 0x%08h, %0d node tests, %0d leaf requests%s", case_name, ray_count,
                   info[0], info[3], info[4], extras));
  endtask

  function automatic logic [31:0] fp32_of(input logic [23:0] value);
    return value[22:15] == 8'd0 ? 32'd0 : {value[23], value[22:15], value[14:0], 8'd0};
  endfunction

  // Cases of the tile bench hold FP24 ray terms, one node a word and 40-bit records. FP24 values
  // widen to FP32 exactly and convert back unchanged at intake, and a parallel axis gets an
  // infinite inverse direction, so the model's records stand for the top as they are.
  task automatic load_tile_case(input string folder);
    ray_count = int'(info[1]);
    if (ray_count < 1 || ray_count > MAX_RAYS || info[2] > MAX_WORDS)
      fail($sformatf("case %s: %0d rays and %0d records do not fit the bench", case_name, ray_count, info[2]));
    if (!file_exists({folder, "nodes.hex"}) || !file_exists({folder, "rays.hex"}) || !file_exists({folder, "expect.hex"}) ||
        !file_exists({folder, "index.hex"}))
      fail($sformatf("case %s lacks one of nodes.hex, rays.hex, expect.hex and index.hex", case_name));
    for (int slot = 0; slot < TILE_NODES; slot++) tile_nodes[slot] = '0;
    $readmemh({folder, "nodes.hex"}, tile_nodes);
    $readmemh({folder, "rays.hex"}, tile_rays);
    $readmemh({folder, "expect.hex"}, tile_records);
    $readmemh({folder, "index.hex"}, index_first);

    // Node words to beats
    for (int slot = 0; slot < TILE_NODES; slot++)
      for (int beat = 0; beat < 4; beat++) image_first[4 * slot + beat] = tile_nodes[slot][128 * beat +: 128];

    // Ray terms to ray records
    for (int ray = 0; ray < ray_count; ray++) begin
      logic [255:0] record = {fp32_of({1'b0, tile_rays[ray][169:147]}), 192'd0, 16'd0, 16'(ray)};
      for (int axis = 0; axis < 3; axis++) begin
        record[32 + 32 * axis +: 32] = fp32_of(tile_rays[ray][24 * axis +: 24]);
        record[128 + 32 * axis +: 32] = tile_rays[ray][144 + axis] ? 32'h7F80_0000 : fp32_of(tile_rays[ray][72 + 24 * axis +: 24]);
      end
      rays[ray] = record;
    end

    // Records to leaf words with slot 0
    for (int position = 0; position < int'(info[2]); position++) begin
      logic [39:0] entry = tile_records[position];
      words_first[position] = entry[37] ? DONE_WORD : {19'd0, entry[7:0], entry[10:8], entry[36:11], 8'd0};
    end
    check_set(SET_FIRST, "expect.hex");
    info[4] = info[2] - 32'(ray_count);
    note($sformatf("case %s from the tile bench: %0d rays, root 0x%08h, %0d leaf requests", case_name, ray_count, info[0],
                   info[4]));
  endtask

  // ---------------------------------------------------------------------
  // Core clock domain: dispatcher, L1 and triangle unit

  task automatic accept_ray();
    if (!root_ready && !(close_edge >= 0 && edge_index <= close_edge + CLOSE_MARGIN))
      fail($sformatf("ray %0d (ID 0x%08h) accepted while the root copies were not loaded or intake was closed",
                     offer_ray, offer_id));
    flight_ray[offer_id] = offer_ray;
    flight_check[offer_id] = (check_mode == CHECK_BETWEEN && tmax_update[offer_ray] == 0) ? CHECK_FIRST : check_mode;
    flight_edge[offer_id] = edge_index;
    count_rays_in++;
    last_progress = edge_index;
    if (first_accept_edge < 0) first_accept_edge = edge_index;
    if (map_rays) unmapped_first[offer_id] = words_first[index_first[offer_ray]];
    if (race_fired && !race_next_known) begin
      race_next_known = 1'b1;
      race_next_id = offer_id;
    end
    if (sweep_on) begin
      if (sweep_accept_edge < 0) sweep_accept_edge = edge_index;
      if (root_write_edge < 0 || edge_index <= root_write_edge) begin
        sweep_before++;
      end else if (!root_ready) begin
        sweep_window++;
        if (edge_index - root_write_edge > sweep_latest) sweep_latest = edge_index - root_write_edge;
      end else begin
        sweep_after++;
      end
    end
  endtask

  // While slots are matched to rays by their first leaf request, offer no ray whose first
  // request equals that of a ray still waiting for it
  function automatic int next_offer();
    for (int position = 0; position < send_queue.size() && position < 16; position++) begin
      logic [63:0] first = words_first[index_first[send_queue[position]]];
      bit clash = 1'b0;
      if (!map_rays) return position;
      if (first != DONE_WORD) foreach (unmapped_first[id]) if (unmapped_first[id] == first) clash = 1'b1;
      if (!clash) return position;
    end
    return -1;
  endfunction

  task automatic dispatch_step();
    if (offer_on && ray_in_ready) begin
      accept_ray();
      offer_on = 1'b0;
      ray_in_valid <= 1'b0;
      if (chance(gap_pct)) gap_left = pick(1, gap_max);
      ready_low_run = 0;
    end else begin
      ready_low_run = offer_on ? ready_low_run + 1 : 0;
    end
    if (!offer_on) begin
      int position = dispatch_on ? next_offer() : -1;
      if (gap_left > 0) begin
        gap_left--;
      end else if (position >= 0) begin
        offer_ray = send_queue[position];
        send_queue.delete(position);
        offer_id = {instance_number[15:0], 16'(offer_ray)};
        instance_number++;
        ray_in_data <= {rays[offer_ray][255:32], offer_id};
        ray_in_valid <= 1'b1;
        offer_on = 1'b1;
      end
    end
  endtask

  task automatic take_fetch();
    int free = -1;
    int open = 0;
    logic [127:0] beat_zero;
    for (int entry = 0; entry < 4; entry++) begin
      if (fetch_valid[entry]) begin
        open++;
        if (fetch_tag[entry] == node_req_tag)
          fail($sformatf("fetch of 0x%08h reuses tag %0d of the outstanding fetch of 0x%08h", node_req_addr,
                         node_req_tag, fetch_addr[entry]));
      end else if (free < 0) begin
        free = entry;
      end
    end
    if (open >= 2) fail($sformatf("third outstanding fetch (0x%08h, tag %0d): more than 8 beats owed", node_req_addr, node_req_tag));
    for (int entry = 0; entry < 4; entry++)
      if (fetch_valid[entry] && fetch_root[entry])
        fail($sformatf("fetch of 0x%08h (tag %0d) while the root copies load from 0x%08h", node_req_addr, node_req_tag,
                       fetch_addr[entry]));
    if (node_req_addr == root_model) begin
      if (flight_ray.num() != 0)
        fail($sformatf("root 0x%08h fetched with %0d rays in flight", node_req_addr, flight_ray.num()));
      if (node_req_tag != 0) fail($sformatf("root copies loaded with tag %0d, not 0", node_req_tag));
      if (open != 0) fail($sformatf("root 0x%08h fetched with %0d other fetches outstanding", node_req_addr, open));
      if (!ctrl_enable && !(close_edge >= 0 && edge_index <= close_edge + CLOSE_MARGIN))
        fail($sformatf("root 0x%08h fetched with ENABLE clear", node_req_addr));

      // No ray is in flight at a root load, so the L1 can change images here
      if (image_pending && flight_ray.num() == 0) begin
        image_select = image_next;
        image_pending = 1'b0;
      end
    end
    if (node_req_addr[5:0] != 0) fail($sformatf("fetch address 0x%08h is not 64-byte aligned", node_req_addr));
    if (node_req_addr >= 32'h0010_0000) fail($sformatf("fetch address 0x%08h lies outside the node image", node_req_addr));
    beat_zero = image_word(node_req_addr >> 4);
    if (beat_zero[95:64] != node_req_addr)
      fail($sformatf("fetch of 0x%08h (tag %0d), where the image holds no node", node_req_addr, node_req_tag));
    fetch_valid[free] = 1'b1;
    fetch_addr[free] = node_req_addr;
    fetch_tag[free] = node_req_tag;
    fetch_beat[free] = 0;
    fetch_ready_edge[free] = edge_index + pick(latency_min, latency_max);
    fetch_order[free] = fetch_sequence++;
    fetch_root[free] = node_req_addr == root_model && flight_ray.num() == 0;
    count_fetches++;

    // Hold the fill that the ray of a t-max pair waits for, until its phase releases it
    if (pair_on && !fetch_root[free]) begin
      if (pair_entry >= 0)
        fail($sformatf("t-max pair: fetch of 0x%08h (tag %0d) while the fill of 0x%08h is held", node_req_addr, node_req_tag,
                       pair_address));
      pair_entry = free;
      pair_address = node_req_addr;
      pair_fetch_edge = edge_index;
      fetch_ready_edge[free] = edge_limit + 1;
    end
    last_progress = edge_index;
    if (open + 1 > most_outstanding) most_outstanding = open + 1;
  endtask

  task automatic memory_step();
    int chosen = -1;
    int oldest = -1;
    if (node_rsp_credit) begin
      credits++;
      credits_granted++;
      if (credits > 8) fail($sformatf("the L1 holds %0d beat credits, more than 8", credits));
      if (credits_granted == 1 || credits_granted == 8)
        note($sformatf("beat credit %0d after the core reset, %0d cycles after it ended", credits_granted, edge_index - core_reset_end));
      if (credits_granted > 8 + 4 * fills_sent)
        fail($sformatf("credit %0d returned, but only %0d fills were sent: a credit for a beat never sent",
                       credits_granted, fills_sent));
    end
    if (grant_check_edge >= 0 && edge_index == grant_check_edge) begin
      if (credits_granted < 8)
        fail($sformatf("%0d beat credits granted in the %0d cycles after the core reset ended, expected 8", credits_granted,
                       GRANT_CYCLES));
      grant_check_edge = -1;
    end
    if (node_req_valid && node_req_ready) take_fetch();

    // Choose the next beat
    for (int entry = 0; entry < 4; entry++) begin
      if (fetch_valid[entry] && (oldest < 0 || fetch_order[entry] < fetch_order[oldest])) oldest = entry;
    end
    if (interleave) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (fetch_valid[entry] && fetch_ready_edge[entry] <= edge_index) begin
          if (chosen < 0 || chance(50)) chosen = entry;
        end
      end
    end else if (oldest >= 0 && fetch_ready_edge[oldest] <= edge_index) begin
      chosen = oldest;
    end
    if (chosen >= 0 && credits > 0 && !chance(beat_idle_pct)) begin
      node_rsp_valid <= 1'b1;
      node_rsp_tag <= fetch_tag[chosen];
      node_rsp_data <= image_word((fetch_addr[chosen] >> 4) + 32'(fetch_beat[chosen]));
      credits--;
      for (int entry = 0; entry < 4; entry++)
        if (fetch_valid[entry] && fetch_order[entry] == last_beat_fetch && entry != chosen) interleaved_beats++;
      last_beat_fetch = fetch_order[chosen];
      if (pair_on && chosen == pair_entry && fetch_beat[chosen] == 0) pair_beat_edge = edge_index;
      fetch_beat[chosen]++;
      if (fetch_beat[chosen] == 4) begin
        fetch_valid[chosen] = 1'b0;
        fills_sent++;
        if (fetch_root[chosen] && fetch_addr[chosen] == root_model && ctrl_enable) begin
          root_ready = 1'b1;
          close_edge = -1;
          if (track_image) check_mode = image_select ? CHECK_SECOND : CHECK_FIRST;
        end
      end
    end else begin
      node_rsp_valid <= 1'b0;
    end

    // Hold ready low for a run of cycles now and then, so that a second fetch waits behind the first
    if (req_hold_left > 0) req_hold_left--;
    else if (chance(req_hold_pct)) req_hold_left = pick(3, 12);
    node_req_ready <= req_hold_left == 0 && !chance(req_stall_pct);
  endtask

  task automatic check_exact(input int ray, input int slot, input logic [31:0] id, input int set, input string name);
    int start = expected_start(set, ray);
    int total = got_word[slot].size();
    for (int position = 0; position < total; position++) begin
      logic [63:0] want = expected_word(set, start + position);
      if (want == DONE_WORD)
        fail($sformatf("ray %0d (ID 0x%08h, slot %0d, accepted at edge %0d): leaf request %0d at edge %0d is 0x%016h, but %s has only %0d",
                       ray, id, slot, flight_edge[id], position, got_edge[slot][position], got_word[slot][position], name, position));
      if (want != got_word[slot][position])
        fail($sformatf("ray %0d (ID 0x%08h, slot %0d, accepted at edge %0d): leaf request %0d at edge %0d is 0x%016h, %s has 0x%016h",
                       ray, id, slot, flight_edge[id], position, got_edge[slot][position], got_word[slot][position], name, want));
    end
    if (expected_word(set, start + total) != DONE_WORD)
      fail($sformatf("ray %0d (ID 0x%08h, slot %0d, accepted at edge %0d): done at edge %0d after %0d leaf requests, %s has 0x%016h next",
                     ray, id, slot, flight_edge[id], edge_index, total, name, expected_word(set, start + total)));
  endtask

  // Leaves must be a subsequence of the ray's expect.hex leaves and hold every leaf of bound.hex
  task automatic check_between(input int ray, input int slot, input logic [31:0] id);
    int unsigned upper [$];
    int unsigned seen [$];
    int needed [int unsigned];
    int position;
    int cursor = 0;
    position = expected_start(SET_FIRST, ray);
    while (words_first[position] != DONE_WORD) begin
      for (int leaf = 0; leaf < leaf_count(words_first[position]); leaf++) upper.push_back(leaf_address(words_first[position], leaf));
      position++;
    end
    position = expected_start(SET_BOUND, ray);
    while (words_bound[position] != DONE_WORD) begin
      for (int leaf = 0; leaf < leaf_count(words_bound[position]); leaf++) begin
        int unsigned address = leaf_address(words_bound[position], leaf);
        needed[address] = needed.exists(address) ? needed[address] + 1 : 1;
      end
      position++;
    end
    for (int request = 0; request < got_word[slot].size(); request++)
      for (int leaf = 0; leaf < leaf_count(got_word[slot][request]); leaf++) seen.push_back(leaf_address(got_word[slot][request], leaf));
    foreach (seen[leaf]) begin
      while (cursor < upper.size() && upper[cursor] != seen[leaf]) cursor++;
      if (cursor == upper.size())
        fail($sformatf("ray %0d (ID 0x%08h, slot %0d): leaf %0d (0x%08h) is out of the order of expect.hex or not in it",
                       ray, id, slot, leaf, seen[leaf]));
      cursor++;
      if (needed.exists(seen[leaf])) needed[seen[leaf]]--;
    end
    foreach (needed[address])
      if (needed[address] > 0)
        fail($sformatf("ray %0d (ID 0x%08h, slot %0d): leaf 0x%08h of bound.hex is missing", ray, id, slot, address));
  endtask

  // Leaves missed and repeated against the unbounded-stack run
  task automatic count_overflow(input int ray, input int slot);
    int balance [int unsigned];
    int position = expected_start(SET_UNBOUNDED, ray);
    while (words_unbounded[position] != DONE_WORD) begin
      for (int leaf = 0; leaf < leaf_count(words_unbounded[position]); leaf++) begin
        int unsigned address = leaf_address(words_unbounded[position], leaf);
        balance[address] = balance.exists(address) ? balance[address] + 1 : 1;
      end
      position++;
    end
    for (int request = 0; request < got_word[slot].size(); request++)
      for (int leaf = 0; leaf < leaf_count(got_word[slot][request]); leaf++) begin
        int unsigned address = leaf_address(got_word[slot][request], leaf);
        balance[address] = balance.exists(address) ? balance[address] - 1 : -1;
      end
    foreach (balance[address]) begin
      if (balance[address] > 0) overflow_missed += balance[address];
      if (balance[address] < 0) overflow_repeated -= balance[address];
    end
  endtask

  task automatic finish_ray(input logic [31:0] id, input int slot);
    int ray;
    if (!flight_ray.exists(id))
      fail($sformatf("done record for ID 0x%08h on slot %0d, which is not a ray in flight", id, slot));
    ray = flight_ray[id];
    if (map_rays) begin
      if (slot_mapped[slot] && slot_id[slot] != id)
        fail($sformatf("done for ID 0x%08h on slot %0d, whose leaf requests belong to ID 0x%08h", id, slot, slot_id[slot]));
      if (!slot_mapped[slot]) begin
        if (!unmapped_first.exists(id) || unmapped_first[id] != DONE_WORD)
          fail($sformatf("done for ID 0x%08h on slot %0d, which sent no leaf request", id, slot));
        unmapped_first.delete(id);
      end
    end
    if (slot_tainted[slot]) note($sformatf("ray %0d (ID 0x%08h) finished after a t-max update of +0; leaves not checked", ray, id));
    else case (flight_check[id])
      CHECK_FIRST: check_exact(ray, slot, id, SET_FIRST, "expect.hex");
      CHECK_SECOND: check_exact(ray, slot, id, SET_SECOND, "expect2.hex");
      CHECK_BOUND: check_exact(ray, slot, id, SET_BOUND, "bound.hex");
      default: check_between(ray, slot, id);
    endcase
    if (collect_overflow) count_overflow(ray, slot);
    if (race_next_known && id == race_next_id) begin
      if (race_full && slot != race_slot)
        fail($sformatf("ray ID 0x%08h took slot %0d, but the only free slot was %0d", id, slot, race_slot));
      race_checked = 1'b1;
    end
    flight_ray.delete(id);
    flight_check.delete(id);
    flight_edge.delete(id);
    got_word[slot].delete();
    got_edge[slot].delete();
    slot_live[slot] = 1'b0;
    slot_mapped[slot] = 1'b0;
    slot_tainted[slot] = 1'b0;
    count_rays_done++;
    last_done_edge = edge_index;
    last_progress = edge_index;
    for (int entry = update_slot.size() - 1; entry >= 0; entry--) begin
      if (update_slot[entry] == slot) begin
        update_slot.delete(entry);
        update_edge.delete(entry);
        update_value.delete(entry);
      end
    end
  endtask

  function automatic string pair_updates();
    string text = $sformatf("updates 0x%08h and 0x%08h", pair_first, pair_second);
    if (pair_sent.size() == 2) text = {text, $sformatf(" at edges %0d and %0d", pair_sent[0], pair_sent[1])};
    return text;
  endfunction

  // Check each leaf request of a t-max pair's ray as it arrives, so that one allowed only by the
  // larger update is named as such
  task automatic check_pair_leaf(input int slot);
    int position = got_word[slot].size() - 1;
    logic [63:0] word = got_word[slot][position];
    logic [63:0] want = words_bound[index_bound[pair_line] + position];
    logic [63:0] larger = words_bound[index_bound[pair_line + 1] + position];
    if (pair_slot < 0) pair_slot = slot;
    if (slot != pair_slot) fail($sformatf("t-max pair: leaf request on slot %0d, but the pair's ray holds slot %0d", slot, pair_slot));
    if (word == want) return;
    if (word == larger)
      fail($sformatf("t-max pair: leaf request %0d of slot %0d at edge %0d is 0x%016h, which only t-max 0x%08h allows; after %s the ray must keep 0x%08h",
                     position, slot, edge_index, word, tmax_update[pair_line + 1], pair_updates(), tmax_update[pair_line]));
    fail($sformatf("t-max pair: leaf request %0d of slot %0d at edge %0d is 0x%016h, bound.hex has 0x%016h (%s)", position, slot,
                   edge_index, word, want, pair_updates()));
  endtask

  task automatic take_leaf();
    int slot = int'(leaf_data[7:0]);
    int ray;
    if (leaf_data[63:45] != 0) fail($sformatf("leaf request 0x%016h has bits 63:45 set", leaf_data));
    if (leaf_data[36:34] < 1 || leaf_data[36:34] > 4)
      fail($sformatf("leaf request 0x%016h carries %0d leaves", leaf_data, leaf_data[36:34]));
    if (done_valid && done_slot == leaf_data[7:0])
      fail($sformatf("leaf request on slot %0d accepted while the slot's done record is offered", slot));
    got_word[slot].push_back({leaf_data[63:8], 8'h00});
    got_edge[slot].push_back(edge_index);
    count_leaves++;
    last_progress = edge_index;
    if (pair_on) check_pair_leaf(slot);
    if (!slot_live[slot]) begin
      slot_live[slot] = 1'b1;
      if (map_rays) begin
        logic [31:0] owner = '0;
        bit found = 1'b0;
        foreach (unmapped_first[id]) if (unmapped_first[id] == {leaf_data[63:8], 8'h00}) begin
          owner = id;
          found = 1'b1;
        end
        if (!found) fail($sformatf("first leaf request 0x%016h on slot %0d is the first of no ray in flight", leaf_data, slot));
        unmapped_first.delete(owner);
        slot_mapped[slot] = 1'b1;
        slot_id[slot] = owner;
        ray = flight_ray[owner];
        if (check_mode == CHECK_BETWEEN && tmax_update[ray] != 0) begin
          update_edge.push_back(edge_index + pick(0, update_delay_max));
          update_slot.push_back(slot);
          update_value.push_back(tmax_update[ray]);
        end
      end
    end
  endtask

  function automatic int live_slot();
    int start = int'(next_random() % 256);
    for (int step = 0; step < 256; step++) if (slot_live[(start + step) % 256]) return (start + step) % 256;
    return -1;
  endfunction

  task automatic triangle_step();
    bit drive_update = 1'b0;
    if (leaf_valid && leaf_ready) take_leaf();
    if (done_valid && done_ready) finish_ray(done_id, int'(done_slot));

    // Ready signals
    leaf_ready <= !chance(leaf_stall_pct);
    if (race_arm && done_valid && !done_ready) begin
      done_ready <= 1'b1;
      tmax_valid <= 1'b1;
      tmax_data <= {32'h0000_0000, done_slot};
      race_slot = int'(done_slot);
      race_arm = 1'b0;
      race_fired = 1'b1;
      updates_sent++;
      note($sformatf("done of ID 0x%08h on slot %0d taken with a t-max update of +0 in the same cycle", done_id, done_slot));
      return;
    end
    done_ready <= done_hold ? 1'b0 : !chance(done_stall_pct);

    // t-max updates
    if (reset_arm) begin
      bit owed = 1'b0;
      for (int entry = 0; entry < 4; entry++) if (fetch_valid[entry]) owed = 1'b1;
      if (reset_updates != 0 || (owed && offer_on) || edge_index > reset_arm_edge + 500) begin
        int slot = live_slot();
        if (slot >= 0) begin
          tmax_valid <= 1'b1;
          tmax_data <= {32'h0000_0000, 8'(slot)};
          slot_tainted[slot] = 1'b1;
          drive_update = 1'b1;
          updates_sent++;
        end
        reset_updates++;
        if (reset_updates >= 3 && offer_on) begin
          reset_trigger = 1'b1;
          reset_arm = 1'b0;
        end
      end
    end else if (update_edge.size() != 0 && update_edge[0] <= edge_index) begin
      if (pair_on && update_slot[0] == pair_slot) pair_sent.push_back(edge_index);
      tmax_valid <= 1'b1;
      tmax_data <= {update_value[0], 8'(update_slot[0])};
      update_edge.delete(0);
      update_slot.delete(0);
      update_value.delete(0);
      updates_sent++;
      drive_update = 1'b1;
    end
    if (!drive_update) tmax_valid <= 1'b0;
  endtask

  task automatic reset_agents();
    if (offer_on) send_queue.push_front(offer_ray);
    offer_on = 1'b0;
    gap_left = 0;
    ray_in_valid <= 1'b0;
    count_dropped += flight_ray.num();
    flight_ray.delete();
    flight_check.delete();
    flight_edge.delete();
    for (int entry = 0; entry < 4; entry++) fetch_valid[entry] = 1'b0;
    credits = 0;
    credits_granted = 0;
    fills_sent = 0;
    last_beat_fetch = -1;
    node_rsp_valid <= 1'b0;
    node_req_ready <= 1'b0;
    req_hold_left = 0;
    for (int slot = 0; slot < 256; slot++) begin
      got_word[slot].delete();
      got_edge[slot].delete();
      slot_live[slot] = 1'b0;
      slot_mapped[slot] = 1'b0;
      slot_tainted[slot] = 1'b0;
    end
    unmapped_first.delete();
    update_edge.delete();
    update_slot.delete();
    update_value.delete();
    tmax_valid <= 1'b0;
    leaf_ready <= 1'b0;
    done_ready <= 1'b0;
    count_rays_in = 0;
    count_rays_done = 0;
    count_leaves = 0;
    count_fetches = 0;
    root_ready = 1'b0;
    close_edge = -1;
  endtask

  task automatic check_core_ports();
    bit closed = core_acting;
    int reset_edges = scan_mode ? SCAN_RESET_EDGES : CORE_RESET_EDGES;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == reset_edges) begin
        core_acting = 1'b1;
        core_reset_seen = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges == reset_edges && core_acting) begin
        core_acting = 1'b0;
        core_reset_end = edge_index;
        grant_check_edge = edge_index + GRANT_CYCLES;
      end
    end
    if (closed && (ray_in_ready || node_req_valid || leaf_valid || done_valid || node_rsp_credit))
      fail($sformatf("port open while the core reset acts (ready %b, fetch %b, leaf %b, done %b, credit %b)", ray_in_ready,
                     node_req_valid, leaf_valid, done_valid, node_rsp_credit));
    if (core_reset_seen && $isunknown({ray_in_ready, node_req_valid, node_req_addr, node_req_tag, node_rsp_credit, leaf_valid,
                                       leaf_data, done_valid, done_id, done_slot, scan_out}))
      fail("a core output is X after reset");

    // Valid and data held until ready
    if (rst_n && previous_rst_n && !closed) begin
      if (request_pending && (!node_req_valid || {node_req_addr, node_req_tag} != request_held))
        fail($sformatf("node fetch 0x%08h tag %0d changed or withdrawn before node_req_ready", request_held[39:8], request_held[7:0]));
      if (leaf_pending && (!leaf_valid || leaf_data != leaf_held))
        fail($sformatf("leaf request 0x%016h changed or withdrawn before leaf_ready", leaf_held));
      if (done_pending && (!done_valid || {done_id, done_slot} != done_held))
        fail($sformatf("done record ID 0x%08h slot %0d changed or withdrawn before done_ready", done_held[39:8], done_held[7:0]));
    end
    request_pending = node_req_valid && !node_req_ready;
    request_held = {node_req_addr, node_req_tag};
    leaf_pending = leaf_valid && !leaf_ready;
    leaf_held = leaf_data;
    done_pending = done_valid && !done_ready;
    done_held = {done_id, done_slot};
    previous_rst_n = rst_n;
  endtask

  always @(posedge clk) begin
    edge_index = edge_now();
    check_core_ports();
    if (!rst_n) reset_agents();
    else if (started) begin
      dispatch_step();
      memory_step();
      triangle_step();
    end
    history_rays_in[edge_index % HISTORY] = 32'(count_rays_in);
    history_rays_done[edge_index % HISTORY] = 32'(count_rays_done);
    history_leaves[edge_index % HISTORY] = 32'(count_leaves);
    history_fetches[edge_index % HISTORY] = 32'(count_fetches);

    // Watchdog
    if (edge_index > edge_limit) fail($sformatf("watchdog: run still going after %0d cycles; %s", edge_limit, state_text()));
    if (rst_n && flight_ray.num() != 0 && edge_index - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles; %s", STALL_LIMIT, state_text()));
    if (!rst_n || flight_ray.num() == 0) last_progress = edge_index;
  end

  // ---------------------------------------------------------------------
  // Register clock domain

  always @(posedge axi_clk) begin
    bit closed;
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    closed = axi_acting;
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
      if (axi_low_edges == AXI_RESET_EDGES) begin
        axi_acting = 1'b1;
        axi_reset_seen = 1'b1;
      end
    end else begin
      axi_low_edges = 0;
      axi_high_edges++;
      if (axi_high_edges == AXI_RESET_EDGES) axi_acting = 1'b0;
    end
    if (closed && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("AXI channel open while the AXI reset acts (awready %b, wready %b, arready %b, bvalid %b, rvalid %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (axi_reset_seen && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                                      s_axi_rdata, s_axi_rresp}))
      fail("an AXI output is X after reset");
    if (!axi_rst_n || closed || !previous_axi_rst_n) begin
      write_open = 1'b0;
      read_open = 1'b0;
      bresp_pending = 1'b0;
      rresp_pending = 1'b0;
      last_access = 0;
    end else begin
      // A write and a read that both waited at the choice, one edge ahead of the handshake, are
      // taken in turn, so the kind accepted must differ from the access before it; after an AXI
      // reset the read goes first
      if ((aw_handshake || ar_handshake) && write_waited && read_waited) begin
        contended_accesses++;
        if (last_access == 0 && aw_handshake) fail("a write was taken ahead of a waiting read after an AXI reset");
        if (last_access == 1 && aw_handshake) fail("a write was taken twice in a row while a read waited");
        if (last_access == 2 && ar_handshake) fail("a read was taken twice in a row while a write waited");
      end
      if (aw_handshake) last_access = 1;
      if (ar_handshake) last_access = 2;
      if (bresp_pending && (!s_axi_bvalid || s_axi_bresp != bresp_held)) fail("write response changed or withdrawn before s_axi_bready");
      if (rresp_pending && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != rresp_held))
        fail("read data changed or withdrawn before s_axi_rready");
      if (s_axi_bvalid && !write_open) fail("write response with no write open");
      if (s_axi_rvalid && !read_open) fail("read data with no read open");
      if (aw_handshake != w_handshake) fail("write address and write data accepted in different cycles");
      if (aw_handshake && ar_handshake) fail("a write and a read accepted in the same cycle");
      if ((aw_handshake || ar_handshake) && (write_open || read_open))
        fail("an AXI address accepted before the response of the access ahead of it");
      if (s_axi_bvalid && s_axi_bready) begin
        if (s_axi_bresp != 2'b00) fail($sformatf("write response %0d, not OKAY", s_axi_bresp));
        write_open = 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rresp != 2'b00) fail($sformatf("read response %0d, not OKAY", s_axi_rresp));
        read_open = 1'b0;
      end
      if (aw_handshake) write_open = 1'b1;
      if (ar_handshake) read_open = 1'b1;
      bresp_pending = s_axi_bvalid && !s_axi_bready;
      bresp_held = s_axi_bresp;
      rresp_pending = s_axi_rvalid && !s_axi_rready;
      rresp_held = {s_axi_rresp, s_axi_rdata};
    end
    write_waited = s_axi_awvalid && s_axi_wvalid;
    read_waited = s_axi_arvalid;
    previous_axi_rst_n = axi_rst_n;
  end

  // Register model, updated when the write is accepted
  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    write_data_edge = edge_now();
    if (addr == CTRL_ADDR && strobe[0]) begin
      if (!data[0]) begin
        if (root_ready) close_edge = edge_now();
        root_ready = 1'b0;
      end
      ctrl_enable = data[0];
    end
    if (addr == ROOT_ADDR) begin
      root_write_edge = edge_now();
      root_model = ((root_model & ~mask) | (data & mask)) & 32'hFFFF_FFC0;
      if (root_ready) close_edge = edge_now();
      root_ready = 1'b0;
    end
  endtask

  // Drive from tasks only between edges: Verilator applies a non-blocking assignment made by a
  // task resumed at an edge before the design samples that edge
  task automatic off_edge();
    real phase = $realtime / period_ns - real'(longint'($realtime / period_ns));
    if (phase < 0.01 && phase > -0.01) #(period_ns / 4.0);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int data_delay = 0);
    bit address_open = 1'b1;
    bit data_open = 1'b0;
    bit response = 1'b0;
    int delay = data_delay;
    int waited = 0;
    off_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    if (delay == 0) begin
      s_axi_wvalid = 1'b1;
      data_open = 1'b1;
    end
    s_axi_bready = chance(70);
    while (!response) begin
      @(posedge axi_clk);
      if (address_open && s_axi_awready) address_open = 1'b0;
      if (data_open && s_axi_wready) begin
        data_open = 1'b0;
        model_write(addr, data, strobe);
      end
      response = s_axi_bvalid && s_axi_bready;
      waited++;
      if (waited > 1000) fail($sformatf("AXI write to 0x%03h got no response", addr));
      #(period_ns / 4.0);
      s_axi_awvalid = address_open;
      if (delay > 0) begin
        delay--;
        if (delay == 0) data_open = 1'b1;
      end
      s_axi_wvalid = data_open;
      s_axi_bready = !response && chance(70);
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output longint address_edge,
                          output longint data_edge);
    bit address_open = 1'b1;
    bit response = 1'b0;
    int waited = 0;
    address_edge = -1;
    off_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = chance(70);
    while (!response) begin
      @(posedge axi_clk);
      if (address_open && s_axi_arready) begin
        address_open = 1'b0;
        address_edge = edge_now();
      end
      response = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      data_edge = edge_now();
      waited++;
      if (waited > 1000) fail($sformatf("AXI read of 0x%03h got no response", addr));
      #(period_ns / 4.0);
      s_axi_arvalid = address_open;
      s_axi_rready = !response && chance(70);
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    longint address_edge;
    longint data_edge;
    axi_read(addr, data, address_edge, data_edge);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(STATUS_ADDR, value);
    if ((value & ~32'h0001_FF03) != 0) fail($sformatf("STATUS reads 0x%08h: reserved bits set", value));
    if (value[0] != (value[16:8] != 0)) fail($sformatf("STATUS reads 0x%08h: BUSY disagrees with the rays in flight", value));
  endtask

  function automatic int unsigned counter_history(input logic [11:0] addr, input longint at);
    case (addr)
      RAYS_IN_ADDR: return history_rays_in[at % HISTORY];
      RAYS_DONE_ADDR: return history_rays_done[at % HISTORY];
      LEAVES_ADDR: return history_leaves[at % HISTORY];
      default: return history_fetches[at % HISTORY];
    endcase
  endfunction

  // A counter read while counting returns what the counter held at an edge from the address handshake
  // to the read data; at edge e it holds the transfers of the edges before e
  task automatic read_counter_live(input logic [11:0] addr, input string name);
    logic [31:0] value;
    longint address_edge;
    longint data_edge;
    bit found = 1'b0;
    axi_read(addr, value, address_edge, data_edge);
    for (longint at = address_edge - 1; at < data_edge; at++) if (counter_history(addr, at) == value) found = 1'b1;
    if (!found)
      fail($sformatf("%s read 0x%08h while counting; it held %0d to %0d from edge %0d to edge %0d", name, value,
                     counter_history(addr, address_edge - 1), counter_history(addr, data_edge - 1), address_edge, data_edge));
  endtask

  // ---------------------------------------------------------------------
  // Sequencing

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic queue_rays(input int repeats, input bit shuffle);
    int order [$];
    for (int pass = 0; pass < repeats; pass++)
      for (int ray = 0; ray < ray_count; ray++) order.push_back(ray);
    if (shuffle)
      for (int position = order.size() - 1; position > 0; position--) begin
        int other = pick(0, position);
        int held = order[position];
        order[position] = order[other];
        order[other] = held;
      end
    foreach (order[position]) send_queue.push_back(order[position]);
  endtask

  task automatic wait_idle(input longint limit, input string what);
    longint start = edge_now();
    while (send_queue.size() != 0 || offer_on || flight_ray.num() != 0 || fetch_valid[0] || fetch_valid[1] ||
           fetch_valid[2] || fetch_valid[3]) begin
      @(posedge clk);
      if (edge_now() - start > limit) fail($sformatf("%s not finished after %0d cycles; %s", what, limit, state_text()));
    end
    wait_edges(16);
  endtask

  task automatic wait_done_count(input longint count, input longint limit, input string what);
    longint start = edge_now();
    while (count_rays_done < count) begin
      @(posedge clk);
      if (edge_now() - start > limit) fail($sformatf("%s: %0d of %0d rays done after %0d cycles; %s", what,
                                                   count_rays_done, count, limit, state_text()));
    end
  endtask

  task automatic reset_both();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_edges(8);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_edges(4);
  endtask

  task automatic enable_intake(input logic [31:0] root);
    @(posedge axi_clk);
    axi_write(ROOT_ADDR, root);
    axi_write(CTRL_ADDR, 32'h1);
  endtask

  // Quiet state after traffic: every credit back, no orphan leaf, counters equal the bench's counts.
  // After whole passes of the case NODES and the leaf requests must also agree with info.hex.
  task automatic check_quiet(input int passes, input longint nodes_read = -1);
    logic [31:0] value;
    wait_edges(24);
    for (int slot = 0; slot < 256; slot++)
      if (got_word[slot].size() != 0)
        fail($sformatf("slot %0d has %0d leaf requests and no done record", slot, got_word[slot].size()));
    if (credits != 8) fail($sformatf("the L1 holds %0d credits with no beat owed, expected 8", credits));
    if (update_slot.size() != 0) fail("t-max updates left unsent");
    @(posedge axi_clk);
    read_status(value);
    if (value != {30'd0, root_ready, 1'b0})
      fail($sformatf("STATUS reads 0x%08h when quiet, expected 0x%08h", value, {30'd0, root_ready, 1'b0}));
    expect_register(RAYS_IN_ADDR, 32'(count_rays_in), "RAYS_IN");
    expect_register(RAYS_DONE_ADDR, 32'(count_rays_done), "RAYS_DONE");
    expect_register(LEAVES_ADDR, 32'(count_leaves), "LEAVES");
    expect_register(FETCHES_ADDR, 32'(count_fetches), "FETCHES");
    if (passes > 0) begin
      if (!tile_case) expect_register(NODES_ADDR, 32'(passes * longint'(info[3])), "NODES");
      if (count_leaves != passes * longint'(info[4]))
        fail($sformatf("%0d leaf requests in %0d passes, the case has %0d a pass", count_leaves, passes, info[4]));
    end
    if (nodes_read >= 0) expect_register(NODES_ADDR, 32'(nodes_read), "NODES");
    note($sformatf("quiet: %0d rays, %0d leaf requests, %0d fetches, %0d t-max updates, %0d interleaved beats, counters agree",
                   count_rays_done, count_leaves, count_fetches, updates_sent, interleaved_beats));
  endtask

  task automatic set_stimulus(input string kind);
    case (kind)
      "quiet": begin
        gap_pct = 0; leaf_stall_pct = 0; done_stall_pct = 0; req_stall_pct = 0; req_hold_pct = 0;
        latency_min = 4; latency_max = 4; beat_idle_pct = 0; interleave = 1'b0;
      end
      "mild": begin
        gap_pct = 10; gap_max = 4; leaf_stall_pct = 10; done_stall_pct = 10; req_stall_pct = 10; req_hold_pct = 0;
        latency_min = 6; latency_max = 24; beat_idle_pct = 5; interleave = 1'b0;
      end
      "misses": begin
        gap_pct = 0; leaf_stall_pct = 0; done_stall_pct = 0; req_stall_pct = 0; req_hold_pct = 3;
        latency_min = 1; latency_max = 10; beat_idle_pct = 5; interleave = 1'b1;
      end
      "brisk": begin
        gap_pct = 5; gap_max = 2; leaf_stall_pct = 5; done_stall_pct = 5; req_stall_pct = 5; req_hold_pct = 0;
        latency_min = 2; latency_max = 8; beat_idle_pct = 0; interleave = 1'b0;
      end
      "heavy": begin
        gap_pct = 30; gap_max = 8; leaf_stall_pct = 50; done_stall_pct = 50; req_stall_pct = 40; req_hold_pct = 0;
        latency_min = 4; latency_max = 30; beat_idle_pct = 20; interleave = 1'b1;
      end
      default: begin
        gap_pct = pick(0, 40); gap_max = pick(1, 10); leaf_stall_pct = pick(0, 60); done_stall_pct = pick(0, 60);
        req_stall_pct = pick(0, 50); req_hold_pct = 0; latency_min = pick(1, 20); latency_max = latency_min + pick(0, 40);
        beat_idle_pct = pick(0, 30); interleave = chance(50);
      end
    endcase
  endtask

  task automatic start_run(input string stimulus);
    set_stimulus(stimulus);
    started = 1'b1;
    reset_both();
    dispatch_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    logic [31:0] nodes_warm;
    logic [31:0] leaves_warm;
    logic [31:0] fetches_warm;
    logic [31:0] nodes_after;
    logic [31:0] leaves_after;
    logic [31:0] fetches_after;
    logic [31:0] window_start;
    logic [31:0] window_end;
    longint start_edge;
    longint end_edge;
    longint data_edge;
    longint done_before;
    longint window_cycles;
    int measured = ray_count < MEASURED_RAYS ? ray_count : MEASURED_RAYS;
    real figure;
    real per_node;
    start_run("quiet");
    enable_intake(info[0]);

    note($sformatf("warm-up pass over the first %0d rays", measured));
    for (int ray = 0; ray < measured; ray++) send_queue.push_back(ray);
    wait_idle(edge_limit, "warm-up pass");
    read_register(NODES_ADDR, nodes_warm);
    read_register(LEAVES_ADDR, leaves_warm);
    read_register(FETCHES_ADDR, fetches_warm);
    if (measured == ray_count && nodes_warm != info[3])
      fail($sformatf("warm-up pass: NODES reads %0d, the case has %0d node tests", nodes_warm, info[3]));

    note("measured pass over the same rays");
    done_before = count_rays_done;
    first_accept_edge = -1;
    for (int ray = 0; ray < measured; ray++) send_queue.push_back(ray);
    wait_done_count(done_before + measured / 8, edge_limit, "measured pass");
    @(posedge axi_clk);
    axi_read(NODES_ADDR, window_start, start_edge, data_edge);
    while (send_queue.size() != 0 && count_rays_done < done_before + (7 * measured) / 8) @(posedge clk);
    @(posedge axi_clk);
    axi_read(NODES_ADDR, window_end, end_edge, data_edge);
    wait_idle(edge_limit, "measured pass");
    read_register(NODES_ADDR, nodes_after);
    read_register(LEAVES_ADDR, leaves_after);
    read_register(FETCHES_ADDR, fetches_after);
    if (fetches_after != fetches_warm)
      fail($sformatf("measured pass: %0d fetches, but every node should be resident", fetches_after - fetches_warm));
    if (nodes_after - nodes_warm != nodes_warm)
      fail($sformatf("measured pass: %0d node tests, the warm-up pass of the same rays %0d", nodes_after - nodes_warm, nodes_warm));
    if (leaves_after - leaves_warm != leaves_warm)
      fail($sformatf("measured pass: %0d leaf requests, the warm-up pass of the same rays %0d", leaves_after - leaves_warm,
                     leaves_warm));

    // Window between two NODES reads, timed from their address handshakes
    window_cycles = end_edge - start_edge;
    if (window_cycles >= 200) begin
      figure = real'(window_end - window_start) / real'(window_cycles);
      note($sformatf("steady window: edges %0d to %0d (%0d cycles), %0d node tests counted by NODES", start_edge, end_edge,
                     window_cycles, window_end - window_start));
    end else begin
      window_cycles = last_done_edge - first_accept_edge;
      figure = real'(nodes_after - nodes_warm) / real'(window_cycles);
      note($sformatf("window under 200 cycles; whole pass used: edges %0d to %0d (%0d cycles), %0d node tests counted by NODES",
                     first_accept_edge, last_done_edge, window_cycles, nodes_after - nodes_warm));
    end
    note($sformatf("whole measured pass: %0d node tests in %0d cycles (%.3f a cycle)", nodes_after - nodes_warm,
                   last_done_edge - first_accept_edge, real'(nodes_after - nodes_warm) / real'(last_done_edge - first_accept_edge)));
    per_node = real'(leaves_after - leaves_warm) / real'(nodes_after - nodes_warm);
    note($sformatf("leaf requests per node test %.4f (at most 0.5)", per_node));
    if (per_node > 0.5) fail($sformatf("%.4f leaf requests per node test, above 0.5", per_node));
    if (!failed) begin
      $display("FIGURE nodes_per_cycle %.4f", figure);
      $display("FIGURE steady_start_ns %.1f", real'(start_edge) * period_ns);
      $display("FIGURE steady_end_ns %.1f", real'(end_edge) * period_ns);
    end
    check_quiet(-1, longint'(nodes_after));
  endtask

  task automatic run_plain(input string stimulus, input int repeats, input bit shuffle);
    start_run(stimulus);
    enable_intake(info[0]);
    note($sformatf("%0d rays, %0d times", ray_count, repeats));
    queue_rays(repeats, shuffle);
    wait_idle(edge_limit, "traffic");
    check_quiet(repeats);
    note($sformatf("%0d fetches at most outstanding, %0d beats interleaved", most_outstanding, interleaved_beats));
  endtask

  // Random stimulus on the run's own case, then on cases of the tile bench that reach
  // saturating arithmetic, deep cancellation, differences of one unit in the last place,
  // carries across the whole plane adder, restarts whose threshold ties with the entries, and
  // near planes that only a sticky bit orders
  task automatic run_random();
    string tile_cases [$];
    run_plain("random", 1, 1'b1);
    if (seed % 2) tile_cases = '{"tile_edges", "tile_near", "tile_carry", "tile_cancel"};
    else tile_cases = '{"tile_face", "tile_deep", "tile_sticky"};
    foreach (tile_cases[index]) begin
      case_name = tile_cases[index];
      load_case();
      run_plain("random", 1, 1'b1);
    end
  endtask

  // Misses are bound by the two fill-buffer entries, so a part of the case keeps the run short
  task automatic run_misses();
    int rays = ray_count < MISS_RAYS ? ray_count : MISS_RAYS;
    start_run("misses");
    enable_intake(info[0]);
    note($sformatf("first %0d rays, beats interleaved", rays));
    for (int ray = 0; ray < rays; ray++) send_queue.push_back(ray);
    wait_idle(edge_limit, "traffic");
    check_quiet(rays == ray_count ? 1 : -1);
    note($sformatf("%0d fetches, %0d at most outstanding, %0d beats interleaved", count_fetches, most_outstanding, interleaved_beats));
  endtask

  task automatic run_overflow();
    if (!have_unbounded) fail($sformatf("case %s has no unbounded.hex", case_name));
    collect_overflow = 1'b1;
    run_plain("brisk", 1, 1'b0);
    note($sformatf("against the unbounded stack: %0d leaves missed (case %0d), %0d repeated (case %0d), %0d restarts in the case",
                   overflow_missed, info[5], overflow_repeated, info[6], info[7]));
    if (overflow_missed != info[5] || overflow_repeated != info[6])
      fail($sformatf("leaves missed %0d and repeated %0d, info.hex gives %0d and %0d", overflow_missed, overflow_repeated,
                     info[5], info[6]));
  endtask

  task automatic run_tmax();
    logic [31:0] value;
    int richest = 0;
    int most = -1;
    int shortest = 0;
    int least = 1 << 30;
    if (!have_bound) fail($sformatf("case %s has no tmax.hex", case_name));
    start_run("mild");
    enable_intake(info[0]);

    note("rays with t-max updates racing their traversal");
    map_rays = 1'b1;
    check_mode = CHECK_BETWEEN;
    queue_rays(1, 1'b0);
    wait_idle(edge_limit, "t-max pass");
    map_rays = 1'b0;
    check_mode = CHECK_FIRST;
    note($sformatf("%0d t-max updates sent", updates_sent));

    // Fill every slot, then free one with an update in the cycle of its done transfer. The first
    // 128 rays are short ones; at least 128 slots exist, so the ray left waiting is a long one.
    for (int ray = 0; ray < ray_count; ray++) begin
      int total = 0;
      for (int position = int'(index_first[ray]); words_first[position] != DONE_WORD; position++) total++;
      if (total > most) begin
        most = total;
        richest = ray;
      end
      if (total < least) begin
        least = total;
        shortest = ray;
      end
    end
    note($sformatf("filling every slot, done records held; ray %0d (%0d leaf requests) waits for a slot", richest, most));
    gap_pct = 0;
    done_hold = 1'b1;
    for (int copy = 0; copy < 128; copy++) send_queue.push_back(shortest);
    for (int copy = 0; copy < 200; copy++) send_queue.push_back(richest);
    while (ready_low_run < 64) begin
      @(posedge clk);
      if (send_queue.size() == 0) fail($sformatf("328 rays accepted with done records held; %s", state_text()));
    end
    @(posedge axi_clk);
    read_status(value);
    race_full = 1'b1;
    note($sformatf("intake full with %0d rays in flight (STATUS 0x%08h)", flight_ray.num(), value));
    if (flight_ray.num() < 128) fail($sformatf("intake closed with only %0d rays in flight", flight_ray.num()));
    if (int'(value[16:8]) != flight_ray.num())
      fail($sformatf("STATUS counts %0d rays in flight, the bench %0d", value[16:8], flight_ray.num()));
    race_arm = 1'b1;
    while (!race_next_known) begin
      @(posedge clk);
      if (edge_now() > edge_limit) fail("no ray took the freed slot");
    end
    note($sformatf("ID 0x%08h took the freed slot", race_next_id));
    wait_edges(60);
    done_hold = 1'b0;
    set_stimulus("mild");
    wait_idle(edge_limit, "slot race");
    if (!race_checked) fail("the ray that took the freed slot never finished");
    check_quiet(-1);
    run_tmax_pairs();
  endtask

  // Lines of a pair case hold one ray twice, the smaller update on the first line and the larger
  // on the second. The larger update must add a leaf request, or the case tests nothing.
  task automatic check_pairs();
    if (!file_exists({cases_dir, "/", case_name, "/tmax.hex"}) || ray_count % 2 != 0)
      fail($sformatf("case %s: %0d rays, or no tmax.hex; a pair case needs pairs of lines with updates", case_name, ray_count));
    for (int line = 0; line < ray_count; line += 2) begin
      if (rays[line][255:32] != rays[line + 1][255:32])
        fail($sformatf("case %s: lines %0d and %0d hold different rays", case_name, line, line + 1));
      if (tmax_update[line][31] || tmax_update[line + 1][31] || tmax_update[line] >= tmax_update[line + 1])
        fail($sformatf("case %s: updates 0x%08h and 0x%08h of lines %0d and %0d are not positive and rising", case_name,
                       tmax_update[line], tmax_update[line + 1], line, line + 1));
      if (request_count(SET_BOUND, line + 1) <= request_count(SET_BOUND, line))
        fail($sformatf("case %s: the larger update of lines %0d and %0d adds no leaf request", case_name, line, line + 1));
    end
  endtask

  // Send one ray of a pair, hold the fill that it waits for, and send both updates while it waits.
  // The fill is released PAIR_HOLD cycles after the first update, well after both have reached
  // the tile, so the node's test reads the t-max that the two updates leave.
  task automatic meet_pair(input int line, input int gap, input bit larger_first);
    longint start = edge_now();
    longint first_edge;
    pair_line = line;
    pair_first = larger_first ? tmax_update[line + 1] : tmax_update[line];
    pair_second = larger_first ? tmax_update[line] : tmax_update[line + 1];
    pair_slot = -1;
    pair_entry = -1;
    pair_fetch_edge = -1;
    pair_beat_edge = -1;
    pair_sent.delete();
    pair_on = 1'b1;
    send_queue.push_back(line);

    // Wait for the first leaf request and the held fetch
    while (pair_slot < 0 || pair_entry < 0) begin
      @(posedge clk);
      if (edge_now() - start > 500)
        fail($sformatf("t-max pair: ray %0d sent no leaf request or no fetch in 500 cycles; %s", line, state_text()));
    end
    if (fetch_tag[pair_entry] != 8'(pair_slot))
      fail($sformatf("t-max pair: the held fetch of 0x%08h has tag %0d, the ray holds slot %0d", pair_address,
                     fetch_tag[pair_entry], pair_slot));

    // Queue both updates and release the fill
    first_edge = edge_now() + 1;
    update_edge.push_back(first_edge);
    update_slot.push_back(pair_slot);
    update_value.push_back(pair_first);
    update_edge.push_back(first_edge + gap);
    update_slot.push_back(pair_slot);
    update_value.push_back(pair_second);
    fetch_ready_edge[pair_entry] = first_edge + PAIR_HOLD;
    wait_idle(2000, "t-max pair");
    pair_on = 1'b0;

    // Confirm that both updates met the ray while it waited on the held fill
    if (pair_sent.size() != 2 || pair_sent[1] - pair_sent[0] != gap)
      fail($sformatf("t-max pair: %0d updates sent to slot %0d, expected 2 that are %0d cycles apart", pair_sent.size(), pair_slot,
                     gap));
    if (pair_fetch_edge >= pair_sent[0])
      fail($sformatf("t-max pair: fetch of 0x%08h taken at edge %0d, not before the first update", pair_address, pair_fetch_edge));
    if (pair_beat_edge - pair_sent[1] <= TMAX_REACH)
      fail($sformatf("t-max pair: first beat of 0x%08h at edge %0d, within %0d cycles of the update at edge %0d", pair_address,
                     pair_beat_edge, TMAX_REACH, pair_sent[1]));
    note($sformatf("ray %0d on slot %0d: %s, fill of 0x%08h held from edge %0d to %0d; leaf requests as bound.hex", line,
                   pair_slot, pair_updates(), pair_address, pair_fetch_edge, pair_beat_edge));
  endtask

  // Meet each pair in both orders, in consecutive cycles and two cycles apart
  task automatic run_tmax_pairs();
    logic [31:0] root;
    int meetings = 0;
    case_name = "tmax_pair";
    load_case();
    check_pairs();
    start_run("quiet");
    enable_intake(info[0]);
    root = info[0] & 32'hFFFF_FFC0;
    check_mode = CHECK_BOUND;
    note("two t-max updates for one ray while the fill it waits for is held");
    for (int line = 0; line < ray_count; line += 2)
      for (int gap = 1; gap <= 2; gap++)
        for (int order = 0; order < 2; order++) begin
          // Reload the root copies, which clears the node buffer, so that the ray misses again
          if (meetings > 0) begin
            @(posedge axi_clk);
            axi_write(ROOT_ADDR, root);
          end
          while (!root_ready) begin
            @(posedge clk);
            if (edge_now() > edge_limit) fail("the root copies were not reloaded for a t-max pair");
          end
          meet_pair(line, gap, order == 1);
          meetings++;
        end
    check_mode = CHECK_FIRST;
    check_quiet(-1);
  endtask

  task automatic run_core_reset();
    int owed = 0;
    start_run("misses");
    enable_intake(info[0]);
    queue_rays((600 + ray_count - 1) / ray_count, 1'b0);
    wait_done_count(ray_count / 4, edge_limit, "traffic before reset");

    reset_trigger = 1'b0;
    reset_updates = 0;
    reset_arm_edge = edge_now();
    reset_arm = 1'b1;
    while (!reset_trigger) begin
      @(posedge clk);
      if (send_queue.size() == 0 && !offer_on) fail($sformatf("traffic ran out before the core reset; %s", state_text()));
    end
    #(period_ns / 4.0);
    for (int entry = 0; entry < 4; entry++) if (fetch_valid[entry]) owed += 4 - fetch_beat[entry];
    note($sformatf("core reset with %0d rays in flight, %0d beats owed, ray ID 0x%08h offered", flight_ray.num(), owed, offer_id));
    note($sformatf("t-max updates of +0 in the last %0d cycles", reset_updates));
    rst_n = 1'b0;
    dispatch_on = 1'b0;
    wait_edges(CORE_RESET_EDGES + 1);
    @(posedge axi_clk);
    expect_register(RAYS_IN_ADDR, 32'h0, "RAYS_IN during core reset");
    expect_register(STATUS_ADDR, 32'h0, "STATUS during core reset");
    expect_register(CTRL_ADDR, 32'h1, "CTRL during core reset");
    wait_edges(8);
    send_queue.delete();
    #(period_ns / 4.0);
    rst_n = 1'b1;
    note($sformatf("core reset released, %0d rays dropped; STATUS read and rays offered in the first cycle after it",
                   count_dropped));
    queue_rays(1, 1'b0);
    first_access_after_core_reset(edge_now());
    expect_register(CTRL_ADDR, 32'h1, "CTRL after core reset");
    expect_register(ROOT_ADDR, info[0] & 32'hFFFF_FFC0, "ROOT after core reset");
    wait_idle(edge_limit, "traffic after reset");
    check_quiet(1);

    // Reset the core again with nothing in flight, then offer a few rays from the first cycle after it
    note("core reset alone, with no ray in flight");
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    dispatch_on = 1'b0;
    wait_edges(CORE_RESET_EDGES + 2);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    for (int ray = 0; ray < 8; ray++) send_queue.push_back(ray);
    first_access_after_core_reset(edge_now());
    wait_idle(edge_limit, "rays after the idle core reset");
    check_quiet(-1);

    // Reset again in test mode, where the reset acts and ends two edges sooner and the credits
    // must still follow in time
    note("core reset in test mode, scan_mode high and scan_en low");
    @(posedge clk);
    #(period_ns / 4.0);
    scan_mode = 1'b1;
    wait_edges(2);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    wait_edges(SCAN_RESET_EDGES + 2);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    while (core_acting) @(posedge clk);
    wait_edges(GRANT_CYCLES + 2);
    #(period_ns / 4.0);
    scan_mode = 1'b0;
    wait_idle(edge_limit, "root reload after the test-mode reset");
    check_quiet(-1);
  endtask

  // Read STATUS so that the RTU sees the read at the first axi_clk edge at or after the edge at
  // which the core logic runs again, and offer the queued rays from that edge. The reset port rose
  // a quarter period after the release edge.
  task automatic first_access_after_core_reset(input longint release_edge);
    logic [31:0] value;
    fork
      begin
        while (edge_now() < release_edge + CORE_RESET_EDGES - 1) @(posedge clk);
        read_status(value);
        if (value[0] || value[1] && !root_ready)
          fail($sformatf("STATUS reads 0x%08h in the first cycle after the core reset, before the root was loaded", value));
      end
      begin
        while (edge_now() < release_edge + CORE_RESET_EDGES - 1) @(posedge clk);
        #(period_ns / 4.0);
        if (core_low_edges != 0 || !core_acting) fail("rays offered out of step with the end of the core reset");
        dispatch_on = 1'b1;
      end
    join
  endtask

  task automatic run_axi_reset();
    int repeats = (ray_count >= 400) ? 1 : (400 + ray_count - 1) / ray_count;
    start_run("mild");
    enable_intake(info[0]);
    queue_rays(repeats, 1'b0);
    wait_done_count(ray_count / 4, edge_limit, "traffic before AXI reset");
    if (send_queue.size() == 0) fail("no ray left queued for the AXI reset");

    // Leave a read open, then reset the registers under it
    @(posedge axi_clk);
    #(period_ns / 4.0);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = STATUS_ADDR;
    s_axi_rready = 1'b0;
    do @(posedge axi_clk); while (!s_axi_arready);
    #(period_ns / 4.0);
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk);
    #(period_ns / 2.0);
    note($sformatf("AXI reset with a read open, %0d rays in flight, %0d queued", flight_ray.num(), send_queue.size()));
    axi_rst_n = 1'b0;
    s_axi_rready = 1'b0;
    ctrl_enable = 1'b0;
    root_model = '0;
    root_ready = 1'b0;
    close_edge = edge_now() + 2 * AXI_RESET_EDGES;
    repeat (5) @(posedge axi_clk);
    #(period_ns / 2.0);
    axi_rst_n = 1'b1;
    first_access_after_axi_reset();

    note("rays in flight finish, intake stays closed");
    while (flight_ray.num() != 0) @(posedge clk);
    wait_edges(200);
    if (flight_ray.num() != 0) fail("a ray was accepted with ENABLE clear");
    @(posedge axi_clk);
    expect_register(STATUS_ADDR, 32'h0, "STATUS with no ray in flight");
    while (send_queue.size() > TAIL_RAYS) void'(send_queue.pop_back());
    note($sformatf("intake enabled again for %0d of the queued rays", send_queue.size() + int'(offer_on)));
    enable_intake(info[0]);
    wait_idle(edge_limit, "traffic after AXI reset");
    check_quiet(-1);

    // Reset the registers again with nothing in flight; the core's counters must keep their counts
    note("AXI reset alone, with no ray in flight and no access open");
    @(posedge axi_clk);
    #(period_ns / 2.0);
    axi_rst_n = 1'b0;
    ctrl_enable = 1'b0;
    root_model = '0;
    root_ready = 1'b0;
    repeat (AXI_RESET_EDGES + 1) @(posedge axi_clk);
    #(period_ns / 2.0);
    axi_rst_n = 1'b1;
    first_access_after_axi_reset();
    check_quiet(-1);
  endtask

  // Offer a write and a read together, so that both wait at the edge at which the register logic
  // runs again. The read must go first and see the reset values. The write goes to an unmapped
  // address, because a write to ROOT or CTRL would clear ROOT_LOADED itself and hide a reset
  // that fails to clear it.
  task automatic first_access_after_axi_reset();
    logic [31:0] value;
    longint address_edge;
    longint data_edge;
    @(posedge axi_clk);
    contended_accesses = 0;
    fork
      axi_write(12'h00C, 32'hFFFF_FFFF);
      begin
        axi_read(ROOT_ADDR, value, address_edge, data_edge);
        if (value != 0) fail($sformatf("ROOT reads 0x%08h in the first cycle after AXI reset, expected 0", value));
      end
    join
    if (contended_accesses != 1)
      fail($sformatf("%0d accesses chosen against a waiting one after AXI reset, expected the read alone", contended_accesses));
    note("read taken ahead of the write in the first cycle after AXI reset");
    expect_register(12'h00C, 32'h0, "unmapped address written in the first cycle after AXI reset");
    expect_register(CTRL_ADDR, 32'h0, "CTRL after AXI reset");
    read_status(value);
    if (value[1]) fail($sformatf("STATUS reads 0x%08h after AXI reset: ROOT_LOADED set", value));
  endtask

  // Free 64-byte place for a copy of the root, at the top of both images
  function automatic logic [31:0] free_place();
    for (int word = IMAGE_WORDS - 4; word >= 0; word -= 4) begin
      bit free = 1'b1;
      for (int beat = 0; beat < 4; beat++) if (image_first[word + beat] != 0 || image_second[word + beat] != 0) free = 1'b0;
      if (free) return 32'(word) * 16;
    end
    return '0;
  endfunction

  // Copy the root node to a free place, in the second image too
  task automatic copy_root(input logic [31:0] root, output logic [31:0] place);
    place = free_place();
    if (place == 0) fail("no free place in the image for a copy of the root");
    for (int beat = 0; beat < 4; beat++) image_first[(place >> 4) + beat] = image_first[(root >> 4) + beat];
    image_first[place >> 4][95:64] = place;
    if (have_second) begin
      for (int beat = 0; beat < 4; beat++) image_second[(place >> 4) + beat] = image_second[(root >> 4) + beat];
      image_second[place >> 4][95:64] = place;
    end
  endtask

  function automatic bit root_fetch_open(input logic [31:0] address);
    for (int entry = 0; entry < 4; entry++) if (fetch_valid[entry] && fetch_root[entry] && fetch_addr[entry] == address) return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] new_root;
    logic [31:0] nodes_seen = '0;
    logic [31:0] root = info[0] & 32'hFFFF_FFC0;
    int repeats = (ray_count >= 300) ? 1 : (300 + ray_count - 1) / ray_count;
    start_run("mild");

    note("reset values");
    @(posedge axi_clk);
    for (int addr = 0; addr < 12'h040; addr += 4) expect_register(12'(addr), 32'h0, "reset value");
    expect_register(12'hFFC, 32'h0, "unmapped address");
    expect_register(12'h800, 32'h0, "unmapped address");

    note("byte strobes, read-only and unmapped addresses");
    axi_write(12'h00C, 32'hFFFF_FFFF);
    expect_register(12'h00C, 32'h0, "unmapped address after a write");
    axi_write(12'h7F0, 32'hFFFF_FFFF);
    expect_register(12'h7F0, 32'h0, "unmapped address after a write");
    axi_write(STATUS_ADDR, 32'hFFFF_FFFF);
    axi_write(RAYS_IN_ADDR, 32'h1234_5678);
    axi_write(NODES_ADDR, 32'h1234_5678);
    axi_write(FETCHES_ADDR, 32'hFFFF_FFFF);
    expect_register(STATUS_ADDR, 32'h0, "STATUS after a write");
    expect_register(RAYS_IN_ADDR, 32'h0, "RAYS_IN after a write");
    expect_register(NODES_ADDR, 32'h0, "NODES after a write");
    expect_register(FETCHES_ADDR, 32'h0, "FETCHES after a write");
    axi_write(ROOT_ADDR, 32'hFFFF_FFFF, 4'b0001);
    expect_register(ROOT_ADDR, 32'h0000_00C0, "ROOT after a write of byte 0");
    axi_write(ROOT_ADDR, 32'h1234_5678, 4'b0110);
    expect_register(ROOT_ADDR, 32'h0034_56C0, "ROOT after a write of bytes 1 and 2");
    axi_write(ROOT_ADDR, 32'hFFFF_FFFF, 4'b0000);
    expect_register(ROOT_ADDR, 32'h0034_56C0, "ROOT after a write with no strobe");
    axi_write(ROOT_ADDR, 32'hABCD_EF3F, 4'b1000, 3);
    expect_register(ROOT_ADDR, 32'hAB34_56C0, "ROOT after a write of byte 3 with late data");
    axi_write(CTRL_ADDR, 32'hFFFF_FFFE);
    expect_register(CTRL_ADDR, 32'h0, "CTRL after writing 0 to ENABLE");
    axi_write(CTRL_ADDR, 32'hFFFF_FFFF, 4'b1110);
    expect_register(CTRL_ADDR, 32'h0, "CTRL after a write without byte 0");

    note("a write and a read offered together");
    fork
      axi_write(ROOT_ADDR, root);
      begin
        logic [31:0] seen;
        longint address_edge;
        longint data_edge;
        axi_read(CTRL_ADDR, seen, address_edge, data_edge);
        if (seen != 0) fail($sformatf("CTRL reads 0x%08h, expected 0", seen));
      end
    join
    expect_register(ROOT_ADDR, root, "ROOT");

    note("writes and reads offered back to back");
    contended_accesses = 0;
    fork
      for (int index = 1; index <= 6; index++) axi_write(ROOT_ADDR, root ^ (32'(index) << 6));
      for (int index = 0; index < 6; index++) begin
        logic [31:0] seen;
        longint address_edge;
        longint data_edge;
        axi_read(ROOT_ADDR, seen, address_edge, data_edge);
        if (seen != root_model)
          fail($sformatf("ROOT reads 0x%08h while written in turn, expected 0x%08h", seen, root_model));
      end
    join
    if (contended_accesses < 6) fail($sformatf("only %0d accesses were chosen against a waiting one", contended_accesses));
    note($sformatf("%0d accesses chosen against a waiting one", contended_accesses));
    axi_write(ROOT_ADDR, root);
    expect_register(ROOT_ADDR, root, "ROOT");

    // Slow the L1 so that ROOT can be written while the root copies load
    note("ROOT moved while the root copies load");
    latency_min = 80;
    latency_max = 80;
    axi_write(CTRL_ADDR, 32'hFFFF_FFFF, 4'b0001);
    expect_register(CTRL_ADDR, 32'h1, "CTRL after setting ENABLE");
    while (!root_fetch_open(root)) begin
      @(posedge clk);
      if (edge_now() > edge_limit) fail("the root copies were never fetched after ENABLE was set");
    end
    copy_root(root, new_root);
    @(posedge axi_clk);
    axi_write(ROOT_ADDR, new_root);
    if (!root_fetch_open(root)) fail("the load of the old root ended before ROOT was written again");
    while (root_fetch_open(root)) @(posedge clk);
    wait_edges(10);
    @(posedge axi_clk);
    read_status(value);
    if (value[1]) fail($sformatf("STATUS reads 0x%08h: the load of the old root set ROOT_LOADED", value));
    note($sformatf("old root load ended, ROOT_LOADED clear, copies now load from 0x%08h", new_root));
    root = new_root;
    set_stimulus("mild");

    note("counters read while they count");
    queue_rays(repeats, 1'b0);
    while (count_rays_done < ray_count / 3) begin
      read_counter_live(RAYS_IN_ADDR, "RAYS_IN");
      read_counter_live(RAYS_DONE_ADDR, "RAYS_DONE");
      read_counter_live(LEAVES_ADDR, "LEAVES");
      read_counter_live(FETCHES_ADDR, "FETCHES");
      read_register(NODES_ADDR, value);
      if (value < nodes_seen) fail($sformatf("NODES read 0x%08h after 0x%08h while counting", value, nodes_seen));
      nodes_seen = value;
    end

    // Move the root to a copy at a free place, with rays in flight and done records held
    copy_root(root, new_root);
    done_hold = 1'b1;
    wait_edges(20);
    @(posedge axi_clk);
    axi_write(ROOT_ADDR, new_root);
    note($sformatf("ROOT moved to 0x%08h with %0d rays in flight", new_root, flight_ray.num()));
    wait_edges(20);
    @(posedge axi_clk);
    read_status(value);
    if (value[1] || !value[0] || int'(value[16:8]) != flight_ray.num())
      fail($sformatf("STATUS reads 0x%08h after ROOT was written with %0d rays in flight", value, flight_ray.num()));
    wait_edges(150);
    while (send_queue.size() > TAIL_RAYS) void'(send_queue.pop_back());
    done_hold = 1'b0;
    wait_idle(edge_limit, "traffic after the ROOT write");
    if (!root_ready) fail("the root copies were not reloaded");
    check_quiet(-1);
  endtask

  task automatic run_rebuild();
    logic [31:0] value;
    int polls = 0;
    if (!have_second) fail($sformatf("case %s has no nodes2.hex", case_name));
    start_run("brisk");
    enable_intake(info[0]);
    queue_rays(1, 1'b0);
    wait_done_count(ray_count / 2, edge_limit, "first image");

    note("intake disabled; waiting for BUSY to clear");
    @(posedge axi_clk);
    axi_write(CTRL_ADDR, 32'h0);
    do begin
      read_status(value);
      polls++;
      if (edge_now() > edge_limit) fail("BUSY never cleared");
    end while (value[0]);
    if (flight_ray.num() != 0) fail($sformatf("STATUS.BUSY read 0 with %0d rays in flight", flight_ray.num()));
    wait_edges(50);
    if (flight_ray.num() != 0) fail("a ray was accepted with ENABLE clear");
    note($sformatf("BUSY clear after %0d reads; second image in place, %0d rays still queued", polls,
                   send_queue.size() + int'(offer_on)));
    image_select = 1'b1;
    check_mode = CHECK_SECOND;
    queue_rays(1, 1'b0);
    axi_write(CTRL_ADDR, 32'h1);
    wait_idle(edge_limit, "second image");
    check_quiet(-1);
    sweep_root_writes();
  endtask

  function automatic int request_count(input int set, input int ray);
    int position = expected_start(set, ray);
    int count = 0;
    while (expected_word(set, position + count) != DONE_WORD) count++;
    return count;
  endfunction

  function automatic bit images_agree(input int ray);
    int count = request_count(SET_FIRST, ray);
    if (count != request_count(SET_SECOND, ray)) return 1'b0;
    for (int position = 0; position < count; position++)
      if (words_first[index_first[ray] + position] != words_second[index_second[ray] + position]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit fetch_open();
    for (int entry = 0; entry < 4; entry++) if (fetch_valid[entry]) return 1'b1;
    return 1'b0;
  endfunction

  // The frame counter starts when the core reset ends, and writes are taken at axi_clk edges, so
  // a write at a given offset from a ray's accept meets only two of the four cycles of a frame.
  // A core reset alone that ends one cycle later against axi_clk gives the other two.
  task automatic shift_frame();
    int end_parity = int'(core_reset_end % 2);
    check_quiet(-1);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    wait_edges(CORE_RESET_EDGES + 2);
    if ((edge_now() + CORE_RESET_EDGES) % 2 == end_parity) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_edges(CORE_RESET_EDGES + 1);
    if (core_acting || core_reset_end % 2 == end_parity)
      fail($sformatf("the core reset that shifts the frame ended at edge %0d, in step with the last one", core_reset_end));
    note($sformatf("core reset alone, ended at edge %0d, one cycle later against axi_clk", core_reset_end));
  endtask

  // Write ROOT with ENABLE set at every offset around the accept of a ray, two rays a write, in
  // every cycle of the frame. Each write changes images, and every other pair of writes moves
  // the root to a copy, so a ray that runs on the wrong root copy sends the other image's
  // leaves. The L1 changes images at the root fetch of the reload, when no ray may be in
  // flight, so each ray's leaves must match the image loaded when it was accepted.
  task automatic sweep_root_writes();
    logic [31:0] root = info[0] & 32'hFFFF_FFC0;
    logic [31:0] place;
    int chosen [$];
    int next_ray = 0;
    int trial = 0;
    int axi_parity;
    longint lead;
    set_stimulus("quiet");
    copy_root(root, place);

    // Rays that the two images tell apart, those with the fewest leaf requests, which are mostly
    // the shorter traversals
    for (int total = 1; total <= 64 && chosen.size() < SWEEP_POOL; total++)
      for (int ray = 0; ray < ray_count && chosen.size() < SWEEP_POOL; ray++)
        if (!images_agree(ray) && request_count(SET_FIRST, ray) + request_count(SET_SECOND, ray) == total) chosen.push_back(ray);
    if (chosen.size() < SWEEP_RAYS) fail($sformatf("only %0d rays of case %s differ between its images", chosen.size(), case_name));

    // Cycles from a write launched at an axi_clk edge to its write data handshake, from a write
    // of ENABLE 1, which leaves ROOT_LOADED set
    @(posedge axi_clk);
    axi_parity = int'(edge_now() % 2);
    lead = edge_now();
    axi_write(CTRL_ADDR, 32'h1);
    lead = write_data_edge - lead;
    note($sformatf("ROOT written beside ray accepts: root 0x%08h and its copy at 0x%08h, %0d rays, write data taken %0d cycles after its launch",
                   root, place, chosen.size(), lead));
    track_image = 1'b1;

    for (int alignment = 0; alignment < 2; alignment++) begin
      if (alignment == 1) shift_frame();
      sweep_on = 1'b1;
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        for (int frame = 0; frame < 2; frame++) begin
          logic [31:0] address = trial[1] ? place : root;
          bit image = !image_select;
          int residue = int'((axi_parity + offset + lead + 64) % 2) + 2 * frame;
          longint offer_edge;
          longint start;

          // Open intake, nothing in flight
          start = edge_now();
          while (send_queue.size() != 0 || offer_on || flight_ray.num() != 0 || fetch_open() || !root_ready) begin
            @(posedge clk);
            if (edge_now() - start > 5000) fail($sformatf("ROOT sweep trial %0d did not settle; %s", trial, state_text()));
          end
          do begin
            @(posedge clk);
            #(period_ns / 4.0);
            if (edge_now() - start > 5000) fail($sformatf("ray_in_ready stayed low after the reload of trial %0d", trial));
          end while (!ray_in_ready);

          // The first ray is accepted at offer_edge if intake is still open
          offer_edge = edge_now() + 16 + (offset + lead > 0 ? offset + lead : 0);
          while (offer_edge % 4 != residue) offer_edge++;
          root_write_edge = -1;
          sweep_accept_edge = -1;
          image_next = image;
          image_pending = 1'b1;
          fork
            begin
              while (edge_now() < offer_edge - 2) @(posedge clk);
              #(period_ns / 4.0);
              for (int ray = 0; ray < SWEEP_RAYS; ray++) send_queue.push_back(chosen[(next_ray + ray) % chosen.size()]);
            end
            begin
              while (edge_now() < offer_edge - offset - lead) @(posedge clk);
              axi_write(ROOT_ADDR, address);
            end
          join
          next_ray += SWEEP_RAYS;
          if (offer_edge - root_write_edge != offset)
            fail($sformatf("ROOT sweep trial %0d: write data taken at edge %0d, %0d cycles from the offer, not %0d", trial,
                           root_write_edge, offer_edge - root_write_edge, offset));

          // Rays finish, and the copies reload from the new root
          start = edge_now();
          while (send_queue.size() != 0 || offer_on || flight_ray.num() != 0 || image_pending || !root_ready) begin
            @(posedge clk);
            if (edge_now() - start > 5000)
              fail($sformatf("ROOT sweep trial %0d: the root copies did not reload from 0x%08h; %s", trial, address, state_text()));
          end
          note($sformatf("trial %0d: ROOT 0x%08h (image %0d) taken at edge %0d, first ray offered %0d cycles from it and accepted at %0d",
                         trial, address, image + 1, root_write_edge, offset, sweep_accept_edge));
          trial++;
        end
      end
      sweep_on = 1'b0;
    end

    if (sweep_before == 0 || sweep_after == 0)
      fail($sformatf("ROOT sweep: %0d rays accepted before a write and %0d after a reload; both must occur", sweep_before,
                     sweep_after));
    note($sformatf("ROOT sweep: %0d writes; %0d rays accepted up to the write, %0d after it on the old root (latest %0d cycles after), %0d after the reload",
                   trial, sweep_before, sweep_window, sweep_window > 0 ? sweep_latest : 0, sweep_after));
    expect_register(ROOT_ADDR, root_model, "ROOT after the sweep");
    check_quiet(-1);
  endtask

  // ---------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", edge_limit));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "backpressure": case_name = "order";
        "axi_reset", "regs": case_name = "basic";
        "random": case_name = seed % 2 ? "basic" : "order";
        "core_reset": case_name = "basic";
        default: case_name = test_name;
      endcase
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int position = 0; position < test_name.len(); position++) random_state = random_state * 31 + 32'(test_name[position]);
    if (random_state == 0) random_state = 1;
    for (int slot = 0; slot < 256; slot++) begin
      slot_live[slot] = 1'b0;
      slot_mapped[slot] = 1'b0;
      slot_tainted[slot] = 1'b0;
      slot_id[slot] = '0;
    end
    for (int entry = 0; entry < 4; entry++) begin
      fetch_valid[entry] = 1'b0;
      fetch_addr[entry] = '0;
      fetch_tag[entry] = '0;
      fetch_beat[entry] = 0;
      fetch_ready_edge[entry] = 0;
      fetch_order[entry] = 0;
      fetch_root[entry] = 1'b0;
    end
    for (int at = 0; at < HISTORY; at++) begin
      history_rays_in[at] = 0;
      history_rays_done[at] = 0;
      history_leaves[at] = 0;
      history_fetches[at] = 0;
    end
    #(period_ns / 4.0);
    note($sformatf("case %s, seed %0d, clk %.3f ns", case_name, seed, period_ns));
    load_case();

    case (test_name)
      "workload": run_workload();
      "order": run_plain("mild", 1, 1'b0);
      "overflow": run_overflow();
      "tmax": run_tmax();
      "misses": run_misses();
      "backpressure": run_plain("heavy", 2, 1'b1);
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "regs": run_regs();
      "rebuild": run_rebuild();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) begin
      note("passed");
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
