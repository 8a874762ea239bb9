// Parameter-map write path with per-lane credits and the west-to-east write bus.
module edec_mapwr #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // MAP WRITE PORT
  input  logic                    pm_valid,
  output logic                    pm_ready,
  input  logic [2:0]              pm_lane,
  input  logic [7:0]              pm_addr,
  input  logic [127:0]            pm_data,

  // LANE SIDE
  output logic [LANES-1:0]        mw_valid,
  output logic [LANES-1:0][7:0]   mw_addr,
  output logic [LANES-1:0][127:0] mw_data,
  input  logic [LANES-1:0]        mw_done
);

  localparam int STRIPS = LANES / 2 + 1;

  logic                   pm_take;
  logic [LANES-1:0]       take;
  logic [LANES-1:0]       credit_return;
  logic [LANES-1:0]       credit_free;
  logic                   ready_reg;

  // Ready falls in the cycle the registered reset clears the credits
  assign pm_ready = ready_reg & ~rst;
  assign pm_take  = pm_valid & pm_ready;

  // A write tagged for a lane that does not exist is dropped without a credit
  for (genvar l = 0; l < LANES; l++) begin : g_take
    assign take[l] = pm_take && (pm_lane == 3'(l));
  end

  // CREDITS
  for (genvar l = 0; l < LANES; l++) begin : g_credit
    logic [1:0] count;
    logic [1:0] credit_next;

    assign credit_next    = count - 2'(take[l]) + 2'(credit_return[l]);
    assign credit_free[l] = credit_next != 2'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 2'd2;
      end else begin
        count <= credit_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b1;
    end else begin
      ready_reg <= &credit_free;
    end
  end

  // WRITE BUS
  // Stage 0 is the input register and serves lane 0; every further strip adds
  // one register. The wide stages load through a clock gate only when a write moves.
  logic [STRIPS-1:0][LANES-1:0] bus_select;
  logic [STRIPS-1:0][7:0]       bus_addr;
  logic [STRIPS-1:0][127:0]     bus_data;
  logic [STRIPS-1:0]            stage_load;
  logic [STRIPS-1:0]            stage_clk;

  assign stage_load[0] = pm_take;

  for (genvar s = 0; s < STRIPS; s++) begin : g_stage
    edec_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en | rst),
      .gated_clk   (stage_clk[s])
    );

    logic [LANES-1:0] select;
    logic [7:0]       addr;
    logic [127:0]     data;

    assign bus_select[s] = select;
    assign bus_addr[s]   = addr;
    assign bus_data[s]   = data;

    if (s == 0) begin : g_input
      always_ff @(posedge clk) begin
        if (rst) begin
          select <= '0;
        end else begin
          select <= take;
        end
      end

      always_ff @(posedge stage_clk[0]) begin
        addr <= pm_addr;
        data <= pm_data;
      end
    end else begin : g_strip
      logic [LANES-1:0] east;

      // Lanes at or east of this strip
      for (genvar l = 0; l < LANES; l++) begin : g_east
        assign east[l] = (l + 1) / 2 >= s;
      end

      assign stage_load[s] = |(bus_select[s-1] & east);

      always_ff @(posedge clk) begin
        if (rst) begin
          select <= '0;
        end else begin
          select <= bus_select[s-1] & east;
        end
      end

      always_ff @(posedge stage_clk[s]) begin
        addr <= bus_addr[s-1];
        data <= bus_data[s-1];
      end
    end
  end

  // LANE TAPS AND CREDIT RETURN
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int STRIP = (l + 1) / 2;
    localparam int RETURN_DEPTH = STRIP + 1;

    logic [RETURN_DEPTH-1:0] done_pipe;

    assign mw_valid[l] = bus_select[STRIP][l];
    assign mw_addr[l]  = bus_addr[STRIP];
    assign mw_data[l]  = bus_data[STRIP];

    always_ff @(posedge clk) begin
      if (rst) begin
        done_pipe <= '0;
      end else begin
        done_pipe[0] <= mw_done[l];
        for (int d = 1; d < RETURN_DEPTH; d++) begin
          done_pipe[d] <= done_pipe[d-1];
        end
      end
    end

    assign credit_return[l] = done_pipe[RETURN_DEPTH-1];
  end

endmodule
