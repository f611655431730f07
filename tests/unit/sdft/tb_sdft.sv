// Spatial DFT and beam selection testbench

module tb_sdft;
  import pucch_pkg::*;

  localparam int MAX_CASES = 2048;

  // Latencies in cycles from the cycle of in_valid
  localparam int EVEN_LATENCY = 6;
  localparam int WORD_LATENCY = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // instantiate the DFT and the beam selector
  logic         in_valid = 1'b0;
  logic [255:0] in_beat0 = '0;
  logic [255:0] in_beat1 = '0;
  re_side_t     in_side = '0;
  logic         beam_valid;
  logic         beam_phase;
  logic [255:0] beam_data;
  re_side_t     beam_side;
  logic [1:0][15:0] half_beams;
  logic         word_valid;
  logic [127:0] word_data;
  re_side_t     word_side;

  sdft u_sdft (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_beat0   (in_beat0),
    .in_beat1   (in_beat1),
    .in_side    (in_side),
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

  // hold the cases
  logic [255:0] case_beat1 [MAX_CASES];
  logic [255:0] case_beat0 [MAX_CASES];
  logic [21:0]  case_side [MAX_CASES];
  logic [31:0]  case_beams [MAX_CASES];
  logic [255:0] case_even [MAX_CASES];
  logic [255:0] case_odd [MAX_CASES];
  logic [127:0] case_kept [MAX_CASES];
  int           case_cycle [MAX_CASES];
  bit           case_bad [MAX_CASES];
  int           case_count;

  task automatic load_cases(input string path);
    int handle;
    int fields;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "tb_sdft: cannot open %s", path);
    end
    case_count = 0;
    while (!$feof(handle) && case_count < MAX_CASES) begin
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (line.len() < 10 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h",
                       case_beat1[case_count], case_beat0[case_count], case_side[case_count],
                       case_beams[case_count], case_even[case_count], case_odd[case_count],
                       case_kept[case_count]);
      if (fields != 7) begin
        $fatal(1, "tb_sdft: bad line in %s: %s", path, line);
      end
      case_count++;
    end
    $fclose(handle);
  endtask

  // The beam choice of the case now leaving the DFT feeds the selector.
  int cycle = 0;
  int beam_index = 0;
  int word_index = 0;
  int passed = 0;
  int failed = 0;

  assign half_beams = case_beams[beam_index % MAX_CASES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // check the DFT output
  always @(negedge clk) begin
    if (rst_n && beam_valid) begin
      if (beam_index >= case_count) begin
        $display("tb_sdft: ERROR beams without a case at cycle %0d", cycle);
        failed++;
      end else begin
        if (beam_data !== (beam_phase ? case_odd[beam_index] : case_even[beam_index])) begin
          $display("tb_sdft: ERROR case %0d %s beams differ\n  got  %h\n  want %h", beam_index,
                 beam_phase ? "odd" : "even", beam_data,
                 beam_phase ? case_odd[beam_index] : case_even[beam_index]);
          case_bad[beam_index] = 1'b1;
        end
        if (cycle != case_cycle[beam_index] + EVEN_LATENCY + int'(beam_phase)) begin
          $display("tb_sdft: ERROR case %0d phase %0d at cycle %0d, expected %0d", beam_index,
                 beam_phase, cycle, case_cycle[beam_index] + EVEN_LATENCY + int'(beam_phase));
          case_bad[beam_index] = 1'b1;
        end
        if (beam_side !== case_side[beam_index]) begin
          $display("tb_sdft: ERROR case %0d side %h, expected %h", beam_index, beam_side,
                 case_side[beam_index]);
          case_bad[beam_index] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && beam_valid && beam_phase) begin
      beam_index <= beam_index + 1;
    end
  end

  // check the selected word
  always @(negedge clk) begin
    if (rst_n && word_valid) begin
      if (word_index >= case_count) begin
        $display("tb_sdft: ERROR word without a case at cycle %0d", cycle);
        failed++;
      end else if (word_data !== case_kept[word_index] || word_side !== case_side[word_index]
                   || cycle != case_cycle[word_index] + WORD_LATENCY || case_bad[word_index]) begin
        $display("tb_sdft: ERROR case %0d word %h side %h cycle %0d, expected %h %h %0d",
                 word_index, word_data, word_side, cycle, case_kept[word_index],
                 case_side[word_index], case_cycle[word_index] + WORD_LATENCY);
        failed++;
      end else begin
        passed++;
      end
      word_index++;
    end
  end

  // drive the cases with random gaps
  initial begin
    string path;
    int seed;
    int gap;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/unit/sdft/cases/sdft_vectors.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load_cases(path);
    $display("tb_sdft: %0d cases from %s", case_count, path);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < case_count; i++) begin
      gap = ($urandom % 4 == 0) ? ($urandom % 4) : 0;
      repeat (gap) @(negedge clk);
      in_valid = 1'b1;
      in_beat0 = case_beat0[i];
      in_beat1 = case_beat1[i];
      in_side = case_side[i];
      case_cycle[i] = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      in_beat0 = {8{$urandom}};
      in_beat1 = {8{$urandom}};
      in_side = re_side_t'($urandom);
      @(negedge clk);
      if (i % 200 == 199) begin
        $display("tb_sdft: %0d cases sent", i + 1);
      end
    end
    repeat (WORD_LATENCY + 4) @(negedge clk);

    if (word_index != case_count) begin
      $display("tb_sdft: ERROR %0d words for %0d cases", word_index, case_count);
      failed += case_count - word_index;
    end
    $display("tb_sdft: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_sdft: FAIL");
    end
    $finish;
  end

endmodule
