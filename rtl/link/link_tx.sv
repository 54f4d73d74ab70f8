module link_tx
  import tf_pkg::*;
#(
  parameter int DEPTH = 16
) (
  // core domain
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         in_strobe,
  input  logic [11:0]                  in_bx,
  input  track_t [NUM_TRACKS-1:0]      in_tracks,
  input  logic [11:0]                  bx_counter,
  input  logic [1:0]                   bx_phase,
  input  logic                         bx_valid,

  // spy port, core domain
  output logic                         spy_strobe,
  output logic [11:0]                  spy_bx,
  output logic [OUT_FRAME_BITS-1:0]    spy_frame,

  // launch-phase alignment, control domain
  input  logic                         control_clk,
  input  logic                         control_rst,
  input  logic                         align_enable,
  output logic                         launch_ok,
  output logic [7:0]                   launch_attempts,

  // configuration, held while running
  input  logic [11:0]                  launch_latency,
  input  logic                         training,

  // tx clocks
  input  logic                         tx_edge_clk,
  input  logic                         tx_word_clk,
  input  logic                         tx_marker_clk,
  input  logic                         tx_sample_clk,
  input  logic                         word_rst,
  input  logic                         marker_rst,
  output logic                         tx_eclk_stop,
  output logic                         tx_div_reset,

  // status, word and marker domains
  output logic                         crossing_aligned,
  output logic                         late,
  output logic                         bx_error,
  output logic                         publish_error,

  output logic [OUT_PAIRS-1:0]         tx_pairs
);

  localparam int SLOT_BITS = $clog2(DEPTH);

  // CRC-8 of the 104 bits above the CRC, as one XOR per CRC bit
  // The CRC is affine in its input, so each bit is the CRC of zeros plus the XOR of
  // the input bits in its mask. The masks come from the serial definition.
  localparam int PAYLOAD_BITS = OUT_FRAME_BITS - 8;

  function automatic logic [7:0] serial_crc(input logic [PAYLOAD_BITS-1:0] bits, input logic [7:0] init);
    logic [7:0] crc;
    crc = init;
    for (int b = PAYLOAD_BITS - 1; b >= 0; b--)
      crc = crc8_step(crc, bits[b]);
    return crc;
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] crc_mask(input logic [2:0] k);
    logic [PAYLOAD_BITS-1:0] mask;
    logic [7:0]              column;
    for (int b = 0; b < PAYLOAD_BITS; b++) begin
      column  = serial_crc(PAYLOAD_BITS'(1) << b, 8'h00);
      mask[b] = column[k];
    end
    return mask;
  endfunction

  localparam logic [PAYLOAD_BITS-1:0] CRC_MASK0 = crc_mask(3'd0);
  localparam logic [PAYLOAD_BITS-1:0] CRC_MASK1 = crc_mask(3'd1);
  localparam logic [PAYLOAD_BITS-1:0] CRC_MASK2 = crc_mask(3'd2);
  localparam logic [PAYLOAD_BITS-1:0] CRC_MASK3 = crc_mask(3'd3);
  localparam logic [PAYLOAD_BITS-1:0] CRC_MASK4 = crc_mask(3'd4);
  localparam logic [PAYLOAD_BITS-1:0] CRC_MASK5 = crc_mask(3'd5);
  localparam logic [PAYLOAD_BITS-1:0] CRC_MASK6 = crc_mask(3'd6);
  localparam logic [PAYLOAD_BITS-1:0] CRC_MASK7 = crc_mask(3'd7);
  localparam logic [7:0]              CRC_ZERO  = serial_crc('0, CRC_INIT);

  function automatic logic [7:0] frame_crc(input logic [PAYLOAD_BITS-1:0] bits);
    return CRC_ZERO ^ {^(bits & CRC_MASK7), ^(bits & CRC_MASK6), ^(bits & CRC_MASK5), ^(bits & CRC_MASK4),
                       ^(bits & CRC_MASK3), ^(bits & CRC_MASK2), ^(bits & CRC_MASK1), ^(bits & CRC_MASK0)};
  endfunction

  // TX buffer, written with the CRC at the end of the strobe cycle
  // Each entry holds the frame and the top bits of its crossing number. The
  // header carries the low eight.
  localparam int ENTRY_BITS = OUT_FRAME_BITS + 4;

  logic [ENTRY_BITS-1:0]     buffer [DEPTH];
  logic                      write;
  logic [SLOT_BITS-1:0]      write_slot;
  logic [PAYLOAD_BITS-1:0]   payload;
  logic [OUT_FRAME_BITS-1:0] write_frame;

  assign write       = in_strobe && in_bx < 12'(GAP_FIRST);
  assign write_slot  = in_bx[SLOT_BITS-1:0];
  assign payload     = {in_bx[7:0], in_tracks[0], in_tracks[1], in_tracks[2]};
  assign write_frame = {payload, frame_crc(payload)};

  always_ff @(posedge core_clk)
    if (write)
      buffer[write_slot] <= {in_bx[11:8], write_frame};

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)
      spy_strobe <= 1'b0;
    else
      spy_strobe <= write;
  end

  always_ff @(posedge core_clk) begin
    if (write) begin
      spy_bx    <= in_bx;
      spy_frame <= write_frame;
    end
  end

  // written tag per entry: a valid bit and the lap of its crossing, N[5:4] in Gray code
  // The tag is written with the entry. Every valid bit is cleared while the counter is not
  // valid, as in a core reset, so that no entry written before can stand in for a crossing
  // after it. The tags have no other reset.
  typedef logic [2:0] tag_t;

  function automatic logic [1:0] gray(input logic [1:0] value);
    return value ^ {1'b0, value[1]};
  endfunction

  tag_t [DEPTH-1:0] written_tag_xfer_q;

  initial written_tag_xfer_q = '0;

  always_ff @(posedge core_clk)
    if (!bx_valid)
      written_tag_xfer_q <= written_tag_xfer_q & {DEPTH{3'b011}};
    else if (write)
      written_tag_xfer_q[write_slot] <= {1'b1, gray(in_bx[SLOT_BITS+1 -: 2])};

  function automatic logic [11:0] crossing_add(input logic [11:0] value, input logic [1:0] step);
    logic [12:0] sum;
    sum = 13'(value) + 13'(step);
    return sum >= 13'(ORBIT_LENGTH) ? 12'(sum - 13'(ORBIT_LENGTH)) : sum[11:0];
  endfunction

  // local crossing number for the marker domain, taken on the edge that ends core
  // phase 0, half a crossing away from the marker edge
  // A bc0 load that moves the running counter flips bx_moved with the new number, so the
  // marker domain takes the break as a move and goes on without training.
  logic [11:0] bx_publish_xfer_q;
  logic        bx_publish_valid_xfer_q;
  logic        bx_moved_xfer_q;

  initial bx_moved_xfer_q = 1'b0;

  always_ff @(posedge core_clk)
    if (bx_phase == 2'd0) begin
      bx_publish_xfer_q       <= bx_counter;
      bx_publish_valid_xfer_q <= bx_valid;
      if (bx_valid && bx_publish_valid_xfer_q && bx_counter != crossing_add(bx_publish_xfer_q, 2'd1))
        bx_moved_xfer_q <= !bx_moved_xfer_q;
    end

  // marker domain: local crossing number of each marker crossing
  // bx_marker_q holds the number of the crossing before the previous one. A counter that
  // is not valid yet, as before its first bc0 or in a core reset, is no publish error.
  logic [11:0] bx_marker_q;
  logic        bx_marker_valid_q;
  logic        bx_marker_moved_q;
  logic [11:0] bx_marker_previous;
  logic        moved_previous;
  logic [1:0]  marker_count;
  logic        marker_valid;
  logic [11:0] crossing_xfer_q;
  logic        crossing_valid_xfer_q;

  always_ff @(posedge tx_marker_clk) begin
    bx_marker_q        <= bx_publish_xfer_q;
    bx_marker_valid_q  <= bx_publish_valid_xfer_q;
    bx_marker_moved_q  <= bx_moved_xfer_q;
    bx_marker_previous <= bx_marker_q;
    moved_previous     <= bx_marker_moved_q;
    crossing_xfer_q    <= crossing_add(bx_marker_q, 2'd2);
  end

  always_ff @(posedge tx_marker_clk or posedge marker_rst) begin
    if (marker_rst) begin
      marker_count          <= '0;
      marker_valid          <= 1'b0;
      crossing_valid_xfer_q <= 1'b0;
      publish_error         <= 1'b0;
    end else begin
      crossing_valid_xfer_q <= marker_valid;
      if (!bx_marker_valid_q) begin
        marker_count <= '0;
        marker_valid <= 1'b0;
      end else if (bx_marker_q == crossing_add(bx_marker_previous, 2'd1)) begin
        if (marker_count == 2'd3)
          marker_valid <= 1'b1;
        else
          marker_count <= marker_count + 2'd1;
      end else if (!marker_valid || bx_marker_moved_q == moved_previous) begin
        marker_count <= '0;
        marker_valid <= 1'b0;
        if (marker_valid)
          publish_error <= 1'b1;
      end
    end
  end

  // launch-phase alignment and the word cycle that opens a crossing
  logic word_zero;

  tx_launch launch (
    .control_clk  (control_clk),
    .control_rst  (control_rst),
    .align_enable (align_enable),
    .tx_eclk_stop (tx_eclk_stop),
    .tx_div_reset (tx_div_reset),
    .launch_ok    (launch_ok),
    .attempts     (launch_attempts),
    .tx_marker_clk(tx_marker_clk),
    .tx_word_clk  (tx_word_clk),
    .tx_sample_clk(tx_sample_clk),
    .word_zero    (word_zero)
  );

  // word domain: crossing number, taken on the word clock edge after the marker
  logic [11:0] crossing_sample_q;
  logic        valid_sample_q;
  logic [11:0] crossing;

  always_ff @(posedge tx_word_clk) begin
    crossing_sample_q <= crossing_xfer_q;
    valid_sample_q    <= crossing_valid_xfer_q;
  end

  always_ff @(posedge tx_word_clk or posedge word_rst) begin
    if (word_rst) begin
      crossing         <= '0;
      crossing_aligned <= 1'b0;
    end else if (word_zero) begin
      crossing         <= crossing_sample_q;
      crossing_aligned <= valid_sample_q;
    end
  end

  // input crossing to launch in the crossing after next
  // The entry is read in the first word cycle of the next crossing, its word 0 goes
  // to the serializers for the opening edge of the crossing after that.
  logic [12:0] launch_sum;
  logic [11:0] launch_bx;

  always_comb begin
    launch_sum = 13'(crossing) + 13'd2 + 13'(ORBIT_LENGTH) - 13'(launch_latency);
    if (launch_sum >= 13'(2 * ORBIT_LENGTH))
      launch_sum = launch_sum - 13'(2 * ORBIT_LENGTH);
    else if (launch_sum >= 13'(ORBIT_LENGTH))
      launch_sum = launch_sum - 13'(ORBIT_LENGTH);
  end

  always_ff @(posedge tx_word_clk)
    if (!word_zero)
      launch_bx <= launch_sum[11:0];

  // tags into the word domain
  tag_t [DEPTH-1:0] tag_sync1;
  tag_t [DEPTH-1:0] tag_sync2;

  always_ff @(posedge tx_word_clk) begin
    tag_sync1 <= written_tag_xfer_q;
    tag_sync2 <= tag_sync1;
  end

  // entry for the launch crossing
  logic [SLOT_BITS-1:0]      read_slot;
  tag_t                      read_tag;
  logic [ENTRY_BITS-1:0]     entry;
  logic                      entry_written;
  logic                      entry_current;
  logic                      gap;
  logic                      link_up;
  logic                      send_training;
  logic [OUT_FRAME_BITS-1:0] empty_frame;
  logic [OUT_FRAME_BITS-1:0] frame;

  // An entry is taken only when its synchronized tag is valid and shows the lap of the launch
  // crossing, and the entry holds that crossing. Nothing of earlier reads is kept, so a pause
  // of the reads cannot make a written entry look old. A tag bit reaches tag_sync2 a word
  // cycle or more after its write, when the entry has settled.
  assign read_slot     = launch_bx[SLOT_BITS-1:0];
  assign entry         = buffer[read_slot];
  assign read_tag      = tag_sync2[read_slot];
  assign entry_written = read_tag == {1'b1, gray(launch_bx[SLOT_BITS+1 -: 2])};
  assign entry_current = entry[ENTRY_BITS-1 -: 4] == launch_bx[11:8] &&
                         entry[OUT_FRAME_BITS-1 -: 8] == launch_bx[7:0];
  assign gap           = launch_bx >= 12'(GAP_FIRST);
  assign empty_frame   = {launch_bx[7:0], 96'd0, frame_crc({launch_bx[7:0], 96'd0})};
  assign send_training = training || !link_up || gap;
  assign frame         = entry_written && entry_current ? entry[OUT_FRAME_BITS-1:0] : empty_frame;

  // launch_ok into the word domain
  // The synchronizer and the serializer words are cleared while the divider is held, because
  // the word clock stops then and would restart with the words of before the stop. launch_ok
  // is low until the next lock, so the clear can be released at any time.
  logic serializer_reset;
  logic launch_sync1;
  logic launch_seen;

  assign serializer_reset = word_rst || tx_div_reset;

  always_ff @(posedge tx_word_clk or posedge serializer_reset) begin
    if (serializer_reset) begin
      launch_sync1 <= 1'b0;
      launch_seen  <= 1'b0;
    end else begin
      launch_sync1 <= launch_ok;
      launch_seen  <= launch_sync1;
    end
  end

  assign link_up = launch_seen && crossing_aligned;

  // The flags count once a read has found its tag valid after the link came up, because
  // the core may start to write well after the tx side is up.
  logic writes_seen;

  always_ff @(posedge tx_word_clk or posedge word_rst) begin
    if (word_rst)
      writes_seen <= 1'b0;
    else if (!link_up)
      writes_seen <= 1'b0;
    else if (word_zero && !gap && read_tag[2])
      writes_seen <= 1'b1;
  end

  always_ff @(posedge tx_word_clk or posedge word_rst) begin
    if (word_rst) begin
      late     <= 1'b0;
      bx_error <= 1'b0;
    end else if (word_zero && writes_seen && !gap) begin
      if (!entry_written)
        late <= 1'b1;
      else if (!entry_current)
        bx_error <= 1'b1;
    end
  end

  // serializer words, bit i of pair j at 7j + i
  localparam int WORD_BITS = OUT_PAIRS * 7;

  function automatic logic [WORD_BITS-1:0] frame_word(input logic [OUT_FRAME_BITS-1:0] bits, input int w);
    logic [WORD_BITS-1:0] word;
    for (int k = 0; k < WORD_BITS; k++)
      word[k] = bits[OUT_FRAME_BITS - 1 - 56 * w - k];
    return word;
  endfunction

  function automatic logic [WORD_BITS-1:0] training_word(input logic [6:0] pattern);
    logic [WORD_BITS-1:0] word;
    for (int k = 0; k < WORD_BITS; k++)
      word[k] = pattern[6 - k % 7];
    return word;
  endfunction

  // zero words, so low pairs, until launch_ok has passed its synchronizer
  logic [WORD_BITS-1:0] word_one;
  logic [WORD_BITS-1:0] serial_q;

  always_ff @(posedge tx_word_clk or posedge serializer_reset) begin
    if (serializer_reset) begin
      serial_q <= '0;
      word_one <= '0;
    end else if (word_zero) begin
      serial_q <= !launch_seen ? '0 : send_training ? training_word(TRAIN_WORD0) : frame_word(frame, 0);
      word_one <= !launch_seen ? '0 : send_training ? training_word(TRAIN_WORD1) : frame_word(frame, 1);
    end else begin
      serial_q <= word_one;
    end
  end

  // serializers
  tx_serializer serializers (
    .word_clk(tx_word_clk),
    .edge_clk(tx_edge_clk),
    .rst     (serializer_reset),
    .words   (serial_q),
    .pairs   (tx_pairs)
  );

endmodule
