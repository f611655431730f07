// Shared multiplier array

module mac_array
  import pucch_pkg::*;
#(
  parameter int LANES = NUM_MULT,
  parameter int Z_DEPTH = 4,
  parameter int SLOTS = back_end_slots(LANES),
  parameter int SLOT_W = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active_next,

  // covariance tasks
  input  logic       cov_valid,
  input  logic [SLOT_W-1:0] cov_slot,
  input  logic [4:0] cov_index,
  input  logic       cov_fresh,
  input  logic       cov_last,
  output logic       cov_take,

  // whitening tasks
  input  logic                        white_valid,
  input  logic [SLOT_W-1:0]           white_slot,
  input  logic [4:0]                  white_index,
  input  logic [$clog2(Z_DEPTH)-1:0]  white_entry,
  input  logic                        white_rb_last,
  input  logic                        white_parity,
  input  logic                        factor_parity_next,
  input  logic [SLOTS-1:0][2:0]       slot_sample_exponent,
  output logic                        white_take,
  output logic                        white_rb_done,

  // store read port
  output logic [SLOT_W-1:0] read_slot,
  output logic [4:0]  read_index,
  input  logic [95:0] read_data,

  // inverse factor
  input  logic [3:0][19:0] w_diag,
  input  logic [5:0][19:0] w_off_re,
  input  logic [5:0][19:0] w_off_im,

  // whitened vectors waiting for their energy
  input  logic [Z_DEPTH-1:0][7:0][15:0]  z_data,
  input  logic [$clog2(Z_DEPTH):0]       quad_head,
  input  logic [$clog2(Z_DEPTH)+1:0]     quad_count,
  input  logic [Z_DEPTH-1:0]             quad_hyp_last,
  input  logic                           quad_credit,
  output logic [1:0]                     quad_take,
  output logic                           quad_complete,
  output logic [$clog2(Z_DEPTH)-1:0]     quad_complete_entry,

  // products and their tags, with the tags one stage ahead
  output logic                         partial_task,
  output logic                         partial_cov,
  output logic [2:0]                   partial_cycle,
  output logic [LANES/4-1:0]           partial_quad,
  output logic                         product_task,
  output logic                         product_cov,
  output logic [2:0]                   product_cycle,
  output logic                         product_fresh,
  output logic                         product_last,
  output logic [$clog2(Z_DEPTH)-1:0]   product_entry,
  output logic [LANES/4-1:0]           product_quad,
  output logic [LANES/4-1:0]           product_quad_complete,
  output logic [LANES-1:0][31:0]       product
);

  localparam int CYCLES = (32 + LANES - 1) / LANES;
  localparam int LAST_COUNT = 32 - (CYCLES - 1) * LANES;
  localparam int QUADS = LANES / 4;
  localparam int HOLE_START = (LAST_COUNT + 3) / 4;
  localparam int ENTRY_W = $clog2(Z_DEPTH);
  localparam int QUAD_W = ENTRY_W + 1;

  // product tables
  // Operand codes: 0 to 7 pick a sample component (2b for I, 2b + 1 for Q of
  // beam b), 8 to 23 an inverse-factor term (diagonal, then real and
  // imaginary parts of the six pairs).
  typedef struct packed {
    logic [4:0] a;
    logic [4:0] b;
  } operands_t;

  function automatic int pair_index(int row, int column);
    return (row * (row - 1)) / 2 + column;
  endfunction

  function automatic operands_t cov_operands(int position);
    operands_t operands;
    int term;
    int pair;
    int row;
    int column;
    term = position / 2;
    if (term < 4) begin
      operands.a = 5'(2 * term + position % 2);
      operands.b = 5'(2 * term + position % 2);
    end else begin
      pair = (term - 4) / 2;
      row = (pair < 1) ? 1 : (pair < 3) ? 2 : 3;
      column = pair - pair_index(row, 0);
      if (term % 2 == 0) begin
        operands.a = 5'(2 * row + position % 2);
        operands.b = 5'(2 * column + position % 2);
      end else begin
        operands.a = 5'(2 * row + 1 - position % 2);
        operands.b = 5'(2 * column + position % 2);
      end
    end
    return operands;
  endfunction

  // z_i = W_ii y_i + sum over j < i of W_ij y_j, real part of row i then its
  // imaginary part, the diagonal product first and then two per pair.
  function automatic operands_t white_operands(int position);
    operands_t operands;
    int count;
    int offset;
    int pair;
    count = 0;
    operands = '0;
    for (int row = 0; row < 4; row++) begin
      for (int part = 0; part < 2; part++) begin
        for (int slot = 0; slot < 2 * row + 1; slot++) begin
          if (count == position) begin
            if (slot == 0) begin
              operands.a = 5'(8 + row);
              operands.b = 5'(2 * row + part);
            end else begin
              offset = slot - 1;
              pair = pair_index(row, offset / 2);
              if (offset % 2 == 0) begin
                operands.a = 5'(12 + pair);
                operands.b = 5'(2 * (offset / 2) + part);
              end else begin
                operands.a = 5'(18 + pair);
                operands.b = 5'(2 * (offset / 2) + 1 - part);
              end
            end
          end
          count++;
        end
      end
    end
    return operands;
  endfunction

  // unit clock gate
  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_enable <= 1'b1;
    end else begin
      unit_enable <= active_next;
    end
  end

  clk_gate u_unit_gate (
    .clk      (clk),
    .en       (unit_enable),
    .test_en  (scan_en),
    .gclk     (unit_clk)
  );

  // issue stage
  logic                issue_task;
  logic                issue_cov;
  logic [2:0]          issue_cycle;
  logic                issue_buffer;
  logic                issue_fresh;
  logic                issue_last;
  logic [ENTRY_W-1:0]  issue_entry;
  logic                issue_rb_last;
  logic [LANES-1:0]    issue_lane;
  logic [QUADS-1:0]    issue_quad;
  logic [QUADS-1:0][QUAD_W-1:0] issue_quad_position;
  logic [QUADS-1:0]    issue_quad_complete;

  // prefetched task
  logic                next_valid;
  logic                next_loaded;
  logic                next_cov;
  logic                next_buffer;
  logic                next_fresh;
  logic                next_last;
  logic [ENTRY_W-1:0]  next_entry;
  logic                next_rb_last;
  logic                next_parity;
  logic                read_pending;
  logic [1:0]          buffer_enable;
  logic [2:0]          read_shift;

  assign white_rb_done = issue_task & !issue_cov & issue_rb_last & (issue_cycle == 3'(CYCLES - 1));

  // energy quad assignment
  // Quads are taken in order. A cycle closes at most one hypothesis, and only
  // with a record slot free in the whitening unit.
  function automatic logic quad_closes(logic [QUAD_W-1:0] position, logic [Z_DEPTH-1:0] hyp_last);
    return position[0] & hyp_last[position[QUAD_W-1:1]];
  endfunction

  logic [QUADS:0]      all_count;
  logic [QUADS-1:0]    all_complete;
  logic [QUADS:0]      hole_count;
  logic [QUADS-1:0]    hole_complete;

  always_comb begin
    logic stop;
    logic [QUAD_W-1:0] position;
    all_count = '0;
    all_complete = '0;
    stop = 1'b0;
    for (int quad = 0; quad < QUADS; quad++) begin
      position = quad_head + QUAD_W'(quad);
      if (!stop && (QUAD_W+1)'(quad) < quad_count) begin
        if (quad_closes(position, quad_hyp_last)) begin
          if (quad_credit) begin
            all_count = all_count + 1'b1;
            all_complete[quad] = 1'b1;
          end
          stop = 1'b1;
        end else begin
          all_count = all_count + 1'b1;
        end
      end
    end

    hole_count = '0;
    hole_complete = '0;
    stop = 1'b0;
    for (int quad = HOLE_START; quad < QUADS; quad++) begin
      position = quad_head + QUAD_W'(quad - HOLE_START);
      if (!stop && (QUAD_W+1)'(quad - HOLE_START) < quad_count) begin
        if (quad_closes(position, quad_hyp_last)) begin
          if (quad_credit) begin
            hole_count = hole_count + 1'b1;
            hole_complete[quad] = 1'b1;
          end
          stop = 1'b1;
        end else begin
          hole_count = hole_count + 1'b1;
        end
      end
    end
  end

  // next issue cycle
  logic                continue_task;
  logic                start_next;
  logic                energy_cycle;
  logic                hole_cycle;
  logic [2:0]          cycle_next;
  logic [LANES-1:0]    lane_next;
  logic [QUADS-1:0]    quad_next;
  logic [QUADS-1:0]    complete_next;
  logic [QUADS-1:0][QUAD_W-1:0] position_next;
  logic                startable;
  logic                take;
  logic                take_buffer;

  assign continue_task = issue_task & (issue_cycle != 3'(CYCLES - 1));
  assign startable = next_valid & (next_loaded | read_pending)
                   & (next_cov | (next_parity == factor_parity_next));
  assign energy_cycle = !continue_task
                      & ((all_count == (QUADS+1)'(QUADS)) | (!startable & (all_count != '0)));
  assign start_next = !continue_task & !energy_cycle & startable;
  assign cycle_next = continue_task ? issue_cycle + 3'd1 : 3'd0;
  assign hole_cycle = (continue_task | start_next) & (cycle_next == 3'(CYCLES - 1));

  always_comb begin
    lane_next = '0;
    quad_next = '0;
    complete_next = '0;
    position_next = '0;
    quad_take = '0;
    quad_complete = 1'b0;
    quad_complete_entry = '0;
    if (continue_task || start_next) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_next[lane] = (cycle_next != 3'(CYCLES - 1)) || (lane < LAST_COUNT);
      end
    end
    if (energy_cycle) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        if ((QUADS+1)'(quad) < all_count) begin
          quad_next[quad] = 1'b1;
          position_next[quad] = quad_head + QUAD_W'(quad);
          complete_next[quad] = all_complete[quad];
        end
      end
      quad_take = 2'(all_count);
    end else if (hole_cycle) begin
      for (int quad = HOLE_START; quad < QUADS; quad++) begin
        if ((QUADS+1)'(quad - HOLE_START) < hole_count) begin
          quad_next[quad] = 1'b1;
          position_next[quad] = quad_head + QUAD_W'(quad - HOLE_START);
          complete_next[quad] = hole_complete[quad];
        end
      end
      quad_take = 2'(hole_count);
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      if (quad_next[quad]) begin
        for (int lane = 4 * quad; lane < 4 * quad + 4; lane++) begin
          lane_next[lane] = 1'b1;
        end
      end
      if (complete_next[quad]) begin
        quad_complete = 1'b1;
        quad_complete_entry = position_next[quad][QUAD_W-1:1];
      end
    end
  end

  // prefetch
  // A new task goes to the buffer that the next issue cycle does not read.
  // A whitening task waits outside until the factor register holds its RB's
  // factor, because that factor may still need a covariance task that could
  // not enter behind it.
  logic white_ready;

  assign white_ready = white_valid & (white_parity == factor_parity_next);
  assign take = (!next_valid | start_next) & (cov_valid | white_ready);
  assign cov_take = take & cov_valid;
  assign white_take = take & !cov_valid;
  assign take_buffer = start_next ? !next_buffer : (continue_task ? !issue_buffer : 1'b0);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      issue_task <= 1'b0;
      issue_lane <= '0;
      issue_quad <= '0;
      issue_quad_complete <= '0;
      issue_cycle <= '0;
      next_valid <= 1'b0;
      next_loaded <= 1'b0;
      read_pending <= 1'b0;
      buffer_enable <= '0;
    end else begin
      issue_task <= continue_task | start_next;
      issue_cycle <= cycle_next;
      issue_lane <= lane_next;
      issue_quad <= quad_next;
      issue_quad_complete <= complete_next;

      read_pending <= take;
      buffer_enable[0] <= take & !take_buffer;
      buffer_enable[1] <= take & take_buffer;
      next_loaded <= (next_loaded | read_pending) & !start_next;
      if (start_next) begin
        next_valid <= 1'b0;
      end
      if (take) begin
        next_valid <= 1'b1;
        next_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    issue_quad_position <= position_next;
    if (start_next) begin
      issue_cov <= next_cov;
      issue_buffer <= next_buffer;
      issue_fresh <= next_fresh;
      issue_last <= next_last;
      issue_entry <= next_entry;
      issue_rb_last <= next_rb_last;
    end
    if (take) begin
      next_cov <= cov_valid;
      next_buffer <= take_buffer;
      next_fresh <= cov_fresh;
      next_last <= cov_last;
      next_entry <= white_entry;
      next_rb_last <= white_rb_last;
      next_parity <= white_parity;
      read_slot <= cov_valid ? cov_slot : white_slot;
      read_index <= cov_valid ? cov_index : white_index;
      read_shift <= cov_valid ? 3'd0 : slot_sample_exponent[white_slot];
    end
  end

  // sample exponent at the read port
  // Each task carries its own exponent from the take, because the whitening
  // walk moves on to the next RB while the last tasks of an RB are still
  // read. Keep the shifter to three 2:1 levels driven straight from that
  // flop, because the buffer inputs have little setup margin.
  logic [7:0][11:0] shift_one;
  logic [7:0][11:0] shift_two;
  logic [7:0][11:0] shift_four;

  for (genvar component = 0; component < 8; component++) begin : g_read_shift
    logic [11:0] value;

    assign value = read_data[12 * component +: 12];
    assign shift_one[component] = read_shift[0] ? {value[10:0], 1'b0} : value;
    assign shift_two[component] = read_shift[1] ? {shift_one[component][9:0], 2'b0} : shift_one[component];
    assign shift_four[component] = read_shift[2] ? {shift_two[component][7:0], 4'b0} : shift_two[component];
  end

  // vector buffers
  logic [1:0][95:0] buffer;
  logic [95:0]      vector;

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic buffer_clk;

    clk_gate u_buffer_gate (
      .clk      (unit_clk),
      .en       (buffer_enable[index]),
      .test_en  (scan_en),
      .gclk     (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer[index] <= shift_four;
    end
  end

  assign vector = issue_buffer ? buffer[1] : buffer[0];

  // operand sources
  logic [7:0][11:0]  sample;
  logic [15:0][20:0] factor;

  for (genvar beam = 0; beam < 4; beam++) begin : g_sample
    assign sample[2 * beam] = vector[24 * beam +: 12];
    assign sample[2 * beam + 1] = vector[24 * beam + 12 +: 12];
    assign factor[beam] = {1'b0, w_diag[beam]};
  end

  for (genvar pair = 0; pair < 6; pair++) begin : g_factor
    assign factor[4 + pair] = {w_off_re[pair][19], w_off_re[pair]};
    assign factor[10 + pair] = {w_off_im[pair][19], w_off_im[pair]};
  end

  // stage tags
  logic                        operand_task;
  logic                        operand_cov;
  logic [2:0]                  operand_cycle;
  logic                        operand_fresh;
  logic                        operand_last;
  logic [ENTRY_W-1:0]          operand_entry;
  logic [LANES-1:0]            operand_lane;
  logic [QUADS-1:0]            operand_quad;
  logic [QUADS-1:0]            operand_quad_complete;
  logic                        partial_fresh;
  logic                        partial_last;
  logic [ENTRY_W-1:0]          partial_entry;
  logic [QUADS-1:0]            partial_quad_complete;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      operand_task <= 1'b0;
      operand_lane <= '0;
      operand_quad <= '0;
      partial_task <= 1'b0;
      partial_quad <= '0;
      product_task <= 1'b0;
      product_quad <= '0;
    end else begin
      operand_task <= issue_task;
      operand_lane <= issue_lane;
      operand_quad <= issue_quad;
      partial_task <= operand_task;
      partial_quad <= operand_quad;
      product_task <= partial_task;
      product_quad <= partial_quad;
    end
  end

  always_ff @(posedge unit_clk) begin
    operand_cov <= issue_cov;
    operand_cycle <= issue_cycle;
    operand_fresh <= issue_fresh;
    operand_last <= issue_last;
    operand_entry <= issue_entry;
    operand_quad_complete <= issue_quad_complete;
    partial_cov <= operand_cov;
    partial_cycle <= operand_cycle;
    partial_fresh <= operand_fresh;
    partial_last <= operand_last;
    partial_entry <= operand_entry;
    partial_quad_complete <= operand_quad_complete;
    product_cov <= partial_cov;
    product_cycle <= partial_cycle;
    product_fresh <= partial_fresh;
    product_last <= partial_last;
    product_entry <= partial_entry;
    product_quad_complete <= partial_quad_complete;
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int QUAD = lane / 4;

    logic signed [20:0] operand_a;
    logic signed [15:0] operand_b;
    logic signed [20:0] select_a;
    logic signed [15:0] select_b;
    logic signed [15:0] energy_value;
    logic operand_clk;
    logic pipe_enable;
    logic pipe_clk;
    logic signed [29:0] partial_low;
    logic signed [28:0] partial_high;
    logic [31:0] lane_product;

    // pick the operands of this lane's product
    always_comb begin
      operands_t operands;
      operands = '0;
      select_a = '0;
      select_b = '0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle * LANES + lane < 32 && issue_cycle == 3'(cycle)) begin
          if (issue_cov) begin
            operands = cov_operands(cycle * LANES + lane);
            select_a = 21'($signed(sample[operands.a[2:0]]));
            select_b = 16'($signed(sample[operands.b[2:0]]));
          end else begin
            operands = white_operands(cycle * LANES + lane);
            select_a = $signed(factor[operands.a - 5'd8]);
            select_b = 16'($signed(sample[operands.b[2:0]]));
          end
        end
      end
      if (QUAD < QUADS) begin
        if (issue_quad[QUAD]) begin
          select_a = 21'(energy_value);
          select_b = energy_value;
        end
      end
    end

    if (QUAD < QUADS) begin : g_energy
      logic [QUAD_W-1:0] position;
      assign position = issue_quad_position[QUAD];
      assign energy_value = $signed(z_data[position[QUAD_W-1:1]][4 * position[0] + lane % 4]);
    end else begin : g_no_energy
      assign energy_value = '0;
    end

    // operand registers hold while the lane is idle
    clk_gate u_operand_gate (
      .clk      (unit_clk),
      .en       (issue_lane[lane]),
      .test_en  (scan_en),
      .gclk     (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_a <= select_a;
      operand_b <= select_b;
    end

    // two multiplier stages
    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        pipe_enable <= 1'b0;
      end else begin
        pipe_enable <= issue_lane[lane] | operand_lane[lane];
      end
    end

    clk_gate u_pipe_gate (
      .clk      (unit_clk),
      .en       (pipe_enable),
      .test_en  (scan_en),
      .gclk     (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
      partial_low <= operand_a * $signed({1'b0, operand_b[7:0]});
      partial_high <= operand_a * $signed(operand_b[15:8]);
      lane_product <= 32'(partial_low) + (32'(partial_high) <<< 8);
    end

    assign product[lane] = lane_product;
  end

endmodule
