// Register-port side of the toggle handshake, in the rp_clk domain.
module edec_regs_port (
  input  logic        rp_clk,
  input  logic        rp_rst,
  input  logic        core_rst,     // registered core reset, core domain

  // REGISTER PORT
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [11:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // HANDSHAKE
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,   // core domain
  input  logic [31:0] ack_rdata     // core domain, held from the ack toggle on
);

  logic core_rst_seen;
  logic reinit;
  logic ack_seen;
  logic outstanding;
  logic owned;
  logic launch;

  // RESET AND ACK CROSSING
  // The core reset is seen here without a reset of its own, so that an rp
  // reset cannot hide a core reset that overlaps it.
  edec_sync u_core_rst_sync (
    .clk (rp_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  assign reinit = rp_rst & core_rst_seen;

  edec_sync u_ack_sync (
    .clk (rp_clk),
    .rst (reinit),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // REQUEST TOGGLE
  // The toggle is re-initialised only when both resets are asserted, because
  // the core keeps its ack toggle through a core reset alone. A toggle that
  // is still outstanding after an rp reset alone is left to finish, so its
  // access runs once in the core and its acknowledge is swallowed below.
  assign outstanding = request_toggle ^ ack_seen;

  // No new access while the core is in reset or a toggle is still
  // outstanding. The ack cycle is excluded too, because the requester still
  // holds the acknowledged access then.
  assign launch = rp_req && !rp_rst && !core_rst_seen && !outstanding && !owned && !rp_ack;

  always_ff @(posedge rp_clk) begin
    if (reinit) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Fields are held from launch until the next launch and have no reset, so
  // the core reads stable fields for an access that outlives an rp reset.
  always_ff @(posedge rp_clk) begin
    if (launch) begin
      request_write <= rp_write;
      request_addr  <= rp_addr;
      request_wdata <= rp_wdata;
    end
  end

  // ACKNOWLEDGE
  // An rp reset clears ownership, so a late ack of a dropped access is not
  // passed to the requester.
  always_ff @(posedge rp_clk) begin
    if (rp_rst) begin
      owned    <= 1'b0;
      rp_ack   <= 1'b0;
      rp_rdata <= '0;
    end else begin
      rp_ack <= owned && !outstanding;
      if (launch) begin
        owned <= 1'b1;
      end else if (!outstanding) begin
        owned <= 1'b0;
      end
      if (owned && !outstanding) begin
        rp_rdata <= ack_rdata;
      end
    end
  end

endmodule
