// Context store of one lane, whose read data goes straight into loop stage 1.
module edec_ctx_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic macro_read;
  logic macro_write;

  assign macro_read  = read_enable & ~test_mode;
  assign macro_write = write_enable & ~test_mode;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
