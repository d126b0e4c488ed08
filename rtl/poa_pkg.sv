// Shared sizes, word formats and score arithmetic
package poa_pkg;

  // Array size
  localparam int LANES = 32;
  localparam int HALF_BAND = LANES / 2;
  localparam int SCORE_MACROS = LANES / 8;
  localparam int TRACE_MACROS = (LANES + 15) / 16;
  localparam int ROW_BITS = 32 * LANES;
  localparam int TRACE_BITS = 128 * TRACE_MACROS;

  // Window limits
  localparam int MAX_NODES = 256;
  localparam int MAX_EDGE_WORDS = 256;
  localparam int MAX_PREDS = 8;
  localparam int MAX_LENGTH = 256;

  // Scores
  localparam logic signed [15:0] SCORE_MIN = 16'sh8000;
  localparam logic signed [15:0] SCORE_MAX = 16'sh7fff;

  // Move codes in the traceback byte
  localparam logic [1:0] MOVE_DIAG = 2'd0;
  localparam logic [1:0] MOVE_DEL = 2'd1;
  localparam logic [1:0] MOVE_INS = 2'd2;

  // Node word fields
  localparam int NODE_BASE_LSB = 0;
  localparam int NODE_POS_LSB = 2;
  localparam int NODE_NEXT_LSB = 10;
  localparam int NODE_PREV_LSB = 18;
  localparam int NODE_INDEG_LSB = 26;
  localparam int NODE_PRED0_LSB = 30;
  localparam int NODE_WEIGHT0_LSB = 38;
  localparam int NODE_EDGEPTR_LSB = 46;
  localparam int NODE_START_LSB = 54;
  localparam int NODE_END_LSB = 59;

  typedef struct packed {
    logic [4:0] end_weight;
    logic [4:0] start_weight;
    logic [7:0] edge_ptr;
    logic [7:0] weight0;
    logic [7:0] pred0;
    logic [3:0] indeg;
    logic [7:0] prev;
    logic [7:0] next;
    logic [7:0] pos;
    logic [1:0] base;
  } node_word_t;

  // Edge word fields
  typedef struct packed {
    logic [23:0] unused;
    logic [7:0] next_word;
    logic [7:0] weight2;
    logic [7:0] pred2;
    logic [7:0] weight1;
    logic [7:0] pred1;
  } edge_word_t;

  // Scoring parameters
  typedef struct packed {
    logic [7:0] extend;
    logic [7:0] open;
    logic [7:0] mismatch;
    logic [7:0] match;
  } params_t;

  localparam params_t PARAMS_RESET = '{extend: 8'd2, open: 8'd4, mismatch: 8'd4, match: 8'd2};

  // Consensus header status bits
  localparam int STATUS_NODE_LIMIT = 0;
  localparam int STATUS_EDGE_LIMIT = 1;
  localparam int STATUS_INDEG_LIMIT = 2;
  localparam int STATUS_LENGTH_DROP = 3;
  localparam int STATUS_BAND_MISS = 4;
  localparam int STATUS_WEIGHT_SAT = 5;

  // Saturating add with an absorbing minimum
  function automatic logic signed [15:0] score_add(input logic signed [15:0] value, input logic signed [17:0] delta);
    logic signed [18:0] sum;
    sum = 19'(value) + 19'(delta);
    if (value == SCORE_MIN) begin
      return SCORE_MIN;
    end
    if (sum < 19'(SCORE_MIN)) begin
      return SCORE_MIN;
    end
    if (sum > 19'(SCORE_MAX)) begin
      return SCORE_MAX;
    end
    return sum[15:0];
  endfunction

endpackage
