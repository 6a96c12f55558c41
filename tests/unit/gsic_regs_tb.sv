`timescale 1ns / 1ps

module gsic_regs_tb;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h04;
  localparam logic [5:0] ADDR_GROUP_SIZE = 6'h08;
  localparam logic [5:0] ADDR_OUTPUT = 6'h0C;
  localparam logic [5:0] ADDR_STATUS = 6'h10;
  localparam logic [5:0] ADDR_TURNAROUND = 6'h14;
  localparam logic [5:0] ADDR_SLOTS = 6'h18;
  localparam logic [5:0] ADDR_APPLIED = 6'h1C;

  logic        clk_cfg = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [5:0]  cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [5:0]  cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic        cfg_req;
  logic        cfg_ack = 1'b0;
  logic [8:0]  cfg_committed;
  logic [8:0]  applied = 9'h103;
  logic [2:0]  status = 3'b000;
  logic [2:0]  status_clear;
  logic        core_in_reset = 1'b0;
  logic [7:0]  turnaround_max = 8'h00;
  logic        turnaround_clear;
  logic [15:0] slots_count = 16'h0000;

  gsic_regs dut (
    .clk              (clk_cfg),
    .rst_n            (rst_n),
    .rst_cross_n      (rst_n),
    .scan_en          (1'b0),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_bresp        (cfg_bresp),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_araddr       (cfg_araddr),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_committed    (cfg_committed),
    .applied          (applied),
    .status           (status),
    .status_clear     (status_clear),
    .core_in_reset    (core_in_reset),
    .turnaround_max   (turnaround_max),
    .turnaround_clear (turnaround_clear),
    .slots_count      (slots_count)
  );

  // clk_cfg is clk_core / 2 with rising edges aligned
  always #5 clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;

  int errors = 0;
  int core_delay = 3;
  int wait_count = 0;
  int requests = 0;
  bit hold_ack = 1'b0;
  bit hold_release = 1'b0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s at %0t", text, $time);
    errors++;
  endtask

  // core side of the handshake: copy, then acknowledge
  always @(posedge clk_core) begin
    if (cfg_req && !cfg_ack && !hold_ack) begin
      if (wait_count == core_delay) begin
        applied <= cfg_committed;
        cfg_ack <= 1'b1;
        wait_count <= 0;
        requests <= requests + 1;
      end else begin
        wait_count <= wait_count + 1;
      end
    end else if (!cfg_req && cfg_ack && !hold_release) begin
      cfg_ack <= 1'b0;
    end
  end

  // pulse counters for the clears
  int status_pulses = 0;
  int turnaround_pulses = 0;
  logic [2:0] status_seen = '0;

  always @(posedge clk_cfg) begin
    if (rst_n && status_clear != 0) begin
      status_pulses++;
      status_seen = status_seen | status_clear;
    end
    if (rst_n && turnaround_clear) begin
      turnaround_pulses++;
    end
  end

  // never a ready or a response while in reset, once the reset has met a clock edge
  bit reset_seen = 1'b0;

  always @(posedge clk_cfg) begin
    reset_seen <= 1'b1;
  end

  always @(posedge clk_cfg or negedge clk_cfg) begin
    if (!rst_n && reset_seen && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)) begin
      fail("port active in reset");
    end
    if (cfg_bresp != 2'b00 || cfg_rresp != 2'b00) begin
      fail("response not OKAY");
    end
  end

  // the bench drives just after a rising edge, so a handshake takes place at the
  // next edge when ready is seen high here
  task automatic step();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic write(input logic [5:0] addr, input logic [31:0] data);
    step();
    cfg_awaddr = addr;
    cfg_wdata = data;
    cfg_wstrb = 4'($urandom);
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    while (!(cfg_awready && cfg_wready)) step();
    step();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_awaddr = 6'($urandom);
    cfg_wdata = $urandom;
    repeat ($urandom % 3) step();
    cfg_bready = 1'b1;
    while (!cfg_bvalid) step();
    step();
    cfg_bready = 1'b0;
  endtask

  task automatic read(input logic [5:0] addr, output logic [31:0] data);
    step();
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    while (!cfg_arready) step();
    step();
    cfg_arvalid = 1'b0;
    cfg_araddr = 6'($urandom);
    repeat ($urandom % 3) step();
    cfg_rready = 1'b1;
    while (!cfg_rvalid) step();
    data = cfg_rdata;
    step();
    cfg_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [5:0] addr, input logic [31:0] want, input string name);
    logic [31:0] got;
    read(addr, got);
    if (got !== want) begin
      fail($sformatf("%s read %h, expected %h", name, got, want));
    end
  endtask

  task automatic wait_commit_done();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read(ADDR_CONTROL, value);
      polls++;
    end while (value[0] && polls < 100);
    if (value[0]) begin
      fail("COMMIT never cleared");
    end
  endtask

  initial begin
    repeat (6) @(posedge clk_cfg);
    rst_n = 1'b1;

    // reset values and read-only registers
    expect_read(ADDR_ID, 32'h4753_4943, "ID");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL");
    expect_read(ADDR_GROUP_SIZE, 32'h3, "GROUP_SIZE");
    expect_read(ADDR_OUTPUT, 32'h100, "OUTPUT");
    expect_read(ADDR_STATUS, 32'h0, "STATUS");
    for (int a = 8; a < 16; a++) begin
      expect_read(6'(a * 4), 32'h0, "unmapped");
    end
    if (cfg_committed !== 9'h103 || cfg_req !== 1'b0) begin
      fail("committed set not at reset value");
    end

    // inputs from the core
    status = 3'b101;
    core_in_reset = 1'b1;
    turnaround_max = 8'hA7;
    slots_count = 16'hBEEF;
    applied = 9'h1F2;
    expect_read(ADDR_STATUS, 32'h105, "STATUS with core inputs");
    expect_read(ADDR_TURNAROUND, 32'hA7, "TURNAROUND");
    expect_read(ADDR_SLOTS, 32'hBEEF, "SLOTS");
    expect_read(ADDR_APPLIED, 32'h1F2, "APPLIED");
    core_in_reset = 1'b0;
    status = 3'b000;
    applied = 9'h103;

    // read-write registers keep only their bits, read-only ones ignore writes
    write(ADDR_GROUP_SIZE, 32'hFFFF_FFFD);
    expect_read(ADDR_GROUP_SIZE, 32'h1, "GROUP_SIZE masked");
    write(ADDR_OUTPUT, 32'hFFFF_FEF6);
    expect_read(ADDR_OUTPUT, 32'h6, "OUTPUT masked");
    write(ADDR_ID, 32'h0);
    write(ADDR_SLOTS, 32'h1234);
    write(ADDR_APPLIED, 32'h0);
    write(ADDR_CONTROL, 32'h0);
    expect_read(ADDR_ID, 32'h4753_4943, "ID after write");
    if (cfg_req || cfg_committed !== 9'h103) begin
      fail("committed set changed without COMMIT");
    end

    // commit and four-phase handshake
    write(ADDR_CONTROL, 32'h1);
    if (cfg_committed !== 9'h061) begin
      fail($sformatf("committed %h after COMMIT", cfg_committed));
    end
    wait_commit_done();
    if (applied !== 9'h061 || requests != 1) begin
      fail("core did not take the commit once");
    end

    // writes while COMMIT reads 1 change the registers only, and a second COMMIT is ignored
    hold_ack = 1'b1;
    write(ADDR_GROUP_SIZE, 32'h2);
    write(ADDR_OUTPUT, 32'h10F);
    write(ADDR_CONTROL, 32'h1);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL pending");
    write(ADDR_GROUP_SIZE, 32'h0);
    write(ADDR_CONTROL, 32'h1);
    if (cfg_committed !== 9'h1F2) begin
      fail($sformatf("committed %h changed while pending", cfg_committed));
    end
    expect_read(ADDR_GROUP_SIZE, 32'h0, "GROUP_SIZE while pending");
    hold_ack = 1'b0;
    wait_commit_done();
    repeat (10) @(posedge clk_cfg);
    if (applied !== 9'h1F2 || requests != 2 || cfg_req) begin
      fail("pending commit did not complete with the set it took");
    end

    // COMMIT stays 1 until the acknowledgement falls, and a write before that is ignored
    hold_release = 1'b1;
    write(ADDR_GROUP_SIZE, 32'h1);
    write(ADDR_CONTROL, 32'h1);
    while (cfg_req) step();
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL before the acknowledgement falls");
    write(ADDR_GROUP_SIZE, 32'h2);
    write(ADDR_CONTROL, 32'h1);
    repeat (4) step();
    if (cfg_req || cfg_committed !== 9'h1F1) begin
      fail("COMMIT taken before the handshake completed");
    end
    hold_release = 1'b0;
    wait_commit_done();
    write(ADDR_GROUP_SIZE, 32'h0);

    // no second write while a response waits
    step();
    cfg_awaddr = ADDR_GROUP_SIZE;
    cfg_wdata = 32'h2;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    while (!cfg_awready) step();
    step();
    cfg_wdata = 32'h1;
    repeat (6) begin
      if (cfg_awready || cfg_wready) begin
        fail("write accepted while its predecessor's response waits");
      end
      step();
    end
    cfg_bready = 1'b1;
    while (!cfg_awready) step();
    step();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    while (cfg_bvalid) step();
    cfg_bready = 1'b0;
    expect_read(ADDR_GROUP_SIZE, 32'h1, "GROUP_SIZE after two writes");
    write(ADDR_GROUP_SIZE, 32'h0);

    // no second read while read data waits
    step();
    cfg_araddr = ADDR_ID;
    cfg_arvalid = 1'b1;
    while (!cfg_arready) step();
    step();
    cfg_araddr = ADDR_GROUP_SIZE;
    repeat (6) begin
      if (cfg_arready) begin
        fail("read accepted while its predecessor's data waits");
      end
      step();
    end
    if (cfg_rdata !== 32'h4753_4943) begin
      fail("read data changed while waiting");
    end
    cfg_rready = 1'b1;
    while (!cfg_arready) step();
    step();
    cfg_arvalid = 1'b0;
    while (!cfg_rvalid) step();
    if (cfg_rdata !== 32'h0) begin
      fail("second read returned the wrong register");
    end
    step();
    cfg_rready = 1'b0;

    // write-one-to-clear pulses
    write(ADDR_STATUS, 32'h0000_0105);
    write(ADDR_TURNAROUND, 32'h0);
    repeat (4) @(posedge clk_cfg);
    if (status_pulses != 1 || status_seen != 3'b101 || turnaround_pulses != 1) begin
      fail($sformatf("clear pulses: status %0d (%b), turnaround %0d", status_pulses, status_seen, turnaround_pulses));
    end
    write(ADDR_STATUS, 32'h0);
    if (status_pulses != 1) begin
      fail("STATUS write of zero pulsed a clear");
    end

    // read and write of one register accepted in the same cycle
    step();
    cfg_araddr = ADDR_GROUP_SIZE;
    cfg_arvalid = 1'b1;
    cfg_awaddr = ADDR_GROUP_SIZE;
    cfg_wdata = 32'h3;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    while (!cfg_arready) step();
    if (!cfg_awready) begin
      fail("read and write not accepted together");
    end
    step();
    cfg_arvalid = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_rready = 1'b1;
    cfg_bready = 1'b1;
    while (!cfg_rvalid) step();
    if (cfg_rdata !== 32'h0) begin
      fail($sformatf("same-cycle read returned %h, not the old value", cfg_rdata));
    end
    step();
    cfg_rready = 1'b0;
    cfg_bready = 1'b0;
    expect_read(ADDR_GROUP_SIZE, 32'h3, "GROUP_SIZE after same-cycle write");

    // register port reset during a pending commit: the crossing flops change on the edge only
    hold_ack = 1'b1;
    write(ADDR_CONTROL, 32'h1);
    if (!cfg_req || cfg_committed !== 9'h1F3) begin
      fail("commit not requested");
    end
    step();
    #2;
    rst_n = 1'b0;
    #1;
    if (!cfg_req || cfg_committed !== 9'h1F3) begin
      fail("crossing flops changed before the clock edge");
    end
    @(posedge clk_cfg);
    #1;
    if (cfg_req || cfg_committed !== 9'h103) begin
      fail("crossing flops not reset on the clock edge");
    end
    hold_ack = 1'b0;
    repeat (3) @(posedge clk_cfg);
    rst_n = 1'b1;
    expect_read(ADDR_GROUP_SIZE, 32'h3, "GROUP_SIZE after reset");
    expect_read(ADDR_OUTPUT, 32'h100, "OUTPUT after reset");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    if (applied !== 9'h1F1) begin
      fail("core configuration changed by the register port reset");
    end

    // random traffic against a shadow copy
    for (int i = 0; i < 300; i++) begin
      automatic logic [5:0] addr = 6'(($urandom % 16) * 4);
      automatic logic [31:0] data = $urandom;
      automatic logic [31:0] want_size;
      automatic logic [31:0] want_output;
      read(ADDR_GROUP_SIZE, want_size);
      read(ADDR_OUTPUT, want_output);
      if ($urandom % 2) begin
        write(addr, data);
        if (addr == ADDR_GROUP_SIZE) want_size = {30'd0, data[1:0]};
        if (addr == ADDR_OUTPUT) want_output = {23'd0, data[8], 4'd0, data[3:0]};
        if (addr == ADDR_CONTROL && data[0]) wait_commit_done();
      end
      expect_read(ADDR_GROUP_SIZE, want_size, "GROUP_SIZE random");
      expect_read(ADDR_OUTPUT, want_output, "OUTPUT random");
    end
    wait_commit_done();
    if (applied !== cfg_committed) begin
      fail("core configuration differs from the committed set");
    end

    $display("%0d commits taken by the core, %0d errors", requests, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
