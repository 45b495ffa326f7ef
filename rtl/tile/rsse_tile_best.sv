module rsse_tile_best
  import rsse_pkg::*;
(
  input  logic [STATES-1:0][11:0] metric,
  output logic [2:0]              state
);

  logic [STATES-1:0] winner;

  // pairwise modulo compares, the lower state wins a tie
  for (genvar i = 0; i < STATES; i++) begin : g_row
    for (genvar j = i + 1; j < STATES; j++) begin : g_column
      logic lower_wins;

      assign lower_wins = (metric[j] - metric[i]) < 12'd2048;
    end
  end

  // a state wins against every higher state and loses to no lower one
  for (genvar i = 0; i < STATES; i++) begin : g_winner
    logic [STATES-1:0] beats;

    for (genvar j = 0; j < STATES; j++) begin : g_against
      if (j > i) begin : g_higher
        assign beats[j] = g_row[i].g_column[j].lower_wins;
      end else if (j < i) begin : g_lower
        assign beats[j] = !g_row[j].g_column[i].lower_wins;
      end else begin : g_itself
        assign beats[j] = 1'b1;
      end
    end

    assign winner[i] = &beats;
  end

  // exactly one state wins
  for (genvar b = 0; b < 3; b++) begin : g_bit
    logic [STATES-1:0] members;

    for (genvar i = 0; i < STATES; i++) begin : g_member
      assign members[i] = winner[i] & 1'((i >> b) & 1);
    end

    assign state[b] = |members;
  end

endmodule
