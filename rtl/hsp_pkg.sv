// Shared widths and records of the engine.
package hsp_pkg;

  // SIZES
  localparam int POS_BITS = 10;
  localparam int DIAG_BITS = 11;
  localparam int COORD_BITS = 15;
  localparam int RESIDUE_BITS = 5;
  localparam int SCORE_BITS = 16;
  localparam int SUBJECT_BITS = 16;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int WORD_LENGTH = 3;
  localparam int TWO_HIT_WINDOW = 40;
  localparam int TRIGGER_DEPTH = 32;
  localparam int HSP_DEPTH = 8;

  // TRIGGER QUEUE ENTRY
  // kind 0 is a trigger; kind 1 marks the end of a subject's triggers
  typedef struct packed {
    logic                    kind;
    logic                    slot;
    logic [SUBJECT_BITS-1:0] subject;
    logic [DIAG_BITS-1:0]    diag;
    logic [COORD_BITS-1:0]   coord;
    logic [POS_BITS-1:0]     qpos;
    logic [POS_BITS-1:0]     spos;
  } trigger_t;

  // END WRITE-BACK
  typedef struct packed {
    logic [DIAG_BITS-1:0]  diag;
    logic [COORD_BITS-1:0] coord;
  } writeback_t;

endpackage
