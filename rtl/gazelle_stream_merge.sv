// Output stream merge of every lane's coded and tail substreams.
// A round-robin arbiter registers its grant one cycle ahead, so the ready that
// goes back to a lane comes from flops. The granted word passes into a two-entry
// output buffer whose head drives m_axis_* directly and whose free spare entry
// is the registered condition for the next transfer. Source i is substream i % 2
// of lane i / 2, which is also its TID. A head whose TID left the port in the
// cycle before waits one cycle, so no TID transfers on two consecutive edges.
module gazelle_stream_merge #(
  parameter int NUM_LANES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [2*NUM_LANES-1:0]            src_valid,
  output logic [2*NUM_LANES-1:0]            src_ready,
  input  logic [2*NUM_LANES-1:0][127:0]     src_data,
  input  logic [2*NUM_LANES-1:0][15:0]      src_keep,
  input  logic [2*NUM_LANES-1:0]            src_last,

  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,
  output logic [127:0]                      m_axis_tdata,
  output logic [15:0]                       m_axis_tkeep,
  output logic [2:0]                        m_axis_tid,
  output logic                              m_axis_tlast
);

  localparam int SOURCES = 2 * NUM_LANES;

  logic [SOURCES-1:0] grant_q;
  logic               take_q;

  logic               head_valid_q;
  logic [127:0]       head_data_q;
  logic [15:0]        head_keep_q;
  logic [2:0]         head_id_q;
  logic               head_last_q;
  logic               spare_valid_q;
  logic [127:0]       spare_data_q;
  logic [15:0]        spare_keep_q;
  logic [2:0]         spare_id_q;
  logic               spare_last_q;

  logic               transfer;
  logic [127:0]       word_data;
  logic [15:0]        word_keep;
  logic [2:0]         word_id;
  logic               word_last;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] after_grant;
  logic [SOURCES-1:0] upper;
  logic [SOURCES-1:0] upper_pick;
  logic [SOURCES-1:0] any_pick;
  logic [SOURCES-1:0] grant_next;
  logic               pop;
  logic               head_free;
  logic               spare_valid_next;
  logic               head_valid_next;
  logic               repeat_id;
  logic               out_valid_q;

  // Transfer from the granted source
  assign src_ready = grant_q & {SOURCES{take_q}};
  assign transfer = take_q & (|(grant_q & src_valid));

  always_comb begin
    word_data = '0;
    word_keep = '0;
    word_id = '0;
    word_last = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant_q[source]) begin
        word_data = word_data | src_data[source];
        word_keep = word_keep | src_keep[source];
        word_id = word_id | source[2:0];
        word_last = word_last | src_last[source];
      end
    end
  end

  // Round-robin arbiter
  // The source in transfer is left out of the next pick, because its valid
  // still shows the word that is leaving.
  assign candidates = src_valid & ~(grant_q & {SOURCES{transfer}});

  assign after_grant = ~((grant_q << 1) - 1'b1);

  assign upper = candidates & after_grant;
  assign upper_pick = upper & (~upper + 1'b1);
  assign any_pick = candidates & (~candidates + 1'b1);
  assign grant_next = (|upper) ? upper_pick : any_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else if (transfer | ~(|(grant_q & src_valid))) begin
      grant_q <= grant_next;
    end
  end

  // Output buffer
  assign m_axis_tvalid = out_valid_q & rst_n;
  assign m_axis_tdata = head_data_q;
  assign m_axis_tkeep = head_keep_q;
  assign m_axis_tid = head_id_q;
  assign m_axis_tlast = head_last_q;

  assign pop = m_axis_tvalid & m_axis_tready;
  assign head_free = ~head_valid_q | pop;
  assign spare_valid_next = head_free ? (spare_valid_q & transfer) : (spare_valid_q | transfer);
  assign head_valid_next = head_free ? (spare_valid_q | transfer) : 1'b1;

  // The word behind a popped head has the same TID
  assign repeat_id = pop & (spare_valid_q ? (spare_id_q == head_id_q) : (word_id == head_id_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b1;
      head_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
      head_keep_q <= '0;
      head_id_q <= '0;
      head_last_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      take_q <= ~spare_valid_next;
      head_valid_q <= head_valid_next;
      out_valid_q <= head_valid_next & ~repeat_id;
      if (head_free & spare_valid_q) begin
        head_keep_q <= spare_keep_q;
        head_id_q <= spare_id_q;
        head_last_q <= spare_last_q;
      end else if (head_free & transfer) begin
        head_keep_q <= word_keep;
        head_id_q <= word_id;
        head_last_q <= word_last;
      end
      spare_valid_q <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free & spare_valid_q) begin
      head_data_q <= spare_data_q;
    end else if (head_free & transfer) begin
      head_data_q <= word_data;
    end

    if (transfer & ~(head_free & ~spare_valid_q)) begin
      spare_data_q <= word_data;
      spare_keep_q <= word_keep;
      spare_id_q <= word_id;
      spare_last_q <= word_last;
    end
  end

endmodule
