// ============================================================================
// foe_carry_save_tree.v : carry-save reduction of rows to two
// ============================================================================

module foe_carry_save_tree #(
  parameter ROWS  = 11,
  parameter WIDTH = 26
) (
  input  [ROWS*WIDTH-1:0] rows,
  output [WIDTH-1:0]      sum,
  output [WIDTH-1:0]      carry
);

  // ==========================================================================
  // Level sizes
  // ==========================================================================

  function integer rows_after;
    input integer count;
    begin
      rows_after = 2 * (count / 3) + count % 3;
    end
  endfunction

  function integer rows_at;
    input integer level;
    integer step;
    begin
      rows_at = ROWS;
      for (step = 0; step < level; step = step + 1)
        rows_at = rows_after(rows_at);
    end
  endfunction

  function integer level_count;
    input integer count;
    integer remaining;
    begin
      level_count = 0;
      remaining   = count;
      while (remaining > 2) begin
        remaining   = rows_after(remaining);
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(ROWS);

  // ==========================================================================
  // Compressor levels
  // ==========================================================================

  // Level L occupies rows (L*ROWS) to (L*ROWS + rows_at(L) - 1). The unused
  // rows of a level are tied to 0 and read by nothing.
  // verilator lint_off UNUSEDSIGNAL
  wire [(LEVELS+1)*ROWS*WIDTH-1:0] stages;
  // verilator lint_on UNUSEDSIGNAL

  assign stages[0 +: ROWS*WIDTH] = rows;

  genvar level;
  genvar group;
  genvar spare;

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : levels
      localparam COUNT  = rows_at(level);
      localparam GROUPS = COUNT / 3;
      localparam KEPT   = COUNT % 3;
      localparam NEXT   = 2 * GROUPS + KEPT;
      localparam IN     = level * ROWS * WIDTH;
      localparam OUT    = (level + 1) * ROWS * WIDTH;

      for (group = 0; group < GROUPS; group = group + 1) begin : groups
        wire [WIDTH-1:0] first  = stages[IN + (3*group)     * WIDTH +: WIDTH];
        wire [WIDTH-1:0] second = stages[IN + (3*group + 1) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] third  = stages[IN + (3*group + 2) * WIDTH +: WIDTH];
        wire [WIDTH-2:0] majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                                  | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                  | (second[WIDTH-2:0] & third[WIDTH-2:0]);

        assign stages[OUT + (2*group)     * WIDTH +: WIDTH] = first ^ second ^ third;
        assign stages[OUT + (2*group + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
      end

      for (spare = 0; spare < KEPT; spare = spare + 1) begin : kept
        assign stages[OUT + (2*GROUPS + spare) * WIDTH +: WIDTH] = stages[IN + (3*GROUPS + spare) * WIDTH +: WIDTH];
      end

      if (NEXT < ROWS) begin : unused
        assign stages[OUT + NEXT * WIDTH +: (ROWS - NEXT) * WIDTH] = {(ROWS - NEXT) * WIDTH{1'b0}};
      end
    end
  endgenerate

  assign sum   = stages[LEVELS * ROWS * WIDTH +: WIDTH];
  assign carry = stages[LEVELS * ROWS * WIDTH + WIDTH +: WIDTH];

endmodule
