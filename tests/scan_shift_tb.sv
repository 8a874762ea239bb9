`timescale 1ns/1ps

// Shift-mode bench for the stitched netlist, driven and judged by scripts/scan_shift.py.
module scan_shift_tb #(
  parameter int CHAINS = 20,
  parameter int STATE_BITS = 1
);

  // CLOCKS
  // Both clocks run at the 10 ns shift period. rp_clk rises 5 ns after clk,
  // so a bit that crosses between the domains moves on half a cycle early,
  // and a chain that crosses no longer shows its listed length.
  logic clk = 1'b0;
  logic rp_clk = 1'b0;

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [STATE_BITS-1:0] scan_state;

  // The state goes out in words, because a Verilator print takes at most 8192 bits
  localparam int WORD = 1024;
  localparam int WORDS = (STATE_BITS + WORD - 1) / WORD;
  wire [WORDS*WORD-1:0] state_words = (WORDS * WORD)'(scan_state);

  edec dut (
    .clk(clk),
    .rst_n(1'b1),
    .bs_valid(1'b0),
    .bs_ready(),
    .bs_data('0),
    .bs_lane('0),
    .bs_sub('0),
    .bs_room(),
    .pm_valid(1'b0),
    .pm_ready(),
    .pm_lane('0),
    .pm_addr('0),
    .pm_data('0),
    .lat_valid(),
    .lat_ready(1'b0),
    .lat_data(),
    .lat_lane(),
    .lat_addr(),
    .lat_last(),
    .rp_clk(rp_clk),
    .rp_rst_n(1'b1),
    .rp_req(1'b0),
    .rp_write(1'b0),
    .rp_addr('0),
    .rp_wdata('0),
    .rp_ack(),
    .rp_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_state(scan_state)
  );

  // SHIFT
  // Row k holds scan_out sampled 1 ns before the next rising edge of rp_clk
  // and of clk, each after k edges of its own clock. The last rows also
  // hold the QN of every scan flop, sampled with the rp_clk strobe.
  int cycles;
  int snapshots;
  string patterns;
  string samples;
  logic [CHAINS-1:0] pattern;
  int in_file;
  int out_file;

  task automatic write_state(int row);
    $fwrite(out_file, "state %0d ", row);
    for (int word = WORDS - 1; word >= 0; word--)
      $fwrite(out_file, "%h", state_words[word*WORD +: WORD]);
    $fwrite(out_file, "\n");
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("snapshots=%d", snapshots)
        || !$value$plusargs("patterns=%s", patterns) || !$value$plusargs("samples=%s", samples)) begin
      $display("SHIFT ERROR missing +cycles, +snapshots, +patterns or +samples");
      $finish;
    end
    in_file = $fopen(patterns, "r");
    out_file = $fopen(samples, "w");
    if (in_file == 0 || out_file == 0) begin
      $display("SHIFT ERROR cannot open %s or %s", patterns, samples);
      $finish;
    end

    for (int k = 0; k < cycles; k++) begin
      if ($fscanf(in_file, "%h\n", pattern) != 1) begin
        $display("SHIFT ERROR %s ends before cycle %0d", patterns, k);
        $finish;
      end
      #2.5 scan_in = pattern;
      #1.5 if (k > cycles - snapshots)
        write_state(k);
      $fwrite(out_file, "out %0d %h ", k, scan_out);
      #1 rp_clk = 1'b1;
      clk = 1'b0;
      #4 $fwrite(out_file, "%h\n", scan_out);
      #1 clk = 1'b1;
      rp_clk = 1'b0;
    end

    // Both clocks have risen exactly cycles times here
    #4 write_state(cycles);
    $fwrite(out_file, "out %0d %h %h\n", cycles, scan_out, scan_out);
    $fwrite(out_file, "done\n");
    $fclose(out_file);
    $finish;
  end

endmodule

// The kit's Liberty gives the clock gate no function, so read_liberty skips it.
// Latch open while CLK is low, as latch_posedge_precontrol.
// DELAY_PS skews the gated clock behind its root. scripts/scan_shift.py sets
// it per instance, at most 2 ns along any clock path, so that a chain that
// passes to a later clock without a lockup latch loses a bit. The bound keeps
// the first flop of a chain clear of the scan_in change at 2.5 ns.
module ICGx1_ASAP7_75t_L #(
  parameter int DELAY_PS = 0
) (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch
    if (!CLK)
      open_latch = ENA | SE;

  assign #(DELAY_PS * 1ps) GCLK = CLK & open_latch;

endmodule
