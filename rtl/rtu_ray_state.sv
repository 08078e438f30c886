// Ray-state bank control for one tile pair

module rtu_ray_state
  import rtu_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] phase,

  // Burst reads, for the lower tile in phase 3 and the upper in phase 0
  input  logic lower_read,
  input  logic [RAY_BITS-1:0] lower_ray,
  input  logic upper_read,
  input  logic [RAY_BITS-1:0] upper_ray,

  // Intake write
  input  logic write_valid,
  input  logic [2:0] write_tile,
  input  logic [RAY_BITS-1:0] write_ray,
  output logic write_now,

  // Done ID lookup
  input  logic lookup_valid,
  input  logic [2:0] lookup_tile,
  input  logic [RAY_BITS-1:0] lookup_ray,
  output logic lookup_now,

  // Bank pins
  output logic bank_enable,
  output logic bank_write,
  output logic [5:0] bank_address
);

  logic write_here;
  logic lookup_here;
  logic enable_next;
  logic write_next;
  logic lookup_next;
  logic [5:0] address_next;

  // A request counts once its access is not already on the pins
  assign write_here = write_valid && (write_tile[1:0] == 2'(PAIR)) && !write_now;
  assign lookup_here = lookup_valid && (lookup_tile[1:0] == 2'(PAIR)) && !lookup_now;

  // Fill the four slots of the frame, giving a burst slot left unused to a write or a lookup
  always_comb begin
    logic burst_read;
    logic [RAY_BITS-1:0] burst_ray;
    enable_next = 1'b0;
    write_next = 1'b0;
    lookup_next = 1'b0;
    address_next = {write_tile[2], write_ray};
    burst_read = (phase == 2'd3 && lower_read) || (phase == 2'd0 && upper_read);
    burst_ray = (phase == 2'd3) ? lower_ray : upper_ray;
    if (burst_read) begin
      enable_next = 1'b1;
      address_next = {phase == 2'd0, burst_ray};
    end else if (phase == 2'd2 && lookup_here) begin
      enable_next = 1'b1;
      lookup_next = 1'b1;
      address_next = {lookup_tile[2], lookup_ray};
    end else if (write_here) begin
      enable_next = 1'b1;
      write_next = 1'b1;
    end else if (lookup_here) begin
      enable_next = 1'b1;
      lookup_next = 1'b1;
      address_next = {lookup_tile[2], lookup_ray};
    end
  end

  // Drive the pins from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
      write_now <= 1'b0;
      lookup_now <= 1'b0;
    end else begin
      bank_enable <= enable_next;
      bank_write <= write_next;
      write_now <= write_next;
      lookup_now <= lookup_next;
    end
    bank_address <= address_next;
  end

endmodule
