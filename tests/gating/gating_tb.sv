// Clock gating checks around the testbench

`timescale 1ns/1ps

package gating_pkg;

  localparam int REPORT_LIMIT = 20;

  int  failures = 0;
  int  checks = 0;
  bit  idle_window = 1'b0;
  int  idle_pulses = 0;

  int  reports = 0;
  bit  reported [string];

  // edges at each SRAM clock pin, by pin name
  longint sram_edges [string];

  // Print each distinct failure once, the first few of them.
  function automatic void fail(input string message);
    failures++;
    if (!reported.exists(message) && reports < REPORT_LIMIT) begin
      reported[message] = 1'b1;
      reports++;
      $display("[%0.1f ns] GATING FAIL %s", $realtime, message);
    end
  endfunction

  // Strip the bench's hierarchy above the design from an instance path.
  function automatic string design_path(input string path);
    for (int index = 0; index + 4 <= path.len(); index++) begin
      if (path.substr(index, index + 3) == "dut.") begin
        return path.substr(index + 4, path.len() - 1);
      end
    end
    return path;
  endfunction

endpackage

// Watches one clock gate cell. Bound into every instance of the kit's model.
module gate_monitor (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  import gating_pkg::*;

  string name;
  bit    pulse_reported = 1'b0;
  bit    test_reported = 1'b0;

  // Name the gate by its clk_gate instance below the design.
  initial begin
    string path;
    int    start;
    int    stop;

    path = $sformatf("%m");
    start = 0;
    stop = path.len();
    for (int index = 0; index + 6 <= path.len(); index++) begin
      if (path.substr(index, index + 3) == "dut." && start == 0) begin
        start = index + 4;
      end
      if (path.substr(index, index + 5) == ".u_icg") begin
        stop = index;
      end
    end
    name = path.substr(start, stop - 1);
  end

  // no gated clock may pulse in the idle window
  always @(posedge GCLK) begin
    if (idle_window) begin
      idle_pulses++;
      if (!pulse_reported) begin
        pulse_reported = 1'b1;
        fail($sformatf("clock gate %s passes an edge in the idle window", name));
      end
    end
  end

  // scan_en, held low by the bench, drives every test enable
  always @(posedge CLK) begin
    if (SE !== 1'b0 && !test_reported) begin
      test_reported = 1'b1;
      fail($sformatf("clock gate %s has its test enable at %b while scan_en is low", name, SE));
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L gate_monitor u_gating_monitor (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);

// Watches one SRAM clock pin against the macro's enable at that pin. Bound
// into the SRAM wrappers, where the free clock of the port is at hand.
module sram_clock_monitor #(
  parameter string PIN = "clk"
) (
  input logic free_clk,
  input logic pin_clk,
  input logic enable
);

  import gating_pkg::*;

  string path;
  int    stop;
  string name;
  int    cycle_edges = 0;
  logic  enable_at_edge = 1'b0;
  bit    rose = 1'b0;
  bit    low_reported = 1'b0;
  bit    high_reported = 1'b0;
  bit    double_reported = 1'b0;
  bit    idle_reported = 1'b0;

  // Name the pin after the macro in this wrapper. The path is taken outside
  // a named or unnamed block, so that it ends at this monitor.
  initial begin
    path = design_path($sformatf("%m"));
    stop = path.len();
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == ".") begin
        stop = index;
      end
    end
    name = {path.substr(0, stop - 1), ".u_macro/", PIN};
    sram_edges[name] = 0;
  end

  // count the edges at the pin
  always @(posedge pin_clk) begin
    cycle_edges++;
    sram_edges[name]++;
    if (idle_window && !idle_reported) begin
      idle_reported = 1'b1;
      fail($sformatf("SRAM clock %s: edge in the idle window", name));
    end
  end

  // take the enable the macro sees at this edge
  always @(posedge free_clk) begin
    enable_at_edge = enable;
    rose = 1'b1;
  end

  // A gated edge and its free edge fall in the same time step, in either
  // order, so each cycle is judged at the falling edge of the free clock.
  always @(negedge free_clk) begin
    if (rose) begin
      checks++;
      if (cycle_edges > 1) begin
        if (!double_reported) begin
          double_reported = 1'b1;
          fail($sformatf("SRAM clock %s: %0d edges in one cycle", name, cycle_edges));
        end
      end else if (cycle_edges == 1 && enable_at_edge !== 1'b1) begin
        if (!low_reported) begin
          low_reported = 1'b1;
          fail($sformatf("SRAM clock %s: edge with its enable low", name));
        end
      end else if (cycle_edges == 0 && enable_at_edge === 1'b1) begin
        if (!high_reported) begin
          high_reported = 1'b1;
          fail($sformatf("SRAM clock %s: no edge with its enable high", name));
        end
      end
    end
    rose = 1'b0;
    cycle_edges = 0;
  end

endmodule

bind sram_grid sram_clock_monitor #(.PIN("clk")) u_clock_monitor (
  .free_clk (clk),
  .pin_clk  (u_macro.clk),
  .enable   (u_macro.ce_in)
);

bind sram_table sram_clock_monitor #(.PIN("wclk")) u_write_monitor (
  .free_clk (wclk),
  .pin_clk  (u_macro.wclk),
  .enable   (u_macro.wen_in)
);

bind sram_table sram_clock_monitor #(.PIN("rclk")) u_read_monitor (
  .free_clk (rclk),
  .pin_clk  (u_macro.rclk),
  .enable   (u_macro.ren_in)
);

module gating_tb;

  import pucch_pkg::*;
  import gating_pkg::*;

  localparam int TERMS = 16;
  localparam int SHIFT_0_EDGE = 5;
  localparam int SHIFT_11_EDGE = 16;
  localparam int SRAM_PINS = 12;

  pucch_det_tb bench ();

  // Every signal is sampled at the falling edge of core_clk, where the
  // flops of the last rising edge have settled and a gate enable shows what
  // the next rising edge will pass.
  logic core_clk;
  assign core_clk = bench.core_clk;

  // test and idle window
  logic bench_checking;
  logic core_pin_n;
  logic sample_valid;
  logic config_request;
  logic scan_pin;

  assign bench_checking = bench.checking;
  assign core_pin_n = bench.core_rst_n;
  assign sample_valid = bench.smp_valid;
  assign config_request = bench.cfg_req;
  assign scan_pin = bench.scan_en;

  // cyclic-shift transform
  logic       xf_rst_n;
  logic       xf_job_valid;
  logic       xf_job_ready;
  logic       xf_store_ready;
  logic       xf_row_valid;
  logic [4:0] xf_row_index;
  logic       xf_vec_valid;
  logic       xf_vec_first;
  logic       xf_vec_last;
  logic       xf_vec_symbol;
  logic [3:0] xf_vec_shift;
  logic       xf_gate;

  assign xf_rst_n = bench.dut.u_cs_xform.rst_n;
  assign xf_job_valid = bench.dut.u_cs_xform.job_valid;
  assign xf_job_ready = bench.dut.u_cs_xform.job_ready;
  assign xf_store_ready = bench.dut.u_cs_xform.store_ready;
  assign xf_row_valid = bench.dut.u_cs_xform.row_valid;
  assign xf_row_index = bench.dut.u_cs_xform.row_index;
  assign xf_vec_valid = bench.dut.u_cs_xform.vec_valid;
  assign xf_vec_first = bench.dut.u_cs_xform.vec_first;
  assign xf_vec_last = bench.dut.u_cs_xform.vec_last;
  assign xf_vec_symbol = bench.dut.u_cs_xform.vec_symbol;
  assign xf_vec_shift = bench.dut.u_cs_xform.vec_shift;
  assign xf_gate = bench.dut.u_cs_xform.u_unit_gate.u_icg.ENA
                 | bench.dut.u_cs_xform.u_unit_gate.u_icg.SE;

  // back end slots
  logic be_rst_n;
  logic be_slot_free;
  logic cov_gate;
  logic mac_gate;
  logic white_gate;
  logic glrt_gate;

  assign be_rst_n = bench.dut.u_cov_acc.rst_n;
  assign be_slot_free = bench.dut.u_cov_acc.slot_free;
  assign cov_gate = bench.dut.u_cov_acc.u_unit_gate.u_icg.ENA | bench.dut.u_cov_acc.u_unit_gate.u_icg.SE;
  assign mac_gate = bench.dut.u_mac_array.u_unit_gate.u_icg.ENA | bench.dut.u_mac_array.u_unit_gate.u_icg.SE;
  assign white_gate = bench.dut.u_whiten.u_unit_gate.u_icg.ENA | bench.dut.u_whiten.u_unit_gate.u_icg.SE;
  assign glrt_gate = bench.dut.u_glrt.u_unit_gate.u_icg.ENA | bench.dut.u_glrt.u_unit_gate.u_icg.SE;

  // covariance terms
  logic       product_task;
  logic       product_cov;
  logic [2:0] product_cycle;
  logic [TERMS-1:0] term_gate;

  assign product_task = bench.dut.u_cov_acc.product_task;
  assign product_cov = bench.dut.u_cov_acc.product_cov;
  assign product_cycle = bench.dut.u_cov_acc.product_cycle;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    assign term_gate[term] = bench.dut.u_cov_acc.g_term[term].u_term_gate.u_icg.ENA
                           | bench.dut.u_cov_acc.g_term[term].u_term_gate.u_icg.SE;
  end

  // factorization
  logic chol_rst_n;
  logic chol_in_valid;
  logic chol_in_ready;
  logic chol_out_valid;
  logic chol_out_ready;
  logic chol_gate;

  assign chol_rst_n = bench.dut.u_chol.rst_n;
  assign chol_in_valid = bench.dut.u_chol.in_valid;
  assign chol_in_ready = bench.dut.u_chol.in_ready;
  assign chol_out_valid = bench.dut.u_chol.out_valid;
  assign chol_out_ready = bench.dut.u_chol.out_ready;
  assign chol_gate = bench.dut.u_chol.u_unit_gate.u_icg.ENA | bench.dut.u_chol.u_unit_gate.u_icg.SE;

  // Compare a gate with what the specification asks of it at the next edge.
  function automatic void check_gate(input string name, input logic open, input logic due,
                                     input string busy_reason, input bit must_close = 1'b1);
    checks++;
    if (open === 1'b1 && !due && must_close) begin
      fail($sformatf("%s open with nothing in flight", name));
    end else if (open !== 1'b1 && due) begin
      fail($sformatf("%s closed while %s", name, busy_reason));
    end
  endfunction

  // phase of the run
  bit   started = 1'b0;
  bit   window_done = 1'b0;
  longint window_cycles = 0;

  // The bench drives its pins at the falling edge, so they are read a
  // little later, well before the next rising edge.
  always @(negedge core_clk) begin
    #(0.1);
    if (!started && xf_rst_n === 1'b0) begin
      started = 1'b1;
    end
    if (scan_pin !== 1'b0) begin
      fail("scan_en is not held low, the checks need it low");
    end

    // The idle window runs from the bench's release of both resets to the
    // first register access, beat or core reset.
    if (!window_done && bench_checking === 1'b1) begin
      if (config_request !== 1'b0 || sample_valid !== 1'b0 || core_pin_n !== 1'b1) begin
        window_done = 1'b1;
        idle_window = 1'b0;
        $display("[%0.1f ns] gating: idle window of %0d cycles ends", $realtime, window_cycles);
      end else begin
        if (!idle_window) begin
          $display("[%0.1f ns] gating: idle window starts", $realtime);
        end
        idle_window = 1'b1;
        window_cycles++;
      end
    end
  end

  // transform unit gate: open the edge after an offer with store_ready, while
  // any job, row or vector is in flight, and through reset
  int   xf_jobs = 0;
  logic xf_due;
  bit   xf_known = 1'b0;

  always @(negedge core_clk) begin
    if (started) begin
      if (xf_known) begin
        check_gate("cs_xform unit gate", xf_gate, xf_due, "a job is in flight or offered");
      end
      xf_due = !xf_rst_n || (xf_job_valid && xf_store_ready) || xf_jobs > 0;
      xf_known = 1'b1;
      if (!xf_rst_n) begin
        xf_jobs = 0;
      end else begin
        xf_jobs += int'(xf_job_valid && xf_job_ready) - int'(xf_vec_valid && xf_vec_last);
      end
    end
  end

  // Shift 0 of a symbol leaves at edge 5 and shift 11 at edge 16 counted
  // from the edge that captures the symbol's last row.
  longint xf_cycle = 0;
  longint xf_shift_0_due [$];
  bit     xf_shift_0_symbol [$];
  longint xf_shift_11_due [$];
  int     xf_latency_checks = 0;

  always @(negedge core_clk) begin
    xf_cycle++;
    if (started) begin
      if (!xf_rst_n) begin
        xf_shift_0_due.delete();
        xf_shift_0_symbol.delete();
        xf_shift_11_due.delete();
      end else begin
        if (xf_vec_valid && !(xf_vec_first && xf_vec_last)) begin
          if (xf_vec_shift == 4'd0) begin
            xf_latency_checks++;
            checks++;
            if (xf_shift_0_due.size() == 0) begin
              fail($sformatf("cs_xform: vector of symbol %0d shift 0 with no last row before it", xf_vec_symbol));
            end else begin
              if (xf_shift_0_due[0] != xf_cycle || xf_shift_0_symbol[0] != xf_vec_symbol) begin
                fail($sformatf("cs_xform: symbol %0d shift 0 left %0d edges after its last row, expected %0d",
                               xf_vec_symbol, SHIFT_0_EDGE + xf_cycle - xf_shift_0_due[0], SHIFT_0_EDGE));
              end
              void'(xf_shift_0_due.pop_front());
              void'(xf_shift_0_symbol.pop_front());
            end
          end
          if (xf_vec_shift == 4'd11) begin
            checks++;
            if (xf_shift_11_due.size() == 0) begin
              fail("cs_xform: vector of shift 11 with no last row before it");
            end else begin
              if (xf_shift_11_due[0] != xf_cycle) begin
                fail($sformatf("cs_xform: symbol %0d shift 11 left %0d edges after its last row, expected %0d",
                               xf_vec_symbol, SHIFT_11_EDGE + xf_cycle - xf_shift_11_due[0], SHIFT_11_EDGE));
              end
              void'(xf_shift_11_due.pop_front());
            end
          end
        end

        // The row seen here is captured at the next edge, and its vector
        // is sampled one falling edge after the edge that sends it.
        if (xf_row_valid && (xf_row_index == 5'd11 || xf_row_index == 5'd23)) begin
          xf_shift_0_due.push_back(xf_cycle + 1 + SHIFT_0_EDGE);
          xf_shift_0_symbol.push_back(xf_row_index == 5'd23);
          xf_shift_11_due.push_back(xf_cycle + 1 + SHIFT_11_EDGE);
        end
      end
    end
  end

  // Back-end unit gates: open the edge after a cycle in which a slot is
  // claimed or reserved for the next cycle. A job holds its slot from its
  // handshake at the transform until glrt frees the slot. glrt may also stay
  // open for its own word pipeline, so only its opening is checked.
  int   be_slots = 0;
  logic be_due;
  bit   be_known = 1'b0;

  always @(negedge core_clk) begin
    if (started) begin
      if (be_known) begin
        check_gate("cov_acc unit gate", cov_gate, be_due, "a slot is held");
        check_gate("mac_array unit gate", mac_gate, be_due, "a slot is held");
        check_gate("whiten unit gate", white_gate, be_due, "a slot is held");
        check_gate("glrt unit gate", glrt_gate, be_due, "a slot is held", 1'b0);
      end
      if (!be_rst_n) begin
        be_slots = 0;
        be_due = 1'b1;
      end else begin
        be_slots += int'(xf_job_valid && xf_job_ready) - int'(be_slot_free);
        be_due = be_slots > 0;
      end
      be_known = 1'b1;
      if (be_slots < 0 || be_slots > 4) begin
        fail($sformatf("back end holds %0d slots", be_slots));
      end
    end
  end

  // Covariance term m takes products 2m and 2m + 1 of a covariance task, and
  // its gate passes exactly the edges that load them.
  int term_loads [TERMS];

  always @(negedge core_clk) begin
    logic due;
    logic open;
    int   first_cycle;
    int   second_cycle;

    if (started && be_rst_n) begin
      for (int term = 0; term < TERMS; term++) begin
        first_cycle = (2 * term) / NUM_MULT;
        second_cycle = (2 * term + 1) / NUM_MULT;
        due = product_task && product_cov
            && (int'(product_cycle) == first_cycle || int'(product_cycle) == second_cycle);
        open = cov_gate && term_gate[term];
        checks++;
        if (due) begin
          term_loads[term]++;
        end
        if (open === 1'b1 && !due) begin
          fail($sformatf("cov_acc term %0d gate open with no covariance product for it", term));
        end else if (open !== 1'b1 && due) begin
          fail($sformatf("cov_acc term %0d gate closed with a covariance product for it", term));
        end
      end
    end
  end

  // factorization unit gate: open the edge after in_valid, and while a
  // context is in use from its transfer until its result is taken
  int   chol_contexts = 0;
  logic chol_due;
  bit   chol_known = 1'b0;

  always @(negedge core_clk) begin
    if (started) begin
      if (chol_known) begin
        check_gate("chol unit gate", chol_gate, chol_due, "in_valid is high or a context is in use");
      end
      chol_due = !chol_rst_n || chol_in_valid || chol_contexts > 0;
      chol_known = 1'b1;
      if (!chol_rst_n) begin
        chol_contexts = 0;
      end else begin
        chol_contexts += int'(chol_in_valid && chol_in_ready) - int'(chol_out_valid && chol_out_ready);
      end
      if (chol_contexts < 0 || chol_contexts > 2) begin
        fail($sformatf("chol holds %0d contexts", chol_contexts));
      end
    end
  end

  // The chol unit gate stays open in reset so that the control registers
  // see the synchronous reset. Two reset edges in a row must leave all of
  // them at 0, whatever the unit was doing.
  logic [1:0] chol_busy;
  logic [1:0] chol_run;
  logic [1:0] chol_live;
  logic [6:0] chol_count [2];
  logic [6:0] chol_ahead [2];
  logic       chol_arm;
  logic       chol_head;
  logic       chol_tail;
  bit   [1:0] chol_reset_edges = '0;
  int         chol_reset_checks = 0;

  assign chol_busy = bench.dut.u_chol.busy;
  assign chol_run = bench.dut.u_chol.run;
  assign chol_live = bench.dut.u_chol.live;
  assign chol_count[0] = bench.dut.u_chol.count[0];
  assign chol_count[1] = bench.dut.u_chol.count[1];
  assign chol_ahead[0] = bench.dut.u_chol.ahead[0];
  assign chol_ahead[1] = bench.dut.u_chol.ahead[1];
  assign chol_arm = bench.dut.u_chol.arm;
  assign chol_head = bench.dut.u_chol.head;
  assign chol_tail = bench.dut.u_chol.tail;

  function automatic void check_reset_value(input string name, input logic [6:0] value);
    checks++;
    if (value !== '0) begin
      fail($sformatf("chol control register %s is %0d after two reset edges, not 0", name, value));
    end
  endfunction

  always @(negedge core_clk) begin
    if (started) begin
      if (chol_reset_edges == 2'b11) begin
        chol_reset_checks++;
        check_reset_value("busy", 7'(chol_busy));
        check_reset_value("run", 7'(chol_run));
        check_reset_value("live", 7'(chol_live));
        check_reset_value("count[0]", chol_count[0]);
        check_reset_value("count[1]", chol_count[1]);
        check_reset_value("ahead[0]", chol_ahead[0]);
        check_reset_value("ahead[1]", chol_ahead[1]);
        check_reset_value("arm", 7'(chol_arm));
        check_reset_value("head", 7'(chol_head));
        check_reset_value("tail", 7'(chol_tail));
      end
      chol_reset_edges = {chol_reset_edges[0], !chol_rst_n};
    end
  end

  // Look up the edges of one SRAM clock pin. A pin without a monitor fails.
  function automatic longint sram_edge_count(input string pin);
    if (!sram_edges.exists(pin)) begin
      fail($sformatf("SRAM clock %s is not watched", pin));
      return -1;
    end
    return sram_edges[pin];
  endfunction

  // summary after the bench's last line
  final begin
    int    loaded_terms;
    string pin;
    string grid_line;
    string table_line;

    loaded_terms = 0;
    foreach (term_loads[term]) begin
      if (term_loads[term] > 0) begin
        loaded_terms++;
      end
    end
    $display("gating: %0d checks, %0d vector timings, %0d chol reset cycles, idle window %0d cycles with %0d gated edges, %0d of %0d terms loaded",
             checks, xf_latency_checks, chol_reset_checks, window_cycles, idle_pulses, loaded_terms, TERMS);

    // edges at the SRAM clock pins
    grid_line = "";
    for (int pair = 0; pair < 4; pair++) begin
      pin = $sformatf("u_grid_buf.g_pair[%0d].g_half[%0d].u_sram.u_macro/clk", pair, 0);
      grid_line = {grid_line, $sformatf(" %0d", sram_edge_count(pin))};
      pin = $sformatf("u_grid_buf.g_pair[%0d].g_half[%0d].u_sram.u_macro/clk", pair, 1);
      grid_line = {grid_line, $sformatf("/%0d", sram_edge_count(pin))};
    end
    table_line = "";
    for (int half = 0; half < 2; half++) begin
      pin = $sformatf("u_alloc_tab.g_table[%0d].u_sram.u_macro/", half);
      table_line = {table_line, $sformatf(", table %0d wclk %0d rclk %0d", half,
                                          sram_edge_count({pin, "wclk"}), sram_edge_count({pin, "rclk"}))};
    end
    $display("gating: SRAM clock edges, grid pairs%s%s", grid_line, table_line);
    if (sram_edges.size() != SRAM_PINS) begin
      fail($sformatf("%0d SRAM clock pins watched, expected %0d", sram_edges.size(), SRAM_PINS));
    end

    if (!started) begin
      fail("the core reset was never seen");
    end
    if (bench.test_name == "grp_idle" && window_cycles == 0) begin
      fail("the idle run has no idle window");
    end
    if (failures == 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL: %0d failures", failures);
    end
  end

endmodule
