// Cyclic-shift transform

module cs_xform
  import pucch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // jobs from the RB sequencer
  input  logic         job_valid,
  output logic         job_ready,
  input  job_t         job,

  // grid rows
  input  logic         row_valid,
  input  logic [4:0]   row_index,
  input  logic [127:0] row_data,

  // vectors to the store
  input  logic         store_ready,
  output logic         vec_valid,
  output logic         vec_first,
  output logic         vec_last,
  output job_t         vec_job,
  output logic         vec_symbol,
  output logic [3:0]   vec_shift,
  output logic [95:0]  vec_data
);

  localparam int BEAMS = 4;
  localparam int SUM_W = 17;
  localparam int SPLIT_W = 14;
  localparam int SPLIT_DROP = 4;
  localparam int ACC_W = 16;
  localparam int SUM_TERM_W = 18;
  localparam int DIFF_TERM_W = 17;
  localparam int SCALED_W = 32;
  localparam int OUT_W = 12;

  // I + Q and I - Q lose 4 bits before the sums. The constants carry 15
  // fraction bits and the output is Y / 256, so the result is rounded at bit
  // 15 + 8 - 4. K_SUM is 1 / (2 sqrt 2) and K_DIFF is sqrt 3 / (2 sqrt 2).
  // K_DIFF (20066) is even, so its product is kept halved to avoid a
  // register bit that is always 0.
  localparam int ROUND_BIT = 19;
  localparam logic signed [SCALED_W-1:0] K_SUM = 32'sd11585;
  localparam logic signed [SCALED_W-1:0] K_DIFF_HALF = 32'sd10033;

  // base sequence phases in multiples of pi/4, 3GPP TS 38.211 (NR, Physical
  // channels and modulation), Section 5.2.2.2, sequence length 12
  localparam int BASE_PHASE [30][12] = '{
    '{-3,  1, -3, -3, -3,  3, -3, -1,  1,  1,  1, -3},
    '{-3,  3,  1, -3,  1,  3, -1, -1,  1,  3,  3,  3},
    '{-3,  3,  3,  1, -3,  3, -1,  1,  3, -3,  3, -3},
    '{-3, -3, -1,  3,  3,  3, -3,  3, -3,  1, -1, -3},
    '{-3, -1, -1,  1,  3,  1,  1, -1,  1, -1, -3,  1},
    '{-3, -3,  3,  1, -3, -3, -3, -1,  3, -1,  1,  3},
    '{ 1, -1,  3, -1, -1, -1, -3, -1,  1,  1,  1, -3},
    '{-1, -3,  3, -1, -3, -3, -3, -1,  1, -1,  1, -3},
    '{-3, -1,  3,  1, -3, -1, -3,  3,  1,  3,  3,  1},
    '{-3, -1, -1, -3, -3, -1, -3,  3,  1,  3, -1, -3},
    '{-3,  3, -3,  3,  3, -3, -1, -1,  3,  3,  1, -3},
    '{-3, -1, -3, -1, -1, -3,  3,  3, -1, -1,  1, -3},
    '{-3, -1,  3, -3, -3, -1, -3,  1, -1, -3,  3,  3},
    '{-3,  1, -1, -1,  3,  3, -3, -1, -1, -3, -1, -3},
    '{ 1,  3, -3,  1,  3,  3,  3,  1, -1,  1, -1,  3},
    '{-3,  1,  3, -1, -1, -3, -3, -1, -1,  3,  1, -3},
    '{-1, -1, -1, -1,  1, -3, -1,  3,  3, -1, -3,  1},
    '{-1,  1,  1, -1,  1,  3,  3, -1, -1, -3,  1, -3},
    '{-3,  1,  3,  3, -1, -1, -3,  3,  3, -3,  3, -3},
    '{-3, -3,  3, -3, -1,  3,  3,  3, -1, -3,  1, -3},
    '{ 3,  1,  3,  1,  3, -3, -1,  1,  3,  1, -1, -3},
    '{-3,  3,  1,  3, -3,  1,  1,  1,  1,  3, -3,  3},
    '{-3,  3,  3,  3, -1, -3, -3, -1, -3,  1,  3, -3},
    '{ 3, -1, -3,  3, -3, -1,  3,  3,  3, -3, -1, -3},
    '{-3, -1,  1, -3,  1,  3,  3,  3, -1, -3,  3,  3},
    '{-3,  3,  1, -1,  3,  3, -3,  1, -1,  1, -1,  1},
    '{-1,  1,  3, -3,  1, -1,  1, -1, -1, -3,  1, -1},
    '{-3, -3,  3,  3,  3, -3, -1,  1, -3,  3,  1, -3},
    '{ 1, -1,  3,  1,  1, -1, -1, -1,  1,  3, -3,  1},
    '{-3,  3, -3,  3, -3, -3,  3, -1, -1,  1,  3, -3}
  };

  // Expand the table to 32 groups and 16 subcarriers so that every index is
  // defined. The undefined groups 30 and 31 fold onto 0 and 1.
  // Each entry is the code k of phi = 2 k + 1 (mod 8), which is phi / 2
  // rounded down.
  typedef logic [31:0][15:0][1:0] code_table_t;

  function automatic code_table_t phase_codes();
    code_table_t codes;
    codes = '0;
    for (int group = 0; group < 32; group++) begin
      for (int subcarrier = 0; subcarrier < 12; subcarrier++) begin
        codes[group][subcarrier] = 2'(BASE_PHASE[group % 30][subcarrier] >>> 1);
      end
    end
    return codes;
  endfunction

  localparam code_table_t PHASE_CODE = phase_codes();

  typedef logic signed [SUM_W-1:0] raw_split_t;
  typedef logic signed [SPLIT_W-1:0] split_t;
  typedef logic signed [ACC_W-1:0] acc_t;
  typedef logic signed [SUM_TERM_W-1:0] sum_term_t;
  typedef logic signed [DIFF_TERM_W-1:0] diff_term_t;
  typedef logic signed [SCALED_W-1:0] scaled_t;

  // control state
  logic unit_en;
  logic unit_clk;
  logic job_ready_early;
  logic busy;
  logic accept;
  logic job_has_rows;
  logic rows_pending;
  logic first_pending;
  logic empty_pending;
  logic last_row_captured;
  job_t current_job;

  logic         capture_valid;
  logic [4:0]   capture_index;
  logic [127:0] capture_data;

  logic [2:0] row_enable;
  logic       held_enable;

  logic       drain_active;
  logic [3:0] drain_shift;
  logic [3:0] drain_column;
  logic [2:0] drain_third;
  logic       drain_symbol;
  logic       drain_last_symbol;
  logic       issue_empty;

  logic       combine_read;
  logic       combine_empty;
  logic       combine_first;
  logic       combine_last;
  logic       combine_symbol;
  logic [3:0] combine_shift;

  logic       scale_valid;
  logic       scale_empty;
  logic       scale_first;
  logic       scale_last;
  logic       scale_symbol;
  logic [3:0] scale_shift;

  // job handshake
  assign job_has_rows = !(job.marker | job.missed | job.missing);
  assign job_ready = job_ready_early & store_ready & rst_n;
  assign accept = job_valid & job_ready;

  assign busy = rows_pending
              | empty_pending
              | capture_valid
              | (|row_enable)
              | drain_active
              | combine_read
              | combine_empty
              | scale_valid
              | vec_valid;

  // Keep the unit clock running through reset. When the unit is idle, every
  // gated control register already holds its reset value, so a reset that
  // misses a stopped clock changes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_en <= 1'b1;
      job_ready_early <= 1'b0;
    end else begin
      unit_en <= (job_valid & store_ready) | busy;
      job_ready_early <= ((job_valid & store_ready) | busy)
                       & !rows_pending
                       & !first_pending
                       & !empty_pending
                       & !accept;
    end
  end

  clk_gate u_unit_gate (
    .clk      (clk),
    .en       (unit_en),
    .test_en  (scan_en),
    .gclk     (unit_clk)
  );

  // Load the job bus whenever a handshake is possible. Between jobs the copy
  // is not in use, so a cycle without a transfer can overwrite it.
  logic job_clk;

  clk_gate u_job_gate (
    .clk      (unit_clk),
    .en       (job_ready_early),
    .test_en  (scan_en),
    .gclk     (job_clk)
  );

  always_ff @(posedge job_clk) begin
    current_job <= job;
  end

  // track the accepted job
  assign last_row_captured = capture_valid
                           & (capture_index == (current_job.two_symbols ? 5'd23 : 5'd11));

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      rows_pending <= 1'b0;
      first_pending <= 1'b0;
      empty_pending <= 1'b0;
    end else begin
      rows_pending <= (rows_pending & !last_row_captured) | (accept & job_has_rows);
      first_pending <= (first_pending & !(vec_valid & vec_first)) | accept;
      empty_pending <= (empty_pending & drain_active) | (accept & !job_has_rows);
    end
  end

  // capture rows
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= row_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    capture_index <= row_index;
    capture_data <= row_data;
  end

  // locate the row in the 4 x 3 index map
  logic       capture_symbol;
  logic [3:0] capture_subcarrier;
  logic [1:0] capture_quarter;
  logic [1:0] capture_third;
  logic [1:0] phase_code;
  logic [3:0][1:0] capture_turn;

  assign capture_symbol = (capture_index >= 5'd12);
  assign capture_subcarrier = capture_symbol ? 4'(capture_index - 5'd12) : capture_index[3:0];
  assign capture_quarter = 2'(2'd0 - capture_subcarrier[1:0]);

  always_comb begin
    case (capture_subcarrier)
      4'd1, 4'd4, 4'd7, 4'd10: capture_third = 2'd1;
      4'd2, 4'd5, 4'd8, 4'd11: capture_third = 2'd2;
      default: capture_third = 2'd0;
    endcase
  end

  assign phase_code = PHASE_CODE[current_job.group[capture_symbol]][capture_subcarrier];

  // add the DFT turn of each column in quarter turns
  assign capture_turn[0] = phase_code;
  assign capture_turn[1] = 2'(phase_code + capture_quarter);
  assign capture_turn[2] = 2'(phase_code + {capture_quarter[0], 1'b0});
  assign capture_turn[3] = 2'(phase_code - capture_quarter);

  // decode stage
  logic decode_clk;
  logic [3:0][1:0] decode_turn;
  logic decode_first;
  logic decode_symbol;
  logic decode_last_symbol;
  split_t decode_total [BEAMS];
  split_t decode_difference [BEAMS];

  clk_gate u_decode_gate (
    .clk      (unit_clk),
    .en       (capture_valid),
    .test_en  (scan_en),
    .gclk     (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_turn <= capture_turn;
    decode_first <= (capture_subcarrier < 4'd3);
    decode_symbol <= capture_symbol;
    decode_last_symbol <= capture_symbol | !current_job.two_symbols;
  end

  // round half to even at bit 4
  function automatic split_t round_split(input raw_split_t value);
    logic round_up;

    round_up = value[SPLIT_DROP-1] & ((|value[SPLIT_DROP-2:0]) | value[SPLIT_DROP]);
    return SPLIT_W'(signed'(value[SUM_W-1:SPLIT_DROP])) + SPLIT_W'(round_up);
  endfunction

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_split
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    raw_split_t total;
    raw_split_t difference;

    assign sample_i = capture_data[32*beam +: 16];
    assign sample_q = capture_data[32*beam+16 +: 16];
    assign total = SUM_W'(sample_i) + SUM_W'(sample_q);
    assign difference = SUM_W'(sample_i) - SUM_W'(sample_q);

    always_ff @(posedge decode_clk) begin
      decode_total[beam] <= round_split(total);
      decode_difference[beam] <= round_split(difference);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      row_enable <= '0;
      held_enable <= 1'b0;
    end else begin
      row_enable[0] <= capture_valid & (capture_third == 2'd0);
      row_enable[1] <= capture_valid & (capture_third == 2'd1);
      row_enable[2] <= capture_valid & (capture_third == 2'd2);
      held_enable <= capture_valid & (capture_subcarrier == 4'd11);
    end
  end

  // accumulate 4-point sums, one row per subcarrier n mod 3
  acc_t partial_re [3][4][BEAMS];
  acc_t partial_im [3][4][BEAMS];
  acc_t next_re [4][BEAMS];
  acc_t next_im [4][BEAMS];
  logic [2:0] read_select;

  assign read_select = row_enable & {3{!decode_first}};

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
      logic [1:0] turn;
      split_t pick_re;
      split_t pick_im;
      logic negate_re;
      logic negate_im;
      acc_t base_re;
      acc_t base_im;

      // rotate by (2 turn + 1) eighths of a turn, scaled by sqrt 2
      assign turn = decode_turn[column];
      assign pick_re = turn[0] ? decode_difference[beam] : decode_total[beam];
      assign pick_im = turn[0] ? decode_total[beam] : decode_difference[beam];
      assign negate_re = turn[0] ^ turn[1];
      assign negate_im = !turn[1];

      assign base_re = (partial_re[0][column][beam] & {ACC_W{read_select[0]}})
                     | (partial_re[1][column][beam] & {ACC_W{read_select[1]}})
                     | (partial_re[2][column][beam] & {ACC_W{read_select[2]}});
      assign base_im = (partial_im[0][column][beam] & {ACC_W{read_select[0]}})
                     | (partial_im[1][column][beam] & {ACC_W{read_select[1]}})
                     | (partial_im[2][column][beam] & {ACC_W{read_select[2]}});

      assign next_re[column][beam] = base_re
                                   + (ACC_W'(pick_re) ^ {ACC_W{negate_re}})
                                   + ACC_W'(negate_re);
      assign next_im[column][beam] = base_im
                                   + (ACC_W'(pick_im) ^ {ACC_W{negate_im}})
                                   + ACC_W'(negate_im);
    end
  end

  // Every row shares the adder outputs and only the enabled row is clocked.
  for (genvar row = 0; row < 3; row++) begin : g_partial
    logic row_clk;

    clk_gate u_gate (
      .clk      (unit_clk),
      .en       (row_enable[row]),
      .test_en  (scan_en),
      .gclk     (row_clk)
    );

    acc_t stored_re [4][BEAMS];
    acc_t stored_im [4][BEAMS];

    always_ff @(posedge row_clk) begin
      stored_re <= next_re;
      stored_im <= next_im;
    end

    assign partial_re[row] = stored_re;
    assign partial_im[row] = stored_im;
  end

  // hold the finished symbol for the drain
  acc_t held_re [3][4][BEAMS];
  acc_t held_im [3][4][BEAMS];

  for (genvar row = 0; row < 3; row++) begin : g_held
    logic held_clk;

    clk_gate u_gate (
      .clk      (unit_clk),
      .en       (held_enable),
      .test_en  (scan_en),
      .gclk     (held_clk)
    );

    acc_t stored_re [4][BEAMS];
    acc_t stored_im [4][BEAMS];

    // Row 2 takes the adder outputs because subcarrier 11 completes it in
    // the same cycle.
    always_ff @(posedge held_clk) begin
      if (row == 2) begin
        stored_re <= next_re;
        stored_im <= next_im;
      end else begin
        stored_re <= partial_re[row];
        stored_im <= partial_im[row];
      end
    end

    assign held_re[row] = stored_re;
    assign held_im[row] = stored_im;
  end

  // step through shifts 0 to 11
  assign issue_empty = empty_pending & !drain_active;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_shift <= '0;
      drain_column <= 4'b0001;
      drain_third <= 3'b001;
    end else begin
      if (held_enable) begin
        drain_active <= 1'b1;
      end else if (drain_shift == 4'd11) begin
        drain_active <= 1'b0;
      end

      if (drain_active) begin
        drain_shift <= (drain_shift == 4'd11) ? 4'd0 : 4'(drain_shift + 4'd1);
        drain_column <= {drain_column[2:0], drain_column[3]};
        drain_third <= {drain_third[1:0], drain_third[2]};
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (held_enable) begin
      drain_symbol <= decode_symbol;
      drain_last_symbol <= decode_last_symbol;
    end
  end

  // combine the three rows of one column into the 3-point outputs
  logic combine_clk;
  sum_term_t combine_sum_re [BEAMS];
  sum_term_t combine_sum_im [BEAMS];
  diff_term_t combine_diff_re [BEAMS];
  diff_term_t combine_diff_im [BEAMS];

  clk_gate u_combine_gate (
    .clk      (unit_clk),
    .en       (drain_active),
    .test_en  (scan_en),
    .gclk     (combine_clk)
  );

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_combine
    acc_t a_re;
    acc_t a_im;
    acc_t b_re;
    acc_t b_im;
    acc_t c_re;
    acc_t c_im;
    sum_term_t b_term_re;
    sum_term_t b_term_im;
    sum_term_t c_term_re;
    sum_term_t c_term_im;
    diff_term_t diff_plus_re;
    diff_term_t diff_minus_re;
    diff_term_t diff_plus_im;
    diff_term_t diff_minus_im;

    always_comb begin
      a_re = '0;
      a_im = '0;
      b_re = '0;
      b_im = '0;
      c_re = '0;
      c_im = '0;
      for (int column = 0; column < 4; column++) begin
        a_re = a_re | (held_re[0][column][beam] & {ACC_W{drain_column[column]}});
        a_im = a_im | (held_im[0][column][beam] & {ACC_W{drain_column[column]}});
        b_re = b_re | (held_re[1][column][beam] & {ACC_W{drain_column[column]}});
        b_im = b_im | (held_im[1][column][beam] & {ACC_W{drain_column[column]}});
        c_re = c_re | (held_re[2][column][beam] & {ACC_W{drain_column[column]}});
        c_im = c_im | (held_im[2][column][beam] & {ACC_W{drain_column[column]}});
      end
    end

    // Shift 0 mod 3 gives 2 (A + B + C), the others 2 A - B - C with
    // -B - C formed as ~B + ~C + 2.
    assign b_term_re = drain_third[0] ? (SUM_TERM_W'(b_re) <<< 1) : ~SUM_TERM_W'(b_re);
    assign b_term_im = drain_third[0] ? (SUM_TERM_W'(b_im) <<< 1) : ~SUM_TERM_W'(b_im);
    assign c_term_re = drain_third[0] ? (SUM_TERM_W'(c_re) <<< 1) : ~SUM_TERM_W'(c_re);
    assign c_term_im = drain_third[0] ? (SUM_TERM_W'(c_im) <<< 1) : ~SUM_TERM_W'(c_im);

    // order the B - C operands so that one subtractor covers both signs
    assign diff_plus_re = drain_third[1] ? DIFF_TERM_W'(b_im) : DIFF_TERM_W'(c_im);
    assign diff_minus_re = drain_third[1] ? DIFF_TERM_W'(c_im) : DIFF_TERM_W'(b_im);
    assign diff_plus_im = drain_third[1] ? DIFF_TERM_W'(c_re) : DIFF_TERM_W'(b_re);
    assign diff_minus_im = drain_third[1] ? DIFF_TERM_W'(b_re) : DIFF_TERM_W'(c_re);

    always_ff @(posedge combine_clk) begin
      combine_sum_re[beam] <= (SUM_TERM_W'(a_re) <<< 1) + b_term_re + c_term_re + (drain_third[0] ? SUM_TERM_W'(0) : SUM_TERM_W'(2));
      combine_sum_im[beam] <= (SUM_TERM_W'(a_im) <<< 1) + b_term_im + c_term_im + (drain_third[0] ? SUM_TERM_W'(0) : SUM_TERM_W'(2));
      combine_diff_re[beam] <= drain_third[0] ? DIFF_TERM_W'(0) : diff_term_t'(diff_plus_re - diff_minus_re);
      combine_diff_im[beam] <= drain_third[0] ? DIFF_TERM_W'(0) : diff_term_t'(diff_plus_im - diff_minus_im);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      combine_read <= 1'b0;
      combine_empty <= 1'b0;
      combine_first <= 1'b0;
      combine_last <= 1'b0;
      combine_symbol <= 1'b0;
      combine_shift <= '0;
    end else begin
      combine_read <= drain_active;
      combine_empty <= issue_empty;
      combine_first <= issue_empty | (drain_active & !drain_symbol & (drain_shift == 4'd0));
      combine_last <= issue_empty | (drain_active & drain_last_symbol & (drain_shift == 4'd11));
      combine_symbol <= drain_active & drain_symbol;
      combine_shift <= drain_shift;
    end
  end

  // scale by the two constants
  logic scale_clk;
  scaled_t scale_sum_re [BEAMS];
  scaled_t scale_sum_im [BEAMS];
  logic signed [SCALED_W-2:0] scale_diff_re [BEAMS];
  logic signed [SCALED_W-2:0] scale_diff_im [BEAMS];

  clk_gate u_scale_gate (
    .clk      (unit_clk),
    .en       (combine_read),
    .test_en  (scan_en),
    .gclk     (scale_clk)
  );

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_scale
    always_ff @(posedge scale_clk) begin
      scale_sum_re[beam] <= SCALED_W'(combine_sum_re[beam]) * K_SUM;
      scale_sum_im[beam] <= SCALED_W'(combine_sum_im[beam]) * K_SUM;
      scale_diff_re[beam] <= (SCALED_W-1)'(SCALED_W'(combine_diff_re[beam]) * K_DIFF_HALF);
      scale_diff_im[beam] <= (SCALED_W-1)'(SCALED_W'(combine_diff_im[beam]) * K_DIFF_HALF);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_empty <= 1'b0;
      scale_first <= 1'b0;
      scale_last <= 1'b0;
      scale_symbol <= 1'b0;
      scale_shift <= '0;
    end else begin
      scale_valid <= combine_read | combine_empty;
      scale_empty <= combine_empty;
      scale_first <= combine_first;
      scale_last <= combine_last;
      scale_symbol <= combine_symbol;
      scale_shift <= combine_shift;
    end
  end

  // round half to even at bit 19 and saturate to 12 bits
  function automatic logic [OUT_W-1:0] round_output(input scaled_t value);
    logic signed [SCALED_W-ROUND_BIT:0] upper;
    logic round_up;

    round_up = value[ROUND_BIT-1] & ((|value[ROUND_BIT-2:0]) | value[ROUND_BIT]);
    upper = (SCALED_W-ROUND_BIT+1)'(signed'(value[SCALED_W-1:ROUND_BIT])) + (SCALED_W-ROUND_BIT+1)'(round_up);
    if (upper > (SCALED_W-ROUND_BIT+1)'(2047)) begin
      return 12'h7ff;
    end else if (upper < -(SCALED_W-ROUND_BIT+1)'(2048)) begin
      return 12'h800;
    end
    return upper[OUT_W-1:0];
  endfunction

  // output registers
  logic vec_data_clk;
  logic vec_job_clk;

  clk_gate u_vec_data_gate (
    .clk      (unit_clk),
    .en       (scale_valid),
    .test_en  (scan_en),
    .gclk     (vec_data_clk)
  );

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_output
    scaled_t total_re;
    scaled_t total_im;

    assign total_re = scale_sum_re[beam] + (SCALED_W'(scale_diff_re[beam]) <<< 1);
    assign total_im = scale_sum_im[beam] + (SCALED_W'(scale_diff_im[beam]) <<< 1);

    always_ff @(posedge vec_data_clk) begin
      vec_data[24*beam +: 12] <= scale_empty ? '0 : round_output(total_re);
      vec_data[24*beam+12 +: 12] <= scale_empty ? '0 : round_output(total_im);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      vec_first <= 1'b0;
      vec_last <= 1'b0;
      vec_symbol <= 1'b0;
      vec_shift <= '0;
    end else begin
      vec_valid <= scale_valid;
      vec_first <= scale_first;
      vec_last <= scale_last;
      vec_symbol <= scale_symbol;
      vec_shift <= scale_shift;
    end
  end

  // The first beat of a job carries it to the output. The next job is not
  // accepted before that beat has left, so the copy is still the right one.
  clk_gate u_vec_job_gate (
    .clk      (unit_clk),
    .en       (scale_first),
    .test_en  (scan_en),
    .gclk     (vec_job_clk)
  );

  always_ff @(posedge vec_job_clk) begin
    vec_job <= current_job;
  end

endmodule
