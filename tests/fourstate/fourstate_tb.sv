`timescale 1ns/1ps

module fourstate_tb;

  // CLOCKS
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [31:0] cycle = 0;

  real period_ns = 1.0;            // +period_ns, clk's period; force_delay counts its cycles

  initial void'($value$plusargs("period_ns=%f", period_ns));

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Logs are read while long runs go on.
  always @(posedge clk) begin
    if (cycle % 256 == 0) begin
      $fflush;
    end
  end

  // BLOCK
  reg            rst_n;
  reg            presetn;
  wire [7:0]     rx_valid;
  wire [511:0]   rx_data;
  wire [63:0]    rx_lane_valid;
  wire [63:0]    rx_sof;
  wire [63:0]    rx_eof;
  wire [31:0]    rx_chan;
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

  // Forces, state loss, random start values and counter watch, generated from the netlist
  `include "fourstate_hooks.vh"

  initial begin
    random_start;
  end

  // PORTS
  reg          start = 1'b0;
  reg  [1:0]   set_index = 2'd0;
  reg          noise = 1'b0;
  reg          armed = 1'b0;
  reg          clear_aborts = 1'b0;
  wire [7:0]   busy;
  integer      compared [0:7];
  integer      abort_only [0:7];
  integer      port_errors [0:7];

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_port
      fourstate_port #(
        .PORT (p)
      ) u_port (
        .clk           (clk),
        .cycle         (cycle),
        .start         (start),
        .set_index     (set_index),
        .noise         (noise),
        .armed         (armed),
        .clear_aborts  (clear_aborts),
        .busy          (busy[p]),
        .rx_valid      (rx_valid[p]),
        .rx_data       (rx_data[64 * p +: 64]),
        .rx_lane_valid (rx_lane_valid[8 * p +: 8]),
        .rx_sof        (rx_sof[8 * p +: 8]),
        .rx_eof        (rx_eof[8 * p +: 8]),
        .rx_chan       (rx_chan[4 * p +: 4]),
        .pb_valid      (pb_valid[p]),
        .pb_data       (pb_data[64 * p +: 64]),
        .pb_lane_valid (pb_lane_valid[8 * p +: 8]),
        .pb_sof        (pb_sof[8 * p +: 8]),
        .pb_eof        (pb_eof[8 * p +: 8]),
        .pb_chan       (pb_chan[4 * p +: 4]),
        .pb_fcs_err    (pb_fcs_err[8 * p +: 8]),
        .pb_len_err    (pb_len_err[8 * p +: 8]),
        .pb_frame_err  (pb_frame_err[8 * p +: 8]),
        .pb_abort      (pb_abort[p]),
        .compared      (compared[p]),
        .abort_only    (abort_only[p]),
        .errors        (port_errors[p])
      );
    end
  endgenerate

  // Tile configuration and counter values from the model
  reg [31:0] port_config [0:31];
  reg [31:0] port_counts [0:135];

  // Counter value sets in port_counts, 17 words per port
  localparam integer AFTER_SET0 = 0;
  localparam integer AFTER_DRAIN = 5;
  localparam integer AFTER_SET1 = 10;
  localparam integer DRAIN_ABORTS = 15;
  localparam integer OPEN_FRAMES = 16;

  initial begin
    $readmemh("port_config.hex", port_config);
    $readmemh("port_counts.hex", port_counts);
  end

  // CHECKS
  integer errors = 0;
  integer reported [0:7];
  reg     check_clk_outputs = 1'b0;
  reg     check_pclk_outputs = 1'b0;
  reg     check_clamped = 1'b0;
  reg     check_pb_known = 1'b0;
  reg     check_counters = 1'b0;
  reg     check_passthru = 1'b0;

  // Check kinds, each of which reports its first few failures
  localparam integer CLK_UNKNOWN = 0;
  localparam integer PCLK_UNKNOWN = 1;
  localparam integer CLAMP = 2;
  localparam integer COUNTER = 3;
  localparam integer PASSTHRU = 4;
  localparam integer APB = 5;
  localparam integer LINE = 6;
  localparam integer PB_UNKNOWN = 7;

  integer kind;

  initial begin
    for (kind = 0; kind < 8; kind = kind + 1) begin
      reported[kind] = 0;
    end
  end

  // Checks in different processes can fail at the same time step, so the task is automatic.
  task automatic fail(input integer check, input [8*200-1:0] text);
    begin
      errors = errors + 1;
      if (reported[check] < 8) begin
        $display("FAIL cycle %0d: %0s", cycle, text);
      end
      reported[check] = reported[check] + 1;
    end
  endtask

  wire [458:0] clk_controls = {pb_valid, pb_abort, pb_sof, pb_eof, pb_lane_valid, pb_fcs_err,
                               pb_len_err, pb_frame_err, pt_out_valid, pwr_rx_off_req, scan_out};
  wire [1117:0] pb_all = {pb_valid, pb_data, pb_lane_valid, pb_sof, pb_eof, pb_chan, pb_fcs_err,
                          pb_len_err, pb_frame_err, pb_abort};

  // The switched tile chains reach scan_out[4:0] through the block's own clamps.
  wire [1122:0] clamped_all = {pb_all, scan_out[4:0]};

  // Outputs are sampled at the edge where the next block samples them.
  always @(posedge clk) begin
    if (check_clk_outputs && ^clk_controls === 1'bx) begin
      if (reported[CLK_UNKNOWN] < 8) begin
        $display("NOTE cycle %0d: pb_valid %b pb_abort %b pt_out_valid %b pwr_rx_off_req %b scan_out %b",
                 cycle, pb_valid, pb_abort, pt_out_valid, pwr_rx_off_req, scan_out);
      end
      fail(CLK_UNKNOWN, "unknown on a clk-domain control output");
    end
    if (check_pb_known && ^pb_all === 1'bx) begin
      fail(PB_UNKNOWN, "unknown at pb_ after the power-good fall");
    end
    if (check_clamped && clamped_all !== {1123{1'b0}}) begin
      if (reported[CLAMP] < 8) begin
        $display("NOTE cycle %0d: pb_valid %b pb_abort %b pb_fcs_err %h scan_out %b", cycle, pb_valid,
                 pb_abort, pb_fcs_err, scan_out);
      end
      fail(CLAMP, "a clamped output is not 0 while the rail is down");
    end
    if (check_counters && |counter_unknown) begin
      if (reported[COUNTER] < 8) begin
        $display("NOTE cycle %0d: counters unknown on ports %b", cycle, counter_unknown);
      end
      fail(COUNTER, "a counter holds an unknown");
    end
  end

  always @(posedge pclk) begin
    if (check_pclk_outputs && ^{pready, pslverr, prdata} === 1'bx) begin
      fail(PCLK_UNKNOWN, "unknown on pready, pslverr or prdata");
    end
  end

  // PASS-THROUGH
  // A word driven before edge n must leave after edge n+9, so it is seen at edge n+10.
  localparam integer PASSTHRU_CYCLES = 10;

  reg          sent_valid [0:15];
  reg [383:0]  sent_word [0:15];
  integer      passthru_words = 0;
  integer      seed = 7;
  integer      word;

  always @(negedge clk) begin
    pt_in_valid = ({$random(seed)} % 4) != 0;
    for (word = 0; word < 12; word = word + 1) begin
      pt_in_data[32 * word +: 32] = $random(seed);
    end
    sent_valid[cycle % 16] = pt_in_valid;
    sent_word[cycle % 16] = pt_in_data;
  end

  always @(posedge clk) begin
    if (check_passthru) begin
      if (pt_out_valid !== sent_valid[(cycle - PASSTHRU_CYCLES) % 16]
          || (pt_out_valid === 1'b1 && pt_out_data !== sent_word[(cycle - PASSTHRU_CYCLES) % 16])) begin
        fail(PASSTHRU, "pass-through word differs from the one sent 10 cycles earlier");
      end else if (pt_out_valid === 1'b1) begin
        passthru_words = passthru_words + 1;
      end
    end
  end

  // APB MASTER
  // Transfers run back to back. The bus returns to idle only at a falling edge with no
  // transfer waiting.
  reg [31:0] read_data;
  reg        read_error;
  reg        apb_busy = 1'b0;
  integer    accesses = 0;

  always @(negedge pclk) begin
    if (!apb_busy) begin
      psel = 1'b0;
      penable = 1'b0;
    end
  end

  task apb(input write, input [15:0] address, input [31:0] data);
    integer waited;
    begin
      apb_busy = 1'b1;
      accesses = accesses + 1;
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
      read_error = pslverr;
      if (waited >= 40) begin
        $display("NOTE APB %0s %h: no pready", write ? "write" : "read", address);
        fail(APB, "APB access timed out");
      end
      apb_busy = 1'b0;
    end
  endtask

  // An access that must end with the given pslverr and, under mask, the given read data
  task apb_expect(input write, input [15:0] address, input [31:0] data, input [31:0] expected,
                  input [31:0] mask, input error);
    begin
      apb(write, address, data);
      if (read_error !== error || ^(read_data & mask) === 1'bx || (read_data & mask) !== (expected & mask)) begin
        $display("NOTE APB %0s %h: data %h pslverr %b, expected %h under mask %h and pslverr %b",
                 write ? "write" : "read", address, read_data, read_error, expected, mask, error);
        fail(APB, write ? "APB write wrong" : "APB read wrong");
      end
    end
  endtask

  task apb_write(input [15:0] address, input [31:0] data);
    begin
      apb_expect(1'b1, address, data, 32'd0, 32'd0, 1'b0);
    end
  endtask

  task apb_read(input [15:0] address, input [31:0] expected, input [31:0] mask);
    begin
      apb_expect(1'b0, address, 32'd0, expected, mask, 1'b0);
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
        $display("NOTE APB poll %h for %h under %h: last read %h", address, value, bit_mask, read_data);
        fail(APB, "APB poll timed out");
      end
    end
  endtask

  // Register map
  localparam [15:0] CHAN_ENABLE = 16'h0000;
  localparam [15:0] CHAN_FCS32 = 16'h0004;
  localparam [15:0] LEN_MIN = 16'h0008;
  localparam [15:0] LEN_MAX = 16'h000C;
  localparam [15:0] CFG_STATUS = 16'h0010;
  localparam [15:0] SNAPSHOT = 16'h8000;
  localparam [15:0] PWR_CTRL = 16'h8800;
  localparam [15:0] PWR_STATUS = 16'h8804;
  localparam [15:0] PWR_EVENT = 16'h8808;

  localparam [31:0] RX_ACTIVE = 32'h1;
  localparam [31:0] RX_OFF = 32'h2;
  localparam [31:0] APPLIED = 32'h2;

  task counters(input integer port, input integer offset);
    reg [15:0] base;
    integer index;
    begin
      base = SNAPSHOT + 16'h0100 * port;
      apb_write(base, 32'd0);
      for (index = 0; index < 5; index = index + 1) begin
        apb_read(base + 16'h04 * (index + 1), port_counts[17 * port + offset + index], 32'hFFFFFFFF);
      end
    end
  endtask

  // SEQUENCES
  reg regulator = 1'b0;    // the bench's regulator follows pwr_rx_off_req
  reg rail_down = 1'b0;
  integer force_delay;
  integer fall_cycle;
  integer good_cycle;
  reg     watch_wake = 1'b0;
  reg [8*16-1:0] wake_reference;

  task reset_both;
    begin
      rst_n = 1'b0;
      presetn = 1'b0;
      fork
        begin
          repeat (64) @(posedge clk);
          #0.3 rst_n = 1'b1;
          good_cycle = cycle;
          wake_reference = "rst_n rose";
          watch_wake = 1'b1;
          check_clk_outputs = 1'b1;
          check_counters = 1'b1;
          repeat (5 + PASSTHRU_CYCLES) @(posedge clk);
          check_passthru = 1'b1;
        end
        begin
          repeat (4) @(posedge pclk);
          #2 presetn = 1'b1;
          check_pclk_outputs = 1'b1;
          repeat (4) @(posedge pclk);
        end
      join
      armed = 1'b1;
    end
  endtask

  // Registers that differ from their reset values
  task configure;
    integer tile;
    begin
      for (tile = 0; tile < 8; tile = tile + 1) begin
        apb_write(16'h1000 * tile + CHAN_ENABLE, port_config[4 * tile]);
        if (port_config[4 * tile + 1] != 32'hFFFF) begin
          apb_write(16'h1000 * tile + CHAN_FCS32, port_config[4 * tile + 1]);
        end
        if (port_config[4 * tile + 2] != 32'h4) begin
          apb_write(16'h1000 * tile + LEN_MIN, port_config[4 * tile + 2]);
        end
        if (port_config[4 * tile + 3] != 32'h2580) begin
          apb_write(16'h1000 * tile + LEN_MAX, port_config[4 * tile + 3]);
        end
      end
    end
  endtask

  task play(input integer number);
    begin
      @(posedge clk);
      #0.1;
      set_index = number;
      start = 1'b1;
      @(posedge clk);
      #0.1 start = 1'b0;
      wait (busy == 8'd0);
      $display("NOTE cycle %0d: frame set %0d played", cycle, number);
    end
  endtask

  // Abort-only words seen on each port since the last call
  task expect_aborts(input integer count, input integer offset, input [8*40-1:0] text);
    integer port;
    integer wanted;
    begin
      for (port = 0; port < 8; port = port + 1) begin
        wanted = offset < 0 ? count : port_counts[17 * port + offset];
        if (abort_only[port] != wanted) begin
          $display("NOTE port %0d: %0d abort-only words in the %0s, expected %0d", port, abort_only[port],
                   text, wanted);
          fail(LINE, "wrong number of abort-only words");
        end
      end
      @(negedge clk) clear_aborts = 1'b1;
      @(negedge clk) clear_aborts = 1'b0;
    end
  endtask

  // Accesses while the rail is down, all of which must behave as in normal operation
  task registers_while_down(input [31:0] status, input [31:0] control, input [31:0] event_bits);
    begin
      apb_read(CHAN_ENABLE, port_config[0], 32'hFFFFFFFF);
      apb_read(16'h7000 + CHAN_FCS32, port_config[29], 32'hFFFFFFFF);
      apb_read(16'h3000 + LEN_MIN, port_config[14], 32'hFFFFFFFF);
      apb_read(16'h4000 + LEN_MAX, port_config[19], 32'hFFFFFFFF);
      apb_write(LEN_MAX, 32'h00001F00);
      apb_read(LEN_MAX, 32'h00001F00, 32'hFFFFFFFF);
      apb_write(16'h7000 + LEN_MIN, 32'h00000009);
      apb_read(16'h7000 + LEN_MIN, 32'h00000009, 32'hFFFFFFFF);
      apb_expect(1'b1, 16'h7000 + CFG_STATUS, 32'h3, 32'd0, 32'd0, 1'b1);
      apb_expect(1'b0, 16'h7014, 32'd0, 32'd0, 32'd0, 1'b1);

      // Configuration back to what the model uses, applied while the rail is still down
      apb_write(LEN_MAX, port_config[3]);
      apb_write(16'h7000 + LEN_MIN, port_config[30]);
      poll(CFG_STATUS, 32'h3, APPLIED, 20);
      poll(16'h7000 + CFG_STATUS, 32'h3, APPLIED, 20);

      apb_read(PWR_CTRL, control, 32'hFFFFFFFF);
      apb_read(PWR_STATUS, status, 32'hFFFFFFFF);
      apb_read(PWR_EVENT, event_bits, 32'hFFFFFFFF);
      apb_expect(1'b1, PWR_STATUS, 32'h0, 32'd0, 32'd0, 1'b1);
      apb_expect(1'b0, 16'h880C, 32'd0, 32'd0, 32'd0, 1'b1);
      apb_expect(1'b1, SNAPSHOT + 16'h0304, 32'h0, 32'd0, 32'd0, 1'b1);
      apb_expect(1'b0, 16'h9000, 32'd0, 32'd0, 32'd0, 1'b1);
    end
  endtask

  // RAIL

  task rail_off;
    begin
      switched_force;
      switched_lose_state;
      noise = 1'b1;
      rail_down = 1'b1;
      $display("NOTE cycle %0d: power-good fell at cycle %0d, switched logic forced unknown", cycle, fall_cycle);
    end
  endtask

  task rail_on;
    begin
      noise = 1'b0;
      @(negedge clk);
      switched_lose_state;
      switched_release;
      rail_down = 1'b0;

      // pb_data carries no meaning while pb_valid is 0, and it may stay unknown until words flow.
      check_pb_known = 1'b0;
      repeat (4) @(negedge clk);
      #0.3 pwr_rx_good = 1'b1;
      good_cycle = cycle;
      wake_reference = "power-good rose";
      watch_wake = 1'b1;

      // Isolation stays closed for the settling count after power-good returns.
      repeat (200) @(posedge clk);
      check_clamped = 1'b0;
    end
  endtask

  always @(posedge pwr_rx_off_req) begin
    if (regulator) begin
      repeat (16) @(posedge clk);
      #0.2 pwr_rx_good = 1'b0;
      fall_cycle = cycle;
      check_pb_known = 1'b1;
      #(force_delay * period_ns);
      check_clamped = 1'b1;
      rail_off;
    end
  end

  always @(negedge pwr_rx_off_req) begin
    if (regulator && rail_down) begin
      repeat (8) @(posedge clk);
      rail_on;
    end
  end

  // WAKE ORDER
  // Tile 0's registered controls must start the clock, release isolation under the reset,
  // release the reset and then lower pwr_stop, each once after the rail returns.
  localparam integer RESET_HOLD = 16;

  reg [3:0] power_before;
  reg [3:0] wake_steps [0:3];
  integer   wake_step;
  integer   wake_cycle [0:3];

  initial begin
    wake_steps[0] = 4'b1111;
    wake_steps[1] = 4'b1011;
    wake_steps[2] = 4'b1010;
    wake_steps[3] = 4'b0010;
  end

  always @(posedge watch_wake) begin
    wake_step = 0;
    power_before = tile_power;
    if (power_before !== 4'b1101) begin
      $display("NOTE cycle %0d: tile 0 power controls %b (stop iso clk_en srst)", cycle, power_before);
      fail(LINE, "tile controls not in WAIT_GOOD when the rail returns");
    end
  end

  always @(posedge clk) begin
    if (watch_wake && tile_power !== power_before) begin
      if (wake_step < 4 && tile_power === wake_steps[wake_step]) begin
        wake_cycle[wake_step] = cycle;
        wake_step = wake_step + 1;
      end else begin
        $display("NOTE cycle %0d: tile 0 power controls %b after %b", cycle, tile_power, power_before);
        fail(LINE, "tile controls changed out of the wake order");
      end
      power_before = tile_power;
    end
  end

  task check_wake;
    begin
      watch_wake = 1'b0;
      if (wake_step != 4) begin
        $display("NOTE cycle %0d: %0d of 4 wake steps seen", cycle, wake_step);
        fail(LINE, "wake steps missing");
      end else begin
        $display("FIGURE wake_cycles clock on %0d, isolation off %0d, reset off %0d, pwr_stop off %0d cycles after %0s",
                 wake_cycle[0] - good_cycle, wake_cycle[1] - good_cycle, wake_cycle[2] - good_cycle,
                 wake_cycle[3] - good_cycle, wake_reference);
        if (wake_cycle[1] - wake_cycle[0] < RESET_HOLD) begin
          fail(LINE, "isolation released before the reset hold ended");
        end
      end
    end
  endtask

  // AFTER A WAKE
  // The wake order, the flush of every channel, frames checked against the model and two
  // ports' counters, after a standby's wake and after the rail returns alike.
  task after_wake(input [8*40-1:0] text);
    begin
      check_wake;
      expect_aborts(16, -1, text);
      play(1);
      counters(0, AFTER_SET1);
      counters(7, AFTER_SET1);
    end
  endtask

  // MAIN SEQUENCE
  integer pb_unknown_edges;
  integer first_pb_unknown;
  integer last_pb_unknown;
  integer first_counter_unknown;
  integer measuring;
  integer port;
  integer cycle_limit;
  integer stop_after_down;
  reg [8*16-1:0] test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "reset";
    end
    if (!$value$plusargs("force_delay=%d", force_delay)) begin
      force_delay = 8;
    end
    if (!$value$plusargs("stop_after_down=%d", stop_after_down)) begin
      stop_after_down = 0;
    end
    $display("NOTE %0s run, %0d switched cells (%0d flops, %0d latches) forced, %0d flops without reset at random values, %0d counter flops watched",
             test, SWITCHED_CELLS, SWITCHED_FLOPS, SWITCHED_LATCHES, RANDOM_FLOPS, COUNTER_FLOPS);

    // BRING-UP
    reset_both;
    configure;
    poll(PWR_STATUS, RX_ACTIVE, RX_ACTIVE, 20);
    check_wake;

    // Tiles apply in the order written, and the model comparison finds any tile that did not.
    poll(16'h7000 + CFG_STATUS, 32'h3, APPLIED, 20);
    $display("NOTE cycle %0d: active and configured", cycle);
    expect_aborts(16, -1, "flush after reset");
    play(0);

    if (test == "reset") begin
      counters(0, AFTER_SET0);
    end else if (test == "standby") begin
      // STANDBY
      regulator = 1'b1;
      apb_write(PWR_CTRL, 32'h1);
      poll(PWR_STATUS, 32'h7, RX_OFF, 200);
      $display("NOTE cycle %0d: sequencer in OFF, rail down since cycle %0d", cycle, fall_cycle + force_delay);
      if (!rail_down) begin
        fail(LINE, "the rail did not drop in standby");
      end
      expect_aborts(0, DRAIN_ABORTS, "standby drain");
      registers_while_down(RX_OFF, 32'h1, 32'h0);
      for (port = 0; port < 8 && stop_after_down == 0; port = port + 1) begin
        counters(port, AFTER_DRAIN);
      end
      $display("NOTE cycle %0d: registers checked in standby, %0d pass-through words so far", cycle,
               passthru_words);

      // WAKE
      if (stop_after_down == 0) begin
        apb_write(PWR_CTRL, 32'h0);
        poll(PWR_STATUS, 32'h7, RX_ACTIVE | 32'h4, 80);
        $display("NOTE cycle %0d: active again, power-good returned at cycle %0d", cycle, good_cycle);
        after_wake("flush after the wake");
      end
    end else begin
      // POWER-GOOD LOST IN ACTIVE
      repeat (10) @(negedge clk);
      #0.2 pwr_rx_good = 1'b0;
      fall_cycle = cycle;
      if (force_delay == 0) begin
        check_clk_outputs = 1'b0;
        check_counters = 1'b0;
        armed = 1'b0;
        measuring = 1;
      end else begin
        check_pb_known = 1'b1;
      end
      #(force_delay * period_ns);
      check_clamped = force_delay > 0;
      rail_off;

      if (force_delay == 0) begin
        repeat (40) @(posedge clk);
        measuring = 0;
        // Edges are numbered from 1, the first clk edge after the fall.
        $display("FIGURE fall_window_pb_unknown_edges %0d, from edge %0d to edge %0d after the fall",
                 pb_unknown_edges, first_pb_unknown - fall_cycle + 1, last_pb_unknown - fall_cycle + 1);
        if (first_counter_unknown >= 0) begin
          $display("FIGURE fall_window_counters_unknown_from_edge %0d, ports %b still unknown 40 cycles after the fall",
                   first_counter_unknown - fall_cycle + 1, counter_unknown);
        end else begin
          $display("FIGURE fall_window_counters_unknown_from_edge none");
        end
      end else begin
        // RAIL DOWN
        expect_aborts(0, -1, "rail loss");
        registers_while_down(32'h0, 32'h0, 32'h1);
        apb_write(PWR_EVENT, 32'h1);
        apb_read(PWR_EVENT, 32'h0, 32'hFFFFFFFF);
        if (stop_after_down == 0) begin
          counters(0, AFTER_SET0);
          counters(3, AFTER_SET0);
          counters(7, AFTER_SET0);
        end
        $display("NOTE cycle %0d: rail down, %0d pass-through words so far", cycle, passthru_words);

        // RAIL RETURNS
        if (stop_after_down == 0) begin
          fork
            rail_on;
            poll(PWR_STATUS, 32'h7, RX_ACTIVE | 32'h4, 80);
          join
          $display("NOTE cycle %0d: active again, power-good returned at cycle %0d", cycle, good_cycle);
          after_wake("flush after the rail returned");
        end
      end
    end

    repeat (20) @(posedge clk);
    for (port = 0; port < 8; port = port + 1) begin
      errors = errors + port_errors[port];
    end
    $display("NOTE %0d pass-through words, %0d APB accesses, %0d words compared with the model",
             passthru_words, accesses, compared[0] + compared[1] + compared[2] + compared[3]
             + compared[4] + compared[5] + compared[6] + compared[7]);
    $display("DONE %0s run at cycle %0d with %0d failed checks", test, cycle, errors);
    $finish;
  end

  // WINDOW AT THE FALL
  initial begin
    measuring = 0;
    pb_unknown_edges = 0;
    first_counter_unknown = -1;
    first_pb_unknown = -1;
    last_pb_unknown = -1;
  end

  always @(posedge clk) begin
    if (measuring) begin
      if (^pb_all === 1'bx) begin
        pb_unknown_edges = pb_unknown_edges + 1;
        if (first_pb_unknown < 0) begin
          first_pb_unknown = cycle;
        end
        last_pb_unknown = cycle;
      end
      if (|counter_unknown && first_counter_unknown < 0) begin
        first_counter_unknown = cycle;
      end
    end
  end

  // The run ends with a failure at a fixed number of cycles, whatever it waits for.
  initial begin
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      cycle_limit = 20000;
    end
    wait (cycle == cycle_limit);
    $display("FAIL simulation cycle limit of %0d reached", cycle_limit);
    $display("DONE %0s run at cycle %0d with %0d failed checks", test, cycle, errors + 1);
    $finish;
  end

endmodule
