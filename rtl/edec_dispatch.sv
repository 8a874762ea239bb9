// Chunk dispatcher with substream credits and the west-to-east chunk bus.
module edec_dispatch #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // BITSTREAM PORT
  input  logic                   bs_valid,
  output logic                   bs_ready,
  input  logic [63:0]            bs_data,
  input  logic [2:0]             bs_lane,
  input  logic [1:0]             bs_sub,
  output logic [3*LANES-1:0]     bs_room,

  // LANE SIDE
  output logic [LANES-1:0]       chunk_valid,
  output logic [LANES-1:0][1:0]  chunk_sub,
  output logic [LANES-1:0][63:0] chunk_data,
  input  logic [LANES-1:0][2:0]  chunk_pop,
  input  logic [LANES-1:0]       lane_busy,

  // CONTROL AND ERRORS
  input  logic [LANES-1:0]       flush,
  output logic [LANES-1:0]       flushing,
  output logic [3*LANES-1:0]     error_overflow,
  output logic                   error_tag
);

  localparam int SUBS = 3 * LANES;
  localparam int STRIPS = LANES / 2 + 1;
  localparam int FLUSH_HOLD = 7;

  logic [LANES-1:0] blocked;
  logic [SUBS-1:0]  blocked_sub;
  logic             bs_take;
  logic [SUBS-1:0]  hit;
  logic [SUBS-1:0]  take;
  logic [SUBS-1:0]  credit_return;
  logic [SUBS-1:0][2:0] credit;

  // Chunks of a lane are discarded from the flush pulse to the end of its flush
  assign blocked = flush | flushing;

  // Ready falls in the cycle the registered reset clears the credits, so no
  // chunk is taken by logic that is being reset.
  assign bs_ready = ~rst;
  assign bs_take  = bs_valid & bs_ready;

  // TAG DECODE AND CREDIT CHECK
  for (genvar i = 0; i < SUBS; i++) begin : g_check
    assign blocked_sub[i] = blocked[i / 3];
    assign hit[i]         = bs_take && (bs_lane == 3'(i / 3)) && (bs_sub == 2'(i % 3));
    assign take[i]        = hit[i] && (credit[i] != 3'd0) && !blocked_sub[i];
  end

  // CREDITS AND ROOM
  for (genvar i = 0; i < SUBS; i++) begin : g_credit
    logic [2:0] credit_next;
    logic [2:0] count;
    logic       room;

    assign credit_next = blocked_sub[i] ? 3'd4 : count - 3'(take[i]) + 3'(credit_return[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 3'd4;
        room  <= 1'b1;
      end else begin
        count <= credit_next;
        room  <= credit_next >= 3'd2;
      end
    end

    assign credit[i]  = count;
    assign bs_room[i] = room;
  end

  // INPUT REGISTER
  logic        in_valid;
  logic [2:0]  in_lane;
  logic [1:0]  in_sub;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid       <= 1'b0;
      error_overflow <= '0;
      error_tag      <= 1'b0;
    end else begin
      in_valid       <= |take;
      error_overflow <= hit & ~take & ~blocked_sub;
      error_tag      <= bs_take && (({1'b0, bs_lane} >= 4'(LANES)) || (bs_sub == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    in_lane <= bs_lane;
    in_sub  <= bs_sub;
    in_data <= bs_data;
  end

  // CHUNK BUS
  // Stage 0 is the input register itself and serves lane 0; every further
  // strip adds one register, and a flushing lane's select is cleared on the way.
  logic [STRIPS-1:0][LANES-1:0] bus_select;
  logic [STRIPS-1:0][1:0]       bus_sub;
  logic [STRIPS-1:0][63:0]      bus_data;

  for (genvar l = 0; l < LANES; l++) begin : g_select
    assign bus_select[0][l] = in_valid && (in_lane == 3'(l));
  end

  assign bus_sub[0]  = in_sub;
  assign bus_data[0] = in_data;

  for (genvar s = 1; s < STRIPS; s++) begin : g_strip
    logic [LANES-1:0] select;
    logic [1:0]       sub;
    logic [63:0]      data;

    always_ff @(posedge clk) begin
      if (rst) begin
        select <= '0;
      end else begin
        select <= bus_select[s-1] & ~blocked;
      end
    end

    always_ff @(posedge clk) begin
      sub  <= bus_sub[s-1];
      data <= bus_data[s-1];
    end

    assign bus_select[s] = select;
    assign bus_sub[s]    = sub;
    assign bus_data[s]   = data;
  end

  // LANE TAPS AND CREDIT RETURN
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int STRIP = (l + 1) / 2;
    localparam int RETURN_DEPTH = STRIP + 1;

    logic [RETURN_DEPTH-1:0][2:0] pop_pipe;

    assign chunk_valid[l] = bus_select[STRIP][l] & ~blocked[l];
    assign chunk_sub[l]   = bus_sub[STRIP];
    assign chunk_data[l]  = bus_data[STRIP];

    // One register per strip on the way back, so a credit comes back late but never early
    always_ff @(posedge clk) begin
      if (rst) begin
        pop_pipe <= '0;
      end else begin
        pop_pipe[0] <= chunk_pop[l];
        for (int d = 1; d < RETURN_DEPTH; d++) begin
          pop_pipe[d] <= pop_pipe[d-1];
        end
      end
    end

    assign credit_return[3*l +: 3] = pop_pipe[RETURN_DEPTH-1];

    // FLUSH
    // The hold covers the chunk bus and the credit return, so no chunk or
    // late pop of the lane is left anywhere when flushing falls.
    logic       active;
    logic [2:0] hold;

    always_ff @(posedge clk) begin
      if (rst) begin
        active <= 1'b0;
        hold   <= '0;
      end else if (flush[l]) begin
        active <= 1'b1;
        hold   <= 3'(FLUSH_HOLD);
      end else if (active) begin
        if (hold != 3'd0) begin
          hold <= hold - 3'd1;
        end else if (!lane_busy[l]) begin
          active <= 1'b0;
        end
      end
    end

    assign flushing[l] = active;
  end

endmodule
