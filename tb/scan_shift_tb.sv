`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD = 20.0;
  localparam real SAMPLE_LEAD = 1.0;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire  [CHAINS-1:0]  first_q;
  wire  [CHAINS-1:0]  last_q;
  logic [CHAINS-1:0]  pattern [MAX_CYCLES];
  string              pattern_file;
  string              trace_file;
  int                 cycles;
  int                 trace;

  // shift mode: one scan clock on both clock pins, resets held inactive
  gsic dut (
    .clk_core    (clk),
    .clk_cfg     (clk),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ds_tdata    (32'd0),
    .ds_tvalid   (1'b0),
    .ds_tready   (),
    .ds_tlast    (1'b0),
    .ds_tuser    (9'd0),
    .cr_tdata    (64'd0),
    .cr_tvalid   (1'b0),
    .cr_tready   (),
    .cr_tlast    (1'b0),
    .cr_tuser    (9'd0),
    .so_tdata    (),
    .so_tvalid   (),
    .so_tready   (1'b0),
    .so_tdest    (),
    .so_tuser    (),
    .cfg_awaddr  (6'd0),
    .cfg_awvalid (1'b0),
    .cfg_awready (),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (),
    .cfg_bresp   (),
    .cfg_bvalid  (),
    .cfg_bready  (1'b0),
    .cfg_araddr  (6'd0),
    .cfg_arvalid (1'b0),
    .cfg_arready (),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .cfg_rvalid  (),
    .cfg_rready  (1'b0)
  );

  // end flops of each chain, by their names in the chain report
  `include "scan_probes.svh"

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +pattern=, +trace= and +cycles=");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles %0d out of range", cycles);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_file);
    end

    // Outputs are sampled just before each rising edge, so scan_out and last_q show the
    // bit that entered L edges earlier and first_q the one that entered at the last edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD - SAMPLE_LEAD);
      $fdisplay(trace, "%b %b %b %b", scan_in, scan_out, first_q, last_q);
      #(SAMPLE_LEAD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule

// The macros are outside the chains, so empty models serve for shift.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
endmodule
