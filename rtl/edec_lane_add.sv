// Parallel-prefix adder with carry in and carry out.
module edec_lane_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int level_count(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  logic [WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] base_generate;
  logic [WIDTH-1:0] final_generate;

  // Carry in joins bit 0 as a generate term
  always_comb begin
    propagate_bits   = first ^ second;
    base_generate    = first & second;
    base_generate[0] = (first[0] & second[0]) | (propagate_bits[0] & carry_in);
  end

  // Kogge-Stone prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    logic [WIDTH-1:0] generate_in;
    logic [WIDTH-1:0] propagate_in;
    logic [WIDTH-1:0] generate_out;
    logic [WIDTH-1:0] propagate_out;

    if (level == 0) begin : g_first
      assign generate_in  = base_generate;
      assign propagate_in = propagate_bits;
    end else begin : g_next
      assign generate_in  = g_level[level-1].generate_out;
      assign propagate_in = g_level[level-1].propagate_out;
    end

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= DISTANCE) begin : g_combine
        assign generate_out[position]  = generate_in[position] | (propagate_in[position] & generate_in[position-DISTANCE]);
        assign propagate_out[position] = propagate_in[position] & propagate_in[position-DISTANCE];
      end else begin : g_keep
        assign generate_out[position]  = generate_in[position];
        assign propagate_out[position] = propagate_in[position];
      end
    end
  end

  if (LEVELS == 0) begin : g_no_levels
    assign final_generate = base_generate;
  end else begin : g_levels
    assign final_generate = g_level[LEVELS-1].generate_out;
  end

  if (WIDTH > 1) begin : g_sum
    assign sum = propagate_bits ^ {final_generate[WIDTH-2:0], carry_in};
  end else begin : g_single
    assign sum = propagate_bits ^ carry_in;
  end

  assign carry_out = final_generate[WIDTH-1];

endmodule
