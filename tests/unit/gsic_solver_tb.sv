`timescale 1ns / 1ps

module gsic_solver_tb;

  localparam int RECORD = 158;
  localparam int MAX_GROUPS = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        f_valid = 1'b0;
  logic        f_ready;
  logic [2:0]  f_size = '0;
  logic [15:0] f_users = '0;
  logic [6:0]  f_symbol = '0;
  logic [63:0] f_loading = '0;
  logic        f_done;
  logic        rd_req;
  logic [6:0]  rd_symbol;
  logic [8:0]  rd_word;
  logic        rd_gnt;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        s_valid = 1'b0;
  logic        s_ready;
  logic [31:0] s_addr = '0;
  logic        sv_rd_req;
  logic [7:0]  sv_rd_addr;
  logic        sv_rd_gnt;
  logic        sv_rd_valid;
  logic [31:0] sv_rd_i;
  logic [31:0] sv_rd_q;
  logic        x_valid;
  logic [1:0]  x_position;
  logic        x_last;
  logic [17:0] x_i;
  logic [17:0] x_q;

  gsic_solver dut (
    .clk, .rst_n, .scan_en(1'b0),
    .f_valid, .f_ready, .f_size, .f_users, .f_symbol, .f_loading, .f_done,
    .rd_req, .rd_symbol, .rd_word, .rd_gnt, .rd_valid, .rd_data,
    .s_valid, .s_ready, .s_addr,
    .sv_rd_req, .sv_rd_addr, .sv_rd_gnt, .sv_rd_valid, .sv_rd_i, .sv_rd_q,
    .x_valid, .x_position, .x_last, .x_i, .x_q
  );

  real period_ns = 12.66;
  always #(period_ns / 2.0) clk = ~clk;

  // one record a group: size, users, 4 loadings, 136 words, 4 residuals
  // (I, Q), 4 expected values (I, Q)
  logic [31:0] vectors [1 + MAX_GROUPS * RECORD];
  int groups;
  int stall_pct = 0;
  int gap_pct = 0;
  int resets = 0;
  int resets_done = 0;
  int errors = 0;
  int cycle = 0;

  function automatic logic [31:0] field(int group, int offset);
    return vectors[1 + group * RECORD + offset];
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors < 10) $display("BENCH FAIL %s", message);
  endtask

  // correlation words: granted unless stalled, data two cycles later
  int          factor_group = 0;
  logic        stall_rd = 1'b0;
  logic        stall_sv = 1'b0;
  logic [1:0]  rd_pipe_valid = '0;
  logic [31:0] rd_pipe_data [2];

  assign rd_gnt = rd_req & ~stall_rd;
  assign rd_valid = rd_pipe_valid[1];
  assign rd_data = rd_pipe_data[1];

  always @(posedge clk) begin
    stall_rd <= $urandom_range(99) < stall_pct;
    stall_sv <= $urandom_range(99) < stall_pct;
    rd_pipe_valid <= {rd_pipe_valid[0], rd_gnt};
    rd_pipe_data[1] <= rd_pipe_valid[0] ? rd_pipe_data[0] : $urandom;
    rd_pipe_data[0] <= field(factor_group, 6 + int'(rd_word));
    if (rst_n && rd_gnt && (rd_word > 9'd135 || rd_symbol != 7'(factor_group % 80))) begin
      fail($sformatf("word %0d of symbol %0d read for group %0d", rd_word, rd_symbol, factor_group));
    end
  end

  // residuals
  logic [31:0] res_i [256];
  logic [31:0] res_q [256];
  logic [1:0]  sv_pipe_valid = '0;
  logic [63:0] sv_pipe_data [2];

  assign sv_rd_gnt = sv_rd_req & ~stall_sv;
  assign sv_rd_valid = sv_pipe_valid[1];
  assign {sv_rd_q, sv_rd_i} = sv_pipe_data[1];

  always @(posedge clk) begin
    sv_pipe_valid <= {sv_pipe_valid[0], sv_rd_gnt};
    sv_pipe_data[1] <= sv_pipe_valid[0] ? sv_pipe_data[0] : {$urandom, $urandom};
    sv_pipe_data[0] <= {res_q[sv_rd_addr], res_i[sv_rd_addr]};
  end

  // figures by group size
  int f_start [MAX_GROUPS];
  int s_start [MAX_GROUPS];
  int f_min [5] = '{default: 1000};
  int f_max [5] = '{default: 0};
  int s_min [5] = '{default: 1000};
  int s_max [5] = '{default: 0};

  // session state, cleared at every reset
  int factored [$];
  int factor_next;
  int done_next;
  int solving;
  int solved;
  int next_position;

  task automatic factor_requests(int first);
    for (int g = first; g < groups; g++) begin
      int size;
      size = int'(field(g, 0));
      while ($urandom_range(99) < gap_pct) @(negedge clk);
      f_valid <= 1'b1;
      f_size <= 3'(size);
      f_symbol <= 7'(g % 80);
      for (int p = 0; p < 4; p++) begin
        f_users[4*p +: 4] <= (p < size) ? 4'(field(g, 1) >> (4 * p)) : 4'($urandom);
        f_loading[16*p +: 16] <= (p < size) ? 16'(field(g, 2 + p)) : 16'($urandom);
      end
      @(posedge clk);
      while (!f_ready) @(posedge clk);
      factor_group = g;
      f_start[g] = cycle;
      @(negedge clk);
      f_valid <= 1'b0;
      f_users <= 16'($urandom);
      f_loading <= {$urandom, $urandom};
    end
  endtask

  task automatic solve_requests(int first);
    for (int g = first; g < groups; g++) begin
      int size;
      while (factored.size() == 0) @(negedge clk);
      void'(factored.pop_front());
      while ($urandom_range(99) < gap_pct) @(negedge clk);
      size = int'(field(g, 0));
      for (int p = 0; p < 4; p++) begin
        logic [7:0] address;
        address = {4'(g), 4'(field(g, 1) >> (4 * p))};
        if (p < size) begin
          s_addr[8*p +: 8] <= address;
          res_i[address] = field(g, 142 + 2 * p);
          res_q[address] = field(g, 143 + 2 * p);
        end else begin
          s_addr[8*p +: 8] <= 8'($urandom);
        end
      end
      s_valid <= 1'b1;
      @(posedge clk);
      while (!s_ready) @(posedge clk);
      solving = g;
      s_start[g] = cycle;
      @(negedge clk);
      s_valid <= 1'b0;
      s_addr <= $urandom;
      while (solved <= g) @(negedge clk);
    end
  endtask

  task automatic monitor();
    forever begin
      @(posedge clk);
      if (f_done) begin
        int size;
        size = int'(field(done_next, 0));
        factored.push_back(done_next);
        if (cycle - f_start[done_next] < f_min[size]) f_min[size] = cycle - f_start[done_next];
        if (cycle - f_start[done_next] > f_max[size]) f_max[size] = cycle - f_start[done_next];
        done_next++;
      end
      if (x_valid) begin
        int size;
        logic [17:0] expect_i;
        logic [17:0] expect_q;
        if (solving < 0) begin
          fail("output with no solve");
        end else begin
          size = int'(field(solving, 0));
          if (next_position < 0) next_position = size - 1;
          expect_i = 18'(field(solving, 150 + 2 * int'(x_position)));
          expect_q = 18'(field(solving, 151 + 2 * int'(x_position)));
          if (int'(x_position) != next_position || x_last != (x_position == 2'd0)
              || x_i !== expect_i || x_q !== expect_q) begin
            fail($sformatf("group %0d size %0d position %0d (expected %0d): %h %h, expected %h %h",
                           solving, size, x_position, next_position, x_i, x_q, expect_i, expect_q));
          end
          next_position--;
          if (x_last) begin
            if (cycle - s_start[solving] < s_min[size]) s_min[size] = cycle - s_start[solving];
            if (cycle - s_start[solving] > s_max[size]) s_max[size] = cycle - s_start[solving];
            next_position = -1;
            solving = -1;
            solved++;
          end
        end
      end
    end
  endtask

  // runs the groups from first on; returns early at a reset
  task automatic session(int first, int reset_after);
    factored.delete();
    done_next = first;
    solving = -1;
    solved = first;
    next_position = -1;
    fork
      factor_requests(first);
      solve_requests(first);
      monitor();
    join_none
    fork
      begin
        while (solved < groups) @(posedge clk);
      end
      begin
        repeat (reset_after) @(posedge clk);
      end
    join_any
    disable fork;
  endtask

  string file;
  int seed;
  int first;

  initial begin
    if (!$value$plusargs("vectors=%s", file)) file = "build/solver/vectors/realistic.hex";
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("gap=%d", gap_pct));
    void'($value$plusargs("resets=%d", resets));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $readmemh(file, vectors);
    groups = int'(vectors[0]);
    if (groups == 0 || groups > MAX_GROUPS) begin
      $display("BENCH FAIL no vectors in %s", file);
      $finish;
    end

    fork
      begin
        first = 0;
        while (first < groups) begin
          repeat (2) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          @(negedge clk);
          if (!f_ready || s_ready || rd_req || sv_rd_req || x_valid || f_done) fail("not idle after reset");
          if (resets > 0) begin
            session(first, $urandom_range(groups * 60 / (resets + 1)) + 20);
            resets--;
          end else begin
            session(first, groups * 200 + 1000);
          end
          if (solved < groups) begin
            // reset in mid flight: start again after the last group solved
            @(negedge clk);
            rst_n = 1'b0;
            resets_done++;
            f_valid = 1'b0;
            s_valid = 1'b0;
            #1;
            if (x_valid || f_done || rd_req || sv_rd_req) fail("outputs active in reset");
          end
          first = solved;
        end
      end
      begin
        repeat (groups * 300 + 5000) @(posedge clk);
        fail($sformatf("watchdog, %0d of %0d groups solved", solved, groups));
      end
    join_any

    for (int n = 1; n <= 4; n++) begin
      if (f_max[n] > 0) begin
        $display("size %0d: F %0d to %0d cycles, S %0d to %0d cycles", n, f_min[n], f_max[n], s_min[n], s_max[n]);
      end
    end
    $display("%s: %0d groups, %0d errors (stalls %0d%%, gaps %0d%%, %0d resets in flight)",
             file, groups, errors, stall_pct, gap_pct, resets_done);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
