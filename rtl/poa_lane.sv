// One column of the DP row, from the predecessor penalties to the stored value.
// The select stage folds one predecessor a cycle into the running maxima, and
// the stages after it load once per node, after its last predecessor. The
// insertion score arrives as a prefix maximum of the keys that this lane and
// its neighbours hand out in the close stage.
module poa_lane
  import poa_pkg::*;
(
  input  logic clk_candidate,
  input  logic clk_select,
  input  logic clk_close,
  input  logic clk_insert_first,
  input  logic clk_insert_second,
  input  logic clk_final,

  // Penalty stage
  input  logic [15:0] diagonal_h,
  input  logic diagonal_min,
  input  logic [15:0] up_h,
  input  logic [15:0] up_e,
  input  logic up_min,
  input  logic base_match,
  input  logic column_zero,
  input  logic [7:0] match,
  input  logic [7:0] mismatch,
  input  logic [7:0] open,
  input  logic [7:0] extend,
  input  logic [7:0] open_extend,

  // Select stage
  input  logic first,
  input  logic [2:0] pred,

  // Close stage
  input  logic [13:0] lane_extend,
  output logic [16:0] key,
  output logic key_valid,

  // Final stage
  input  logic [16:0] prefix_max,
  input  logic prefix_valid,
  input  logic [15:0] column_constant,
  input  logic column_valid,
  output logic [15:0] final_h,
  output logic [15:0] row_h,
  output logic [15:0] row_e,
  output logic [7:0] trace
);

  // Diagonal candidate, both substitution scores side by side
  logic [16:0] diagonal_plus;
  logic [16:0] diagonal_minus;
  logic diagonal_is_min;
  logic diagonal_over;
  logic diagonal_under;
  logic [15:0] diagonal_match;
  logic [15:0] diagonal_mismatch;
  logic [15:0] diagonal_next;

  assign diagonal_plus = {diagonal_h[15], diagonal_h} + {9'd0, match};
  assign diagonal_minus = {diagonal_h[15], diagonal_h} - {9'd0, mismatch};
  assign diagonal_is_min = diagonal_h == SCORE_MIN;
  assign diagonal_over = !diagonal_plus[16] && diagonal_plus[15];
  assign diagonal_under = diagonal_minus[16] && !diagonal_minus[15];
  assign diagonal_match = diagonal_is_min ? SCORE_MIN : (diagonal_over ? SCORE_MAX : diagonal_plus[15:0]);
  assign diagonal_mismatch = diagonal_under ? SCORE_MIN : diagonal_minus[15:0];
  assign diagonal_next = (column_zero || diagonal_min) ? SCORE_MIN : (base_match ? diagonal_match : diagonal_mismatch);

  // Deletion candidate
  logic [16:0] open_sum;
  logic [16:0] extend_sum;
  logic [15:0] open_value;
  logic [15:0] extend_value;
  logic [15:0] deletion_next;

  assign open_sum = {up_h[15], up_h} - {9'd0, open};
  assign extend_sum = {up_e[15], up_e} - {9'd0, extend};
  assign open_value = (open_sum[16] && !open_sum[15]) ? SCORE_MIN : open_sum[15:0];
  assign extend_value = (extend_sum[16] && !extend_sum[15]) ? SCORE_MIN : extend_sum[15:0];

  // Extension wins when up_e + (open - extend) > up_h. The sign of
  // up_e + (open - extend) + ~up_h comes from one carry-save row and one
  // carry chain instead of an adder followed by a comparator.
  logic [17:0] gap_a;
  logic [17:0] gap_b;
  logic [17:0] gap_c;
  logic [17:0] gap_sum;
  logic [16:0] gap_carry;
  logic [17:0] gap_total;
  logic extend_wins;

  assign gap_a = {{2{up_e[15]}}, up_e};
  assign gap_b = {10'd0, open_extend};
  assign gap_c = ~{{2{up_h[15]}}, up_h};
  assign gap_sum = gap_a ^ gap_b ^ gap_c;
  assign gap_carry = (gap_a[16:0] & gap_b[16:0]) | (gap_a[16:0] & gap_c[16:0]) | (gap_b[16:0] & gap_c[16:0]);
  assign gap_total = gap_sum + {gap_carry, 1'b0};
  assign extend_wins = !gap_total[17];
  assign deletion_next = up_min ? SCORE_MIN : (extend_wins ? extend_value : open_value);

  // Candidate registers
  logic [15:0] candidate_d;
  logic [15:0] candidate_e;

  always_ff @(posedge clk_candidate) begin
    candidate_d <= diagonal_next;
    candidate_e <= deletion_next;
  end

  // Running maxima, a later predecessor only when strictly greater
  logic [15:0] best_d;
  logic [15:0] best_e;
  logic [2:0] best_d_pred;
  logic [2:0] best_e_pred;
  logic load_d;
  logic load_e;

  assign load_d = first || ($signed(candidate_d) > $signed(best_d));
  assign load_e = first || ($signed(candidate_e) > $signed(best_e));

  always_ff @(posedge clk_select) begin
    if (load_d) begin
      best_d <= candidate_d;
      best_d_pred <= pred;
    end
    if (load_e) begin
      best_e <= candidate_e;
      best_e_pred <= pred;
    end
  end

  // Close: Hpre plus lane times extend as the insertion key
  logic diagonal_first;
  logic [16:0] key_d;
  logic [16:0] key_e;
  logic [15:0] close_e;
  logic close_diagonal_first;
  logic [2:0] close_d_pred;
  logic [2:0] close_e_pred;

  assign diagonal_first = $signed(best_d) >= $signed(best_e);
  assign key_d = {best_d[15], best_d} + {3'd0, lane_extend};
  assign key_e = {best_e[15], best_e} + {3'd0, lane_extend};

  always_ff @(posedge clk_close) begin
    key <= diagonal_first ? key_d : key_e;
    key_valid <= (best_d != SCORE_MIN) || (best_e != SCORE_MIN);
    close_e <= best_e;
    close_diagonal_first <= diagonal_first;
    close_d_pred <= best_d_pred;
    close_e_pred <= best_e_pred;
  end

  // Insert: Hpre + open + (lane - 1) * extend, compared with the prefix maximum
  logic [16:0] insert_key;
  logic [15:0] insert_e;
  logic insert_diagonal_first;
  logic [2:0] insert_d_pred;
  logic [2:0] insert_e_pred;

  always_ff @(posedge clk_insert_first) begin
    insert_key <= key + {9'd0, open_extend};
    insert_e <= close_e;
    insert_diagonal_first <= close_diagonal_first;
    insert_d_pred <= close_d_pred;
    insert_e_pred <= close_e_pred;
  end

  logic [16:0] final_key;
  logic [15:0] final_e;
  logic final_diagonal_first;
  logic [2:0] final_d_pred;
  logic [2:0] final_e_pred;

  always_ff @(posedge clk_insert_second) begin
    final_key <= insert_key;
    final_e <= insert_e;
    final_diagonal_first <= insert_diagonal_first;
    final_d_pred <= insert_d_pred;
    final_e_pred <= insert_e_pred;
  end

  // Final H and move. Both the insertion score and Hpre are the compared
  // values less open + (lane - 1) * extend, so they come from two adders that
  // run beside the comparator.
  logic insertion;
  logic [16:0] insertion_sum;
  logic [16:0] previous_sum;
  logic [1:0] move;

  assign insertion = prefix_valid && ($signed(prefix_max) > $signed(final_key));
  assign insertion_sum = prefix_max + {column_constant[15], column_constant};
  assign previous_sum = final_key + {column_constant[15], column_constant};
  assign final_h = insertion ? insertion_sum[15:0] : previous_sum[15:0];
  assign move = insertion ? MOVE_INS : (final_diagonal_first ? MOVE_DIAG : MOVE_DEL);

  always_ff @(posedge clk_final) begin
    row_h <= column_valid ? final_h : SCORE_MIN;
    row_e <= column_valid ? final_e : SCORE_MIN;
    trace <= column_valid ? {final_e_pred, final_d_pred, move} : 8'd0;
  end

endmodule
