// Front-end testbench

module tb_front_end;
  import pucch_pkg::*;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_EVENTS = 4096;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // instantiate the front end
  logic             rst_n = 1'b0;
  logic             rst_next_n = 1'b0;
  logic             smp_valid = 1'b0;
  logic             smp_ready;
  logic [255:0]     smp_data = '0;
  logic [15:0]      smp_tag = '0;
  logic [1:0]       half_armed = '0;
  logic [1:0]       half_filling = '0;
  logic [1:0][1:0]  half_slot = '0;
  logic [1:0][15:0] half_beams = '0;
  logic             re_valid;
  logic [255:0]     re_beat0;
  logic [255:0]     re_beat1;
  re_side_t         re_side;
  logic             ev_partial;
  logic             beam_valid;
  logic             beam_phase;
  logic [255:0]     beam_data;
  re_side_t         beam_side;
  logic             word_valid;
  logic [127:0]     word_data;
  re_side_t         word_side;

  smp_port u_smp_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_next_n    (rst_next_n),
    .scan_en       (1'b0),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_tag       (smp_tag),
    .half_armed    (half_armed),
    .half_filling  (half_filling),
    .half_slot     (half_slot),
    .re_valid      (re_valid),
    .re_beat0      (re_beat0),
    .re_beat1      (re_beat1),
    .re_side       (re_side),
    .ev_partial    (ev_partial)
  );

  sdft u_sdft (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (re_valid),
    .in_beat0   (re_beat0),
    .in_beat1   (re_beat1),
    .in_side    (re_side),
    .out_valid  (beam_valid),
    .out_phase  (beam_phase),
    .out_data   (beam_data),
    .out_side   (beam_side)
  );

  beam_sel u_beam_sel (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (beam_valid),
    .in_phase    (beam_phase),
    .in_data     (beam_data),
    .in_side     (beam_side),
    .half_beams  (half_beams),
    .out_valid   (word_valid),
    .out_data    (word_data),
    .out_side    (word_side)
  );

  // hold one stimulus line per cycle
  logic         stim_rst_n [MAX_CYCLES];
  logic         stim_valid [MAX_CYCLES];
  logic [15:0]  stim_tag [MAX_CYCLES];
  logic [255:0] stim_data [MAX_CYCLES];
  logic [1:0]   stim_armed [MAX_CYCLES];
  logic [1:0]   stim_filling [MAX_CYCLES];
  logic [3:0]   stim_slots [MAX_CYCLES];
  logic [31:0]  stim_beams [MAX_CYCLES];
  int           stim_count;

  // hold the expected words and partial events in cycle order
  int           event_cycle [MAX_EVENTS];
  int           event_kind [MAX_EVENTS];
  logic [127:0] event_word [MAX_EVENTS];
  logic [21:0]  event_side [MAX_EVENTS];
  int           event_count;

  function automatic int open_cases(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "tb_front_end: cannot open %s", path);
    end
    return handle;
  endfunction

  task automatic load_stimulus(input string path);
    int handle;
    int fields;
    string line;
    handle = open_cases(path);
    stim_count = 0;
    while (!$feof(handle) && stim_count < MAX_CYCLES) begin
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (line.len() < 10 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", stim_rst_n[stim_count],
                       stim_valid[stim_count], stim_tag[stim_count], stim_data[stim_count],
                       stim_armed[stim_count], stim_filling[stim_count],
                       stim_slots[stim_count], stim_beams[stim_count]);
      if (fields != 8) begin
        $fatal(1, "tb_front_end: bad line in %s: %s", path, line);
      end
      stim_count++;
    end
    $fclose(handle);
  endtask

  task automatic load_expected(input string path);
    int handle;
    int fields;
    string line;
    handle = open_cases(path);
    event_count = 0;
    while (!$feof(handle) && event_count < MAX_EVENTS) begin
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (line.len() < 4 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %h %h", event_cycle[event_count], event_kind[event_count],
                       event_word[event_count], event_side[event_count]);
      if (fields != 4) begin
        $fatal(1, "tb_front_end: bad line in %s: %s", path, line);
      end
      event_count++;
    end
    $fclose(handle);
  endtask

  // compare every word and partial event with the next expected one
  int next_event = 0;
  int passed = 0;
  int failed = 0;

  task automatic check_event(input int cycle, input int kind, input logic [127:0] word,
                             input logic [21:0] side);
    if (next_event >= event_count) begin
      $display("tb_front_end: ERROR unexpected %s at cycle %0d", (kind != 0) ? "partial" : "word",
               cycle);
      failed++;
    end else if (event_cycle[next_event] != cycle || event_kind[next_event] != kind
                 || (kind == 0 && (event_word[next_event] !== word
                                   || event_side[next_event] !== side))) begin
      $display("tb_front_end: ERROR at cycle %0d got kind %0d word %h side %h", cycle, kind,
               word, side);
      $display("tb_front_end:       expected cycle %0d kind %0d word %h side %h",
               event_cycle[next_event], event_kind[next_event], event_word[next_event],
               event_side[next_event]);
      failed++;
      next_event++;
    end else begin
      passed++;
      next_event++;
    end
  endtask

  // run the stream
  initial begin
    string stimulus_path;
    string expected_path;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      stimulus_path = "tests/unit/sdft/cases/front_end_stimulus.hex";
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      expected_path = "tests/unit/sdft/cases/front_end_expected.hex";
    end
    load_stimulus(stimulus_path);
    load_expected(expected_path);
    $display("tb_front_end: %0d cycles, %0d expected events", stim_count, event_count);

    @(negedge clk);
    for (int cycle = 0; cycle < stim_count; cycle++) begin
      // Outputs seen now are the flops' values in this cycle.
      if (word_valid) begin
        check_event(cycle, 0, word_data, word_side);
      end
      if (ev_partial) begin
        check_event(cycle, 1, '0, '0);
      end
      // Reduce with XOR, because Icarus gives 1 for $isunknown of a concatenation.
      if (cycle > 1 && (^{smp_ready, re_valid, ev_partial, beam_valid, beam_phase,
                          word_valid}) === 1'bx) begin
        $display("tb_front_end: ERROR unknown control output at cycle %0d", cycle);
        failed++;
      end
      if (cycle > 0 && smp_ready !== stim_rst_n[cycle]) begin
        $display("tb_front_end: ERROR smp_ready %b at cycle %0d", smp_ready, cycle);
        failed++;
      end

      rst_n = stim_rst_n[cycle];
      rst_next_n = (cycle + 1 < stim_count) ? stim_rst_n[cycle+1] : 1'b1;
      smp_valid = stim_valid[cycle];
      smp_tag = stim_tag[cycle];
      smp_data = stim_valid[cycle] ? stim_data[cycle] : {8{$urandom}};
      half_armed = stim_armed[cycle];
      half_filling = stim_filling[cycle];
      half_slot = stim_slots[cycle];
      half_beams = stim_beams[cycle];
      @(negedge clk);
      if (cycle % 500 == 499) begin
        $display("tb_front_end: %0d cycles run, %0d events checked", cycle + 1, next_event);
      end
    end

    if (next_event != event_count) begin
      $display("tb_front_end: ERROR %0d expected events never came", event_count - next_event);
      failed += event_count - next_event;
    end
    $display("tb_front_end: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_front_end: FAIL");
    end
    $finish;
  end

endmodule
