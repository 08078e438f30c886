// Root copy

module rtu_root_copy (
  input  logic clk,
  input  logic scan_en,

  // Root-copy load beats
  input  logic load_valid,
  input  logic [1:0] load_index,
  input  logic [95:0] load_data,
  input  logic [25:0] load_address,

  // Beat read for root tests
  input  logic [1:0] read_index,
  output logic [95:0] read_data,
  output logic [25:0] address
);

  logic [3:0] beat_clk;
  logic [33:0] beat0;
  logic [2:0][95:0] beats;

  for (genvar b = 0; b < 4; b++) begin : g_beat
    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(load_valid && load_index == 2'(b)),
      .scan_en(scan_en),
      .gated_clk(beat_clk[b])
    );
  end

  // Beat 0 keeps only the child base, the child types and the own address
  always_ff @(posedge beat_clk[0]) begin
    beat0 <= load_data[33:0];
    address <= load_address;
  end

  for (genvar b = 1; b < 4; b++) begin : g_store
    logic [95:0] stored;

    always_ff @(posedge beat_clk[b]) begin
      stored <= load_data;
    end

    assign beats[b - 1] = stored;
  end

  always_comb begin
    if (read_index == 2'd0) begin
      read_data = {62'd0, beat0};
    end else begin
      read_data = beats[read_index - 2'd1];
    end
  end

endmodule
