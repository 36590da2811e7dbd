// ============================================================================
// tms_min_stage.sv : registered minimum of up to four values
// ============================================================================
module tms_min_stage #(
  parameter int WIDTH    = 24,
  parameter int INPUTS   = 4,
  parameter bit SERIAL   = 1'b1,
  parameter bit PARALLEL = 1'b0,
  parameter int ORDER    = WIDTH
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [INPUTS-1:0]             in_valid,
  input  logic [INPUTS-1:0][WIDTH-1:0]  in_value,
  output logic                          min_valid,
  output logic [WIDTH-1:0]              min_value
);

  localparam int LEVELS = (INPUTS > 1) ? $clog2(INPUTS) : 0;
  localparam int LEAVES = 1 << LEVELS;

  // Serial-number order over the low ORDER bits when SERIAL is set,
  // unsigned order otherwise
  function automatic logic older(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [ORDER-1:0] difference;
    difference = a[ORDER-1:0] - b[ORDER-1:0];
    if (SERIAL)
      return difference[ORDER-1];
    else
      return a < b;
  endfunction

  logic             result_valid;
  logic [WIDTH-1:0] result_value;

  if (PARALLEL) begin : parallel
    // -----------------------------------------------------------------------
    // All pairs compared at once, the lower index wins a tie
    // -----------------------------------------------------------------------
    // One compare level instead of two, for values too wide to compare twice
    // in a cycle.
    logic [INPUTS-1:0][INPUTS-1:0] lower_first;
    logic [INPUTS-1:0][INPUTS-1:0] ahead;
    logic [INPUTS-1:0]             winner;

    for (genvar i = 0; i < INPUTS; i++) begin : row
      for (genvar j = 0; j < INPUTS; j++) begin : column
        if (i < j) begin : pair
          assign lower_first[i][j] = in_valid[i] & (~in_valid[j] | ~older(in_value[j], in_value[i]));
          assign ahead[i][j]       = lower_first[i][j];
        end else if (i > j) begin : mirror
          assign lower_first[i][j] = 1'b0;
          assign ahead[i][j]       = ~lower_first[j][i];
        end else begin : self
          assign lower_first[i][j] = 1'b0;
          assign ahead[i][j]       = 1'b1;
        end
      end
      assign winner[i] = &ahead[i];
    end

    always_comb begin
      result_value = '0;
      for (int i = 0; i < INPUTS; i++)
        if (winner[i])
          result_value = result_value | in_value[i];
    end

    assign result_valid = |in_valid;
  end else begin : tree
    logic [LEVELS:0][LEAVES-1:0]            level_valid;
    logic [LEVELS:0][LEAVES-1:0][WIDTH-1:0] level_value;

    // -----------------------------------------------------------------------
    // Leaves, unused ones empty
    // -----------------------------------------------------------------------
    for (genvar i = 0; i < LEAVES; i++) begin : leaf
      if (i < INPUTS) begin : used
        assign level_valid[0][i] = in_valid[i];
        assign level_value[0][i] = in_value[i];
      end else begin : unused
        assign level_valid[0][i] = 1'b0;
        assign level_value[0][i] = '0;
      end
    end

    // -----------------------------------------------------------------------
    // Pairwise tree, the left value wins a tie
    // -----------------------------------------------------------------------
    for (genvar l = 0; l < LEVELS; l++) begin : level
      for (genvar i = 0; i < (LEAVES >> (l + 1)); i++) begin : node
        logic take_right;

        assign take_right = level_valid[l][2*i+1] & (~level_valid[l][2*i] | older(level_value[l][2*i+1], level_value[l][2*i]));

        assign level_valid[l+1][i] = level_valid[l][2*i] | level_valid[l][2*i+1];
        assign level_value[l+1][i] = take_right ? level_value[l][2*i+1] : level_value[l][2*i];
      end
      for (genvar i = (LEAVES >> (l + 1)); i < LEAVES; i++) begin : idle
        assign level_valid[l+1][i] = 1'b0;
        assign level_value[l+1][i] = '0;
      end
    end

    assign result_valid = level_valid[LEVELS][0];
    assign result_value = level_value[LEVELS][0];
  end

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      min_valid <= 1'b0;
    else
      min_valid <= result_valid;
  end

  always_ff @(posedge clk) begin
    min_value <= result_value;
  end

endmodule
