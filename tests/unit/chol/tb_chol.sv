// Factorization unit testbench

`timescale 1ns/1ps

module tb_chol;

  localparam int MAX_CASES = 1024;
  localparam int TIMEOUT = 400000;
  localparam int BURST_INTERVAL = 40;

  logic             clk;
  logic             rst_n;
  logic             in_valid;
  logic             in_ready;
  logic [3:0][19:0] in_diag;
  logic [5:0][19:0] in_off_re;
  logic [5:0][19:0] in_off_im;
  logic [1:0]       in_tag;
  logic             out_valid;
  logic             out_ready;
  logic [3:0][19:0] out_wdiag;
  logic [5:0][19:0] out_woff_re;
  logic [5:0][19:0] out_woff_im;
  logic [4:0]       out_wexp;
  logic [1:0]       out_tag;

  chol dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_diag      (in_diag),
    .in_off_re    (in_off_re),
    .in_off_im    (in_off_im),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_wdiag    (out_wdiag),
    .out_woff_re  (out_woff_re),
    .out_woff_im  (out_woff_im),
    .out_wexp     (out_wexp),
    .out_tag      (out_tag)
  );

  // case tables
  int          cases;
  int          group [MAX_CASES];
  int          gap [MAX_CASES];
  int          hold [MAX_CASES];
  logic [1:0]  tag_in [MAX_CASES];
  logic [19:0] matrix [MAX_CASES][16];
  logic [1:0]  tag_out [MAX_CASES];
  logic [4:0]  wexp_out [MAX_CASES];
  logic [19:0] result [MAX_CASES][16];

  longint cycle;
  longint accepted_at [MAX_CASES];
  longint offered_at [MAX_CASES];
  longint delivered_at [MAX_CASES];
  int     accepted;
  int     delivered;
  int     passed;
  int     failed;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // skip the header lines that start with a comment
  function automatic void skip_comments(int handle);
    int code;
    string line;
    code = $fgetc(handle);
    while (code == "/") begin
      void'($fgets(line, handle));
      code = $fgetc(handle);
    end
    if (code != -1) begin
      void'($ungetc(code, handle));
    end
  endfunction

  task automatic read_cases(input string directory);
    int stimulus;
    int expected;
    int fields;
    stimulus = $fopen({directory, "/chol_stimulus.hex"}, "r");
    expected = $fopen({directory, "/chol_expected.hex"}, "r");
    if (stimulus == 0 || expected == 0) begin
      $fatal(1, "tb_chol: cannot open the case files in %s", directory);
    end
    skip_comments(stimulus);
    skip_comments(expected);
    cases = 0;
    while (!$feof(stimulus) && cases < MAX_CASES) begin
      fields = $fscanf(stimulus, "%h %h %h %h", group[cases], gap[cases], hold[cases], tag_in[cases]);
      if (fields != 4) begin
        break;
      end
      for (int v = 0; v < 16; v++) begin
        void'($fscanf(stimulus, "%h", matrix[cases][v]));
      end
      void'($fscanf(expected, "%h %h", tag_out[cases], wexp_out[cases]));
      for (int v = 0; v < 16; v++) begin
        void'($fscanf(expected, "%h", result[cases][v]));
      end
      cases++;
    end
    $fclose(stimulus);
    $fclose(expected);
    $display("tb_chol: read %0d cases from %s", cases, directory);
  endtask

  // offer each covariance after its gap and hold it until taken
  task automatic drive();
    for (int n = 0; n < cases; n++) begin
      repeat (gap[n]) @(negedge clk);
      in_valid = 1'b1;
      in_tag = tag_in[n];
      for (int i = 0; i < 4; i++) begin
        in_diag[i] = matrix[n][i];
      end
      for (int k = 0; k < 6; k++) begin
        in_off_re[k] = matrix[n][4 + k];
        in_off_im[k] = matrix[n][10 + k];
      end
      offered_at[n] = cycle;
      while (!in_ready) begin
        @(negedge clk);
      end
      accepted_at[n] = cycle;
      @(posedge clk);
      accepted++;
      @(negedge clk);
      in_valid = 1'b0;
      in_diag = 'x;
      in_off_re = 'x;
      in_off_im = 'x;
    end
  endtask

  // take each result after its hold and compare it with the model
  task automatic monitor();
    logic match;
    for (int n = 0; n < cases; n++) begin
      while (!out_valid) begin
        @(negedge clk);
      end
      repeat (hold[n]) @(negedge clk);
      delivered_at[n] = cycle;
      match = out_valid && out_tag == tag_out[n] && out_wexp == wexp_out[n];
      for (int i = 0; i < 4; i++) begin
        match &= out_wdiag[i] == result[n][i];
      end
      for (int k = 0; k < 6; k++) begin
        match &= out_woff_re[k] == result[n][4 + k];
        match &= out_woff_im[k] == result[n][10 + k];
      end
      if (match) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 5) begin
          $display("tb_chol: case %0d differs, tag %0d wexp %0d, expected tag %0d wexp %0d", n, out_tag, out_wexp, tag_out[n], wexp_out[n]);
          for (int v = 0; v < 16; v++) begin
            $display("tb_chol:   value %0d got %h expected %h", v,
                     v < 4 ? out_wdiag[v] : (v < 10 ? out_woff_re[v - 4] : out_woff_im[v - 10]), result[n][v]);
          end
        end
      end
      out_ready = 1'b1;
      @(posedge clk);
      delivered++;
      if (delivered % 100 == 0) begin
        $display("tb_chol: %0d of %0d results checked", delivered, cases);
      end
      @(negedge clk);
      out_ready = 1'b0;
    end
  endtask

  // Report the interval between starts within the back-to-back group, and
  // the latency of the first case, which meets an idle unit.
  task automatic report();
    longint widest;
    longint narrowest;
    int     starts;
    int     offsets [70];
    widest = 0;
    narrowest = 1 << 30;
    starts = 0;
    offsets = '{default: 0};
    for (int n = 1; n < cases; n++) begin
      if (group[n] == 1 && group[n - 1] == 1) begin
        widest = (accepted_at[n] - accepted_at[n - 1] > widest) ? accepted_at[n] - accepted_at[n - 1] : widest;
        narrowest = (accepted_at[n] - accepted_at[n - 1] < narrowest) ? accepted_at[n] - accepted_at[n - 1] : narrowest;
        starts++;
      end
    end
    $display("tb_chol: back-to-back interval %0d to %0d cycles over %0d starts", narrowest, widest, starts);
    for (int n = 1; n < cases; n++) begin
      if (group[n] == 0 && accepted_at[n] - accepted_at[n - 1] < 70) begin
        offsets[accepted_at[n] - accepted_at[n - 1]]++;
      end
    end
    $write("tb_chol: spaced start offsets below 70:");
    for (int d = 0; d < 70; d++) begin
      if (offsets[d] != 0) begin
        $write(" %0d", d);
      end
    end
    $write("\n");
    $display("tb_chol: first latency %0d cycles from in_valid to the result", delivered_at[0] - offered_at[0]);
    if (starts == 0 || widest > BURST_INTERVAL) begin
      $display("tb_chol: interval above %0d cycles", BURST_INTERVAL);
      failed++;
    end
  endtask

  string directory;

  initial begin
    cycle = 0;
    accepted = 0;
    delivered = 0;
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b0;
    in_tag = 2'd0;
    in_diag = '0;
    in_off_re = '0;
    in_off_im = '0;
    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "tb_chol: give +cases=DIR");
    end
    read_cases(directory);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    fork
      drive();
      monitor();
      begin
        repeat (TIMEOUT) @(posedge clk);
        $display("tb_chol: timeout with %0d of %0d results", delivered, cases);
        $display("tb_chol: %0d passed, %0d failed", passed, failed + cases - delivered);
        $finish;
      end
    join_any
    wait (delivered == cases);
    repeat (100) @(posedge clk);
    if (out_valid) begin
      $display("tb_chol: result beyond the last case");
      failed++;
    end
    report();
    $display("tb_chol: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
