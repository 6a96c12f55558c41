module gsic_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_cross_n,
  input  logic        scan_en,

  input  logic [5:0]  cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [5:0]  cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,

  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic [8:0]  cfg_committed,
  input  logic [8:0]  applied,
  input  logic [2:0]  status,
  output logic [2:0]  status_clear,
  input  logic        core_in_reset,
  input  logic [7:0]  turnaround_max,
  output logic        turnaround_clear,
  input  logic [15:0] slots_count
);

  localparam logic [31:0] IDENTITY = 32'h4753_4943;

  localparam logic [3:0] ADDR_ID         = 4'h0;
  localparam logic [3:0] ADDR_CONTROL    = 4'h1;
  localparam logic [3:0] ADDR_GROUP_SIZE = 4'h2;
  localparam logic [3:0] ADDR_OUTPUT     = 4'h3;
  localparam logic [3:0] ADDR_STATUS     = 4'h4;
  localparam logic [3:0] ADDR_TURNAROUND = 4'h5;
  localparam logic [3:0] ADDR_SLOTS      = 4'h6;
  localparam logic [3:0] ADDR_APPLIED    = 4'h7;

  // every write is a full word and every response is OKAY
  logic unused_bits;

  assign unused_bits = ^{cfg_wstrb, cfg_awaddr[1:0], cfg_araddr[1:0], cfg_wdata[31:9], cfg_wdata[7:4]};
  assign cfg_bresp = 2'b00;
  assign cfg_rresp = 2'b00;

  // write channel
  // awready and wready rise together for one cycle once both beats are offered, and a
  // master must hold them until then, so the cycle in which awready is high is the write
  logic       write_fire;
  logic [3:0] write_addr;

  assign write_fire = cfg_awready;
  assign write_addr = cfg_awaddr[5:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_awready <= 1'b0;
      cfg_bvalid  <= 1'b0;
    end else begin
      cfg_awready <= cfg_awvalid && cfg_wvalid && !cfg_awready && !cfg_bvalid;
      if (write_fire) begin
        cfg_bvalid <= 1'b1;
      end else if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
    end
  end

  assign cfg_wready = cfg_awready;

  always_ff @(posedge clk) begin
    assert (!rst_n || !cfg_awready || (cfg_awvalid && cfg_wvalid));
  end

  // configuration registers
  // The flops that feed clk_core logic, and the registers they copy, take the reset on a clock
  // edge only. Writes reach them through one more register, because cfg_awready falls with the
  // asynchronous reset and could leave a request with a mix of old and new fields.
  logic [1:0] group_size;
  logic [3:0] shift;
  logic       cancel_en;
  logic       commit_pending;
  logic       commit_write;
  logic       commit_staged;
  logic [2:0] status_clear_staged;
  logic       turnaround_clear_staged;

  assign commit_pending = commit_staged || cfg_req || cfg_ack;
  assign commit_write = write_fire && write_addr == ADDR_CONTROL && cfg_wdata[0] && !commit_pending;

  always_ff @(posedge clk) begin
    if (!rst_cross_n) begin
      group_size <= 2'd3;
      shift      <= 4'd0;
      cancel_en  <= 1'b1;
    end else if (write_fire) begin
      if (write_addr == ADDR_GROUP_SIZE) begin
        group_size <= cfg_wdata[1:0];
      end
      if (write_addr == ADDR_OUTPUT) begin
        shift     <= cfg_wdata[3:0];
        cancel_en <= cfg_wdata[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_cross_n) begin
      commit_staged           <= 1'b0;
      status_clear_staged     <= 3'b000;
      turnaround_clear_staged <= 1'b0;
    end else begin
      commit_staged           <= commit_write;
      status_clear_staged     <= (write_fire && write_addr == ADDR_STATUS) ? cfg_wdata[2:0] : 3'b000;
      turnaround_clear_staged <= write_fire && write_addr == ADDR_TURNAROUND;
    end
  end

  // committed set and request to the core
  logic [1:0] committed_size;
  logic [3:0] committed_shift;
  logic       committed_cancel;

  always_ff @(posedge clk) begin
    if (!rst_cross_n) begin
      cfg_req          <= 1'b0;
      committed_size   <= 2'd3;
      committed_shift  <= 4'd0;
      committed_cancel <= 1'b1;
    end else if (commit_staged) begin
      cfg_req          <= 1'b1;
      committed_size   <= group_size;
      committed_shift  <= shift;
      committed_cancel <= cancel_en;
    end else if (cfg_ack) begin
      cfg_req <= 1'b0;
    end
  end

  assign cfg_committed = {committed_cancel, committed_shift, 2'b00, committed_size};

  always_ff @(posedge clk) begin
    if (!rst_cross_n) begin
      status_clear     <= 3'b000;
      turnaround_clear <= 1'b0;
    end else begin
      status_clear     <= status_clear_staged;
      turnaround_clear <= turnaround_clear_staged;
    end
  end

  // read channel
  logic        read_fire;
  logic [31:0] read_value;
  logic        read_clk;

  assign read_fire = cfg_arready;

  always_comb begin
    case (cfg_araddr[5:2])
      ADDR_ID:         read_value = IDENTITY;
      ADDR_CONTROL:    read_value = {31'd0, commit_pending};
      ADDR_GROUP_SIZE: read_value = {30'd0, group_size};
      ADDR_OUTPUT:     read_value = {23'd0, cancel_en, 4'd0, shift};
      ADDR_STATUS:     read_value = {23'd0, core_in_reset, 5'd0, status};
      ADDR_TURNAROUND: read_value = {24'd0, turnaround_max};
      ADDR_SLOTS:      read_value = {16'd0, slots_count};
      ADDR_APPLIED:    read_value = {23'd0, applied};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_arready <= 1'b0;
      cfg_rvalid  <= 1'b0;
    end else begin
      cfg_arready <= cfg_arvalid && !cfg_arready && !cfg_rvalid;
      if (read_fire) begin
        cfg_rvalid <= 1'b1;
      end else if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_n || !cfg_arready || cfg_arvalid);
  end

  gsic_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_rdata <= read_value;
  end

endmodule
