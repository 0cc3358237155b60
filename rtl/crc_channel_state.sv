// Per-channel residue, length and frame flags, updated once per word.
module crc_channel_state
  import crc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_request,
  input  logic        stop,
  input  logic [15:0] chan_enable,

  input  pair_t       prefix [8],
  input  logic        prefix_accept,
  input  logic        prefix_drop,
  input  logic        prefix_fcs32,
  input  logic [63:0] prefix_data,
  input  logic [7:0]  prefix_lane_valid,
  input  logic [7:0]  prefix_sof,
  input  logic [3:0]  prefix_chan,
  input  logic [15:0] prefix_chan_select,

  input  logic        scan_any_sof,
  input  logic        scan_cut,
  input  logic        scan_carried_open_end,
  input  logic        scan_new_open_end,
  input  logic [7:0]  scan_new_inside,
  input  logic [7:0]  scan_new_end,
  input  logic [7:0]  scan_forced_end,
  input  logic [7:0]  scan_carried_inside,
  input  logic [7:0]  scan_carried_end,
  input  logic [7:0]  scan_invalid_run,
  input  logic [3:0]  scan_distance [8],

  output pair_t       check_prefix [8],
  output logic        check_valid,
  output logic        check_abort,
  output logic [3:0]  check_chan,
  output logic [63:0] check_data,
  output logic [7:0]  check_lane_valid,
  output logic [7:0]  check_sof,
  output logic [7:0]  check_eof,
  output logic [7:0]  check_forced,
  output logic [7:0]  check_carried,
  output logic [7:0]  check_invalid_run,
  output logic [3:0]  check_distance [8],
  output logic        check_word_fcs32,
  output logic [31:0] check_residue,
  output logic [15:0] check_length,
  output logic        check_error,
  output logic        check_fcs32
);

  localparam pair_matrix_t ADVANCE_WORD = advance_matrix(8);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_request;
  end

  // CHANNEL STATE
  // The per-channel words are packed arrays, so that synthesis names every bit as the RTL
  // does. As unpacked arrays they were mapped as memories, whose flops carry one flat index.
  logic [15:0][31:0] residue_q;
  logic [15:0][15:0] length_q;
  logic [15:0] error_q;
  logic [15:0] fcs32_q;
  logic [15:0] in_frame_q;
  logic [15:0] flush_q;

  // READ
  logic [31:0] read_residue;
  logic [15:0] read_length;
  logic        read_error;
  logic        read_fcs32;
  logic        read_in_frame;
  logic        read_flush;

  always_comb begin
    read_residue = '0;
    read_length = '0;
    for (int chan = 0; chan < 16; chan++) begin
      read_residue = read_residue | (residue_q[chan] & {32{prefix_chan_select[chan]}});
      read_length = read_length | (length_q[chan] & {16{prefix_chan_select[chan]}});
    end
  end

  assign read_error = |(error_q & prefix_chan_select);
  assign read_fcs32 = |(fcs32_q & prefix_chan_select);
  assign read_in_frame = |(in_frame_q & prefix_chan_select);
  assign read_flush = |(flush_q & prefix_chan_select);

  // NEXT RESIDUE
  // An FCS-16 frame never reads bits 31:16, so those bits take the FCS-32 term without
  // a select.
  pair_t       advanced;
  pair_t       start_value;
  logic [31:0] carried_residue;
  logic [31:0] start_residue;
  logic [31:0] next_residue;

  assign advanced = apply(ADVANCE_WORD, spread(read_residue));
  assign carried_residue[31:16] = advanced[47:32] ^ prefix[7][47:32];
  assign carried_residue[15:0] = read_fcs32 ? advanced[31:16] ^ prefix[7][31:16] : advanced[15:0] ^ prefix[7][15:0];

  assign start_value = START[scan_distance[7]] ^ prefix[7];
  assign start_residue[31:16] = start_value[47:32];
  assign start_residue[15:0] = prefix_fcs32 ? start_value[31:16] : start_value[15:0];

  assign next_residue = scan_any_sof ? start_residue : carried_residue;

  // NEXT LENGTH AND FLAGS
  logic [15:0] next_length;
  logic        next_error;
  logic        next_fcs32;
  logic        next_in_frame;
  logic        word_abort;

  assign next_length = scan_any_sof ? {12'd0, scan_distance[7]} : saturating_add(read_length, 4'd8);
  assign next_error = scan_invalid_run[7] | (~scan_any_sof & read_error);
  assign next_fcs32 = scan_any_sof ? prefix_fcs32 : read_fcs32;
  assign next_in_frame = scan_new_open_end | (read_in_frame & scan_carried_open_end);
  assign word_abort = read_flush | (read_in_frame & scan_cut);

  // ABORT-ONLY SLOT
  // A slot without an accepted word closes one channel: the dropped word's own channel
  // first, else the lowest channel waiting for an abort.
  logic [15:0] needs_abort;
  logic [15:0] lowest_abort;
  logic [15:0] abort_select;
  logic [3:0]  lowest_chan;
  logic        drop_abort;
  logic        abort_only;

  assign needs_abort = flush_q | (in_frame_q & (~chan_enable | {16{stop}}));
  assign drop_abort = prefix_drop & (read_in_frame | read_flush);

  always_comb begin
    lowest_chan = 4'd0;
    for (int chan = 0; chan < 16; chan++) begin
      lowest_abort[chan] = needs_abort[chan] & ~|(needs_abort & ((16'(1) << chan) - 16'd1));
      if (lowest_abort[chan]) begin
        lowest_chan = lowest_chan | 4'(chan);
      end
    end
  end

  assign abort_select = drop_abort ? prefix_chan_select : lowest_abort;
  assign abort_only = ~reset_q & ~prefix_accept & (drop_abort | |needs_abort);

  // STATE UPDATE
  always_ff @(posedge clk) begin
    for (int chan = 0; chan < 16; chan++) begin
      if (reset_q) begin
        in_frame_q[chan] <= 1'b0;
        flush_q[chan] <= 1'b1;
      end else if (prefix_accept & prefix_chan_select[chan]) begin
        in_frame_q[chan] <= next_in_frame;
        flush_q[chan] <= 1'b0;
      end else if (abort_only & abort_select[chan]) begin
        in_frame_q[chan] <= 1'b0;
        flush_q[chan] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int chan = 0; chan < 16; chan++) begin
      if (prefix_accept & prefix_chan_select[chan]) begin
        residue_q[chan] <= next_residue;
        length_q[chan] <= next_length;
        error_q[chan] <= next_error;
        fcs32_q[chan] <= next_fcs32;
      end
    end
  end

  // LANE STATUS
  logic [7:0] in_frame_lane;
  logic [7:0] real_end;

  assign in_frame_lane = scan_new_inside | (scan_carried_inside & {8{read_in_frame}});
  assign real_end = scan_new_end | (scan_carried_end & {8{read_in_frame}});

  // S4 REGISTER
  always_ff @(posedge clk) begin
    if (reset_q) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= prefix_accept | abort_only;
    end
  end

  // Lane flags and the channel are cleared outside accepted words, so they settle to
  // zero while the reset holds and need no reset of their own.
  always_ff @(posedge clk) begin
    if (prefix_accept) begin
      check_abort <= word_abort;
      check_chan <= prefix_chan;
    end else if (abort_only) begin
      check_abort <= 1'b1;
      check_chan <= drop_abort ? prefix_chan : lowest_chan;
    end else begin
      check_abort <= 1'b0;
      check_chan <= 4'd0;
    end
    check_lane_valid <= in_frame_lane & prefix_lane_valid & {8{prefix_accept}};
    check_sof <= prefix_sof & {8{prefix_accept}};
    check_eof <= (real_end | scan_forced_end) & {8{prefix_accept}};
  end

  always_ff @(posedge clk) begin
    check_prefix <= prefix;
    check_data <= prefix_data;
    check_forced <= scan_forced_end;
    check_carried <= scan_carried_inside;
    check_invalid_run <= scan_invalid_run;
    check_distance <= scan_distance;
    check_word_fcs32 <= prefix_fcs32;
    check_residue <= read_residue;
    check_length <= read_length;
    check_error <= read_error;
    check_fcs32 <= read_fcs32;
  end

endmodule
