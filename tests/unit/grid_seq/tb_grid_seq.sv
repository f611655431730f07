// Grid writer, RB sequencer and result port testbench

module tb_grid_seq;
  import pucch_pkg::*;

  // clock and reset
  logic clk;
  logic rst_n;
  logic scan_en;

  initial begin
    clk = 1'b0;
    forever begin
      #500 clk = ~clk;
    end
  end

  // arm handshake
  logic [1:0]        arm_req;
  arm_fields_t [1:0] arm_fields;
  logic [1:0]        own;

  // resource elements
  logic         in_valid;
  logic [127:0] in_data;
  re_side_t     in_side;

  // half state
  logic [1:0]       half_armed;
  logic [1:0]       half_filling;
  logic [1:0][1:0]  half_slot;
  logic [1:0][15:0] half_beams;
  logic [1:0][15:0] half_noise;
  logic [1:0][7:0]  half_count;

  // grid and table ports
  logic         gw_en;
  logic         gw_half;
  logic [9:0]   gw_row;
  logic [127:0] gw_data;
  logic         gr_en;
  logic         gr_half;
  logic [9:0]   gr_row;
  logic [127:0] gr_data;
  logic         tw_en;
  logic         tw_half;
  logic [6:0]   tw_addr;
  logic [63:0]  tw_data;
  logic         tr_en;
  logic         tr_half;
  logic [6:0]   tr_addr;
  logic [63:0]  tr_data;

  // directories and closes
  logic [1:0][RBSYM_MAX-1:0][12:0] dir_tag;
  logic [1:0][6:0]                 dir_fill;
  logic       close_valid;
  logic       close_half;
  logic       close_missed;
  logic [1:0] release_half;

  // jobs and rows
  logic       job_valid;
  logic       job_ready;
  job_t       job;
  logic       row_valid;
  logic [4:0] row_index;

  // results
  logic        rw_valid;
  logic [63:0] rw_data;
  logic        rw_marker;
  logic        rw_credit;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;

  // counters and events
  logic [15:0]       drop_gray;
  logic [15:0]       slot_gray;
  logic [NUM_EV-1:0] ev;

  assign ev[EV_PARTIAL] = 1'b0;

  grid_wr u_grid_wr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .arm_req       (arm_req),
    .arm_fields    (arm_fields),
    .own           (own),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_side       (in_side),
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
    .ev_drop       (ev[EV_DROP]),
    .ev_repeat     (ev[EV_REPEAT]),
    .ev_overflow   (ev[EV_OVERFLOW]),
    .ev_no_last    (ev[EV_NO_LAST]),
    .ev_missed     (ev[EV_MISSED])
  );

  grid_mem_stub u_grid (
    .clk      (clk),
    .gw_en    (gw_en),
    .gw_half  (gw_half),
    .gw_row   (gw_row),
    .gw_data  (gw_data),
    .gr_en    (gr_en),
    .gr_half  (gr_half),
    .gr_row   (gr_row),
    .gr_data  (gr_data)
  );

  table_mem_stub u_table (
    .clk      (clk),
    .tw_en    (tw_en),
    .tw_half  (tw_half),
    .tw_addr  (tw_addr),
    .tw_data  (tw_data),
    .tr_en    (tr_en),
    .tr_half  (tr_half),
    .tr_addr  (tr_addr),
    .tr_data  (tr_data)
  );

  rb_seq u_rb_seq (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .ev_missing    (ev[EV_MISSING])
  );

  res_port u_res_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_next_n    (rst_n),
    .scan_en       (scan_en),
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_marker     (rw_marker),
    .rw_credit     (rw_credit),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .release_half  (release_half),
    .slot_gray     (slot_gray)
  );

  // reference model of the halves

  typedef enum int {
    FREE,
    ARMED,
    FILLING,
    CLOSED
  } half_state_t;

  typedef struct packed {
    logic                       half;
    logic                       missed;
    logic [6:0]                 fill;
    logic [RBSYM_MAX-1:0][12:0] tags;
  } close_expect_t;

  typedef struct packed {
    logic        marker;
    logic        missed;
    logic        missing;
    logic        two;
    logic        half;
    logic [1:0]  slot;
    logic [15:0] noise;
    entry_t      first;
    entry_t      second;
  } job_expect_t;

  typedef struct packed {
    logic        marker;
    logic [63:0] data;
  } word_t;

  half_state_t  model_state [2];
  logic [1:0]   model_slot [2];
  int           model_count [2];
  logic [15:0]  model_noise [2];
  logic [12:0]  model_dir [2][$];
  logic [127:0] model_data [2][RBSYM_MAX][RES_PER_RB];
  entry_t       model_table [2][ENTRIES];
  int           model_drops;
  int           model_slot_words;

  close_expect_t expect_close [$];
  job_expect_t   expect_jobs [$];
  logic [127:0]  expect_rows [$];
  int            expect_events [NUM_EV];
  int            seen_events [NUM_EV];
  int            expect_table_reads;
  int            seen_table_reads;

  int total_jobs;
  int errors;
  int passed;
  int failed;
  int scenario_errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ns: %s", $time / 1000, message);
    end
  endfunction

  function automatic logic [15:0] gray(int value);
    logic [15:0] binary;
    binary = 16'(value);
    return binary ^ (binary >> 1);
  endfunction

  function automatic int find_tag(int h, logic [12:0] tag);
    for (int i = 0; i < model_dir[h].size(); i++) begin
      if (model_dir[h][i] == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  // list the jobs that a closed half must give, in table order
  function automatic void model_expect_jobs(int h, logic missed);
    job_expect_t job_expect;
    int          entry;
    int          first_position;
    int          second_position;

    job_expect = '0;
    job_expect.half = 1'(h);
    job_expect.slot = model_slot[h];
    job_expect.noise = model_noise[h];
    if (!missed) begin
      entry = 0;
      while (entry < model_count[h]) begin
        job_expect.first = model_table[h][entry];
        job_expect.two = job_expect.first.join_next && entry + 1 < model_count[h];
        job_expect.second = job_expect.two ? model_table[h][entry + 1] : '0;
        first_position = find_tag(h, {job_expect.first.symbol, job_expect.first.rb});
        second_position = job_expect.two ? find_tag(h, {job_expect.second.symbol, job_expect.second.rb}) : 0;
        job_expect.missing = first_position < 0 || second_position < 0;
        expect_jobs.push_back(job_expect);
        expect_table_reads += job_expect.two ? 2 : 1;
        if (job_expect.missing) begin
          expect_events[EV_MISSING]++;
        end else begin
          for (int j = 0; j < RES_PER_RB; j++) begin
            expect_rows.push_back(model_data[h][first_position][j]);
          end
          if (job_expect.two) begin
            for (int j = 0; j < RES_PER_RB; j++) begin
              expect_rows.push_back(model_data[h][second_position][j]);
            end
          end
        end
        entry += job_expect.two ? 2 : 1;
      end
    end
    job_expect = '0;
    job_expect.marker = 1'b1;
    job_expect.missed = missed;
    job_expect.half = 1'(h);
    job_expect.slot = model_slot[h];
    job_expect.noise = model_noise[h];
    expect_jobs.push_back(job_expect);
  endfunction

  function automatic void model_close(int h, logic missed);
    close_expect_t close_expect;

    close_expect = '0;
    close_expect.half = 1'(h);
    close_expect.missed = missed;
    close_expect.fill = 7'(model_dir[h].size());
    for (int i = 0; i < model_dir[h].size(); i++) begin
      close_expect.tags[i] = model_dir[h][i];
    end
    expect_close.push_back(close_expect);
    model_state[h] = CLOSED;
    model_expect_jobs(h, missed);
  endfunction

  // route an RB-symbol as the sample port does
  function automatic void model_route(logic [1:0] slot, output logic keep, output logic half);
    keep = 1'b0;
    half = 1'b0;
    for (int h = 0; h < 2; h++) begin
      if (!keep && model_state[h] == FILLING && model_slot[h] == slot) begin
        keep = 1'b1;
        half = 1'(h);
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (!keep && model_state[h] == ARMED && model_slot[h] == slot) begin
        keep = 1'b1;
        half = 1'(h);
      end
    end
  endfunction

  // apply the start rules and tell whether the RB-symbol is written
  function automatic logic model_start(logic [1:0] slot, logic [12:0] tag, logic keep, logic half);
    logic       write;
    int         filling_close;
    logic [1:0] missed;
    logic [1:0] ahead;

    write = 1'b0;
    filling_close = -1;
    missed = '0;
    for (int h = 0; h < 2; h++) begin
      ahead = slot - model_slot[h];
      if (model_state[h] == FILLING && model_slot[h] != slot) begin
        filling_close = h;
        expect_events[EV_NO_LAST]++;
      end
      if (model_state[h] == ARMED && (ahead == 2'd1 || ahead == 2'd2)) begin
        missed[h] = 1'b1;
      end
    end
    if (missed != 0) begin
      expect_events[EV_MISSED]++;
    end
    if (keep && model_slot[half] == slot) begin
      if (model_state[half] == FILLING) begin
        if (find_tag(int'(half), tag) >= 0) begin
          filling_close = int'(half);
          expect_events[EV_REPEAT]++;
        end else if (model_dir[half].size() == RBSYM_MAX) begin
          filling_close = int'(half);
          expect_events[EV_OVERFLOW]++;
        end else begin
          write = 1'b1;
        end
      end else if (model_state[half] == ARMED) begin
        model_state[half] = FILLING;
        write = 1'b1;
      end
    end
    if (filling_close >= 0) begin
      model_close(filling_close, 1'b0);
    end
    for (int h = 0; h < 2; h++) begin
      if (missed[h]) begin
        model_close(h, 1'b1);
      end
    end
    return write;
  endfunction

  // commit a complete RB-symbol or count it as dropped
  function automatic void model_complete(logic [12:0] tag, logic write, logic half, logic last, logic [127:0] data [RES_PER_RB]);
    int position;

    if (write) begin
      position = model_dir[half].size();
      model_dir[half].push_back(tag);
      for (int j = 0; j < RES_PER_RB; j++) begin
        model_data[half][position][j] = data[j];
      end
      if (last) begin
        model_close(int'(half), 1'b0);
      end
    end else begin
      model_drops++;
      expect_events[EV_DROP]++;
    end
  endfunction

  // stimulus

  int re_gap_max;
  int job_ready_percent;
  int ready_mode;
  int push_percent;
  int bad_credit;
  logic [1:0] hold_request;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic entry_t make_entry(int rb, int symbol, logic join_next);
    entry_t value;

    value = entry_t'({$urandom, $urandom});
    value.spare = 1'b0;
    value.rb = 9'(rb);
    value.symbol = 4'(symbol);
    value.join_next = join_next;
    value.group = 5'($urandom_range(0, 29));
    for (int u = 0; u < NUM_UE; u++) begin
      value.ue[u].shift = 4'($urandom_range(0, 11));
    end
    return value;
  endfunction

  task automatic load_table(int h, entry_t values [$]);
    foreach (values[e]) begin
      model_table[h][e] = values[e];
      @(negedge clk);
      tw_en = 1'b1;
      tw_half = 1'(h);
      tw_addr = 7'(e);
      tw_data = values[e];
    end
    @(negedge clk);
    tw_en = 1'b0;
  endtask

  task automatic wait_own(int h, logic level, string what);
    int cycles;

    cycles = 0;
    while (own[h] != level) begin
      @(negedge clk);
      cycles++;
      if (cycles > 100000) begin
        fail($sformatf("own[%0d] never reached %0d while %s", h, level, what));
        return;
      end
    end
  endtask

  // arm a half as the register side does, lowering the request once owned
  task automatic arm_half(int h, logic [1:0] slot, int count, logic [15:0] noise, logic keep_request = 1'b0);
    wait_own(h, 1'b0, "waiting to arm");
    @(negedge clk);
    arm_fields[h].slot = slot;
    arm_fields[h].count = 8'(count);
    arm_fields[h].noise = noise;
    arm_fields[h].beams = 16'($urandom);
    arm_req[h] = 1'b1;
    wait_own(h, 1'b1, "arming");
    model_state[h] = ARMED;
    model_slot[h] = slot;
    model_count[h] = count;
    model_noise[h] = noise;
    model_dir[h].delete();
    if (half_slot[h] != slot || half_count[h] != 8'(count) || half_noise[h] != noise || !half_armed[h]) begin
      fail($sformatf("half %0d armed with wrong fields", h));
    end
    hold_request[h] = keep_request;
    if (!keep_request) begin
      @(negedge clk);
      arm_req[h] = 1'b0;
    end
  endtask

  // send one RB-symbol, route = -1 lets the model route it
  task automatic send_rbsym(logic [1:0] slot, int symbol, int rb, logic last, int elements = RES_PER_RB, int route = -1,
                            logic at_once = 1'b0);
    logic         keep;
    logic [$bits(re_side_t)-1:0] scramble;
    logic         half;
    logic         write;
    logic [12:0]  tag;
    logic [127:0] data [RES_PER_RB];

    tag = {4'(symbol), 9'(rb)};
    model_route(slot, keep, half);
    if (route >= 0) begin
      keep = 1'b1;
      half = 1'(route);
    end
    write = model_start(slot, tag, keep, half);
    for (int i = 0; i < elements; i++) begin
      data[i] = random_word();
      if (i != 0 || !at_once) begin
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_data = data[i];
      in_side.keep = keep;
      in_side.half = half;
      in_side.slot = slot;
      in_side.last = last;
      in_side.symbol = 4'(symbol);
      in_side.rb = 9'(rb);
      in_side.index = 4'(i);

      // scramble the inputs between words
      @(negedge clk);
      in_valid = 1'b0;
      in_data = random_word();
      scramble = $bits(re_side_t)'($urandom);
      in_side = scramble;
      if (i == RES_PER_RB - 1) begin
        model_complete(tag, write, half, last, data);
      end
      repeat ($urandom_range(0, re_gap_max)) @(negedge clk);
    end
  endtask

  // send the tags of a table in random order, the final one with the last flag
  task automatic send_slot(logic [1:0] slot, logic [12:0] tags [$], logic with_last = 1'b1);
    tags.shuffle();
    foreach (tags[i]) begin
      send_rbsym(slot, int'(tags[i][12:9]), int'(tags[i][8:0]), with_last && i == tags.size() - 1);
    end
  endtask

  // back end and result sink, one step per cycle at the falling edge

  word_t push_queue [$];
  word_t reference [$];
  int    credits;
  int    words_in_half [2];
  int    rows_left;
  int    row_next;
  int    word_serial;
  int    bad_pushes;
  logic  held_last;
  logic [63:0] held_data;
  logic [1:0]  release_expected;
  int    burst_left;

  function automatic void check_job(job_expect_t expected);
    if (job.marker != expected.marker || job.half != expected.half || job.slot != expected.slot || job.noise != expected.noise) begin
      fail($sformatf("job header: got marker %0d half %0d slot %0d noise %0h, expected marker %0d half %0d slot %0d noise %0h",
                     job.marker, job.half, job.slot, job.noise, expected.marker, expected.half, expected.slot, expected.noise));
      return;
    end
    if (expected.marker) begin
      if (job.missed != expected.missed) begin
        fail($sformatf("marker job of half %0d: missed %0d, expected %0d", expected.half, job.missed, expected.missed));
      end
      return;
    end
    if (job.missed || job.missing != expected.missing || job.two_symbols != expected.two
        || job.rb != expected.first.rb || job.symbol != expected.first.symbol
        || job.threshold != expected.first.threshold || job.group[0] != expected.first.group) begin
      fail($sformatf("RB job rb %0d symbol %0d: got missing %0d two %0d rb %0d symbol %0d, expected missing %0d two %0d",
                     expected.first.rb, expected.first.symbol, job.missing, job.two_symbols, job.rb, job.symbol,
                     expected.missing, expected.two));
    end
    for (int u = 0; u < NUM_UE; u++) begin
      if (job.ue_valid[0][u] != expected.first.ue[u].valid || job.ue_two_bit[0][u] != expected.first.ue[u].two_bit
          || job.ue_shift[0][u] != expected.first.ue[u].shift) begin
        fail($sformatf("RB job rb %0d: UE %0d of the first symbol differs", expected.first.rb, u));
      end
      if (expected.two && (job.ue_valid[1][u] != expected.second.ue[u].valid || job.ue_two_bit[1][u] != expected.second.ue[u].two_bit
          || job.ue_shift[1][u] != expected.second.ue[u].shift)) begin
        fail($sformatf("RB job rb %0d: UE %0d of the second symbol differs", expected.first.rb, u));
      end
    end
    if (expected.two && job.group[1] != expected.second.group) begin
      fail($sformatf("RB job rb %0d: group of the second symbol differs", expected.first.rb));
    end
  endfunction

  // queue the result words of an accepted job
  function automatic void make_words(job_expect_t expected);
    word_t word;

    if (expected.marker) begin
      word.marker = 1'b1;
      word.data = '0;
      word.data[31] = 1'b1;
      word.data[19] = expected.missed;
      word.data[18] = expected.half;
      word.data[17:16] = expected.slot;
      word.data[9:0] = 10'(words_in_half[expected.half]);
      words_in_half[expected.half] = 0;
      push_queue.push_back(word);
      return;
    end
    for (int u = 0; u < NUM_UE; u++) begin
      if (expected.first.ue[u].valid) begin
        word_serial++;
        word.marker = 1'b0;
        word.data = '0;
        word.data[63:32] = 32'(word_serial);
        word.data[23] = expected.missing;
        word.data[18] = expected.half;
        word.data[17:16] = expected.slot;
        word.data[15:13] = 3'(u);
        word.data[12:9] = expected.first.symbol;
        word.data[8:0] = expected.first.rb;
        words_in_half[expected.half]++;
        push_queue.push_back(word);
      end
    end
  endfunction

  function automatic logic next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return $urandom_range(0, 1) == 1;
      2: begin
        // long stalls with short bursts
        if (burst_left == 0) begin
          held_last = !held_last;
          burst_left = held_last ? $urandom_range(1, 60) : $urandom_range(1, 200);
        end
        burst_left--;
        return held_last ? ($urandom_range(0, 3) != 0) : 1'b0;
      end
      default: return $urandom_range(0, 9) == 0;
    endcase
  endfunction

  logic last_offer_held;
  int   reset_cycles;
  int   credit_outs;

  // The agents act 1 ps after the falling edge, so they always see what the
  // scenario drove at that edge.
  always @(negedge clk) begin
    #1;
    if (!rst_n) begin
      job_ready <= 1'b0;
      rw_valid <= 1'b0;
      res_ready <= 1'b0;
      last_offer_held = 1'b0;
      release_expected = '0;
      reset_cycles++;
      if (reset_cycles > 1 && (res_valid || close_valid || job_valid || rw_credit)) begin
        fail("port active in reset");
      end
    end else begin
      logic        ready;
      logic        accept_job;
      job_expect_t expected;
      word_t       word;

      // no control output may be unknown out of reset
      if ($isunknown({own, half_armed, half_filling, gw_en, close_valid, dir_fill, job_valid, tr_en, gr_en,
                      row_valid, res_valid, rw_credit, release_half, ev, drop_gray, slot_gray})) begin
        fail("unknown control output");
      end

      // count events and table reads
      for (int e = 0; e < NUM_EV; e++) begin
        if (ev[e]) begin
          seen_events[e]++;
        end
      end
      if (tr_en) begin
        seen_table_reads++;
      end
      if (gw_en && gr_en && gw_half == gr_half) begin
        fail("grid write and read on one half in one cycle");
      end

      // check closes against the model
      if (close_valid) begin
        if (expect_close.size() == 0) begin
          fail($sformatf("unexpected close of half %0d", close_half));
        end else begin
          close_expect_t close_expect;
          close_expect = expect_close.pop_front();
          if (close_half != close_expect.half || close_missed != close_expect.missed) begin
            fail($sformatf("close of half %0d missed %0d, expected half %0d missed %0d",
                           close_half, close_missed, close_expect.half, close_expect.missed));
          end else if (dir_fill[close_half] != close_expect.fill) begin
            fail($sformatf("half %0d closed with %0d RB-symbols, expected %0d", close_half, dir_fill[close_half], close_expect.fill));
          end else begin
            for (int i = 0; i < close_expect.fill; i++) begin
              if (dir_tag[close_half][i] != close_expect.tags[i]) begin
                fail($sformatf("half %0d directory entry %0d is %0h, expected %0h", close_half, i, dir_tag[close_half][i], close_expect.tags[i]));
              end
            end
          end
        end
      end

      // check released halves
      if (release_half != release_expected) begin
        fail($sformatf("release_half %b, expected %b", release_half, release_expected));
      end
      release_expected = '0;

      // take grid rows
      if (row_valid) begin
        if (rows_left == 0) begin
          fail($sformatf("row %0d without a job", row_index));
        end else begin
          logic [127:0] expected_row;
          expected_row = expect_rows.pop_front();
          if (row_index != 5'(row_next)) begin
            fail($sformatf("row index %0d, expected %0d", row_index, row_next));
          end
          if (gr_data != expected_row) begin
            fail($sformatf("row %0d data differs from the element sent", row_index));
          end
          row_next++;
          rows_left--;
        end
      end

      // accept jobs
      accept_job = job_valid && ($urandom_range(0, 99) < job_ready_percent);
      job_ready <= accept_job;
      if (accept_job) begin
        if (rows_left != 0) begin
          fail("job offered before the rows of the previous one");
        end
        if (expect_jobs.size() == 0) begin
          fail($sformatf("unexpected job, marker %0d half %0d", job.marker, job.half));
        end else begin
          expected = expect_jobs.pop_front();
          total_jobs++;
          check_job(expected);
          if (!expected.marker && !expected.missing) begin
            rows_left = expected.two ? 24 : 12;
            row_next = 0;
          end
          make_words(expected);
        end
      end

      // push result words within the credits
      if (rw_credit) begin
        credits++;
      end
      if (credits > 16) begin
        fail("more than 16 credits returned");
      end
      if (credits == 0 && push_queue.size() != 0) begin
        credit_outs++;
      end
      if (push_queue.size() != 0 && $urandom_range(0, 99) < push_percent && (credits > 0 || (bad_credit != 0 && bad_pushes == 0))) begin
        if (credits == 0) begin
          bad_pushes++;
          $display("note: pushing one word without a credit");
        end else begin
          credits--;
        end
        word = push_queue.pop_front();
        rw_valid <= 1'b1;
        rw_data <= word.data;
        rw_marker <= word.marker;
        reference.push_back(word);
      end else begin
        rw_valid <= 1'b0;
        rw_data <= {$urandom, $urandom};
        rw_marker <= 1'($urandom);
      end

      // take result words against the reference queue
      if (last_offer_held && (!res_valid || res_data != held_data)) begin
        fail("result word changed while it was held");
      end
      ready = next_ready();
      res_ready <= ready;
      last_offer_held = res_valid && !ready;
      held_data = res_data;
      reset_cycles = 0;
      if (res_valid && ready) begin
        if (reference.size() == 0) begin
          fail($sformatf("result word %0h was never pushed", res_data));
        end else begin
          word = reference.pop_front();
          if (res_data != word.data) begin
            fail($sformatf("result word %0h, expected %0h", res_data, word.data));
          end
          if (word.marker) begin
            release_expected[word.data[18]] = 1'b1;
            model_slot_words++;
            model_state[word.data[18]] = FREE;
          end
        end
      end
    end
  end

  // scenarios

  task automatic core_reset(int cycles, word_t first_word);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    if (own != 2'b00 || half_armed != 2'b00 || half_filling != 2'b00 || res_valid || job_valid || gw_en || gr_en || tr_en) begin
      fail("state left after a core reset");
    end
    for (int h = 0; h < 2; h++) begin
      model_state[h] = FREE;
      model_dir[h].delete();
      words_in_half[h] = 0;
    end
    expect_close.delete();
    expect_jobs.delete();
    expect_rows.delete();
    push_queue.delete();
    reference.delete();
    rows_left = 0;
    credits = 16;
    model_drops = 0;
    model_slot_words = 0;
    expect_table_reads = 0;
    seen_table_reads = 0;
    for (int e = 0; e < NUM_EV; e++) begin
      expect_events[e] = 0;
      seen_events[e] = 0;
    end
    push_queue.push_back(first_word);
    push_percent = 100;
    rst_n = 1'b1;
  endtask

  task automatic drain(string name);
    int quiet;
    int cycles;

    quiet = 0;
    cycles = 0;
    while (quiet < 40) begin
      @(negedge clk);
      cycles++;
      if (expect_jobs.size() == 0 && push_queue.size() == 0 && reference.size() == 0 && rows_left == 0
          && !res_valid && !job_valid && credits == 16 && expect_close.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycles > 200000) begin
        fail($sformatf("%s did not drain: %0d jobs, %0d words, %0d closes outstanding",
                       name, expect_jobs.size(), reference.size() + push_queue.size(), expect_close.size()));
        return;
      end
    end
  endtask

  task automatic finish_scenario(string name);
    int errors_before;
    string detail;

    drain(name);
    for (int e = 0; e < NUM_EV; e++) begin
      if (seen_events[e] != expect_events[e]) begin
        fail($sformatf("event %0d seen %0d times, expected %0d", e, seen_events[e], expect_events[e]));
      end
    end
    if (drop_gray != gray(model_drops)) begin
      fail($sformatf("drop counter %0h, expected Gray of %0d", drop_gray, model_drops));
    end
    if (slot_gray != gray(model_slot_words)) begin
      fail($sformatf("slot counter %0h, expected Gray of %0d", slot_gray, model_slot_words));
    end
    if (seen_table_reads != expect_table_reads) begin
      fail($sformatf("%0d table reads, expected %0d", seen_table_reads, expect_table_reads));
    end
    for (int h = 0; h < 2; h++) begin
      if (!hold_request[h] && own[h] != (model_state[h] != FREE)) begin
        fail($sformatf("own[%0d] is %0d, model state %s", h, own[h], model_state[h].name()));
      end
    end
    errors_before = scenario_errors;
    scenario_errors = errors;
    detail = $sformatf("%0d jobs, %0d words, %0d drops, events %0d/%0d/%0d/%0d/%0d/%0d",
                       total_jobs, word_serial, model_drops,
                       seen_events[EV_DROP], seen_events[EV_REPEAT], seen_events[EV_OVERFLOW],
                       seen_events[EV_NO_LAST], seen_events[EV_MISSED], seen_events[EV_MISSING]);
    while (name.len() < 30) begin
      name = {name, " "};
    end
    if (errors == errors_before) begin
      passed++;
      $display("scenario %s ok      (%s)", name, detail);
    end else begin
      failed++;
      $display("scenario %s FAILED  (%0d errors)", name, errors - errors_before);
    end
  endtask

  function automatic logic [12:0] tag_of(entry_t value);
    return {value.symbol, value.rb};
  endfunction

  // one slot of one- and two-symbol RBs with hopping maps and a join on the last entry
  task automatic scenario_basic();
    entry_t       values [$];
    logic [12:0]  tags [$];

    values.push_back(make_entry(5, 12, 1'b1));
    values.push_back(make_entry(5, 13, 1'b0));
    values.push_back(make_entry(7, 0, 1'b0));
    values.push_back(make_entry(9, 3, 1'b1));
    values.push_back(make_entry(9, 4, 1'b0));
    values.push_back(make_entry(11, 2, 1'b1));
    values.push_back(make_entry(11, 9, 1'b0));
    values.push_back(make_entry(20, 1, 1'b0));
    values.push_back(make_entry(272, 13, 1'b0));
    values.push_back(make_entry(22, 5, 1'b1));
    load_table(0, values);
    foreach (values[i]) begin
      tags.push_back(tag_of(values[i]));
    end
    arm_half(0, 2'd1, values.size(), 16'h0123);
    send_slot(2'd1, tags);
    finish_scenario("slot with last flag");
  endtask

  // a slot ends without its last flag when the next slot starts
  task automatic scenario_no_last();
    entry_t       first_values [$];
    entry_t       second_values [$];
    logic [12:0]  first_tags [$];
    logic [12:0]  second_tags [$];

    for (int i = 0; i < 6; i++) begin
      first_values.push_back(make_entry(30 + i, 4, 1'b0));
      second_values.push_back(make_entry(40 + i, 7, i % 2 == 0));
    end
    load_table(0, first_values);
    load_table(1, second_values);
    foreach (first_values[i]) begin
      first_tags.push_back(tag_of(first_values[i]));
      second_tags.push_back(tag_of(second_values[i]));
    end
    arm_half(0, 2'd2, 6, 16'h0002);
    arm_half(1, 2'd3, 6, 16'h0003);
    send_slot(2'd2, first_tags, 1'b0);
    send_slot(2'd3, second_tags);
    finish_scenario("slot change without last");
  endtask

  // missed halves, alone, together with a filling half and in pairs
  task automatic scenario_missed();
    entry_t       values [$];
    logic [12:0]  tags [$];

    for (int i = 0; i < 4; i++) begin
      values.push_back(make_entry(100 + i, 2, 1'b0));
    end
    load_table(0, values);
    load_table(1, values);
    foreach (values[i]) begin
      tags.push_back(tag_of(values[i]));
    end

    // a half armed one slot ahead waits, then one slot behind is missed
    arm_half(0, 2'd3, 4, 16'h0010);
    send_rbsym(2'd2, 1, 1, 1'b1);
    send_rbsym(2'd0, 1, 2, 1'b1);
    drain("missed alone");

    // both armed with one slot: half 0 fills, half 1 goes missed with the close
    arm_half(0, 2'd1, 4, 16'h0011);
    arm_half(1, 2'd1, 4, 16'h0012);
    send_slot(2'd1, tags, 1'b0);
    send_rbsym(2'd2, 1, 3, 1'b0);
    drain("missed with a close");

    // two armed halves missed by one RB-symbol
    arm_half(0, 2'd0, 4, 16'h0013);
    arm_half(1, 2'd1, 4, 16'h0014);
    send_rbsym(2'd2, 1, 4, 1'b0);
    drain("two missed");

    // a skipped slot closes half 1 ahead of the missed half 0
    arm_half(1, 2'd1, 4, 16'h0015);
    send_slot(2'd1, tags, 1'b0);
    arm_half(0, 2'd2, 4, 16'h0016);
    send_rbsym(2'd3, 1, 5, 1'b0);
    finish_scenario("missed halves");
  endtask

  // repeated tags, including the same tag straight after itself
  task automatic scenario_repeat();
    entry_t       values [$];

    for (int i = 0; i < 5; i++) begin
      values.push_back(make_entry(200 + i, 11, i == 1));
    end
    load_table(0, values);
    load_table(1, values);
    arm_half(0, 2'd0, 5, 16'h0020);
    send_rbsym(2'd0, 11, 200, 1'b0);
    send_rbsym(2'd0, 11, 201, 1'b0);
    send_rbsym(2'd0, 11, 202, 1'b0);
    send_rbsym(2'd0, 11, 200, 1'b0);
    send_rbsym(2'd0, 11, 203, 1'b1);
    drain("repeat");
    arm_half(1, 2'd1, 5, 16'h0021);
    send_rbsym(2'd1, 11, 204, 1'b0);
    send_rbsym(2'd1, 11, 204, 1'b0);
    finish_scenario("repeated tag");
  endtask

  // an 86th RB-symbol, a table longer than the grid and missing entries
  task automatic scenario_overflow();
    entry_t       values [$];

    for (int i = 0; i < 90; i++) begin
      values.push_back(make_entry(i * 3, i % 14, 1'b0));
    end
    values[84].join_next = 1'b1;
    values[88].join_next = 1'b1;
    load_table(1, values);
    arm_half(1, 2'd3, 90, 16'h0030);
    for (int i = 0; i < RBSYM_MAX + 1; i++) begin
      send_rbsym(2'd3, i % 14, i * 3, 1'b0);
    end
    finish_scenario("overflow at 86");
  endtask

  // partial RB-symbols are overwritten and never committed or counted
  task automatic scenario_partial();
    entry_t       values [$];

    values.push_back(make_entry(60, 3, 1'b1));
    values.push_back(make_entry(60, 10, 1'b0));
    values.push_back(make_entry(61, 3, 1'b0));
    load_table(0, values);
    arm_half(0, 2'd2, 3, 16'h0040);
    send_rbsym(2'd2, 3, 60, 1'b0, 5);
    send_rbsym(2'd2, 3, 61, 1'b0);
    send_rbsym(2'd2, 10, 60, 1'b0, 11);
    send_rbsym(2'd2, 3, 60, 1'b0);
    send_rbsym(2'd2, 10, 60, 1'b1);
    finish_scenario("partial RB-symbol");
  endtask

  // missing symbols, an empty table and a kept RB-symbol for a closed half
  task automatic scenario_missing();
    entry_t       values [$];

    values.push_back(make_entry(70, 5, 1'b1));
    values.push_back(make_entry(70, 6, 1'b0));
    values.push_back(make_entry(71, 5, 1'b1));
    values.push_back(make_entry(71, 6, 1'b0));
    values.push_back(make_entry(72, 5, 1'b0));
    values.push_back(make_entry(73, 5, 1'b1));
    values.push_back(make_entry(73, 6, 1'b0));
    load_table(1, values);
    arm_half(1, 2'd0, values.size(), 16'h0050);
    arm_half(0, 2'd1, 0, 16'h0051);
    send_rbsym(2'd0, 5, 70, 1'b0);
    send_rbsym(2'd0, 6, 71, 1'b0);
    send_rbsym(2'd0, 5, 73, 1'b0);
    send_rbsym(2'd0, 6, 73, 1'b1);
    send_rbsym(2'd0, 5, 72, 1'b0, RES_PER_RB, 1);
    send_rbsym(2'd1, 1, 1, 1'b1);
    finish_scenario("missing symbols, empty table");
  endtask

  // many words under long stalls, so that the credits run out
  task automatic scenario_pressure();
    entry_t       values [$];
    logic [12:0]  tags [$];

    ready_mode = 2;
    job_ready_percent = 100;
    for (int i = 0; i < 40; i++) begin
      values.push_back(make_entry(300 + i, 0, 1'b0));
      for (int u = 0; u < NUM_UE; u++) begin
        values[i].ue[u].valid = 1'b1;
      end
      tags.push_back(tag_of(values[i]));
    end
    load_table(0, values);
    arm_half(0, 2'd2, 40, 16'h0060);
    send_slot(2'd2, tags);
    finish_scenario("result back-pressure");
    $display("         credits ran out in %0d cycles", credit_outs);
    ready_mode = 1;
    job_ready_percent = 60;
  endtask

  // release while the arm request is still high
  task automatic scenario_pending_release();
    entry_t values [$];

    load_table(1, values);
    arm_half(1, 2'd1, 0, 16'h0070, 1'b1);
    send_rbsym(2'd2, 0, 1, 1'b0);
    drain("pending release");
    repeat (20) @(negedge clk);
    if (own[1] != 1'b1) begin
      fail("half released while its request is high");
    end
    arm_req[1] = 1'b0;
    hold_request[1] = 1'b0;
    wait_own(1, 1'b0, "release after the request fell");
    repeat (20) @(negedge clk);
    if (own[1] != 1'b0) begin
      fail("half taken again without a request");
    end
    finish_scenario("release with request high");
  endtask

  // a core reset in mid-traffic with an arm request pending, then traffic at once
  task automatic scenario_reset();
    entry_t       values [$];
    logic [12:0]  tags [$];
    word_t        word;

    for (int i = 0; i < 4; i++) begin
      values.push_back(make_entry(400 + i, 8, 1'b0));
      tags.push_back(tag_of(values[i]));
    end
    load_table(0, values);
    load_table(1, values);
    arm_half(0, 2'd3, 4, 16'h0080);
    arm_half(1, 2'd0, 4, 16'h0081, 1'b1);
    send_rbsym(2'd3, 8, 400, 1'b0);
    send_rbsym(2'd3, 8, 401, 1'b0, 7);

    // traffic and a result word in the first cycle after the reset
    word.marker = 1'b0;
    word.data = 64'h0bad_cafe_0000_0001;
    core_reset(3, word);
    send_rbsym(2'd3, 8, 402, 1'b0, RES_PER_RB, -1, 1'b1);
    push_percent = 60;
    if (own != 2'b10 || half_slot[1] != 2'd0 || half_count[1] != 8'd4) begin
      fail("pending arm request not taken again after the reset");
    end
    model_state[1] = ARMED;
    model_slot[1] = 2'd0;
    model_count[1] = 4;
    model_noise[1] = 16'h0081;
    model_dir[1].delete();
    arm_req[1] = 1'b0;
    hold_request[1] = 1'b0;
    send_slot(2'd0, tags);
    finish_scenario("core reset in traffic");
  endtask

  // random slots over both halves
  task automatic scenario_random(int slots);
    for (int k = 0; k < slots; k++) begin
      entry_t       values [$];
      logic [12:0]  tags [$];
      logic [12:0]  extra;
      int           count;
      int           h;
      logic [1:0]   slot;

      h = k % 2;
      slot = 2'(k);
      count = $urandom_range(0, 24);
      for (int e = 0; e < count; e++) begin
        values.push_back(make_entry($urandom_range(0, 272), $urandom_range(0, 13), $urandom_range(0, 2) == 0));
      end
      wait_own(h, 1'b0, "random slot");
      load_table(h, values);
      arm_half(h, slot, count, 16'($urandom));
      foreach (values[e]) begin
        if ($urandom_range(0, 9) != 0 && find_queue(tags, tag_of(values[e])) < 0) begin
          tags.push_back(tag_of(values[e]));
        end
      end
      tags.shuffle();
      foreach (tags[i]) begin
        if ($urandom_range(0, 7) == 0) begin
          extra = 13'($urandom);
          send_rbsym(slot, int'(extra[12:9]), int'(extra[8:0]), 1'b0, $urandom_range(1, 11));
        end
        send_rbsym(slot, int'(tags[i][12:9]), int'(tags[i][8:0]), i == tags.size() - 1 && $urandom_range(0, 3) != 0);
      end
    end
    finish_scenario("random slots");
  endtask

  function automatic int find_queue(logic [12:0] tags [$], logic [12:0] tag);
    foreach (tags[i]) begin
      if (tags[i] == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    bad_credit = $test$plusargs("bad_credit") ? 1 : 0;
    $display("grid_seq: seed %0d", seed);
    if (bad_credit != 0) begin
      $display("grid_seq: one result word will be pushed without a credit");
    end

    rst_n = 1'b0;
    scan_en = 1'b0;
    arm_req = '0;
    arm_fields = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_side = '0;
    tw_en = 1'b0;
    tw_half = 1'b0;
    tw_addr = '0;
    tw_data = '0;
    hold_request = '0;
    held_last = 1'b0;
    re_gap_max = 3;
    job_ready_percent = 60;
    ready_mode = 1;
    push_percent = 60;
    credits = 16;
    for (int h = 0; h < 2; h++) begin
      model_state[h] = FREE;
      model_slot[h] = '0;
      model_count[h] = 0;
      words_in_half[h] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    scenario_basic();
    scenario_no_last();
    scenario_missed();
    scenario_repeat();
    scenario_partial();
    scenario_missing();
    scenario_overflow();
    scenario_pending_release();
    scenario_pressure();
    scenario_reset();
    ready_mode = 3;
    job_ready_percent = 20;
    scenario_random(6);
    ready_mode = 0;
    job_ready_percent = 100;
    re_gap_max = 1;
    scenario_random(6);
    ready_mode = 1;
    job_ready_percent = 60;
    re_gap_max = 3;
    scenario_random(12);

    $display("grid_seq: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "grid_seq: %0d errors", errors);
    end
    $finish;
  end

endmodule
