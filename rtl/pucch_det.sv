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
  logic core_rst_next_n;
  logic cfg_rst_sync_n;

  rst_sync #(.EARLY(1'b1)) u_core_rst (
    .clk       (core_clk),
    .rst_in_n    (core_rst_n),
    .rst_n       (core_rst_sync_n),
    .rst_next_n  (core_rst_next_n)
  );

  rst_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_in_n    (cfg_rst_n),
    .rst_n       (cfg_rst_sync_n),
    .rst_next_n  ()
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
    .scan_en         (scan_en),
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
    .rst_next_n  (core_rst_next_n),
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
    .half_slot     (half_slot),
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

  // cyclic-shift transform
  logic        store_ready;
  logic        vec_valid;
  logic        vec_first;
  logic        vec_last;
  job_t        vec_job;
  logic        vec_symbol;
  logic [3:0]  vec_shift;
  logic [95:0] vec_data;

  cs_xform u_cs_xform (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job          (job),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_data     (gr_data),
    .store_ready  (store_ready),
    .vec_valid    (vec_valid),
    .vec_first    (vec_first),
    .vec_last     (vec_last),
    .vec_job      (vec_job),
    .vec_symbol   (vec_symbol),
    .vec_shift    (vec_shift),
    .vec_data     (vec_data)
  );

  // detection back end
  localparam int WHITE_ENTRIES = 4;
  localparam int ENTRY_W = $clog2(WHITE_ENTRIES);
  localparam int SLOTS = back_end_slots(NUM_MULT);
  localparam int SLOT_W = $clog2(SLOTS);

  logic        rw_valid;
  logic [63:0] rw_data;
  logic        rw_marker;
  logic        rw_credit;

  logic                  cv_valid;
  logic                  cv_ready;
  logic [3:0][19:0]      cv_diag;
  logic [5:0][19:0]      cv_off_re;
  logic [5:0][19:0]      cv_off_im;
  logic [SLOT_W-1:0]     cv_tag;

  logic                  ch_valid;
  logic                  ch_ready;
  logic [3:0][19:0]      ch_wdiag;
  logic [5:0][19:0]      ch_woff_re;
  logic [5:0][19:0]      ch_woff_im;
  logic [4:0]            ch_wexp;
  logic [SLOT_W-1:0]     ch_tag;

  logic        job_taken;
  logic        back_end_active;

  assign job_taken = job_valid & job_ready;

  // slots
  job_t [SLOTS-1:0]      slot_job;
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      slot_filled;
  logic [SLOTS-1:0]      slot_process;
  logic [SLOTS-1:0][4:0] slot_unused;
  logic [SLOTS-1:0][5:0] slot_exponent;
  logic [SLOTS-1:0][2:0] slot_sample_exponent;
  logic [SLOT_W:0]       slot_count;
  logic [SLOTS-1:0][4:0] slot_wexp;
  logic            slot_free;

  // array tasks and store reads
  logic               cov_valid;
  logic [SLOT_W-1:0]  cov_slot;
  logic [4:0]         cov_index;
  logic               cov_fresh;
  logic               cov_last;
  logic               cov_take;
  logic               white_valid;
  logic [SLOT_W-1:0]  white_slot;
  logic [4:0]         white_index;
  logic [ENTRY_W-1:0] white_entry;
  logic               white_rb_last;
  logic               white_parity;
  logic               factor_parity_next;
  logic               white_take;
  logic               white_rb_done;
  logic [SLOT_W-1:0]  read_slot;
  logic [4:0]         read_index;
  logic [95:0]        read_data;
  logic [3:0][19:0]   w_diag;
  logic [5:0][19:0]   w_off_re;
  logic [5:0][19:0]   w_off_im;

  // energy quads
  logic [WHITE_ENTRIES-1:0][7:0][15:0] z_data;
  logic [ENTRY_W:0]                    quad_head;
  logic [ENTRY_W+1:0]                  quad_count;
  logic [WHITE_ENTRIES-1:0]            quad_hyp_last;
  logic                                quad_credit;
  logic [1:0]                          quad_take;
  logic                                quad_complete;
  logic [ENTRY_W-1:0]                  quad_complete_entry;

  // products
  logic                          partial_task;
  logic                          partial_cov;
  logic [2:0]                    partial_cycle;
  logic [NUM_MULT/4-1:0]         partial_quad;
  logic                          product_task;
  logic                          product_cov;
  logic [2:0]                    product_cycle;
  logic                          product_fresh;
  logic                          product_last;
  logic [ENTRY_W-1:0]            product_entry;
  logic [NUM_MULT/4-1:0]         product_quad;
  logic [NUM_MULT/4-1:0]         product_quad_complete;
  logic [NUM_MULT-1:0][31:0]     product;

  // hypothesis energies
  logic        record_valid;
  logic        record_ready;
  logic [34:0] record_energy;
  logic [1:0]  record_hypothesis;
  logic [2:0]  record_ue;
  logic        record_ue_last;
  logic        record_rb_last;

  cov_acc u_cov_acc (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .job_taken      (job_taken),
    .store_ready    (store_ready),
    .vec_valid      (vec_valid),
    .vec_first      (vec_first),
    .vec_last       (vec_last),
    .vec_job        (vec_job),
    .vec_symbol     (vec_symbol),
    .vec_shift      (vec_shift),
    .vec_data       (vec_data),
    .active_next    (back_end_active),
    .slot_job       (slot_job),
    .slot_valid     (slot_valid),
    .slot_filled    (slot_filled),
    .slot_process   (slot_process),
    .slot_unused    (slot_unused),
    .slot_exponent  (slot_exponent),
    .slot_sample_exponent (slot_sample_exponent),
    .slot_count     (slot_count),
    .slot_free      (slot_free),
    .read_slot      (read_slot),
    .read_index     (read_index),
    .read_data      (read_data),
    .cov_valid      (cov_valid),
    .cov_slot       (cov_slot),
    .cov_index      (cov_index),
    .cov_fresh      (cov_fresh),
    .cov_last       (cov_last),
    .cov_take       (cov_take),
    .partial_task   (partial_task),
    .partial_cov    (partial_cov),
    .partial_cycle  (partial_cycle),
    .product_task   (product_task),
    .product_cov    (product_cov),
    .product_cycle  (product_cycle),
    .product_fresh  (product_fresh),
    .product_last   (product_last),
    .product        (product),
    .cv_valid       (cv_valid),
    .cv_ready       (cv_ready),
    .cv_diag        (cv_diag),
    .cv_off_re      (cv_off_re),
    .cv_off_im      (cv_off_im),
    .cv_tag         (cv_tag)
  );

  mac_array #(.Z_DEPTH(WHITE_ENTRIES)) u_mac_array (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .active_next            (back_end_active),
    .cov_valid              (cov_valid),
    .cov_slot               (cov_slot),
    .cov_index              (cov_index),
    .cov_fresh              (cov_fresh),
    .cov_last               (cov_last),
    .cov_take               (cov_take),
    .white_valid            (white_valid),
    .white_slot             (white_slot),
    .white_index            (white_index),
    .white_entry            (white_entry),
    .white_rb_last          (white_rb_last),
    .white_parity           (white_parity),
    .factor_parity_next     (factor_parity_next),
    .slot_sample_exponent   (slot_sample_exponent),
    .white_take             (white_take),
    .white_rb_done          (white_rb_done),
    .read_slot              (read_slot),
    .read_index             (read_index),
    .read_data              (read_data),
    .w_diag                 (w_diag),
    .w_off_re               (w_off_re),
    .w_off_im               (w_off_im),
    .z_data                 (z_data),
    .quad_head              (quad_head),
    .quad_count             (quad_count),
    .quad_hyp_last          (quad_hyp_last),
    .quad_credit            (quad_credit),
    .quad_take              (quad_take),
    .quad_complete          (quad_complete),
    .quad_complete_entry    (quad_complete_entry),
    .partial_task           (partial_task),
    .partial_cov            (partial_cov),
    .partial_cycle          (partial_cycle),
    .partial_quad           (partial_quad),
    .product_task           (product_task),
    .product_cov            (product_cov),
    .product_cycle          (product_cycle),
    .product_fresh          (product_fresh),
    .product_last           (product_last),
    .product_entry          (product_entry),
    .product_quad           (product_quad),
    .product_quad_complete  (product_quad_complete),
    .product                (product)
  );

  chol u_chol (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (cv_valid),
    .in_ready     (cv_ready),
    .in_diag      (cv_diag),
    .in_off_re    (cv_off_re),
    .in_off_im    (cv_off_im),
    .in_tag       (cv_tag),
    .out_valid    (ch_valid),
    .out_ready    (ch_ready),
    .out_wdiag    (ch_wdiag),
    .out_woff_re  (ch_woff_re),
    .out_woff_im  (ch_woff_im),
    .out_wexp     (ch_wexp),
    .out_tag      (ch_tag)
  );

  whiten #(.Z_DEPTH(WHITE_ENTRIES)) u_whiten (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .active_next            (back_end_active),
    .slot_job               (slot_job),
    .slot_count             (slot_count),
    .slot_filled            (slot_filled),
    .slot_process           (slot_process),
    .slot_wexp              (slot_wexp),
    .ch_valid               (ch_valid),
    .ch_ready               (ch_ready),
    .ch_wdiag               (ch_wdiag),
    .ch_woff_re             (ch_woff_re),
    .ch_woff_im             (ch_woff_im),
    .ch_wexp                (ch_wexp),
    .ch_tag                 (ch_tag),
    .white_valid            (white_valid),
    .white_slot             (white_slot),
    .white_index            (white_index),
    .white_entry            (white_entry),
    .white_rb_last          (white_rb_last),
    .white_parity           (white_parity),
    .factor_parity_next     (factor_parity_next),
    .white_take             (white_take),
    .white_rb_done          (white_rb_done),
    .w_diag                 (w_diag),
    .w_off_re               (w_off_re),
    .w_off_im               (w_off_im),
    .z_data                 (z_data),
    .quad_head              (quad_head),
    .quad_count             (quad_count),
    .quad_hyp_last          (quad_hyp_last),
    .quad_credit            (quad_credit),
    .quad_take              (quad_take),
    .quad_complete          (quad_complete),
    .quad_complete_entry    (quad_complete_entry),
    .partial_task           (partial_task),
    .partial_cov            (partial_cov),
    .partial_quad           (partial_quad),
    .product_task           (product_task),
    .product_cov            (product_cov),
    .product_cycle          (product_cycle),
    .product_entry          (product_entry),
    .product_quad           (product_quad),
    .product_quad_complete  (product_quad_complete),
    .product                (product),
    .record_valid           (record_valid),
    .record_ready           (record_ready),
    .record_energy          (record_energy),
    .record_hypothesis      (record_hypothesis),
    .record_ue              (record_ue),
    .record_ue_last         (record_ue_last),
    .record_rb_last         (record_rb_last)
  );

  glrt u_glrt (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .active_next        (back_end_active),
    .slot_job           (slot_job),
    .slot_valid         (slot_valid),
    .slot_filled        (slot_filled),
    .slot_process       (slot_process),
    .slot_unused        (slot_unused),
    .slot_exponent      (slot_exponent),
    .slot_wexp          (slot_wexp),
    .slot_sample_exponent (slot_sample_exponent),
    .slot_free          (slot_free),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_energy      (record_energy),
    .record_hypothesis  (record_hypothesis),
    .record_ue          (record_ue),
    .record_ue_last     (record_ue_last),
    .record_rb_last     (record_rb_last),
    .rw_valid           (rw_valid),
    .rw_data            (rw_data),
    .rw_marker          (rw_marker),
    .rw_credit          (rw_credit)
  );


  // result port
  res_port u_res_port (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .rst_next_n    (core_rst_next_n),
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
