module gsic_sched #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_cross_n,
  input  logic                 scan_en,

  input  logic [6:0]           avail_ptr,
  input  logic                 slot_valid,
  input  logic                 slot_set,
  input  logic [6:0]           slot_first,
  input  logic [7:0]           slot_count,
  input  logic                 slot_final,
  input  logic                 end_valid,
  input  logic [6:0]           end_ptr,
  output logic [6:0]           res_free_ptr,
  output logic [6:0]           corr_free_ptr,

  input  logic [1:0]           set_ready,
  input  logic [127:0]         set_users,
  input  logic [5:0]           set_size,
  input  logic [511:0]         set_loading,
  input  logic [7:0]           set_shift,
  input  logic [1:0]           set_cancel,
  output logic [1:0]           set_release,

  output logic                 f_valid,
  input  logic                 f_ready,
  output logic [2:0]           f_size,
  output logic [15:0]          f_users,
  output logic [6:0]           f_symbol,
  output logic [63:0]          f_loading,
  input  logic                 f_done,
  output logic                 s_valid,
  input  logic                 s_ready,
  output logic [31:0]          s_addr,
  input  logic                 x_valid,
  input  logic [1:0]           x_position,
  input  logic                 x_last,
  input  logic [17:0]          x_i,
  input  logic [17:0]          x_q,

  output logic [LANES-1:0]     task_valid,
  input  logic [LANES-1:0]     task_ready,
  output logic [LANES*8-1:0]   task_target,
  output logic [LANES*3-1:0]   task_count,
  output logic [LANES*6-1:0]   task_tag,
  output logic [LANES*28-1:0]  task_coef_symbol,
  output logic [LANES*36-1:0]  task_coef_word,
  output logic [LANES*4-1:0]   task_coef_conj,
  output logic [LANES*72-1:0]  task_src_i,
  output logic [LANES*72-1:0]  task_src_q,
  input  logic [LANES-1:0]     done_valid,
  input  logic [LANES*6-1:0]   done_tag,

  output logic                 fmt_valid,
  output logic [3:0]           fmt_user,
  output logic                 fmt_first,
  output logic [3:0]           fmt_shift,
  output logic [17:0]          fmt_i,
  output logic [17:0]          fmt_q,
  input  logic                 out_pop,

  output logic [7:0]           turnaround_max,
  input  logic                 turnaround_clear,
  output logic                 slot_retired,
  output logic [15:0]          slots_count
);

  localparam logic [1:0] ZERO_LAG = 2'd0;
  localparam logic [1:0] BACK_LAG = 2'd1;
  localparam logic [1:0] FORWARD_LAG = 2'd2;

  // symbol numbers count modulo 80
  function automatic logic [6:0] symbol_minus(input logic [6:0] a, input logic [6:0] b);
    return (a >= b) ? a - b : a + 7'd80 - b;
  endfunction

  function automatic logic [6:0] symbol_next(input logic [6:0] a);
    return (a == 7'd79) ? 7'd0 : a + 7'd1;
  endfunction

  function automatic logic [6:0] symbol_previous(input logic [6:0] a);
    return (a == 7'd0) ? 7'd79 : a - 7'd1;
  endfunction

  // key = {running period count, group}, in detection order
  typedef struct packed {
    logic [1:0] group;
    logic [6:0] symbol;
    logic [9:0] key;
    logic       set;
    logic       first;
    logic       next;
    logic       last;
    logic       slot_first;
  } detection_t;

  typedef struct packed {
    logic [9:0] key;
    logic [1:0] group;
    logic [6:0] symbol;
    logic       first;
  } deferred_t;

  typedef struct packed {
    logic [9:0] key;
    logic [1:0] group;
    logic [6:0] symbol;
  } background_t;

  // slot table, indexed by set
  logic [1:0] slot_live;
  logic [6:0] slot_start [2];
  logic [7:0] slot_left [2];
  logic [1:0] slot_burst;
  logic [1:0] slot_started;
  logic       slot_newer;

  // burst ends, indexed by burst parity
  logic [1:0] end_known;
  logic [6:0] end_symbol [2];
  logic       input_burst;

  // set and first flag of each walked symbol, by ring slot
  logic [15:0] ring_set;
  logic [15:0] ring_first;

  // walker over the detection order
  logic [6:0] walk_period;
  logic [1:0] walk_group;
  logic [7:0] walk_count;
  logic [2:0] walk_age;
  logic       walk_burst;
  detection_t detection_solved;

  logic [6:0] walk_end;
  logic       walk_end_known;
  logic [6:0] past_end;
  logic       beyond_end;
  logic       walk_gone;
  logic       walk_over;
  logic [6:0] avail_ahead;
  logic       walk_available;
  logic [6:0] walk_symbol;
  logic       walk_exists;
  logic       walk_wait;
  logic       walk_push;
  logic       walk_step;
  logic [6:0] from_newer;
  logic       walk_set;
  logic       walk_next;
  detection_t walk_detection;

  // detections walked and not yet solved
  detection_t detection [4];
  logic [1:0] detection_group [4];
  logic [6:0] detection_symbol [4];
  logic [9:0] detection_key [4];
  logic [3:0] detection_set;
  logic [3:0] detection_first;
  logic [2:0] solve_pointer;
  logic [2:0] factor_pointer;
  logic [2:0] walk_pointer;
  logic       detection_full;

  assign past_end = symbol_minus(walk_period, walk_end);
  assign beyond_end = walk_end_known && past_end < 7'd40;
  assign walk_gone = beyond_end && past_end >= 7'(walk_group);
  assign walk_over = walk_group == 2'd0 && beyond_end && past_end >= 7'd3;
  assign avail_ahead = symbol_minus(avail_ptr, walk_period);
  assign walk_available = avail_ahead != 7'd0 && avail_ahead < 7'd40;
  assign walk_symbol = symbol_minus(walk_period, 7'(walk_group));
  assign walk_exists = !walk_gone && (walk_group == 2'd0 ? walk_available : walk_age >= 3'(walk_group));
  assign walk_wait = walk_group == 2'd0 && !walk_gone && !walk_available;
  assign detection_full = walk_pointer - solve_pointer == 3'd4;
  assign walk_push = walk_exists && !detection_full;
  assign walk_step = !walk_over && !walk_wait && (walk_push || !walk_exists);

  assign from_newer = symbol_minus(walk_period, slot_start[slot_newer]);
  assign walk_set = (from_newer >= 7'd40 && slot_live[!slot_newer]) ? !slot_newer : slot_newer;
  assign walk_next = !(beyond_end && past_end + 7'd1 >= 7'(walk_group));

  always_comb begin
    walk_detection.group = walk_group;
    walk_detection.symbol = walk_symbol;
    walk_detection.key = {walk_count, walk_group};
    walk_detection.first = walk_age == 3'(walk_group);
    walk_detection.next = walk_next;
    walk_detection.last = walk_group == 2'd3 && beyond_end && past_end == 7'd2;
    if (walk_group == 2'd0) begin
      walk_detection.set = walk_set;
      walk_detection.slot_first = !slot_started[walk_set];
    end else begin
      walk_detection.set = ring_set[walk_symbol[3:0]];
      walk_detection.slot_first = ring_first[walk_symbol[3:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_period <= '0;
      walk_group <= '0;
      walk_count <= '0;
      walk_age <= '0;
      walk_burst <= 1'b0;
      walk_pointer <= '0;
      ring_set <= '0;
      ring_first <= '0;
    end else begin
      if (walk_over) begin
        walk_period <= walk_end;
        walk_group <= '0;
        walk_count <= walk_count + 8'd1;
        walk_age <= '0;
        walk_burst <= !walk_burst;
      end else if (walk_step) begin
        walk_group <= walk_group + 2'd1;
        if (walk_group == 2'd3) begin
          walk_period <= symbol_next(walk_period);
          walk_count <= walk_count + 8'd1;
          if (walk_age != 3'd4) begin
            walk_age <= walk_age + 3'd1;
          end
        end
      end
      if (walk_push) begin
        walk_pointer <= walk_pointer + 3'd1;
      end
      if (walk_push && walk_group == 2'd0) begin
        ring_set[walk_period[3:0]] <= walk_set;
        ring_first[walk_period[3:0]] <= !slot_started[walk_set];
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_detection
    logic gated_clk;

    gsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (walk_push && walk_pointer[1:0] == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    detection_t stored;

    always_ff @(posedge gated_clk) begin
      stored <= walk_detection;
    end

    assign detection[entry] = stored;
    assign detection_group[entry] = stored.group;
    assign detection_symbol[entry] = stored.symbol;
    assign detection_key[entry] = stored.key;
    assign detection_set[entry] = stored.set;
    assign detection_first[entry] = stored.first;
  end

  // inputs: slots and burst ends
  logic [1:0] retire_release;
  logic [1:0] empty_release;
  logic       retire;
  logic       retire_complete;
  logic       final_open;

  always_comb begin
    empty_release = '0;
    for (int set = 0; set < 2; set++) begin
      if (walk_over && slot_live[set] && slot_burst[set] == walk_burst && !slot_started[set]) begin
        empty_release[set] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_known <= '0;
      end_symbol[0] <= '0;
      end_symbol[1] <= '0;
      input_burst <= 1'b0;
      walk_end <= '0;
      walk_end_known <= 1'b0;
      final_open <= 1'b0;
    end else begin
      if (walk_over) begin
        end_known[walk_burst] <= 1'b0;
      end
      if (end_valid) begin
        end_known[input_burst] <= 1'b1;
        end_symbol[input_burst] <= end_ptr;
        input_burst <= !input_burst;
      end

      // the walker's own copy of its burst's end
      if (walk_over) begin
        walk_end <= end_valid ? end_ptr : end_symbol[!walk_burst];
        walk_end_known <= end_valid || end_known[!walk_burst];
      end else if (end_valid && input_burst == walk_burst) begin
        walk_end <= end_ptr;
        walk_end_known <= 1'b1;
      end
      // a final slot must end its burst before the next slot starts
      final_open <= (slot_valid && slot_final) || (final_open && !end_valid);
      assert (!(slot_valid && final_open && !end_valid));
      assert (!(end_valid && end_known[input_burst]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_live <= '0;
      slot_start[0] <= '0;
      slot_start[1] <= '0;
      slot_left[0] <= '0;
      slot_left[1] <= '0;
      slot_burst <= '0;
      slot_started <= '0;
      slot_newer <= 1'b0;
    end else begin
      if (walk_push && walk_group == 2'd0) begin
        slot_started[walk_set] <= 1'b1;
      end
      if (retire) begin
        slot_left[detection_solved.set] <= slot_left[detection_solved.set] - 8'd1;
      end
      for (int set = 0; set < 2; set++) begin
        if (retire_release[set] || empty_release[set]) begin
          slot_live[set] <= 1'b0;
        end
      end
      // a slot that starts together with an end belongs to the next burst
      if (slot_valid) begin
        slot_live[slot_set] <= 1'b1;
        slot_start[slot_set] <= slot_first;
        slot_left[slot_set] <= slot_count;
        slot_burst[slot_set] <= end_valid ? !input_burst : input_burst;
        slot_started[slot_set] <= 1'b0;
        slot_newer <= slot_set;
      end
    end
  end

  // factorization requests
  logic [1:0] factor_group;
  logic [6:0] factor_symbol;
  logic [9:0] factor_key;
  logic       factor_set;
  logic       factor_first;
  logic       factor_pending;
  logic       prep_start;
  logic       prep_busy;
  logic       prep_done;
  logic [1:0] prep_position;
  logic       prep_set;
  logic [3:0] prep_user;
  logic [4:0] credit;
  logic       factor_fire;
  logic       factor_done;

  assign factor_group = detection_group[factor_pointer[1:0]];
  assign factor_symbol = detection_symbol[factor_pointer[1:0]];
  assign factor_key = detection_key[factor_pointer[1:0]];
  assign factor_set = detection_set[factor_pointer[1:0]];
  assign factor_first = detection_first[factor_pointer[1:0]];
  assign factor_pending = factor_pointer != walk_pointer;
  assign prep_start = factor_pending && !prep_busy && !prep_done && set_ready[factor_set];
  assign prep_user = f_users[prep_position*4 +: 4];

  // output room is reserved for the whole group before its factorization.
  // a factorization starts only once the previous solve has been issued, so
  // that it ends near the time its own solve can start and the turnaround,
  // counted from the reservation, stays within F plus S.
  assign f_valid = prep_done && credit >= 5'(f_size) && factor_pointer == solve_pointer;
  assign factor_fire = f_valid && f_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_busy <= 1'b0;
      prep_done <= 1'b0;
      prep_position <= '0;
      factor_pointer <= '0;
      credit <= 5'd16;
    end else begin
      if (factor_fire) begin
        prep_done <= 1'b0;
        factor_pointer <= factor_pointer + 3'd1;
      end else if (prep_start) begin
        prep_busy <= 1'b1;
        prep_position <= '0;
      end else if (prep_busy) begin
        prep_position <= prep_position + 2'd1;
        if (prep_position == 2'd3) begin
          prep_busy <= 1'b0;
          prep_done <= 1'b1;
        end
      end
      credit <= credit + 5'(out_pop) - (factor_fire ? 5'(f_size) : 5'd0);
      assert (credit <= 5'd16);
    end
  end

  logic factor_gated_clk;

  gsic_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (prep_start),
    .test_enable (scan_en),
    .gated_clk   (factor_gated_clk)
  );

  always_ff @(posedge factor_gated_clk) begin
    f_users <= set_users[{factor_set, factor_group, 4'b0000} +: 16];
    f_size <= set_size[factor_set*3 +: 3];
    f_symbol <= factor_symbol;
    prep_set <= factor_set;
  end

  for (genvar position = 0; position < 4; position++) begin : g_loading
    logic gated_clk;

    gsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (prep_busy && prep_position == 2'(position)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [15:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= set_loading[{prep_set, prep_user, 4'b0000} +: 16];
    end

    assign f_loading[position*16 +: 16] = stored;
  end

  // deferred jobs, issued once the factorization of their target starts.
  // only the detection at the head is ever factored and not yet solved, so
  // one entry is enough.
  logic       deferred_valid;
  logic [4:0] deferred_mask;
  logic [4:0] deferred_push_mask;
  logic       deferred_push;
  deferred_t  deferred_entry;
  deferred_t  deferred_new;
  logic [9:0] deferred_threshold;
  logic       deferred_go;
  logic [9:0] key_done;
  logic       deferred_gated_clk;

  always_comb begin
    if (factor_group == 2'd0) begin
      deferred_push_mask = factor_first ? 5'b00000 : 5'b01111;
    end else begin
      deferred_push_mask = 5'b10000;
      if (!factor_first) begin
        deferred_push_mask[3'(factor_group)] = 1'b1;
      end
    end
  end

  assign deferred_push = factor_fire && deferred_push_mask != '0;

  always_comb begin
    deferred_new.key = factor_key;
    deferred_new.group = factor_group;
    deferred_new.symbol = factor_symbol;
    deferred_new.first = factor_first;
  end

  // sources are (g, s-1), or (g-1, s) at the first symbol of a burst
  assign deferred_threshold = deferred_entry.key - (deferred_entry.first ? 10'd5 : 10'd4);
  assign deferred_go = deferred_valid && key_done - deferred_threshold < 10'd512;

  gsic_clock_gate u_deferred_gate (
    .clk         (clk),
    .enable      (deferred_push),
    .test_enable (scan_en),
    .gated_clk   (deferred_gated_clk)
  );

  always_ff @(posedge deferred_gated_clk) begin
    deferred_entry <= deferred_new;
  end

  // background jobs, pushed when their source is solved
  background_t background [8];
  logic [5:0]  background_mask [8];
  logic [3:0]  background_head;
  logic [3:0]  background_tail;
  logic        background_empty;
  logic [5:0]  background_push_mask;
  logic        background_push;
  background_t background_entry;
  background_t background_new;

  assign background_empty = background_head == background_tail;
  assign background_entry = background[background_head[2:0]];

  for (genvar entry = 0; entry < 8; entry++) begin : g_background
    logic gated_clk;

    gsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (background_push && background_tail[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    background_t stored;

    always_ff @(posedge gated_clk) begin
      stored <= background_new;
    end

    assign background[entry] = stored;
  end

  // job selection: critical, then deferred, then background
  logic        critical_valid;
  logic [1:0]  critical_group;
  logic [6:0]  critical_symbol;

  logic        job_valid;
  logic [1:0]  job_kind;
  logic [1:0]  job_group;
  logic [6:0]  job_symbol;
  logic [1:0]  job_source_group;
  logic [6:0]  job_source_symbol;
  logic        job_take;
  logic [15:0] cancel_flag;
  logic        job_load;
  logic        take_deferred;
  logic        take_background;

  logic [1:0]  next_kind;
  logic [1:0]  next_group;
  logic [6:0]  next_symbol;
  logic [1:0]  next_source_group;
  logic [6:0]  next_source_symbol;
  logic [2:0]  deferred_bit;
  logic [4:0]  deferred_rest;
  logic [2:0]  background_bit;
  logic [5:0]  background_rest;

  always_comb begin
    deferred_bit = 3'd4;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (deferred_mask[bit_index]) begin
        deferred_bit = 3'(bit_index);
      end
    end
    deferred_rest = deferred_mask;
    deferred_rest[deferred_bit] = 1'b0;

    background_bit = 3'd5;
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      if (background_mask[background_head[2:0]][bit_index]) begin
        background_bit = 3'(bit_index);
      end
    end
    background_rest = background_mask[background_head[2:0]];
    background_rest[background_bit] = 1'b0;
  end

  assign take_deferred = job_load && !critical_valid && deferred_go;
  assign take_background = job_load && !critical_valid && !deferred_go;

  always_comb begin
    if (critical_valid) begin
      next_kind = BACK_LAG;
      next_group = critical_group + 2'd1;
      next_symbol = symbol_previous(critical_symbol);
      next_source_group = critical_group;
      next_source_symbol = critical_symbol;
    end else if (deferred_go) begin
      next_group = deferred_entry.group;
      next_symbol = deferred_entry.symbol;
      if (deferred_bit == 3'd4) begin
        next_kind = ZERO_LAG;
        next_source_group = deferred_entry.group - 2'd1;
        next_source_symbol = deferred_entry.symbol;
      end else begin
        next_kind = FORWARD_LAG;
        next_group = deferred_bit[1:0];
        next_source_group = deferred_entry.group;
        next_source_symbol = symbol_previous(deferred_entry.symbol);
      end
    end else begin
      // mask bits: back lag into 2 and 3, zero lag into 2 and 3, forward lag into 2 and 3
      next_group = background_bit[0] ? 2'd3 : 2'd2;
      next_source_group = background_entry.group;
      next_source_symbol = background_entry.symbol;
      case (background_bit[2:1])
        2'd0: begin
          next_kind = BACK_LAG;
          next_symbol = symbol_previous(background_entry.symbol);
        end
        2'd1: begin
          next_kind = ZERO_LAG;
          next_symbol = background_entry.symbol;
        end
        default: begin
          next_kind = FORWARD_LAG;
          next_symbol = symbol_next(background_entry.symbol);
        end
      endcase
    end
  end

  // fetch of the job's sources and target users
  logic [18:0]  source_info;
  logic [71:0]  source_i;
  logic [71:0]  source_q;
  logic [15:0]  source_users;
  logic [2:0]   source_size;
  logic         target_set;
  logic         lanes_ready;
  logic         lanes_busy;
  logic [4:0]   lanes_busy_target;
  logic [31:0]  target_idle;

  assign source_users = source_info[18:3];
  assign source_size = source_info[2:0];
  assign target_set = ring_set[job_symbol[3:0]];

  assign job_take = job_valid && lanes_ready;
  assign job_load = (!job_valid || job_take) && (critical_valid || deferred_go || !background_empty);

  logic job_gated_clk;

  gsic_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (scan_en),
    .gated_clk   (job_gated_clk)
  );

  always_ff @(posedge job_gated_clk) begin
    job_kind <= next_kind;
    job_group <= next_group;
    job_symbol <= next_symbol;
    job_source_group <= next_source_group;
    job_source_symbol <= next_source_symbol;
  end

  // solve requests
  detection_t  detection_head;
  logic [15:0] head_users;
  logic [31:0] head_address;
  logic [4:0]  head_target;
  logic [7:0]  background_distance;
  logic        background_near;
  logic        solve_allowed;
  logic        solve_fire;
  logic        solve_busy;
  logic        solve_done;
  logic [15:0] solve_users;
  logic [2:0]  solve_size;
  logic [3:0]  solve_shift;
  logic        solve_cancel;
  logic [7:0]  solve_age;

  assign detection_head = detection[solve_pointer[1:0]];
  assign head_users = set_users[{detection_head.set, detection_head.group, 4'b0000} +: 16];
  assign head_target = {detection_head.group, detection_head.symbol[2:0]};

  for (genvar position = 0; position < 4; position++) begin : g_address
    assign head_address[position*8 +: 8] = {detection_head.symbol[3:0], head_users[position*4 +: 4]};
  end

  // background sources of a target lie at least six keys before it
  assign background_distance = detection_head.key[9:2] - background_entry.key[9:2];
  assign background_near = background_distance == 8'd0
                        || (background_distance == 8'd1 && {1'b0, detection_head.key[1:0]} <= {1'b0, background_entry.key[1:0]} + 3'd1);

  assign solve_allowed = !solve_busy
                      && (factor_done || f_done)
                      && !critical_valid
                      && !deferred_valid
                      && (background_empty || background_near)
                      && !(job_valid && {job_group, job_symbol[2:0]} == head_target)
                      && !(job_valid && job_source_group == detection_head.group && job_source_symbol[1:0] == detection_head.symbol[1:0])
                      && !(lanes_busy && lanes_busy_target == head_target)
                      && target_idle[head_target];

  assign solve_fire = s_valid && s_ready;
  assign solve_done = x_valid && x_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_addr <= '0;
    end else begin
      s_valid <= solve_allowed && !solve_fire;
      s_addr <= head_address;
    end
  end

  logic solve_gated_clk;

  gsic_clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (solve_fire),
    .test_enable (scan_en),
    .gated_clk   (solve_gated_clk)
  );

  always_ff @(posedge solve_gated_clk) begin
    detection_solved <= detection_head;
    solve_users <= head_users;
    solve_size <= set_size[detection_head.set*3 +: 3];
    solve_shift <= set_shift[detection_head.set*4 +: 4];
    solve_cancel <= set_cancel[detection_head.set];
  end

  // solver results: soft symbols out, x values kept for the lanes
  logic       format_gated_clk;

  gsic_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (x_valid),
    .test_enable (scan_en),
    .gated_clk   (format_gated_clk)
  );

  always_ff @(posedge format_gated_clk) begin
    fmt_user <= solve_users[x_position*4 +: 4];
    fmt_first <= detection_solved.slot_first;
    fmt_shift <= solve_shift;
    fmt_i <= x_i;
    fmt_q <= x_q;
  end

  gsic_sched_xstore u_xstore (
    .clk            (clk),
    .scan_en        (scan_en),
    .value_write    (x_valid),
    .value_entry    ({detection_solved.group, detection_solved.symbol[1:0]}),
    .value_position (x_position),
    .value_i        (x_i),
    .value_q        (x_q),
    .info_write     (solve_done),
    .info_entry     ({detection_solved.group, detection_solved.symbol[1:0]}),
    .info_data      ({solve_users, solve_size}),
    .read_entry     ({job_source_group, job_source_symbol[1:0]}),
    .read_i         (source_i),
    .read_q         (source_q),
    .read_info      (source_info)
  );

  gsic_sched_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load_valid        (job_valid),
    .load_ready        (lanes_ready),
    .load_kind         (job_kind),
    .load_group        (job_group),
    .load_symbol       (job_symbol[3:0]),
    .load_coef_symbol  (job_kind == BACK_LAG ? job_source_symbol : job_symbol),
    .load_source_users (source_users),
    .load_source_size  (source_size),
    .load_source_i     (source_i),
    .load_source_q     (source_q),
    .load_target_users (set_users[{target_set, job_group, 4'b0000} +: 16]),
    .load_target_size  (set_size[target_set*3 +: 3]),
    .busy              (lanes_busy),
    .busy_target       (lanes_busy_target),
    .target_idle       (target_idle),
    .task_valid        (task_valid),
    .task_ready        (task_ready),
    .task_target       (task_target),
    .task_count        (task_count),
    .task_tag          (task_tag),
    .task_coef_symbol  (task_coef_symbol),
    .task_coef_word    (task_coef_word),
    .task_coef_conj    (task_coef_conj),
    .task_src_i        (task_src_i),
    .task_src_q        (task_src_q),
    .done_valid        (done_valid),
    .done_tag          (done_tag)
  );

  // jobs owed by the detection just solved
  always_comb begin
    case (detection_solved.group)
      2'd0: background_push_mask = {2'b00, 2'b11, {2{!detection_solved.first}}};
      2'd1: background_push_mask = {{2{detection_solved.next}}, 2'b10, !detection_solved.first, 1'b0};
      2'd2: background_push_mask = {detection_solved.next, 5'b00000};
      default: background_push_mask = '0;
    endcase
  end

  assign background_push = solve_done && background_push_mask != '0;
  always_comb begin
    background_new.key = detection_solved.key;
    background_new.group = detection_solved.group;
    background_new.symbol = detection_solved.symbol;
  end

  assign retire = solve_done && detection_solved.group == 2'd3;
  assign retire_complete = retire && (slot_left[detection_solved.set] == 8'd1 || detection_solved.last);

  always_comb begin
    retire_release = '0;
    retire_release[detection_solved.set] = retire_complete;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      critical_valid <= 1'b0;
      critical_group <= '0;
      critical_symbol <= '0;
      job_valid <= 1'b0;
      cancel_flag <= '0;
      deferred_valid <= 1'b0;
      deferred_mask <= '0;
      background_head <= '0;
      background_tail <= '0;
      for (int entry = 0; entry < 8; entry++) begin
        background_mask[entry] <= '0;
      end
    end else begin
      // a job whose source slot has cancellation off is dropped here
      if (job_load) begin
        job_valid <= cancel_flag[{next_source_group, next_source_symbol[1:0]}];
      end else if (job_take) begin
        job_valid <= 1'b0;
      end

      if (solve_done) begin
        cancel_flag[{detection_solved.group, detection_solved.symbol[1:0]}] <= solve_cancel;
      end

      if (job_load && critical_valid) begin
        critical_valid <= 1'b0;
      end else if (solve_done && detection_solved.group != 2'd3 && !detection_solved.first) begin
        critical_valid <= 1'b1;
        critical_group <= detection_solved.group;
        critical_symbol <= detection_solved.symbol;
      end

      if (deferred_push) begin
        deferred_valid <= 1'b1;
        deferred_mask <= deferred_push_mask;
      end else if (take_deferred) begin
        deferred_mask <= deferred_rest;
        if (deferred_rest == '0) begin
          deferred_valid <= 1'b0;
        end
      end

      if (take_background) begin
        background_mask[background_head[2:0]] <= background_rest;
        if (background_rest == '0) begin
          background_head <= background_head + 4'd1;
        end
      end
      if (background_push) begin
        background_mask[background_tail[2:0]] <= background_push_mask;
        background_tail <= background_tail + 4'd1;
      end

      assert (!(background_push && background_tail - background_head == 4'd8));
      assert (!(deferred_push && deferred_valid));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_pointer <= '0;
      solve_busy <= 1'b0;
      factor_done <= 1'b0;
      key_done <= 10'h3ff;
      corr_free_ptr <= '0;
      res_free_ptr <= '0;
      fmt_valid <= 1'b0;
      set_release <= '0;
      slot_retired <= 1'b0;
    end else begin
      if (solve_fire) begin
        solve_pointer <= solve_pointer + 3'd1;
        solve_busy <= 1'b1;
      end else if (solve_done) begin
        solve_busy <= 1'b0;
      end
      if (f_done) begin
        factor_done <= 1'b1;
      end else if (solve_fire) begin
        factor_done <= 1'b0;
      end

      // with nothing in flight, every detection before the walker is done
      if (solve_done) begin
        key_done <= detection_solved.key;
      end else if (!solve_busy && solve_pointer == walk_pointer) begin
        key_done <= {walk_count, walk_group} - 10'd1;
      end

      if (solve_fire && detection_head.group == 2'd3) begin
        corr_free_ptr <= symbol_next(detection_head.symbol);
      end
      if (retire) begin
        res_free_ptr <= symbol_next(detection_solved.symbol);
      end

      fmt_valid <= x_valid;
      set_release <= retire_release | empty_release;
      slot_retired <= retire_complete;

      assert (!(x_valid && !solve_busy));
      assert (!(f_done && factor_done));
    end
  end

  // no solve starts while a task into its residuals is pending
  logic [LANES-1:0] lane_holds_head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    assign lane_holds_head[lane] = task_valid[lane] && task_tag[lane*6 +: 6] == {detection_head.group, detection_head.symbol[3:0]};
  end

  no_solve_with_pending_task: assert property (@(posedge clk) !(solve_fire && (!target_idle[head_target] || lane_holds_head != '0)));

  // turnaround: from the later of output reservation and last residual write to the last soft symbol
  logic       head_hit;
  logic [7:0] head_age;

  always_comb begin
    head_hit = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (done_valid[lane] && done_tag[lane*6 +: 6] == {detection_head.group, detection_head.symbol[3:0]}) begin
        head_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_age <= '0;
      solve_age <= '0;
    end else begin
      // the detection factored is always the head, and its factorization
      // starts before its solve, so the age is reloaded before it is used
      if (factor_fire || head_hit) begin
        head_age <= 8'd1;
      end else if (head_age != 8'hff) begin
        head_age <= head_age + 8'd1;
      end

      if (solve_fire) begin
        solve_age <= (head_age == 8'hff) ? 8'hff : head_age + 8'd1;
      end else if (solve_age != 8'hff) begin
        solve_age <= solve_age + 8'd1;
      end
    end
  end

  // counters read from clk_cfg
  // Their inputs come from flops that the reset clears at once, so they pass one more register
  // before the counters, which take the reset on a clock edge only.
  logic       retired;
  logic       solved;
  logic [7:0] solved_age;

  always_ff @(posedge clk) begin
    solved_age <= solve_age;
    if (!rst_cross_n) begin
      retired <= 1'b0;
      solved <= 1'b0;
      slots_count <= '0;
      turnaround_max <= '0;
    end else begin
      retired <= retire_complete;
      solved <= solve_done;
      if (retired) begin
        slots_count <= slots_count + 16'd1;
      end

      if (turnaround_clear) begin
        turnaround_max <= solved ? solved_age : 8'd0;
      end else if (solved && solved_age > turnaround_max) begin
        turnaround_max <= solved_age;
      end
    end
  end

endmodule
