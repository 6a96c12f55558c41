module gsic_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // factor request
  input  logic        f_valid,
  output logic        f_ready,
  input  logic [2:0]  f_size,
  input  logic [15:0] f_users,
  input  logic [6:0]  f_symbol,
  input  logic [63:0] f_loading,
  output logic        f_done,

  // zero-lag words, requester 0 of gsic_corr_buf
  output logic        rd_req,
  output logic [6:0]  rd_symbol,
  output logic [8:0]  rd_word,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  // solve request
  input  logic        s_valid,
  output logic        s_ready,
  input  logic [31:0] s_addr,

  // residuals, gsic_res_buf
  output logic        sv_rd_req,
  output logic [7:0]  sv_rd_addr,
  input  logic        sv_rd_gnt,
  input  logic        sv_rd_valid,
  input  logic [31:0] sv_rd_i,
  input  logic [31:0] sv_rd_q,

  // solver values
  output logic        x_valid,
  output logic [1:0]  x_position,
  output logic        x_last,
  output logic [17:0] x_i,
  output logic [17:0] x_q
);

  typedef struct packed {
    logic       recip;
    logic       init;
    logic [2:0] l_coef;
    logic       l_write;
    logic [2:0] l_entry;
    logic       c_start;
    logic [2:0] c_coef;
    logic       c_bypass;
    logic [5:0] c_value;
    logic       c_swap;
    logic [3:0] c_acc;
    logic       c_write;
    logic [3:0] c_dest;
    logic       c_sat;
    logic       q_write;
    logic [1:0] q_entry;
    logic       last;
  } factor_op_t;

  typedef struct packed {
    logic       c_start;
    logic [5:0] c_entry;
    logic       c_back;
    logic       c_scale;
    logic [1:0] c_recip;
    logic [1:0] c_coef;
    logic [1:0] c_coef_v;
    logic       c_hold;
    logic [2:0] c_acc;
    logic       v_write;
    logic [1:0] v_index;
    logic       x_out;
    logic [1:0] x_position;
    logic       last;
  } solve_op_t;

  localparam int FACTOR_STEPS = 40;
  localparam int SOLVE_STEPS = 32;

  // accumulators: pivot partials P1 to P3, then the real and imaginary
  // halves of E21, E31 and E32
  localparam logic [3:0] ACC_E21 = 4'd3;

  // Booth operand sources of the solve engine
  localparam logic [1:0] FROM_HOLD = 2'd0;
  localparam logic [1:0] FROM_V = 2'd1;
  localparam logic [1:0] FROM_MAC = 2'd2;
  localparam logic [2:0] ACC_FORWARD = 3'd4;

  // Schedules, one table entry for each group size and step. Column j of
  // the factorization starts at step 3 + 10 j with its pivot into
  // gsic_recip. q comes 5 steps later and the L column issues from then
  // on, the entry below the pivot first. Three steps after that entry the
  // term of the next pivot issues, followed by the E and pivot updates
  // that the column owes. The solve engine issues one link of the chain
  // w1, w2, w3, x3, x2, x1, x0 every 3 steps and fills the gaps with the
  // other terms.

  // entry of the lower triangle (i > j), the storage order of E and L
  function automatic logic [2:0] entry(int i, int j);
    return 3'((j == 0) ? i - 1 : (j == 1) ? i + 1 : 5);
  endfunction

  function automatic logic [3:0] half(int i, int j, int part);
    return 4'(2 * int'(entry(i, j)) - 3 + part);
  endfunction

  function automatic factor_op_t factor_op(int size, int step);
    factor_op_t op;
    int         t;
    int         first;
    op = '0;
    for (int j = 0; j < size; j++) begin
      first = 3 + 10 * j;
      if (step == first) begin
        op.recip = 1'b1;
        op.init = j == 0;
      end
      if (step == first + 5) begin
        op.q_write = 1'b1;
        op.q_entry = 2'(j);
      end

      // L column
      for (int i = j + 1; i < size; i++) begin
        t = first + 5 + (i - j - 1);
        if (step == t - 1) begin
          op.l_coef = entry(i, j);
        end
        if (step == t + 2) begin
          op.l_write = 1'b1;
          op.l_entry = entry(i, j);
        end
      end

      // next pivot term, then the updates that this column owes, the
      // complex ones in two halves
      if (j < size - 1) begin
        t = first + 8;
        if (step == t - 1) begin
          op.c_start = 1'b1;
          op.c_coef = entry(j + 1, j);
          op.c_bypass = 1'b1;
          op.c_value = 6'(1) << entry(j + 1, j);
        end
        if (step == t) begin
          op.c_acc = 4'(j);
        end
        for (int i = j + 2; i < size; i++) begin
          for (int part = 0; part < 2; part++) begin
            t++;
            if (step == t - 1) begin
              op.c_start = 1'b1;
              op.c_coef = entry(j + 1, j);
              op.c_value = 6'(1) << entry(i, j);
              op.c_swap = part == 1;
            end
            if (step == t) begin
              op.c_acc = half(i, j + 1, part);
            end
            if (step == t + 2) begin
              op.c_write = 1'b1;
              op.c_dest = half(i, j + 1, part);
              op.c_sat = 1'b1;
            end
          end
        end
        for (int k = j + 2; k < size; k++) begin
          t++;
          if (step == t - 1) begin
            op.c_start = 1'b1;
            op.c_coef = entry(k, j);
            op.c_value = 6'(1) << entry(k, j);
          end
          if (step == t) begin
            op.c_acc = 4'(k - 1);
          end
          if (step == t + 2) begin
            op.c_write = 1'b1;
            op.c_dest = 4'(k - 1);
          end
          for (int i = k + 1; i < size; i++) begin
            for (int part = 0; part < 2; part++) begin
              t++;
              if (step == t - 1) begin
                op.c_start = 1'b1;
                op.c_coef = entry(k, j);
                op.c_value = 6'(1) << entry(i, j);
                op.c_swap = part == 1;
              end
              if (step == t) begin
                op.c_acc = half(i, k, part);
              end
              if (step == t + 2) begin
                op.c_write = 1'b1;
                op.c_dest = half(i, k, part);
              end
            end
          end
        end
      end
    end
    op.last = step == 10 * size - 2;
    return op;
  endfunction

  // Forward op (k, m) issues at step 4 + 3 m + k - m - 1; its result w
  // is the Booth operand of the next column and the scaling. The scaling
  // of the last position issues 3 steps after the last forward link, the
  // others in free steps, each once its w is stored in V.
  function automatic int forward_step(int k, int m);
    return 4 + 3 * m + (k - m - 1);
  endfunction

  function automatic int scale_step(int size, int i);
    int t;
    int found [4];
    bit taken;
    for (int n = 0; n <= i; n++) begin
      if (n == size - 1) begin
        found[n] = 4 + 3 * (size - 1);
      end else begin
        t = (n == 0) ? 4 : 5 + 3 * n;
        taken = 1'b1;
        while (taken) begin
          taken = t == 4 + 3 * (size - 1);
          for (int m = 0; m < size - 1; m++) begin
            for (int k = m + 1; k < size; k++) begin
              taken = taken || forward_step(k, m) == t;
            end
          end
          for (int e = 0; e < n; e++) begin
            taken = taken || found[e] == t;
          end
          if (taken) begin
            t++;
          end
        end
        found[n] = t;
      end
    end
    return found[i];
  endfunction

  function automatic solve_op_t solve_op(int size, int step);
    solve_op_t op;
    int        t;
    int        back;
    op = '0;

    // forward substitution, column m
    for (int m = 0; m < size - 1; m++) begin
      for (int k = m + 1; k < size; k++) begin
        t = forward_step(k, m);
        if (step == t - 1) begin
          op.c_start = 1'b1;
          op.c_entry = 6'(1) << entry(k, m);
          op.c_coef = (k > m + 1) ? FROM_HOLD : (m == 0) ? FROM_V : FROM_MAC;
          op.c_hold = k == m + 1;
        end
        if (step == t) begin
          op.c_acc = (m == 0) ? 3'(k) : ACC_FORWARD;
        end
        if (step == t + 2 && k == m + 1) begin
          op.v_write = 1'b1;
          op.v_index = 2'(k);
        end
      end
    end

    // scaling by the reciprocals
    for (int i = 0; i < size; i++) begin
      t = scale_step(size, i);
      if (step == t - 1) begin
        op.c_start = 1'b1;
        op.c_scale = 1'b1;
        op.c_recip = 2'(i);
        op.c_coef = (i < size - 1 || i == 0) ? FROM_V : FROM_MAC;
        op.c_coef_v = 2'(i);
      end
      if (step == t + 2 && i < size - 1) begin
        op.v_write = 1'b1;
        op.v_index = 2'(i);
      end
      if (step == t + 2 && i == size - 1) begin
        op.x_out = 1'b1;
        op.x_position = 2'(i);
      end
    end

    // back substitution, column m
    back = 4 + 3 * size;
    for (int m = size - 1; m > 0; m--) begin
      for (int k = m - 1; k >= 0; k--) begin
        t = back + 3 * (size - 1 - m) + (m - 1 - k);
        if (step == t - 1) begin
          op.c_start = 1'b1;
          op.c_entry = 6'(1) << entry(m, k);
          op.c_back = 1'b1;
          op.c_coef = (k < m - 1) ? FROM_HOLD : FROM_MAC;
          op.c_hold = k == m - 1;
        end
        if (step == t) begin
          op.c_acc = (m == size - 1) ? 3'(k) : ACC_FORWARD;
        end
        if (step == t + 2 && k == m - 1) begin
          op.x_out = 1'b1;
          op.x_position = 2'(k);
        end
      end
    end
    op.last = step == 6 * size;
    return op;
  endfunction

  factor_op_t factor_table [4][FACTOR_STEPS];
  solve_op_t  solve_table [4][SOLVE_STEPS];

  for (genvar size = 1; size <= 4; size++) begin : g_schedule
    for (genvar step = 0; step < FACTOR_STEPS; step++) begin : g_factor
      localparam factor_op_t OP = factor_op(size, step);
      assign factor_table[size-1][step] = OP;
    end
    for (genvar step = 0; step < SOLVE_STEPS; step++) begin : g_solve
      localparam solve_op_t OP = solve_op(size, step);
      assign solve_table[size-1][step] = OP;
    end
  end

  // words in read order, {i, j} of A[i][j]
  localparam logic [3:0] WORD_PAIRS [4][16] = '{
    '{4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0},
    '{4'h0, 4'h4, 4'h5, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0},
    '{4'h0, 4'h4, 4'h8, 4'h5, 4'h9, 4'ha, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0},
    '{4'h0, 4'h4, 4'h8, 4'hc, 4'h5, 4'h9, 4'hd, 4'ha, 4'he, 4'hf, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0}
  };
  localparam logic [3:0] WORD_COUNT [4] = '{4'd1, 4'd3, 4'd6, 4'd10};

  // first word of row j of the upper triangle
  localparam logic [7:0] ROW_BASE [16] = '{8'd0, 8'd15, 8'd29, 8'd42, 8'd54, 8'd65, 8'd75, 8'd84,
                                             8'd92, 8'd99, 8'd105, 8'd110, 8'd114, 8'd117, 8'd119, 8'd120};

  // one-hot select of six entries
  function automatic logic [35:0] pick(logic [35:0] entries [6], logic [5:0] select);
    logic [35:0] picked;
    picked = '0;
    for (int k = 0; k < 6; k++) begin
      picked = picked | (entries[k] & {36{select[k]}});
    end
    return picked;
  endfunction

  // factor engine

  logic        f_capture;
  logic        f_busy;
  logic        factor_run;
  logic        factor_clk;
  logic        f_finish;
  logic [1:0]  f_size_minus;
  logic [15:0] f_users_held;
  logic [63:0] f_loading_held;
  logic [3:0]  f_words;
  logic [3:0]  f_read_count;
  logic [3:0]  f_arrived;
  logic [5:0]  f_step;
  factor_op_t  f_op;
  logic [1:0]  f_size_next;

  assign f_capture = f_valid & f_ready;
  assign f_size_next = f_size[2] ? 2'd3 : f_size[1:0] - 2'd1;

  gsic_solver_store #(.WIDTH(89)) u_f_request (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (f_capture),
    .d       ({f_size_next, f_users, f_symbol, f_loading}),
    .q       ({f_size_minus, f_users_held, rd_symbol, f_loading_held})
  );

  assign f_words = WORD_COUNT[f_size_minus];

  // word reads, with the users of the next word registered ahead in order
  logic [3:0] next_lower;
  logic [3:0] next_upper;
  logic [3:0] after_pair;
  logic [3:0] after_first;
  logic [3:0] after_second;

  assign after_pair = WORD_PAIRS[f_size_minus][f_read_count + 4'd2];
  assign after_first = f_users_held[4*after_pair[3:2] +: 4];
  assign after_second = f_users_held[4*after_pair[1:0] +: 4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_word <= '0;
      f_read_count <= '0;
      next_lower <= '0;
      next_upper <= '0;
    end else if (f_capture) begin
      rd_req <= 1'b1;
      rd_word <= 9'(ROW_BASE[f_users[3:0]]) + 9'(f_users[3:0]);
      f_read_count <= '0;
      next_lower <= (f_users[7:4] < f_users[3:0]) ? f_users[7:4] : f_users[3:0];
      next_upper <= (f_users[7:4] < f_users[3:0]) ? f_users[3:0] : f_users[7:4];
    end else if (rd_req && rd_gnt) begin
      rd_req <= f_read_count + 4'd1 != f_words;
      rd_word <= 9'(ROW_BASE[next_lower]) + 9'(next_upper);
      f_read_count <= f_read_count + 4'd1;
      next_lower <= (after_first < after_second) ? after_first : after_second;
      next_upper <= (after_first < after_second) ? after_second : after_first;
    end
  end

  // word arrivals
  logic [3:0]  arrive_pair;
  logic [1:0]  arrive_row;
  logic [1:0]  arrive_col;
  logic        arrive_conj;
  logic [17:0] arrive_im;
  logic [17:0] arrive_im_neg;
  logic [35:0] arrive_word;
  logic [25:0] arrive_re;
  logic [25:0] arrive_loading;
  logic [25:0] arrive_diag;

  assign arrive_pair = WORD_PAIRS[f_size_minus][f_arrived];
  assign arrive_row = arrive_pair[3:2];
  assign arrive_col = arrive_pair[1:0];
  assign arrive_conj = f_users_held[4*arrive_row +: 4] > f_users_held[4*arrive_col +: 4];
  assign arrive_im = {{2{rd_data[31]}}, rd_data[31:16]};
  assign arrive_word = {arrive_conj ? arrive_im_neg : arrive_im, {2{rd_data[15]}}, rd_data[15:0]};
  assign arrive_re = {{10{rd_data[15]}}, rd_data[15:0]};
  assign arrive_loading = {10'd0, f_loading_held[16*arrive_row +: 16]};

  gsic_solver_add #(.WIDTH(18)) u_arrive_neg (
    .propagate   ({~arrive_im[17:1], arrive_im[0]}),
    .generate_in ({17'd0, ~arrive_im[0]}),
    .sum         (arrive_im_neg)
  );

  gsic_solver_add #(.WIDTH(26)) u_arrive_diag (
    .propagate   (arrive_re ^ arrive_loading),
    .generate_in (arrive_re & arrive_loading),
    .sum         (arrive_diag)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_arrived <= '0;
    end else if (f_capture) begin
      f_arrived <= '0;
    end else if (rd_valid) begin
      f_arrived <= f_arrived + 4'd1;
    end
  end

  // Stop the engine while a word needed by this step is missing, so that a
  // read stall changes only the timing. Word n is needed from step n + 3.
  assign factor_run = f_busy & ((f_arrived == f_words) | ({2'b00, f_arrived} + 6'd2 >= f_step));

  gsic_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_run),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_step <= '0;
      f_op <= '0;
    end else if (f_finish) begin
      f_step <= '0;
      f_op <= '0;
    end else if (factor_run) begin
      f_step <= f_step + 6'd1;
      f_op <= factor_table[f_size_minus][f_step + 6'd1];
    end
  end

  assign f_finish = factor_run & f_op.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_busy <= 1'b0;
      f_done <= 1'b0;
    end else begin
      f_busy <= f_capture | (f_busy & ~f_finish);
      f_done <= f_finish;
    end
  end

  // pivot partials and E entries
  logic        arrive_diag_valid;
  logic        arrive_lower_valid;
  logic [2:0]  arrive_entry;
  logic        c_write;
  logic [17:0] pivot_init;
  logic [25:0] partial [3];
  logic [35:0] e_entry [6];
  logic [25:0] fc_sum;
  logic [17:0] fc_sat;

  assign arrive_diag_valid = rd_valid & (arrive_row == arrive_col);
  assign arrive_lower_valid = rd_valid & (arrive_row != arrive_col);
  assign arrive_entry = entry(int'(arrive_row), int'(arrive_col));
  assign c_write = factor_run & f_op.c_write;

  gsic_solver_store #(.WIDTH(18)) u_pivot_init (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (arrive_diag_valid & (arrive_row == 2'd0)),
    .d       (arrive_diag[17:0]),
    .q       (pivot_init)
  );

  for (genvar k = 0; k < 3; k++) begin : g_partial
    logic arrive;
    logic update;
    assign arrive = arrive_diag_valid & (arrive_row == 2'(k + 1));
    assign update = c_write & (f_op.c_dest == 4'(k));
    gsic_solver_store #(.WIDTH(26)) u_store (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (arrive | update),
      .d       (arrive ? arrive_diag : fc_sum),
      .q       (partial[k])
    );
  end

  // E of column 0 comes from the words alone
  for (genvar k = 0; k < 3; k++) begin : g_e_first
    gsic_solver_store #(.WIDTH(36)) u_store (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (arrive_lower_valid & (arrive_entry == 3'(k))),
      .d       (arrive_word),
      .q       (e_entry[k])
    );
  end

  // E21 and E31 take their final value, E32 also its partial sum
  logic [25:0] e_half [6];

  for (genvar k = 0; k < 6; k++) begin : g_e_half
    logic arrive;
    logic update;
    assign arrive = arrive_lower_valid & (arrive_entry == 3'(3 + k / 2));
    assign update = c_write & (f_op.c_dest == ACC_E21 + 4'(k));
    gsic_solver_store #(.WIDTH(26)) u_store (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (arrive | update),
      .d       (arrive ? {{8{arrive_word[18*(k%2)+17]}}, arrive_word[18*(k%2) +: 18]}
                : f_op.c_sat ? {{8{fc_sat[17]}}, fc_sat}
                : fc_sum),
      .q       (e_half[k])
    );
  end

  for (genvar k = 3; k < 6; k++) begin : g_e_join
    assign e_entry[k] = {e_half[2*k-5][17:0], e_half[2*k-6][17:0]};
  end

  // pivot into the reciprocal
  logic [25:0] pivot_raw;
  logic [16:0] pivot;
  logic [15:0] recip_q;
  logic [4:0]  recip_lz;

  assign pivot_raw = f_op.init ? {{8{pivot_init[17]}}, pivot_init} : fc_sum;

  // Every term taken from a pivot is Re(E conj(L)) >= 0, since L has the
  // signs of E, so a pivot never exceeds 32767 + 65535 and only the clamp
  // to 1 is built.
  assign pivot = (pivot_raw[25] || pivot_raw == '0) ? 17'd1 : pivot_raw[16:0];

  gsic_recip u_recip (
    .clk         (factor_clk),
    .free_clk    (clk),
    .run         (factor_run),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pivot_valid (f_op.recip),
    .pivot       (pivot),
    .q           (recip_q),
    .lz          (recip_lz)
  );

  // L column: E times the reciprocal
  logic [35:0] l_coef;
  logic [17:0] l_re;
  logic [17:0] l_im;

  assign l_coef = e_entry[f_op.l_coef];

  gsic_solver_scale u_l_scale (
    .clk       (factor_clk),
    .coef_re   (l_coef[17:0]),
    .coef_im   (l_coef[35:18]),
    .value_re  ({2'b00, recip_q}),
    .value_im  ({2'b00, recip_q}),
    .lz        (recip_lz),
    .result_re (l_re),
    .result_im (l_im)
  );

  // result slots, written by the factor engine and read by the solve engine
  logic [1:0]  slot_count;
  logic        write_slot;
  logic        read_slot;
  logic [35:0] slot_l [2][6];
  logic [20:0] slot_recip [2][4];
  logic [1:0]  slot_size [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic mine;
    assign mine = write_slot == 1'(s);

    always_ff @(posedge clk) begin
      if (f_capture && mine) begin
        slot_size[s] <= f_size_next;
      end
    end

    for (genvar e = 0; e < 6; e++) begin : g_l
      gsic_solver_store #(.WIDTH(36)) u_store (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (factor_run & f_op.l_write & (f_op.l_entry == 3'(e)) & mine),
        .d       ({l_im, l_re}),
        .q       (slot_l[s][e])
      );
    end

    for (genvar e = 0; e < 4; e++) begin : g_recip
      gsic_solver_store #(.WIDTH(21)) u_store (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (factor_run & f_op.q_write & (f_op.q_entry == 2'(e)) & mine),
        .d       ({recip_q, recip_lz}),
        .q       (slot_recip[s][e])
      );
    end
  end

  // factor MAC: halves of E conj(L), with L Booth coded so that L from the
  // scaler needs no negation on its way in
  logic [35:0] fc_coef;
  logic [35:0] fc_value_next;
  logic [18:0] fc_value_neg_a;
  logic [18:0] fc_value_neg_b;
  logic [73:0] fc_value;
  logic [25:0] fc_acc;
  logic [35:0] fc_coef_slot [2];
  logic [35:0] fc_value_picked;

  assign fc_coef_slot[0] = slot_l[0][f_op.c_coef];
  assign fc_coef_slot[1] = slot_l[1][f_op.c_coef];
  assign fc_coef = f_op.c_bypass ? {l_im, l_re} : fc_coef_slot[write_slot];
  assign fc_value_picked = pick(e_entry, f_op.c_value);
  assign fc_value_next = f_op.c_swap ? {fc_value_picked[17:0], fc_value_picked[35:18]} : fc_value_picked;

  gsic_solver_add #(.WIDTH(19)) u_fc_neg_a (
    .propagate   ({~fc_value_next[17], ~fc_value_next[17:1], fc_value_next[0]}),
    .generate_in ({18'd0, ~fc_value_next[0]}),
    .sum         (fc_value_neg_a)
  );

  gsic_solver_add #(.WIDTH(19)) u_fc_neg_b (
    .propagate   ({~fc_value_next[35], ~fc_value_next[35:19], fc_value_next[18]}),
    .generate_in ({18'd0, ~fc_value_next[18]}),
    .sum         (fc_value_neg_b)
  );

  gsic_solver_store #(.WIDTH(74)) u_fc_value (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (factor_run & f_op.c_start),
    .d       ({fc_value_neg_b, fc_value_neg_a, fc_value_next}),
    .q       (fc_value)
  );

  always_comb begin
    case (f_op.c_acc)
      4'd0: fc_acc = partial[0];
      4'd1: fc_acc = partial[1];
      4'd2: fc_acc = partial[2];
      4'd3: fc_acc = e_half[0];
      4'd4: fc_acc = e_half[1];
      4'd5: fc_acc = e_half[2];
      4'd6: fc_acc = e_half[3];
      4'd7: fc_acc = e_half[4];
      default: fc_acc = e_half[5];
    endcase
  end

  gsic_solver_mac u_factor_mac (
    .clk         (factor_clk),
    .coef_a      (fc_coef[17:0]),
    .coef_b      (fc_coef[35:18]),
    .negate_a    (1'b1),
    .negate_b    (~f_op.c_swap),
    .value_a     (fc_value[17:0]),
    .value_b     (fc_value[35:18]),
    .value_neg_a (fc_value[54:36]),
    .value_neg_b (fc_value[73:55]),
    .base        ({fc_acc, 14'h1fff}),
    .shift       (5'd14),
    .sum         (fc_sum),
    .sat         (fc_sat)
  );

  // solve engine

  logic        s_capture;
  logic        s_busy;
  logic        solve_run;
  logic        solve_clk;
  logic        s_finish;
  logic [31:0] s_addr_held;
  logic [1:0]  s_size_minus;
  logic [1:0]  s_read_count;
  logic [1:0]  s_read_next;
  logic [2:0]  s_arrived;
  logic [4:0]  s_step;
  solve_op_t   s_op;

  assign s_capture = s_valid & s_ready;

  gsic_solver_store #(.WIDTH(34)) u_s_request (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (s_capture),
    .d       ({slot_size[read_slot], s_addr}),
    .q       ({s_size_minus, s_addr_held})
  );

  // residual reads
  assign s_read_next = s_read_count + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_rd_req <= 1'b0;
      sv_rd_addr <= '0;
      s_read_count <= '0;
    end else if (s_capture) begin
      sv_rd_req <= 1'b1;
      sv_rd_addr <= s_addr[7:0];
      s_read_count <= '0;
    end else if (sv_rd_req && sv_rd_gnt) begin
      sv_rd_req <= s_read_count != s_size_minus;
      sv_rd_addr <= s_addr_held[8*s_read_next +: 8];
      s_read_count <= s_read_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_arrived <= '0;
    end else if (s_capture) begin
      s_arrived <= '0;
    end else if (sv_rd_valid) begin
      s_arrived <= s_arrived + 3'd1;
    end
  end

  // v = sat(rnd(r, 14), 18) = sat(r[31:14] + r[13], 18)
  logic [17:0] arrive_v_i;
  logic [17:0] arrive_v_q;
  logic [17:0] round_i;
  logic [17:0] round_q;

  gsic_solver_add #(.WIDTH(18)) u_round_i (
    .propagate   ({sv_rd_i[31:15], sv_rd_i[14] ^ sv_rd_i[13]}),
    .generate_in ({17'd0, sv_rd_i[14] & sv_rd_i[13]}),
    .sum         (round_i)
  );

  gsic_solver_add #(.WIDTH(18)) u_round_q (
    .propagate   ({sv_rd_q[31:15], sv_rd_q[14] ^ sv_rd_q[13]}),
    .generate_in ({17'd0, sv_rd_q[14] & sv_rd_q[13]}),
    .sum         (round_q)
  );

  assign arrive_v_i = (!sv_rd_i[31] && sv_rd_i[30:13] == '1) ? 18'h1ffff : round_i;
  assign arrive_v_q = (!sv_rd_q[31] && sv_rd_q[30:13] == '1) ? 18'h1ffff : round_q;

  assign solve_run = s_busy & ((s_arrived == {1'b0, s_size_minus} + 3'd1) | ({2'b00, s_arrived} + 5'd2 >= s_step));

  gsic_clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (solve_run),
    .test_enable (scan_en),
    .gated_clk   (solve_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_step <= '0;
      s_op <= '0;
    end else if (s_finish) begin
      s_step <= '0;
      s_op <= '0;
    end else if (solve_run) begin
      s_step <= s_step + 5'd1;
      s_op <= solve_table[s_size_minus][s_step + 5'd1];
    end
  end

  assign s_finish = solve_run & s_op.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_busy <= 1'b0;
    end else begin
      s_busy <= s_capture | (s_busy & ~s_finish);
    end
  end

  // residual values v, then w, then the scaled values u
  logic [35:0] v_entry [4];
  logic [17:0] sc_sat_re;
  logic [17:0] sc_sat_im;

  for (genvar k = 0; k < 4; k++) begin : g_v
    logic arrive;
    logic update;
    assign arrive = sv_rd_valid & (s_arrived == 3'(k));
    assign update = solve_run & s_op.v_write & (s_op.v_index == 2'(k));
    gsic_solver_store #(.WIDTH(36)) u_store (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (arrive | update),
      .d       (arrive ? {arrive_v_q, arrive_v_i} : {sc_sat_im, sc_sat_re}),
      .q       (v_entry[k])
    );
  end

  // Solve MACs: L w forward, conj(L) x back, and w q for the scaling, with
  // w and x Booth coded. The value is L, or q with a zero imaginary part.
  logic [25:0] sc_sum_re;
  logic [25:0] sc_sum_im;
  logic [35:0] sc_hold;
  logic [35:0] sc_coef;
  logic [35:0] sc_value_slot [2];
  logic [20:0] sc_recip_slot [2];
  logic [35:0] sc_value_next;
  logic [18:0] sc_value_neg_re;
  logic [18:0] sc_value_neg_im;
  logic [73:0] sc_value;
  logic        sc_scale;
  logic [4:0]  sc_lz;
  logic [35:0] sc_acc_entry;
  logic [51:0] sc_acc;
  logic [39:0] sc_base_re;
  logic [39:0] sc_base_im;
  logic [4:0]  sc_shift;

  always_comb begin
    case (s_op.c_coef)
      FROM_V: sc_coef = v_entry[s_op.c_coef_v];
      FROM_MAC: sc_coef = {sc_sat_im, sc_sat_re};
      default: sc_coef = sc_hold;
    endcase
  end

  gsic_solver_store #(.WIDTH(36)) u_sc_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (solve_run & s_op.c_hold),
    .d       (sc_coef),
    .q       (sc_hold)
  );

  assign sc_value_slot[0] = pick(slot_l[0], s_op.c_entry);
  assign sc_value_slot[1] = pick(slot_l[1], s_op.c_entry);
  assign sc_recip_slot[0] = slot_recip[0][s_op.c_recip];
  assign sc_recip_slot[1] = slot_recip[1][s_op.c_recip];
  assign sc_value_next = s_op.c_scale ? {18'd0, 2'b00, sc_recip_slot[read_slot][20:5]} : sc_value_slot[read_slot];

  gsic_solver_add #(.WIDTH(19)) u_sc_neg_re (
    .propagate   ({~sc_value_next[17], ~sc_value_next[17:1], sc_value_next[0]}),
    .generate_in ({18'd0, ~sc_value_next[0]}),
    .sum         (sc_value_neg_re)
  );

  gsic_solver_add #(.WIDTH(19)) u_sc_neg_im (
    .propagate   ({~sc_value_next[35], ~sc_value_next[35:19], sc_value_next[18]}),
    .generate_in ({18'd0, ~sc_value_next[18]}),
    .sum         (sc_value_neg_im)
  );

  gsic_solver_store #(.WIDTH(74)) u_sc_value (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (solve_run & s_op.c_start),
    .d       ({sc_value_neg_im, sc_value_neg_re, sc_value_next}),
    .q       (sc_value)
  );

  // the scaling takes its rounding and shift from lz
  always_ff @(posedge solve_clk) begin
    sc_scale <= s_op.c_scale;
    sc_lz <= sc_recip_slot[read_slot][4:0];
  end

  assign sc_acc_entry = v_entry[s_op.c_acc[1:0]];
  assign sc_acc = (s_op.c_acc == ACC_FORWARD) ? {sc_sum_im, sc_sum_re}
                : {{8{sc_acc_entry[35]}}, sc_acc_entry[35:18], {8{sc_acc_entry[17]}}, sc_acc_entry[17:0]};
  assign sc_base_re = sc_scale ? 40'(1) << (5'd17 - sc_lz) : {sc_acc[25:0], 14'h1fff};
  assign sc_base_im = sc_scale ? 40'(1) << (5'd17 - sc_lz) : {sc_acc[51:26], 14'h1fff};
  assign sc_shift = sc_scale ? 5'd18 - sc_lz : 5'd14;

  gsic_solver_mac u_solve_re (
    .clk         (solve_clk),
    .coef_a      (sc_coef[17:0]),
    .coef_b      (sc_coef[35:18]),
    .negate_a    (~s_op.c_scale),
    .negate_b    (s_op.c_back),
    .value_a     (sc_value[17:0]),
    .value_b     (sc_value[35:18]),
    .value_neg_a (sc_value[54:36]),
    .value_neg_b (sc_value[73:55]),
    .base        (sc_base_re),
    .shift       (sc_shift),
    .sum         (sc_sum_re),
    .sat         (sc_sat_re)
  );

  gsic_solver_mac u_solve_im (
    .clk         (solve_clk),
    .coef_a      (sc_coef[17:0]),
    .coef_b      (sc_coef[35:18]),
    .negate_a    (~s_op.c_back),
    .negate_b    (~s_op.c_scale),
    .value_a     (sc_value[35:18]),
    .value_b     (sc_value[17:0]),
    .value_neg_a (sc_value[73:55]),
    .value_neg_b (sc_value[54:36]),
    .base        (sc_base_im),
    .shift       (sc_shift),
    .sum         (sc_sum_im),
    .sat         (sc_sat_im)
  );

  // solver values out
  logic x_load;

  assign x_load = solve_run & s_op.x_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_position <= '0;
      x_last <= 1'b0;
    end else begin
      x_valid <= x_load;
      x_position <= s_op.x_position;
      x_last <= x_load & (s_op.x_position == 2'd0);
    end
  end

  gsic_solver_store #(.WIDTH(36)) u_x (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (x_load),
    .d       ({sc_sat_im, sc_sat_re}),
    .q       ({x_q, x_i})
  );

  // two result slots, solved oldest first

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      slot_count <= slot_count + {1'b0, f_finish} - {1'b0, s_finish};
      write_slot <= write_slot ^ f_finish;
      read_slot <= read_slot ^ s_finish;
    end
  end

  assign f_ready = ~f_busy & (slot_count != 2'd2);
  assign s_ready = ~s_busy & (slot_count != 2'd0);

endmodule
