// Word assembly of one lane and the output FIFO toward the packer.
module edec_lane_words (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic         job_clear,
  input  logic [8:0]   len,
  // claims from loop stage 1
  input  logic         claim,
  input  logic [1:0]   claim_substream,
  input  logic [7:0]   claim_address,
  output logic         output_credit,
  output logic         words_idle,
  // finished latents from loop stage 3
  input  logic         latent_valid,
  input  logic [1:0]   latent_substream,
  input  logic         latent_negative,
  input  logic [15:0]  latent_magnitude,
  input  logic [5:0]   latent_mean,
  input  logic         latent_word_end,
  input  logic         refill_pending,
  // finished words
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [7:0]   out_addr,
  output logic         out_last
);

  localparam int SUBSTREAMS = 3;
  localparam int BUFFER     = 4;
  localparam int WORDS      = BUFFER + 1;  // three in assembly, two finished

  // Two finished words can wait for the packer while every substream
  // assembles its next one. The substreams finish their words in
  // consecutive cycles and the merge takes one word of a lane a round, so
  // with one place fewer the ring stalls when several lanes finish together.

  logic test_enable;

  assign test_enable = scan_en | rst;

  // WRITE-BACK REGISTER
  logic        done_valid;
  logic [1:0]  done_substream;
  logic        done_negative;
  logic [15:0] done_magnitude;
  logic [5:0]  done_mean;
  logic        done_word_end;

  always_ff @(posedge clk) begin
    if (rst | job_clear) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= latent_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_substream <= latent_substream;
    done_negative  <= latent_negative;
    done_magnitude <= latent_magnitude;
    done_mean      <= latent_mean;
    done_word_end  <= latent_word_end;
  end

  // LATENT VALUE
  logic signed [17:0] coded;
  logic signed [17:0] sum;
  logic [15:0]        value;

  assign coded = done_negative ? -$signed({2'b00, done_magnitude}) : $signed({2'b00, done_magnitude});
  assign sum   = coded + 18'($signed(done_mean));

  always_comb begin
    if (sum > 18'sd32767) begin
      value = 16'h7FFF;
    end else if (sum < -18'sd32768) begin
      value = 16'h8000;
    end else begin
      value = sum[15:0];
    end
  end

  // ASSEMBLY BUFFERS
  logic [127:0] assembly [SUBSTREAMS];
  logic [7:0]   assembly_address [SUBSTREAMS];
  logic [127:0] finished_data;
  logic [7:0]   finished_address;
  logic         push;
  logic         finished_last;
  logic [8:0]   completed;

  for (genvar sub = 0; sub < SUBSTREAMS; sub++) begin : g_assembly
    logic data_clock;
    logic address_clock;

    edec_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (done_valid & (done_substream == 2'(sub))),
      .test_enable (test_enable),
      .gated_clk   (data_clock)
    );

    edec_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (claim & (claim_substream == 2'(sub))),
      .test_enable (test_enable),
      .gated_clk   (address_clock)
    );

    // Each substream's registers stand on their own, so that no tool reads
    // an array written on several gated clocks.
    logic [127:0] stored_data;
    logic [7:0]   stored_address;

    // Latents shift in from the top, so latent 0 ends in bits 15:0
    always_ff @(posedge data_clock) begin
      stored_data <= {value, stored_data[127:16]};
    end

    always_ff @(posedge address_clock) begin
      stored_address <= claim_address;
    end

    assign assembly[sub]         = stored_data;
    assign assembly_address[sub] = stored_address;
  end

  always_comb begin
    finished_data    = {value, assembly[0][127:16]};
    finished_address = assembly_address[0];
    for (int index = 1; index < SUBSTREAMS; index++) begin
      if (done_substream == 2'(index)) begin
        finished_data    = {value, assembly[index][127:16]};
        finished_address = assembly_address[index];
      end
    end
  end

  assign push          = done_valid & done_word_end;
  assign finished_last = completed == len - 9'd1;

  always_ff @(posedge clk) begin
    if (rst | job_clear | job_start) begin
      completed <= 9'd0;
    end else if (push) begin
      completed <= completed + 9'd1;
    end
  end

  // OUTPUT FIFO
  // The output register is the head, and the buffer behind it is a ring of gated entries.
  logic [136:0] buffer [BUFFER];
  logic [2:0]   buffer_head;
  logic [2:0]   buffer_tail;
  logic [2:0]   buffer_count;
  logic         leave;
  logic         out_free;
  logic         out_load;
  logic         out_from_push;
  logic         buffer_push;
  logic         buffer_pop;
  logic [136:0] pushed;
  logic [136:0] out_next;
  logic         out_clock;
  logic         out_full;
  logic         last_held;

  assign pushed        = {finished_last, finished_address, finished_data};
  assign out_valid     = out_full & ~last_held;
  assign leave         = out_valid & out_ready;
  assign out_free      = ~out_full | leave;
  assign buffer_pop    = out_free & (buffer_count != 3'd0);
  assign out_from_push = out_free & (buffer_count == 3'd0) & push;
  assign out_load      = buffer_pop | out_from_push;
  assign buffer_push   = push & ~out_from_push;
  assign out_next      = buffer_pop ? buffer[buffer_head] : pushed;

  for (genvar entry = 0; entry < BUFFER; entry++) begin : g_buffer
    logic entry_clock;

    edec_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_push & (buffer_tail == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    logic [136:0] stored_word;

    always_ff @(posedge entry_clock) begin
      stored_word <= pushed;
    end

    assign buffer[entry] = stored_word;
  end

  always_ff @(posedge clk) begin
    if (rst | job_clear) begin
      buffer_head  <= 3'd0;
      buffer_tail  <= 3'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= (buffer_tail == 3'(BUFFER - 1)) ? 3'd0 : buffer_tail + 3'd1;
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == 3'(BUFFER - 1)) ? 3'd0 : buffer_head + 3'd1;
      end
      buffer_count <= buffer_count + {2'b00, buffer_push} - {2'b00, buffer_pop};
    end
  end

  edec_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    {out_last, out_addr, out_data} <= out_next;
  end

  always_ff @(posedge clk) begin
    if (rst | job_clear) begin
      out_full <= 1'b0;
    end else if (out_free) begin
      out_full <= out_load;
    end
  end

  // LAST WORD HOLD
  // The job's last word waits until every substream has taken its final
  // refill bits, so that a chunk holding only those bits is consumed by this
  // job and never by the next.
  assign last_held = out_last & refill_pending;

  // OUTPUT CREDITS
  // A claim reserves a place, so a finished word always finds room.
  logic [2:0] reserved;

  always_ff @(posedge clk) begin
    if (rst | job_clear) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'b00, claim} - {2'b00, leave};
    end
  end

  assign output_credit = reserved < 3'(WORDS);
  assign words_idle    = reserved == 3'd0;

endmodule
