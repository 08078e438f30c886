// Control registers and event counters

module rtu_regs (
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic clk,
  input  logic rst_n,

  // AXI4-Lite slave
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // Control, on axi_clk
  output logic enable,
  output logic [25:0] root_address,
  output logic root_dirty,

  // Status, on clk
  input  logic busy,
  input  logic root_loaded,
  input  logic [8:0] rays_in_flight,

  // Events, on clk
  input  logic rays_in_event,
  input  logic rays_done_event,
  input  logic [3:0] nodes_event,
  input  logic leaves_event,
  input  logic fetches_event
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ROOT = 10'h002;
  localparam logic [9:0] ADDR_RAYS_IN = 10'h004;
  localparam logic [9:0] ADDR_RAYS_DONE = 10'h005;
  localparam logic [9:0] ADDR_NODES = 10'h006;
  localparam logic [9:0] ADDR_LEAVES = 10'h007;
  localparam logic [9:0] ADDR_FETCHES = 10'h008;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_APPLY,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_FETCH,
    READ_RESPONSE
  } access_state_t;

  access_state_t state;
  logic prefer_write;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [9:0] read_word;

  logic [31:0] rays_in_count;
  logic [31:0] rays_done_count;
  logic [31:0] nodes_count;
  logic [31:0] leaves_count;
  logic [31:0] fetches_count;

  logic write_wanted;
  logic read_wanted;
  logic take_write;
  logic take_read;
  logic [31:0] read_value;
  logic unused_bits;
  logic rays_in_step;
  logic rays_done_step;
  logic [3:0] nodes_step;
  logic leaves_step;
  logic fetches_step;
  logic nodes_pending;
  logic nodes_carry;
  logic [7:0] nodes_lower;
  logic [23:0] nodes_upper_plus;
  logic [23:0] nodes_upper_next;

  // Choose the next access, alternating when both wait
  assign write_wanted = s_axi_awvalid && s_axi_wvalid;
  assign read_wanted = s_axi_arvalid;
  assign take_write = write_wanted && (!read_wanted || prefer_write);
  assign take_read = read_wanted && !take_write;

  // Step the access
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      prefer_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_write) begin
            state <= WRITE_ACCEPT;
            prefer_write <= 1'b0;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (take_read) begin
            state <= READ_ACCEPT;
            prefer_write <= 1'b1;
            s_axi_arready <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          state <= WRITE_APPLY;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
        end
        WRITE_APPLY: begin
          state <= WRITE_RESPONSE;
          s_axi_bvalid <= 1'b1;
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        READ_ACCEPT: begin
          state <= READ_FETCH;
          s_axi_arready <= 1'b0;
        end
        READ_FETCH: begin
          state <= READ_RESPONSE;
          s_axi_rvalid <= 1'b1;
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the accepted address and data
  always_ff @(posedge axi_clk) begin
    if (state == WRITE_ACCEPT) begin
      write_word <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (state == READ_ACCEPT) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

  assign unused_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], write_data[5:1]};

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Apply writes
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      enable <= 1'b0;
      root_address <= 26'd0;
      root_dirty <= 1'b0;
    end else begin
      root_dirty <= 1'b0;
      if (state == WRITE_APPLY) begin
        if (write_word == ADDR_CTRL && write_strobe[0]) begin
          enable <= write_data[0];
          if (!write_data[0]) begin
            root_dirty <= 1'b1;
          end
        end
        if (write_word == ADDR_ROOT) begin
          if (write_strobe[0]) begin
            root_address[1:0] <= write_data[7:6];
          end
          if (write_strobe[1]) begin
            root_address[9:2] <= write_data[15:8];
          end
          if (write_strobe[2]) begin
            root_address[17:10] <= write_data[23:16];
          end
          if (write_strobe[3]) begin
            root_address[25:18] <= write_data[31:24];
          end
          if (write_strobe != 4'd0) begin
            root_dirty <= 1'b1;
          end
        end
      end
    end
  end

  // Select read data
  always_comb begin
    case (read_word)
      ADDR_CTRL: read_value = {31'd0, enable};
      ADDR_STATUS: read_value = {15'd0, rays_in_flight, 6'd0, root_loaded, busy};
      ADDR_ROOT: read_value = {root_address, 6'd0};
      ADDR_RAYS_IN: read_value = rays_in_count;
      ADDR_RAYS_DONE: read_value = rays_done_count;
      ADDR_NODES: read_value = nodes_count;
      ADDR_LEAVES: read_value = leaves_count;
      ADDR_FETCHES: read_value = fetches_count;
      default: read_value = 32'd0;
    endcase
  end

  // Sample the counters one edge after the address handshake
  always_ff @(posedge axi_clk) begin
    if (state == READ_FETCH) begin
      s_axi_rdata <= read_value;
    end
  end

  // Add node tests over two cycles, which is exact because they come at most once a frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nodes_pending <= 1'b0;
    end else begin
      nodes_pending <= nodes_step != 4'd0;
    end
    {nodes_carry, nodes_lower} <= {1'b0, nodes_count[7:0]} + {5'd0, nodes_step};
    nodes_upper_plus <= nodes_count[31:8] + 24'd1;
  end

  assign nodes_upper_next = nodes_carry ? nodes_upper_plus : nodes_count[31:8];

  // Count events, registered first since most come straight from port handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rays_in_step <= 1'b0;
      rays_done_step <= 1'b0;
      nodes_step <= 4'd0;
      leaves_step <= 1'b0;
      fetches_step <= 1'b0;
      rays_in_count <= 32'd0;
      rays_done_count <= 32'd0;
      nodes_count <= 32'd0;
      leaves_count <= 32'd0;
      fetches_count <= 32'd0;
    end else begin
      rays_in_step <= rays_in_event;
      rays_done_step <= rays_done_event;
      nodes_step <= nodes_event;
      leaves_step <= leaves_event;
      fetches_step <= fetches_event;
      rays_in_count <= rays_in_count + {31'd0, rays_in_step};
      rays_done_count <= rays_done_count + {31'd0, rays_done_step};
      if (nodes_pending) begin
        nodes_count <= {nodes_upper_next, nodes_lower};
      end
      leaves_count <= leaves_count + {31'd0, leaves_step};
      fetches_count <= fetches_count + {31'd0, fetches_step};
    end
  end

endmodule
