// PUCCH format 0 detector

module pucch_det
  import pucch_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // sample input
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [255:0] smp_data,
  input  logic [15:0]  smp_tag,

  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Scan chains are stitched after placement; the outputs are driven there.
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  rst_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_n     (cfg_rst_sync_n)
  );

  // arm handshake and armed fields
  logic [1:0] arm_req;
  logic [1:0] arm_req_core;
  logic [1:0] own;
  logic [1:0] own_cfg;
  arm_fields_t [1:0] arm_fields;
  logic core_in_reset_cfg;

  cdc_sync #(.WIDTH(2)) u_arm_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .d      (arm_req),
    .q      (arm_req_core)
  );

  cdc_sync #(.WIDTH(2)) u_own_sync (
    .clk    (cfg_clk),
    .rst_n  (cfg_rst_sync_n),
    .d      (own),
    .q      (own_cfg)
  );

  cdc_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk    (cfg_clk),
    .rst_n  (cfg_rst_sync_n),
    .d      (~core_rst_sync_n),
    .q      (core_in_reset_cfg)
  );

  // error events into cfg_clk
  logic [NUM_EV-1:0] ev_core;
  logic [NUM_EV-1:0] ev_cfg;

  for (genvar e = 0; e < NUM_EV; e++) begin : g_event
    cdc_pulse u_event (
      .src_clk    (core_clk),
      .src_rst_n  (core_rst_sync_n),
      .src_pulse  (ev_core[e]),
      .dst_clk    (cfg_clk),
      .dst_rst_n  (cfg_rst_sync_n),
      .dst_pulse  (ev_cfg[e])
    );
  end

  // status counters, Gray coded
  logic [15:0] drop_gray;
  logic [15:0] drop_gray_cfg;
  logic [15:0] slot_gray;
  logic [15:0] slot_gray_cfg;

  cdc_sync #(.WIDTH(16)) u_drop_sync (
    .clk    (cfg_clk),
    .rst_n  (cfg_rst_sync_n),
    .d      (drop_gray),
    .q      (drop_gray_cfg)
  );

  cdc_sync #(.WIDTH(16)) u_slot_sync (
    .clk    (cfg_clk),
    .rst_n  (cfg_rst_sync_n),
    .d      (slot_gray),
    .q      (slot_gray_cfg)
  );

  // table write port
  logic       tw_en;
  logic       tw_half;
  logic [6:0] tw_addr;
  logic       tw_word;
  logic [31:0] tw_data;

  cfg_regs u_cfg_regs (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_sync_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .arm_req         (arm_req),
    .arm_fields      (arm_fields),
    .own             (own_cfg),
    .core_in_reset   (core_in_reset_cfg),
    .events          (ev_cfg),
    .drop_gray       (drop_gray_cfg),
    .slot_gray       (slot_gray_cfg),
    .tw_en           (tw_en),
    .tw_half         (tw_half),
    .tw_addr         (tw_addr),
    .tw_word         (tw_word),
    .tw_data         (tw_data)
  );

  // sample port
  logic [1:0]       half_armed;
  logic [1:0]       half_filling;
  logic [1:0][1:0]  half_slot;
  logic [1:0][15:0] half_beams;
  logic [1:0][15:0] half_noise;
  logic [1:0][7:0]  half_count;

  logic         re_valid;
  logic [255:0] re_beat0;
  logic [255:0] re_beat1;
  re_side_t     re_side;

  smp_port u_smp_port (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .smp_tag     (smp_tag),
    .half_armed  (half_armed),
    .half_filling (half_filling),
    .half_slot   (half_slot),
    .re_valid    (re_valid),
    .re_beat0    (re_beat0),
    .re_beat1    (re_beat1),
    .re_side     (re_side),
    .ev_partial  (ev_core[EV_PARTIAL])
  );

  // spatial DFT
  logic         beam_valid;
  logic         beam_phase;
  logic [255:0] beam_data;
  re_side_t     beam_side;

  sdft u_sdft (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (re_valid),
    .in_beat0   (re_beat0),
    .in_beat1   (re_beat1),
    .in_side    (re_side),
    .out_valid  (beam_valid),
    .out_phase  (beam_phase),
    .out_data   (beam_data),
    .out_side   (beam_side)
  );

  // beam reduction
  logic         bs_valid;
  logic [127:0] bs_data;
  re_side_t     bs_side;

  beam_sel u_beam_sel (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (beam_valid),
    .in_phase    (beam_phase),
    .in_data     (beam_data),
    .in_side     (beam_side),
    .half_beams  (half_beams),
    .out_valid   (bs_valid),
    .out_data    (bs_data),
    .out_side    (bs_side)
  );

  // grid writer
  logic         gw_en;
  logic         gw_half;
  logic [9:0]   gw_row;
  logic [127:0] gw_data;

  logic [1:0][RBSYM_MAX-1:0][12:0] dir_tag;
  logic [1:0][6:0] dir_fill;

  logic       close_valid;
  logic       close_half;
  logic       close_missed;
  logic [1:0] release_half;

  grid_wr u_grid_wr (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .arm_req       (arm_req_core),
    .arm_fields    (arm_fields),
    .own           (own),
    .in_valid      (bs_valid),
    .in_data       (bs_data),
    .in_side       (bs_side),
    .half_armed    (half_armed),
    .half_filling  (half_filling),
    .half_slot     (half_slot),
    .half_beams    (half_beams),
    .half_noise    (half_noise),
    .half_count    (half_count),
    .gw_en         (gw_en),
    .gw_half       (gw_half),
    .gw_row        (gw_row),
    .gw_data       (gw_data),
    .dir_tag       (dir_tag),
    .dir_fill      (dir_fill),
    .close_valid   (close_valid),
    .close_half    (close_half),
    .close_missed  (close_missed),
    .release_half  (release_half),
    .drop_gray     (drop_gray),
    .ev_drop       (ev_core[EV_DROP]),
    .ev_repeat     (ev_core[EV_REPEAT]),
    .ev_overflow   (ev_core[EV_OVERFLOW]),
    .ev_no_last    (ev_core[EV_NO_LAST]),
    .ev_missed     (ev_core[EV_MISSED])
  );

  // grid buffer
  logic         gr_en;
  logic         gr_half;
  logic [9:0]   gr_row;
  logic [127:0] gr_data;

  grid_buf u_grid_buf (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .gw_en    (gw_en),
    .gw_half  (gw_half),
    .gw_row   (gw_row),
    .gw_data  (gw_data),
    .gr_en    (gr_en),
    .gr_half  (gr_half),
    .gr_row   (gr_row),
    .gr_data  (gr_data)
  );

  // allocation tables
  logic        tr_en;
  logic        tr_half;
  logic [6:0]  tr_addr;
  logic [63:0] tr_data;

  alloc_tab u_alloc_tab (
    .wclk     (cfg_clk),
    .tw_en    (tw_en),
    .tw_half  (tw_half),
    .tw_addr  (tw_addr),
    .tw_word  (tw_word),
    .tw_data  (tw_data),
    .rclk     (core_clk),
    .tr_en    (tr_en),
    .tr_half  (tr_half),
    .tr_addr  (tr_addr),
    .tr_data  (tr_data),
    .scan_en  (scan_en)
  );

  // RB sequencer
  logic       job_valid;
  logic       job_ready;
  job_t       job;
  logic       row_valid;
  logic [4:0] row_index;

  rb_seq u_rb_seq (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .close_valid   (close_valid),
    .close_half    (close_half),
    .close_missed  (close_missed),
    .half_count    (half_count),
    .half_noise    (half_noise),
    .dir_tag       (dir_tag),
    .dir_fill      (dir_fill),
    .tr_en         (tr_en),
    .tr_half       (tr_half),
    .tr_addr       (tr_addr),
    .tr_data       (tr_data),
    .gr_en         (gr_en),
    .gr_half       (gr_half),
    .gr_row        (gr_row),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .ev_missing    (ev_core[EV_MISSING])
  );

  // detection back end
  logic        rw_valid;
  logic [63:0] rw_data;
  logic        rw_marker;
  logic        rw_credit;

  pucch_backend u_backend (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job        (job),
    .row_valid  (row_valid),
    .row_index  (row_index),
    .row_data   (gr_data),
    .rw_valid   (rw_valid),
    .rw_data    (rw_data),
    .rw_marker  (rw_marker),
    .rw_credit    (rw_credit)
  );

  // result port
  res_port u_res_port (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_marker     (rw_marker),
    .rw_credit       (rw_credit),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .release_half  (release_half),
    .slot_gray     (slot_gray)
  );

endmodule
