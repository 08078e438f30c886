// Node fetch, fill buffer and fill feeder

module rtu_fill
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] phase,

  // Node fetch port
  output logic node_req_valid,
  input  logic node_req_ready,
  output logic [31:0] node_req_addr,
  output logic [7:0] node_req_tag,
  input  logic node_rsp_valid,
  input  logic [BEAT_BITS-1:0] node_rsp_data,
  input  logic [7:0] node_rsp_tag,
  output logic node_rsp_credit,

  // Fetch grants and the answers that fill them in
  input  logic plan_fetch,
  input  logic [2:0] plan_fetch_tile,
  input  logic [TILES-1:0] plan_fetch_select,
  input  logic plan_fetch_entry,
  input  logic [TILES-1:0] answer_valid,
  input  logic [TILES-1:0][RAY_BITS-1:0] answer_ray,
  input  logic [TILES-1:0][NODE_ADDR_BITS-1:0] answer_addr,
  output logic [1:0] entry_free,

  // Root load
  input  logic load_start,
  input  logic [NODE_ADDR_BITS-1:0] root_address,
  output logic load_done,

  // Fill chosen for the next frame, from phase 2 to phase 3
  output logic pick_valid,
  output logic pick_root,
  output logic [2:0] pick_tile,
  output logic [2:0] pick_bank,
  output logic [5:0] pick_line,

  // Fill of this frame, from phase 0 to phase 3
  output logic plan_valid,
  output logic plan_root,
  output logic [2:0] plan_tile,
  output logic [RAY_BITS-1:0] plan_ray,
  output logic [2:0] plan_bank,
  output logic [5:0] plan_line,

  // Beats for the bank and the lanes
  output logic [BEAT_BITS-1:0] write_data,
  output logic [BEAT_BITS-1:0] lane_data,

  output logic fetch_accepted
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] RESERVED = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] WAITING = 3'd3;
  localparam logic [2:0] COMPLETE = 3'd4;
  localparam logic [2:0] FILLING = 3'd5;

  logic [1:0][2:0] state;
  logic [1:0][2:0] entry_tile;
  logic [1:0][RAY_BITS-1:0] entry_ray;
  logic [1:0][NODE_ADDR_BITS-1:0] entry_addr;
  logic [1:0] entry_root;
  logic [1:0][1:0] entry_beat;

  logic response_valid;
  logic [7:0] response_tag;
  logic [BEAT_BITS-1:0] response_data;
  logic [1:0] response_hit;
  logic [1:0][3:0] beat_enable;
  logic [1:0][3:0] beat_clk;
  logic [1:0][3:0][BEAT_BITS-1:0] beat_data;

  logic issue;
  logic issue_entry;
  logic pick_entry;
  logic plan_entry;
  logic run_valid;
  logic run_root;
  logic run_entry;
  logic [1:0][3:0] read_select;
  logic [BEAT_BITS-1:0] read_data;
  logic [BEAT_BITS-1:0] lane_stage;
  logic [NODE_ADDR_BITS+RAY_BITS-1:0] fetch_answer;
  logic [3:0] credit_count;

  assign fetch_accepted = node_req_valid && node_req_ready;

  // Report free entries
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_free[e] = state[e] == FREE;
    end
  end

  // Issue one waiting fetch at a time
  assign issue = (!node_req_valid || node_req_ready) && ((state[0] == REQUEST) || (state[1] == REQUEST));
  assign issue_entry = state[0] != REQUEST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_req_valid <= 1'b0;
    end else begin
      node_req_valid <= issue || (node_req_valid && !node_req_ready);
    end
    if (issue) begin
      node_req_addr <= {entry_addr[issue_entry], 6'd0};
      node_req_tag <= {entry_tile[issue_entry], entry_ray[issue_entry]};
    end
  end

  // Register each beat behind the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= node_rsp_valid;
    end
    response_tag <= node_rsp_tag;
    response_data <= node_rsp_data;
  end

  // Match beats to entries and drop a beat of no outstanding fetch
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      response_hit[e] = response_valid && (state[e] == WAITING) && (response_tag == {entry_tile[e], entry_ray[e]});
      for (int k = 0; k < 4; k++) begin
        beat_enable[e][k] = response_hit[e] && (entry_beat[e] == 2'(k));
      end
    end
  end

  // Store the beats behind gated clocks
  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar k = 0; k < 4; k++) begin : g_beat
      rtu_clock_gate u_gate (
        .clk(clk),
        .enable(beat_enable[e][k]),
        .scan_en(scan_en),
        .gated_clk(beat_clk[e][k])
      );

      logic [BEAT_BITS-1:0] stored;

      always_ff @(posedge beat_clk[e][k]) begin
        stored <= response_data;
      end

      assign beat_data[e][k] = stored;
    end
  end

  // Step the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        state[e] <= FREE;
        entry_beat[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        case (state[e])
          FREE: begin
            if (phase == 2'd0 && plan_fetch && plan_fetch_entry == 1'(e)) begin
              state[e] <= RESERVED;
            end else if (load_start && e == 0) begin
              state[e] <= REQUEST;
            end
          end
          RESERVED: begin
            if (phase == 2'd3) begin
              state[e] <= |(answer_valid & plan_fetch_select) ? REQUEST : FREE;
            end
          end
          REQUEST: begin
            if (issue && issue_entry == 1'(e)) begin
              state[e] <= WAITING;
            end
          end
          WAITING: begin
            if (response_hit[e]) begin
              entry_beat[e] <= entry_beat[e] + 2'd1;
              if (entry_beat[e] == 2'd3) begin
                state[e] <= COMPLETE;
              end
            end
          end
          COMPLETE: begin
            if (phase == 2'd3 && pick_valid && pick_entry == 1'(e)) begin
              state[e] <= FILLING;
            end
          end
          FILLING: begin
            if (phase == 2'd2 && run_valid && run_entry == 1'(e)) begin
              state[e] <= FREE;
            end
          end
          default: begin
            state[e] <= FREE;
          end
        endcase
      end
    end
  end

  // Take the answer of the tile granted the fetch
  always_comb begin
    fetch_answer = '0;
    for (int t = 0; t < TILES; t++) begin
      fetch_answer = fetch_answer | ({(NODE_ADDR_BITS + RAY_BITS){plan_fetch_select[t]}} & {answer_addr[t], answer_ray[t]});
    end
  end

  // Record who the fetch is for
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (state[e] == FREE && phase == 2'd0 && plan_fetch && plan_fetch_entry == 1'(e)) begin
        entry_tile[e] <= plan_fetch_tile;
        entry_root[e] <= 1'b0;
      end else if (state[e] == FREE && load_start && e == 0) begin
        entry_tile[e] <= '0;
        entry_ray[e] <= '0;
        entry_addr[e] <= root_address;
        entry_root[e] <= 1'b1;
      end
      if (state[e] == RESERVED && phase == 2'd3) begin
        entry_ray[e] <= fetch_answer[RAY_BITS-1:0];
        entry_addr[e] <= fetch_answer[NODE_ADDR_BITS+RAY_BITS-1:RAY_BITS];
      end
    end
  end

  // Choose the next fill at the end of phase 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (phase == 2'd1) begin
      pick_valid <= (state[0] == COMPLETE) || (state[1] == COMPLETE);
    end else if (phase == 2'd3) begin
      pick_valid <= 1'b0;
    end
    if (phase == 2'd1) begin
      pick_entry <= state[0] != COMPLETE;
      pick_root <= entry_root[state[0] != COMPLETE];
      pick_tile <= entry_tile[state[0] != COMPLETE];
      pick_bank <= entry_addr[state[0] != COMPLETE][2:0];
      pick_line <= entry_addr[state[0] != COMPLETE][8:3];
    end
  end

  // Commit it for the next frame, then run it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      run_valid <= 1'b0;
    end else if (phase == 2'd3) begin
      plan_valid <= pick_valid;
      run_valid <= plan_valid;
    end
    if (phase == 2'd3) begin
      plan_entry <= pick_entry;
      plan_root <= pick_root;
      plan_tile <= pick_tile;
      plan_ray <= entry_ray[pick_entry];
      plan_bank <= pick_bank;
      plan_line <= pick_line;
      run_entry <= plan_entry;
      run_root <= plan_root;
    end
  end

  // Select beat 0 of the plan for phase 3 and beats 1 to 3 of the run after it, one cycle ahead
  always_ff @(posedge clk) begin
    read_select <= '0;
    case (phase)
      2'd2: read_select[plan_entry][0] <= 1'b1;
      2'd3: read_select[plan_entry][1] <= 1'b1;
      2'd0: read_select[run_entry][2] <= 1'b1;
      default: read_select[run_entry][3] <= 1'b1;
    endcase
  end

  always_comb begin
    read_data = '0;
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 4; k++) begin
        read_data = read_data | ({BEAT_BITS{read_select[e][k]}} & beat_data[e][k]);
      end
    end
  end

  // Beat k is written in phase k and on the lanes two cycles later, in
  // step with the beats of the banks' read registers
  always_ff @(posedge clk) begin
    write_data <= read_data;
    lane_stage <= write_data;
    lane_data <= lane_stage;
  end

  // Return 8 credits after reset and 4 for each fill once its line is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 4'd8;
      node_rsp_credit <= 1'b0;
      load_done <= 1'b0;
    end else begin
      logic [3:0] count;
      count = credit_count;
      node_rsp_credit <= count != 4'd0;
      if (count != 4'd0) begin
        count = count - 4'd1;
      end
      if (phase == 2'd3 && run_valid) begin
        count = count + 4'd4;
      end
      credit_count <= count;
      load_done <= phase == 2'd3 && run_valid && run_root;
    end
  end

endmodule
