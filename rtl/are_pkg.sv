// ARE shared parameters

`ifndef ARE_LANES
`define ARE_LANES 8
`endif

package are_pkg;

  // Sizes
  localparam int LANES = `ARE_LANES;
  localparam int FLOWS = 16;
  localparam int RANKS = 8;
  localparam int BEATS = 8;

  // Result register edge after the issue edge
  // Four lanes take each op in two halves, so the result comes one edge later.
  localparam int RESULT_STAGE = (LANES == 8) ? 6 : 7;

  // Queue depths
  localparam int QUEUE_DEPTH = 10;
  localparam int QUEUE_COUNT = $clog2(QUEUE_DEPTH + 1);
  localparam int QUEUE_WAIT = 1;
  localparam int FIFO_DEPTH = 4;
  localparam int EGRESS_CREDITS = FIFO_DEPTH + 1;

endpackage
