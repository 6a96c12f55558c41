module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];
  logic        read_enable;
  logic [7:0]  read_addr;

  always @(posedge clk0) begin
    if (!csb0 && !web0 && wmask0 == 4'hF) begin
      memory[addr0] <= din0;
    end
  end

  assign dout0 = '0;

  always @(posedge clk1) begin
    read_enable <= !csb1;
    read_addr   <= addr1;
  end

  // read data after the falling edge, as the macro gives it
  always @(negedge clk1) begin
    if (read_enable) begin
      dout1 <= memory[read_addr];
    end
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];
  logic        read_enable;
  logic [8:0]  read_addr;

  always @(posedge clk0) begin
    if (!csb0 && !web0 && wmask0 == 4'hF) begin
      memory[addr0] <= din0;
    end
  end

  assign dout0 = '0;

  always @(posedge clk1) begin
    read_enable <= !csb1;
    read_addr   <= addr1;
  end

  always @(negedge clk1) begin
    if (read_enable) begin
      dout1 <= memory[read_addr];
    end
  end

endmodule
