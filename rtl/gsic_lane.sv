module gsic_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        task_valid,
  output logic        task_ready,
  input  logic [7:0]  task_target,
  input  logic [2:0]  task_count,
  input  logic [5:0]  task_tag,
  input  logic [27:0] task_coef_symbol,
  input  logic [35:0] task_coef_word,
  input  logic [3:0]  task_coef_conj,
  input  logic [71:0] task_src_i,
  input  logic [71:0] task_src_q,

  output logic        rd_req,
  output logic [6:0]  rd_symbol,
  output logic [8:0]  rd_word,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  output logic        rmw_rd_req,
  output logic [7:0]  rmw_rd_addr,
  input  logic        rmw_rd_gnt,
  input  logic        rmw_rd_valid,
  input  logic [31:0] rmw_rd_i,
  input  logic [31:0] rmw_rd_q,
  output logic        rmw_wr_req,
  output logic [7:0]  rmw_wr_addr,
  output logic [31:0] rmw_wr_i,
  output logic [31:0] rmw_wr_q,
  input  logic        rmw_wr_gnt,

  output logic        done_valid,
  output logic [5:0]  done_tag
);

  localparam int INFLIGHT = 4;
  localparam int PTR = 2;

  // update queue
  // every task holds an entry from its residual read to its write, and gsic_res_buf
  // tracks the same four words for its hazard check
  logic [7:0]  entry_addr [INFLIGHT];
  logic [5:0]  entry_tag  [INFLIGHT];
  logic [63:0] entry_data [INFLIGHT];
  logic [PTR:0]   alloc_ptr;
  logic [PTR-1:0] fill_ptr;
  logic [PTR:0]   update_ptr;
  logic [PTR:0]   head_ptr;
  logic           queue_full;
  logic           update;
  logic [63:0]    update_data;

  assign queue_full = alloc_ptr[PTR] != head_ptr[PTR] && alloc_ptr[PTR-1:0] == head_ptr[PTR-1:0];

  // residual read ahead of the task
  // the read is made while the task is still offered, and the task is taken only
  // once its read has been granted
  logic next_granted;
  logic task_accept;

  assign rmw_rd_req = task_valid && !next_granted && !queue_full;
  assign rmw_rd_addr = task_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_granted <= 1'b0;
    end else if (task_accept) begin
      next_granted <= 1'b0;
    end else if (rmw_rd_gnt) begin
      next_granted <= 1'b1;
    end
  end

  // term issue
  logic        task_busy;
  logic [1:0]  term;
  logic        term_last;
  logic [2:0]  task_terms;
  logic [27:0] task_symbols;
  logic [35:0] task_words;
  logic [3:0]  task_conj;
  logic [71:0] task_x_i;
  logic [71:0] task_x_q;
  logic        task_clk;

  assign term_last = {1'b0, term} == task_terms - 3'd1;
  assign task_ready = next_granted && (!task_busy || (term_last && rd_gnt));
  assign task_accept = task_valid && task_ready;

  gsic_clock_gate u_task_gate (
    .clk         (clk),
    .enable      (task_accept),
    .test_enable (scan_en),
    .gated_clk   (task_clk)
  );

  always_ff @(posedge task_clk) begin
    task_terms   <= task_count;
    task_symbols <= task_coef_symbol;
    task_words   <= task_coef_word;
    task_conj    <= task_coef_conj;
    task_x_i     <= task_src_i;
    task_x_q     <= task_src_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_busy <= 1'b0;
      term      <= 2'd0;
    end else if (task_accept) begin
      task_busy <= 1'b1;
      term      <= 2'd0;
    end else if (rd_gnt) begin
      task_busy <= !term_last;
      term      <= term + 2'd1;
    end
  end

  assign rd_req = task_busy;
  assign rd_symbol = task_symbols[term*7 +: 7];
  assign rd_word = task_words[term*9 +: 9];

  always_ff @(posedge clk) begin
    assert (!rst_n || !task_accept || (task_count >= 3'd1 && task_count <= 3'd4));
  end

  // term metadata, aligned with the correlation word two cycles after the grant
  logic        issue_valid;
  logic [17:0] issue_x_i;
  logic [17:0] issue_x_q;
  logic        issue_conj;
  logic        issue_first;
  logic        issue_last;
  logic        issue_clk;

  gsic_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (rd_gnt),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_x_i   <= task_x_i[term*18 +: 18];
    issue_x_q   <= task_x_q[term*18 +: 18];
    issue_conj  <= task_conj[term];
    issue_first <= term == 2'd0;
    issue_last  <= term_last;
  end

  logic [17:0] wait_x_i;
  logic [17:0] wait_x_q;
  logic        wait_conj;
  logic        wait_first;
  logic        wait_last;
  logic        wait_clk;

  gsic_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_x_i   <= issue_x_i;
    wait_x_q   <= issue_x_q;
    wait_conj  <= issue_conj;
    wait_first <= issue_first;
    wait_last  <= issue_last;
  end

  // operand register
  logic               op_valid;
  logic [15:0]        op_c_i;
  logic [15:0]        op_c_q;
  logic [17:0]        op_x_i;
  logic [17:0]        op_x_q;
  logic [19:0]        op_triple_i;
  logic [19:0]        op_triple_q;
  logic               op_conj;
  logic               op_first;
  logic               op_last;
  logic               op_clk;

  gsic_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_c_i   <= rd_data[15:0];
    op_c_q   <= rd_data[31:16];
    op_x_i   <= wait_x_i;
    op_x_q   <= wait_x_q;

    // three times x for the radix-8 digits
    op_triple_i <= {{2{wait_x_i[17]}}, wait_x_i} + {wait_x_i[17], wait_x_i, 1'b0};
    op_triple_q <= {{2{wait_x_q[17]}}, wait_x_q} + {wait_x_q[17], wait_x_q, 1'b0};

    op_conj  <= wait_conj;
    op_first <= wait_first;
    op_last  <= wait_last;
  end

  // multiplier, first stage
  // radix-8 booth digits of the coefficient in two halves of three digits
  // (coefficient = low + 512 high), with the two products of each part summed together
  // and a product subtracted by inverting its digits, which negates each of them
  function automatic logic [27:0] booth_row(input logic [3:0] bits, input logic [17:0] value,
                                            input logic [19:0] triple);
    logic [20:0] magnitude;
    case (bits)
      4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude = {{3{value[17]}}, value};
      4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude = {{2{value[17]}}, value, 1'b0};
      4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude = {triple[19], triple};
      4'b0111, 4'b1000:                   magnitude = {value[17], value, 2'b00};
      default:                            magnitude = 21'd0;
    endcase
    booth_row = {{7{magnitude[20]}}, magnitude} ^ {28{bits[3]}};
  endfunction

  // a negative digit is completed by a one at its weight
  function automatic logic [27:0] booth_rows(input logic [9:0] bits, input logic [17:0] value,
                                             input logic [19:0] triple);
    booth_rows = booth_row(bits[3:0], value, triple)
               + (booth_row(bits[6:3], value, triple) << 3)
               + (booth_row(bits[9:6], value, triple) << 6)
               + {21'd0, bits[9], 2'd0, bits[6], 2'd0, bits[3]};
  endfunction

  logic        part_valid;
  logic [27:0] part_i_low;
  logic [22:0] part_i_high;
  logic [27:0] part_q_low;
  logic [22:0] part_q_high;
  logic        part_first;
  logic        part_last;
  logic        part_clk;
  logic [9:0]  low_i;
  logic [9:0]  high_i;
  logic [9:0]  low_q;
  logic [9:0]  high_q;
  logic [9:0]  flip_i;
  logic [9:0]  flip_q;

  // re = c_i x_i - c_q x_q and im = c_i x_q + c_q x_i, the signs of the c_q
  // products swapped for a conjugated coefficient
  assign low_i = {op_c_i[8:0], 1'b0};
  assign high_i = {{2{op_c_i[15]}}, op_c_i[15:8]};
  assign low_q = {op_c_q[8:0], 1'b0};
  assign high_q = {{2{op_c_q[15]}}, op_c_q[15:8]};
  assign flip_i = {10{!op_conj}};
  assign flip_q = {10{op_conj}};

  gsic_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_i_low  <= booth_rows(low_i, op_x_i, op_triple_i) + booth_rows(low_q ^ flip_i, op_x_q, op_triple_q);
    part_i_high <= 23'(booth_rows(high_i, op_x_i, op_triple_i) + booth_rows(high_q ^ flip_i, op_x_q, op_triple_q));
    part_q_low  <= booth_rows(low_i, op_x_q, op_triple_q) + booth_rows(low_q ^ flip_q, op_x_i, op_triple_i);
    part_q_high <= 23'(booth_rows(high_i, op_x_q, op_triple_q) + booth_rows(high_q ^ flip_q, op_x_i, op_triple_i));
    part_first  <= op_first;
    part_last   <= op_last;
  end

  // multiplier, second stage, with the accumulation, modulo 2^32
  logic        acc_valid;
  logic        acc_last;
  logic [31:0] acc_i;
  logic [31:0] acc_q;
  logic [31:0] base_i;
  logic [31:0] base_q;
  logic        acc_clk;

  assign base_i = part_first ? 32'd0 : acc_i;
  assign base_q = part_first ? 32'd0 : acc_q;

  gsic_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= base_i + {{4{part_i_low[27]}}, part_i_low} + {part_i_high, 9'd0};
    acc_q <= base_q + {{4{part_q_low[27]}}, part_q_low} + {part_q_high, 9'd0};
  end

  // new residual once the last term is summed
  logic [63:0] residual;

  assign residual = entry_data[update_ptr[PTR-1:0]];
  assign update = acc_valid && acc_last;
  assign update_data = {residual[63:32] - acc_q, residual[31:0] - acc_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      op_valid    <= 1'b0;
      part_valid  <= 1'b0;
      acc_valid   <= 1'b0;
      acc_last    <= 1'b0;
    end else begin
      issue_valid <= rd_gnt;
      op_valid    <= rd_valid;
      part_valid  <= op_valid;
      acc_valid   <= part_valid;
      acc_last    <= part_last;
    end
  end

  // queue entries
  for (genvar e = 0; e < INFLIGHT; e++) begin : g_entry
    logic        fill;
    logic        renew;
    logic        data_clk;
    logic [63:0] data_value;

    assign fill = rmw_rd_valid && fill_ptr == e;
    assign renew = update && update_ptr[PTR-1:0] == e;

    always_ff @(posedge clk) begin
      if (rmw_rd_gnt && alloc_ptr[PTR-1:0] == e) begin
        entry_addr[e] <= task_target;
        entry_tag[e]  <= task_tag;
      end
    end

    gsic_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill || renew),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_value <= fill ? {rmw_rd_q, rmw_rd_i} : update_data;
    end

    assign entry_data[e] = data_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr  <= '0;
      fill_ptr   <= '0;
      update_ptr <= '0;
      head_ptr   <= '0;
    end else begin
      if (rmw_rd_gnt) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (rmw_rd_valid) begin
        fill_ptr <= fill_ptr + 1'b1;
      end
      if (update) begin
        update_ptr <= update_ptr + 1'b1;
      end
      if (rmw_wr_gnt) begin
        head_ptr <= head_ptr + 1'b1;
      end
    end
  end

  // write of the oldest finished entry
  assign rmw_wr_req = update_ptr != head_ptr;
  assign rmw_wr_addr = entry_addr[head_ptr[PTR-1:0]];
  assign {rmw_wr_q, rmw_wr_i} = entry_data[head_ptr[PTR-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= rmw_wr_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_wr_gnt) begin
      done_tag <= entry_tag[head_ptr[PTR-1:0]];
    end
  end

endmodule
