`timescale 1ns / 1ps

module gsic_order_tb;

  localparam int CASES  = 400;
  localparam int FIELDS = 36;
  localparam int LIMIT  = 600;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hdr_start;
  logic         hdr_set;
  logic [15:0]  hdr_noise;
  logic         hdr_power_valid;
  logic [3:0]   hdr_power_user;
  logic [15:0]  hdr_power;
  logic         hdr_done;
  logic         hdr_abort;
  logic [1:0]   set_free;
  logic         cfg_req;
  logic         cfg_ack;
  logic [8:0]   cfg_committed;
  logic [8:0]   applied;
  logic [1:0]   set_ready;
  logic [127:0] set_users;
  logic [5:0]   set_size;
  logic [511:0] set_loading;
  logic [7:0]   set_shift;
  logic [1:0]   set_cancel;
  logic [1:0]   set_release;

  always #5 clk = ~clk;

  gsic_order dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_cross_n     (rst_n),
    .scan_en         (1'b0),
    .hdr_start       (hdr_start),
    .hdr_set         (hdr_set),
    .hdr_noise       (hdr_noise),
    .hdr_power_valid (hdr_power_valid),
    .hdr_power_user  (hdr_power_user),
    .hdr_power       (hdr_power),
    .hdr_done        (hdr_done),
    .hdr_abort       (hdr_abort),
    .set_free        (set_free),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_committed   (cfg_committed),
    .applied         (applied),
    .set_ready       (set_ready),
    .set_users       (set_users),
    .set_size        (set_size),
    .set_loading     (set_loading),
    .set_shift       (set_shift),
    .set_cancel      (set_cancel),
    .set_release     (set_release)
  );

  logic [63:0] vectors [CASES*FIELDS];
  int          errors = 0;
  int          checked = 0;
  int          worst = 0;
  longint      cycle = 0;
  logic        next_set = 1'b0;
  logic [8:0]  expected_config [2];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("BENCH ERROR at cycle %0d: %s", cycle, what);
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic commit(input logic [8:0] value);
    cfg_committed <= value;
    tick();
    cfg_req <= 1'b1;
    while (!cfg_ack) tick();
    if (applied !== value) fail($sformatf("applied %h after commit of %h", applied, value));
    cfg_req <= 1'b0;
    while (cfg_ack) tick();
  endtask

  // reference of the set flags, applied at the negedge after each edge
  logic [1:0] owned_model = 2'b00;
  logic       busy_model = 1'b0;
  logic       fill_model = 1'b0;
  logic       took_start = 1'b0;
  logic       took_set = 1'b0;
  logic       took_abort = 1'b0;
  logic       took_done = 1'b0;
  logic [1:0] took_release = 2'b00;
  int         busy_cycles = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      owned_model = 2'b00;
      busy_model  = 1'b0;
      took_start  = 1'b0;
      took_abort  = 1'b0;
      took_done   = 1'b0;
      took_release = 2'b00;
    end else begin
      if (took_start) begin
        owned_model[took_set] = 1'b1;
        fill_model = took_set;
      end
      if (took_abort) owned_model[fill_model] = 1'b0;
      owned_model = owned_model & ~took_release;
      if (busy_model) busy_cycles++;
      if (took_done) begin
        busy_model  = 1'b1;
        busy_cycles = 0;
      end
      if (busy_model && set_ready[fill_model]) begin
        busy_model = 1'b0;
        if (busy_cycles > worst) worst = busy_cycles;
        if (busy_cycles > LIMIT) fail($sformatf("set ready %0d cycles after the header", busy_cycles));
      end
      for (int s = 0; s < 2; s++) begin
        if (set_free[s] !== (!owned_model[s] && !busy_model)) begin
          fail($sformatf("set_free[%0d] is %b", s, set_free[s]));
        end
        if (set_ready[s] && !owned_model[s]) fail("ready set not owned");
      end
      took_start   = hdr_start;
      took_set     = hdr_set;
      took_abort   = hdr_abort;
      took_done    = hdr_done;
      took_release = set_release;
    end
  end

  task automatic check_set(input int s, input int index);
    int          base;
    logic [8:0]  config_value;
    int          size;
    base = index * FIELDS;
    config_value = expected_config[s];
    size = int'(config_value[1:0]) + 1;
    if (set_size[s*3 +: 3] !== 3'(size)) fail($sformatf("case %0d size %0d", index, set_size[s*3 +: 3]));
    if (set_shift[s*4 +: 4] !== config_value[7:4]) fail($sformatf("case %0d shift", index));
    if (set_cancel[s] !== config_value[8]) fail($sformatf("case %0d cancel", index));
    for (int slot = 0; slot < 16; slot++) begin
      if (vectors[base + 2][slot] && (set_users[s*64 + slot*4 +: 4] !== vectors[base + 35][slot*4 +: 4])) begin
        fail($sformatf("case %0d slot %0d user %0d expected %0d", index, slot,
                       set_users[s*64 + slot*4 +: 4], vectors[base + 35][slot*4 +: 4]));
      end
    end
    for (int user = 0; user < 16; user++) begin
      if (set_loading[s*256 + user*16 +: 16] !== vectors[base + 19 + user][15:0]) begin
        fail($sformatf("case %0d loading %0d is %h expected %h", index, user,
                       set_loading[s*256 + user*16 +: 16], vectors[base + 19 + user][15:0]));
      end
    end
    checked++;
  endtask

  // waits for a set, checks it and gives it back after a while
  task automatic serve_set(input int s, input int index, input int hold);
    while (!set_ready[s]) tick();
    check_set(s, index);
    idle_cycles(hold);
    check_set(s, index);
    set_release[s] <= 1'b1;
    tick();
    set_release[s] <= 1'b0;
    @(negedge clk);
    if (set_ready[s] !== 1'b0) fail("ready after release");
  endtask

  task automatic send_header(input int index, input int abort_at, input bit commit_at_start);
    int   base;
    int   s;
    base = index * FIELDS;
    s = int'(next_set);
    while (!set_free[s]) tick();
    hdr_start <= 1'b1;
    hdr_set   <= next_set;
    hdr_noise <= vectors[base][15:0];
    if (commit_at_start) begin
      cfg_committed <= vectors[base + 1][8:0] ^ 9'h1F3;
      cfg_req       <= 1'b1;
    end
    expected_config[s] = applied;
    tick();
    hdr_start <= 1'b0;
    hdr_noise <= 16'hxxxx;
    if (commit_at_start) begin
      tick();
      if (applied !== (vectors[base + 1][8:0] ^ 9'h1F3) || cfg_ack !== 1'b1) fail("commit at the header");
      cfg_req <= 1'b0;
      while (cfg_ack) tick();
    end
    for (int user = 0; user < 16; user++) begin
      idle_cycles($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
      if (user == abort_at) begin
        hdr_abort <= 1'b1;
        tick();
        hdr_abort <= 1'b0;
        return;
      end
      hdr_power_valid <= 1'b1;
      hdr_power_user  <= 4'(user);
      hdr_power       <= vectors[base + 3 + user][15:0];
      tick();
      hdr_power_valid <= 1'b0;
      hdr_power       <= 16'hxxxx;
    end
    idle_cycles($urandom_range(0, 2));
    hdr_done <= 1'b1;
    tick();
    hdr_done <= 1'b0;
    next_set = !next_set;
    if (!commit_at_start) begin
      fork
        serve_set(s, index, $urandom_range(0, 700));
      join_none
    end
  endtask

  initial begin
    int index;
    bit aborted;
    $readmemh("build/inputs/order_vectors.hex", vectors);
    rst_n           = 1'b0;
    hdr_start       = 1'b0;
    hdr_set         = 1'b0;
    hdr_noise       = 16'd0;
    hdr_power_valid = 1'b0;
    hdr_power_user  = 4'd0;
    hdr_power       = 16'd0;
    hdr_done        = 1'b0;
    hdr_abort       = 1'b0;
    cfg_req         = 1'b0;
    cfg_committed   = 9'h0A1;
    set_release     = 2'b00;
    idle_cycles(3);
    if (applied !== 9'h103 || cfg_ack !== 1'b0 || set_ready !== 2'b00) fail("reset values");
    rst_n <= 1'b1;
    tick();
    if (applied !== 9'h0A1) fail($sformatf("no copy after reset, applied %h", applied));
    if (cfg_ack !== 1'b0) fail("ack without request");

    index = 0;
    while (index < CASES) begin
      if (index % 17 == 5 && !aborted) begin
        // header discarded part way, the set must come back
        commit(vectors[index * FIELDS + 1][8:0]);
        send_header(index, $urandom_range(0, 15), 1'b0);
        aborted = 1'b1;
      end else if (index % 23 == 9) begin
        // commit taken in the cycle of the header: the header keeps the old set
        commit(vectors[index * FIELDS + 1][8:0] ^ 9'h1F3);
        commit(vectors[index * FIELDS + 1][8:0]);
        fork
          send_header(index, 16, 1'b1);
        join
        serve_set(1 - int'(next_set), index, $urandom_range(0, 50));
        index++;
      end else begin
        commit(vectors[index * FIELDS + 1][8:0]);
        send_header(index, 16, 1'b0);
        index++;
        aborted = 1'b0;
      end
    end
    while (set_free != 2'b11) tick();
    idle_cycles(5);

    // a register port reset changes the committed set without a request, and the core keeps its own
    begin
      logic [8:0] kept;
      kept = applied;
      cfg_committed <= ~kept;
      idle_cycles(20);
      if (applied !== kept) fail("applied followed the committed set without a request");
      commit(9'h0F2);
      cfg_committed <= 9'h103;
      idle_cycles(5);
      if (applied !== 9'h0F2) fail("applied changed after the committed set was reset");
    end

    // a core reset copies the committed set once more
    cfg_committed <= 9'h152;
    rst_n <= 1'b0;
    idle_cycles(2);
    if (applied !== 9'h103 || set_ready !== 2'b00 || set_free !== 2'b11) fail("values in reset");
    rst_n <= 1'b1;
    idle_cycles(2);
    if (applied !== 9'h152) fail("no copy after the second reset");

    $display("FIGURE order_set_checks %0d", checked);
    $display("FIGURE order_ready_cycles_max %0d", worst);
    if (errors == 0 && checked == 2 * CASES) $display("BENCH PASS");
    else $display("BENCH FAIL errors %0d checked %0d", errors, checked);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
