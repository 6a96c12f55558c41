module gsic_out_fmt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fmt_valid,
  input  logic [3:0]  fmt_user,
  input  logic        fmt_first,
  input  logic [3:0]  fmt_shift,
  input  logic [17:0] fmt_i,
  input  logic [17:0] fmt_q,

  output logic [15:0] so_tdata,
  output logic        so_tvalid,
  input  logic        so_tready,
  output logic [3:0]  so_tdest,
  output logic        so_tuser,
  output logic        out_pop
);

  localparam int DEPTH = 16;
  localparam int ENTRY = 21;

  // shift stage
  // the scheduler registers fmt_*, so the shift is taken straight from the ports
  // and the rounding increment gets a cycle of its own
  logic               in_valid;
  logic [3:0]         in_user;
  logic               in_first;
  logic signed [18:0] in_i;
  logic signed [18:0] in_q;
  logic               in_clk;

  gsic_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (fmt_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fmt_valid;
    end
  end

  // twice the value shifted, so that bit 0 is the rounding bit
  always_ff @(posedge in_clk) begin
    in_user  <= fmt_user;
    in_first <= fmt_first;
    in_i     <= $signed({fmt_i, 1'b0}) >>> fmt_shift;
    in_q     <= $signed({fmt_q, 1'b0}) >>> fmt_shift;
  end

  // rounding and saturation to 8 bits
  // the range is checked before the rounding increment, so only 8 bits carry
  function automatic logic [7:0] soft_symbol(input logic signed [18:0] doubled);
    logic [17:0] truncated;
    truncated = doubled[18:1];
    if (truncated[17:7] != {11{truncated[17]}}) begin
      soft_symbol = {truncated[17], {7{~truncated[17]}}};
    end else if (truncated[7:0] == 8'h7F) begin
      soft_symbol = 8'h7F;
    end else begin
      soft_symbol = truncated[7:0] + {7'd0, doubled[0]};
    end
  endfunction

  logic [ENTRY-1:0] in_entry;

  assign in_entry = {in_first, in_user, soft_symbol(in_q), soft_symbol(in_i)};

  // fifo
  logic [ENTRY-1:0] store [DEPTH];
  logic [4:0]       wr_ptr;
  logic [4:0]       rd_ptr;
  logic             fifo_empty;
  logic             pop;

  assign fifo_empty = wr_ptr == rd_ptr;
  assign pop = !fifo_empty && (!so_tvalid || so_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (in_valid) begin
        wr_ptr <= wr_ptr + 5'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 5'd1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [ENTRY-1:0] entry_value;

    gsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && wr_ptr[3:0] == e),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= in_entry;
    end

    assign store[e] = entry_value;
  end

  // the scheduler reserves room before a group starts, so a push never finds the fifo full
  always_ff @(posedge clk) begin
    assert (!rst_n || !in_valid || wr_ptr[4] == rd_ptr[4] || wr_ptr[3:0] != rd_ptr[3:0]);
  end

  // output register at the pins
  logic out_clk;

  gsic_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {so_tuser, so_tdest, so_tdata} <= store[rd_ptr[3:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      so_tvalid <= 1'b0;
      out_pop   <= 1'b0;
    end else begin
      so_tvalid <= pop || (so_tvalid && !so_tready);
      out_pop   <= so_tvalid && so_tready;
    end
  end

endmodule
