module rsse_tile_best
  import rsse_pkg::*;
(
  input  logic [STATES-1:0][11:0] metric,
  output logic [2:0]              state
);

  logic [STATES-1:0][STATES-1:0] lower_wins;
  logic [STATES-1:0]             winner;

  // pairwise modulo compares, the lower state wins a tie
  always_comb begin
    lower_wins = '0;
    for (int i = 0; i < STATES; i++) begin
      for (int j = i + 1; j < STATES; j++) begin
        lower_wins[i][j] = (metric[j] - metric[i]) < 12'd2048;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < STATES; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < STATES; j++) begin
        if (j > i) begin
          winner[i] = winner[i] & lower_wins[i][j];
        end else if (j < i) begin
          winner[i] = winner[i] & !lower_wins[j][i];
        end
      end
    end
  end

  // exactly one state wins
  always_comb begin
    state = '0;
    for (int i = 0; i < STATES; i++) begin
      if (winner[i]) begin
        state = state | 3'(i);
      end
    end
  end

endmodule
