// Reset synchronizer giving an active-high reset two edges after the pin.
module edec_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic sync;

  // Plain flops sample the pin for both edges, because no ASAP7 scan flop
  // has an asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_pin;
    sync <= meta;
  end

  // Bypass in test mode so the tester controls reset directly
  assign rst = test_mode ? ~rst_n_pin : sync;

endmodule
