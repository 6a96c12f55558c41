`timescale 1ns / 1ps

module gsic_sched_tb;

  parameter int LANES          = 2;
  localparam int SLOT_WORDS   = 48;
  localparam int SYMBOL_WORDS = 408;
  localparam int MAX_SLOTS    = 64;
  localparam int MAX_SYMBOLS  = 400;
  localparam int MAX_OUTPUTS  = 8192;
  localparam int QUEUE        = 16;
  localparam longint PIVOT_MAX = (64'sd1 <<< 17) - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [6:0]          avail_ptr = '0;
  logic                slot_valid = 1'b0;
  logic                slot_set = 1'b0;
  logic [6:0]          slot_first = '0;
  logic [7:0]          slot_count = '0;
  logic                slot_final = 1'b0;
  logic                end_valid = 1'b0;
  logic [6:0]          end_ptr = '0;
  logic [6:0]          res_free_ptr;
  logic [6:0]          corr_free_ptr;
  logic [1:0]          set_ready = '0;
  logic [127:0]        set_users = '0;
  logic [5:0]          set_size = '0;
  logic [511:0]        set_loading = '0;
  logic [7:0]          set_shift = '0;
  logic [1:0]          set_cancel = '0;
  logic [1:0]          set_release;
  logic                f_valid;
  logic                f_ready;
  logic [2:0]          f_size;
  logic [15:0]         f_users;
  logic [6:0]          f_symbol;
  logic [63:0]         f_loading;
  logic                f_done = 1'b0;
  logic                s_valid;
  logic                s_ready;
  logic [31:0]         s_addr;
  logic                x_valid = 1'b0;
  logic [1:0]          x_position = '0;
  logic                x_last = 1'b0;
  logic [17:0]         x_i = '0;
  logic [17:0]         x_q = '0;
  logic [LANES-1:0]    task_valid;
  logic [LANES-1:0]    task_ready;
  logic [LANES*8-1:0]  task_target;
  logic [LANES*3-1:0]  task_count;
  logic [LANES*6-1:0]  task_tag;
  logic [LANES*28-1:0] task_coef_symbol;
  logic [LANES*36-1:0] task_coef_word;
  logic [LANES*4-1:0]  task_coef_conj;
  logic [LANES*72-1:0] task_src_i;
  logic [LANES*72-1:0] task_src_q;
  logic [LANES-1:0]    done_valid;
  logic [LANES*6-1:0]  done_tag;
  logic                fmt_valid;
  logic [3:0]          fmt_user;
  logic                fmt_first;
  logic [3:0]          fmt_shift;
  logic [17:0]         fmt_i;
  logic [17:0]         fmt_q;
  logic                out_pop = 1'b0;
  logic [7:0]          turnaround_max;
  logic                turnaround_clear = 1'b0;
  logic                slot_retired;
  logic [15:0]         slots_count;

  gsic_sched #(.LANES(LANES)) dut (.*, .rst_cross_n(rst_n), .scan_en(1'b0));

  // run data
  string       folder;
  logic [31:0] meta [4];
  logic [31:0] slot_data [MAX_SLOTS*SLOT_WORDS];
  logic [31:0] symbol_data [MAX_SYMBOLS*SYMBOL_WORDS];
  logic [31:0] expect_data [MAX_OUTPUTS*3];
  int          slots;
  int          symbols;
  int          outputs;
  int          pace;
  int          seed;
  int          out_ready_percent;
  int          lane_stall_percent;
  int          lane_latency_max;
  int          beat_words;
  int          factor_cycles;
  int          solve_cycles;
  int          errors = 0;
  int          now = 0;
  int          received = 0;
  int          last_progress = 0;

  always @(posedge clk) begin
    now <= now + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at cycle %0d: %s", now, message);
    end
  endtask

  function automatic int mod80(input int value);
    return ((value % 80) + 80) % 80;
  endfunction

  function automatic longint low16(input logic [31:0] word);
    return longint'(signed'(word[15:0]));
  endfunction

  function automatic longint high16(input logic [31:0] word);
    return longint'(signed'(word[31:16]));
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic int r0_index(input int j, input int k);
    return 16 * j - j * (j - 1) / 2 + (k - j);
  endfunction

  // memories shared by the stand-ins
  logic [31:0] corr_word [5][392];
  int          corr_symbol [5];
  bit          corr_complete [5];
  logic [31:0] res_i [256];
  logic [31:0] res_q [256];
  int          res_symbol [16];
  bit          res_complete [16];
  int          in_flight [256];
  bit [1:0]    set_free = 2'b11;
  int          releases = 0;
  int          retired_pulses = 0;
  int          avail_time [MAX_SYMBOLS];
  int          delivered_total = 0;
  int          symbol_now = 0;
  int          slots_with_symbols = 0;
  bit          inputs_done = 1'b0;

  initial begin
    for (int slot = 0; slot < 5; slot++) begin
      corr_symbol[slot] = -1;
      corr_complete[slot] = 1'b0;
    end
    for (int ring = 0; ring < 16; ring++) begin
      res_symbol[ring] = -1;
      res_complete[ring] = 1'b0;
    end
    for (int word = 0; word < 256; word++) begin
      in_flight[word] = 0;
    end
  end

  always @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (set_release[set]) begin
        if (set_free[set]) begin
          fail($sformatf("set %0d released twice", set));
        end
        set_free[set] = 1'b1;
        set_ready[set] <= 1'b0;
        releases++;
      end
    end
    if (slot_retired) begin
      retired_pulses++;
    end
  end

  // despread and correlation inputs, and the slot sets
  task automatic deliver(input int index);
    int ring;
    int corr_slot;
    int base;
    ring = symbol_now % 16;
    corr_slot = symbol_now % 5;
    base = index * SYMBOL_WORDS;
    while (!(mod80(symbol_now - int'(res_free_ptr)) < 16 && mod80(symbol_now - int'(corr_free_ptr)) < 5
             && (index == 0 || now >= avail_time[index - 1] + pace))) begin
      @(negedge clk);
    end
    res_symbol[ring] = symbol_now;
    res_complete[ring] = 1'b0;
    corr_symbol[corr_slot] = symbol_now;
    corr_complete[corr_slot] = 1'b0;
    for (int beat = 0; beat * beat_words < 392; beat++) begin
      @(negedge clk);
      if (beat < 16) begin
        res_i[ring * 16 + beat] = {symbol_data[base + beat][15:0], 16'h0000};
        res_q[ring * 16 + beat] = {symbol_data[base + beat][31:16], 16'h0000};
      end
      for (int word = beat * beat_words; word < (beat + 1) * beat_words && word < 392; word++) begin
        corr_word[corr_slot][word] = symbol_data[base + 16 + word];
      end
    end
    res_complete[ring] = 1'b1;
    corr_complete[corr_slot] = 1'b1;
    avail_time[index] = now;
    symbol_now = mod80(symbol_now + 1);
    avail_ptr = 7'(symbol_now);
    last_progress = now;
  endtask

  // a framing error: part of the next symbol arrives, then the burst ends
  task automatic partial_symbol();
    int ring;
    int corr_slot;
    ring = symbol_now % 16;
    corr_slot = symbol_now % 5;
    if (mod80(symbol_now - int'(res_free_ptr)) < 16) begin
      res_symbol[ring] = 1000;
      res_complete[ring] = 1'b0;
      for (int user = 0; user < 7; user++) begin
        res_i[ring * 16 + user] = $urandom;
        res_q[ring * 16 + user] = $urandom;
      end
    end
    if (mod80(symbol_now - int'(corr_free_ptr)) < 5) begin
      corr_symbol[corr_slot] = 1000;
      corr_complete[corr_slot] = 1'b0;
      for (int word = 0; word < 50; word++) begin
        corr_word[corr_slot][word] = $urandom;
      end
    end
    @(negedge clk);
  endtask

  task automatic end_burst();
    end_ptr = 7'(symbol_now);
    end_valid = 1'b1;
    @(negedge clk);
    end_valid = 1'b0;
  endtask

  initial begin : inputs
    int base;
    int set;
    int delivered;
    wait (rst_n);
    repeat (3) @(negedge clk);
    for (int slot = 0; slot < slots; slot++) begin
      base = slot * SLOT_WORDS;
      set = slot % 2;
      delivered = int'(slot_data[base + 1]);
      while (!set_free[set]) begin
        @(negedge clk);
      end
      set_free[set] = 1'b0;
      for (int position = 0; position < 16; position++) begin
        set_users[set * 64 + position * 4 +: 4] = slot_data[base + 8 + position][3:0];
        set_loading[set * 256 + position * 16 +: 16] = slot_data[base + 24 + position][15:0];
      end
      set_size[set * 3 +: 3] = slot_data[base + 4][2:0];
      set_shift[set * 4 +: 4] = slot_data[base + 5][3:0];
      set_cancel[set] = slot_data[base + 6][0];
      fork
        begin
          automatic int ready_set = set;
          automatic int wait_cycles = $urandom_range(0, 600);
          repeat (wait_cycles) @(negedge clk);
          set_ready[ready_set] = 1'b1;
        end
      join_none
      @(negedge clk);
      slot_valid = 1'b1;
      slot_set = set[0];
      slot_first = 7'(symbol_now);
      slot_count = slot_data[base][7:0];
      slot_final = slot_data[base + 2][0];
      @(negedge clk);
      slot_valid = 1'b0;
      if (delivered > 0) begin
        slots_with_symbols++;
      end
      for (int count = 0; count < delivered; count++) begin
        deliver(delivered_total);
        delivered_total++;
      end
      if (slot_data[base + 3][0]) begin
        partial_symbol();
        end_burst();
      end else if (slot_data[base + 2][0]) begin
        end_burst();
      end
    end
    inputs_done = 1'b1;
  end

  // solver: factor engine, two results, solve engine, and the model's
  // arithmetic. four result slots, so that a factorization never overwrites
  // the one being solved
  longint recip_table [64];

  initial begin
    for (int index = 0; index < 64; index++) begin
      recip_table[index] = (((64'sd1 <<< 24) / (129 + 2 * index)) + 1) >>> 1;
    end
  end

  longint lower_re [4][4][4];
  longint lower_im [4][4][4];
  longint recip_q [4][4];
  int     recip_lz [4][4];
  int     result_size [4];
  int     result_symbol [4];
  int     result_users [4][4];

  int     factor_busy = 0;
  int     factor_timer = 0;
  int     results = 0;
  int     result_write = 0;
  int     result_read = 0;
  int     solve_busy = 0;
  int     solve_timer = 0;
  int     solve_slot = 0;
  int     solve_size = 0;
  int     solve_symbol = 0;
  int     solve_addr [4];
  longint solve_x_re [4];
  longint solve_x_im [4];
  int     solve_out = 0;

  assign f_ready = factor_busy == 0 && results < 2;
  assign s_ready = solve_busy == 0 && results > 0;

  task automatic compute_factor(input int slot);
    longint unscaled_re [4][4];
    longint unscaled_im [4][4];
    longint diagonal;
    longint entry_re;
    longint entry_im;
    longint term_re;
    longint term_im;
    longint pivot;
    longint normal;
    longint estimate;
    longint error;
    longint q;
    int     bits;
    int     lz;
    int     corr_slot;
    int     size;
    int     users [4];
    corr_slot = int'(f_symbol) % 5;
    size = int'(f_size);
    if (corr_symbol[corr_slot] != int'(f_symbol) || !corr_complete[corr_slot]) begin
      fail($sformatf("factor of symbol %0d before its correlations are complete", f_symbol));
    end
    for (int position = 0; position < 4; position++) begin
      users[position] = int'(f_users[position * 4 +: 4]);
      result_users[slot][position] = users[position];
    end
    result_size[slot] = size;
    result_symbol[slot] = int'(f_symbol);
    for (int j = 0; j < size; j++) begin
      diagonal = low16(corr_word[corr_slot][r0_index(users[j], users[j])]) + longint'(f_loading[j * 16 +: 16]);
      for (int m = 0; m < j; m++) begin
        term_re = unscaled_re[j][m] * lower_re[slot][j][m] + unscaled_im[j][m] * lower_im[slot][j][m];
        diagonal -= rnd(term_re, 14);
      end
      pivot = diagonal < 1 ? 1 : (diagonal > PIVOT_MAX ? PIVOT_MAX : diagonal);
      bits = 0;
      for (longint rest = pivot; rest > 0; rest = rest >>> 1) begin
        bits++;
      end
      lz = 17 - bits;
      normal = pivot <<< lz;
      estimate = recip_table[int'((normal >>> 10) & 63)];
      error = ((64'sd1 <<< 33) - normal * estimate) >>> 16;
      q = (estimate * error) >>> 16;
      recip_q[slot][j] = q > 65535 ? 65535 : q;
      recip_lz[slot][j] = lz;
      for (int i = j + 1; i < size; i++) begin
        if (users[i] <= users[j]) begin
          entry_re = low16(corr_word[corr_slot][r0_index(users[i], users[j])]);
          entry_im = high16(corr_word[corr_slot][r0_index(users[i], users[j])]);
        end else begin
          entry_re = low16(corr_word[corr_slot][r0_index(users[j], users[i])]);
          entry_im = -high16(corr_word[corr_slot][r0_index(users[j], users[i])]);
        end
        for (int m = 0; m < j; m++) begin
          term_re = unscaled_re[i][m] * lower_re[slot][j][m] + unscaled_im[i][m] * lower_im[slot][j][m];
          term_im = unscaled_im[i][m] * lower_re[slot][j][m] - unscaled_re[i][m] * lower_im[slot][j][m];
          entry_re -= rnd(term_re, 14);
          entry_im -= rnd(term_im, 14);
        end
        unscaled_re[i][j] = sat(entry_re, 18);
        unscaled_im[i][j] = sat(entry_im, 18);
        lower_re[slot][i][j] = sat(rnd(unscaled_re[i][j] * recip_q[slot][j], 18 - lz), 18);
        lower_im[slot][i][j] = sat(rnd(unscaled_im[i][j] * recip_q[slot][j], 18 - lz), 18);
      end
    end
  endtask

  task automatic compute_solve();
    longint forward_re [4];
    longint forward_im [4];
    longint scaled_re [4];
    longint scaled_im [4];
    longint value_re;
    longint value_im;
    int     slot;
    int     ring;
    slot = solve_slot;
    for (int i = 0; i < solve_size; i++) begin
      ring = solve_addr[i] / 16;
      if (res_symbol[ring] != solve_symbol || !res_complete[ring]) begin
        fail($sformatf("solve of symbol %0d reads ring slot %0d holding %0d", solve_symbol, ring, res_symbol[ring]));
      end
      if (in_flight[solve_addr[i]] != 0) begin
        fail($sformatf("solve reads residual %0h with a lane update in flight", solve_addr[i]));
      end
      value_re = sat(rnd(longint'(signed'(res_i[solve_addr[i]])), 14), 18);
      value_im = sat(rnd(longint'(signed'(res_q[solve_addr[i]])), 14), 18);
      for (int k = 0; k < i; k++) begin
        value_re -= rnd(lower_re[slot][i][k] * forward_re[k] - lower_im[slot][i][k] * forward_im[k], 14);
        value_im -= rnd(lower_re[slot][i][k] * forward_im[k] + lower_im[slot][i][k] * forward_re[k], 14);
      end
      forward_re[i] = sat(value_re, 18);
      forward_im[i] = sat(value_im, 18);
    end
    for (int i = 0; i < solve_size; i++) begin
      scaled_re[i] = sat(rnd(forward_re[i] * recip_q[slot][i], 18 - recip_lz[slot][i]), 18);
      scaled_im[i] = sat(rnd(forward_im[i] * recip_q[slot][i], 18 - recip_lz[slot][i]), 18);
    end
    for (int i = solve_size - 1; i >= 0; i--) begin
      value_re = scaled_re[i];
      value_im = scaled_im[i];
      for (int k = i + 1; k < solve_size; k++) begin
        value_re -= rnd(lower_re[slot][k][i] * solve_x_re[k] + lower_im[slot][k][i] * solve_x_im[k], 14);
        value_im -= rnd(lower_re[slot][k][i] * solve_x_im[k] - lower_im[slot][k][i] * solve_x_re[k], 14);
      end
      solve_x_re[i] = sat(value_re, 18);
      solve_x_im[i] = sat(value_im, 18);
    end
  endtask

  always @(posedge clk) begin
    f_done <= 1'b0;
    x_valid <= 1'b0;
    x_last <= 1'b0;

    if (f_valid && f_ready) begin
      compute_factor(result_write);
      factor_busy <= 1;
      factor_timer <= factor_cycles;
    end else if (factor_busy != 0) begin
      factor_timer <= factor_timer - 1;
      if (factor_timer == 1) begin
        if (corr_symbol[result_symbol[result_write] % 5] != result_symbol[result_write]) begin
          fail("correlations overwritten during a factorization");
        end
        factor_busy <= 0;
        f_done <= 1'b1;
        result_write <= (result_write + 1) % 4;
      end
    end

    if (s_valid && s_ready) begin
      solve_busy <= 1;
      solve_timer <= 0;
      solve_slot = result_read;
      solve_size = result_size[result_read];
      solve_symbol = result_symbol[result_read];
      for (int position = 0; position < 4; position++) begin
        solve_addr[position] = int'(s_addr[position * 8 +: 8]);
        if (position < solve_size && (solve_addr[position] != (solve_symbol % 16) * 16 + result_users[result_read][position])) begin
          fail($sformatf("solve address %0h for user %0d of symbol %0d", solve_addr[position],
                         result_users[result_read][position], solve_symbol));
        end
        if (position < solve_size && in_flight[solve_addr[position]] != 0) begin
          fail("solve starts with a lane update in flight");
        end
      end
      result_read <= (result_read + 1) % 4;
    end else if (solve_busy != 0) begin
      solve_timer <= solve_timer + 1;
      if (solve_timer == 2) begin
        compute_solve();
        solve_out = solve_size - 1;
      end
      if (solve_timer >= solve_cycles && solve_out >= 0) begin
        x_valid <= 1'b1;
        x_position <= 2'(solve_out);
        x_i <= 18'(solve_x_re[solve_out]);
        x_q <= 18'(solve_x_im[solve_out]);
        x_last <= solve_out == 0;
        if (solve_out == 0) begin
          solve_busy <= 0;
        end
        solve_out = solve_out - 1;
      end
    end

    results <= results + int'(f_done) - int'(s_valid && s_ready);
  end


  // lanes: one term a cycle, update at the end of a random latency
  int          lane_count [LANES];
  int          lane_due [LANES][QUEUE];
  int          lane_target [LANES][QUEUE];
  int          lane_tag [LANES][QUEUE];
  int          lane_terms [LANES][QUEUE];
  int          lane_symbol [LANES][QUEUE];
  logic [35:0] lane_word [LANES][QUEUE];
  logic [3:0]  lane_conj [LANES][QUEUE];
  logic [71:0] lane_src_i [LANES][QUEUE];
  logic [71:0] lane_src_q [LANES][QUEUE];
  int          lane_free_at [LANES];
  int          tasks_done = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count[lane] = 0;
      lane_free_at[lane] = 0;
    end
  end

  task automatic lane_update(input int lane);
    longint acc_re;
    longint acc_im;
    longint coef_re;
    longint coef_im;
    longint source_re;
    longint source_im;
    int     symbol;
    int     corr_slot;
    int     target;
    int     ring;
    int     target_symbol;
    logic [31:0] word;
    symbol = lane_symbol[lane][0];
    target = lane_target[lane][0];
    corr_slot = symbol % 5;
    ring = target / 16;
    target_symbol = (symbol % 16 == ring) ? symbol : mod80(symbol - 1);
    if (mod80(target_symbol) % 16 != ring) begin
      fail($sformatf("task into ring slot %0d with coefficients of symbol %0d", ring, symbol));
    end
    if (res_symbol[ring] != target_symbol || !res_complete[ring]) begin
      fail($sformatf("task into symbol %0d while ring slot %0d holds %0d", target_symbol, ring, res_symbol[ring]));
    end
    if (corr_symbol[corr_slot] != symbol || !corr_complete[corr_slot]) begin
      fail($sformatf("task reads correlations of symbol %0d from a slot holding %0d", symbol, corr_symbol[corr_slot]));
    end
    acc_re = 0;
    acc_im = 0;
    for (int term = 0; term < lane_terms[lane][0]; term++) begin
      word = corr_word[corr_slot][lane_word[lane][0][term * 9 +: 9]];
      coef_re = low16(word);
      coef_im = lane_conj[lane][0][term] ? -high16(word) : high16(word);
      source_re = longint'(signed'(lane_src_i[lane][0][term * 18 +: 18]));
      source_im = longint'(signed'(lane_src_q[lane][0][term * 18 +: 18]));
      acc_re += coef_re * source_re - coef_im * source_im;
      acc_im += coef_re * source_im + coef_im * source_re;
    end
    res_i[target] = res_i[target] - 32'(acc_re);
    res_q[target] = res_q[target] - 32'(acc_im);
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       ready = 1'b0;
    logic       done = 1'b0;
    logic [5:0] tag = '0;

    assign task_ready[lane] = ready;
    assign done_valid[lane] = done;
    assign done_tag[lane * 6 +: 6] = tag;

    always @(posedge clk) begin
      int count;
      int due;
      done <= 1'b0;
      count = lane_count[lane];
      if (count > 0 && lane_due[lane][0] <= now) begin
        lane_update(lane);
        in_flight[lane_target[lane][0]]--;
        done <= 1'b1;
        tag <= 6'(lane_tag[lane][0]);
        for (int entry = 1; entry < count; entry++) begin
          lane_due[lane][entry - 1] = lane_due[lane][entry];
          lane_target[lane][entry - 1] = lane_target[lane][entry];
          lane_tag[lane][entry - 1] = lane_tag[lane][entry];
          lane_terms[lane][entry - 1] = lane_terms[lane][entry];
          lane_symbol[lane][entry - 1] = lane_symbol[lane][entry];
          lane_word[lane][entry - 1] = lane_word[lane][entry];
          lane_conj[lane][entry - 1] = lane_conj[lane][entry];
          lane_src_i[lane][entry - 1] = lane_src_i[lane][entry];
          lane_src_q[lane][entry - 1] = lane_src_q[lane][entry];
        end
        count--;
        tasks_done++;
      end
      if (task_valid[lane] && ready) begin
        due = now + int'(task_count[lane * 3 +: 3]) + 6 + $urandom_range(0, lane_latency_max);
        if (count > 0 && due <= lane_due[lane][count - 1]) begin
          due = lane_due[lane][count - 1] + 1;
        end
        lane_due[lane][count] = due;
        lane_target[lane][count] = int'(task_target[lane * 8 +: 8]);
        lane_tag[lane][count] = int'(task_tag[lane * 6 +: 6]);
        lane_terms[lane][count] = int'(task_count[lane * 3 +: 3]);
        lane_symbol[lane][count] = int'(task_coef_symbol[lane * 28 +: 7]);
        lane_word[lane][count] = task_coef_word[lane * 36 +: 36];
        lane_conj[lane][count] = task_coef_conj[lane * 4 +: 4];
        lane_src_i[lane][count] = task_src_i[lane * 72 +: 72];
        lane_src_q[lane][count] = task_src_q[lane * 72 +: 72];
        for (int term = 1; term < 4; term++) begin
          if (task_coef_symbol[lane * 28 + term * 7 +: 7] != task_coef_symbol[lane * 28 +: 7]) begin
            fail("terms of one task name different symbols");
          end
        end
        if (task_count[lane * 3 +: 3] == 3'd0 || task_count[lane * 3 +: 3] > 3'd4) begin
          fail("task with a bad term count");
        end
        in_flight[lane_target[lane][count]]++;
        lane_free_at[lane] = now + int'(task_count[lane * 3 +: 3]);
        count++;
      end
      lane_count[lane] = count;
      ready <= count < QUEUE - 1 && now + 1 >= lane_free_at[lane]
               && $urandom_range(0, 99) >= lane_stall_percent;
    end
  end

  // output FIFO of 16 entries with random back-pressure
  int  expect_queue [16][$];
  int  fifo_count = 0;

  always @(posedge clk) begin
    int     index;
    longint value_re;
    longint value_im;
    logic [7:0] data_i;
    logic [7:0] data_q;
    int     data;
    out_pop <= 1'b0;
    if (fifo_count > 0 && $urandom_range(0, 99) < out_ready_percent) begin
      fifo_count--;
      out_pop <= 1'b1;
    end
    if (fmt_valid) begin
      fifo_count++;
      if (fifo_count > 16) begin
        fail("output FIFO overflow");
      end
      received++;
      last_progress = now;
      if (expect_queue[fmt_user].size() == 0) begin
        fail($sformatf("unexpected soft symbol for user %0d", fmt_user));
      end else begin
        index = expect_queue[fmt_user].pop_front();
        value_re = longint'(signed'(fmt_i));
        value_im = longint'(signed'(fmt_q));
        data_i = 8'(sat(rnd(value_re, int'(fmt_shift)), 8));
        data_q = 8'(sat(rnd(value_im, int'(fmt_shift)), 8));
        data = int'({16'h0000, data_q, data_i});
        if (fmt_i != expect_data[index * 3 + 1][17:0] || fmt_q != expect_data[index * 3 + 2][17:0]) begin
          fail($sformatf("user %0d soft symbol %0d: x (%0d, %0d), expected (%0d, %0d)", fmt_user, index,
                         value_re, value_im, longint'(signed'(expect_data[index * 3 + 1][17:0])),
                         longint'(signed'(expect_data[index * 3 + 2][17:0]))));
        end
        if (data != int'(expect_data[index * 3][23:8])) begin
          fail($sformatf("user %0d soft symbol %0d: data %04h, expected %04h", fmt_user, index, data,
                         expect_data[index * 3][23:8]));
        end
        if (fmt_first != expect_data[index * 3][4]) begin
          fail($sformatf("user %0d soft symbol %0d: first flag %0d", fmt_user, index, fmt_first));
        end
      end
    end
  end

  // run
  initial begin
    int interval;
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "build/sched/mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("out_ready=%d", out_ready_percent)) begin
      out_ready_percent = 100;
    end
    if (!$value$plusargs("lane_stall=%d", lane_stall_percent)) begin
      lane_stall_percent = 0;
    end
    if (!$value$plusargs("lane_latency=%d", lane_latency_max)) begin
      lane_latency_max = 4;
    end
    if (!$value$plusargs("beat_words=%d", beat_words)) begin
      beat_words = 2;
    end
    // F and S of the solver's budget: 46 cycles to f_done, 70 to the last x
    if (!$value$plusargs("factor_cycles=%d", factor_cycles)) begin
      factor_cycles = 45;
    end
    if (!$value$plusargs("solve_cycles=%d", solve_cycles)) begin
      solve_cycles = 19;
    end
    void'($urandom(seed));
    $readmemh({folder, "/meta.hex"}, meta);
    slots = int'(meta[0]);
    symbols = int'(meta[1]);
    outputs = int'(meta[2]);
    pace = int'(meta[3]);
    $readmemh({folder, "/slots.hex"}, slot_data, 0, slots * SLOT_WORDS - 1);
    $readmemh({folder, "/symbols.hex"}, symbol_data, 0, symbols * SYMBOL_WORDS - 1);
    $readmemh({folder, "/expect.hex"}, expect_data, 0, outputs * 3 - 1);
    for (int index = 0; index < outputs; index++) begin
      expect_queue[expect_data[index * 3][3:0]].push_back(index);
    end
    $display("run %s: %0d slots, %0d symbols, %0d soft symbols, seed %0d", folder, slots, symbols, outputs, seed);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (!(inputs_done && received >= outputs)) begin
      @(negedge clk);
      if (now - last_progress > 30000) begin
        fail($sformatf("no progress: %0d of %0d soft symbols, %0d symbols in", received, outputs, delivered_total));
        break;
      end
    end
    repeat (400) @(negedge clk);

    if (received != outputs) begin
      fail($sformatf("%0d soft symbols, expected %0d", received, outputs));
    end
    for (int user = 0; user < 16; user++) begin
      if (expect_queue[user].size() != 0) begin
        fail($sformatf("user %0d misses %0d soft symbols", user, expect_queue[user].size()));
      end
    end
    if (set_free != 2'b11) begin
      fail($sformatf("sets not released: free %b", set_free));
    end
    if (releases != slots) begin
      fail($sformatf("%0d set releases for %0d slots", releases, slots));
    end
    if (int'(slots_count) != slots_with_symbols || retired_pulses != slots_with_symbols) begin
      fail($sformatf("slots_count %0d, pulses %0d, expected %0d", slots_count, retired_pulses, slots_with_symbols));
    end
    if (int'(res_free_ptr) != symbol_now || int'(corr_free_ptr) != symbol_now) begin
      fail($sformatf("free pointers %0d %0d, expected %0d", res_free_ptr, corr_free_ptr, symbol_now));
    end
    if (task_valid != '0 || tasks_done == 0) begin
      fail("lane tasks left over");
    end

    if (symbols > 40) begin
      interval = (avail_time[symbols - 20] - avail_time[20]) / (symbols - 40);
      $display("FIGURE cycles_per_symbol %0d", interval);
    end
    $display("FIGURE turnaround_max %0d", turnaround_max);
    if (turnaround_max > 8'd72) begin
      fail($sformatf("turnaround %0d exceeds 72 cycles", turnaround_max));
    end
    if (factor_cycles == 45 && solve_cycles == 19 && turnaround_max < 8'd67) begin
      fail($sformatf("turnaround %0d is below F plus S of a one-user group", turnaround_max));
    end
    $display("FIGURE lane_tasks %0d", tasks_done);

    turnaround_clear = 1'b1;
    repeat (2) @(negedge clk);
    turnaround_clear = 1'b0;
    @(negedge clk);
    if (turnaround_max != 8'd0) begin
      fail("turnaround not cleared");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
