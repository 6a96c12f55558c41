module gsic_order (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_cross_n,
  input  logic         scan_en,

  input  logic         hdr_start,
  input  logic         hdr_set,
  input  logic [15:0]  hdr_noise,
  input  logic         hdr_power_valid,
  input  logic [3:0]   hdr_power_user,
  input  logic [15:0]  hdr_power,
  input  logic         hdr_done,
  input  logic         hdr_abort,
  output logic [1:0]   set_free,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic [8:0]   cfg_committed,
  output logic [8:0]   applied,

  output logic [1:0]   set_ready,
  output logic [127:0] set_users,
  output logic [5:0]   set_size,
  output logic [511:0] set_loading,
  output logic [7:0]   set_shift,
  output logic [1:0]   set_cancel,
  input  logic [1:0]   set_release
);

  localparam logic [8:0] APPLIED_RESET = 9'h103;

  // configuration taken by the next header
  logic       copied;
  logic       take_config;
  logic [6:0] applied_bits;

  assign take_config = !copied || (cfg_req && !cfg_ack);

  // applied_bits and cfg_ack are read from clk_cfg, so they and copied, which feeds them, take
  // the reset on a clock edge only
  always_ff @(posedge clk) begin
    if (!rst_cross_n) begin
      copied <= 1'b0;
    end else begin
      copied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_cross_n) begin
      applied_bits <= {APPLIED_RESET[8:4], APPLIED_RESET[1:0]};
      cfg_ack      <= 1'b0;
    end else begin
      if (take_config) begin
        applied_bits <= {cfg_committed[8:4], cfg_committed[1:0]};
      end
      cfg_ack <= cfg_req;
    end
  end

  assign applied = {applied_bits[6:2], 2'b00, applied_bits[1:0]};

  // slot sets
  logic [1:0]       owned;
  logic [1:0]       ready;
  logic             fill_set;
  logic [1:0][1:0]  size_minus_one;
  logic [1:0][3:0]  shift;
  logic [1:0]       cancel;
  logic [127:0]     users;
  logic [511:0]     loading;
  logic [15:0]      loading_word [32];

  logic             busy;
  logic             ranking;
  logic [3:0]       index;
  logic [3:0]       index_next;
  logic [15:0]      taken;
  logic             best_valid;
  logic [15:0]      best_power;
  logic [3:0]       best_user;
  logic [1:0]       group;
  logic [1:0]       position;
  logic             dividing;
  logic [3:0]       step;
  logic [15:0]      noise;
  logic [15:0]      divisor;
  logic [15:0]      remainder;
  logic [14:0]      quotient;

  logic [15:0]      power;
  logic [15:0]      power_floor;
  logic             take;
  logic [3:0]       chosen;
  logic             place;
  logic             last_rank;
  logic             saturate;
  logic [16:0]      trial;
  logic             fits;
  logic             result_valid;
  logic [15:0]      result;
  logic             last_user;
  logic             finish;
  logic             write_valid;
  logic [15:0]      write_data;
  logic [3:0]       write_user;
  logic             write_set;

  assign set_free = ~owned & {2{!busy}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned    <= 2'b00;
      ready    <= 2'b00;
      fill_set <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (set_release[s] || (hdr_abort && (fill_set == s[0]))) begin
          owned[s] <= 1'b0;
        end else if (hdr_start && (hdr_set == s[0])) begin
          owned[s] <= 1'b1;
        end
        // a set released or claimed while the ranking runs is ready only after its own ranking
        if (set_release[s] || (hdr_start && (hdr_set == s[0]))) begin
          ready[s] <= 1'b0;
        end else if (finish && (fill_set == s[0]) && owned[s]) begin
          ready[s] <= 1'b1;
        end
      end
      if (hdr_start) begin
        fill_set <= hdr_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (hdr_start && (hdr_set == s[0])) begin
        size_minus_one[s] <= applied[1:0];
        shift[s]          <= applied[7:4];
        cancel[s]         <= applied[8];
      end
    end
  end

  // the power of the next index is read a cycle ahead, away from the compare
  always_comb begin
    index_next = index;
    if (hdr_done) begin
      index_next = 4'd0;
    end else if (busy && (ranking || (dividing ? (step == 4'd15) : saturate))) begin
      index_next = index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    power <= loading_word[{fill_set, index_next}];
  end

  // ranking by selection, sixteen cycles a rank
  assign power_floor = (power == 16'd0) ? 16'd1 : power;
  assign take        = !taken[index] && (!best_valid || (power > best_power));
  assign chosen      = take ? index : best_user;
  assign place       = busy && ranking && (index == 4'd15);
  assign last_rank   = (group == 2'd3) && (position == size_minus_one[fill_set]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      ranking    <= 1'b0;
      index      <= 4'd0;
      taken      <= 16'd0;
      best_valid <= 1'b0;
      group      <= 2'd0;
      position   <= 2'd0;
      dividing   <= 1'b0;
      step       <= 4'd0;
    end else begin
      index <= index_next;
      if (hdr_done) begin
        busy       <= 1'b1;
        ranking    <= 1'b1;
        taken      <= 16'd0;
        best_valid <= 1'b0;
        group      <= 2'd0;
        position   <= 2'd0;
      end else if (busy && ranking) begin
        if (place) begin
          taken[chosen] <= 1'b1;
          best_valid    <= 1'b0;
          if (position == size_minus_one[fill_set]) begin
            position <= 2'd0;
            group    <= group + 2'd1;
          end else begin
            position <= position + 2'd1;
          end
          if (last_rank) begin
            ranking <= 1'b0;
          end
        end else if (take) begin
          best_valid <= 1'b1;
        end
      end else if (busy) begin
        if (dividing) begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            dividing <= 1'b0;
          end
        end else if (!saturate) begin
          dividing <= 1'b1;
          step     <= 4'd0;
        end
        if (finish) begin
          busy <= 1'b0;
        end
      end
    end
  end

  logic best_clk;

  gsic_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (busy && ranking && take),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_power <= power;
    best_user  <= index;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 32; slot++) begin
      if (place && ({fill_set, group, position} == 5'(slot))) begin
        users[slot*4 +: 4] <= chosen;
      end
    end
  end

  // loading, restoring division of noise 2^14 by the power, one bit a cycle
  assign saturate     = {2'b00, noise} >= {power_floor, 2'b00};
  assign trial        = {remainder, (step == 4'd0) ? noise[1] : (step == 4'd1) ? noise[0] : 1'b0};
  assign fits         = trial >= {1'b0, divisor};
  assign result_valid = busy && !ranking && (dividing ? (step == 4'd15) : saturate);
  assign result       = dividing ? {quotient[14:0], fits} : 16'hFFFF;
  assign last_user    = index == 4'd15;
  assign finish       = result_valid && last_user;

  logic noise_clk;
  logic setup_clk;
  logic divide_clk;

  gsic_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (hdr_start),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise <= hdr_noise;
  end

  gsic_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (busy && !ranking && !dividing),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    divisor <= power_floor;
  end

  gsic_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (busy && !ranking),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (dividing) begin
      remainder <= fits ? trial[15:0] - divisor : trial[15:0];
      quotient  <= {quotient[13:0], fits};
    end else begin
      remainder <= {2'b00, noise[15:2]};
      quotient  <= 15'd0;
    end
  end

  // power and loading registers share one write port
  assign write_valid = hdr_power_valid || result_valid;
  assign write_data  = hdr_power_valid ? hdr_power : result;
  assign write_user  = hdr_power_valid ? hdr_power_user : index;
  assign write_set   = fill_set;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar k = 0; k < 16; k++) begin : g_user
      logic        user_clk;
      logic [15:0] value;

      gsic_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_valid && (write_set == s[0]) && (write_user == k[3:0])),
        .test_enable (scan_en),
        .gated_clk   (user_clk)
      );

      always_ff @(posedge user_clk) begin
        value <= write_data;
      end

      assign loading[(s*16+k)*16 +: 16] = value;
      assign loading_word[s*16+k]        = value;
    end
  end

  // set outputs
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_size[s*3 +: 3]  = {1'b0, size_minus_one[s]} + 3'd1;
      set_shift[s*4 +: 4] = shift[s];
      set_cancel[s]       = cancel[s];
    end
  end

  assign set_users   = users;
  assign set_loading = loading;
  assign set_ready = ready;

endmodule
