`timescale 1ns/1ps

module power_tb;

  // CLOCKS
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [31:0] cycle = 0;
  real       period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    $display("NOTE clk period %0.3f ns", period_ns);
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle % 256 == 0) begin
      $fflush;
    end
  end

  // BLOCK
  reg            rst_n = 1'b0;
  reg            presetn = 1'b0;
  reg  [7:0]     rx_valid = 8'd0;
  reg  [511:0]   rx_data = 512'd0;
  reg  [63:0]    rx_lane_valid = 64'd0;
  reg  [63:0]    rx_sof = 64'd0;
  reg  [63:0]    rx_eof = 64'd0;
  reg  [31:0]    rx_chan = 32'd0;
  wire [7:0]     pb_valid;
  wire [511:0]   pb_data;
  wire [63:0]    pb_lane_valid;
  wire [63:0]    pb_sof;
  wire [63:0]    pb_eof;
  wire [31:0]    pb_chan;
  wire [63:0]    pb_fcs_err;
  wire [63:0]    pb_len_err;
  wire [63:0]    pb_frame_err;
  wire [7:0]     pb_abort;
  reg            pt_in_valid = 1'b0;
  reg  [383:0]   pt_in_data = 384'd0;
  wire           pt_out_valid;
  wire [383:0]   pt_out_data;
  reg  [15:0]    paddr = 16'd0;
  reg            psel = 1'b0;
  reg            penable = 1'b0;
  reg            pwrite = 1'b0;
  reg  [31:0]    pwdata = 32'd0;
  wire [31:0]    prdata;
  wire           pready;
  wire           pslverr;
  wire           pwr_rx_off_req;
  reg            pwr_rx_good = 1'b1;
  reg            scan_en = 1'b0;
  reg            test_mode = 1'b0;
  reg  [7:0]     scan_in = 8'd0;
  wire [7:0]     scan_out;

  guntur_crc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_lane_valid  (rx_lane_valid),
    .rx_sof         (rx_sof),
    .rx_eof         (rx_eof),
    .rx_chan        (rx_chan),
    .pb_valid       (pb_valid),
    .pb_data        (pb_data),
    .pb_lane_valid  (pb_lane_valid),
    .pb_sof         (pb_sof),
    .pb_eof         (pb_eof),
    .pb_chan        (pb_chan),
    .pb_fcs_err     (pb_fcs_err),
    .pb_len_err     (pb_len_err),
    .pb_frame_err   (pb_frame_err),
    .pb_abort       (pb_abort),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .pwr_rx_off_req (pwr_rx_off_req),
    .pwr_rx_good    (pwr_rx_good),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // LINE TRAFFIC
  // One word per port and cycle from the model's frame streams, which end on frame
  // boundaries and so can be replayed in a loop.
  localparam integer WORDS = 4096;

  reg [95:0]  traffic [0:8*WORDS-1];
  reg [31:0]  traffic_words [0:0];
  reg [31:0]  fcs32_mask [0:7];
  reg         line_on = 1'b0;
  integer     position = 0;
  integer     port;

  initial begin
    $readmemh("traffic.hex", traffic);
    $readmemh("traffic_words.hex", traffic_words);
    $readmemh("fcs32_mask.hex", fcs32_mask);
  end

  always @(negedge clk) begin
    if (line_on) begin
      for (port = 0; port < 8; port = port + 1) begin
        {rx_valid[port], rx_lane_valid[8 * port +: 8], rx_sof[8 * port +: 8], rx_eof[8 * port +: 8],
         rx_chan[4 * port +: 4], rx_data[64 * port +: 64]} = traffic[WORDS * port + position][92:0];
      end
      position = (position + 1) % traffic_words[0];
    end else begin
      rx_valid = 8'd0;
    end
  end

  // PASS-THROUGH
  integer seed = 11;
  integer word;

  always @(negedge clk) begin
    pt_in_valid = 1'b1;
    for (word = 0; word < 12; word = word + 1) begin
      pt_in_data[32 * word +: 32] = $random(seed);
    end
  end

  // APB MASTER
  reg [31:0] read_data;

  task apb(input write, input [15:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = data;
      @(negedge pclk);
      penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && waited < 40) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      read_data = prdata;
      if (waited >= 40 || pslverr !== 1'b0) begin
        $display("FAIL cycle %0d: APB %0s %h ended with pready %b pslverr %b", cycle,
                 write ? "write" : "read", address, pready, pslverr);
        $finish;
      end
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task poll(input [15:0] address, input [31:0] bit_mask, input [31:0] value, input integer limit);
    integer tries;
    begin
      tries = 0;
      apb(1'b0, address, 32'd0);
      while ((read_data & bit_mask) !== value && tries < limit) begin
        apb(1'b0, address, 32'd0);
        tries = tries + 1;
      end
      if ((read_data & bit_mask) !== value) begin
        $display("FAIL cycle %0d: poll of %h for %h under %h, last read %h", cycle, address, value,
                 bit_mask, read_data);
        $finish;
      end
    end
  endtask

  // Register map
  localparam [15:0] CHAN_ENABLE = 16'h0000;
  localparam [15:0] CHAN_FCS32 = 16'h0004;
  localparam [15:0] LEN_MIN = 16'h0008;
  localparam [15:0] CFG_STATUS = 16'h0010;
  localparam [15:0] PWR_CTRL = 16'h8800;
  localparam [15:0] PWR_STATUS = 16'h8804;

  localparam [31:0] RX_ACTIVE = 32'h1;
  localparam [31:0] RX_OFF = 32'h2;
  localparam [31:0] APPLIED = 32'h2;

  // REGULATOR
  // Power-good follows the off request 16 cycles later and returns with its release.
  always @(posedge pwr_rx_off_req) begin
    repeat (16) @(posedge clk);
    #0.2 pwr_rx_good = 1'b0;
    $display("NOTE cycle %0d: power-good fell", cycle);
  end

  always @(negedge pwr_rx_off_req) begin
    repeat (8) @(posedge clk);
    #0.2 pwr_rx_good = 1'b1;
  end

  // Output words, as a sign that frames flow in the peak mode and not in the others
  integer delivered = 0;
  integer window_start = 0;
  reg     finished = 1'b0;
  integer bit_index;

  always @(posedge clk) begin
    if ($time > 0 && window_start > 0 && !finished) begin
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        delivered = delivered + (pb_valid[bit_index] === 1'b1);
      end
    end
  end

  // MAIN SEQUENCE
  reg [8*16-1:0] mode;
  reg [8*256-1:0] dump_file;
  integer settle;
  integer window_ns;
  integer tile;
  integer cycle_limit;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "peak";
    end
    if (!$value$plusargs("settle=%d", settle)) begin
      settle = 200;
    end
    if (!$value$plusargs("window_ns=%d", window_ns)) begin
      window_ns = 2000;
    end
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "activity.vcd";
    end
    if (mode != "peak" && mode != "idle" && mode != "standby") begin
      $display("FAIL unknown mode %0s", mode);
      $finish;
    end

    // RESET
    fork
      begin
        repeat (64) @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        #2 presetn = 1'b1;

        // The first access phase must begin 4 pclk edges after presetn rises (guntur-crc
        // interface, section Ports after a reset), and the apb task's setup phase gives the
        // fourth. With clk at 0.8 ns the 64 cycles of rst_n end before the third.
        repeat (3) @(posedge pclk);
      end
    join

    // CONFIGURATION OF THE PEAK WORKLOAD
    for (tile = 0; tile < 8; tile = tile + 1) begin
      apb(1'b1, 16'h1000 * tile + CHAN_ENABLE, 32'h0000FFFF);
      apb(1'b1, 16'h1000 * tile + CHAN_FCS32, fcs32_mask[tile]);
      apb(1'b1, 16'h1000 * tile + LEN_MIN, 32'd5);
    end
    poll(PWR_STATUS, RX_ACTIVE, RX_ACTIVE, 40);
    poll(16'h7000 + CFG_STATUS, 32'h3, APPLIED, 20);
    $display("NOTE cycle %0d: active and configured", cycle);

    if (mode == "peak") begin
      @(negedge clk);
      line_on = 1'b1;
    end else if (mode == "standby") begin
      apb(1'b1, PWR_CTRL, 32'h1);
      poll(PWR_STATUS, 32'h7, RX_OFF, 400);
      if (pwr_rx_good !== 1'b0) begin
        $display("FAIL cycle %0d: sequencer in OFF with power-good still high", cycle);
        $finish;
      end
    end
    $display("NOTE cycle %0d: %0s mode reached", cycle, mode);

    // ACTIVITY WINDOW
    repeat (settle) @(posedge clk);
    #0.25;
    window_start = cycle;
    $dumpfile(dump_file);
    `include "power_scopes.vh"
    #(window_ns);
    finished = 1'b1;
    $dumpflush;
    $display("NOTE window of %0d ns from cycle %0d to cycle %0d, %0s mode, pb_valid words seen %0d",
             window_ns, window_start, cycle, mode, delivered);
    $display("DONE %0s", mode);
    $finish;
  end

  initial begin
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      cycle_limit = 20000;
    end
    wait (cycle == cycle_limit);
    $display("FAIL simulation cycle limit of %0d reached", cycle_limit);
    $finish;
  end

endmodule
