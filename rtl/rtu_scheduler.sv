// Ray scheduler

module rtu_scheduler
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Ray states
  input  logic [RAYS_PER_TILE-1:0] wait_read,
  input  logic [RAYS_PER_TILE-1:0] wait_root,
  input  logic [RAYS_PER_TILE-1:0] wait_fetch,
  input  logic [RAYS_PER_TILE-1:0] wait_pop,
  input  logic [RAYS_PER_TILE-1:0][25:0] next_address,
  input  logic [25:0] root_address,

  // Grant, registered at the tile's boundary
  input  logic grant_valid,
  input  logic [1:0] grant_kind,
  input  logic [2:0] grant_bank,

  // Room in the out queue for one more node test after this cycle
  input  logic room,

  // Requests and answers, driven to the ports
  output logic [7:0] req_mask,
  output logic req_root,
  output logic req_fetch,
  output logic req_valid,
  output logic [4:0] req_ray,
  output logic [25:0] req_addr,

  // Ray taken by the grant, a cycle later
  output logic [RAYS_PER_TILE-1:0] take,

  // Deferred pop, picked a cycle ahead of its decision read
  input  logic pop_allowed,
  output logic pop_any,
  output logic pop_valid,
  output logic [RAYS_PER_TILE-1:0] pop_pick,
  output logic [4:0] pop_ray
);

  localparam int RAYS = RAYS_PER_TILE;

  logic [4:0] grant_pointer;
  logic [4:0] pop_pointer;
  logic [RAYS-1:0] waiting_read;
  logic [RAYS-1:0] waiting_root;
  logic [RAYS-1:0] waiting_fetch;
  logic [RAYS-1:0] waiting_pop;
  logic [7:0][RAYS-1:0] in_bank;
  logic [7:0] bank_any;
  logic [7:0] bank_several;
  logic [RAYS-1:0] candidates;
  logic [RAYS-1:0] chosen;
  logic [RAYS-1:0] pop_chosen;
  logic [25:0] chosen_address;
  logic read_grant;
  logic root_grant;
  logic fetch_grant;

  // Pick the first set bit at or after the pointer, wrapping around; the
  // lowest set bit of x is x & -x
  function automatic logic [RAYS-1:0] pick(input logic [RAYS-1:0] bits, input logic [4:0] pointer);
    logic [RAYS-1:0] upper;
    upper = bits & ~((RAYS'(1) << pointer) - RAYS'(1));
    if (upper != '0) begin
      return upper & (~upper + RAYS'(1));
    end
    return bits & (~bits + RAYS'(1));
  endfunction

  function automatic logic [4:0] encode(input logic [RAYS-1:0] one_hot);
    encode = '0;
    for (int r = 0; r < RAYS; r++) begin
      encode = encode | (one_hot[r] ? 5'(r) : 5'd0);
    end
  endfunction

  // Does a set hold more than one ray: merge (any, several) pairs in a tree
  function automatic logic several(input logic [RAYS-1:0] bits);
    logic [2 * RAYS - 1:0] any;
    logic [2 * RAYS - 1:0] more;
    for (int r = 0; r < RAYS; r++) begin
      any[RAYS + r] = bits[r];
      more[RAYS + r] = 1'b0;
    end
    for (int n = RAYS - 1; n >= 1; n--) begin
      any[n] = any[2 * n] || any[2 * n + 1];
      more[n] = more[2 * n] || more[2 * n + 1] || (any[2 * n] && any[2 * n + 1]);
    end
    return more[1];
  endfunction

  // A ray taken in the last cycle still shows its old state
  assign waiting_read = wait_read & ~take;
  assign waiting_root = wait_root & ~take;
  assign waiting_fetch = wait_fetch & ~take;
  assign waiting_pop = wait_pop & ~pop_pick;

  // Sort the waiting rays by bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < RAYS; r++) begin
        in_bank[b][r] = waiting_read[r] && next_address[r][2:0] == 3'(b);
      end
      bank_any[b] = in_bank[b] != '0;
      bank_several[b] = several(in_bank[b]);
    end
  end

  assign read_grant = grant_valid && grant_kind == GRANT_READ;
  assign root_grant = grant_valid && grant_kind == GRANT_ROOT;
  assign fetch_grant = grant_valid && grant_kind == GRANT_FETCH;

  // Answer the grant
  always_comb begin
    case (grant_kind)
      GRANT_READ: candidates = in_bank[grant_bank];
      GRANT_ROOT: candidates = waiting_root;
      default: candidates = waiting_fetch;
    endcase
  end

  assign chosen = grant_valid ? pick(candidates, grant_pointer) : '0;

  always_comb begin
    chosen_address = '0;
    for (int r = 0; r < RAYS; r++) begin
      chosen_address = chosen_address | (chosen[r] ? next_address[r] : 26'd0);
    end
  end

  // Requests leave out the ray taken this cycle, which is the only one that
  // the grant removes from its set
  always_ff @(posedge clk) begin
    if (rst) begin
      take <= '0;
      req_mask <= '0;
      req_root <= 1'b0;
      req_fetch <= 1'b0;
      req_valid <= 1'b0;
      grant_pointer <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        req_mask[b] <= room && (read_grant && grant_bank == 3'(b) ? bank_several[b] : bank_any[b]);
      end
      req_root <= room && (root_grant ? several(waiting_root) : waiting_root != '0);
      req_fetch <= room && (fetch_grant ? several(waiting_fetch) : waiting_fetch != '0);
      req_valid <= chosen != '0;
      take <= chosen;
      if (req_valid) begin
        grant_pointer <= req_ray + 5'd1;
      end
    end
    req_ray <= encode(chosen);
    req_addr <= grant_kind == GRANT_ROOT ? root_address : chosen_address;
  end

  // Deferred pops, round robin, registered for the decision read
  assign pop_any = pop_allowed && waiting_pop != '0;
  assign pop_chosen = pop_allowed ? pick(waiting_pop, pop_pointer) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid <= 1'b0;
      pop_pick <= '0;
      pop_pointer <= '0;
    end else begin
      pop_valid <= pop_chosen != '0;
      pop_pick <= pop_chosen;
      if (pop_valid) begin
        pop_pointer <= pop_ray + 5'd1;
      end
    end
    pop_ray <= encode(pop_chosen);
  end

endmodule
