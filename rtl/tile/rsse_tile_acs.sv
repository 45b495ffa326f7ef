module rsse_tile_acs
  import rsse_pkg::*;
(
  input  logic                        clk,
  input  logic                        first_step,
  input  logic                        checking,
  input  logic [1:0][8:0]             branch_metric,
  input  logic [1:0]                  branch_point,
  input  logic [1:0][11:0]            predecessor_metric,
  input  logic [1:0][15:0]            predecessor_residual,
  input  logic [1:0][TAPS-2:0]        predecessor_points,
  input  logic [1:0][TAPS-2:3]        predecessor_subsets,
  output logic [15:0]                 residual,
  output logic [11:0]                 metric,
  output logic [TAPS-2:0]             points,
  output logic [TAPS-2:3]             subsets,
  output logic [7:0]                  decision
);

  logic [11:0] metric_zero;
  logic [11:0] metric_one;
  logic [11:0] spread;
  logic [11:0] difference;
  logic [11:0] difference_negated;
  logic [11:0] candidate_zero;
  logic [11:0] candidate_one;
  logic        select;
  logic [5:0]  margin;

  // every path metric starts a window at zero
  assign metric_zero = first_step ? 12'd0 : predecessor_metric[0];
  assign metric_one = first_step ? 12'd0 : predecessor_metric[1];

  // the metric spread is formed beside the branch metrics so that each
  // compare adds only one carry-save level after them
  assign spread = metric_one - metric_zero;
  assign difference = spread + 12'(branch_metric[1]) - 12'(branch_metric[0]);
  assign difference_negated = 12'(branch_metric[0]) - 12'(branch_metric[1]) - spread;
  assign select = difference[11];

  // add
  assign candidate_zero = metric_zero + 12'(branch_metric[0]);
  assign candidate_one = metric_one + 12'(branch_metric[1]);

  // metric difference from whichever sign is positive
  function automatic logic [5:0] clamp_margin(input logic [11:0] value);
    return (|value[11:6]) ? 6'd63 : value[5:0];
  endfunction

  assign margin = select ? clamp_margin(difference_negated) : clamp_margin(difference);

  // select; only the residual and the decision byte are chosen in this cycle, the
  // metric and history keep both candidates and the registered choice, which
  // takes most of the load off the compare's sign
  logic              chosen;
  logic [1:0][11:0]  metric_candidate;
  logic [1:0][TAPS-2:0] points_candidate;
  logic [1:0][TAPS-2:3] subsets_candidate;

  always_ff @(posedge clk) begin
    residual <= select ? predecessor_residual[1] : predecessor_residual[0];
    chosen <= select;
    metric_candidate <= {candidate_one, candidate_zero};
    points_candidate[0] <= {predecessor_points[0][TAPS-3:0], branch_point[0]};
    points_candidate[1] <= {predecessor_points[1][TAPS-3:0], branch_point[1]};
    subsets_candidate[0] <= {predecessor_subsets[0][TAPS-3:3], 1'b0};
    subsets_candidate[1] <= {predecessor_subsets[1][TAPS-3:3], 1'b1};
  end

  // written as ternaries so that equal candidates give a known value
  assign metric = chosen ? metric_candidate[1] : metric_candidate[0];
  assign points = chosen ? points_candidate[1] : points_candidate[0];
  assign subsets = chosen ? subsets_candidate[1] : subsets_candidate[0];

  assign decision = {margin, select ? branch_point[1] : branch_point[0], select};

  // modulo metric bound
  always_ff @(posedge clk) begin
    if (checking) begin
      assert ($signed(difference) >= -12'sd2044 && $signed(difference) <= 12'sd2044);
    end
  end

endmodule
