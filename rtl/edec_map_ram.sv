// One parameter-map bank with its output register beside the macro.
module edec_map_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic        load,
  output logic [63:0] read_data
);

  logic        macro_enable;
  logic [63:0] macro_data;

  assign macro_enable = enable & ~test_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (load) begin
      read_data <= macro_data;
    end
  end

endmodule
