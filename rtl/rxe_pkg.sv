// Receive engine constants

package rxe_pkg;

  localparam int BANKS = 4;
  localparam int LINE_BITS = 40;
  localparam int BEAT_BITS = 256;
  localparam int MASK_BITS = 32;
  localparam int ID_BITS = 7;
  localparam int INDEX_BITS = 5;
  localparam int QUEUE_LINES = 64;

  // Entry states
  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_GRANTED = 2'd2;
  localparam logic [1:0] STATE_WRITEBACK = 2'd3;

endpackage
