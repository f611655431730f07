// PUCCH detector package

package pucch_pkg;

  // array size
  parameter int NUM_MULT = 4;

  // RBs that the back end holds at once, more above eight lanes where an
  // RB's slot time exceeds four RB intervals
  function automatic int back_end_slots(int lanes);
    return (lanes > 8) ? 8 : 4;
  endfunction

  // grid and table sizes
  parameter int RES_PER_RB = 12;
  parameter int RBSYM_MAX = 85;
  parameter int ROWS_PER_HALF = 1024;
  parameter int ENTRIES = 128;
  parameter int NUM_UE = 6;
  parameter int NUM_GROUPS = 30;

  // register map, word addresses
  parameter logic [9:0] REG_ID = 10'h000;
  parameter logic [9:0] REG_STATUS = 10'h001;
  parameter logic [9:0] REG_ERROR = 10'h002;
  parameter logic [9:0] REG_ARM = 10'h003;
  parameter logic [9:0] REG_DROP_COUNT = 10'h004;
  parameter logic [9:0] REG_SLOT_COUNT = 10'h005;
  parameter logic [9:0] REG_HALF_BASE = 10'h010;
  parameter logic [9:0] REG_HALF_STRIDE = 10'h008;
  parameter int HALF_BEAMS = 0;
  parameter int HALF_NOISE = 1;
  parameter int HALF_COUNT = 2;
  parameter int HALF_SLOT = 3;

  parameter logic [31:0] ID_VALUE = 32'h5043_0002;

  // error register bits
  parameter int ERR_TABLE_OWNED = 0;
  parameter int ERR_ARM_OWNED = 1;
  parameter int ERR_DROP = 2;
  parameter int ERR_PARTIAL = 3;
  parameter int ERR_REPEAT = 4;
  parameter int ERR_OVERFLOW = 5;
  parameter int ERR_NO_LAST = 6;
  parameter int ERR_MISSED = 7;
  parameter int ERR_MISSING = 8;
  parameter int ERR_GROUP = 9;
  parameter int NUM_ERR = 10;

  // core-side error events, one bit each
  parameter int EV_DROP = 0;
  parameter int EV_PARTIAL = 1;
  parameter int EV_REPEAT = 2;
  parameter int EV_OVERFLOW = 3;
  parameter int EV_NO_LAST = 4;
  parameter int EV_MISSED = 5;
  parameter int EV_MISSING = 6;
  parameter int NUM_EV = 7;

  // armed fields of one half, held in cfg_clk while the arm request is high
  typedef struct packed {
    logic [1:0] slot;
    logic [7:0] count;
    logic [15:0] noise;
    logic [15:0] beams;
  } arm_fields_t;

  // resource element sideband, carried from the sample port to the grid writer
  typedef struct packed {
    logic keep;
    logic half;
    logic [1:0] slot;
    logic last;
    logic [3:0] symbol;
    logic [8:0] rb;
    logic [3:0] index;
  } re_side_t;

  // per-UE field of a table entry
  typedef struct packed {
    logic [3:0] shift;
    logic two_bit;
    logic valid;
  } ue_field_t;

  // allocation table entry
  typedef struct packed {
    logic spare;
    ue_field_t [NUM_UE-1:0] ue;
    logic [7:0] threshold;
    logic [4:0] group;
    logic join_next;
    logic [3:0] symbol;
    logic [8:0] rb;
  } entry_t;

  // job from the RB sequencer to the back end, one per RB or marker
  typedef struct packed {
    logic marker;
    logic missed;
    logic missing;
    logic half;
    logic [1:0] slot;
    logic [15:0] noise;
    logic [7:0] threshold;
    logic two_symbols;
    logic [3:0] symbol;
    logic [8:0] rb;
    logic [1:0][4:0] group;
    logic [1:0][NUM_UE-1:0] ue_valid;
    logic [1:0][NUM_UE-1:0] ue_two_bit;
    logic [1:0][NUM_UE-1:0][3:0] ue_shift;
  } job_t;

endpackage
