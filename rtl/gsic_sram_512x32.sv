module gsic_sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout;
  logic        rd_pending;

  // port 0 writes only, port 1 reads only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_dout),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
  end

  // the macro drives dout1 after the falling edge, so this register takes it half a cycle later
  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rd_data <= macro_dout;
    end
  end

endmodule
