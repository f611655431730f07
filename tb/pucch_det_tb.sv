// PUCCH detector testbench

`timescale 1ns/1ps

module pucch_det_tb;

  localparam int PROGRAM_DEPTH = 16384;
  localparam int SAMPLE_DEPTH = 24 * 640;
  localparam int EXPECT_DEPTH = 8192;
  localparam int QUEUE_DEPTH = 4096;
  localparam int LATENCY_IDS = 256;
  localparam int CUT_HOLD_CYCLES = 60;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int POLL_LIMIT = 4000;
  localparam int REPORT_LIMIT = 10;

  // program operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CFG_WRITE = 8'h01;
  localparam logic [7:0] OP_CFG_READ = 8'h02;
  localparam logic [7:0] OP_CFG_POLL = 8'h03;
  localparam logic [7:0] OP_SEND = 8'h04;
  localparam logic [7:0] OP_WAIT_SENT = 8'h05;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h06;
  localparam logic [7:0] OP_WAIT_CORE = 8'h07;
  localparam logic [7:0] OP_WAIT_CFG = 8'h08;
  localparam logic [7:0] OP_CORE_RESET_ON = 8'h09;
  localparam logic [7:0] OP_CORE_RESET_OFF = 8'h0a;
  localparam logic [7:0] OP_CFG_RESET_ON = 8'h0b;
  localparam logic [7:0] OP_CFG_RESET_OFF = 8'h0c;
  localparam logic [7:0] OP_RES_READY = 8'h0d;
  localparam logic [7:0] OP_REARM_IF_FREE = 8'h0e;
  localparam logic [7:0] OP_WAIT_CUT = 8'h0f;
  localparam logic [7:0] OP_WAIT_CUT_END = 8'h10;
  localparam logic [7:0] OP_CFG_READ_RANGE = 8'h11;
  localparam logic [7:0] OP_PRINT = 8'h12;
  localparam logic [7:0] OP_FIGURE_TIME = 8'h13;
  localparam logic [7:0] OP_HEADER = 8'hfe;

  // expected word flags
  localparam int FLAG_MARKER = 0;
  localparam int FLAG_LATENCY_END = 1;
  localparam int FLAG_INTERVAL_FIRST = 2;
  localparam int FLAG_INTERVAL_LAST = 3;

  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_ARM = 10'h003;

  // design ports
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [255:0] smp_data = '0;
  logic [15:0]  smp_tag = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  pucch_det dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run inputs
  logic [127:0] program_memory [PROGRAM_DEPTH];
  logic [255:0] sample_memory [SAMPLE_DEPTH];
  logic [95:0]  expect_memory [EXPECT_DEPTH];
  string        test_name;
  string        case_folder;
  int           seed;
  int           expect_total;
  real          core_period_ns;

  // failures
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("[%0.1f ns] BENCH FAIL %s", $realtime, message);
    end
    $error("%s", message);
  endtask

  // Unpack a label of the program, dropping its padding.
  function automatic string label(input logic [119:0] text);
    string result;
    int last;

    result = "";
    last = 0;
    for (int index = 14; index >= 0; index--) begin
      if (text[index * 8 +: 8] != 8'h00) begin
        result = $sformatf("%s%c", result, text[index * 8 +: 8]);
        if (text[index * 8 +: 8] != 8'h20) begin
          last = result.len();
        end
      end
    end
    return result.substr(0, last - 1);
  endfunction

  // clocks
  real core_high_ns;
  real core_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.889;
    end
    core_high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // Start the register clock off the core grid. Its 5 ns against 0.889 ns drifts through every phase.
  initial begin
    #1.37;
    forever begin
      #2.5 cfg_clk = 1'b1;
      #2.5 cfg_clk = 1'b0;
    end
  end

  // cycle counts and reset history
  longint core_cycle = 0;
  logic core_reset_cmd = 1'b1;
  logic core_cut_active = 1'b0;
  logic cfg_reset_cmd = 1'b1;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low = 0;
  int core_resets = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  int cfg_last_low = 0;
  logic checking = 1'b0;

  assign core_rst_n = !(core_reset_cmd || core_cut_active);
  assign cfg_rst_n = !cfg_reset_cmd;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n) begin
      if (core_low_edges == 0) begin
        core_resets <= core_resets + 1;
      end
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges == 0) begin
        core_last_low <= core_low_edges;
      end
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
    end else begin
      if (cfg_high_edges == 0) begin
        cfg_last_low <= cfg_low_edges;
      end
      cfg_low_edges <= 0;
      cfg_high_edges <= cfg_high_edges + 1;
    end
  end

  // Outputs are read at the falling edge, where they hold what the next rising edge samples.
  function automatic logic core_held_in_reset();
    return core_low_edges >= 3 || (core_high_edges >= 1 && core_high_edges <= 2 && core_last_low >= 3);
  endfunction

  // The reset pin is asynchronous, so smp_ready may rise one edge before the reset's end.
  function automatic logic smp_ready_held();
    return core_low_edges >= 3 || (core_high_edges == 1 && core_last_low >= 3);
  endfunction

  function automatic logic cfg_ack_blocked();
    return cfg_low_edges >= 3 || (cfg_high_edges >= 1 && cfg_high_edges <= 5 && cfg_last_low >= 3);
  endfunction

  // sample driver
  logic [127:0] send_queue [QUEUE_DEPTH];
  int send_head = 0;
  int send_tail = 0;
  logic send_active = 1'b0;
  logic offering = 1'b0;
  logic [127:0] send_command;
  int beat_index;
  int beat_total;
  int idle_left;
  int cut_hold = 0;
  logic cut_pending = 1'b0;
  logic cut_seen = 1'b0;
  longint beats_accepted = 0;
  longint last_beat_cycle [LATENCY_IDS];

  always @(negedge core_clk) begin
    if (cut_hold > 0) begin
      cut_hold <= cut_hold - 1;
      if (cut_hold == 1) begin
        core_cut_active <= 1'b0;
      end
    end else if (!(core_cut_active || cut_pending)) begin
      // take the next RB-symbol
      if (!send_active && send_head != send_tail) begin
        send_command = send_queue[send_head % QUEUE_DEPTH];
        send_head <= send_head + 1;
        send_active = 1'b1;
        beat_index = 0;
        beat_total = send_command[4:0] == 0 ? 24 : int'(send_command[4:0]);
        idle_left = int'(send_command[63:32]);
      end

      // offer a beat or leave a gap
      if (send_active && !offering) begin
        if (idle_left > 0) begin
          idle_left = idle_left - 1;
        end else if ($urandom_range(99) >= send_command[15:8]) begin
          offering = 1'b1;
        end
      end
      smp_valid <= offering;
      if (offering) begin
        smp_data <= sample_memory[int'(send_command[95:64]) * 24 + beat_index];
        smp_tag <= send_command[111:96];
      end

      // count the beat that the next edge takes
      if (offering && smp_ready === 1'b1) begin
        offering = 1'b0;
        beat_index = beat_index + 1;
        beats_accepted <= beats_accepted + 1;
        if (beat_index == beat_total) begin
          send_active = 1'b0;
          if (send_command[24]) begin
            last_beat_cycle[send_command[119:112]] = core_cycle + 1;
          end
        end
        if (send_command[20:16] != 0 && beat_index == int'(send_command[20:16])) begin
          cut_pending <= 1'b1;
        end
      end
    end else if (cut_pending) begin
      // cut the stream with a core reset
      smp_valid <= 1'b0;
      cut_pending <= 1'b0;
      core_cut_active <= 1'b1;
      cut_seen <= 1'b1;
      cut_hold <= CUT_HOLD_CYCLES;
    end
  end

  // result port
  int ready_percent = 100;
  int stall_permille = 0;
  int stall_length = 0;
  int stall_left = 0;
  int exp_index = 0;
  longint words_checked = 0;
  longint first_word_cycle [LATENCY_IDS];
  longint worst_latency = -1;
  longint worst_interval = -1;
  logic [63:0] held_data;
  logic held_valid = 1'b0;

  always @(negedge core_clk) begin
    logic ready_next;
    logic [95:0] expected;
    longint now;
    longint span;
    int rb_count;

    if (stall_left > 0) begin
      stall_left--;
      ready_next = 1'b0;
    end else if ($urandom_range(999) < stall_permille) begin
      stall_left = stall_length;
      ready_next = 1'b0;
    end else begin
      ready_next = $urandom_range(99) < ready_percent;
    end
    res_ready <= ready_next;
    now = core_cycle + 1;

    if (checking) begin
      // reset behaviour of the handshakes
      if ($isunknown(smp_ready) || $isunknown(res_valid)) begin
        fail("smp_ready or res_valid unknown");
      end else if (core_held_in_reset()) begin
        if ((smp_ready && smp_ready_held()) || res_valid) begin
          fail($sformatf("smp_ready %b, res_valid %b while the core is in reset (%0d edges low, %0d high)",
                         smp_ready, res_valid, core_low_edges, core_high_edges));
        end
      end else if (core_high_edges >= 3 && !smp_ready) begin
        fail("smp_ready low outside a core reset");
      end

      // a stalled word holds
      if (held_valid && !core_held_in_reset()) begin
        if (res_valid !== 1'b1 || res_data !== held_data) begin
          fail($sformatf("result word changed or dropped while res_ready was low (was %h)", held_data));
        end
      end

      // skip what a core reset cut off
      if (core_high_edges == 2 && core_last_low >= 3 && core_resets >= 2) begin
        while (exp_index < expect_total && !expect_memory[exp_index][88 + FLAG_MARKER]) begin
          exp_index++;
        end
        if (exp_index < expect_total) begin
          exp_index++;
        end
      end
    end

    held_valid <= res_valid === 1'b1 && !ready_next;
    held_data <= res_data;

    // check the word that the next edge takes
    if (checking && res_valid === 1'b1 && ready_next) begin
      if (exp_index >= expect_total) begin
        fail($sformatf("unexpected result word %h", res_data));
      end else begin
        expected = expect_memory[exp_index];
        if (expected[88 + FLAG_MARKER]) begin
          fail($sformatf("result word %h beyond the expected words before a core reset", res_data));
        end else if (res_data !== expected[63:0]) begin
          fail($sformatf("result word %0d is %h, expected %h", exp_index, res_data, expected[63:0]));
        end else begin
          words_checked++;
          if (expected[88 + FLAG_INTERVAL_FIRST]) begin
            first_word_cycle[expected[87:80]] = now;
          end
          if (expected[88 + FLAG_INTERVAL_LAST]) begin
            rb_count = int'(expected[79:64]);
            span = now - first_word_cycle[expected[87:80]];
            span = (span + rb_count - 2) / (rb_count - 1);
            if (span > worst_interval) begin
              worst_interval = span;
            end
            $display("[%0.1f ns] measured slot %0d: %0d RBs, %0d cycles per RB", $realtime, expected[87:80], rb_count, span);
          end
          if (expected[88 + FLAG_LATENCY_END]) begin
            span = now - last_beat_cycle[expected[87:80]];
            if (span > worst_latency) begin
              worst_latency = span;
            end
            $display("[%0.1f ns] measured slot %0d: %0d cycles from last beat to end of slot", $realtime, expected[87:80], span);
          end
          if (res_data[31] && res_data[19]) begin
            $display("[%0.1f ns] end of slot: half %0d slot %0d missed, %0d checked", $realtime,
                     res_data[18], res_data[17:16], words_checked);
          end else if (res_data[31]) begin
            $display("[%0.1f ns] end of slot: half %0d slot %0d, %0d words, %0d checked", $realtime,
                     res_data[18], res_data[17:16], res_data[9:0], words_checked);
          end
        end
        exp_index++;
      end
    end
  end

  // register port
  int cfg_requests = 0;
  int cfg_acks = 0;
  logic cfg_ack_last = 1'b0;
  logic cfg_check_first = 1'b0;
  realtime cfg_aligned_at = -1.0;

  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack unknown");
      end else if (cfg_ack) begin
        if (cfg_ack_last) begin
          fail("cfg_ack high for more than one cycle");
        end
        if (cfg_acks >= cfg_requests) begin
          fail("cfg_ack without a request");
        end
        if (cfg_ack_blocked()) begin
          fail("cfg_ack high during a register reset or its mirror cycles");
        end
      end
    end
    if (cfg_ack === 1'b1) begin
      cfg_acks++;
    end
    cfg_ack_last <= cfg_ack === 1'b1;
  end

  task automatic cfg_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    int first_edges;

    if ($realtime != cfg_aligned_at) begin
      @(negedge cfg_clk);
    end
    first_edges = cfg_high_edges;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_requests++;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 40);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_aligned_at = $realtime;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for address %h", address));
    end else if (write && read_data !== 32'h0) begin
      fail($sformatf("cfg_rdata %h on a write to %h", read_data, address));
    end
    if (cfg_check_first) begin
      cfg_check_first = 1'b0;
      if (first_edges == 2 && (cfg_high_edges < 6 || cfg_high_edges > 7)) begin
        fail($sformatf("first access after a register reset acknowledged %0d cycles after the pin rose",
                       cfg_high_edges));
      end
    end
  endtask

  // interpreter
  initial begin
    logic [127:0] command;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] read_data;
    int pc;
    int count;
    longint start_cycle;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    case_folder = {"tests/cases/", test_name};
    $display("[%0.1f ns] run %s, seed %0d, core_clk %0.3f ns", $realtime, test_name, seed, core_period_ns);

    // load the case
    foreach (program_memory[index]) program_memory[index] = '0;
    $readmemh({case_folder, "/program.hex"}, program_memory);
    $readmemh({case_folder, "/samples.hex"}, sample_memory);
    $readmemh({case_folder, "/expect.hex"}, expect_memory);
    if (program_memory[0][127:120] != OP_HEADER) begin
      fail({"no program in ", case_folder});
      $finish;
    end
    expect_total = int'(program_memory[0][119:96]);
    $display("[%0.1f ns] %0d expected words and markers", $realtime, expect_total);

    // apply both resets
    repeat (40) @(negedge core_clk);
    core_reset_cmd = 1'b0;
    @(negedge cfg_clk);
    cfg_reset_cmd = 1'b0;
    repeat (6) @(negedge cfg_clk);
    checking = 1'b1;
    $display("[%0.1f ns] resets released", $realtime);

    pc = 1;
    forever begin
      command = program_memory[pc];
      op = command[127:120];
      a = command[119:96];
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      pc++;
      case (op)
        OP_CFG_WRITE: begin
          cfg_access(1'b1, a[9:0], b, read_data);
          if (a[9:0] == REG_ARM) begin
            $display("[%0.1f ns] arm %b", $realtime, b[1:0]);
          end
        end
        OP_CFG_READ: begin
          cfg_access(1'b0, a[9:0], 32'h0, read_data);
          if ((read_data & c) !== (b & c)) begin
            fail($sformatf("register %h reads %h, expected %h under mask %h", a[9:0], read_data, b, c));
          end else begin
            $display("[%0.1f ns] register %h = %h", $realtime, a[9:0], read_data);
          end
        end
        OP_CFG_READ_RANGE: begin
          cfg_access(1'b0, a[9:0], 32'h0, read_data);
          if ($isunknown(read_data) || read_data < b || read_data > c) begin
            fail($sformatf("register %h reads %0d, expected %0d to %0d", a[9:0], read_data, b, c));
          end else begin
            $display("[%0.1f ns] register %h = %0d", $realtime, a[9:0], read_data);
          end
        end
        OP_CFG_POLL: begin
          count = 0;
          do begin
            cfg_access(1'b0, a[9:0], 32'h0, read_data);
            count++;
          end while ((read_data & c) !== (b & c) && count < POLL_LIMIT);
          if ((read_data & c) !== (b & c)) begin
            fail($sformatf("register %h stays at %h, waiting for %h under mask %h", a[9:0], read_data, b, c));
          end
        end
        OP_SEND: begin
          if (send_tail - send_head >= QUEUE_DEPTH) begin
            fail("sample queue overflow");
          end
          send_queue[send_tail % QUEUE_DEPTH] = {8'h0, command[119:0]};
          send_tail++;
        end
        OP_WAIT_SENT: begin
          start_cycle = core_cycle;
          while ((send_head != send_tail || send_active || cut_pending || core_cut_active)
                 && core_cycle - start_cycle < 200000) begin
            @(negedge core_clk);
          end
          if (send_head != send_tail || send_active) begin
            fail("samples not taken");
          end
          $display("[%0.1f ns] %0d beats sent", $realtime, beats_accepted);
        end
        OP_WAIT_WORDS: begin
          start_cycle = core_cycle;
          while (exp_index < int'(a) && core_cycle - start_cycle < 200000) begin
            @(negedge core_clk);
          end
          if (exp_index < int'(a)) begin
            fail($sformatf("timed out at result word %0d waiting for %0d", exp_index, a));
          end
        end
        OP_WAIT_CORE: begin
          repeat (int'(a)) @(negedge core_clk);
        end
        OP_WAIT_CFG: begin
          repeat (int'(a)) @(negedge cfg_clk);
          cfg_aligned_at = $realtime;
        end
        OP_CORE_RESET_ON: begin
          @(negedge core_clk);
          core_reset_cmd = 1'b1;
          $display("[%0.1f ns] core reset", $realtime);
        end
        OP_CORE_RESET_OFF: begin
          @(negedge core_clk);
          core_reset_cmd = 1'b0;
          while (core_high_edges < 2) begin
            @(negedge core_clk);
          end
          $display("[%0.1f ns] core reset ends", $realtime);
        end
        OP_CFG_RESET_ON: begin
          if ($realtime != cfg_aligned_at) begin
            @(negedge cfg_clk);
          end
          cfg_reset_cmd = 1'b1;
          cfg_aligned_at = $realtime;
          $display("[%0.1f ns] register reset", $realtime);
        end
        OP_CFG_RESET_OFF: begin
          @(negedge cfg_clk);
          cfg_reset_cmd = 1'b0;
          while (cfg_high_edges < 2) begin
            @(negedge cfg_clk);
          end
          cfg_aligned_at = $realtime;
          cfg_check_first = 1'b1;
          $display("[%0.1f ns] register reset ends", $realtime);
        end
        OP_RES_READY: begin
          ready_percent = int'(a);
          stall_permille = int'(b);
          stall_length = int'(c);
          $display("[%0.1f ns] res_ready high %0d%% of cycles, stalls of %0d cycles", $realtime,
                   ready_percent, stall_length);
        end
        OP_REARM_IF_FREE: begin
          cfg_access(1'b0, REG_STATUS, 32'h0, read_data);
          if (!read_data[2 + a[0]]) begin
            cfg_access(1'b1, REG_ARM, 32'h1 << a[0], read_data);
            $display("[%0.1f ns] half %0d was released by the reset, armed again", $realtime, a[0]);
          end else begin
            $display("[%0.1f ns] half %0d was taken again after the reset", $realtime, a[0]);
          end
        end
        OP_WAIT_CUT: begin
          while (!cut_seen) begin
            @(negedge core_clk);
          end
          cut_seen = 1'b0;
          $display("[%0.1f ns] stream cut by a core reset after %0d beats", $realtime, beats_accepted);
        end
        OP_WAIT_CUT_END: begin
          @(negedge core_clk);
          while (core_cut_active || core_high_edges < 2) begin
            @(negedge core_clk);
          end
          $display("[%0.1f ns] core reset ends", $realtime);
        end
        OP_PRINT: begin
          $display("[%0.1f ns] %s", $realtime, label(command[119:0]));
        end
        OP_FIGURE_TIME: begin
          $display("FIGURE %s %0d", label(command[119:0]), longint'($realtime));
        end
        OP_END: begin
          start_cycle = core_cycle;
          while (exp_index < expect_total && core_cycle - start_cycle < 200000) begin
            @(negedge core_clk);
          end
          ready_percent = 100;
          stall_permille = 0;
          repeat (400) @(negedge core_clk);
          if (exp_index < expect_total) begin
            fail($sformatf("%0d of %0d result words arrived", exp_index, expect_total));
          end
          if (send_head != send_tail || send_active) begin
            fail("samples left in the queue");
          end
          $display("[%0.1f ns] %0d result words checked, %0d beats sent", $realtime, words_checked,
                   beats_accepted);
          if (worst_latency >= 0) begin
            $display("FIGURE slot_latency_cycles %0d", worst_latency);
          end
          if (worst_interval >= 0) begin
            $display("FIGURE rb_interval_cycles %0d", worst_interval);
          end
          if (failures == 0) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL: %0d failures", failures);
          end
          $finish;
        end
        default: begin
          fail($sformatf("unknown program operation %h at %0d", op, pc - 1));
          $finish;
        end
      endcase
    end
  end

  // watchdog
  initial begin
    int limit;

    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = WATCHDOG_CYCLES;
    end
    repeat (limit) @(posedge core_clk);
    fail($sformatf("watchdog after %0d core cycles", limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
