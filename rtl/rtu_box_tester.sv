// Box tester

module rtu_box_tester (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Decoded beats of node and root-test bursts
  input  logic beat_valid,
  input  logic [1:0] beat_index,
  input  logic [95:0] beat_data,

  // Node facts taken with beat 0
  input  logic node_ok,
  input  logic [4:0] node_ray,
  input  logic [25:0] node_address,
  input  logic [22:0] node_tmax,
  input  logic node_restarted,
  input  logic [22:0] node_threshold,

  // Ray terms for the next burst
  input  logic rs_valid,
  input  logic [146:0] rs_data,

  // Sorted hit children of a node
  output logic result_valid,
  output logic [4:0] result_ray,
  output logic [25:0] result_address,
  output logic [25:0] result_base,
  output logic [3:0] result_hit,
  output logic [3:0][1:0] result_index,
  output logic [3:0] result_internal,
  output logic [3:0][22:0] result_entry,

  // Node decisions three and five cycles ahead
  output logic decision_in_3,
  output logic decision_in_5
);

  localparam int TIMELINE = 21;

  // Node timeline: bit k is set in the k-th cycle after beat 0
  logic [TIMELINE:1] started;
  logic [TIMELINE:1] alive;
  logic [TIMELINE:1][1:0] tag;
  logic [1:0] next_tag;

  // Node ring
  logic [3:0] ring_clk;
  logic [3:0][4:0] ring_ray;
  logic [3:0][25:0] ring_address;
  logic [3:0][25:0] ring_base;
  logic [3:0][3:0] ring_internal;
  logic [3:0][3:0] ring_leaf;
  logic [3:0][22:0] ring_tmax;
  logic [3:0] ring_restarted;
  logic [3:0][22:0] ring_threshold;

  // Ray terms
  logic hold_clk;
  logic [146:0] hold;
  logic stage_clk;
  logic [1:0][23:0] stage_node;
  logic [1:0][7:0] stage_exp;
  logic [1:0][23:0] stage_origin;
  logic [1:0][23:0] stage_inverse;
  logic [1:0] stage_parallel;

  // Setup pipeline, one axis a cycle
  logic [23:0] setup_node;
  logic [23:0] setup_origin;
  logic [23:0] setup_inverse;
  logic [7:0] setup_exp;
  logic setup_parallel;
  logic [3:0][23:0] carry_inverse;
  logic [3:0][7:0] carry_exp;
  logic [4:0] carry_negative;
  logic [4:0] carry_parallel;
  logic [15:0] inverse_mant;
  logic [17:0] inverse_triple_q;
  logic [23:0] difference;
  logic [23:0] start;
  logic [23:0] step_q;
  logic signed [9:0] step_biased;

  // Axis constants, loaded once a node
  logic [15:0] setup_mant;
  logic [17:0] setup_triple;
  logic setup_zero;
  logic [3:0] setup_trailing;
  logic [26:0] setup_aligned;
  logic setup_sticky;
  logic [4:0] setup_shift;
  logic setup_subtract;
  logic [9:0] setup_exp_base;

  logic [2:0] axis_clk;
  logic [2:0][15:0] step_mant;
  logic [2:0][17:0] step_triple;
  logic [2:0] step_zero;
  logic [2:0][3:0] step_trailing;
  logic [2:0][26:0] start_aligned;
  logic [2:0] start_sticky;
  logic [2:0][4:0] product_shift;
  logic [2:0] subtract;
  logic [2:0] step_sign;
  logic [2:0][9:0] exp_base;
  logic [2:0][23:0] start_value;
  logic [2:0] inverse_negative;
  logic [2:0] parallel;

  logic [2:0][4:0] shift_1;
  logic [2:0][26:0] aligned_1;
  logic [2:0] sticky_1;
  logic [2:0] subtract_1;
  logic [2:0] start_sign_1;
  logic [2:0] step_sign_1;
  logic [2:0][26:0] aligned_2;
  logic [2:0] sticky_2;
  logic [2:0] subtract_2;
  logic [2:0] start_sign_2;
  logic [2:0] step_sign_2;
  logic [2:0][4:1][9:0] exp_base_late;
  logic [2:0][4:1][23:0] start_value_late;
  logic [2:0][5:1] parallel_late;

  // Plane offsets, two banks of four children
  logic [1:0][1:0] plane_clk;
  logic [1:0][3:0][47:0] planes;
  logic [2:0][1:0] read_child;
  logic [2:0] read_negative;
  logic [2:0] read_bank;
  logic [2:0][7:0] offset_low;
  logic [2:0][7:0] offset_high;
  logic [2:0][7:0] offset_near;
  logic [2:0][7:0] offset_far;
  logic [2:0][23:0] near;
  logic [2:0][23:0] far;

  // Entry and exit
  logic [22:0] node_tmax_q;
  logic [3:0] node_internal_q;
  logic [3:0] node_leaf_q;
  logic node_restarted_q;
  logic [22:0] node_threshold_q;
  logic [4:0] node_ray_q;
  logic [25:0] node_address_q;
  logic [25:0] node_base_q;
  logic [4:0] sort_ray_q;
  logic [25:0] sort_address_q;
  logic [25:0] sort_base_q;

  logic [22:0] near_x_q;
  logic [22:0] far_x_q;
  logic fail_x_q;
  logic [22:0] near_xy_q;
  logic [22:0] far_xy_q;
  logic fail_xy_q;
  logic [22:0] entry_q;
  logic [22:0] exit_q;
  logic fail_q;
  logic [1:0] child_index;
  logic child_type_ok;

  logic sorted_valid;
  logic hit_valid_q;
  logic [1:0] hit_index_q;
  logic hit_q;
  logic hit_internal_q;
  logic [22:0] hit_entry_q;

  function automatic logic [22:0] near_term(input logic [23:0] value, input logic is_parallel);
    near_term = (is_parallel || value[23]) ? 23'd0 : value[22:0];
  endfunction

  function automatic logic [22:0] far_term(input logic [22:0] magnitude, input logic is_parallel);
    far_term = is_parallel ? 23'h7fffff : magnitude;
  endfunction

  // A parallel axis must hold 0 inside its slab; any other axis fails the
  // child as soon as its far plane is negative
  function automatic logic axis_fail(input logic near_negative, input logic [7:0] near_exp,
                                     input logic far_negative, input logic is_parallel);
    axis_fail = far_negative || (is_parallel && !near_negative && near_exp != 8'd0);
  endfunction

  function automatic logic [22:0] smaller(input logic [22:0] a, input logic [22:0] b);
    smaller = a <= b ? a : b;
  endfunction

  function automatic logic [22:0] larger(input logic [22:0] a, input logic [22:0] b);
    larger = a >= b ? a : b;
  endfunction

  // Advance the timeline
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= '0;
      alive <= '0;
      next_tag <= 2'd0;
    end else begin
      started <= {started[TIMELINE-1:1], beat_valid && beat_index == 2'd0};
      alive <= {alive[TIMELINE-1:1], beat_valid && beat_index == 2'd0 && node_ok};
      if (beat_valid && beat_index == 2'd0) begin
        next_tag <= next_tag + 2'd1;
      end
    end
    tag <= {tag[TIMELINE-1:1], next_tag};
  end

  // Record the node in the ring
  for (genvar e = 0; e < 4; e++) begin : g_ring
    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && beat_index == 2'd0 && next_tag == 2'(e)),
      .scan_en(scan_en),
      .gated_clk(ring_clk[e])
    );

    logic [4:0] ray_stored;
    logic [25:0] address_stored;
    logic [25:0] base_stored;
    logic [3:0] internal_stored;
    logic [3:0] leaf_stored;
    logic [22:0] tmax_stored;
    logic restarted_stored;
    logic [22:0] threshold_stored;

    always_ff @(posedge ring_clk[e]) begin
      ray_stored <= node_ray;
      address_stored <= node_address;
      base_stored <= beat_data[25:0];
      internal_stored <= beat_data[29:26];
      leaf_stored <= beat_data[33:30];
      tmax_stored <= node_tmax;
      restarted_stored <= node_restarted;
      threshold_stored <= node_threshold;
    end

    assign ring_ray[e] = ray_stored;
    assign ring_address[e] = address_stored;
    assign ring_base[e] = base_stored;
    assign ring_internal[e] = internal_stored;
    assign ring_leaf[e] = leaf_stored;
    assign ring_tmax[e] = tmax_stored;
    assign ring_restarted[e] = restarted_stored;
    assign ring_threshold[e] = threshold_stored;
  end

  // Hold the terms of the next burst
  rtu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(rs_valid),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= rs_data;
  end

  // Keep the y and z inputs for the next two cycles; the next burst's
  // terms may replace the hold from the cycle after beat 1
  rtu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(started[1]),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int a = 0; a < 2; a++) begin
      stage_node[a] <= beat_data[24 * (a + 1) +: 24];
      stage_exp[a] <= beat_data[72 + 8 * (a + 1) +: 8];
      stage_origin[a] <= hold[24 * (a + 1) +: 24];
      stage_inverse[a] <= hold[72 + 24 * (a + 1) +: 24];
      stage_parallel[a] <= hold[144 + a + 1];
    end
  end

  // Feed x in the cycle of beat 1, then y, then z
  always_comb begin
    if (started[1]) begin
      setup_node = beat_data[23:0];
      setup_exp = beat_data[79:72];
      setup_origin = hold[23:0];
      setup_inverse = hold[95:72];
      setup_parallel = hold[144];
    end else begin
      setup_node = stage_node[started[2] ? 0 : 1];
      setup_exp = stage_exp[started[2] ? 0 : 1];
      setup_origin = stage_origin[started[2] ? 0 : 1];
      setup_inverse = stage_inverse[started[2] ? 0 : 1];
      setup_parallel = stage_parallel[started[2] ? 0 : 1];
    end
  end

  // Difference g = n - o, three cycles
  rtu_fp24_sub u_sub (
    .clk(clk),
    .a(setup_node),
    .b(setup_origin),
    .difference(difference)
  );

  assign inverse_mant = {carry_inverse[1][22:15] != 8'd0, carry_inverse[1][14:0]};

  always_ff @(posedge clk) begin
    carry_inverse <= {carry_inverse[2:0], setup_inverse};
    carry_exp <= {carry_exp[2:0], setup_exp};
    carry_negative <= {carry_negative[3:0], setup_inverse[23]};
    carry_parallel <= {carry_parallel[3:0], setup_parallel};
    inverse_triple_q <= {2'b00, inverse_mant} + {1'b0, inverse_mant, 1'b0};
  end

  // Start d = g * k, two cycles
  rtu_fp24_mul u_mul (
    .clk(clk),
    .a(difference),
    .b(carry_inverse[2]),
    .b_triple(inverse_triple_q),
    .product(start)
  );

  // Step s = k * 2^e, exact within the range
  assign step_biased = 10'(carry_inverse[3][22:15]) + 10'(signed'(carry_exp[3]));

  always_ff @(posedge clk) begin
    if (carry_inverse[3][22:15] == 8'd0 || step_biased <= 10'sd0) begin
      step_q <= 24'd0;
    end else if (step_biased >= 10'sd255) begin
      step_q <= {carry_inverse[3][23], 8'd254, 15'h7fff};
    end else begin
      step_q <= {carry_inverse[3][23], step_biased[7:0], carry_inverse[3][14:0]};
    end
  end

  rtu_plane_setup u_setup (
    .start(start),
    .step(step_q),
    .step_mant(setup_mant),
    .step_triple(setup_triple),
    .step_zero(setup_zero),
    .step_trailing(setup_trailing),
    .start_aligned(setup_aligned),
    .start_sticky(setup_sticky),
    .product_shift(setup_shift),
    .subtract(setup_subtract),
    .exp_base(setup_exp_base)
  );

  // Load each axis's constants, x six cycles after beat 1
  for (genvar a = 0; a < 3; a++) begin : g_axis
    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(started[6 + a]),
      .scan_en(scan_en),
      .gated_clk(axis_clk[a])
    );

    logic [15:0] mant_stored;
    logic [17:0] triple_stored;
    logic zero_stored;
    logic [3:0] trailing_stored;
    logic [26:0] aligned_stored;
    logic sticky_stored;
    logic [4:0] shift_stored;
    logic subtract_stored;
    logic step_sign_stored;
    logic [9:0] exp_base_stored;
    logic [23:0] start_stored;
    logic negative_stored;
    logic parallel_stored;

    always_ff @(posedge axis_clk[a]) begin
      mant_stored <= setup_mant;
      triple_stored <= setup_triple;
      zero_stored <= setup_zero;
      trailing_stored <= setup_trailing;
      aligned_stored <= setup_aligned;
      sticky_stored <= setup_sticky;
      shift_stored <= setup_shift;
      subtract_stored <= setup_subtract;
      step_sign_stored <= step_q[23];
      exp_base_stored <= setup_exp_base;
      start_stored <= start;
      negative_stored <= carry_negative[4];
      parallel_stored <= carry_parallel[4];
    end

    assign step_mant[a] = mant_stored;
    assign step_triple[a] = triple_stored;
    assign step_zero[a] = zero_stored;
    assign step_trailing[a] = trailing_stored;
    assign start_aligned[a] = aligned_stored;
    assign start_sticky[a] = sticky_stored;
    assign product_shift[a] = shift_stored;
    assign subtract[a] = subtract_stored;
    assign step_sign[a] = step_sign_stored;
    assign exp_base[a] = exp_base_stored;
    assign start_value[a] = start_stored;
    assign inverse_negative[a] = negative_stored;
    assign parallel[a] = parallel_stored;

    // Carry them down the plane pipeline
    always_ff @(posedge clk) begin
      shift_1[a] <= product_shift[a];
      aligned_1[a] <= start_aligned[a];
      sticky_1[a] <= start_sticky[a];
      subtract_1[a] <= subtract[a];
      start_sign_1[a] <= start_value[a][23];
      step_sign_1[a] <= step_sign[a];
      aligned_2[a] <= aligned_1[a];
      sticky_2[a] <= sticky_1[a];
      subtract_2[a] <= subtract_1[a];
      start_sign_2[a] <= start_sign_1[a];
      step_sign_2[a] <= step_sign_1[a];
      exp_base_late[a] <= {exp_base_late[a][3:1], exp_base[a]};
      start_value_late[a] <= {start_value_late[a][3:1], start_value[a]};
      parallel_late[a] <= {parallel_late[a][4:1], parallel[a]};
    end

    // Read child c of axis a in the cycle before its multiply
    always_comb begin
      read_child[a] = 2'd0;
      read_bank[a] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (started[6 + a + c]) begin
          read_child[a] = 2'(c);
          read_bank[a] = tag[6 + a + c][0];
        end
      end
    end

    // Near uses lo when k is +0 or positive, far the other offset; child 0
    // is read before its axis constants are loaded
    assign read_negative[a] = started[6 + a] ? carry_negative[4] : inverse_negative[a];
    assign offset_low[a] = planes[read_bank[a]][read_child[a]][8 * a +: 8];
    assign offset_high[a] = planes[read_bank[a]][read_child[a]][8 * (a + 3) +: 8];

    always_ff @(posedge clk) begin
      offset_near[a] <= read_negative[a] ? offset_high[a] : offset_low[a];
      offset_far[a] <= read_negative[a] ? offset_low[a] : offset_high[a];
    end

    rtu_plane #(.ROUND_UP(1'b0)) u_near (
      .clk(clk),
      .offset(offset_near[a]),
      .step_mant(step_mant[a]),
      .step_triple(step_triple[a]),
      .step_zero(step_zero[a]),
      .step_trailing(step_trailing[a]),
      .early_shift(product_shift[a]),
      .product_shift(shift_1[a]),
      .start_aligned(aligned_2[a]),
      .start_sticky(sticky_2[a]),
      .subtract(subtract_2[a]),
      .start_sign(start_sign_2[a]),
      .step_sign(step_sign_2[a]),
      .exp_base(exp_base_late[a][4]),
      .start_value(start_value_late[a][4]),
      .distance(near[a])
    );

    rtu_plane #(.ROUND_UP(1'b1)) u_far (
      .clk(clk),
      .offset(offset_far[a]),
      .step_mant(step_mant[a]),
      .step_triple(step_triple[a]),
      .step_zero(step_zero[a]),
      .step_trailing(step_trailing[a]),
      .early_shift(product_shift[a]),
      .product_shift(shift_1[a]),
      .start_aligned(aligned_2[a]),
      .start_sticky(sticky_2[a]),
      .subtract(subtract_2[a]),
      .start_sign(start_sign_2[a]),
      .step_sign(step_sign_2[a]),
      .exp_base(exp_base_late[a][4]),
      .start_value(start_value_late[a][4]),
      .distance(far[a])
    );
  end

  // Store beats 2 and 3 in the node's bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      rtu_clock_gate u_gate (
        .clk(clk),
        .enable(beat_valid && beat_index == 2'(2 + h) && next_tag[0] != 1'(b)),
        .scan_en(scan_en),
        .gated_clk(plane_clk[b][h])
      );

      logic [95:0] stored;

      always_ff @(posedge plane_clk[b][h]) begin
        stored <= beat_data;
      end

      assign planes[b][2 * h] = stored[47:0];
      assign planes[b][2 * h + 1] = stored[95:48];
    end
  end

  // Take the node's facts from the ring for the compare stages, and hand
  // them on to the sort
  always_ff @(posedge clk) begin
    if (started[11]) begin
      node_tmax_q <= ring_tmax[tag[11]];
    end
    if (started[14]) begin
      node_internal_q <= ring_internal[tag[14]];
      node_leaf_q <= ring_leaf[tag[14]];
      node_restarted_q <= ring_restarted[tag[14]];
      node_threshold_q <= ring_threshold[tag[14]];
      node_ray_q <= ring_ray[tag[14]];
      node_address_q <= ring_address[tag[14]];
      node_base_q <= ring_base[tag[14]];
    end
    if (started[18]) begin
      sort_ray_q <= node_ray_q;
      sort_address_q <= node_address_q;
      sort_base_q <= node_base_q;
    end
  end

  // Entry and exit: x, then y, then z as each axis arrives
  always_ff @(posedge clk) begin
    near_x_q <= near_term(near[0], parallel_late[0][5]);
    far_x_q <= smaller(far_term(far[0][22:0], parallel_late[0][5]), node_tmax_q);
    fail_x_q <= axis_fail(near[0][23], near[0][22:15], far[0][23], parallel_late[0][5]);
    near_xy_q <= larger(near_x_q, near_term(near[1], parallel_late[1][5]));
    far_xy_q <= smaller(far_x_q, far_term(far[1][22:0], parallel_late[1][5]));
    fail_xy_q <= fail_x_q || axis_fail(near[1][23], near[1][22:15], far[1][23], parallel_late[1][5]);
    entry_q <= larger(near_xy_q, near_term(near[2], parallel_late[2][5]));
    exit_q <= smaller(far_xy_q, far_term(far[2][22:0], parallel_late[2][5]));
    fail_q <= fail_xy_q || axis_fail(near[2][23], near[2][22:15], far[2][23], parallel_late[2][5]);
  end

  // Hit test, with the restart threshold
  always_comb begin
    child_index = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (started[15 + c]) begin
        child_index = 2'(c);
      end
    end
  end

  assign child_type_ok = node_internal_q[child_index] || node_leaf_q[child_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid_q <= 1'b0;
    end else begin
      hit_valid_q <= started[15] || started[16] || started[17] || started[18];
    end
    hit_index_q <= child_index;
    hit_q <= child_type_ok && !fail_q && entry_q <= exit_q && (!node_restarted_q || entry_q > node_threshold_q);
    hit_internal_q <= node_internal_q[child_index];
    hit_entry_q <= entry_q;
  end

  rtu_sort4 u_sort (
    .clk(clk),
    .rst(rst),
    .child_valid(hit_valid_q),
    .child_index(hit_index_q),
    .child_hit(hit_q),
    .child_internal(hit_internal_q),
    .child_entry(hit_entry_q),
    .sorted_valid(sorted_valid),
    .sorted_hit(result_hit),
    .sorted_index(result_index),
    .sorted_internal(result_internal),
    .sorted_entry(result_entry)
  );

  assign result_valid = sorted_valid && alive[21];
  assign result_ray = sort_ray_q;
  assign result_address = sort_address_q;
  assign result_base = sort_base_q;

  assign decision_in_3 = alive[20];
  assign decision_in_5 = alive[18];

endmodule
