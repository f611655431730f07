// Detection back-end testbench

module tb_back_end;
  import pucch_pkg::*;

  parameter int LANES = 8;

  localparam int MAX_JOBS = 2048;
  localparam int MAX_WORDS = 8192;
  localparam int WHITE_ENTRIES = 4;
  localparam int ENTRY_W = $clog2(WHITE_ENTRIES);
  localparam int SLOTS = back_end_slots(LANES);
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int XFORM_LATENCY = 20;
  localparam int FIFO_DEPTH = 16;
  localparam longint TIMEOUT = 2000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // cases
  logic [127:0] job_mem [MAX_JOBS];
  logic [95:0]  vector_mem [MAX_JOBS * 24];
  logic [65:0]  word_mem [MAX_WORDS];
  int jobs;
  int words;
  int gap_percent;
  int ready_percent;
  string directory;

  // transform side
  logic        job_valid;
  logic        job_ready;
  logic        job_taken;
  logic        store_ready;
  logic        vec_valid;
  logic        vec_first;
  logic        vec_last;
  job_t        vec_job;
  logic        vec_symbol;
  logic [3:0]  vec_shift;
  logic [95:0] vec_data;

  // result side
  logic        rw_valid;
  logic [63:0] rw_data;
  logic        rw_marker;
  logic        rw_credit;

  // back end, wired as in the top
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
  logic                  back_end_active;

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

  logic [WHITE_ENTRIES-1:0][7:0][15:0] z_data;
  logic [ENTRY_W:0]                    quad_head;
  logic [ENTRY_W+1:0]                  quad_count;
  logic [WHITE_ENTRIES-1:0]            quad_hyp_last;
  logic                                quad_credit;
  logic [1:0]                          quad_take;
  logic                                quad_complete;
  logic [ENTRY_W-1:0]                  quad_complete_entry;

  logic                       partial_task;
  logic                       partial_cov;
  logic [2:0]                 partial_cycle;
  logic [LANES/4-1:0]         partial_quad;
  logic                       product_task;
  logic                       product_cov;
  logic [2:0]                 product_cycle;
  logic                       product_fresh;
  logic                       product_last;
  logic [ENTRY_W-1:0]         product_entry;
  logic [LANES/4-1:0]         product_quad;
  logic [LANES/4-1:0]         product_quad_complete;
  logic [LANES-1:0][31:0]     product;

  logic        record_valid;
  logic        record_ready;
  logic [34:0] record_energy;
  logic [1:0]  record_hypothesis;
  logic [2:0]  record_ue;
  logic        record_ue_last;
  logic        record_rb_last;

  assign job_taken = job_valid & job_ready;

  cov_acc #(.LANES(LANES)) u_cov_acc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  mac_array #(.LANES(LANES), .Z_DEPTH(WHITE_ENTRIES)) u_mac_array (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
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

  chol #(.TAG_W(SLOT_W)) u_chol (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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

  whiten #(.LANES(LANES), .Z_DEPTH(WHITE_ENTRIES)) u_whiten (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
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

  glrt #(.SLOTS(SLOTS)) u_glrt (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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

  // load cases
  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    jobs = 0;
    words = 0;
    gap_percent = 0;
    ready_percent = 100;
    void'($value$plusargs("jobs=%d", jobs));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    $readmemh({directory, "/jobs.hex"}, job_mem, 0, jobs - 1);
    $readmemh({directory, "/vectors.hex"}, vector_mem, 0, jobs * 24 - 1);
    if (words > 0) begin
      $readmemh({directory, "/words.hex"}, word_mem, 0, words - 1);
    end
  end

  // transform: one accepted job waits for its first vector, as in cs_xform
  longint cycle = 0;
  int     offer = 0;
  int     emit_job = 0;
  int     emit_beat = 0;
  int     accepted = 0;
  longint accept_cycle [MAX_JOBS];
  longint first_vector_cycle = -1;
  bit     first_pending = 1'b0;

  function automatic int beats_of(logic [127:0] word);
    job_t job;
    job = job_t'(word[125:0]);
    if (job.marker | job.missed | job.missing) begin
      return 1;
    end
    return job.two_symbols ? 24 : 12;
  endfunction

  assign job_valid = rst_n && offer < jobs;
  assign job_ready = store_ready & !first_pending;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    vec_valid <= 1'b0;
    if (rst_n) begin
      if (job_taken) begin
        accept_cycle[offer] <= cycle;
        offer <= offer + 1;
        first_pending <= 1'b1;
      end
      if (emit_job < offer && cycle >= accept_cycle[emit_job] + XFORM_LATENCY
          && ($urandom % 100) >= gap_percent) begin
        vec_valid <= 1'b1;
        vec_first <= (emit_beat == 0);
        vec_last <= (emit_beat == beats_of(job_mem[emit_job]) - 1);
        vec_job <= job_t'(job_mem[emit_job][125:0]);
        vec_symbol <= (emit_beat >= 12);
        vec_shift <= 4'(emit_beat % 12);
        vec_data <= vector_mem[emit_job * 24 + emit_beat];
        if (emit_beat == 0) begin
          first_pending <= 1'b0;
          if (first_vector_cycle < 0) begin
            first_vector_cycle <= cycle;
          end
        end
        if (emit_beat == beats_of(job_mem[emit_job]) - 1) begin
          emit_beat <= 0;
          emit_job <= emit_job + 1;
        end else begin
          emit_beat <= emit_beat + 1;
        end
      end
    end
  end

  // result port: 16 entries, a credit back for every word taken
  int     fifo = 0;
  int     checked = 0;
  int     passed = 0;
  int     failed = 0;
  longint first_rb_end = -1;
  longint last_rb_end = -1;
  int     rb_ends = 0;

  always @(posedge clk) begin
    int level;
    level = fifo;
    rw_credit <= 1'b0;
    if (rw_valid) begin
      level = level + 1;
      if (level > FIFO_DEPTH) begin
        $display("FAIL cycle %0d: word pushed without a credit", cycle);
        failed <= failed + 1;
      end
      if (checked >= words) begin
        $display("FAIL cycle %0d: extra word %h", cycle, rw_data);
        failed <= failed + 1;
      end else if ({rw_marker, rw_data} != word_mem[checked][64:0]) begin
        $display("FAIL cycle %0d: word %0d is %0d %h, expected %0d %h", cycle, checked,
                 rw_marker, rw_data, word_mem[checked][64], word_mem[checked][63:0]);
        failed <= failed + 1;
      end else begin
        passed <= passed + 1;
      end
      if (checked < words && word_mem[checked][65]) begin
        if (first_rb_end < 0) begin
          first_rb_end <= cycle;
        end
        last_rb_end <= cycle;
        rb_ends <= rb_ends + 1;
      end
      checked <= checked + 1;
    end
    if (level > 0 && ($urandom % 100) < ready_percent) begin
      level = level - 1;
      rw_credit <= 1'b1;
    end
    fifo <= level;
  end

  // run
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $display("tb_back_end: LANES %0d, %0d jobs, %0d words, vector gaps %0d%%, ready %0d%%",
             LANES, jobs, words, gap_percent, ready_percent);
    while (checked < words && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (checked < words) begin
      $display("FAIL timeout after %0d cycles with %0d of %0d words", cycle, checked, words);
      failed = failed + 1;
    end
    if (rb_ends > 1) begin
      $display("FIGURE rb_interval_cycles %0d",
               (last_rb_end - first_rb_end + rb_ends - 2) / (rb_ends - 1));
    end
    $display("FIGURE first_rb_cycles %0d", first_rb_end - first_vector_cycle);
    $display("FIGURE first_vector_to_last_word_cycles %0d", last_rb_end - first_vector_cycle);
    $display("tb_back_end: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
