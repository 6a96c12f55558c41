module gsic_res_buf #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_wr_valid,
  output logic                  in_wr_ready,
  input  logic [7:0]            in_wr_addr,
  input  logic [31:0]           in_wr_i,
  input  logic [31:0]           in_wr_q,

  input  logic [LANES-1:0]      rmw_rd_req,
  input  logic [LANES*8-1:0]    rmw_rd_addr,
  output logic [LANES-1:0]      rmw_rd_gnt,
  output logic [LANES-1:0]      rmw_rd_valid,
  output logic [LANES*32-1:0]   rmw_rd_i,
  output logic [LANES*32-1:0]   rmw_rd_q,
  input  logic [LANES-1:0]      rmw_wr_req,
  input  logic [LANES*8-1:0]    rmw_wr_addr,
  input  logic [LANES*32-1:0]   rmw_wr_i,
  input  logic [LANES*32-1:0]   rmw_wr_q,
  output logic [LANES-1:0]      rmw_wr_gnt,

  input  logic                  sv_rd_req,
  input  logic [7:0]            sv_rd_addr,
  output logic                  sv_rd_gnt,
  output logic                  sv_rd_valid,
  output logic [31:0]           sv_rd_i,
  output logic [31:0]           sv_rd_q
);

  // a lane holds at most four updates in flight
  localparam int INFLIGHT = 4;
  localparam int PTR = 2;

  // words in flight, one queue a lane in the order of its reads
  logic [7:0]          flight_addr  [LANES][INFLIGHT];
  logic [INFLIGHT-1:0] flight_valid [LANES];
  logic [PTR-1:0]      flight_push  [LANES];
  logic [PTR-1:0]      flight_pop   [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_flight
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flight_valid[l] <= '0;
        flight_push[l]  <= '0;
        flight_pop[l]   <= '0;
      end else begin
        if (rmw_rd_gnt[l]) begin
          flight_push[l] <= flight_push[l] + 1'b1;
        end
        if (rmw_wr_gnt[l]) begin
          flight_pop[l] <= flight_pop[l] + 1'b1;
        end
        for (int e = 0; e < INFLIGHT; e++) begin
          if (rmw_rd_gnt[l] && flight_push[l] == PTR'(e)) begin
            flight_valid[l][e] <= 1'b1;
          end else if (rmw_wr_gnt[l] && flight_pop[l] == PTR'(e)) begin
            flight_valid[l][e] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < INFLIGHT; e++) begin
        if (rmw_rd_gnt[l] && flight_push[l] == PTR'(e)) begin
          flight_addr[l][e] <= rmw_rd_addr[l*8 +: 8];
        end
      end
    end

    // a lane never holds more reads than the queue
    always_ff @(posedge clk) begin
      assert (!rst_n || !rmw_rd_gnt[l] || !flight_valid[l][flight_push[l]]);
    end

    // the scheduler starts a solve only once every update of its residuals is written
    for (genvar e = 0; e < INFLIGHT; e++) begin : g_solver_check
      always_ff @(posedge clk) begin
        assert (!rst_n || !sv_rd_req || !flight_valid[l][e] || flight_addr[l][e] != sv_rd_addr);
      end
    end
  end

  // reads go to the solver first and then to the lanes in index order, and a lane
  // never reads a word whose update is still in flight
  logic [LANES-1:0] lane_blocked;
  logic [LANES-1:0] lane_eligible;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_blocked[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        for (int e = 0; e < INFLIGHT; e++) begin
          if (flight_valid[m][e] && flight_addr[m][e] == rmw_rd_addr[l*8 +: 8]) begin
            lane_blocked[l] = 1'b1;
          end
        end
      end
    end
  end

  assign lane_eligible = rmw_rd_req & ~lane_blocked;
  assign sv_rd_gnt = sv_rd_req;
  assign rmw_rd_gnt = sv_rd_req ? '0 : lane_eligible & (~lane_eligible + 1'b1);

  logic [7:0] rd_addr;

  always_comb begin
    rd_addr = sv_rd_addr;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (rmw_rd_gnt[l]) begin
        rd_addr = rmw_rd_addr[l*8 +: 8];
      end
    end
  end

  logic                   rd_en;
  logic                   sv_pending;
  logic [LANES-1:0]       lane_pending;

  assign rd_en = sv_rd_req || (|rmw_rd_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_pending   <= 1'b0;
      sv_rd_valid  <= 1'b0;
      lane_pending <= '0;
      rmw_rd_valid <= '0;
    end else begin
      sv_pending   <= sv_rd_gnt;
      sv_rd_valid  <= sv_pending;
      lane_pending <= rmw_rd_gnt;
      rmw_rd_valid <= lane_pending;
    end
  end

  // writes go to the lanes in index order and then to the input
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_i;
  logic [31:0] wr_q;

  assign rmw_wr_gnt = rmw_wr_req & (~rmw_wr_req + 1'b1);
  assign in_wr_ready = !(|rmw_wr_req);
  assign wr_en = (|rmw_wr_req) || in_wr_valid;

  always_comb begin
    wr_addr = in_wr_addr;
    wr_i    = in_wr_i;
    wr_q    = in_wr_q;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (rmw_wr_gnt[l]) begin
        wr_addr = rmw_wr_addr[l*8 +: 8];
        wr_i    = rmw_wr_i[l*32 +: 32];
        wr_q    = rmw_wr_q[l*32 +: 32];
      end
    end
  end

  // banks
  logic [31:0] bank_i_data;
  logic [31:0] bank_q_data;

  gsic_sram_256x32 u_bank_i (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_i),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (bank_i_data)
  );

  gsic_sram_256x32 u_bank_q (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_q),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (bank_q_data)
  );

  assign sv_rd_i = bank_i_data;
  assign sv_rd_q = bank_q_data;
  assign rmw_rd_i = {LANES{bank_i_data}};
  assign rmw_rd_q = {LANES{bank_q_data}};

endmodule
