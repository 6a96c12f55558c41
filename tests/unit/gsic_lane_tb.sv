`timescale 1ns / 1ps

module gsic_lane_tb;

  localparam int LANES = 2;
  localparam int NREAD = LANES + 1;
  localparam int WORDS = 392;
  localparam int SLOTS = 5;
  localparam int MAX_TASKS = 8192;
  localparam int MAX_WRITES = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // residual buffer ports
  logic                in_wr_valid;
  logic                in_wr_ready;
  logic [7:0]          in_wr_addr;
  logic [31:0]         in_wr_i;
  logic [31:0]         in_wr_q;
  logic [LANES-1:0]    rmw_rd_req;
  logic [LANES*8-1:0]  rmw_rd_addr;
  logic [LANES-1:0]    rmw_rd_gnt;
  logic [LANES-1:0]    rmw_rd_valid;
  logic [LANES*32-1:0] rmw_rd_i;
  logic [LANES*32-1:0] rmw_rd_q;
  logic [LANES-1:0]    rmw_wr_req;
  logic [LANES*8-1:0]  rmw_wr_addr;
  logic [LANES*32-1:0] rmw_wr_i;
  logic [LANES*32-1:0] rmw_wr_q;
  logic [LANES-1:0]    rmw_wr_gnt;
  logic                sv_rd_req;
  logic [7:0]          sv_rd_addr;
  logic                sv_rd_gnt;
  logic                sv_rd_valid;
  logic [31:0]         sv_rd_i;
  logic [31:0]         sv_rd_q;

  // correlation read ports, requester 0 is driven here
  logic [NREAD-1:0]    rd_req;
  logic [NREAD*7-1:0]  rd_symbol;
  logic [NREAD*9-1:0]  rd_word;
  logic [NREAD-1:0]    rd_gnt;
  logic [NREAD-1:0]    rd_valid;
  logic [NREAD*32-1:0] rd_data;

  // task ports
  logic [LANES-1:0]    task_valid;
  logic [LANES-1:0]    task_ready;
  logic [255:0]        task_word [LANES];
  logic [5:0]          task_tag [LANES];
  logic [LANES-1:0]    done_valid;
  logic [LANES*6-1:0]  done_tag;

  gsic_res_buf #(
    .LANES (LANES)
  ) u_res_buf (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_wr_valid  (in_wr_valid),
    .in_wr_ready  (in_wr_ready),
    .in_wr_addr   (in_wr_addr),
    .in_wr_i      (in_wr_i),
    .in_wr_q      (in_wr_q),
    .rmw_rd_req   (rmw_rd_req),
    .rmw_rd_addr  (rmw_rd_addr),
    .rmw_rd_gnt   (rmw_rd_gnt),
    .rmw_rd_valid (rmw_rd_valid),
    .rmw_rd_i     (rmw_rd_i),
    .rmw_rd_q     (rmw_rd_q),
    .rmw_wr_req   (rmw_wr_req),
    .rmw_wr_addr  (rmw_wr_addr),
    .rmw_wr_i     (rmw_wr_i),
    .rmw_wr_q     (rmw_wr_q),
    .rmw_wr_gnt   (rmw_wr_gnt),
    .sv_rd_req    (sv_rd_req),
    .sv_rd_addr   (sv_rd_addr),
    .sv_rd_gnt    (sv_rd_gnt),
    .sv_rd_valid  (sv_rd_valid),
    .sv_rd_i      (sv_rd_i),
    .sv_rd_q      (sv_rd_q)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gsic_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .task_valid       (task_valid[l]),
      .task_ready       (task_ready[l]),
      .task_target      (task_word[l][7:0]),
      .task_count       (task_word[l][10:8]),
      .task_tag         (task_tag[l]),
      .task_coef_symbol (task_word[l][42:15]),
      .task_coef_word   (task_word[l][78:43]),
      .task_coef_conj   (task_word[l][14:11]),
      .task_src_i       (task_word[l][150:79]),
      .task_src_q       (task_word[l][222:151]),
      .rd_req           (rd_req[l+1]),
      .rd_symbol        (rd_symbol[(l+1)*7 +: 7]),
      .rd_word          (rd_word[(l+1)*9 +: 9]),
      .rd_gnt           (rd_gnt[l+1]),
      .rd_valid         (rd_valid[l+1]),
      .rd_data          (rd_data[(l+1)*32 +: 32]),
      .rmw_rd_req       (rmw_rd_req[l]),
      .rmw_rd_addr      (rmw_rd_addr[l*8 +: 8]),
      .rmw_rd_gnt       (rmw_rd_gnt[l]),
      .rmw_rd_valid     (rmw_rd_valid[l]),
      .rmw_rd_i         (rmw_rd_i[l*32 +: 32]),
      .rmw_rd_q         (rmw_rd_q[l*32 +: 32]),
      .rmw_wr_req       (rmw_wr_req[l]),
      .rmw_wr_addr      (rmw_wr_addr[l*8 +: 8]),
      .rmw_wr_i         (rmw_wr_i[l*32 +: 32]),
      .rmw_wr_q         (rmw_wr_q[l*32 +: 32]),
      .rmw_wr_gnt       (rmw_wr_gnt[l]),
      .done_valid       (done_valid[l]),
      .done_tag         (done_tag[l*6 +: 6])
    );
  end

  // vectors
  logic [31:0]  corr [SLOTS*WORDS];
  logic [63:0]  initial_words [256];
  logic [63:0]  expected [256];
  logic [255:0] tasks [MAX_TASKS];
  logic [71:0]  writes [MAX_WRITES];
  logic [31:0]  counts [2];
  int           task_count;
  int           write_count;
  string        folder;
  int           quiet;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/gsic_lane";
    end
    quiet = $test$plusargs("quiet") ? 1 : 0;
    counts[0] = 0;
    counts[1] = 0;
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/corr.hex"}, corr);
    $readmemh({folder, "/initial.hex"}, initial_words);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/tasks.hex"}, tasks);
    if (counts[1] != 0) begin
      $readmemh({folder, "/writes.hex"}, writes);
    end
    task_count = int'(counts[0]);
    write_count = int'(counts[1]);
  end

  int cycle;
  int errors;
  int fast;
  bit no_conflicts;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // correlation buffer stand-in: the lowest requester wins a bank, data two cycles later
  logic [NREAD-1:0]    grant_d1;
  logic [NREAD-1:0]    grant_d2;
  logic [NREAD*32-1:0] data_d1;
  logic [NREAD*32-1:0] data_d2;

  always_comb begin
    for (int r = 0; r < NREAD; r++) begin
      rd_gnt[r] = rd_req[r];
      for (int lower = 0; lower < r; lower++) begin
        if (rd_req[lower] && rd_word[lower*9 +: 2] == rd_word[r*9 +: 2] && !no_conflicts) begin
          rd_gnt[r] = 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    grant_d1 <= rst_n ? rd_gnt : '0;
    grant_d2 <= rst_n ? grant_d1 : '0;
    for (int r = 0; r < NREAD; r++) begin
      data_d1[r*32 +: 32] <= rd_gnt[r]
        ? corr[(int'(rd_symbol[r*7 +: 7]) % SLOTS) * WORDS + int'(rd_word[r*9 +: 9])]
        : $urandom;
    end
    data_d2 <= data_d1;
    if (fast == 0) begin
      rd_req[0] <= ($urandom % 100) < 25;
    end else begin
      rd_req[0] <= 1'b0;
    end
    rd_symbol[6:0] <= 7'($urandom % 80);
    rd_word[8:0] <= 9'($urandom % WORDS);
  end

  assign rd_valid = grant_d2;
  assign rd_data = data_d2;

  // task drivers: payload held while valid and not ready
  int issued;
  int done_count;
  int terms;
  int first_accept;
  int last_done;
  int lane_tags [LANES][$];

  always @(posedge clk) begin
    if (!rst_n) begin
      task_valid <= '0;
      issued <= 0;
    end else begin
      automatic int next = issued;
      for (int l = 0; l < LANES; l++) begin
        if (task_valid[l] && task_ready[l]) begin
          if (first_accept < 0) begin
            first_accept = cycle;
          end
        end
        if ((!task_valid[l] || task_ready[l]) && next < task_count && started
            && (fast != 0 || ($urandom % 100) < 70)) begin
          task_valid[l] <= 1'b1;
          task_word[l] <= tasks[next];
          task_tag[l] <= 6'(next);
          lane_tags[l].push_back(next % 64);
          terms += int'(tasks[next][10:8]);
          next++;
        end else if (task_valid[l] && task_ready[l]) begin
          task_valid[l] <= 1'b0;
          task_word[l] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end
      issued <= next;
    end
  end

  logic [LANES-1:0] task_waiting;
  logic [255:0]     task_waiting_word [LANES];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (task_waiting[l] && task_word[l] != task_waiting_word[l]) begin
          $display("BENCH FAIL task payload changed while offered");
          errors++;
        end
        task_waiting[l] <= task_valid[l] && !task_ready[l];
        task_waiting_word[l] <= task_word[l];
        if (done_valid[l]) begin
          if (lane_tags[l].size() == 0 || lane_tags[l][0] != int'(done_tag[l*6 +: 6])) begin
            $display("BENCH FAIL lane %0d done tag %0d out of order at cycle %0d", l, done_tag[l*6 +: 6], cycle);
            errors++;
          end else begin
            void'(lane_tags[l].pop_front());
          end
          done_count++;
          last_done = cycle;
        end
      end
    end
  end

  // hazard monitor: no read of a word between a lane's read and its write
  int flight [256];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (rmw_wr_gnt[l]) begin
          flight[rmw_wr_addr[l*8 +: 8]]--;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (rmw_rd_gnt[l]) begin
          if (flight[rmw_rd_addr[l*8 +: 8]] != 0) begin
            $display("BENCH FAIL read of word %h in flight at cycle %0d", rmw_rd_addr[l*8 +: 8], cycle);
            errors++;
          end
          flight[rmw_rd_addr[l*8 +: 8]]++;
        end
      end
      if ($countones(rmw_rd_gnt) + int'(sv_rd_gnt) > 1 || (sv_rd_req && rmw_rd_gnt != '0)) begin
        $display("BENCH FAIL two residual reads granted at cycle %0d", cycle);
        errors++;
      end
      if (in_wr_valid && in_wr_ready && rmw_wr_req != '0) begin
        $display("BENCH FAIL input write taken with a lane write at cycle %0d", cycle);
        errors++;
      end
    end
  end

  // input writes and solver reads
  logic started;
  int   written;
  int   dump_address;
  logic dumping;
  logic [7:0] sv_addr_d1;
  logic [7:0] sv_addr_d2;
  logic       sv_check_d1;
  logic       sv_check_d2;
  int   checked;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_wr_valid <= 1'b0;
      written <= 0;
    end else begin
      if (in_wr_valid && in_wr_ready) begin
        written <= written + 1;
      end
      if (!in_wr_valid || in_wr_ready) begin
        if (!started && written + int'(in_wr_valid) < 256) begin
          in_wr_valid <= 1'b1;
          in_wr_addr <= 8'(written + int'(in_wr_valid));
          {in_wr_q, in_wr_i} <= initial_words[written + int'(in_wr_valid)];
        end else if (started && written - 256 + int'(in_wr_valid) < write_count && ($urandom % 100) < 5) begin
          in_wr_valid <= 1'b1;
          {in_wr_addr, in_wr_q, in_wr_i} <= writes[written - 256 + int'(in_wr_valid)];
        end else begin
          in_wr_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sv_rd_req <= 1'b0;
    end else if (dumping) begin
      sv_rd_req <= dump_address < 256;
      sv_rd_addr <= 8'(dump_address);
      dump_address <= dump_address + 1;
    end else begin
      sv_rd_req <= started && fast == 0 && ($urandom % 100) < 10;
      sv_rd_addr <= 8'(224 + $urandom % 32);
    end
    sv_addr_d1 <= sv_rd_addr;
    sv_addr_d2 <= sv_addr_d1;
    sv_check_d1 <= sv_rd_gnt;
    sv_check_d2 <= sv_check_d1;
    if (rst_n && sv_rd_valid) begin
      automatic logic [63:0] want = dumping ? expected[sv_addr_d2] : initial_words[sv_addr_d2];
      if (!sv_check_d2 || {sv_rd_q, sv_rd_i} != want) begin
        if (errors < 10 || quiet == 0) begin
          $display("residual %h: got %h want %h", sv_addr_d2, {sv_rd_q, sv_rd_i}, want);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    #1;
    cycle = 0;
    errors = 0;
    done_count = 0;
    terms = 0;
    first_accept = -1;
    last_done = 0;
    started = 1'b0;
    dumping = 1'b0;
    dump_address = 0;
    checked = 0;
    rd_req[0] = 1'b0;
    fast = $test$plusargs("fast") ? 1 : 0;
    no_conflicts = $test$plusargs("no_conflicts");
    for (int a = 0; a < 256; a++) begin
      flight[a] = 0;
    end
    task_waiting = '0;
    repeat (3) @(posedge clk);
    if (task_ready !== '0 || rmw_rd_req !== '0) begin
      $display("BENCH FAIL lane active in reset");
      errors++;
    end
    rst_n = 1'b1;
    fork
      begin
        wait (written == 256);
        @(posedge clk);
        started = 1'b1;
        wait (done_count == task_count && written == 256 + write_count);
        repeat (20) @(posedge clk);
        dumping = 1'b1;
        wait (checked >= 0 && dump_address > 256);
        repeat (6) @(posedge clk);
      end
      begin
        repeat (40 * MAX_TASKS) @(posedge clk);
        $display("BENCH FAIL watchdog: %0d of %0d tasks done", done_count, task_count);
        errors++;
      end
    join_any
    $display("%0d tasks with %0d terms, %0d residual reads checked, cycles %0d to %0d", done_count, terms,
             checked, first_accept, last_done);
    if (fast != 0) begin
      $display("terms per cycle over both lanes: %0.3f", real'(terms) / real'(last_done - first_accept));
    end
    if (errors == 0 && done_count == task_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
