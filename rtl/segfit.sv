module segfit
  import segfit_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_din,
  output logic        ring_dout,
  input  logic        st0_valid,
  input  logic [31:0] st0_data,
  output logic        st0_ready,
  input  logic        st1_valid,
  input  logic [31:0] st1_data,
  output logic        st1_ready,
  input  logic        st2_valid,
  input  logic [31:0] st2_data,
  output logic        st2_ready,
  input  logic        st3_valid,
  input  logic [31:0] st3_data,
  output logic        st3_ready,
  output logic        trk_valid,
  output logic [63:0] trk_data,
  input  logic        trk_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic port_en;
  logic core_rst_n;
  logic ring_port_en;
  logic ring_core_rst_n;

  // station ports
  logic [3:0] st_valid;
  logic [3:0][31:0] st_data;
  logic [3:0] st_ready;

  // time base
  logic [3:0] tb_valid;
  logic [3:0][11:0] tb_bx;
  logic [3:0] tb_next_valid;
  logic [3:0][11:0] tb_next_bx;
  logic [3:0] tb_in_range;
  logic [3:0] tb_hold;
  logic [3:0] tb_idle;
  logic [3:0] range_drop;
  logic [11:0] bx_now;
  logic bx_loaded;
  logic freeze;
  logic close_due;

  // pedestals
  logic [3:0] ped_en;
  logic ped_we;
  logic [9:0] ped_addr;
  logic [7:0] ped_wdata;
  logic [3:0][7:0] ped_rdata;
  logic [3:0] ped_write;
  logic [3:0] ped_rd_en;
  logic [3:0][9:0] ped_rd_addr;
  logic [3:0][7:0] ped_rd_data;

  // in-time and late hits
  logic [3:0] hit_valid;
  hit_t [3:0] hit;
  logic [3:0] hit_ready;
  logic [3:0] late_push;
  logic [3:0][31:0] late_push_data;
  logic [3:0] late_full;
  logic [3:0] late_pop;
  logic [3:0] late_empty;
  logic [3:0] late_valid;
  logic [3:0][31:0] late_data;
  logic [3:0] late_drop;
  logic [3:0] hit_drop_ingest;
  logic [3:0] hit_drop_builder;

  // candidates
  logic [3:0] cand_valid;
  cand_t [3:0] cand;
  logic [3:0] cand_ready;
  logic [3:0] oldest_valid;
  logic [3:0][11:0] oldest_bx;
  logic [3:0] hold_valid;
  logic [3:0][11:0] hold_bx;

  // engines
  logic [NUM_ENGINES-1:0] eng_req;
  logic [NUM_ENGINES-1:0] eng_valid;
  cand_t eng_cand;
  logic [NUM_ENGINES-1:0] credit_return;
  logic [NUM_ENGINES-1:0] res_valid;
  seg_t [NUM_ENGINES-1:0] res;
  logic [NUM_ENGINES-1:0] eng_busy;
  logic [NUM_ENGINES-1:0][11:0] eng_busy_bx;

  // correlator events
  logic early_close;
  logic late_segment;
  logic record_sent;

  // configuration
  logic req;
  logic cmd_write;
  logic [15:0] cmd_addr;
  logic [15:0] cmd_wdata;
  logic ack;
  logic [15:0] rdata;
  cfg_t cfg;

  // chains are stitched after synthesis
  assign scan_out = '0;

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_raw_n (rst_n),
    .test_mode (test_mode),
    .port_en   (port_en),
    .rst_n     (core_rst_n)
  );

  reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_raw_n (ring_rst_n),
    .test_mode (test_mode),
    .port_en   (ring_port_en),
    .rst_n     (ring_core_rst_n)
  );

  assign st_valid = {st3_valid, st2_valid, st1_valid, st0_valid};
  assign st_data = {st3_data, st2_data, st1_data, st0_data};
  assign st0_ready = st_ready[0];
  assign st1_ready = st_ready[1];
  assign st2_ready = st_ready[2];
  assign st3_ready = st_ready[3];

  timebase u_timebase (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hit_valid    (tb_valid),
    .hit_bx       (tb_bx),
    .next_valid   (tb_next_valid),
    .next_bx      (tb_next_bx),
    .idle         (tb_idle),
    .freeze       (freeze),
    .close_due    (close_due),
    .cand_waiting (hold_valid),
    .late_empty   (late_empty),
    .in_range     (tb_in_range),
    .hold         (tb_hold),
    .bx_now       (bx_now),
    .bx_loaded    (bx_loaded),
    .range_drop   (range_drop)
  );

  for (genvar s = 0; s < 4; s++) begin : station
    assign ped_write[s] = ped_en[s] & ped_we;

    ingest #(
      .STATION (s)
    ) u_ingest (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .port_en       (port_en),
      .st_valid      (st_valid[s]),
      .st_data       (st_data[s]),
      .st_ready      (st_ready[s]),
      .tb_valid      (tb_valid[s]),
      .tb_bx         (tb_bx[s]),
      .tb_next_valid (tb_next_valid[s]),
      .tb_next_bx    (tb_next_bx[s]),
      .tb_in_range   (tb_in_range[s]),
      .tb_hold       (tb_hold[s]),
      .tb_idle       (tb_idle[s]),
      .ped_rd_en     (ped_rd_en[s]),
      .ped_rd_addr   (ped_rd_addr[s]),
      .ped_rd_data   (ped_rd_data[s]),
      .ped_wr_en     (ped_write[s]),
      .ped_wr_addr   (ped_addr),
      .intime_window (cfg.intime_window),
      .hit_valid     (hit_valid[s]),
      .hit           (hit[s]),
      .hit_ready     (hit_ready[s]),
      .late_push     (late_push[s]),
      .late_data     (late_push_data[s]),
      .late_full     (late_full[s]),
      .hit_drop      (hit_drop_ingest[s]),
      .late_drop     (late_drop[s])
    );

    pedestal_ram u_ped (
      .clk      (clk),
      .p0_en    (ped_en[s]),
      .p0_we    (ped_we),
      .p0_addr  (ped_addr),
      .p0_wdata (ped_wdata),
      .p0_rdata (ped_rdata[s]),
      .p1_en    (ped_rd_en[s]),
      .p1_addr  (ped_rd_addr[s]),
      .p1_rdata (ped_rd_data[s])
    );

    late_buffer u_late (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .push      (late_push[s]),
      .push_data (late_push_data[s]),
      .full      (late_full[s]),
      .pop       (late_pop[s]),
      .empty     (late_empty[s]),
      .pop_valid (late_valid[s]),
      .pop_data  (late_data[s])
    );

    cand_builder #(
      .STATION (s)
    ) u_builder (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .hit_valid    (hit_valid[s]),
      .hit          (hit[s]),
      .hit_ready    (hit_ready[s]),
      .late_empty   (late_empty[s]),
      .late_pop     (late_pop[s]),
      .late_valid   (late_valid[s]),
      .late_data    (late_data[s]),
      .bx_now       (bx_now),
      .bx_loaded    (bx_loaded),
      .intime_delay (cfg.intime_delay),
      .late_delay   (cfg.late_delay),
      .cand_valid   (cand_valid[s]),
      .cand         (cand[s]),
      .cand_ready   (cand_ready[s]),
      .oldest_valid (oldest_valid[s]),
      .oldest_bx    (oldest_bx[s]),
      .hit_drop     (hit_drop_builder[s])
    );
  end

  dispatch #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cand_valid    (cand_valid),
    .cand          (cand),
    .cand_ready    (cand_ready),
    .eng_req       (eng_req),
    .eng_valid     (eng_valid),
    .eng_cand      (eng_cand),
    .credit_return (credit_return),
    .hold_valid    (hold_valid),
    .hold_bx       (hold_bx)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : engine
    fit_engine u_engine (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .cand_req   (eng_req[e]),
      .cand_valid (eng_valid[e]),
      .cand       (eng_cand),
      .res_valid  (res_valid[e]),
      .res        (res[e]),
      .busy       (eng_busy[e]),
      .busy_bx    (eng_busy_bx[e])
    );
  end

  correlator #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_correlator (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .port_en              (port_en),
    .res_valid            (res_valid),
    .res                  (res),
    .credit_return        (credit_return),
    .builder_oldest_valid (oldest_valid),
    .builder_oldest_bx    (oldest_bx),
    .hold_valid           (hold_valid),
    .hold_bx              (hold_bx),
    .eng_busy             (eng_busy),
    .eng_busy_bx          (eng_busy_bx),
    .bx_now               (bx_now),
    .bx_loaded            (bx_loaded),
    .close_delay          (cfg.close_delay),
    .match_window         (cfg.match_window),
    .wheel                (cfg.wheel),
    .freeze               (freeze),
    .close_due            (close_due),
    .trk_valid            (trk_valid),
    .trk_data             (trk_data),
    .trk_ready            (trk_ready),
    .early_close          (early_close),
    .late_segment         (late_segment),
    .record_sent          (record_sent)
  );

  ring_node u_ring (
    .ring_clk      (ring_clk),
    .rst_n         (ring_core_rst_n),
    .port_en       (ring_port_en),
    .test_mode     (test_mode),
    .ring_din      (ring_din),
    .ring_dout     (ring_dout),
    .req           (req),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .ack           (ack),
    .rdata         (rdata),
    .rst_n_clk_raw (rst_n)
  );

  cfg_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_cfg (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .req              (req),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .ack              (ack),
    .rdata            (rdata),
    .rst_n_ring_raw   (ring_rst_n),
    .cfg              (cfg),
    .ped_en           (ped_en),
    .ped_we           (ped_we),
    .ped_addr         (ped_addr),
    .ped_wdata        (ped_wdata),
    .ped_rdata        (ped_rdata),
    .late_drop        (late_drop),
    .hit_drop_ingest  (hit_drop_ingest),
    .hit_drop_builder (hit_drop_builder),
    .range_drop       (range_drop),
    .early_close      (early_close),
    .late_segment     (late_segment),
    .record_sent      (record_sent),
    .bx_now           (bx_now)
  );

endmodule
