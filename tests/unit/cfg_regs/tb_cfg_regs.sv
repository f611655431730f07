// Register port unit bench

`timescale 1ps / 1ps

module tb_cfg_regs;
  import pucch_pkg::*;

  localparam int CORE_RESET_MIN = 23;
  localparam int WAIT_LIMIT = 400;

  // clocks, 889 ps and 5 ns, unrelated phases
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #444 core_clk = 1'b1;
    #445 core_clk = 1'b0;
  end

  initial begin
    #1237;
    forever begin
      #2500 cfg_clk = ~cfg_clk;
    end
  end

  // pins
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  rst_sync u_core_rst (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .rst_n       (core_rst_sync_n),
    .rst_next_n  ()
  );

  rst_sync u_cfg_rst (
    .clk         (cfg_clk),
    .rst_in_n    (cfg_rst_n),
    .rst_n       (cfg_rst_sync_n),
    .rst_next_n  ()
  );

  // arm handshake crossings
  logic [1:0]        arm_req;
  logic [1:0]        arm_req_core;
  logic [1:0]        own;
  logic [1:0]        own_cfg;
  arm_fields_t [1:0] arm_fields;
  logic              core_in_reset_cfg;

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

  // error events, plus a direct cfg_clk input for exact timing
  logic [NUM_EV-1:0] ev_core = '0;
  logic [NUM_EV-1:0] ev_cfg;
  logic [NUM_EV-1:0] ev_direct = '0;
  logic [NUM_EV-1:0] events;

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

  assign events = ev_cfg | ev_direct;

  // counters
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

  // unit under test
  logic        tw_en;
  logic        tw_half;
  logic [6:0]  tw_addr;
  logic        tw_word;
  logic [31:0] tw_data;

  cfg_regs u_dut (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_sync_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .arm_req        (arm_req),
    .arm_fields     (arm_fields),
    .own            (own_cfg),
    .core_in_reset  (core_in_reset_cfg),
    .events         (events),
    .drop_gray      (drop_gray_cfg),
    .slot_gray      (slot_gray_cfg),
    .tw_en          (tw_en),
    .tw_half        (tw_half),
    .tw_addr        (tw_addr),
    .tw_word        (tw_word),
    .tw_data        (tw_data)
  );

  // tables, read from the core side
  logic        tr_en = 1'b0;
  logic        tr_half = 1'b0;
  logic [6:0]  tr_addr = '0;
  logic [63:0] tr_data;

  alloc_tab u_tab (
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

  // stand-in core
  logic [1:0]        take_hold = '0;
  logic [1:0]        finish = '0;
  logic              drop_step = 1'b0;
  logic              slot_step = 1'b0;
  arm_fields_t [1:0] taken_fields;
  logic [1:0]        took;

  core_stub u_core (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .arm_req       (arm_req_core),
    .arm_fields    (arm_fields),
    .own           (own),
    .taken_fields  (taken_fields),
    .took          (took),
    .take_hold     (take_hold),
    .finish        (finish),
    .drop_step     (drop_step),
    .slot_step     (slot_step),
    .drop_gray     (drop_gray),
    .slot_gray     (slot_gray)
  );

  // results
  int    checks = 0;
  int    failures = 0;
  int    sections_passed = 0;
  int    sections_failed = 0;
  int    section_start = 0;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 50) begin
        $display("    FAIL at %0t ps: %s", $time, what);
      end
    end
  endfunction

  task automatic begin_section(input string name);
    section_start = failures;
    $display("[%0t ps] %s", $time, name);
  endtask

  task automatic end_section();
    if (failures == section_start) begin
      sections_passed++;
      $display("    pass");
    end else begin
      sections_failed++;
      $display("    FAILED with %0d failures", failures - section_start);
    end
  endtask

  // reference model of the port timing, taken from the reset pin
  logic [1:0] model_sync = '0;
  int         model_settle = 0;
  int         model_edges = 0;
  bit         expect_ack = 1'b0;
  bit         expect_write = 1'b0;
  bit [1:0]   arm_accepted = '0;
  bit [1:0]   arm_req_before = '0;
  int         ack_count = 0;
  time        last_access_time = 0;
  time        access_spacing = 0;

  always @(posedge cfg_clk) begin
    bit model_rst_n;
    bit accept;

    model_rst_n = model_sync[1];

    // The flops are unknown until the first reset edge has passed the synchronizer.
    if (model_edges >= 3) begin
      check(cfg_ack === expect_ack, $sformatf("cfg_ack is %b, expected %b", cfg_ack, expect_ack));
    end
    model_edges++;
    if (expect_ack && expect_write) begin
      check(cfg_rdata === '0, "read data not 0 in a write acknowledge");
    end
    if (cfg_ack) begin
      ack_count++;
    end

    // an arm request rises only after an accepted arm write
    for (int h = 0; h < 2; h++) begin
      if (arm_req[h] && !arm_req_before[h]) begin
        check(arm_accepted[h], $sformatf("arm request %0d rose without an arm write", h));
      end
    end
    arm_req_before = arm_req;

    accept = model_rst_n && model_settle == 3 && cfg_req && !cfg_ack;
    expect_ack = accept;
    expect_write = accept && cfg_we;
    arm_accepted = (accept && cfg_we && cfg_addr == REG_ARM) ? cfg_wdata[1:0] : 2'b00;

    if (!model_rst_n) begin
      model_settle = 0;
    end else if (model_settle < 3) begin
      model_settle++;
    end
    model_sync = {model_sync[0], cfg_rst_n};
  end

  // ownership safety on the register side
  arm_fields_t [1:0] fields_before;
  logic [1:0]        arm_req_prev = '0;
  logic [1:0]        own_prev = '0;
  logic              fields_rst_prev = 1'b0;

  always @(posedge cfg_clk) begin
    if (tw_en) begin
      check(!own[tw_half], $sformatf("table %0d written while the core owns it", tw_half));
    end
    for (int h = 0; h < 2; h++) begin
      if (arm_fields[h] !== fields_before[h]) begin
        check(!arm_req_prev[h], $sformatf("half %0d fields changed while its request was high", h));
        if (fields_rst_prev) begin
          check(!own_prev[h], $sformatf("half %0d fields written while the core owns it", h));
        end
      end
    end
    fields_before = arm_fields;
    arm_req_prev = arm_req;
    own_prev = own;
    fields_rst_prev = u_dut.fields_rst_n;
  end

  // every take follows a request and captures the armed values
  arm_fields_t [1:0] expect_fields;
  logic [3:0][1:0]   arm_history = '0;
  int                takes [2] = '{0, 0};

  always @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (took[h]) begin
        takes[h]++;
        check(arm_history[0][h] || arm_history[1][h] || arm_history[2][h] || arm_history[3][h],
              $sformatf("half %0d taken without an arm request", h));
        check(taken_fields[h] == expect_fields[h],
              $sformatf("half %0d took fields %h, armed %h", h, taken_fields[h], expect_fields[h]));
      end
    end
    arm_history = {arm_history[2:0], arm_req};
  end

  // record the handshake phase of half 0 when a reset takes effect
  int phase_hits [2][6];
  int last_phase = -1;
  string phase_names [6] = '{"requested", "taken", "held", "released", "mirror low", "free"};

  function automatic int half0_phase();
    if (arm_req[0] && !own[0]) begin
      return 0;
    end
    if (arm_req[0] && own[0]) begin
      return 1;
    end
    if (own[0]) begin
      return 2;
    end
    if (own_cfg[0]) begin
      return 3;
    end
    if (u_dut.owned[0]) begin
      return 4;
    end
    return 5;
  endfunction

  always @(negedge core_rst_sync_n) begin
    last_phase = half0_phase();
    phase_hits[0][last_phase]++;
  end

  always @(negedge cfg_rst_sync_n) begin
    last_phase = half0_phase();
    phase_hits[1][last_phase]++;
  end

  // register access, called and returning at a cfg_clk falling edge
  task automatic access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input bit keep = 1'b0);
    int waited;
    cfg_req <= 1'b1;
    cfg_we <= we;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < WAIT_LIMIT);
    check(cfg_ack === 1'b1, $sformatf("no acknowledge for address %h", addr));
    rdata = cfg_rdata;
    access_spacing = $time - last_access_time;
    last_access_time = $time;
    if (!keep) begin
      cfg_req <= 1'b0;
    end
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read_reg(input logic [9:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, data);
  endtask

  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    check(data === value, $sformatf("%s: address %h read %h, expected %h", what, addr, data, value));
  endtask

  function automatic logic [9:0] half_addr(input int h, input int field);
    return REG_HALF_BASE + REG_HALF_STRIDE * 10'(h) + 10'(field);
  endfunction

  function automatic logic [9:0] table_addr(input int h, input int entry, input int word);
    return 10'h200 + 10'(h * 256 + entry * 2 + word);
  endfunction

  function automatic logic [31:0] field_value(input arm_fields_t fields, input int field);
    case (field)
      HALF_BEAMS: return {16'd0, fields.beams};
      HALF_NOISE: return {16'd0, fields.noise};
      HALF_COUNT: return {24'd0, fields.count};
      default: return {30'd0, fields.slot};
    endcase
  endfunction

  task automatic write_fields(input int h, input arm_fields_t fields);
    write_reg(half_addr(h, HALF_BEAMS), {16'hdead, fields.beams});
    write_reg(half_addr(h, HALF_NOISE), {16'hbeef, fields.noise});
    write_reg(half_addr(h, HALF_COUNT), {24'd0, fields.count});
    write_reg(half_addr(h, HALF_SLOT), {30'h2aaa_aaaa, fields.slot});
  endtask

  task automatic expect_fields_read(input int h, input arm_fields_t fields, input string what);
    for (int field = 0; field < 4; field++) begin
      expect_reg(half_addr(h, field), field_value(fields, field), what);
    end
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) begin
      @(negedge cfg_clk);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  // core-side stimulus, at core_clk falling edges
  task automatic pulse_finish(input int h);
    @(negedge core_clk);
    finish[h] <= 1'b1;
    @(negedge core_clk);
    finish[h] <= 1'b0;
  endtask

  task automatic fire_event(input int e);
    @(negedge core_clk);
    ev_core[e] <= 1'b1;
    @(negedge core_clk);
    ev_core[e] <= 1'b0;
  endtask

  task automatic step_counters(input int drops, input int slots);
    int total;
    total = (drops > slots) ? drops : slots;
    for (int i = 0; i < total; i++) begin
      @(negedge core_clk);
      drop_step <= i < drops;
      slot_step <= i < slots;
      @(negedge core_clk);
      drop_step <= 1'b0;
      slot_step <= 1'b0;
      core_cycles(6);
    end
  endtask

  task automatic core_reset_pulse(input int length);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    core_cycles(length);
    core_rst_n <= 1'b1;
  endtask

  // read entries back through the core side, one per cycle
  task automatic table_read_burst(input bit halves [], input int entries [], input logic [63:0] expected []);
    int count;
    count = entries.size();
    for (int i = 0; i < count + 2; i++) begin
      @(negedge core_clk);
      if (i >= 2) begin
        check(tr_data === expected[i - 2],
              $sformatf("table %0d entry %0d read %h, expected %h", halves[i - 2], entries[i - 2], tr_data,
                        expected[i - 2]));
      end
      if (i < count) begin
        tr_en <= 1'b1;
        tr_half <= halves[i];
        tr_addr <= 7'(entries[i]);
      end else begin
        tr_en <= 1'b0;
      end
    end
  endtask

  // wait until the register side and the core show half h free
  task automatic wait_free(input int h, output bit free);
    logic [31:0] status;
    int rounds;
    free = 1'b0;
    rounds = 0;
    while (!free && rounds < 40) begin
      if (own[h] && !u_core.done[h]) begin
        pulse_finish(h);
      end
      cfg_cycles(8);
      read_reg(REG_STATUS, status);
      free = status[h] == 1'b0 && status[2 + h] == 1'b0 && !own[h] && !arm_req[h];
      rounds++;
    end
  endtask

  task automatic wait_taken(input int h, output bit taken);
    int waited;
    waited = 0;
    while (!(own[h] && !arm_req[h]) && waited < WAIT_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    taken = own[h] && !arm_req[h];
    @(negedge cfg_clk);
  endtask

  // arm a half and run it to its release
  task automatic arm_and_release(input int h, input arm_fields_t fields, input string what);
    bit ok;
    int takes_before;
    write_fields(h, fields);
    expect_fields[h] = fields;
    takes_before = takes[h];
    write_reg(REG_ARM, 32'(1 << h));
    wait_taken(h, ok);
    check(ok, $sformatf("%s: half %0d not taken", what, h));
    check(takes[h] == takes_before + 1, $sformatf("%s: half %0d taken %0d times", what, h, takes[h] - takes_before));
    wait_free(h, ok);
    check(ok, $sformatf("%s: half %0d not released", what, h));
  endtask

  function automatic arm_fields_t random_fields();
    arm_fields_t fields;
    fields.beams = 16'($urandom);
    fields.noise = 16'($urandom);
    fields.count = 8'($urandom_range(0, 128));
    fields.slot = 2'($urandom);
    return fields;
  endfunction

  function automatic arm_fields_t default_fields();
    arm_fields_t fields;
    fields.beams = 16'h3210;
    fields.noise = 16'd1;
    fields.count = 8'd0;
    fields.slot = 2'd0;
    return fields;
  endfunction

  // reset sweep trial
  typedef enum int {
    SIDE_CORE,
    SIDE_CFG
  } side_t;

  int    trial_count = 0;
  string side_names [2] = '{"core", "register"};

  task automatic reset_trial(input side_t side, input bit at_release, input int hold, input int offset);
    arm_fields_t fields;
    logic [31:0] errors;
    bit ok;
    bit owned_before;
    int length;
    int reset_delay;
    int finish_delay;

    trial_count++;
    fields.beams = 16'(trial_count);
    fields.noise = 16'(~trial_count);
    fields.count = 8'(trial_count % 129);
    fields.slot = 2'(trial_count);
    write_fields(0, fields);
    expect_fields[0] = fields;
    write_reg(REG_ERROR, '1);

    // arm, holding the core back for a while if asked
    take_hold[0] <= hold > 0;
    write_reg(REG_ARM, 32'd1);
    if (hold > 0) begin
      fork
        begin
          core_cycles(hold);
          take_hold[0] <= 1'b0;
        end
      join_none
    end

    // Near the release the reset starts up to 16 core cycles before the
    // finish, because the register side sees the release late.
    if (at_release) begin
      wait_taken(0, ok);
      check(ok, "sweep: half not taken before release");
    end
    reset_delay = (at_release && offset < 16) ? 0 : offset - (at_release ? 16 : 0);
    finish_delay = (offset < 16) ? 16 - offset : 0;
    fork
      begin
        core_cycles(reset_delay);
        if (side == SIDE_CORE) begin
          length = $urandom_range(CORE_RESET_MIN, 50);
          core_reset_pulse(length);
          @(negedge cfg_clk);
        end else begin
          length = $urandom_range(1, 4);
          @(negedge cfg_clk);
          cfg_rst_n <= 1'b0;
          cfg_cycles(length);
          cfg_rst_n <= 1'b1;
          cfg_cycles(2);
        end
      end
      begin
        if (at_release) begin
          core_cycles(finish_delay);
          pulse_finish(0);
        end
      end
    join

    // access in the first cycle after the reset ends
    owned_before = own[0];
    write_reg(table_addr(0, trial_count % 128, 0), 32'(trial_count));
    read_reg(REG_ERROR, errors);
    if (owned_before && own[0]) begin
      check(errors[ERR_TABLE_OWNED], "sweep: table write to a half the core owns was not refused");
    end

    // let the core finish, then arm once more
    take_hold[0] <= 1'b0;
    wait_free(0, ok);
    check(ok, $sformatf("sweep: half 0 not released (%s reset in phase %s)",
                        side_names[side], phase_names[last_phase]));
    arm_and_release(0, random_fields(), "sweep re-arm");
    write_reg(REG_ERROR, '1);
  endtask

  // safety net
  initial begin
    #20ms;
    $display("bench timed out");
    $display("%0d passed, %0d failed", sections_passed, sections_failed + 1);
    $finish;
  end

  initial begin
    logic [31:0] data;
    logic [31:0] earlier [];
    logic [9:0]  probe [];
    arm_fields_t fields [2];
    bit ok;
    int seed;
    time released;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("register port bench, seed %0d", seed);
    expect_fields[0] = default_fields();
    expect_fields[1] = default_fields();

    begin_section("reset and first access");
    core_cycles(20);
    core_rst_n <= 1'b1;
    cfg_cycles(4);
    cfg_rst_n <= 1'b1;
    released = $time;
    read_reg(REG_ID, data);
    check(data === ID_VALUE, $sformatf("ID read %h", data));
    check($time - released == 30000, $sformatf("first acknowledge %0d ps after the reset pin rose", $time - released));
    end_section();

    begin_section("reset values");
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_STATUS, 32'd0, "STATUS");
    expect_reg(REG_ERROR, 32'd0, "ERROR");
    expect_reg(REG_ARM, 32'd0, "ARM");
    expect_reg(REG_DROP_COUNT, 32'd0, "DROP_COUNT");
    expect_reg(REG_SLOT_COUNT, 32'd0, "SLOT_COUNT");
    for (int h = 0; h < 2; h++) begin
      expect_fields_read(h, default_fields(), "half reset value");
    end
    probe = '{10'h006, 10'h00f, 10'h014, 10'h017, 10'h01c, 10'h01f, 10'h020, 10'h0ff, 10'h100, 10'h1ff,
              10'h200, 10'h2ff, 10'h300, 10'h3ff};
    foreach (probe[i]) begin
      expect_reg(probe[i], 32'd0, "unused or write-only");
    end
    end_section();

    begin_section("half registers and ignored writes");
    for (int h = 0; h < 2; h++) begin
      fields[h] = random_fields();
      write_fields(h, fields[h]);
    end
    for (int h = 0; h < 2; h++) begin
      expect_fields_read(h, fields[h], "half register");
    end
    begin
      logic [31:0] count_in [];
      logic [31:0] count_out [];
      count_in = '{0, 1, 127, 128, 129, 200, 255, 32'h100, 32'h8000_0005, '1};
      count_out = '{0, 1, 127, 128, 128, 128, 128, 128, 128, 128};
      foreach (count_in[i]) begin
        write_reg(half_addr(1, HALF_COUNT), count_in[i]);
        expect_reg(half_addr(1, HALF_COUNT), count_out[i], $sformatf("COUNT after writing %h", count_in[i]));
      end
      fields[1].count = 8'd128;
    end
    probe = '{REG_ID, REG_STATUS, REG_ARM, REG_DROP_COUNT, REG_SLOT_COUNT, 10'h006, 10'h00f, 10'h014, 10'h017,
              10'h01c, 10'h020, 10'h1ff};
    earlier = new[probe.size()];
    foreach (probe[i]) begin
      read_reg(probe[i], earlier[i]);
    end
    foreach (probe[i]) begin
      write_reg(probe[i], (probe[i] == REG_ARM) ? 32'hffff_fffc : $urandom);
    end
    foreach (probe[i]) begin
      expect_reg(probe[i], earlier[i], "after an ignored write");
    end
    for (int h = 0; h < 2; h++) begin
      expect_fields_read(h, fields[h], "half register after ignored writes");
    end
    check(takes[0] == 0 && takes[1] == 0, "a half was taken without an arm");
    expect_reg(REG_ERROR, 32'd0, "ERROR after ignored writes");
    end_section();

    begin_section("back-to-back accesses");
    begin
      logic [31:0] value;
      int acks;
      value = $urandom;
      cfg_cycles(1);
      acks = ack_count;
      access(1'b1, half_addr(0, HALF_NOISE), value, data, 1'b1);
      access(1'b0, half_addr(0, HALF_NOISE), '0, data, 1'b1);
      check(access_spacing == 10000, "second access not two cycles after the first");
      check(data === {16'd0, value[15:0]}, "write then read back-to-back");
      access(1'b0, REG_ID, '0, data, 1'b1);
      check(access_spacing == 10000, "third access not two cycles after the second");
      check(data === ID_VALUE, "ID in a burst");
      access(1'b1, half_addr(1, HALF_SLOT), 32'd3, data, 1'b1);
      access(1'b0, half_addr(1, HALF_SLOT), '0, data, 1'b1);
      check(data === 32'd3, "SLOT in a burst");
      access(1'b0, REG_STATUS, '0, data, 1'b0);
      check(access_spacing == 10000, "last access not two cycles after the one before");
      cfg_cycles(4);
      check(ack_count - acks == 6, $sformatf("burst gave %0d acknowledges", ack_count - acks));
      fields[0].noise = value[15:0];
      fields[1].slot = 2'd3;
    end
    end_section();

    begin_section("table writes and reads from the core side");
    begin
      bit          halves [];
      int          entries [];
      logic [63:0] expected [];
      logic [63:0] image [2][128];
      int          count;
      logic        group_seen;
      count = 48;
      group_seen = 1'b0;
      halves = new[count];
      entries = new[count];
      expected = new[count];
      for (int i = 0; i < count; i++) begin
        halves[i] = 1'($urandom);
        entries[i] = (i < 4) ? ((i % 2 == 0) ? 0 : 127) : $urandom_range(0, 127);
        if (i < 4) begin
          halves[i] = 1'(i / 2);
        end
        expected[i] = {32'($urandom), 32'($urandom)};
        write_reg(table_addr(int'(halves[i]), entries[i], 0), expected[i][31:0]);
        write_reg(table_addr(int'(halves[i]), entries[i], 1), expected[i][63:32]);
        image[halves[i]][entries[i]] = expected[i];
        // a random group field of 30 or 31 in word 0 sets GROUP (release 2.1)
        if (expected[i][18:14] >= 5'(NUM_GROUPS)) begin
          group_seen = 1'b1;
        end
      end
      for (int i = 0; i < count; i++) begin
        expected[i] = image[halves[i]][entries[i]];
      end
      cfg_cycles(2);
      table_read_burst(halves, entries, expected);

      // each word is written on its own
      write_reg(table_addr(1, 5, 0), 32'h1111_2222);
      write_reg(table_addr(1, 5, 1), 32'h3333_4444);
      write_reg(table_addr(1, 5, 0), 32'h5555_6666);
      cfg_cycles(2);
      table_read_burst('{1'b1}, '{5}, '{64'h3333_4444_5555_6666});
      write_reg(table_addr(1, 5, 1), 32'h7777_8888);
      cfg_cycles(2);
      table_read_burst('{1'b1}, '{5}, '{64'h7777_8888_5555_6666});
      expect_reg(REG_ERROR, group_seen ? 32'(1 << ERR_GROUP) : 32'd0, "ERROR after table writes");
      write_reg(REG_ERROR, 32'(1 << ERR_GROUP));
    end
    expect_reg(REG_ERROR, 32'd0, "ERROR after table writes and a clear of GROUP");
    end_section();

    begin_section("sequence group check");
    for (int h = 0; h < 2; h++) begin
      for (int g = 28; g < 32; g++) begin
        write_reg(table_addr(h, 9, 0), 32'hFFF8_3FFF | (32'(g) << 14));
        expect_reg(REG_ERROR, (g >= NUM_GROUPS) ? 32'(1 << ERR_GROUP) : 32'd0,
                   $sformatf("ERROR after group %0d in word 0 of half %0d", g, h));
        write_reg(REG_ERROR, ~32'(1 << ERR_GROUP));
        expect_reg(REG_ERROR, (g >= NUM_GROUPS) ? 32'(1 << ERR_GROUP) : 32'd0,
                   "ERROR after clearing the other bits");
        write_reg(REG_ERROR, 32'(1 << ERR_GROUP));
        expect_reg(REG_ERROR, 32'd0, "ERROR after clearing GROUP");
      end
      write_reg(table_addr(h, 9, 1), 32'h0007_C000);
      write_reg(table_addr(h, 10, 1), 32'h7FFF_FFFF);
      expect_reg(REG_ERROR, 32'd0, "ERROR after all ones in bits [18:14] of word 1");
    end
    end_section();

    begin_section("error events and write-1-to-clear");
    begin
      int bit_of_event [NUM_EV];
      logic [31:0] seen;
      int waited;
      bit_of_event[EV_DROP] = ERR_DROP;
      bit_of_event[EV_PARTIAL] = ERR_PARTIAL;
      bit_of_event[EV_REPEAT] = ERR_REPEAT;
      bit_of_event[EV_OVERFLOW] = ERR_OVERFLOW;
      bit_of_event[EV_NO_LAST] = ERR_NO_LAST;
      bit_of_event[EV_MISSED] = ERR_MISSED;
      bit_of_event[EV_MISSING] = ERR_MISSING;
      for (int e = 0; e < NUM_EV; e++) begin
        fire_event(e);
        waited = 0;
        seen = '0;
        while (seen == 0 && waited < 20) begin
          @(negedge cfg_clk);
          read_reg(REG_ERROR, seen);
          waited++;
        end
        check(seen === 32'(1 << bit_of_event[e]), $sformatf("event %0d set ERROR %h", e, seen));
        write_reg(REG_ERROR, ~seen);
        expect_reg(REG_ERROR, seen, "ERROR after clearing other bits");
        write_reg(REG_ERROR, seen);
        expect_reg(REG_ERROR, 32'd0, "ERROR after clearing the bit");
      end

      // burst of events reports at least once
      for (int i = 0; i < 5; i++) begin
        fire_event(EV_DROP);
      end
      cfg_cycles(8);
      expect_reg(REG_ERROR, 32'(1 << ERR_DROP), "ERROR after a burst");
      write_reg(REG_ERROR, '1);

      // read in the cycle an event arrives returns the old value
      @(negedge cfg_clk);
      ev_direct[EV_MISSING] <= 1'b1;
      cfg_req <= 1'b1;
      cfg_we <= 1'b0;
      cfg_addr <= REG_ERROR;
      @(negedge cfg_clk);
      ev_direct <= '0;
      cfg_req <= 1'b0;
      check(cfg_ack && cfg_rdata === 32'd0, "read in the event cycle did not return the old value");
      expect_reg(REG_ERROR, 32'(1 << ERR_MISSING), "ERROR after the event");

      // clear and event in the same cycle, the event wins
      @(negedge cfg_clk);
      ev_direct[EV_MISSING] <= 1'b1;
      ev_direct[EV_REPEAT] <= 1'b1;
      cfg_req <= 1'b1;
      cfg_we <= 1'b1;
      cfg_addr <= REG_ERROR;
      cfg_wdata <= '1;
      @(negedge cfg_clk);
      ev_direct <= '0;
      cfg_req <= 1'b0;
      check(cfg_ack === 1'b1, "clear not acknowledged");
      expect_reg(REG_ERROR, 32'((1 << ERR_MISSING) | (1 << ERR_REPEAT)), "ERROR after a clear in the event cycle");
      write_reg(REG_ERROR, '1);
      expect_reg(REG_ERROR, 32'd0, "ERROR after the last clear");
    end
    end_section();

    begin_section("arming, ownership refusals and release");
    begin
      arm_fields_t armed;
      armed = random_fields();
      write_fields(0, armed);
      write_reg(table_addr(0, 9, 0), 32'hcafe_0001);
      write_reg(table_addr(0, 9, 1), 32'hcafe_0002);
      expect_fields[0] = armed;
      write_reg(REG_ARM, 32'd1);
      wait_taken(0, ok);
      check(ok, "half 0 not taken");
      check(takes[0] == 1, "half 0 taken more than once");
      expect_reg(REG_STATUS, 32'b00101, "STATUS while half 0 is owned");

      // writes to the owned half are refused
      for (int field = 0; field < 4; field++) begin
        write_reg(half_addr(0, field), $urandom);
        expect_reg(REG_ERROR, 32'(1 << ERR_TABLE_OWNED), "refused half register write");
        write_reg(REG_ERROR, '1);
      end
      expect_fields_read(0, armed, "owned half registers");
      write_reg(table_addr(0, 9, 0), 32'hbad7_bad0);  // group 30: TABLE_OWNED alone
      write_reg(table_addr(0, 9, 1), 32'hbad1_bad1);
      expect_reg(REG_ERROR, 32'(1 << ERR_TABLE_OWNED), "refused table write");
      table_read_burst('{1'b0}, '{9}, '{64'hcafe_0002_cafe_0001});
      write_reg(REG_ARM, 32'd1);
      expect_reg(REG_ERROR, 32'((1 << ERR_TABLE_OWNED) | (1 << ERR_ARM_OWNED)), "second arm refused");
      write_reg(REG_ERROR, '1);
      check(takes[0] == 1, "second arm reached the core");

      // the other half is independent
      fields[1] = random_fields();
      write_fields(1, fields[1]);
      expect_fields_read(1, fields[1], "free half next to an owned one");
      expect_reg(REG_ERROR, 32'd0, "ERROR after writing the free half");

      // release: mirror falls first, the register side one cycle later
      pulse_finish(0);
      while (own_cfg[0]) begin
        @(negedge cfg_clk);
      end
      check(u_dut.owned[0] === 1'b1, "register side free in the same cycle as the mirror");
      @(negedge cfg_clk);
      check(u_dut.owned[0] === 1'b0, "register side not free one cycle after the mirror");
      expect_reg(REG_STATUS, 32'd0, "STATUS after release");
      write_reg(half_addr(0, HALF_BEAMS), 32'h0000_4567);
      expect_reg(half_addr(0, HALF_BEAMS), 32'h0000_4567, "write after release");
      expect_reg(REG_ERROR, 32'd0, "ERROR after release");
    end
    end_section();

    begin_section("back-to-back arms and requests that meet");
    begin
      int takes_before [2];
      takes_before = takes;
      fields[0] = random_fields();
      write_fields(0, fields[0]);
      expect_fields[0] = fields[0];
      access(1'b1, REG_ARM, 32'd1, data, 1'b1);
      access(1'b1, REG_ARM, 32'd1, data, 1'b0);
      expect_reg(REG_ERROR, 32'(1 << ERR_ARM_OWNED), "arm right after an arm");
      write_reg(REG_ERROR, '1);
      wait_taken(0, ok);
      check(ok && takes[0] == takes_before[0] + 1, "half 0 taken once after two arms");

      // arm both with half 0 owned: half 1 is armed, half 0 refused
      fields[1] = random_fields();
      write_fields(1, fields[1]);
      expect_fields[1] = fields[1];
      write_reg(REG_ARM, 32'd3);
      expect_reg(REG_ERROR, 32'(1 << ERR_ARM_OWNED), "arm of both with one owned");
      write_reg(REG_ERROR, '1);
      wait_taken(1, ok);
      check(ok && takes[1] == takes_before[1] + 1, "half 1 not taken");
      wait_free(0, ok);
      check(ok, "half 0 not released");
      wait_free(1, ok);
      check(ok, "half 1 not released");

      // arm both in one write
      takes_before = takes;
      for (int h = 0; h < 2; h++) begin
        fields[h] = random_fields();
        write_fields(h, fields[h]);
        expect_fields[h] = fields[h];
      end
      write_reg(REG_ARM, 32'd3);
      wait_taken(0, ok);
      check(ok, "half 0 not taken in a double arm");
      wait_taken(1, ok);
      check(ok, "half 1 not taken in a double arm");
      check(takes[0] == takes_before[0] + 1 && takes[1] == takes_before[1] + 1, "double arm take count");
      expect_reg(REG_ERROR, 32'd0, "ERROR after a double arm");
      wait_free(0, ok);
      wait_free(1, ok);

      // table write then arm: the write is used
      access(1'b1, table_addr(1, 77, 0), 32'h0123_4567, data, 1'b1);
      access(1'b1, table_addr(1, 77, 1), 32'h89ab_cdef, data, 1'b1);
      expect_fields[1] = fields[1];
      access(1'b1, REG_ARM, 32'd2, data, 1'b1);
      access(1'b1, table_addr(1, 77, 0), 32'hffff_ffff, data, 1'b0);
      expect_reg(REG_ERROR, 32'(1 << ERR_TABLE_OWNED), "table write right after an arm");
      write_reg(REG_ERROR, '1);
      wait_taken(1, ok);
      table_read_burst('{1'b1}, '{77}, '{64'h89ab_cdef_0123_4567});
      wait_free(1, ok);
      check(ok, "half 1 not released after the table case");
    end
    end_section();

    begin_section("counters and a core reset");
    begin
      int drops;
      int slots;
      drops = $urandom_range(1, 300);
      slots = $urandom_range(1, 300);
      step_counters(drops, slots);
      cfg_cycles(6);
      expect_reg(REG_DROP_COUNT, 32'(drops), "DROP_COUNT");
      expect_reg(REG_SLOT_COUNT, 32'(slots), "SLOT_COUNT");

      // hold through a core reset, restart from 0 after it
      @(negedge core_clk);
      core_rst_n <= 1'b0;
      core_cycles(30);
      cfg_cycles(1);
      expect_reg(REG_STATUS, 32'b10000, "STATUS in a core reset");
      expect_reg(REG_DROP_COUNT, 32'(drops), "DROP_COUNT held in a core reset");
      expect_reg(REG_SLOT_COUNT, 32'(slots), "SLOT_COUNT held in a core reset");
      core_cycles(40);
      core_rst_n <= 1'b1;
      @(negedge cfg_clk);
      expect_reg(REG_DROP_COUNT, 32'(drops), "DROP_COUNT in the first cycle after a core reset");
      cfg_cycles(6);
      expect_reg(REG_STATUS, 32'd0, "STATUS after a core reset");
      expect_reg(REG_DROP_COUNT, 32'd0, "DROP_COUNT after a core reset");
      step_counters(3, 5);
      cfg_cycles(6);
      expect_reg(REG_DROP_COUNT, 32'd3, "DROP_COUNT counting again");
      expect_reg(REG_SLOT_COUNT, 32'd5, "SLOT_COUNT counting again");

      // wrap at 16 bits
      $display("    stepping the slot counter past 65535");
      step_counters(0, 65536 - 5 + 2);
      cfg_cycles(6);
      expect_reg(REG_SLOT_COUNT, 32'd2, "SLOT_COUNT after wrapping");
    end
    end_section();

    begin_section("register reset with a half owned by the core");
    begin
      arm_fields_t armed;
      logic [31:0] status;
      armed = random_fields();
      write_fields(0, armed);
      expect_fields[0] = armed;
      write_reg(REG_ARM, 32'd1);
      wait_taken(0, ok);
      @(negedge cfg_clk);
      cfg_rst_n <= 1'b0;
      cfg_cycles(2);
      cfg_rst_n <= 1'b1;
      read_reg(REG_STATUS, status);
      check(status === 32'b00101, $sformatf("first STATUS after a register reset is %h", status));
      expect_fields_read(0, default_fields(), "half registers after a register reset");
      write_reg(table_addr(0, 3, 0), 32'h5a5a_5a5a);
      expect_reg(REG_ERROR, 32'(1 << ERR_TABLE_OWNED), "table write to the core's half after a register reset");
      wait_free(0, ok);
      check(ok, "core's half not released after a register reset");
      write_reg(REG_ERROR, '1);
      arm_and_release(0, random_fields(), "arm after a register reset");
    end
    end_section();

    begin_section("reset of either side at every phase of the handshake");
    begin
      int trials;
      for (int side = 0; side < 2; side++) begin
        trials = 0;
        for (int offset = 0; offset < 72; offset++) begin
          reset_trial(side_t'(side), 1'b0, 0, offset);
          reset_trial(side_t'(side), 1'b0, 30, offset / 2);
          reset_trial(side_t'(side), 1'b1, 0, offset);
          trials += 3;
        end
        $display("    %s reset: %0d trials", side_names[side], trials);
      end
      for (int side = 0; side < 2; side++) begin
        for (int phase = 0; phase < 6; phase++) begin
          $display("    %s reset in phase %s: %0d times", side_names[side], phase_names[phase],
                   phase_hits[side][phase]);
          check(phase_hits[side][phase] > 0, $sformatf("phase %s never hit", phase_names[phase]));
        end
      end
    end
    end_section();

    $display("%0d checks, %0d failures", checks, failures);
    $display("%0d passed, %0d failed", sections_passed, sections_failed);
    $finish;
  end

endmodule
