// Tail substream packer: sign and tail fields, LSB first, into 128-bit words.
// A field is shifted to the fill position and ORed into the open word; bits past
// bit 127 start the next word. At brick end the open word goes out with TLAST and
// the keep of its used bytes, or a single pad byte when the brick had no tail bits.
// A word filled to exactly 128 bits is held until a later field with bits, or the
// brick's end, shows whether it is the brick's last word.

module gazelle_tail_packer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tail_valid,
  output logic         tail_ready,
  input  logic [5:0]   tail_k,
  input  logic         tail_sign,
  input  logic [30:0]  tail_bits,
  input  logic         tail_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,

  output logic         busy
);

  logic [127:0] word_q;
  logic [6:0]   fill_q;
  logic         has_bits_q;
  logic         full_q;
  logic         final_pending_q;

  logic [31:0]  field;
  logic [158:0] shifted;
  logic [127:0] merged;
  logic [7:0]   total;
  logic         accept;
  logic         push;
  logic [127:0] push_data;
  logic [15:0]  push_keep;
  logic         push_last;
  logic         exact;
  logic [15:0]  total_keep;
  logic [15:0]  fill_keep;

  logic [1:0][127:0] entry_data;
  logic [1:0][15:0]  entry_keep;
  logic [1:0]        entry_last;
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic [1:0]   count_q;

  assign tail_ready = !final_pending_q && (count_q != 2'd2);
  assign accept = tail_valid && tail_ready;

  // Field placement
  assign field = (tail_k == 6'd0) ? 32'd0 : {tail_bits, tail_sign};
  assign shifted = {127'd0, field} << fill_q;
  assign merged = word_q | shifted[127:0];
  assign total = {1'b0, fill_q} + {2'b00, tail_k};
  assign exact = (total == 8'd128);

  // Used bytes of a closing word
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      total_keep[j] = (total > 8'(8 * j));
      fill_keep[j] = (fill_q > 7'(8 * j));
    end
  end

  // Word to push
  always_comb begin
    push = 1'b0;
    push_data = merged;
    push_keep = 16'hFFFF;
    push_last = 1'b0;
    if (final_pending_q) begin
      push = (count_q != 2'd2);
      push_data = word_q;
      push_keep = fill_keep;
      push_last = 1'b1;
    end else if (accept) begin
      if (full_q) begin
        push = (tail_k != 6'd0) || tail_last;
        push_data = word_q;
        push_last = tail_last && (tail_k == 6'd0);
      end else if (total[7]) begin
        push = !exact || tail_last;
        push_last = tail_last && exact;
      end else if (tail_last) begin
        push = 1'b1;
        push_last = 1'b1;
        if (!has_bits_q && (tail_k == 6'd0)) begin
          push_keep = 16'h0001;
        end else begin
          push_keep = total_keep;
        end
      end
    end
  end

  // Open word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q <= 128'd0;
      fill_q <= 7'd0;
      has_bits_q <= 1'b0;
      full_q <= 1'b0;
      final_pending_q <= 1'b0;
    end else if (final_pending_q) begin
      if (push) begin
        word_q <= 128'd0;
        fill_q <= 7'd0;
        final_pending_q <= 1'b0;
      end
    end else if (accept) begin
      if (tail_last) begin
        has_bits_q <= 1'b0;
      end else if (tail_k != 6'd0) begin
        has_bits_q <= 1'b1;
      end
      if (full_q) begin
        if (tail_k != 6'd0) begin
          word_q <= shifted[127:0];
          fill_q <= total[6:0];
          full_q <= 1'b0;
          final_pending_q <= tail_last;
        end else if (tail_last) begin
          word_q <= 128'd0;
          full_q <= 1'b0;
        end
      end else if (exact && !tail_last) begin
        word_q <= merged;
        fill_q <= 7'd0;
        full_q <= 1'b1;
      end else if (total[7]) begin
        word_q <= {97'd0, shifted[158:128]};
        fill_q <= total[6:0];
        final_pending_q <= tail_last && (total[6:0] != 7'd0);
      end else if (tail_last) begin
        word_q <= 128'd0;
        fill_q <= 7'd0;
      end else begin
        word_q <= merged;
        fill_q <= total[6:0];
      end
    end
  end

  // Word FIFO
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_ptr_q] <= push_data;
      entry_keep[write_ptr_q] <= push_keep;
      entry_last[write_ptr_q] <= push_last;
    end
  end

  assign out_valid = (count_q != 2'd0);
  assign out_data = entry_data[read_ptr_q];
  assign out_keep = entry_keep[read_ptr_q];
  assign out_last = entry_last[read_ptr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (push) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (out_valid && out_ready) begin
        read_ptr_q <= !read_ptr_q;
      end
      if (push && !(out_valid && out_ready)) begin
        count_q <= count_q + 2'd1;
      end else if (!push && out_valid && out_ready) begin
        count_q <= count_q - 2'd1;
      end
    end
  end

  assign busy = (fill_q != 7'd0) || has_bits_q || full_q || final_pending_q || (count_q != 2'd0);

endmodule
