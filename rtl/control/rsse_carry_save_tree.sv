module rsse_carry_save_tree #(
  parameter int COUNT = 3,
  parameter int WIDTH = 16,
  parameter int INJECTS = 1
)
(
  input  logic [COUNT-1:0][WIDTH-1:0] operands,
  input  logic [INJECTS-1:0]          injections,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // every full adder row leaves bit 0 of its carry vector free, which takes one injected bit of weight one
  function automatic int operands_at(input int depth);
    int count;
    count = COUNT;
    for (int l = 0; l < depth; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int depth;
    depth = 0;
    while (operands_at(depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  function automatic int injected_before(input int depth);
    int total;
    total = 0;
    for (int l = 0; l < depth; l++) begin
      total = total + operands_at(l) / 3;
    end
    return (total < INJECTS) ? total : INJECTS;
  endfunction

  localparam int LEVELS = levels();

  logic [LEVELS:0][COUNT-1:0][WIDTH-1:0] stage;

  assign stage[0] = operands;

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int N = operands_at(l);
    localparam int GROUPS = N / 3;
    localparam int FIRST = injected_before(l);

    for (genvar g = 0; g < GROUPS; g++) begin : compressor
      logic [WIDTH-2:0] majority;
      logic             injected;

      if (FIRST + g < INJECTS) begin : take
        assign injected = injections[FIRST+g];
      end else begin : none
        assign injected = 1'b0;
      end

      assign majority = (stage[l][3*g][WIDTH-2:0] & stage[l][3*g+1][WIDTH-2:0])
                      | (stage[l][3*g][WIDTH-2:0] & stage[l][3*g+2][WIDTH-2:0])
                      | (stage[l][3*g+1][WIDTH-2:0] & stage[l][3*g+2][WIDTH-2:0]);
      assign stage[l+1][2*g] = stage[l][3*g] ^ stage[l][3*g+1] ^ stage[l][3*g+2];
      assign stage[l+1][2*g+1] = {majority, injected};
    end

    for (genvar r = 3 * GROUPS; r < N; r++) begin : passed
      assign stage[l+1][r-GROUPS] = stage[l][r];
    end

    for (genvar u = N - GROUPS; u < COUNT; u++) begin : unused
      assign stage[l+1][u] = '0;
    end
  end

  assign sum = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

endmodule
