module rsse_carry_save_tree #(
  parameter int COUNT = 3,
  parameter int WIDTH = 16
)
(
  input  logic [COUNT-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  localparam int GROUPS = COUNT / 3;
  localparam int REST = COUNT - 3 * GROUPS;
  localparam int NEXT = 2 * GROUPS + REST;

  if (COUNT == 1) begin : single
    assign sum = operands[0];
    assign carry = '0;
  end else if (COUNT == 2) begin : pair
    assign sum = operands[0];
    assign carry = operands[1];
  end else begin : level
    logic [NEXT-1:0][WIDTH-1:0]   reduced;
    logic [GROUPS-1:0][WIDTH-1:0] majority;

    // one row of full adders, then the next level on what is left
    for (genvar g = 0; g < GROUPS; g++) begin : compressor
      assign majority[g] = (operands[3*g] & operands[3*g+1])
                         | (operands[3*g] & operands[3*g+2])
                         | (operands[3*g+1] & operands[3*g+2]);
      assign reduced[2*g] = operands[3*g] ^ operands[3*g+1] ^ operands[3*g+2];
      assign reduced[2*g+1] = {majority[g][WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : passed
      assign reduced[2*GROUPS+r] = operands[3*GROUPS+r];
    end

    rsse_carry_save_tree #(
      .COUNT(NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .operands(reduced),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
