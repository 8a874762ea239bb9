// Carry-save reduction of a set of rows to a sum and a carry vector.
module edec_lane_compress #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level turns every group of three rows into two
  function automatic int rows_after(input int count, input int levels);
    int result;
    result = count;
    for (int level = 0; level < levels; level++) begin
      result = result - result / 3;
    end
    return result;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    int result;
    levels = 0;
    result = count;
    while (result > 2) begin
      result = result - result / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(ROWS, level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = INPUTS - GROUPS;

    logic [INPUTS-1:0][WIDTH-1:0]  rows_in;
    logic [OUTPUTS-1:0][WIDTH-1:0] rows_out;

    if (level == 0) begin : g_first
      assign rows_in = rows;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first    = rows_in[3*group];
      assign second   = rows_in[3*group+1];
      assign third    = rows_in[3*group+2];
      assign majority = (first & second) | (first & third) | (second & third);

      assign rows_out[2*group]   = first ^ second ^ third;
      assign rows_out[2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
      assign rows_out[rest - GROUPS] = rows_in[rest];
    end
  end

  if (LEVELS == 0) begin : g_direct
    assign sum = rows[0];
    if (ROWS > 1) begin : g_carry
      assign carry = rows[1];
    end else begin : g_no_carry
      assign carry = '0;
    end
  end else begin : g_reduced
    assign sum   = g_level[LEVELS-1].rows_out[0];
    assign carry = g_level[LEVELS-1].rows_out[1];
  end

endmodule
