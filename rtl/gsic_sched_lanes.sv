module gsic_sched_lanes #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                load_valid,
  output logic                load_ready,
  input  logic [1:0]          load_kind,
  input  logic [1:0]          load_group,
  input  logic [3:0]          load_symbol,
  input  logic [6:0]          load_coef_symbol,
  input  logic [15:0]         load_source_users,
  input  logic [2:0]          load_source_size,
  input  logic [71:0]         load_source_i,
  input  logic [71:0]         load_source_q,
  input  logic [15:0]         load_target_users,
  input  logic [2:0]          load_target_size,

  output logic                busy,
  output logic [4:0]          busy_target,
  output logic [31:0]         target_idle,

  output logic [LANES-1:0]    task_valid,
  input  logic [LANES-1:0]    task_ready,
  output logic [LANES*8-1:0]  task_target,
  output logic [LANES*3-1:0]  task_count,
  output logic [LANES*6-1:0]  task_tag,
  output logic [LANES*28-1:0] task_coef_symbol,
  output logic [LANES*36-1:0] task_coef_word,
  output logic [LANES*4-1:0]  task_coef_conj,
  output logic [LANES*72-1:0] task_src_i,
  output logic [LANES*72-1:0] task_src_q,
  input  logic [LANES-1:0]    done_valid,
  input  logic [LANES*6-1:0]  done_tag
);

  localparam logic [1:0] ZERO_LAG = 2'd0;
  localparam logic [1:0] BACK_LAG = 2'd1;

  // word index of R0[a][b] is TRIANGLE[a] + b for a <= b
  localparam logic [16*7-1:0] TRIANGLE = {
    7'd120, 7'd119, 7'd117, 7'd114, 7'd110, 7'd105, 7'd99, 7'd92,
    7'd84, 7'd75, 7'd65, 7'd54, 7'd42, 7'd29, 7'd15, 7'd0
  };

  // job held while its tasks go out
  logic         job_valid;
  logic [1:0]   job_kind;
  logic [1:0]   job_group;
  logic [3:0]   job_symbol;
  logic [6:0]   job_coef_symbol;
  logic [15:0]  job_source_users;
  logic [2:0]   job_source_size;
  logic [27:0]  job_source_triangle;
  logic [71:0]  job_source_i;
  logic [71:0]  job_source_q;
  logic [15:0]  job_target_users;
  logic [27:0]  job_target_triangle;
  logic [2:0]   job_remaining;

  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_pick;
  logic             issue;
  logic             issue_last;
  logic             load_fire;

  always_comb begin
    lane_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      lane_free[lane] = !task_valid[lane] || task_ready[lane];
      if (lane_free[lane]) begin
        lane_pick = '0;
        lane_pick[lane] = 1'b1;
      end
    end
  end

  assign issue = job_valid && (lane_free != '0);
  assign issue_last = issue && job_remaining == 3'd1;
  assign load_ready = !job_valid || issue_last;
  assign load_fire = load_valid && load_ready;

  // job fields, one load enable
  logic [27:0] load_source_triangle;
  logic [27:0] load_target_triangle;
  logic        job_gated_clk;

  for (genvar position = 0; position < 4; position++) begin : g_triangle
    assign load_source_triangle[position*7 +: 7] = TRIANGLE[load_source_users[position*4 +: 4]*7 +: 7];
    assign load_target_triangle[position*7 +: 7] = TRIANGLE[load_target_users[position*4 +: 4]*7 +: 7];
  end

  gsic_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (load_fire),
    .test_enable (scan_en),
    .gated_clk   (job_gated_clk)
  );

  always_ff @(posedge job_gated_clk) begin
    job_kind <= load_kind;
    job_group <= load_group;
    job_symbol <= load_symbol;
    job_coef_symbol <= load_coef_symbol;
    job_source_users <= load_source_users;
    job_source_size <= load_source_size;
    job_source_triangle <= load_source_triangle;
    job_source_i <= load_source_i;
    job_source_q <= load_source_q;
  end

  // target list shifts by one user per task
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_remaining <= '0;
      job_target_users <= '0;
      job_target_triangle <= '0;
    end else begin
      if (load_fire) begin
        job_valid <= 1'b1;
        job_remaining <= load_target_size;
        job_target_users <= load_target_users;
        job_target_triangle <= load_target_triangle;
      end else if (issue_last) begin
        job_valid <= 1'b0;
      end else if (issue) begin
        job_remaining <= job_remaining - 3'd1;
        job_target_users <= job_target_users >> 4;
        job_target_triangle <= job_target_triangle >> 7;
      end
    end
  end

  assign busy = job_valid;
  assign busy_target = {job_group, job_symbol[2:0]};

  // task fields for the current target user
  logic [3:0]  target_user;
  logic [6:0]  target_triangle;
  logic [35:0] next_word;
  logic [3:0]  next_conj;

  assign target_user = job_target_users[3:0];
  assign target_triangle = job_target_triangle[6:0];

  for (genvar term = 0; term < 4; term++) begin : g_term
    logic [3:0] source_user;
    logic [6:0] source_triangle;
    logic [8:0] zero_target_low;
    logic [8:0] zero_source_low;
    logic [8:0] back_word;
    logic [8:0] forward_word;
    logic [8:0] word;
    logic       conj;

    assign source_user = job_source_users[term*4 +: 4];
    assign source_triangle = job_source_triangle[term*7 +: 7];
    assign zero_target_low = 9'(target_triangle) + 9'(source_user);
    assign zero_source_low = 9'(source_triangle) + 9'(target_user);
    assign back_word = 9'd136 + {1'b0, source_user, target_user};
    assign forward_word = 9'd136 + {1'b0, target_user, source_user};

    always_comb begin
      case (job_kind)
        ZERO_LAG: begin
          word = (target_user <= source_user) ? zero_target_low : zero_source_low;
          conj = target_user > source_user;
        end
        BACK_LAG: begin
          word = back_word;
          conj = 1'b1;
        end
        default: begin
          word = forward_word;
          conj = 1'b0;
        end
      endcase
    end

    assign next_word[term*9 +: 9] = word;
    assign next_conj[term] = conj;
  end

  // one output register per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_load;
    logic lane_gated_clk;

    assign lane_load = issue && lane_pick[lane];

    gsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (scan_en),
      .gated_clk   (lane_gated_clk)
    );

    logic [7:0]  target;
    logic [2:0]  count;
    logic [5:0]  tag;
    logic [6:0]  coef_symbol;
    logic [35:0] coef_word;
    logic [3:0]  coef_conj;
    logic [71:0] source_i;
    logic [71:0] source_q;

    always_ff @(posedge lane_gated_clk) begin
      target <= {job_symbol, target_user};
      count <= job_source_size;
      tag <= {job_group, job_symbol};
      coef_symbol <= job_coef_symbol;
      coef_word <= next_word;
      coef_conj <= next_conj;
      source_i <= job_source_i;
      source_q <= job_source_q;
    end

    assign task_target[lane*8 +: 8] = target;
    assign task_count[lane*3 +: 3] = count;
    assign task_tag[lane*6 +: 6] = tag;
    assign task_coef_symbol[lane*28 +: 28] = {4{coef_symbol}};
    assign task_coef_word[lane*36 +: 36] = coef_word;
    assign task_coef_conj[lane*4 +: 4] = coef_conj;
    assign task_src_i[lane*72 +: 72] = source_i;
    assign task_src_q[lane*72 +: 72] = source_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        task_valid[lane] <= 1'b0;
      end else if (lane_load) begin
        task_valid[lane] <= 1'b1;
      end else if (task_ready[lane]) begin
        task_valid[lane] <= 1'b0;
      end
    end
  end

  // tasks issued and not yet done, by target {group, symbol mod 8}
  logic [4:0] pending [32];

  for (genvar target = 0; target < 32; target++) begin : g_pending
    logic       add;
    logic [1:0] remove;

    assign add = issue && {job_group, job_symbol[2:0]} == 5'(target);

    always_comb begin
      remove = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (done_valid[lane] && {done_tag[lane*6+4 +: 2], done_tag[lane*6 +: 3]} == 5'(target)) begin
          remove = remove + 2'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[target] <= '0;
      end else begin
        pending[target] <= pending[target] + 5'(add) - 5'(remove);
        assert (5'(remove) <= pending[target] + 5'(add));
        assert (pending[target] != 5'd31);
      end
    end

    assign target_idle[target] = pending[target] == '0;
  end

endmodule
