`timescale 1ns/1ps

module fourstate_port #(
  parameter integer PORT = 0,
  parameter integer ENTRIES = 1024
) (
  input             clk,
  input      [31:0] cycle,

  input             start,            // a rising edge plays frame set number set_index
  input      [1:0]  set_index,
  input             noise,            // random words while the rail is down, all to be dropped
  input             armed,            // outputs outside a played set must be idle or abort-only
  input             clear_aborts,
  output reg        busy,

  output reg        rx_valid,
  output reg [63:0] rx_data,
  output reg [7:0]  rx_lane_valid,
  output reg [7:0]  rx_sof,
  output reg [7:0]  rx_eof,
  output reg [3:0]  rx_chan,

  input             pb_valid,
  input      [63:0] pb_data,
  input      [7:0]  pb_lane_valid,
  input      [7:0]  pb_sof,
  input      [7:0]  pb_eof,
  input      [3:0]  pb_chan,
  input      [7:0]  pb_fcs_err,
  input      [7:0]  pb_len_err,
  input      [7:0]  pb_frame_err,
  input             pb_abort,

  output integer    compared,
  output integer    abort_only,
  output integer    errors
);

  // FRAME SETS FROM THE MODEL
  // Each entry holds the line word driven before an edge and the pb_ outputs that the model
  // shows at that edge.
  reg [255:0] frames [0:ENTRIES-1];
  reg [31:0]  sets [0:3];

  integer seed;

  initial begin
    $readmemh($sformatf("frames_port%0d.hex", PORT), frames);
    $readmemh("frame_sets.hex", sets);
    seed = 1000 + PORT;
    busy = 1'b0;
    rx_valid = 1'b0;
    rx_data = 64'd0;
    rx_lane_valid = 8'd0;
    rx_sof = 8'd0;
    rx_eof = 8'd0;
    rx_chan = 4'd0;
    compared = 0;
    abort_only = 0;
    errors = 0;
  end

  integer position = 0;
  integer last = 0;

  always @(posedge start) begin
    position = sets[2 * set_index];
    last = sets[2 * set_index] + sets[2 * set_index + 1];
    busy = 1'b1;
  end

  always @(posedge clear_aborts) begin
    abort_only = 0;
  end

  // LINE
  reg [255:0] current;

  always @(negedge clk) begin
    current = frames[position];
    if (busy) begin
      rx_valid = current[92];
      rx_lane_valid = current[91:84];
      rx_sof = current[83:76];
      rx_eof = current[75:68];
      rx_chan = current[67:64];
      rx_data = current[63:0];
    end else if (noise) begin
      rx_valid = 1'b1;
      rx_data = {$random(seed), $random(seed)};
      rx_lane_valid = $random(seed);
      rx_sof = $random(seed);
      rx_eof = $random(seed);
      rx_chan = $random(seed);
    end else begin
      rx_valid = 1'b0;
      rx_lane_valid = 8'd0;
      rx_sof = 8'd0;
      rx_eof = 8'd0;
    end
  end

  // PACKET BUFFER
  wire [127:0] expected = frames[position][255:128];
  wire [43:0]  flags = {pb_abort, pb_frame_err, pb_len_err, pb_fcs_err, pb_lane_valid, pb_sof, pb_eof};
  wire [43:0]  expected_flags = {expected[116], expected[115:68]};
  wire         expected_valid = expected[117];
  wire         data_compared = expected[118];

  always @(posedge clk) begin
    if (busy) begin
      if (pb_valid !== expected_valid || flags !== expected_flags
          || (expected_valid && pb_chan !== expected[67:64])
          || (data_compared && pb_data !== expected[63:0])) begin
        if (errors < 8) begin
          if (^{pb_valid, flags, pb_chan, pb_data} === 1'bx) begin
            $display("FAIL port %0d edge %0d: pb_ differs from the model at cycle %0d, with unknown bits",
                     PORT, position - sets[2 * set_index], cycle);
          end else begin
            $display("FAIL port %0d edge %0d: pb_ differs from the model at cycle %0d", PORT,
                     position - sets[2 * set_index], cycle);
          end
          $display("NOTE   seen     valid %b abort %b chan %h lanes %b sof %b eof %b fcs %b len %b frame %b data %h",
                   pb_valid, pb_abort, pb_chan, pb_lane_valid, pb_sof, pb_eof, pb_fcs_err, pb_len_err,
                   pb_frame_err, pb_data);
          $display("NOTE   expected valid %b abort %b chan %h lanes %b sof %b eof %b fcs %b len %b frame %b data %h",
                   expected_valid, expected[116], expected[67:64], expected[91:84], expected[83:76],
                   expected[75:68], expected[99:92], expected[107:100], expected[115:108], expected[63:0]);
        end
        errors = errors + 1;
      end
      compared = compared + expected_valid;
      position = position + 1;
      if (position == last) begin
        busy = 1'b0;
      end
    end else if (armed) begin
      if (pb_valid === 1'b1 && pb_abort === 1'b1 && flags[42:0] === 43'd0) begin
        abort_only = abort_only + 1;
      end else if (pb_valid !== 1'b0 || flags !== 44'd0) begin
        if (errors < 8) begin
          $display("FAIL port %0d cycle %0d: pb_ outside the frame sets is neither idle nor an abort-only word (valid %b abort %b lanes %b sof %b eof %b)",
                   PORT, cycle, pb_valid, pb_abort, pb_lane_valid, pb_sof, pb_eof);
        end
        errors = errors + 1;
      end
    end
  end

endmodule
