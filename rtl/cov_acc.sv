// Vector store and covariance

module cov_acc
  import pucch_pkg::*;
#(
  parameter int LANES = NUM_MULT,
  parameter int SLOTS = back_end_slots(LANES),
  parameter int SLOT_W = $clog2(SLOTS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // vectors from the cyclic-shift transform
  input  logic         job_taken,
  output logic         store_ready,
  input  logic         vec_valid,
  input  logic         vec_first,
  input  logic         vec_last,
  input  job_t         vec_job,
  input  logic         vec_symbol,
  input  logic [3:0]   vec_shift,
  input  logic [95:0]  vec_data,

  // activity of the back end, one cycle ahead
  output logic         active_next,

  // slot descriptors
  output job_t [SLOTS-1:0]       slot_job,
  output logic [SLOTS-1:0]       slot_valid,
  output logic [SLOTS-1:0]       slot_filled,
  output logic [SLOTS-1:0]       slot_process,
  output logic [SLOTS-1:0][4:0]  slot_unused,
  output logic [SLOTS-1:0][5:0]  slot_exponent,
  output logic [SLOTS-1:0][2:0]  slot_sample_exponent,
  output logic [SLOT_W:0]        slot_count,
  input  logic                   slot_free,

  // store read port
  input  logic [SLOT_W-1:0] read_slot,
  input  logic [4:0]   read_index,
  output logic [95:0]  read_data,

  // covariance tasks
  output logic         cov_valid,
  output logic [SLOT_W-1:0] cov_slot,
  output logic [4:0]   cov_index,
  output logic         cov_fresh,
  output logic         cov_last,
  input  logic         cov_take,

  // products
  input  logic                    partial_task,
  input  logic                    partial_cov,
  input  logic [2:0]              partial_cycle,
  input  logic                    product_task,
  input  logic                    product_cov,
  input  logic [2:0]              product_cycle,
  input  logic                    product_fresh,
  input  logic                    product_last,
  input  logic [LANES-1:0][31:0]  product,

  // factorization input
  output logic             cv_valid,
  input  logic             cv_ready,
  output logic [3:0][19:0] cv_diag,
  output logic [5:0][19:0] cv_off_re,
  output logic [5:0][19:0] cv_off_im,
  output logic [SLOT_W-1:0] cv_tag
);

  localparam int VECTORS = 24;
  localparam int TERMS = 16;
  localparam int CYCLES = (32 + LANES - 1) / LANES;
  localparam int SNAP_W = 29;
  localparam int VALUE_W = 30;

  // job fields
  function automatic logic [3:0] base_shift(logic [3:0] field);
    return (field >= 4'd12) ? field - 4'd12 : field;
  endfunction

  function automatic logic [11:0] used_shifts(job_t job, int symbol);
    logic [11:0] used;
    logic [3:0] base;
    used = '0;
    for (int ue = 0; ue < NUM_UE; ue++) begin
      base = base_shift(job.ue_shift[symbol][ue]);
      if (job.ue_valid[symbol][ue]) begin
        used[base] = 1'b1;
        used[(base >= 4'd6) ? base - 4'd6 : base + 4'd6] = 1'b1;
        if (job.ue_two_bit[symbol][ue]) begin
          used[(base >= 4'd9) ? base - 4'd9 : base + 4'd3] = 1'b1;
          used[(base >= 4'd3) ? base - 4'd3 : base + 4'd9] = 1'b1;
        end
      end
    end
    return used;
  endfunction

  function automatic logic [4:0] count_ones(logic [VECTORS-1:0] bits);
    logic [4:0] count;
    count = '0;
    for (int index = 0; index < VECTORS; index++) begin
      count = count + 5'(bits[index]);
    end
    return count;
  endfunction

  // Round v * 2^-exponent half to even. Exponents from -18 to 10 stay inside
  // a 48-bit window, and for exponent <= 0 every dropped bit is zero.
  function automatic logic [19:0] scale_value(logic signed [VALUE_W-1:0] value,
                                              logic signed [5:0] exponent);
    logic signed [47:0] wide;
    logic signed [47:0] shifted;
    logic [47:0] below;
    logic [63:0] below_wide;
    logic [4:0] amount;
    logic guard;
    logic sticky;
    wide = {value, 18'b0};
    amount = 5'(exponent + 6'sd18);
    shifted = wide >>> amount;
    below = 48'(wide) & ~({48{1'b1}} << amount);
    below_wide = 64'(below);
    guard = (amount != 5'd0) && below_wide[6'(amount - 5'd1)];
    sticky = (amount > 5'd1) && ((below & ~({48{1'b1}} << (amount - 5'd1))) != '0);
    return shifted[19:0] + 20'(guard && (sticky || shifted[0]));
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

  // slot reservation
  // A job counts from its handshake at the transform, so that store_ready
  // never promises one slot twice.
  logic [SLOT_W:0] claimed;
  logic [SLOT_W:0] reserved;
  logic [SLOT_W:0] claimed_next;
  logic [SLOT_W:0] reserved_next;
  logic            arrive;

  assign arrive = vec_valid & vec_first;
  assign claimed_next = claimed + (SLOT_W+1)'(arrive) - (SLOT_W+1)'(slot_free);
  assign reserved_next = reserved + (SLOT_W+1)'(job_taken) - (SLOT_W+1)'(arrive);
  assign active_next = (claimed_next != '0) | (reserved_next != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
      reserved <= '0;
      store_ready <= 1'b0;
    end else begin
      claimed <= claimed_next;
      reserved <= reserved_next;
      store_ready <= (SLOT_W+2)'(claimed_next) + (SLOT_W+2)'(reserved_next) < (SLOT_W+2)'(SLOTS);
    end
  end

  // input stage
  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic        input_rows;
  logic [95:0] input_data;
  job_t        input_job;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= vec_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    input_first <= vec_first;
    input_last <= vec_last;
    input_rows <= !(vec_job.marker | vec_job.missed | vec_job.missing);
    input_data <= vec_data;
    input_job <= vec_job;
  end

  // write slot and arrival count
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] write_slot_next;
  logic [4:0]        fill_count;
  logic [SLOT_W-1:0] free_slot;

  assign write_slot_next = write_slot + SLOT_W'(input_valid & input_last);

  // Slots are counted modulo twice their number, so that a pointer that has
  // gone round the slots is told apart from one that waits on the next
  // capture.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      free_slot <= '0;
      fill_count <= '0;
      slot_count <= '0;
    end else begin
      write_slot <= write_slot_next;
      slot_count <= slot_count + (SLOT_W+1)'(input_valid & input_first);
      free_slot <= free_slot + SLOT_W'(slot_free);
      if (input_valid) begin
        fill_count <= input_first ? 5'd1 : fill_count + 5'd1;
      end
    end
  end

  // sample exponent
  // Only bits 10 to 4 of a sample that differ from its sign can limit the
  // exponent, because it stops at 7.
  logic [6:0] vector_value_bits;
  logic [6:0] rb_value_bits;
  logic [6:0] rb_value_bits_next;
  logic [2:0] rb_sample_exponent;

  // merge the eight samples of the vector
  always_comb begin
    vector_value_bits = '0;
    for (int index = 0; index < 8; index++) begin
      vector_value_bits = vector_value_bits
                        | (input_data[12 * index + 4 +: 7] ^ {7{input_data[12 * index + 11]}});
    end
  end

  // restart at the first vector of the RB
  assign rb_value_bits_next = input_first ? vector_value_bits : rb_value_bits | vector_value_bits;

  // count the spare bits
  always_comb begin
    rb_sample_exponent = 3'd7;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (rb_value_bits_next[bit_index]) begin
        rb_sample_exponent = 3'(6 - bit_index);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (input_valid) begin
      rb_value_bits <= rb_value_bits_next;
    end
  end

  // descriptor capture
  logic [SLOTS-1:0] descriptor_enable;
  logic [SLOTS-1:0] descriptor_clk;
  logic [VECTORS-1:0] input_unused;
  logic [11:0] input_used0;
  logic [11:0] input_used1;
  logic [SLOTS-1:0][VECTORS-1:0] slot_unused_mask;

  assign input_used0 = used_shifts(input_job, 0);
  assign input_used1 = used_shifts(input_job, 1);
  assign input_unused = input_job.two_symbols ? ~{input_used1, input_used0} : {12'b0, ~input_used0};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        descriptor_enable[slot] <= 1'b0;
      end else begin
        descriptor_enable[slot] <= vec_valid & vec_first & (write_slot_next == SLOT_W'(slot));
      end
    end

    clk_gate u_descriptor_gate (
      .clk      (unit_clk),
      .en       (descriptor_enable[slot]),
      .test_en  (scan_en),
      .gclk     (descriptor_clk[slot])
    );

    job_t               held_job;
    logic [VECTORS-1:0] held_unused_mask;
    logic [4:0]         held_unused;
    logic               held_process;

    always_ff @(posedge descriptor_clk[slot]) begin
      held_job <= input_job;
      held_unused_mask <= input_unused;
      held_unused <= count_ones(input_unused);
      held_process <= input_rows & (|input_job.ue_valid[0]);
    end

    assign slot_job[slot] = held_job;
    assign slot_unused_mask[slot] = held_unused_mask;
    assign slot_unused[slot] = held_unused;
    assign slot_process[slot] = held_process;

    // slot state
    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_filled[slot] <= 1'b0;
      end else begin
        if (slot_free && free_slot == SLOT_W'(slot)) begin
          slot_valid[slot] <= 1'b0;
          slot_filled[slot] <= 1'b0;
        end
        if (input_valid && input_first && write_slot == SLOT_W'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end
        if (input_valid && input_last && write_slot == SLOT_W'(slot)) begin
          slot_filled[slot] <= 1'b1;
        end
      end
    end

    // keep the exponent with the last vector
    logic [2:0] held_sample_exponent;

    always_ff @(posedge unit_clk) begin
      if (input_valid && input_last && write_slot == SLOT_W'(slot)) begin
        held_sample_exponent <= rb_sample_exponent;
      end
    end

    assign slot_sample_exponent[slot] = held_sample_exponent;
  end

  // vector store
  logic [SLOTS-1:0][VECTORS-1:0][95:0] store;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_store_slot
    for (genvar index = 0; index < VECTORS; index++) begin : g_store_entry
      logic entry_enable;
      logic entry_clk;

      always_ff @(posedge unit_clk) begin
        if (!rst_n) begin
          entry_enable <= 1'b0;
        end else begin
          entry_enable <= vec_valid
                        & !(vec_job.marker | vec_job.missed | vec_job.missing)
                        & (write_slot_next == SLOT_W'(slot))
                        & ((vec_symbol ? 5'(vec_shift) + 5'd12 : 5'(vec_shift)) == 5'(index));
        end
      end

      clk_gate u_entry_gate (
        .clk      (unit_clk),
        .en       (entry_enable),
        .test_en  (scan_en),
        .gclk     (entry_clk)
      );

      logic [95:0] entry_data;

      always_ff @(posedge entry_clk) begin
        entry_data <= input_data;
      end

      assign store[slot][index] = entry_data;
    end
  end

  // Read 0 past the last vector, which no task asks for.
  assign read_data = (read_index < 5'd24) ? store[read_slot][read_index] : '0;

  // covariance tasks
  logic [SLOT_W:0]   cov_place;
  logic [SLOT_W-1:0] cov_pointer;
  logic        cov_present;
  logic [4:0]  cov_position;
  logic [4:0]  cov_count;
  logic        cov_draining;
  logic        cov_snapping;
  logic [VECTORS-1:0] cov_candidates;
  logic        cov_found;
  logic [4:0]  cov_next;
  logic        cov_arrived;
  logic        cov_skip;
  logic        cov_big;
  logic        acc_final;

  assign cov_pointer = cov_place[SLOT_W-1:0];
  assign cov_present = (cov_place != slot_count);
  assign cov_big = slot_process[cov_pointer] & (slot_unused[cov_pointer] >= 5'd4);
  assign cov_skip = cov_present & !cov_big;
  assign cov_candidates = slot_unused_mask[cov_pointer] & ({VECTORS{1'b1}} << cov_position);

  always_comb begin
    cov_found = 1'b0;
    cov_next = '0;
    for (int index = VECTORS - 1; index >= 0; index--) begin
      if (cov_candidates[index]) begin
        cov_found = 1'b1;
        cov_next = 5'(index);
      end
    end
  end

  assign cov_arrived = slot_filled[cov_pointer] | (cov_next < fill_count);
  assign acc_final = product_task & product_cov & product_last & (product_cycle == 3'(CYCLES - 1));

  // snapshot hand-over
  logic snap_valid;
  logic snap_release;
  logic snap_enable;
  logic snap_load;
  logic snap_clk;

  assign snap_load = snap_enable;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      cov_place <= '0;
      cov_position <= '0;
      cov_count <= '0;
      cov_draining <= 1'b0;
      cov_snapping <= 1'b0;
      cov_valid <= 1'b0;
      cov_slot <= '0;
      cov_index <= '0;
      cov_fresh <= 1'b0;
      cov_last <= 1'b0;
      snap_enable <= 1'b0;
    end else begin
      // offer the next unused vector that has arrived
      cov_valid <= cov_present & cov_big & !cov_draining & !cov_snapping
                 & cov_found & cov_arrived & !cov_take;
      cov_slot <= cov_pointer;
      cov_index <= cov_next;
      cov_fresh <= (cov_count == 5'd0);
      cov_last <= (cov_count + 5'd1 == slot_unused[cov_pointer]);

      if (cov_take) begin
        cov_position <= cov_index + 5'd1;
        cov_count <= cov_count + 5'd1;
        cov_draining <= cov_last;
      end

      // wait for the last products, then for a free snapshot
      if (cov_draining && acc_final) begin
        cov_draining <= 1'b0;
        cov_snapping <= 1'b1;
      end
      snap_enable <= ((cov_draining & acc_final) | (cov_snapping & !snap_enable))
                   & !(snap_valid & !snap_release);
      if (snap_enable) begin
        cov_snapping <= 1'b0;
        cov_place <= cov_place + 1'b1;
        cov_position <= '0;
        cov_count <= '0;
      end

      // pass slots without covariance products
      if (cov_skip && !cov_draining && !cov_snapping) begin
        cov_place <= cov_place + 1'b1;
      end
    end
  end

  // covariance accumulators
  // Term m gathers products 2m and 2m + 1: (I_i I_i, Q_i Q_i) on the
  // diagonal, (I_i I_j, Q_i Q_j) for the real part of pair k at m = 4 + 2k,
  // and (Q_i I_j, -I_i Q_j) for its imaginary part at m = 5 + 2k.
  logic [TERMS-1:0][31:0] acc;
  logic [TERMS-1:0][SNAP_W-1:0] snap;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    localparam int LANE_A = (2 * term) % LANES;
    localparam int CYCLE_A = (2 * term) / LANES;
    localparam int LANE_B = (2 * term + 1) % LANES;
    localparam int CYCLE_B = (2 * term + 1) / LANES;
    localparam bit SUBTRACT = (term >= 4) && (term % 2 == 1);

    logic term_enable;
    logic term_clk;
    logic [31:0] term_a;
    logic [31:0] term_b;
    logic [31:0] term_base;

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        term_enable <= 1'b0;
      end else begin
        term_enable <= partial_task & partial_cov
                     & ((partial_cycle == 3'(CYCLE_A)) | (partial_cycle == 3'(CYCLE_B)));
      end
    end

    clk_gate u_term_gate (
      .clk      (unit_clk),
      .en       (term_enable),
      .test_en  (scan_en),
      .gclk     (term_clk)
    );

    assign term_a = (product_cycle == 3'(CYCLE_A)) ? product[LANE_A] : 32'd0;
    assign term_b = (product_cycle == 3'(CYCLE_B)) ? product[LANE_B] : 32'd0;
    assign term_base = (product_fresh && product_cycle == 3'(CYCLE_A)) ? 32'd0 : acc[term];

    logic [31:0] term_value;

    always_ff @(posedge term_clk) begin
      if (SUBTRACT) begin
        term_value <= term_base + term_a - term_b;
      end else begin
        term_value <= term_base + term_a + term_b;
      end
    end

    assign acc[term] = term_value;
  end

  // snapshot
  clk_gate u_snap_gate (
    .clk      (unit_clk),
    .en       (snap_enable),
    .test_en  (scan_en),
    .gclk     (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    for (int term = 0; term < TERMS; term++) begin
      snap[term] <= acc[term][SNAP_W-1:0];
    end
  end

  // loading and block exponent
  // The converter runs a fixed sequence from its start: the load product,
  // the four loaded diagonals, their maximum, the exponent and its rounding
  // check, then four scaled values per cycle into the output register.
  localparam int STEP_DIAG = 1;
  localparam int STEP_LARGEST = 2;
  localparam int STEP_EXPONENT = 3;
  localparam int STEP_CHECK = 4;
  localparam int STEP_SCALE = 5;
  localparam int STEP_DONE = 9;

  logic        convert_busy;
  logic [3:0]  convert_cycle;
  logic [SLOT_W:0]   convert_place;
  logic [SLOT_W-1:0] convert_pointer;
  logic        convert_present;
  logic        convert_big;
  logic [15:0] convert_noise;
  logic [4:0]  convert_count;
  logic [20:0] convert_load;
  logic [3:0][28:0] convert_diag;
  logic [28:0] convert_largest;
  logic signed [5:0] convert_exponent;
  logic [1:0]  convert_group;
  logic        convert_start;
  logic        convert_skip;
  logic        convert_shift_enable;
  logic        convert_shift_clk;
  logic [15:0][19:0] convert_out;
  logic [3:0][19:0] convert_scaled;
  logic [4:0]  largest_msb;
  logic [28:0] largest_low;
  logic [28:0] largest_high;

  assign convert_pointer = convert_place[SLOT_W-1:0];
  assign convert_present = (convert_place != slot_count);
  assign convert_skip = !convert_busy & convert_present & !slot_process[convert_pointer];
  assign convert_start = !convert_busy
                       & convert_present
                       & slot_process[convert_pointer]
                       & (!cv_valid | cv_ready)
                       & ((slot_unused[convert_pointer] < 5'd4) | (snap_valid & !snap_release));

  assign convert_group = 2'(convert_cycle - 4'(STEP_SCALE));
  assign largest_low = (convert_diag[1] > convert_diag[0]) ? convert_diag[1] : convert_diag[0];
  assign largest_high = (convert_diag[3] > convert_diag[2]) ? convert_diag[3] : convert_diag[2];

  always_comb begin
    largest_msb = '0;
    for (int bit_index = 0; bit_index < 29; bit_index++) begin
      if (convert_largest[bit_index]) begin
        largest_msb = 5'(bit_index);
      end
    end
  end

  // Lane q scales positions q, 4 + q, 8 + q and 12 + q: the diagonal, then
  // the real and imaginary parts of the six pairs.
  for (genvar lane = 0; lane < 4; lane++) begin : g_scale
    logic signed [VALUE_W-1:0] value;

    always_comb begin
      value = '0;
      for (int group = 0; group < 4; group++) begin
        if (convert_group == 2'(group)) begin
          if (group == 0) begin
            value = VALUE_W'(convert_diag[lane]);
          end else if (convert_big && 4 * group + lane < 10) begin
            value = VALUE_W'($signed(snap[4 + 2 * (4 * group + lane - 4)]));
          end else if (convert_big) begin
            value = VALUE_W'($signed(snap[5 + 2 * (4 * group + lane - 10)]));
          end
        end
      end
      if (lane == 0 && convert_cycle == 4'(STEP_CHECK)) begin
        value = VALUE_W'(convert_largest);
      end
    end

    assign convert_scaled[lane] = scale_value(value, convert_exponent);
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      convert_busy <= 1'b0;
      convert_cycle <= '0;
      convert_place <= '0;
      convert_shift_enable <= 1'b0;
      cv_valid <= 1'b0;
      snap_valid <= 1'b0;
      snap_release <= 1'b0;
    end else begin
      if (snap_load) begin
        snap_valid <= 1'b1;
      end
      if (snap_release) begin
        snap_valid <= 1'b0;
      end
      if (cv_valid && cv_ready) begin
        cv_valid <= 1'b0;
      end

      // pass slots that need no factorization
      if (convert_skip) begin
        convert_place <= convert_place + 1'b1;
      end

      if (convert_start) begin
        convert_busy <= 1'b1;
        convert_cycle <= '0;
      end else if (convert_busy) begin
        convert_cycle <= convert_cycle + 4'd1;
      end

      convert_shift_enable <= convert_busy
                            & (convert_cycle >= 4'(STEP_SCALE - 1))
                            & (convert_cycle < 4'(STEP_SCALE + 3));
      snap_release <= convert_busy & convert_big & (convert_cycle == 4'(STEP_SCALE + 2));

      if (convert_busy && convert_cycle == 4'(STEP_DONE)) begin
        convert_busy <= 1'b0;
        cv_valid <= 1'b1;
        convert_place <= convert_place + 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (convert_start) begin
      convert_big <= slot_unused[convert_pointer] >= 5'd4;
      convert_noise <= (slot_job[convert_pointer].noise == 16'd0) ? 16'd1 : slot_job[convert_pointer].noise;
      convert_count <= slot_unused[convert_pointer];
    end

    if (convert_busy) begin
      case (convert_cycle)
        4'd0: begin
          convert_load <= 21'(convert_count) * 21'(convert_noise);
        end
        4'(STEP_DIAG): begin
          for (int beam = 0; beam < 4; beam++) begin
            convert_diag[beam] <= convert_big ? 29'(snap[beam]) + 29'(convert_load) : 29'(convert_noise);
          end
        end
        4'(STEP_LARGEST): begin
          convert_largest <= (largest_high > largest_low) ? largest_high : largest_low;
        end
        4'(STEP_EXPONENT): begin
          convert_exponent <= 6'(largest_msb) - 6'sd18;
        end
        4'(STEP_CHECK): begin
          if (convert_scaled[0] >= 20'h80000) begin
            convert_exponent <= convert_exponent + 6'sd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // factorization input register
  clk_gate u_convert_gate (
    .clk      (unit_clk),
    .en       (convert_shift_enable),
    .test_en  (scan_en),
    .gclk     (convert_shift_clk)
  );

  always_ff @(posedge convert_shift_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      convert_out[12 + lane] <= convert_scaled[lane];
    end
    for (int index = 0; index < 12; index++) begin
      convert_out[index] <= convert_out[index + 4];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (convert_busy && convert_cycle == 4'(STEP_DONE)) begin
      slot_exponent[convert_pointer] <= convert_exponent;
      cv_tag <= convert_pointer;
    end
  end

  for (genvar beam = 0; beam < 4; beam++) begin : g_cv_diag
    assign cv_diag[beam] = convert_out[beam];
  end

  for (genvar pair = 0; pair < 6; pair++) begin : g_cv_off
    assign cv_off_re[pair] = convert_out[4 + pair];
    assign cv_off_im[pair] = convert_out[10 + pair];
  end

endmodule
