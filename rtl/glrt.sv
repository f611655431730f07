// Decision and result words

module glrt
  import pucch_pkg::*;
#(
  parameter int SLOTS = back_end_slots(NUM_MULT),
  parameter int SLOT_W = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active_next,

  // slot descriptors
  input  job_t [SLOTS-1:0]      slot_job,
  input  logic [SLOTS-1:0]      slot_valid,
  input  logic [SLOTS-1:0]      slot_filled,
  input  logic [SLOTS-1:0]      slot_process,
  input  logic [SLOTS-1:0][4:0] slot_unused,
  input  logic [SLOTS-1:0][5:0] slot_exponent,
  input  logic [SLOTS-1:0][4:0] slot_wexp,
  input  logic [SLOTS-1:0][2:0] slot_sample_exponent,
  output logic            slot_free,

  // hypothesis energies
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [34:0] record_energy,
  input  logic [1:0]  record_hypothesis,
  input  logic [2:0]  record_ue,
  input  logic        record_ue_last,
  input  logic        record_rb_last,

  // words to the result port
  output logic        rw_valid,
  output logic [63:0] rw_data,
  output logic        rw_marker,
  input  logic        rw_credit
);

  localparam int CREDITS = 16;
  localparam int METRIC_BASE = 38;

  typedef enum logic [1:0] {
    KIND_DECISION,
    KIND_MISSING,
    KIND_END
  } kind_t;

  typedef struct packed {
    kind_t             kind;
    logic [1:0]        hypothesis;
    logic [2:0]        ue;
    logic              two_bit;
    logic [8:0]        rb;
    logic [3:0]        symbol;
    logic [1:0]        slot;
    logic              half;
    logic              missed;
    logic [9:0]        count;
    logic [10:0]       limit;
    logic signed [7:0] shift;
  } item_t;

  // unit clock gate
  logic unit_enable;
  logic unit_clk;
  logic issue_valid;
  logic scale_valid;
  logic round_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_enable <= 1'b1;
    end else begin
      unit_enable <= active_next | issue_valid | scale_valid | round_valid;
    end
  end

  clk_gate u_unit_gate (
    .clk      (clk),
    .en       (unit_enable),
    .test_en  (scan_en),
    .gclk     (unit_clk)
  );

  // result credits
  // Credits come back from the result port at any time, so the count runs on
  // the free clock.
  logic [4:0] credit;
  logic       credit_available;
  logic       issue;

  assign credit_available = (credit != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 5'(CREDITS);
    end else begin
      credit <= credit - 5'(issue) + 5'(rw_credit);
    end
  end

  // slot walk
  typedef enum logic [1:0] {
    WALK_SEEK,
    WALK_MISSING,
    WALK_RECORDS
  } walk_state_t;

  walk_state_t walk_state;
  logic [SLOT_W-1:0] walk_slot;
  job_t        job;
  logic [2:0]  ue;
  logic [9:0]  word_count;
  logic [34:0] best_energy;
  logic [1:0]  best_hypothesis;
  logic        better;
  logic [34:0] chosen_energy;
  logic [1:0]  chosen_hypothesis;
  logic        accept;
  logic        ends_half;
  logic        first_found;
  logic [2:0]  first_ue;
  logic        later_found;
  logic [2:0]  later_ue;
  item_t       item;

  assign job = slot_job[walk_slot];
  assign ends_half = job.marker | job.missed;

  always_comb begin
    first_found = 1'b0;
    first_ue = '0;
    later_found = 1'b0;
    later_ue = '0;
    for (int index = NUM_UE - 1; index >= 0; index--) begin
      if (job.ue_valid[0][index]) begin
        first_found = 1'b1;
        first_ue = 3'(index);
      end
      if (job.ue_valid[0][index] && 3'(index) > ue) begin
        later_found = 1'b1;
        later_ue = 3'(index);
      end
    end
  end

  // strongest hypothesis, the lowest index on a tie
  assign better = (record_hypothesis == 2'd0) | (record_energy > best_energy);
  assign chosen_energy = better ? record_energy : best_energy;
  assign chosen_hypothesis = better ? record_hypothesis : best_hypothesis;

  assign record_ready = (walk_state == WALK_RECORDS) & (!record_ue_last | credit_available);
  assign accept = record_valid & record_ready;

  always_comb begin
    issue = 1'b0;
    slot_free = 1'b0;
    case (walk_state)
      WALK_SEEK: begin
        if (slot_valid[walk_slot]) begin
          if (ends_half) begin
            issue = credit_available;
            slot_free = credit_available;
          end else if (!job.missing && !slot_process[walk_slot]) begin
            // Free an RB without a valid UE only once its last vector is
            // written, because its later vectors still go to this slot.
            slot_free = slot_filled[walk_slot];
          end else if (job.missing && !first_found) begin
            slot_free = 1'b1;
          end
        end
      end
      WALK_MISSING: begin
        issue = credit_available;
        slot_free = credit_available & !later_found;
      end
      WALK_RECORDS: begin
        issue = accept & record_ue_last;
        slot_free = accept & record_rb_last;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      walk_state <= WALK_SEEK;
      walk_slot <= '0;
      word_count <= '0;
      ue <= '0;
    end else begin
      if (slot_free) begin
        walk_slot <= walk_slot + 1'b1;
        walk_state <= WALK_SEEK;
      end
      case (walk_state)
        WALK_SEEK: begin
          if (slot_valid[walk_slot] && !ends_half && job.missing && first_found) begin
            walk_state <= WALK_MISSING;
            ue <= first_ue;
          end else if (slot_valid[walk_slot] && !ends_half && !job.missing && slot_process[walk_slot]) begin
            walk_state <= WALK_RECORDS;
          end
        end
        WALK_MISSING: begin
          if (issue) begin
            ue <= later_ue;
          end
        end
        default: begin
        end
      endcase

      // decision words of the half
      if (issue) begin
        word_count <= (walk_state == WALK_SEEK) ? 10'd0 : word_count + 10'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (accept) begin
      best_energy <= chosen_energy;
      best_hypothesis <= chosen_hypothesis;
    end
  end

  // Widen to eight UE codes, so that the unused codes 6 and 7 read 0.
  logic [7:0] two_bit_wide;

  assign two_bit_wide = 8'(job.ue_two_bit[0]);

  // word of the issue
  always_comb begin
    item.kind = (walk_state == WALK_SEEK) ? KIND_END
              : (walk_state == WALK_MISSING) ? KIND_MISSING
              : KIND_DECISION;
    item.hypothesis = (walk_state == WALK_RECORDS) ? chosen_hypothesis : 2'd0;
    item.ue = (walk_state == WALK_RECORDS) ? record_ue : ue;
    item.two_bit = two_bit_wide[item.ue];
    item.rb = job.rb;
    item.symbol = job.symbol;
    item.slot = job.slot;
    item.half = job.half;
    item.missed = job.missed;
    item.count = word_count;
    item.limit = job.two_symbols ? {job.threshold, 3'b000} : {1'b0, job.threshold, 2'b00};
    item.shift = 8'(METRIC_BASE) - 8'({slot_wexp[walk_slot], 1'b0})
               - 8'($signed(slot_exponent[walk_slot]))
               - 8'({slot_sample_exponent[walk_slot], 1'b0});
  end

  // pipeline: issue, product with the vector count, scaling, word
  item_t       issue_item;
  item_t       scale_item;
  item_t       round_item;
  logic [34:0] issue_energy;
  logic [4:0]  issue_nvec;
  logic [39:0] scale_product;
  logic [31:0] round_quotient;
  logic        round_up;
  logic        round_overflow;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      scale_valid <= 1'b0;
      round_valid <= 1'b0;
      rw_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      scale_valid <= issue_valid;
      round_valid <= scale_valid;
      rw_valid <= round_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      issue_item <= item;
      issue_energy <= chosen_energy;
      issue_nvec <= (slot_unused[walk_slot] >= 5'd4) ? slot_unused[walk_slot] : 5'd1;
    end
    if (issue_valid) begin
      scale_item <= issue_item;
      scale_product <= 40'(issue_energy) * 40'(issue_nvec);
    end
  end

  // T = nvec 2^-b |z|^2 with four fraction bits is the product shifted left
  // by 38 - 2 wexp - b - 2 h, rounded half to even when bits drop.
  always_ff @(posedge unit_clk) begin
    logic [5:0] right;
    logic [5:0] left;
    logic [39:0] below;
    logic [63:0] below_wide;
    logic [63:0] product_wide;
    if (scale_valid) begin
      round_item <= scale_item;
      right = 6'(-scale_item.shift);
      left = 6'(scale_item.shift);
      if (scale_item.shift >= 0) begin
        round_quotient <= 32'(scale_product << left);
        round_up <= 1'b0;
        round_overflow <= (left >= 6'd32) ? (scale_product != '0) : ((scale_product >> (6'd32 - left)) != '0);
      end else begin
        below = scale_product & ~({40{1'b1}} << right);
        round_quotient <= 32'(scale_product >> right);
        // Index zero-extended copies, whose bits above 39 are 0, because a
        // wide right shift rounds on them.
        below_wide = 64'(below);
        product_wide = 64'(scale_product);
        round_up <= below_wide[right - 6'd1]
                  & (((below & ~({40{1'b1}} << (right - 6'd1))) != '0) | product_wide[right]);
        round_overflow <= (scale_product >> right) > 40'hFFFF_FFFF;
      end
    end
  end

  // word assembly
  logic [32:0] metric_sum;
  logic [31:0] metric;
  logic        dtx;
  logic        ack0;
  logic        ack1;

  assign metric_sum = {1'b0, round_quotient} + 33'(round_up);
  assign metric = (round_overflow | metric_sum[32]) ? 32'hFFFF_FFFF : metric_sum[31:0];
  assign dtx = (metric < 32'(round_item.limit));
  assign ack0 = round_item.two_bit ? round_item.hypothesis[1] : round_item.hypothesis[0];
  assign ack1 = round_item.two_bit & (round_item.hypothesis[1] ^ round_item.hypothesis[0]);

  always_ff @(posedge unit_clk) begin
    if (round_valid) begin
      rw_marker <= (round_item.kind == KIND_END);
      case (round_item.kind)
        KIND_END: begin
          rw_data <= {32'd0, 1'b1, 11'd0, round_item.missed, round_item.half, round_item.slot,
                      6'd0, round_item.count};
        end
        KIND_MISSING: begin
          rw_data <= {32'd0, 1'b0, 5'd0, 2'd0, 1'b1, 1'b1, 1'b0, 1'b0, round_item.two_bit,
                      round_item.half, round_item.slot, round_item.ue, round_item.symbol, round_item.rb};
        end
        default: begin
          rw_data <= {metric, 1'b0, 5'd0, round_item.hypothesis, 1'b0, dtx, ack1 & !dtx, ack0 & !dtx,
                      round_item.two_bit, round_item.half, round_item.slot, round_item.ue,
                      round_item.symbol, round_item.rb};
        end
      endcase
    end
  end

endmodule
