// Cyclic-shift transform testbench

module tb_cs_xform;
  import pucch_pkg::*;

  localparam int MAX_LATENCY = 30;
  localparam int IDLE_LIMIT = 2000;
  localparam int FAILURE_LIMIT = 100;

  logic         clk;
  logic         rst_n;
  logic         job_valid;
  logic         job_ready;
  job_t         job;
  logic         row_valid;
  logic [4:0]   row_index;
  logic [127:0] row_data;
  logic         store_ready;
  logic         vec_valid;
  logic         vec_first;
  logic         vec_last;
  job_t         vec_job;
  logic         vec_symbol;
  logic [3:0]   vec_shift;
  logic [95:0]  vec_data;

  cs_xform dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job          (job),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_data     (row_data),
    .store_ready  (store_ready),
    .vec_valid    (vec_valid),
    .vec_first    (vec_first),
    .vec_last     (vec_last),
    .vec_job      (vec_job),
    .vec_symbol   (vec_symbol),
    .vec_shift    (vec_shift),
    .vec_data     (vec_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vectors
  typedef struct {
    logic        first;
    logic        last;
    logic        symbol;
    logic [3:0]  shift;
    logic [95:0] data;
    job_t        job;
  } beat_t;

  job_t         job_list[$];
  int           job_rows[$];
  int           job_row_start[$];
  int           job_beat_start[$];
  logic [127:0] row_list[$];
  beat_t        beat_list[$];

  // run state
  int  cycle;
  int  failures;
  int  checked;
  int  next_job;
  int  output_job;
  int  output_beat;
  int  gap_left;
  int  pending_row[$];
  int  pending_index[$];
  int  last_row_cycle[$];
  int  worst_latency;
  int  first_accept_cycle;
  int  last_accept_cycle;
  int  accepted_with_rows;
  int  idle_cycles;
  int  reset_left;
  bit  job_taken;

  // options
  string vector_dir;
  int    gaps;
  int    reset_at;
  int    reset_length;
  int    seed;

  task automatic fail(input string text);
    failures++;
    if (failures <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  // read jobs and expected vectors
  task automatic read_vectors();
    int    file;
    string line;
    logic [125:0] word;
    logic [127:0] row;
    logic [95:0]  data;
    int two;
    int group0;
    int group1;
    int rows;
    int first;
    int last;
    int symbol;
    int shift;
    int count;
    job_t entry;
    beat_t beat;

    file = $fopen({vector_dir, "/jobs.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/jobs.txt", vector_dir);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (line[0] == "J") begin
        count = $sscanf(line, "J %h %d %d %d %d", word, two, group0, group1, rows);
        if (count != 5) begin
          $fatal(1, "bad job line: %s", line);
        end
        entry = job_t'(word);

        // the writer and the package must agree on the field layout
        if (entry.two_symbols != 1'(two) || entry.group[0] != 5'(group0) || entry.group[1] != 5'(group1)) begin
          $fatal(1, "job field layout differs from the vector writer: %s", line);
        end
        job_list.push_back(entry);
        job_rows.push_back(rows);
        job_row_start.push_back(row_list.size());
      end else if (line[0] == "R") begin
        count = $sscanf(line, "R %h", row);
        if (count != 1) begin
          $fatal(1, "bad row line: %s", line);
        end
        row_list.push_back(row);
      end
    end
    $fclose(file);

    file = $fopen({vector_dir, "/expect.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/expect.txt", vector_dir);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      count = $sscanf(line, "V %d %d %d %d %h %h", first, last, symbol, shift, data, word);
      if (count != 6) begin
        $fatal(1, "bad vector line: %s", line);
      end
      beat.first = 1'(first);
      beat.last = 1'(last);
      beat.symbol = 1'(symbol);
      beat.shift = 4'(shift);
      beat.data = data;
      beat.job = job_t'(word);
      beat_list.push_back(beat);
    end
    $fclose(file);

    // index the first expected beat of every job
    count = 0;
    foreach (job_list[index]) begin
      job_beat_start.push_back(count);
      count += (job_rows[index] == 0) ? 1 : job_rows[index];
    end
    if (count != beat_list.size()) begin
      $fatal(1, "jobs call for %0d vectors, the expected file has %0d", count, beat_list.size());
    end
    $display("tb_cs_xform: %0d jobs, %0d rows, %0d vectors from %s", job_list.size(), row_list.size(), beat_list.size(), vector_dir);
  endtask

  function automatic int beats_of(input int index);
    return (job_rows[index] == 0) ? 1 : job_rows[index];
  endfunction

  // compare one output beat with the oldest job that still owes beats
  task automatic check_output();
    beat_t expected;
    string note;

    if (!vec_valid) begin
      return;
    end
    if (output_job >= next_job) begin
      fail("vector without an accepted job");
      return;
    end
    expected = beat_list[job_beat_start[output_job] + output_beat];
    checked++;
    note = (vec_job !== expected.job) ? ", job differs" : "";
    if (vec_first !== expected.first || vec_last !== expected.last || vec_symbol !== expected.symbol
        || vec_shift !== expected.shift || vec_data !== expected.data || vec_job !== expected.job) begin
      fail($sformatf("job %0d beat %0d: got first %b last %b symbol %b shift %0d data %h, expected %b %b %b %0d %h%s",
                     output_job, output_beat, vec_first, vec_last, vec_symbol, vec_shift, vec_data,
                     expected.first, expected.last, expected.symbol, expected.shift, expected.data, note));
    end
    if (vec_last && job_rows[output_job] != 0) begin
      int latency;

      latency = cycle - last_row_cycle.pop_front();
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > MAX_LATENCY) begin
        fail($sformatf("job %0d: %0d cycles from the last row to the last vector", output_job, latency));
      end
    end
    output_beat++;
    if (output_beat == beats_of(output_job)) begin
      output_job++;
      output_beat = 0;
      if (output_job % 50 == 0) begin
        $display("tb_cs_xform: %0d of %0d jobs out by cycle %0d", output_job, job_list.size(), cycle);
      end
    end
  endtask

  // drop everything in flight at a reset
  task automatic abandon_jobs();
    if (output_job < next_job) begin
      $display("tb_cs_xform: reset at cycle %0d drops jobs %0d to %0d", cycle, output_job, next_job - 1);
    end
    output_job = next_job;
    output_beat = 0;
    pending_row.delete();
    pending_index.delete();
    last_row_cycle.delete();
    job_valid = 1'b0;
    job_taken = 1'b0;
    row_valid = 1'b0;
  endtask

  task automatic drive_inputs();
    // store ready
    if (gaps != 0) begin
      store_ready = ($urandom_range(99) < 85);
    end else begin
      store_ready = 1'b1;
    end

    // job offer, held until taken
    if (job_taken) begin
      job_valid = 1'b0;
      job_taken = 1'b0;
    end
    if (!job_valid && next_job < job_list.size()) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        job_valid = 1'b1;
        job = job_list[next_job];
      end
    end

    // rows of accepted jobs, in order
    row_valid = 1'b0;
    if (pending_row.size() > 0 && (gaps == 0 || $urandom_range(99) < 75)) begin
      row_valid = 1'b1;
      row_index = 5'(pending_index.pop_front());
      row_data = row_list[pending_row.pop_front()];
      if (pending_index.size() == 0 || pending_index[0] == 0) begin
        last_row_cycle.push_back(cycle + 1);
      end
    end else if (gaps != 0) begin
      row_data = {4{$urandom()}};
    end
  endtask

  // note a handshake at the coming edge
  task automatic observe_handshake();
    if (job_ready && !store_ready) begin
      fail("job_ready high while store_ready is low");
    end
    if (job_ready && !rst_n) begin
      fail("job_ready high in reset");
    end
    if (job_valid && job_ready) begin
      int start;

      if (job_rows[next_job] != 0) begin
        if (accepted_with_rows == 0) begin
          first_accept_cycle = cycle;
        end
        last_accept_cycle = cycle;
        accepted_with_rows++;
      end

      start = job_row_start[next_job];
      for (int row = 0; row < job_rows[next_job]; row++) begin
        pending_row.push_back(start + row);
        pending_index.push_back(row);
      end
      next_job++;
      job_taken = 1'b1;
      gap_left = (gaps != 0) ? (($urandom_range(9) == 0) ? $urandom_range(40) : $urandom_range(3)) : 0;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 1;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("reset_length=%d", reset_length)) begin
      reset_length = 3;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_vectors();

    failures = 0;
    checked = 0;
    next_job = 0;
    output_job = 0;
    output_beat = 0;
    gap_left = 0;
    worst_latency = 0;
    accepted_with_rows = 0;
    idle_cycles = 0;
    reset_left = 0;
    job_taken = 1'b0;
    cycle = 0;

    rst_n = 1'b0;
    job_valid = 1'b0;
    job = '0;
    row_valid = 1'b0;
    row_index = '0;
    row_data = '0;
    store_ready = 1'b1;
    repeat (4) begin
      @(negedge clk);
      #1;
      observe_handshake();
    end
    rst_n = 1'b1;

    while (output_job < job_list.size() && idle_cycles < IDLE_LIMIT && failures < FAILURE_LIMIT) begin
      @(negedge clk);
      cycle++;
      if ($isunknown({vec_valid, vec_first, vec_last, vec_symbol, vec_shift, job_ready})) begin
        fail("control output unknown after reset");
      end
      check_output();

      // reset in mid-traffic
      if (cycle == reset_at) begin
        rst_n = 1'b0;
        reset_left = reset_length;
        abandon_jobs();
      end
      if (reset_left > 0) begin
        reset_left--;
      end else begin
        rst_n = 1'b1;
        drive_inputs();
      end
      #1;
      observe_handshake();
      idle_cycles = (vec_valid === 1'b1) ? 0 : idle_cycles + 1;
    end
    if (output_job < job_list.size() && failures < FAILURE_LIMIT) begin
      fail($sformatf("no output for %0d cycles, %0d of %0d jobs out", IDLE_LIMIT, output_job, job_list.size()));
    end

    // the unit clock must stop once the unit is idle
    job_valid = 1'b0;
    row_valid = 1'b0;
    repeat (5) @(negedge clk);
    if (dut.unit_en !== 1'b0) begin
      fail("unit clock gate still enabled when idle");
    end
    repeat (20) begin
      @(negedge clk);
      if (vec_valid) begin
        fail("vector after the last job");
      end
    end

    if (gaps == 0 && accepted_with_rows > 1) begin
      $display("tb_cs_xform: %0d jobs with rows accepted over %0d cycles, %0.1f cycles per job",
               accepted_with_rows, last_accept_cycle - first_accept_cycle,
               real'(last_accept_cycle - first_accept_cycle) / real'(accepted_with_rows - 1));
    end
    $display("tb_cs_xform: %0d vectors checked, worst latency %0d cycles from the last row to the last vector",
             checked, worst_latency);
    if (failures != 0) begin
      $fatal(1, "tb_cs_xform: %0d failures", failures);
    end
    $display("tb_cs_xform: PASS");
    $finish;
  end

endmodule
