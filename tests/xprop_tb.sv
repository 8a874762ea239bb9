`timescale 1ns/1ps

module xprop_tb;

  localparam int LANES = 6;

  // CLOCKS
  logic clk = 1'b0;
  logic rp_clk = 1'b0;

  initial
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end

  initial begin
    #1.3;
    forever
      #2.5 rp_clk = ~rp_clk;
  end

  // DUT
  logic rst_n = 1'b0;
  logic rp_rst_n = 1'b0;
  logic bs_valid = 1'b0;
  logic [63:0] bs_data = '0;
  logic [2:0] bs_lane = '0;
  logic [1:0] bs_sub = '0;
  logic pm_valid = 1'b0;
  logic [2:0] pm_lane = '0;
  logic [7:0] pm_addr = '0;
  logic [127:0] pm_data = '0;
  logic lat_ready = 1'b1;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [11:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;

  wire bs_ready;
  wire [3*LANES-1:0] bs_room;
  wire pm_ready;
  wire lat_valid;
  wire [127:0] lat_data;
  wire [2:0] lat_lane;
  wire [7:0] lat_addr;
  wire lat_last;
  wire rp_ack;
  wire [31:0] rp_rdata;
  wire [19:0] scan_out;

  edec dut (
    .clk(clk),
    .rst_n(rst_n),
    .bs_valid(bs_valid),
    .bs_ready(bs_ready),
    .bs_data(bs_data),
    .bs_lane(bs_lane),
    .bs_sub(bs_sub),
    .bs_room(bs_room),
    .pm_valid(pm_valid),
    .pm_ready(pm_ready),
    .pm_lane(pm_lane),
    .pm_addr(pm_addr),
    .pm_data(pm_data),
    .lat_valid(lat_valid),
    .lat_ready(lat_ready),
    .lat_data(lat_data),
    .lat_lane(lat_lane),
    .lat_addr(lat_addr),
    .lat_last(lat_last),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // CHECKS
  int errors = 0;
  bit checking = 1'b0;

  task automatic flag(input string name);
    errors = errors + 1;
    if (errors <= 20)
      $display("XPROP FAIL t=%0.3f ns: %s is X or Z", $realtime, name);
  endtask

  task automatic check_outputs();
    if ((^bs_ready) === 1'bx) flag("bs_ready");
    if ((^bs_room) === 1'bx) flag("bs_room");
    if ((^pm_ready) === 1'bx) flag("pm_ready");
    if ((^lat_valid) === 1'bx) flag("lat_valid");
    if ((^lat_last) === 1'bx) flag("lat_last");
    if ((^rp_ack) === 1'bx) flag("rp_ack");
  endtask

  always @(negedge clk)
    if (checking)
      check_outputs();

  always @(negedge rp_clk)
    if (checking)
      check_outputs();

  // STIMULUS
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(negedge rp_clk);
    rp_req = 1'b1;
    rp_write = write;
    rp_addr = addr;
    rp_wdata = data;
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited = waited + 1;
    end while (rp_ack !== 1'b1 && waited < 200);
    if (waited >= 200)
      $display("XPROP NOTE: no acknowledge for address %03x", addr);
    @(negedge rp_clk);
    rp_req = 1'b0;
  endtask

  task automatic send_chunk(input int lane, input int sub, input logic [63:0] data);
    int waited;
    waited = 0;
    @(negedge clk);
    while (bs_room[3 * lane + sub] !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited = waited + 1;
    end
    bs_valid = 1'b1;
    bs_lane = 3'(lane);
    bs_sub = 2'(sub);
    bs_data = data;
    while (bs_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited = waited + 1;
    end
    @(negedge clk);
    bs_valid = 1'b0;
  endtask

  task automatic write_map(input int lane, input int addr, input logic [127:0] data);
    int waited;
    waited = 0;
    @(negedge clk);
    pm_valid = 1'b1;
    pm_lane = 3'(lane);
    pm_addr = 8'(addr);
    pm_data = data;
    while (pm_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited = waited + 1;
    end
    @(negedge clk);
    pm_valid = 1'b0;
  endtask

  initial begin
    // both resets have acted by the specification's minimum length
    #25.0;
    checking = 1'b1;
    #5.2;
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    #20.0;

    // register traffic, chunks, map writes and a flush
    access(1'b0, 12'h000, 32'd0);
    access(1'b1, 12'h004, 32'h12345678);
    access(1'b0, 12'h004, 32'd0);
    access(1'b0, 12'h002, 32'd0);
    for (int sub = 0; sub < 3; sub++)
      send_chunk(0, sub, 64'h0123456789ABCDEF);
    send_chunk(7, 0, 64'hFFFFFFFFFFFFFFFF);
    for (int addr = 0; addr < 4; addr++)
      write_map(1, addr, {8{16'h0310}});
    access(1'b1, 12'h001, 32'h00000400);
    access(1'b0, 12'h003, 32'd0);
    access(1'b0, 12'h002, 32'd0);

    // each reset alone, then both
    #3.3 rst_n = 1'b0;
    #25.0 rst_n = 1'b1;
    #20.0;
    access(1'b0, 12'h000, 32'd0);
    #2.1 rp_rst_n = 1'b0;
    #25.0 rp_rst_n = 1'b1;
    #20.0;
    access(1'b0, 12'h002, 32'd0);
    #1.7;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    #25.0;
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    #20.0;
    access(1'b0, 12'h000, 32'd0);
    #100.0;

    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d samples with an unknown control output", errors);
    $finish;
  end

endmodule
