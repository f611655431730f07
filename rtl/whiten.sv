// Whitening and whitened energy

module whiten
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

  // slot descriptors
  input  job_t [SLOTS-1:0]      slot_job,
  input  logic [SLOT_W:0]       slot_count,
  input  logic [SLOTS-1:0]      slot_filled,
  input  logic [SLOTS-1:0]      slot_process,
  output logic [SLOTS-1:0][4:0] slot_wexp,

  // factorization output
  input  logic             ch_valid,
  output logic             ch_ready,
  input  logic [3:0][19:0] ch_wdiag,
  input  logic [5:0][19:0] ch_woff_re,
  input  logic [5:0][19:0] ch_woff_im,
  input  logic [4:0]       ch_wexp,
  input  logic [SLOT_W-1:0] ch_tag,

  // tasks to the array
  output logic                        white_valid,
  output logic [SLOT_W-1:0]           white_slot,
  output logic [4:0]                  white_index,
  output logic [$clog2(Z_DEPTH)-1:0]  white_entry,
  output logic                        white_rb_last,
  output logic                        white_parity,
  output logic                        factor_parity_next,
  input  logic                        white_take,
  input  logic                        white_rb_done,

  // inverse factor of the RB on the array
  output logic [3:0][19:0] w_diag,
  output logic [5:0][19:0] w_off_re,
  output logic [5:0][19:0] w_off_im,

  // whitened vectors waiting for their energy
  output logic [Z_DEPTH-1:0][7:0][15:0]  z_data,
  output logic [$clog2(Z_DEPTH):0]       quad_head,
  output logic [$clog2(Z_DEPTH)+1:0]     quad_count,
  output logic [Z_DEPTH-1:0]             quad_hyp_last,
  output logic                           quad_credit,
  input  logic [1:0]                     quad_take,
  input  logic                           quad_complete,
  input  logic [$clog2(Z_DEPTH)-1:0]     quad_complete_entry,

  // products
  input  logic                         partial_task,
  input  logic                         partial_cov,
  input  logic [LANES/4-1:0]           partial_quad,
  input  logic                         product_task,
  input  logic                         product_cov,
  input  logic [2:0]                   product_cycle,
  input  logic [$clog2(Z_DEPTH)-1:0]   product_entry,
  input  logic [LANES/4-1:0]           product_quad,
  input  logic [LANES/4-1:0]           product_quad_complete,
  input  logic [LANES-1:0][31:0]       product,

  // hypothesis energies to the decision
  output logic        record_valid,
  input  logic        record_ready,
  output logic [34:0] record_energy,
  output logic [1:0]  record_hypothesis,
  output logic [2:0]  record_ue,
  output logic        record_ue_last,
  output logic        record_rb_last
);

  localparam int CYCLES = (32 + LANES - 1) / LANES;
  localparam int QUADS = LANES / 4;
  localparam int ENTRY_W = $clog2(Z_DEPTH);
  localparam int QUAD_W = ENTRY_W + 1;
  localparam int RECORDS = 4;
  localparam int Z_SHIFT = 17;
  localparam int SUM_W = 35;

  // product table
  // Row i of z = W y takes 2i + 1 products for its real part and as many for
  // its imaginary part: the diagonal term, then W_ij y_j for each j < i.
  // Output o is the real (even o) or imaginary (odd o) part of row o / 2.
  function automatic int product_output(int position);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int row = 0; row < 4; row++) begin
      for (int part = 0; part < 2; part++) begin
        for (int slot = 0; slot < 2 * row + 1; slot++) begin
          if (count == position) begin
            result = 2 * row + part;
          end
          count++;
        end
      end
    end
    return result;
  endfunction

  // -Im(W_ij) Q_j is the only subtracted product
  function automatic bit product_subtract(int position);
    int count;
    bit result;
    count = 0;
    result = 0;
    for (int row = 0; row < 4; row++) begin
      for (int part = 0; part < 2; part++) begin
        for (int slot = 0; slot < 2 * row + 1; slot++) begin
          if (count == position) begin
            result = (part == 0) && (slot > 0) && (slot % 2 == 0);
          end
          count++;
        end
      end
    end
    return result;
  endfunction

  function automatic bit output_in_cycle(int out, int cycle);
    bit result;
    result = 0;
    for (int position = 0; position < 32; position++) begin
      if (product_output(position) == out && position / LANES == cycle) begin
        result = 1;
      end
    end
    return result;
  endfunction

  function automatic int output_first_cycle(int out);
    int result;
    result = CYCLES;
    for (int position = 31; position >= 0; position--) begin
      if (product_output(position) == out) begin
        result = position / LANES;
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] base_shift(logic [3:0] field);
    return (field >= 4'd12) ? field - 4'd12 : field;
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

  // RB walk
  logic        walk_run;
  logic        walk_parity;
  logic        factor_parity;
  logic [SLOT_W:0]   walk_place;
  logic [SLOT_W-1:0] walk_slot;
  logic        walk_present;
  logic        factor_busy;
  logic        factor_busy_next;
  logic        handshake;
  job_t        job;
  logic [2:0]  ue;
  logic [1:0]  hypothesis;
  logic        symbol;
  logic        two_bit;
  logic        last_symbol;
  logic        last_hypothesis;
  logic        later_ue_found;
  logic [2:0]  later_ue;
  logic [2:0]  first_ue;
  logic        entry_free;
  logic [3:0]  base;
  logic [3:0]  step;
  logic [3:0]  shift;
  logic [4:0]  shift_sum;
  logic [7:0]  two_bit_wide;
  logic [7:0][3:0] shift_wide;

  assign walk_slot = walk_place[SLOT_W-1:0];
  assign walk_present = (walk_place != slot_count);
  assign job = slot_job[walk_slot];
  assign handshake = ch_valid & ch_ready;
  // Widen to eight UE codes, so that the unused codes 6 and 7 read 0.
  assign two_bit_wide = 8'(job.ue_two_bit[0]);
  assign two_bit = two_bit_wide[ue];
  assign last_symbol = !job.two_symbols | symbol;
  assign last_hypothesis = two_bit ? (hypothesis == 2'd3) : (hypothesis == 2'd1);

  always_comb begin
    later_ue_found = 1'b0;
    later_ue = '0;
    first_ue = '0;
    for (int index = NUM_UE - 1; index >= 0; index--) begin
      if (job.ue_valid[0][index] && 3'(index) > ue) begin
        later_ue_found = 1'b1;
        later_ue = 3'(index);
      end
      if (job.ue_valid[0][index]) begin
        first_ue = 3'(index);
      end
    end
  end

  // hypothesis k of the UE sits at base + 3k (two bits) or base + 6k (one bit)
  assign shift_wide = 32'(job.ue_shift[symbol]);
  assign base = base_shift(shift_wide[ue]);
  assign step = two_bit ? 4'd3 : 4'd6;
  assign shift_sum = 5'(base) + 5'(step) * 5'(hypothesis);
  assign shift = (shift_sum >= 5'd12) ? 4'(shift_sum - 5'd12) : 4'(shift_sum);

  // The inverse factor of the next RB loads once every task of the RB before
  // has issued. Tasks carry the parity of their RB, and the array starts a
  // task only when the factor register holds the same parity.
  assign factor_busy_next = (factor_busy & !white_rb_done) | handshake;
  assign factor_parity_next = factor_parity ^ handshake;
  assign white_parity = walk_parity;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      walk_run <= 1'b0;
      walk_parity <= 1'b1;
      walk_place <= '0;
      factor_busy <= 1'b0;
      factor_parity <= 1'b0;
      ch_ready <= 1'b0;
      ue <= '0;
      hypothesis <= '0;
      symbol <= 1'b0;
    end else begin
      factor_busy <= factor_busy_next;
      factor_parity <= factor_parity_next;
      ch_ready <= !factor_busy_next;

      // pass slots without whitening
      if (!walk_run && walk_present && !slot_process[walk_slot]) begin
        walk_place <= walk_place + 1'b1;
      end

      // start an RB once all of its vectors are in the store
      if (!walk_run && walk_present && slot_process[walk_slot] && slot_filled[walk_slot]) begin
        walk_run <= 1'b1;
        ue <= first_ue;
        hypothesis <= '0;
        symbol <= 1'b0;
      end

      // order: UE, then hypothesis, then symbol
      if (white_take) begin
        if (!last_symbol) begin
          symbol <= 1'b1;
        end else begin
          symbol <= 1'b0;
          if (!last_hypothesis) begin
            hypothesis <= hypothesis + 2'd1;
          end else begin
            hypothesis <= '0;
            ue <= later_ue;
          end
        end
        if (white_rb_last) begin
          walk_place <= walk_place + 1'b1;
          walk_run <= 1'b0;
          walk_parity <= !walk_parity;
        end
      end
    end
  end

  // inverse factor register
  logic factor_clk;

  clk_gate u_factor_gate (
    .clk      (unit_clk),
    .en       (ch_ready),
    .test_en  (scan_en),
    .gclk     (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    w_diag <= ch_wdiag;
    w_off_re <= ch_woff_re;
    w_off_im <= ch_woff_im;
  end

  always_ff @(posedge unit_clk) begin
    if (handshake) begin
      slot_wexp[ch_tag] <= ch_wexp;
    end
  end

  // whitened vector entries
  logic [ENTRY_W-1:0]      allocate_pointer;
  logic [ENTRY_W:0]        allocated;
  logic [Z_DEPTH-1:0]      written;
  logic [Z_DEPTH-1:0]      write_enable;
  logic [ENTRY_W:0]        released;
  logic [QUAD_W:0]         quad_sum;
  logic [Z_DEPTH-1:0][1:0] tag_hypothesis;
  logic [Z_DEPTH-1:0][2:0] tag_ue;
  logic [Z_DEPTH-1:0]      tag_ue_last;
  logic [Z_DEPTH-1:0]      tag_rb_last;

  assign entry_free = (allocated != (ENTRY_W+1)'(Z_DEPTH));
  assign quad_sum = (QUAD_W+1)'(quad_head[0]) + (QUAD_W+1)'(quad_take);
  assign released = (ENTRY_W+1)'(quad_sum >> 1);

  // offer the next vector of the RB
  assign white_valid = walk_run & entry_free;
  assign white_slot = walk_slot;
  assign white_index = symbol ? 5'(shift) + 5'd12 : 5'(shift);
  assign white_entry = allocate_pointer;
  assign white_rb_last = last_symbol & last_hypothesis & !later_ue_found;

  always_comb begin
    int count;
    count = 0;
    for (int entry = 0; entry < Z_DEPTH; entry++) begin
      count = count + int'(written[entry]);
    end
    quad_count = (QUAD_W+1)'(2 * count) - (QUAD_W+1)'(quad_head[0]);
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      allocated <= '0;
      written <= '0;
      quad_head <= '0;
    end else begin
      allocate_pointer <= allocate_pointer + ENTRY_W'(white_take);
      allocated <= allocated + (ENTRY_W+1)'(white_take) - released;
      quad_head <= quad_head + QUAD_W'(quad_take);
      for (int entry = 0; entry < Z_DEPTH; entry++) begin
        if (write_enable[entry]) begin
          written[entry] <= 1'b1;
        end
      end
      // the head entry, and the one after it, leave once both quads are taken
      for (int offset = 0; offset < 2; offset++) begin
        if (released > (ENTRY_W+1)'(offset)) begin
          written[quad_head[QUAD_W-1:1] + ENTRY_W'(offset)] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (white_take) begin
      quad_hyp_last[allocate_pointer] <= last_symbol;
      tag_hypothesis[allocate_pointer] <= hypothesis;
      tag_ue[allocate_pointer] <= ue;
      tag_ue_last[allocate_pointer] <= last_symbol & last_hypothesis;
      tag_rb_last[allocate_pointer] <= white_rb_last;
    end
  end

  // whitening sums
  // Each output adds its products of one cycle, then the cycles of the task.
  logic [7:0][SUM_W-1:0] part;
  logic [7:0]            part_first;
  logic                  part_final;
  logic [ENTRY_W-1:0]    part_entry;
  logic                  part_enable;
  logic                  part_clk;
  logic [7:0][SUM_W-1:0] zsum;
  logic [7:0][15:0]      z_rounded;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      part_enable <= 1'b0;
    end else begin
      part_enable <= partial_task & !partial_cov;
    end
  end

  clk_gate u_part_gate (
    .clk      (unit_clk),
    .en       (part_enable),
    .test_en  (scan_en),
    .gclk     (part_clk)
  );

  for (genvar out = 0; out < 8; out++) begin : g_out
    logic [SUM_W-1:0] cycle_sum;
    logic             sum_enable;
    logic             sum_clk;

    always_comb begin
      cycle_sum = '0;
      for (int position = 0; position < 32; position++) begin
        if (product_output(position) == out && product_cycle == 3'(position / LANES)) begin
          if (product_subtract(position)) begin
            cycle_sum = cycle_sum - SUM_W'($signed(product[position % LANES]));
          end else begin
            cycle_sum = cycle_sum + SUM_W'($signed(product[position % LANES]));
          end
        end
      end
    end

    always_ff @(posedge part_clk) begin
      part[out] <= cycle_sum;
    end

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        sum_enable <= 1'b0;
      end else begin
        sum_enable <= 1'b0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          if (output_in_cycle(out, cycle) && product_cycle == 3'(cycle)) begin
            sum_enable <= product_task & !product_cov;
          end
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      part_first[out] <= (product_cycle == 3'(output_first_cycle(out)));
    end

    clk_gate u_sum_gate (
      .clk      (unit_clk),
      .en       (sum_enable),
      .test_en  (scan_en),
      .gclk     (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      zsum[out] <= part_first[out] ? part[out] : zsum[out] + part[out];
    end

    // round half to even and saturate to 16 bits
    logic signed [SUM_W-1:0] value;
    logic signed [SUM_W-Z_SHIFT-1:0] quotient;
    logic [Z_SHIFT-1:0] remainder;
    logic signed [SUM_W-Z_SHIFT:0] rounded;

    assign value = $signed(zsum[out]);
    assign quotient = value[SUM_W-1:Z_SHIFT];
    assign remainder = value[Z_SHIFT-1:0];
    assign rounded = (SUM_W-Z_SHIFT+1)'(quotient)
                   + (SUM_W-Z_SHIFT+1)'(remainder[Z_SHIFT-1]
                                        && ((remainder[Z_SHIFT-2:0] != '0) || quotient[0]));
    assign z_rounded[out] = (rounded > 32767) ? 16'sd32767
                          : (rounded < -32767) ? -16'sd32767
                          : 16'(rounded);
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      part_final <= 1'b0;
    end else begin
      part_final <= product_task & !product_cov & (product_cycle == 3'(CYCLES - 1));
    end
  end

  always_ff @(posedge unit_clk) begin
    part_entry <= product_entry;
  end

  for (genvar entry = 0; entry < Z_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        write_enable[entry] <= 1'b0;
      end else begin
        write_enable[entry] <= part_final & (part_entry == ENTRY_W'(entry));
      end
    end

    clk_gate u_entry_gate (
      .clk      (unit_clk),
      .en       (write_enable[entry]),
      .test_en  (scan_en),
      .gclk     (entry_clk)
    );

    logic [7:0][15:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= z_rounded;
    end

    assign z_data[entry] = entry_data;
  end

  // energy quads
  logic [QUADS-1:0][32:0] quad_energy;
  logic [QUADS-1:0]       quad_valid;
  logic [QUADS-1:0]       quad_closing;
  logic                   quad_enable;
  logic                   quad_clk;
  logic [SUM_W-1:0]       running;
  logic [SUM_W-1:0]       closed_sum;
  logic [SUM_W-1:0]       open_sum;
  logic                   closing;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      quad_enable <= 1'b0;
      quad_valid <= '0;
    end else begin
      quad_enable <= |partial_quad;
      quad_valid <= product_quad;
    end
  end

  clk_gate u_quad_gate (
    .clk      (unit_clk),
    .en       (quad_enable),
    .test_en  (scan_en),
    .gclk     (quad_clk)
  );

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    always_ff @(posedge quad_clk) begin
      quad_energy[quad] <= 33'(product[4 * quad])
                         + 33'(product[4 * quad + 1])
                         + 33'(product[4 * quad + 2])
                         + 33'(product[4 * quad + 3]);
      quad_closing[quad] <= product_quad_complete[quad];
    end
  end

  // split the quads of one cycle at the hypothesis that closes
  always_comb begin
    logic after;
    closed_sum = running;
    open_sum = '0;
    closing = 1'b0;
    after = 1'b0;
    for (int quad = 0; quad < QUADS; quad++) begin
      if (quad_valid[quad]) begin
        if (after) begin
          open_sum = open_sum + SUM_W'(quad_energy[quad]);
        end else begin
          closed_sum = closed_sum + SUM_W'(quad_energy[quad]);
        end
        if (quad_closing[quad]) begin
          closing = 1'b1;
          after = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      running <= '0;
    end else if (|quad_valid) begin
      running <= closing ? open_sum : closed_sum;
    end
  end

  // record queue and credits
  logic [RECORDS-1:0][SUM_W-1:0] record_sum;
  logic [RECORDS-1:0][6:0]       record_tag;
  logic [RECORDS-1:0][6:0]       pending_tag;
  logic [1:0]  record_write;
  logic [1:0]  record_read;
  logic [2:0]  record_count;
  logic [1:0]  pending_write;
  logic [1:0]  pending_read;
  logic [2:0]  credit;
  logic        record_pop;

  assign record_pop = record_valid & record_ready;
  assign quad_credit = (credit != 3'd0);
  assign record_valid = (record_count != 3'd0);
  assign {record_hypothesis, record_ue, record_ue_last, record_rb_last} = record_tag[record_read];
  assign record_energy = record_sum[record_read];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
      pending_write <= '0;
      pending_read <= '0;
      credit <= 3'(RECORDS);
    end else begin
      credit <= credit - 3'(quad_complete) + 3'(record_pop);
      record_count <= record_count + 3'(closing) - 3'(record_pop);
      record_write <= record_write + 2'(closing);
      record_read <= record_read + 2'(record_pop);
      pending_write <= pending_write + 2'(quad_complete);
      pending_read <= pending_read + 2'(closing);
    end
  end

  // The entry may be reused before its last quad is summed, so its tags are
  // copied when the closing quad is taken.
  always_ff @(posedge unit_clk) begin
    if (quad_complete) begin
      pending_tag[pending_write] <= {tag_hypothesis[quad_complete_entry], tag_ue[quad_complete_entry],
                                     tag_ue_last[quad_complete_entry], tag_rb_last[quad_complete_entry]};
    end
    if (closing) begin
      record_sum[record_write] <= closed_sum;
      record_tag[record_write] <= pending_tag[pending_read];
    end
  end

endmodule
