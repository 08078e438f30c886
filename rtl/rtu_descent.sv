// Descent controller

module rtu_descent
  import rtu_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Sorted hit children of a node
  input  logic result_valid,
  input  logic [4:0] result_ray,
  input  logic [25:0] result_address,
  input  logic [25:0] result_base,
  input  logic [3:0] result_hit,
  input  logic [3:0][1:0] result_index,
  input  logic [3:0] result_internal,
  input  logic [3:0][22:0] result_entry,

  // Node decisions three and five cycles ahead
  input  logic decision_in_3,
  input  logic decision_in_5,

  input  logic [25:0] root_address,

  // Deferred pops, picked by the scheduler a cycle ahead
  output logic pop_allowed,
  input  logic pop_any,
  input  logic pop_valid,
  input  logic [RAYS_PER_TILE-1:0] pop_pick,
  input  logic [4:0] pop_ray,

  // Tracker read
  output logic [RAYS_PER_TILE-1:0] read_select,
  input  logic [30:0] core,
  input  logic [25:0] bottom,
  input  logic [25:0] ancestor,

  // Tracker write, a cycle after the decision
  output logic [RAYS_PER_TILE-1:0] write_select,
  output logic write_wait,
  output logic write_root,
  output logic write_defer,
  output logic write_done,
  output logic [30:0] write_core,
  output logic write_bottom,
  output logic write_ancestor,
  output logic write_restart,
  output logic write_descend,
  output logic [25:0] write_owner,
  output logic [22:0] write_threshold,
  output logic [25:0] write_next,

  // Stack bank, driven to the ports
  output logic stk_en,
  output logic stk_we,
  output logic [7:0] stk_addr,
  output logic [63:0] stk_wdata,
  input  logic [63:0] stk_rdata,

  // Records to the out queue
  output logic record_valid,
  output logic [43:0] record,

  // Out-queue room
  input  logic grant_valid,
  input  logic miss_valid,
  input  logic dequeue,
  output logic room
);

  localparam int RAYS = RAYS_PER_TILE;

  // Decision sources
  localparam logic [1:0] FROM_NODE = 2'd0;
  localparam logic [1:0] FROM_STACK = 2'd1;
  localparam logic [1:0] FROM_DEFER = 2'd2;

  // Node result, formatted
  logic first_found;
  logic [1:0] first;
  logic [2:0] hits;
  logic [2:0] leaves;
  logic [7:0] leaf_indices;
  logic [1:0] rest;
  logic [8:0] rest_children;
  logic [1:0] first_index;
  logic [2:0] low_sum;
  logic [23:0] base_next_page;

  logic node_valid_q;
  logic node_clk;
  logic [RAYS-1:0] node_select_q;
  logic [4:0] node_ray_q;
  logic [25:0] node_address_q;
  logic [25:0] node_base_q;
  logic node_descend_q;
  logic [22:0] node_entry_q;
  logic [25:0] node_next_q;
  logic node_next_root_q;
  logic [2:0] node_leaves_q;
  logic [7:0] node_indices_q;
  logic [1:0] node_rest_q;
  logic [8:0] node_children_q;
  logic [22:0] node_stored_q;

  // Pops in flight to the stack bank
  logic [1:0] popping;
  logic [1:0][4:0] popping_ray;
  logic [RAYS-1:0] popping_select;

  // Decision read stage
  logic [1:0] source;
  logic [4:0] ray;
  logic dx_valid;
  logic [1:0] dx_source;
  logic [4:0] dx_ray;
  logic [RAYS-1:0] dx_select;
  logic [30:0] dx_core;
  logic [25:0] dx_bottom;
  logic [25:0] dx_ancestor;
  logic dx_node_raises;
  logic dx_ancestor_root;

  // Out-queue slots neither reserved nor filled
  logic [4:0] free;
  logic wb_valid;
  logic wb_release;
  logic wb_pop;

  // Tracker fields
  logic [2:0] pointer;
  logic [3:0] count;
  logic lost;
  logic [22:0] running;

  // Popped entry
  logic [63:0] entry;
  logic [25:0] entry_base;
  logic [2:0][2:0] entry_child;
  logic [1:0] entry_count;
  logic [22:0] entry_stored;
  logic entry_first_found;
  logic [1:0] entry_first;
  logic [1:0] entry_index;
  logic [2:0] entry_low_sum;
  logic [23:0] entry_next_page;
  logic [25:0] entry_distance;
  logic [25:0] entry_next;
  logic entry_next_root;

  // Decision
  logic room_pop;
  logic descend;
  logic step_pop;
  logic [2:0] pointer_pop;
  logic [3:0] count_pop;
  logic [22:0] running_new;
  logic [2:0] pointer_new;
  logic [3:0] count_new;
  logic lost_new;
  logic push;
  logic restart;
  logic [25:0] next_new;
  logic next_root;
  logic emit_leaf;
  logic emit_done;
  logic defer;
  logic done;
  logic [25:0] leaf_base;
  logic [2:0] leaf_count;
  logic [7:0] leaf_list;
  logic stack_read;
  logic stack_write;
  logic [2:0] stack_slot;
  logic [63:0] stack_word;

  function automatic logic [RAYS-1:0] decode(input logic [4:0] index);
    for (int r = 0; r < RAYS; r++) begin
      decode[r] = index == 5'(r);
    end
  endfunction

  // Find the first internal child, the leaves ahead of it and the rest
  always_comb begin
    first_found = 1'b0;
    first = 2'd0;
    hits = 3'd0;
    for (int p = 3; p >= 0; p--) begin
      if (result_hit[p] && result_internal[p]) begin
        first_found = 1'b1;
        first = 2'(p);
      end
    end
    for (int p = 0; p < 4; p++) begin
      hits = hits + 3'(result_hit[p]);
    end
    leaves = first_found ? 3'(first) : hits;
    leaf_indices = '0;
    for (int p = 0; p < 4; p++) begin
      if (3'(p) < leaves) begin
        leaf_indices[2 * p +: 2] = result_index[p];
      end
    end
    rest = first_found ? 2'(hits - 3'(first) - 3'd1) : 2'd0;
    rest_children = '0;
    for (int p = 0; p < 3; p++) begin
      if (2'(p) < rest) begin
        rest_children[3 * p +: 3] = {result_internal[first + 2'(p) + 2'd1], result_index[first + 2'(p) + 2'd1]};
      end
    end
  end

  // The child's address is base + index; the base is stable for a few
  // cycles before the sort, so the upper part is incremented ahead of the
  // index and only a carry selects it
  assign first_index = result_index[first];
  assign low_sum = {1'b0, result_base[1:0]} + {1'b0, first_index};
  assign base_next_page = result_base[25:2] + 24'd1;

  rtu_clock_gate u_node_gate (
    .clk(clk),
    .enable(result_valid),
    .scan_en(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_select_q <= decode(result_ray);
    node_ray_q <= result_ray;
    node_address_q <= result_address;
    node_base_q <= result_base;
    node_descend_q <= first_found;
    node_entry_q <= result_entry[first];
    node_next_q <= {low_sum[2] ? base_next_page : result_base[25:2], low_sum[1:0]};
    node_next_root_q <= low_sum[1:0] == root_address[1:0]
                        && (low_sum[2] ? base_next_page == root_address[25:2] : result_base[25:2] == root_address[25:2]);
    node_leaves_q <= leaves;
    node_indices_q <= leaf_indices;
    node_rest_q <= rest;
    node_children_q <= rest_children;
    node_stored_q <= result_entry[first + 2'd1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid_q <= 1'b0;
    end else begin
      node_valid_q <= result_valid;
    end
  end

  // Choose the next decision: a node, else a returning pop, else a
  // deferred pop; the scheduler's pick is made a cycle ahead, only into a
  // slot that neither of the others can take
  assign pop_allowed = !result_valid && !popping[0] && !decision_in_5
                       && free >= 5'd2 + 5'(wb_pop) + 5'(dx_valid);

  always_comb begin
    if (node_valid_q) begin
      source = FROM_NODE;
      ray = node_ray_q;
      read_select = node_select_q;
    end else if (popping[1]) begin
      source = FROM_STACK;
      ray = popping_ray[1];
      read_select = popping_select;
    end else begin
      source = FROM_DEFER;
      ray = pop_ray;
      read_select = pop_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dx_valid <= 1'b0;
    end else begin
      dx_valid <= node_valid_q || popping[1] || pop_valid;
    end
    dx_source <= source;
    dx_ray <= ray;
    dx_select <= read_select;
    dx_core <= core;
    dx_bottom <= bottom;
    dx_ancestor <= ancestor;
    dx_node_raises <= node_entry_q > core[30:8];
    dx_ancestor_root <= ancestor == root_address;
  end

  assign pointer = dx_core[2:0];
  assign count = dx_core[6:3];
  assign lost = dx_core[7];
  assign running = dx_core[30:8];

  // Unpack the popped entry
  assign entry = stk_rdata;
  assign entry_base = entry[25:0];
  assign entry_count = entry[36:35];
  assign entry_stored = entry[59:37];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      entry_child[p] = entry[26 + 3 * p +: 3];
    end
    entry_first_found = 1'b0;
    entry_first = 2'd0;
    for (int p = 2; p >= 0; p--) begin
      if (2'(p) < entry_count && entry_child[p][2]) begin
        entry_first_found = 1'b1;
        entry_first = 2'(p);
      end
    end
  end

  // The child's address is base + index, so it is the root when root -
  // base equals the index; both run beside the search for the child
  assign entry_index = entry_child[entry_first][1:0];
  assign entry_low_sum = {1'b0, entry_base[1:0]} + {1'b0, entry_index};
  assign entry_next_page = entry_base[25:2] + 24'd1;
  assign entry_next = {entry_low_sum[2] ? entry_next_page : entry_base[25:2], entry_low_sum[1:0]};
  assign entry_distance = root_address - entry_base;
  assign entry_next_root = entry_distance == 26'(entry_index);

  // Decide
  assign room_pop = !decision_in_3 && free >= 5'd2 + 5'(wb_pop);

  always_comb begin
    descend = 1'b0;
    step_pop = 1'b0;
    pointer_pop = pointer;
    count_pop = count;
    running_new = running;
    pointer_new = pointer;
    count_new = count;
    lost_new = lost;
    push = 1'b0;
    restart = 1'b0;
    next_new = node_next_q;
    next_root = node_next_root_q;
    emit_leaf = 1'b0;
    emit_done = 1'b0;
    defer = 1'b0;
    done = 1'b0;
    leaf_base = node_base_q;
    leaf_count = node_leaves_q;
    leaf_list = node_indices_q;
    stack_read = 1'b0;
    stack_write = 1'b0;
    stack_slot = pointer;
    stack_word = '0;

    case (dx_source)
      FROM_NODE: begin
        emit_leaf = node_leaves_q != 3'd0;
        if (node_descend_q) begin
          descend = 1'b1;
          running_new = dx_node_raises ? node_entry_q : running;
          if (node_rest_q != 2'd0) begin
            push = 1'b1;
            stack_write = 1'b1;
            stack_word = {4'd0, node_stored_q, node_rest_q, node_children_q, node_base_q};
            pointer_new = pointer + 3'd1;
            if (count == 4'd8) begin
              lost_new = 1'b1;
            end else begin
              count_new = count + 4'd1;
            end
          end
        end else begin
          step_pop = 1'b1;
        end
      end

      FROM_STACK: begin
        running_new = entry_stored > running ? entry_stored : running;
        leaf_base = entry_base;
        leaf_count = entry_first_found ? 3'(entry_first) : 3'(entry_count);
        leaf_list = '0;
        for (int p = 0; p < 3; p++) begin
          if (3'(p) < leaf_count) begin
            leaf_list[2 * p +: 2] = entry_child[p][1:0];
          end
        end
        emit_leaf = leaf_count != 3'd0;
        if (entry_first_found) begin
          descend = 1'b1;
          next_new = entry_next;
          next_root = entry_next_root;
          if (2'(entry_first) + 2'd1 < entry_count) begin
            // Write the entry back without the children taken
            stack_write = 1'b1;
            stack_slot = pointer - 3'd1;
            stack_word[25:0] = entry_base;
            if (entry_first == 2'd0) begin
              stack_word[28:26] = entry_child[1];
              stack_word[31:29] = entry_count == 2'd3 ? entry_child[2] : 3'd0;
            end else begin
              stack_word[28:26] = entry_child[2];
            end
            stack_word[36:35] = entry_count - entry_first - 2'd1;
            stack_word[59:37] = entry_stored;
          end else begin
            pointer_new = pointer - 3'd1;
            count_new = count - 4'd1;
          end
        end else begin
          step_pop = 1'b1;
          pointer_pop = pointer - 3'd1;
          count_pop = count - 4'd1;
        end
      end

      default: begin
        step_pop = 1'b1;
      end
    endcase

    // Pop, restart or finish
    if (step_pop) begin
      pointer_new = pointer_pop;
      count_new = count_pop;
      if (count_pop != 4'd0) begin
        if (room_pop) begin
          stack_read = 1'b1;
          stack_slot = pointer_pop - 3'd1;
        end else begin
          defer = 1'b1;
        end
      end else if (lost) begin
        descend = 1'b1;
        restart = 1'b1;
        lost_new = 1'b0;
        next_new = dx_ancestor;
        next_root = dx_ancestor_root;
      end else begin
        emit_done = 1'b1;
        done = 1'b1;
      end
    end
  end

  // Write the tracker a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= '0;
      wb_valid <= 1'b0;
    end else begin
      write_select <= dx_valid ? dx_select : '0;
      wb_valid <= dx_valid;
    end
    write_wait <= descend;
    write_root <= next_root;
    write_defer <= defer;
    write_done <= done;
    write_core <= {running_new, lost_new, count_new, pointer_new};
    write_bottom <= push && count == 4'd0;
    write_ancestor <= push && count == 4'd8 && !lost;
    write_owner <= count == 4'd0 ? node_address_q : dx_bottom;
    write_restart <= restart;
    write_threshold <= running_new;
    write_descend <= descend;
    write_next <= next_new;
    wb_release <= !(emit_leaf || emit_done);
    wb_pop <= dx_valid && stack_read;
  end

  // Stack bank pins
  always_ff @(posedge clk) begin
    if (rst) begin
      stk_en <= 1'b0;
      stk_we <= 1'b0;
    end else begin
      stk_en <= dx_valid && (stack_read || stack_write);
      stk_we <= dx_valid && stack_write;
    end
    stk_addr <= {dx_ray, stack_slot};
    stk_wdata <= stack_word;
  end

  // Track pops until their data returns
  always_ff @(posedge clk) begin
    if (rst) begin
      popping <= '0;
    end else begin
      popping <= {popping[0], dx_valid && stack_read};
    end
    popping_ray <= {popping_ray[0], dx_ray};
    popping_select <= decode(popping_ray[0]);
  end

  // Records
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= dx_valid && (emit_leaf || emit_done);
    end
    record <= {emit_leaf, emit_done, dx_ray, leaf_base, leaf_count, leaf_list};
  end

  // A grant reserves a slot for its node test and a pop one for its
  // return; a decision's pop is counted a cycle late, so the checks above
  // and below hold it back meanwhile
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 5'(QUEUE_ENTRIES);
    end else begin
      free <= free - 5'(grant_valid) - 5'(pop_any) - 5'(wb_pop)
              + 5'(wb_valid && wb_release) + 5'(miss_valid) + 5'(dequeue);
    end
  end

  // A returning pop never meets a node decision, and the count never wraps
  assert property (@(posedge clk) disable iff (rst) !(node_valid_q && popping[1]));
  assert property (@(posedge clk) disable iff (rst) free <= 5'(QUEUE_ENTRIES));

  // Keep a request only while a grant, a deferred pop and a decision's pop
  // in this cycle would still leave a slot
  assign room = free >= 5'd4 + 5'(wb_pop);

endmodule
