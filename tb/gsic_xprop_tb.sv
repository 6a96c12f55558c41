`timescale 1ns / 1ps

module gsic_xprop_tb;

  localparam realtime CORE_HALF_PERIOD = 6.33;
  localparam realtime CORE_RESET_LENGTH = 25.4;
  localparam realtime CFG_RESET_LENGTH = 50.7;
  localparam int CYCLES = 600;

  // clocks, resets and modes
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // streams, idle sources and a ready sink
  logic [31:0] ds_tdata = '0;
  logic        ds_tvalid = 1'b0;
  logic        ds_tready;
  logic        ds_tlast = 1'b0;
  logic [8:0]  ds_tuser = '0;

  logic [63:0] cr_tdata = '0;
  logic        cr_tvalid = 1'b0;
  logic        cr_tready;
  logic        cr_tlast = 1'b0;
  logic [8:0]  cr_tuser = '0;

  logic [15:0] so_tdata;
  logic        so_tvalid;
  logic        so_tready = 1'b1;
  logic [3:0]  so_tdest;
  logic        so_tuser;

  // register port, idle master
  logic [5:0]  cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b1;
  logic [5:0]  cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b1;

  gsic dut (.*);

  // clk_cfg is clk_core/2 with rising edges aligned
  always begin
    #CORE_HALF_PERIOD;
    clk_core = 1'b1;
    clk_cfg = ~clk_cfg;
    #CORE_HALF_PERIOD;
    clk_core = 1'b0;
  end

  // both resets asserted from power-up for their minimum length
  initial begin
    #CORE_RESET_LENGTH rst_core_n = 1'b1;
  end

  initial begin
    #CFG_RESET_LENGTH rst_cfg_n = 1'b1;
  end

  // checks
  localparam int OUTPUTS = 15;

  string output_name [OUTPUTS] = '{
    "ds_tready", "cr_tready", "so_tvalid", "cfg_awready", "cfg_wready", "cfg_bvalid",
    "cfg_arready", "cfg_rvalid", "scan_out",
    "so_tdata", "so_tdest", "so_tuser", "cfg_bresp", "cfg_rdata", "cfg_rresp"
  };
  int unknown_count [OUTPUTS];
  int cycle = 0;
  int errors = 0;
  int valid_cycles = 0;

  initial begin
    $timeformat(-9, 2, " ns", 0);
  end

  task automatic expect_known(input int index, input logic [31:0] value, input int width);
    string bits;
    if ($isunknown(value)) begin
      errors++;
      unknown_count[index]++;
      if (unknown_count[index] == 1) begin
        bits = $sformatf("%b", value);
        $display("xprop: %s = %s first at clk_core cycle %0d after release (%s edge, %t)",
                 output_name[index], bits.substr(32 - width, 31), cycle,
                 clk_core ? "rising" : "falling", $realtime);
      end
    end
  endtask

  // control outputs: every valid and ready output of the ports, and scan_out
  task automatic check_control;
    expect_known(0, ds_tready, 1);
    expect_known(1, cr_tready, 1);
    expect_known(2, so_tvalid, 1);
    expect_known(3, cfg_awready, 1);
    expect_known(4, cfg_wready, 1);
    expect_known(5, cfg_bvalid, 1);
    expect_known(6, cfg_arready, 1);
    expect_known(7, cfg_rvalid, 1);
    expect_known(8, scan_out, 8);
  endtask

  // payload outputs, only while their valid is high
  task automatic check_payload;
    if (so_tvalid === 1'b1) begin
      expect_known(9, so_tdata, 16);
      expect_known(10, so_tdest, 4);
      expect_known(11, so_tuser, 1);
    end
    if (cfg_bvalid === 1'b1) begin
      expect_known(12, cfg_bresp, 2);
    end
    if (cfg_rvalid === 1'b1) begin
      expect_known(13, cfg_rdata, 32);
      expect_known(14, cfg_rresp, 2);
    end
  endtask

  always @(clk_core) begin
    if (rst_core_n && rst_cfg_n) begin
      if (clk_core) begin
        cycle++;
      end
      check_control();
      check_payload();
      if (clk_core && (so_tvalid === 1'b1 || cfg_bvalid === 1'b1 || cfg_rvalid === 1'b1)) begin
        valid_cycles++;
        if (valid_cycles == 1) begin
          $display("xprop: valid output while idle at clk_core cycle %0d (so_tvalid %b, cfg_bvalid %b, cfg_rvalid %b, %t)",
                   cycle, so_tvalid, cfg_bvalid, cfg_rvalid, $realtime);
        end
      end
    end
  end

  // the bench never starts a transfer, so any valid output is an error
  initial begin
    wait (rst_core_n && rst_cfg_n);
    repeat (CYCLES) @(posedge clk_core);
    #1;
    foreach (unknown_count[index]) begin
      if (unknown_count[index] != 0) begin
        $display("xprop: %s unknown at %0d clk_core edges", output_name[index], unknown_count[index]);
      end
    end
    $display("xprop: %0d clk_core cycles after release, %0d unknown values, %0d cycles with a valid output",
             cycle, errors, valid_cycles);
    $display("xprop: at the end ds_tready %b cr_tready %b so_tvalid %b cfg_awready %b cfg_wready %b",
             ds_tready, cr_tready, so_tvalid, cfg_awready, cfg_wready);
    $display("xprop: at the end cfg_bvalid %b cfg_arready %b cfg_rvalid %b scan_out %b",
             cfg_bvalid, cfg_arready, cfg_rvalid, scan_out);
    if (errors != 0 || valid_cycles != 0) begin
      $fatal(1, "xprop: FAIL");
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule
