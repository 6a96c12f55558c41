module gsic #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] ds_tdata,
  input  logic        ds_tvalid,
  output logic        ds_tready,
  input  logic        ds_tlast,
  input  logic [8:0]  ds_tuser,

  input  logic [63:0] cr_tdata,
  input  logic        cr_tvalid,
  output logic        cr_tready,
  input  logic        cr_tlast,
  input  logic [8:0]  cr_tuser,

  output logic [15:0] so_tdata,
  output logic        so_tvalid,
  input  logic        so_tready,
  output logic [3:0]  so_tdest,
  output logic        so_tuser,

  input  logic [5:0]  cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [5:0]  cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready
);

  // resets
  logic core_rst_n;
  logic core_rst_cross_n;
  logic core_in_reset;
  logic cfg_rst_n;
  logic cfg_rst_cross_n;
  logic cfg_in_reset;

  gsic_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n),
    .rst_cross_n (core_rst_cross_n),
    .in_reset    (core_in_reset)
  );

  gsic_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_n       (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (cfg_rst_n),
    .rst_cross_n (cfg_rst_cross_n),
    .in_reset    (cfg_in_reset)
  );

  // despread input and header
  logic        in_wr_valid;
  logic        in_wr_ready;
  logic [7:0]  in_wr_addr;
  logic [31:0] in_wr_i;
  logic [31:0] in_wr_q;
  logic        hdr_start;
  logic        hdr_set;
  logic [15:0] hdr_noise;
  logic        hdr_power_valid;
  logic [3:0]  hdr_power_user;
  logic [15:0] hdr_power;
  logic        hdr_done;
  logic        hdr_abort;
  logic [1:0]  set_free;

  // slot pairing
  logic        cr_at_start;
  logic [7:0]  cr_slot_number;
  logic        pair_go;
  logic        cr_drop;
  logic [7:0]  slot_count;
  logic [6:0]  cr_done_ptr;
  logic        cr_error;
  logic        cr_missing_start;
  logic        cr_discard;
  logic [6:0]  rewind_ptr;

  // symbol flow
  logic [6:0]  avail_ptr;
  logic        slot_valid;
  logic        slot_set;
  logic [6:0]  slot_first;
  logic        slot_final;
  logic        end_valid;
  logic [6:0]  end_ptr;
  logic [6:0]  res_free_ptr;
  logic [6:0]  corr_free_ptr;

  // status and configuration
  logic [2:0]  status;
  logic [2:0]  status_clear;
  logic        cfg_req;
  logic        cfg_ack;
  logic [8:0]  cfg_committed;
  logic [8:0]  applied;
  logic [7:0]  turnaround_max;
  logic        turnaround_clear;
  logic        slot_retired;
  logic [15:0] slots_count;

  gsic_ds_in u_ds_in (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .rst_cross_n      (core_rst_cross_n),
    .scan_en          (scan_en),
    .ds_tdata         (ds_tdata),
    .ds_tvalid        (ds_tvalid),
    .ds_tready        (ds_tready),
    .ds_tlast         (ds_tlast),
    .ds_tuser         (ds_tuser),
    .in_wr_valid      (in_wr_valid),
    .in_wr_ready      (in_wr_ready),
    .in_wr_addr       (in_wr_addr),
    .in_wr_i          (in_wr_i),
    .in_wr_q          (in_wr_q),
    .hdr_start        (hdr_start),
    .hdr_set          (hdr_set),
    .hdr_noise        (hdr_noise),
    .hdr_power_valid  (hdr_power_valid),
    .hdr_power_user   (hdr_power_user),
    .hdr_power        (hdr_power),
    .hdr_done         (hdr_done),
    .hdr_abort        (hdr_abort),
    .set_free         (set_free),
    .cr_at_start      (cr_at_start),
    .cr_slot_number   (cr_slot_number),
    .pair_go          (pair_go),
    .cr_drop          (cr_drop),
    .slot_count       (slot_count),
    .cr_done_ptr      (cr_done_ptr),
    .cr_error         (cr_error),
    .cr_missing_start (cr_missing_start),
    .cr_discard       (cr_discard),
    .rewind_ptr       (rewind_ptr),
    .avail_ptr        (avail_ptr),
    .slot_valid       (slot_valid),
    .slot_set         (slot_set),
    .slot_first       (slot_first),
    .slot_final       (slot_final),
    .end_valid        (end_valid),
    .end_ptr          (end_ptr),
    .res_free_ptr     (res_free_ptr),
    .status           (status),
    .status_clear     (status_clear)
  );

  // correlation words, requester 0 is the solver and 1 to LANES the lanes
  logic [LANES:0]          corr_rd_req;
  logic [(LANES+1)*7-1:0]  corr_rd_symbol;
  logic [(LANES+1)*9-1:0]  corr_rd_word;
  logic [LANES:0]          corr_rd_gnt;
  logic [LANES:0]          corr_rd_valid;
  logic [(LANES+1)*32-1:0] corr_rd_data;

  gsic_corr_buf #(
    .LANES (LANES)
  ) u_corr_buf (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cr_tdata         (cr_tdata),
    .cr_tvalid        (cr_tvalid),
    .cr_tready        (cr_tready),
    .cr_tlast         (cr_tlast),
    .cr_tuser         (cr_tuser),
    .cr_at_start      (cr_at_start),
    .cr_slot_number   (cr_slot_number),
    .pair_go          (pair_go),
    .cr_drop          (cr_drop),
    .slot_count       (slot_count),
    .cr_done_ptr      (cr_done_ptr),
    .cr_error         (cr_error),
    .cr_missing_start (cr_missing_start),
    .cr_discard       (cr_discard),
    .rewind_ptr       (rewind_ptr),
    .corr_free_ptr    (corr_free_ptr),
    .rd_req           (corr_rd_req),
    .rd_symbol        (corr_rd_symbol),
    .rd_word          (corr_rd_word),
    .rd_gnt           (corr_rd_gnt),
    .rd_valid         (corr_rd_valid),
    .rd_data          (corr_rd_data)
  );

  // slot sets
  logic [1:0]   set_ready;
  logic [127:0] set_users;
  logic [5:0]   set_size;
  logic [511:0] set_loading;
  logic [7:0]   set_shift;
  logic [1:0]   set_cancel;
  logic [1:0]   set_release;

  gsic_order u_order (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rst_cross_n     (core_rst_cross_n),
    .scan_en         (scan_en),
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

  // residuals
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

  gsic_res_buf #(
    .LANES (LANES)
  ) u_res_buf (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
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

  // lanes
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

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gsic_lane u_lane (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .task_valid       (task_valid[l]),
      .task_ready       (task_ready[l]),
      .task_target      (task_target[l*8 +: 8]),
      .task_count       (task_count[l*3 +: 3]),
      .task_tag         (task_tag[l*6 +: 6]),
      .task_coef_symbol (task_coef_symbol[l*28 +: 28]),
      .task_coef_word   (task_coef_word[l*36 +: 36]),
      .task_coef_conj   (task_coef_conj[l*4 +: 4]),
      .task_src_i       (task_src_i[l*72 +: 72]),
      .task_src_q       (task_src_q[l*72 +: 72]),
      .rd_req           (corr_rd_req[l+1]),
      .rd_symbol        (corr_rd_symbol[(l+1)*7 +: 7]),
      .rd_word          (corr_rd_word[(l+1)*9 +: 9]),
      .rd_gnt           (corr_rd_gnt[l+1]),
      .rd_valid         (corr_rd_valid[l+1]),
      .rd_data          (corr_rd_data[(l+1)*32 +: 32]),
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

  // solver
  logic        f_valid;
  logic        f_ready;
  logic [2:0]  f_size;
  logic [15:0] f_users;
  logic [6:0]  f_symbol;
  logic [63:0] f_loading;
  logic        f_done;
  logic        s_valid;
  logic        s_ready;
  logic [31:0] s_addr;
  logic        x_valid;
  logic [1:0]  x_position;
  logic        x_last;
  logic [17:0] x_i;
  logic [17:0] x_q;

  gsic_solver u_solver (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .f_valid     (f_valid),
    .f_ready     (f_ready),
    .f_size      (f_size),
    .f_users     (f_users),
    .f_symbol    (f_symbol),
    .f_loading   (f_loading),
    .f_done      (f_done),
    .s_valid     (s_valid),
    .s_ready     (s_ready),
    .s_addr      (s_addr),
    .x_valid     (x_valid),
    .x_position  (x_position),
    .x_last      (x_last),
    .x_i         (x_i),
    .x_q         (x_q),
    .rd_req      (corr_rd_req[0]),
    .rd_symbol   (corr_rd_symbol[6:0]),
    .rd_word     (corr_rd_word[8:0]),
    .rd_gnt      (corr_rd_gnt[0]),
    .rd_valid    (corr_rd_valid[0]),
    .rd_data     (corr_rd_data[31:0]),
    .sv_rd_req   (sv_rd_req),
    .sv_rd_addr  (sv_rd_addr),
    .sv_rd_gnt   (sv_rd_gnt),
    .sv_rd_valid (sv_rd_valid),
    .sv_rd_i     (sv_rd_i),
    .sv_rd_q     (sv_rd_q)
  );

  // scheduler
  logic        fmt_valid;
  logic [3:0]  fmt_user;
  logic        fmt_first;
  logic [3:0]  fmt_shift;
  logic [17:0] fmt_i;
  logic [17:0] fmt_q;
  logic        out_pop;

  gsic_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .rst_cross_n      (core_rst_cross_n),
    .scan_en          (scan_en),
    .avail_ptr        (avail_ptr),
    .slot_valid       (slot_valid),
    .slot_set         (slot_set),
    .slot_first       (slot_first),
    .slot_count       (slot_count),
    .slot_final       (slot_final),
    .end_valid        (end_valid),
    .end_ptr          (end_ptr),
    .res_free_ptr     (res_free_ptr),
    .corr_free_ptr    (corr_free_ptr),
    .set_ready        (set_ready),
    .set_users        (set_users),
    .set_size         (set_size),
    .set_loading      (set_loading),
    .set_shift        (set_shift),
    .set_cancel       (set_cancel),
    .set_release      (set_release),
    .f_valid          (f_valid),
    .f_ready          (f_ready),
    .f_size           (f_size),
    .f_users          (f_users),
    .f_symbol         (f_symbol),
    .f_loading        (f_loading),
    .f_done           (f_done),
    .s_valid          (s_valid),
    .s_ready          (s_ready),
    .s_addr           (s_addr),
    .x_valid          (x_valid),
    .x_position       (x_position),
    .x_last           (x_last),
    .x_i              (x_i),
    .x_q              (x_q),
    .task_valid       (task_valid),
    .task_ready       (task_ready),
    .task_target      (task_target),
    .task_count       (task_count),
    .task_tag         (task_tag),
    .task_coef_symbol (task_coef_symbol),
    .task_coef_word   (task_coef_word),
    .task_coef_conj   (task_coef_conj),
    .task_src_i       (task_src_i),
    .task_src_q       (task_src_q),
    .done_valid       (done_valid),
    .done_tag         (done_tag),
    .fmt_valid        (fmt_valid),
    .fmt_user         (fmt_user),
    .fmt_first        (fmt_first),
    .fmt_shift        (fmt_shift),
    .fmt_i            (fmt_i),
    .fmt_q            (fmt_q),
    .out_pop          (out_pop),
    .turnaround_max   (turnaround_max),
    .turnaround_clear (turnaround_clear),
    .slot_retired     (slot_retired),
    .slots_count      (slots_count)
  );

  // soft-symbol output
  gsic_out_fmt u_out_fmt (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .fmt_valid (fmt_valid),
    .fmt_user  (fmt_user),
    .fmt_first (fmt_first),
    .fmt_shift (fmt_shift),
    .fmt_i     (fmt_i),
    .fmt_q     (fmt_q),
    .so_tdata  (so_tdata),
    .so_tvalid (so_tvalid),
    .so_tready (so_tready),
    .so_tdest  (so_tdest),
    .so_tuser  (so_tuser),
    .out_pop   (out_pop)
  );

  // register port
  gsic_regs u_regs (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .rst_cross_n      (cfg_rst_cross_n),
    .scan_en          (scan_en),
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

  // the chains are stitched after synthesis
  assign scan_out = 8'd0;

  logic unused_bits;

  assign unused_bits = ^{scan_in, slot_retired, cfg_in_reset};

endmodule
