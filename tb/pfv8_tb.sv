// Self-checking top-level testbench of pfv8, the eight-lane derivative of pfv

// Names for the harnesses of tests/harness that the make targets compile
// after this bench: they bind into pfv8's lanes and reach this top
`define PFV_LANE_MODULE pfv8_lane
`define PFV_TB_TOP pfv8_tb

module pfv8_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_FRAMES = 1024;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_VERDICTS = 2048;
  localparam int MAX_SEGMENTS = 32;
  localparam int MAX_ERRORS = 25;
  localparam logic [2:0] RING_ID = 3'd5;
  localparam logic [31:0] IDCODE = 32'h1504_8001;
  localparam int LANES_BUILT = 8;
  localparam real RING_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;

  // ring addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATE = 16'h0002;
  localparam logic [15:0] ADDR_RELEASED = 16'h0010;
  localparam logic [15:0] ADDR_OPENED = 16'h0011;
  localparam logic [15:0] ADDR_KEPT = 16'h0012;
  localparam logic [15:0] ADDR_DROPPED = 16'h0013;
  localparam logic [15:0] ADDR_SOP_CLOSES = 16'h0014;
  localparam logic [15:0] ADDR_OUTSIDE = 16'h0015;
  localparam logic [15:0] ADDR_CUT = 16'h0016;
  localparam logic [15:0] ADDR_FRAMES_DROPPED = 16'h0020;
  localparam logic [15:0] ADDR_WRITES_ABANDONED = 16'h0021;

  // STATE bits
  localparam logic [63:0] STATE_ENABLE = 64'h01;
  localparam logic [63:0] STATE_MBIST_ACTIVE = 64'h02;
  localparam logic [63:0] STATE_MBIST_DONE = 64'h04;
  localparam logic [63:0] STATE_WALKER_IDLE = 64'h08;
  localparam logic [63:0] STATE_OQ_EMPTY = 64'h10;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // design ports
  logic         clk;
  logic         rst_n;
  logic         fs_valid;
  logic         fs_ready;
  logic [255:0] fs_data;
  logic [5:0]   fs_bytes;
  logic         fs_sop;
  logic         fs_eop;
  logic [7:0]   fs_type;
  logic [15:0]  fs_flow;
  logic         vd_valid;
  logic         vd_ready;
  logic [63:0]  vd_match;
  logic [15:0]  vd_flow;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic [2:0]   ring_id;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pfv8 dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fs_valid   (fs_valid),
    .fs_ready   (fs_ready),
    .fs_data    (fs_data),
    .fs_bytes   (fs_bytes),
    .fs_sop     (fs_sop),
    .fs_eop     (fs_eop),
    .fs_type    (fs_type),
    .fs_flow    (fs_flow),
    .vd_valid   (vd_valid),
    .vd_ready   (vd_ready),
    .vd_match   (vd_match),
    .vd_flow    (vd_flow),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .ring_id    (ring_id),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings and results
  string test_name = "";
  string case_name = "";
  string case_path = "";
  real clk_period = 1.0667;
  int lanes = 0;
  int errors = 0;
  localparam real WATCHDOG_NS = 400000.0;
  real watchdog_ns = WATCHDOG_NS;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic info(input string message);
    $display("INFO %0.3f ns [%s] %s", $realtime, test_name, message);
  endtask

  // clocks, all free-running and asynchronous to each other
  real clk_high;
  real clk_low;
  bit tck_run = 1'b1;
  bit tap_free = 1'b0;
  real tck_period = TCK_PERIOD;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0667;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    #0.37;
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.13;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    tck = 1'b0;
    #3.71;
    forever begin
      wait (tck_run);
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  // case files
  logic [167:0] frame_mem [MAX_FRAMES];
  logic [367:0] beat_mem [MAX_BEATS];
  logic [407:0] verdict_mem [MAX_VERDICTS];
  logic [575:0] index_mem [MAX_SEGMENTS];

  function automatic int index_field(input int segment, input int field);
    logic [575:0] word;
    word = index_mem[segment];
    return int'(word[32 * field +: 32]);
  endfunction

  function automatic int first_frame(input int segment);
    return segment == 0 ? 0 : index_field(segment - 1, 0);
  endfunction

  function automatic int end_frame(input int segment);
    return index_field(segment, 0);
  endfunction

  function automatic int first_beat(input int segment);
    return segment == 0 ? 0 : index_field(segment - 1, 1);
  endfunction

  function automatic int end_beat(input int segment);
    return index_field(segment, 1);
  endfunction

  function automatic int first_verdict(input int segment);
    return segment == 0 ? 0 : index_field(segment - 1, 2);
  endfunction

  function automatic int end_verdict(input int segment);
    return index_field(segment, 2);
  endfunction

  function automatic int beat_count(input int index);
    int count;
    count = int'(beat_mem[index][327:320]);
    return count > 32 ? 32 : count;
  endfunction

  function automatic int beat_lane_bytes(input int index);
    int total;
    total = 0;
    for (int lane = 0; lane < lanes; lane++) total += int'(beat_mem[index][256 + 6 * lane +: 6]);
    return total;
  endfunction

  function automatic bit beat_sop(input int index);
    return beat_mem[index][352];
  endfunction

  task automatic load_case();
    for (int i = 0; i < MAX_SEGMENTS; i++) index_mem[i] = '1;
    $readmemh({case_path, ".frames.hex"}, frame_mem);
    $readmemh({case_path, ".beats.hex"}, beat_mem);
    $readmemh({case_path, ".verdicts.hex"}, verdict_mem);
    $readmemh({case_path, ".index.hex"}, index_mem);
    if (index_mem[0] === '1 || $isunknown(index_mem[0])) begin
      fail({"case files missing or empty: ", case_path});
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Lane steps. Only a probe bound into the lanes (make pfv8-lane-steps) counts them, because the
  // testbench itself sees the ports alone. The peak workload must keep 239/240 of the stream and of
  // every lane's steps over its window.
  localparam real PEAK_SHARE = 239.0 / 240.0;
  bit lane_probed [16];
  longint lane_steps [16];
  longint steps_at_take [MAX_BEATS];
  longint lane_steps_at_take [MAX_BEATS][10];
  longint take_cycle [MAX_BEATS];
  longint clk_cycles = 0;

  always @(posedge clk) clk_cycles++;

  function automatic bit lanes_probed();
    for (int lane = 0; lane < lanes; lane++)
      if (!lane_probed[lane]) return 1'b0;
    return lanes > 0;
  endfunction

  function automatic longint lane_steps_now();
    longint total;
    total = 0;
    for (int lane = 0; lane < 16; lane++) total += lane_steps[lane];
    return total;
  endfunction

  // field stream source
  int drv_ptr = 0;
  int drv_end = 0;
  int drv_wait = -1;
  bit drv_shown = 1'b0;
  int drv_gap_percent = 0;
  int taken_beats = 0;
  int taken_sops = 0;
  longint taken_bytes = 0;
  longint lane_bytes_taken [10] = '{default: 0};
  real take_time [MAX_BEATS];
  real first_take_time = 0.0;
  real last_take_time = 0.0;
  bit last_taken_eop = 1'b1;
  bit ready_must_be_low = 1'b0;
  bit port_open = 1'b0;
  bit mbist_watch = 1'b0;
  real mbist_from = 0.0;
  int mbist_late_sops = 0;
  int mbist_closing_sops = 0;
  int mbist_ready_faults = 0;

  // While an MBIST start stops the stream, fs_ready may be high only while a packet is open, and
  // the only fs_sop beat taken is one that closes the open packet.
  always @(posedge clk) begin
    if (mbist_watch && $realtime >= mbist_from && rst_n === 1'b1) begin
      if (fs_ready === 1'b1 && !port_open) begin
        if (mbist_ready_faults == 0)
          fail($sformatf("fs_ready high with no packet open while the memory test stops the stream (beat %0d)", drv_ptr));
        mbist_ready_faults++;
      end
      if (fs_valid === 1'b1 && fs_ready === 1'b1 && fs_sop === 1'b1) begin
        if (port_open) mbist_closing_sops++;
        else mbist_late_sops++;
      end
    end

    if (rst_n !== 1'b1) begin
      port_open = 1'b0;
    end else if (fs_valid === 1'b1 && fs_ready === 1'b1) begin
      if (fs_sop === 1'b1 || port_open) port_open = fs_eop !== 1'b1;
    end
  end

  always @(posedge clk) begin
    if (fs_valid === 1'b1 && fs_ready === 1'b1) begin
      if (rst_n !== 1'b1) fail("beat taken while rst_n is low");
      if (ready_must_be_low) fail($sformatf("beat %0d taken while the stream must be stopped", drv_ptr));
      if (drv_ptr < MAX_BEATS) begin
        take_time[drv_ptr] = $realtime;
        take_cycle[drv_ptr] = clk_cycles;
        steps_at_take[drv_ptr] = lane_steps_now();
        for (int lane = 0; lane < 10; lane++) lane_steps_at_take[drv_ptr][lane] = lane_steps[lane];
      end
      if (taken_beats == 0) first_take_time = $realtime;
      last_take_time = $realtime;
      taken_beats++;
      taken_bytes += beat_count(drv_ptr);
      for (int lane = 0; lane < lanes; lane++) lane_bytes_taken[lane] += beat_mem[drv_ptr][256 + 6 * lane +: 6];
      if (fs_sop) taken_sops++;
      last_taken_eop = fs_eop;
      drv_ptr++;
      drv_shown = 1'b0;
    end else if (ready_must_be_low && fs_ready === 1'b1) begin
      fail("fs_ready high while the stream must be stopped");
    end

    if (!drv_shown) begin
      if (drv_ptr < drv_end) begin
        if (drv_wait < 0) begin
          drv_wait = int'(beat_mem[drv_ptr][367:360]);
          if (drv_gap_percent > 0 && $urandom_range(99, 0) < drv_gap_percent) drv_wait += $urandom_range(4, 1);
        end
        if (drv_wait > 0) begin
          drv_wait--;
          fs_valid <= 1'b0;
          fs_sop <= 1'($urandom_range(1, 0));
          fs_eop <= 1'($urandom_range(1, 0));
        end else begin
          drv_wait = -1;
          drv_shown = 1'b1;
          fs_valid <= 1'b1;
          fs_data <= beat_mem[drv_ptr][255:0];
          fs_bytes <= beat_mem[drv_ptr][325:320];
          fs_flow <= beat_mem[drv_ptr][343:328];
          fs_type <= beat_mem[drv_ptr][351:344];
          fs_sop <= beat_mem[drv_ptr][352];
          fs_eop <= beat_mem[drv_ptr][353];
        end
      end else begin
        fs_valid <= 1'b0;
      end
    end
  end

  // verdict sink
  int vd_mode = 0;
  int vd_ready_percent = 60;
  int vd_burst = 0;
  int vd_stall_cycles = 0;

  always @(posedge clk) begin
    case (vd_mode)
      0: vd_ready <= 1'b1;
      1: begin
        if (vd_burst > 0) begin
          vd_burst--;
          vd_ready <= 1'b0;
        end else if ($urandom_range(999, 0) < 4) begin
          vd_burst = $urandom_range(160, 20);
          vd_ready <= 1'b0;
        end else begin
          vd_ready <= $urandom_range(99, 0) < vd_ready_percent;
        end
      end
      default: vd_ready <= 1'b0;
    endcase
  end

  int vd_ptr = 0;
  int vd_end = 0;
  int alt_choice = 0;
  int alt_main_count = 0;
  int alt_other_count = 0;
  real last_verdict_time = 0.0;
  longint verdict_cycle [MAX_VERDICTS];
  bit stall_prev = 1'b0;
  logic [63:0] stall_match;
  logic [15:0] stall_flow;

  // verdicts that hold a group which only the lanes above the first six report
  int upper_verdicts = 0;

  function automatic logic [63:0] expected_match(input int index);
    logic [407:0] word;
    logic [63:0] match;
    word = verdict_mem[index];
    match = word[63:0];
    for (int lane = 6; lane < lanes; lane++) match |= word[64 * (lane - 5) +: 64];
    return match;
  endfunction

  task automatic check_verdict();
    logic [407:0] word;
    logic [63:0] expected;
    logic [63:0] other;
    int choice;
    if (vd_ptr >= vd_end) begin
      fail($sformatf("verdict flow %h match %h beyond the %0d expected", vd_flow, vd_match, vd_end));
      return;
    end
    word = verdict_mem[vd_ptr];
    expected = expected_match(vd_ptr);
    other = word[383:320];
    if ((expected & ~word[63:0]) != 64'h0) upper_verdicts++;
    if (vd_flow !== word[399:384]) begin
      fail($sformatf("verdict %0d: flow %h, expected %h (match %h, expected %h)",
                     vd_ptr, vd_flow, word[399:384], vd_match, expected));
    end else if (word[400]) begin
      if (vd_match !== expected && vd_match !== other) begin
        fail($sformatf("verdict %0d flow %h: match %h, expected %h or %h", vd_ptr, vd_flow, vd_match, expected, other));
      end else if (expected != other) begin
        choice = vd_match === expected ? 1 : 2;
        if (choice == 1) alt_main_count++;
        else alt_other_count++;
        if (alt_choice != 0 && alt_choice != choice)
          fail($sformatf("verdict %0d flow %h: match %h follows the other table entry than earlier verdicts",
                         vd_ptr, vd_flow, vd_match));
        alt_choice = choice;
      end
    end else if (vd_match !== expected) begin
      fail($sformatf("verdict %0d flow %h: match %h, expected %h", vd_ptr, vd_flow, vd_match, expected));
    end
    if (vd_ptr < MAX_VERDICTS) verdict_cycle[vd_ptr] = clk_cycles;
    vd_ptr++;
    last_verdict_time = $realtime;
  endtask

  // Ports that must stay closed after a reset, set by the runs of short resets. While
  // closed_verdicts is set, a verdict is an offence of its own and is not matched to the list.
  bit closed_stream = 1'b0;
  bit closed_verdicts = 1'b0;
  int closed_ready_edges = 0;
  int closed_takes = 0;
  real closed_ready_first = 0.0;
  int closed_verdict_edges = 0;
  real closed_verdict_first = 0.0;
  logic [15:0] closed_verdict_flow = 16'h0000;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (vd_valid !== 1'b0) fail("vd_valid high while rst_n is low");
      if (fs_ready !== 1'b0) fail("fs_ready high while rst_n is low");
      stall_prev = 1'b0;
    end else begin
      if (stall_prev && (vd_valid !== 1'b1 || vd_match !== stall_match || vd_flow !== stall_flow))
        fail($sformatf("verdict changed while vd_valid and not vd_ready: flow %h match %h became valid %b flow %h match %h",
                       stall_flow, stall_match, vd_valid, vd_flow, vd_match));
      if (vd_valid === 1'b1 && vd_ready === 1'b1 && !closed_verdicts) check_verdict();
      if (vd_valid === 1'b1 && vd_ready !== 1'b1) vd_stall_cycles++;
      stall_prev = vd_valid === 1'b1 && vd_ready !== 1'b1;
      stall_match = vd_match;
      stall_flow = vd_flow;
    end
  end

  // port trace for failure analysis: +trace_from_ns=T +trace_to_ns=T
  real trace_from = -1.0;
  real trace_to = -1.0;

  initial begin
    if (!$value$plusargs("trace_from_ns=%f", trace_from)) trace_from = -1.0;
    if (!$value$plusargs("trace_to_ns=%f", trace_to)) trace_to = -1.0;
  end

  always @(posedge clk) begin
    if (trace_from >= 0.0 && $realtime >= trace_from && $realtime <= trace_to)
      $display("TRACE %0.3f fs %b%b sop %b eop %b bytes %0d type %h flow %h beat %0d | vd %b%b flow %h match %h",
               $realtime, fs_valid, fs_ready, fs_sop, fs_eop, fs_bytes, fs_type, fs_flow, drv_ptr,
               vd_valid, vd_ready, vd_flow, vd_match);
  end

  // ports held by each reset, checked just after the reset pin falls
  always @(negedge rst_n) begin
    #0.02;
    if (fs_ready !== 1'b0 || vd_valid !== 1'b0) fail("fs_ready or vd_valid still high just after rst_n fell");
  end

  // A pulse with no clk edge inside also ends a stalled verdict and an open packet
  always @(negedge rst_n) begin
    stall_prev = 1'b0;
    port_open = 1'b0;
  end

  always @(negedge ring_rst_n) begin
    #0.02;
    if (ring_out !== 8'h00) fail($sformatf("ring_out %h just after ring_rst_n fell", ring_out));
  end

  always @(negedge trst_n) begin
    #0.02;
    if (tdo_en !== 1'b0) fail("tdo_en still high just after trst_n fell");
  end

  always @(posedge tdo_en) begin
    if (trst_n !== 1'b1) fail("tdo_en rose while trst_n is low");
  end

  // ring master
  byte unsigned ring_queue [$];
  int ring_sent = 0;
  bit ring_last_write = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_queue.size() > 0 && ring_rst_n === 1'b1) begin
      ring_in <= ring_queue.pop_front();
      ring_sent++;
    end else begin
      ring_in <= 8'h00;
    end
  end

  // ring monitor: every byte comes back one ring_clk later, except an answered read
  // After a short ring reset the check of the short resets judges ring_out for ring_cut_edges edges.
  bit ring_pulse_fell = 1'b0;
  int ring_cut_edges = 0;

  always @(negedge ring_rst_n) ring_pulse_fell = 1'b1;

  logic [7:0] in_previous = 8'h00;
  int in_position = -1;
  int in_position_previous = -1;
  bit in_read = 1'b0;
  bit in_read_previous = 1'b0;
  bit answer_seen = 1'b0;
  int reads_done = 0;
  bit read_answered = 1'b0;
  logic [63:0] read_value = 64'h0;
  logic [63:0] answer_bytes = 64'h0;
  int frames_seen = 0;

  always @(posedge ring_clk) begin
    logic [7:0] now_in;
    logic [7:0] now_out;
    now_in = ring_in;
    now_out = ring_out;
    if (ring_rst_n !== 1'b1 || ring_pulse_fell) begin
      if (ring_rst_n !== 1'b1 && now_out !== 8'h00) fail($sformatf("ring_out %h during ring reset", now_out));
      ring_pulse_fell = 1'b0;
      in_position = -1;
      in_position_previous = -1;
      in_previous = 8'h00;
      in_read = 1'b0;
      in_read_previous = 1'b0;
    end else begin
      if (ring_cut_edges == 0) begin
        if (in_read_previous && in_position_previous >= 11) begin
          if (in_position_previous == 11) begin
            answer_seen = now_out === 8'h01;
            if (!answer_seen && now_out !== in_previous)
              fail($sformatf("read frame byte 11 came back as %h", now_out));
          end else if (answer_seen) begin
            answer_bytes[8 * (in_position_previous - 12) +: 8] = now_out;
          end else if (now_out !== in_previous) begin
            fail($sformatf("unanswered read frame byte %0d came back as %h, sent %h", in_position_previous, now_out, in_previous));
          end
          if (in_position_previous == 19) begin
            read_answered = answer_seen;
            read_value = answer_bytes;
            reads_done++;
          end
        end else if (now_out !== in_previous) begin
          fail($sformatf("ring_out %h, expected %h forwarded (frame byte %0d)", now_out, in_previous, in_position_previous));
        end
      end

      if (in_position < 0 || in_position == 19) begin
        in_position = now_in[7] ? 0 : -1;
      end else begin
        in_position++;
      end
      if (in_position == 0) begin
        in_read = now_in[6] && now_in[5:3] == 3'd0 && now_in[2:0] == ring_id;
        frames_seen++;
      end
      if (in_position == 1 && now_in != 8'h00) in_read = 1'b0;
      in_previous = now_in;
      in_position_previous = in_position;
      in_read_previous = in_read;
    end
  end

  task automatic ring_idle(input int count);
    for (int i = 0; i < count; i++) ring_queue.push_back(8'h00);
  endtask

  task automatic ring_push(input logic [159:0] raw);
    for (int k = 0; k < 20; k++) ring_queue.push_back(raw[159 - 8 * k -: 8]);
    ring_last_write = !raw[158];
  endtask

  function automatic logic [159:0] make_frame(input bit read, input logic [2:0] destination, input logic [7:0] space,
                                              input logic [15:0] addr, input logic [127:0] data);
    logic [159:0] raw;
    raw[159:152] = {1'b1, read, 3'b000, destination};
    raw[151:144] = space;
    raw[143:136] = addr[7:0];
    raw[135:128] = addr[15:8];
    for (int k = 0; k < 16; k++) raw[127 - 8 * k -: 8] = data[8 * k +: 8];
    return raw;
  endfunction

  task automatic ring_wait_sent();
    wait (ring_queue.size() == 0);
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_flush();
    ring_wait_sent();
    repeat (30) @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] space, input logic [15:0] addr, input logic [127:0] data);
    ring_push(make_frame(1'b0, ring_id, space, addr, data));
  endtask

  task automatic ring_read(input logic [15:0] addr, output logic [63:0] value, output bit answered);
    int target;
    ring_wait_sent();
    ring_idle(ring_last_write ? 14 : 2);
    target = reads_done + 1;
    ring_push(make_frame(1'b1, ring_id, 8'h00, addr, 128'h0));
    wait (reads_done >= target);
    value = read_value;
    answered = read_answered;
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [63:0] expected, input string name);
    logic [63:0] value;
    bit answered;
    ring_read(addr, value, answered);
    if (!answered) fail($sformatf("read of %s (%h) was not answered", name, addr));
    else if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic read_value_of(input logic [15:0] addr, input string name, output logic [63:0] value);
    bit answered;
    ring_read(addr, value, answered);
    if (!answered) begin
      fail($sformatf("read of %s (%h) was not answered", name, addr));
      value = 64'h0;
    end
  endtask

  task automatic enable_stream(input bit enable);
    ring_write(8'h00, ADDR_CONTROL, {127'h0, enable});
  endtask

  task automatic load_frames(input int segment);
    logic [167:0] word;
    for (int i = first_frame(segment); i < end_frame(segment); i++) begin
      word = frame_mem[i];
      if (word[167:160] == 8'hFF || int'(word[167:160]) < lanes) ring_push(word[159:0]);
    end
  endtask

  // TAP master
  task automatic tap_step(input bit mode, input bit data, output bit out, output bit out_enable);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    out_enable = tdo_en;
  endtask

  task automatic tap_move(input bit mode, input bit enable_expected);
    bit out;
    bit out_enable;
    tap_step(mode, 1'b0, out, out_enable);
    if (out_enable !== enable_expected) fail($sformatf("tdo_en %b outside a shift state", out_enable));
  endtask

  task automatic tap_reset_by_tms();
    for (int i = 0; i < 5; i++) tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
  endtask

  task automatic tap_shift(input int count, input logic [31:0] data, output logic [31:0] captured);
    bit out;
    bit out_enable;
    captured = 32'h0;
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1, data[i], out, out_enable);
      captured[i] = out;
      if (out_enable !== 1'b1) fail($sformatf("tdo_en %b in a shift state (bit %0d)", out_enable, i));
    end
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [31:0] captured;
    tap_move(1'b1, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_shift(4, {28'h0, code}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
  endtask

  task automatic tap_dr(input int count, input logic [31:0] data, output logic [31:0] captured);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_shift(count, data, captured);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
  endtask

  // a shift that leaves through Exit1 after bit split - 1, waits in Pause and comes back through Exit2
  task automatic tap_shift_paused(input int count, input int split, input logic [31:0] data, output logic [31:0] captured);
    logic [31:0] head;
    logic [31:0] tail;
    tap_shift(split, data, head);
    tap_move(1'b0, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_shift(count - split, data >> split, tail);
    captured = head | (tail << split);
  endtask

  task automatic tap_check_paused();
    logic [31:0] captured;
    tap_move(1'b1, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_shift_paused(4, 2, {28'h0, IR_IDCODE}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b across a pause", captured[3:0]));
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_shift_paused(32, 13, 32'h0, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE read across a pause gives %h", captured));
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);

    // Select-IR with TMS high returns to Test-Logic-Reset, which selects IDCODE again
    tap_ir(IR_BYPASS);
    tap_move(1'b1, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_dr(32, 32'h0, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE after Test-Logic-Reset through Select-IR reads %h", captured));
  endtask

  // Capture straight to Exit1: an IR update without a shift loads the captured 0001 (a BYPASS
  // opcode), and a DR capture left without a shift keeps its value for a shift after a pause.
  task automatic tap_check_no_shift();
    logic [31:0] captured;
    tap_ir(IR_IDCODE);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_shift(32, 32'h0, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE captured, paused without a shift and then shifted reads %h", captured));
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);

    tap_move(1'b1, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_dr(8, 32'h5A, captured);
    if (captured[7:0] !== 8'hB4)
      fail($sformatf("after an IR update with no shift the data register shifted out %h, expected b4 as BYPASS", captured[7:0]));
  endtask

  task automatic tap_check_idcode();
    logic [31:0] captured;
    tap_ir(IR_IDCODE);
    tap_dr(32, 32'h0, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE reads %h, expected %h", captured, IDCODE));
  endtask

  task automatic tap_dr_idcode_after_reset();
    logic [31:0] captured;
    tap_dr(32, 32'h0, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE selected by trst_n reads %h, expected %h", captured, IDCODE));
  endtask

  task automatic tap_mbist_control(input logic [3:0] value, input logic [3:0] previous);
    logic [31:0] captured;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(4, {28'h0, value}, captured);
    if (captured[3:0] !== previous)
      fail($sformatf("MBIST_CTRL captured %b, expected the last value written %b", captured[3:0], previous));
  endtask

  task automatic tap_mbist_status(output logic [15:0] status);
    logic [31:0] captured;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(16, 32'h0, captured);
    status = captured[15:0];
  endtask

  task automatic tap_wait_mbist_done(input real limit_ns, input bit first_must_be_busy,
                                     input logic [15:0] fail_bits = 16'h0000);
    logic [15:0] status;
    real start;
    bit first;
    start = $realtime;
    first = 1'b1;
    forever begin
      tap_mbist_status(status);
      if (first && first_must_be_busy && status[0] !== 1'b0)
        fail($sformatf("MBIST_STATUS %h reads done just after a start", status));
      if (status[0] === 1'b0 && status[15:1] !== 15'h0)
        fail($sformatf("MBIST_STATUS %h shows fail bits while not done", status));
      first = 1'b0;
      if (status[0] === 1'b1) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("memory test not done after %0.0f ns", limit_ns));
        return;
      end
    end
    if (status[15:1] !== fail_bits[15:1])
      fail($sformatf("MBIST_STATUS %h, expected fail bits %h%s%s", status, {fail_bits[15:1], 1'b0},
                     fail_bit_list("; planted but not reported: ", fail_bits & ~status),
                     fail_bit_list("; reported with no planted fault: ", status & ~fail_bits)));
    info($sformatf("memory test done after %0.0f ns, status %h", $realtime - start, status));
  endtask

  // MBIST_STATUS fail bits of the cells that the run plants, with their groups' masks
  localparam logic [15:0] FAIL_DFA = 16'h0FFC;
  localparam logic [15:0] FAIL_FBUF = 16'h3000;
  localparam logic [15:0] FAIL_RGT = 16'hC000;

  function automatic int fail_bit_of(input string entry);
    int row;
    int column;
    int index;
    if ($sscanf(entry, "%d:%d:g_lane[%d].u_lane.u_dfa.u_ram", row, column, index) == 3 && index >= 0 && index < lanes)
      return 2 + index;
    if ($sscanf(entry, "%d:%d:u_fbuf.g_bank[%d].u_bank.u_ram", row, column, index) == 3 && index >= 0 && index < 2)
      return 12 + index;
    if ($sscanf(entry, "%d:%d:u_rgt.g_bank[%d].u_bank.u_ram", row, column, index) == 3 && index >= 0 && index < 2)
      return 14 + index;
    return -1;
  endfunction

  task automatic add_fail_bits(input string name, input string list, inout logic [15:0] bits);
    string entry;
    int from = 0;
    int position;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list.getc(i) != ",") continue;
      entry = list.substr(from, i - 1);
      from = i + 1;
      position = fail_bit_of(entry);
      if (position < 0) fail($sformatf("%s names no SRAM that MBIST tests: %s", name, entry));
      else bits[position] = 1'b1;
    end
  endtask

  // Planted fault kinds, in the order of their plusargs
  localparam int KINDS = 4;
  string kind_plusargs [KINDS] = '{"ram_stuck1", "ram_stuck0", "ram_bridge_and", "ram_bridge_or"};
  string kind_names [KINDS] = '{"cell stuck at 1", "cell stuck at 0", "AND bridge", "OR bridge"};

  task automatic planted_kinds(output logic [15:0] kind_bits [KINDS]);
    string list;
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_bits[kind] = 16'h0000;
      if ($value$plusargs({kind_plusargs[kind], "=%s"}, list)) add_fail_bits(kind_plusargs[kind], list, kind_bits[kind]);
    end
  endtask

  task automatic planted_fail_bits(output logic [15:0] bits);
    logic [15:0] kind_bits [KINDS];
    planted_kinds(kind_bits);
    bits = 16'h0000;
    for (int kind = 0; kind < KINDS; kind++) bits |= kind_bits[kind];
  endtask

  // A run that tests the DFA group must leave a lane without a fault, or a lane reported for another
  // lane's fault would pass. It gives every SRAM one kind of fault only, because a fault of another
  // kind would hide a broken comparison: stuck at 1 is found by reads of 0, stuck at 0 by reads of
  // 1, and a bridge only under the checkerboard. The six runs that plant DFA faults (reset_core,
  // reset_tap, mbist, reset_ring, framing and stale) give each lane each kind alone once and leave
  // it without a fault in the other two. No lane's set of faulty runs contains another's, so a fail
  // bit that one lane's fault raises for another lane fails some run. DFA faults lie in rows that the run's traffic
  // never reads, table faults in entry bits that no field uses, and field-buffer bridges in rows
  // that their runs never read.
  bit plants_checked = 1'b0;

  task automatic check_plants(input logic [15:0] groups);
    logic [15:0] kind_bits [KINDS];
    logic [15:0] lanes_present;
    logic [15:0] seen;
    logic [15:0] twice;
    string text;
    planted_kinds(kind_bits);
    lanes_present = 16'(((1 << lanes) - 1) << 2);
    seen = 16'h0000;
    twice = 16'h0000;
    text = "";
    for (int kind = 0; kind < KINDS; kind++) begin
      if ((groups & FAIL_DFA) != 0 && (kind_bits[kind] & FAIL_DFA) == 0)
        fail($sformatf("no DFA SRAM has a planted %s", kind_names[kind]));
      twice |= seen & kind_bits[kind];
      seen |= kind_bits[kind];
      if (text.len() > 0) text = {text, "; "};
      text = {text, kind_names[kind], ": ", kind_bits[kind] == 0 ? "none" : fail_bit_list("", kind_bits[kind])};
    end
    if ((groups & FAIL_DFA) != 0 && (seen & lanes_present) == lanes_present)
      fail("every DFA lane has a planted fault, so a lane reported without one would go unseen");
    if ((groups & FAIL_FBUF) != 0 && (seen & FAIL_FBUF) == 0) fail("no fault planted in a field-buffer bank");
    if ((groups & FAIL_RGT) != 0 && (seen & FAIL_RGT) == 0) fail("no fault planted in a table bank");
    if (twice != 0) fail($sformatf("faults of two kinds in %s", fail_bit_list("", twice)));
    info({"planted ", text});
    plants_checked = 1'b1;
  endtask

  // Runs that plant faults but have no memory test of their own end with one on every group
  task automatic closing_memory_test();
    logic [15:0] faults;
    planted_fail_bits(faults);
    check_plants(FAIL_DFA);
    wait (tap_free);
    tap_mbist_control(4'b1111, 4'b0000);
    tap_wait_mbist_done(60000.0, 1'b1, faults);
    tap_mbist_control(4'b0000, 4'b1111);
  endtask

  function automatic string fail_bit_list(input string lead, input logic [15:0] bits);
    string names;
    names = "";
    for (int position = 2; position < 16; position++) begin
      if (bits[position] !== 1'b1) continue;
      if (names.len() > 0) names = {names, ", "};
      if (position < 12) names = {names, $sformatf("DFA lane %0d", position - 2)};
      else if (position < 14) names = {names, $sformatf("field-buffer bank %0d", position - 12)};
      else names = {names, $sformatf("table bank %0d", position - 14)};
    end
    return names.len() > 0 ? {lead, names} : "";
  endfunction

  // MBIST_STATUS monitor
  // It follows the TAP from its ports and judges every MBIST_STATUS capture that is shifted out, in
  // any run. Done may read 1 only once a run started after the last rst_n assertion can have ended,
  // and then with the fail bits that the planted faults give for that run's groups. Within three clk
  // periods after rst_n falls, done must read 0 and the fail bits may still be those of the last run.
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE, TAP_UPDATE_DR, TAP_UPDATE_IR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR, TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR, TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      default: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
    endcase
  endfunction

  localparam int DFA_GROUP_CYCLES = 5136;
  localparam int FBUF_GROUP_CYCLES = 1296;
  localparam int RGT_GROUP_CYCLES = 2576;

  function automatic logic [15:0] group_fail_mask(input logic [3:0] control);
    return (control[1] ? FAIL_DFA : 16'h0000) | (control[2] ? FAIL_FBUF : 16'h0000) | (control[3] ? FAIL_RGT : 16'h0000);
  endfunction

  function automatic int group_cycles(input logic [3:0] control);
    return (control[1] ? DFA_GROUP_CYCLES : 0) + (control[2] ? FBUF_GROUP_CYCLES : 0) + (control[3] ? RGT_GROUP_CYCLES : 0);
  endfunction

  // latest run, from the Update-DR that wrote its start
  logic [15:0] watch_planted = 16'h0000;
  real watch_reset_time = -1000.0;
  int watch_reset_edges = 0;
  int watch_reset_clk_edges = 0;
  bit watch_run = 1'b0;
  bit watch_run_done = 1'b0;
  real watch_run_start = 0.0;
  real watch_run_end = 0.0;
  logic [15:0] watch_run_bits = 16'h0000;
  bit watch_run_bits_known = 1'b0;

  // result of the run before the latest, which the engine holds until the latest one starts
  bit watch_prior_result = 1'b0;
  logic [15:0] watch_prior_bits = 16'h0000;
  bit watch_prior_known = 1'b1;

  // result that may still show just after rst_n falls
  bit watch_reset_result = 1'b0;
  logic [15:0] watch_reset_bits = 16'h0000;
  bit watch_reset_known = 1'b1;

  task automatic watch_result(output bit result, output logic [15:0] bits, output bit known);
    if (watch_run && $realtime >= watch_run_end) begin
      result = 1'b1;
      bits = watch_run_bits;
      known = watch_run_bits_known;
    end else if (watch_run) begin
      result = watch_prior_result;
      bits = watch_prior_bits;
      known = watch_prior_known;
    end else if ($realtime - watch_reset_time <= 3.0 * clk_period) begin
      result = watch_reset_result;
      bits = watch_reset_bits;
      known = watch_reset_known;
    end else begin
      result = 1'b0;
      bits = 16'h0000;
      known = 1'b1;
    end
  endtask

  always @(negedge rst_n) begin
    watch_result(watch_reset_result, watch_reset_bits, watch_reset_known);
    watch_reset_time = $realtime;
    watch_reset_edges = 0;
    watch_reset_clk_edges = 0;
    watch_run = 1'b0;
  end

  always @(posedge clk) watch_reset_clk_edges++;

  // A start written while rst_n is low starts no run, and one written during a run is ignored. A
  // start after the earliest end of an unfinished run may or may not start another, so the earlier
  // end stands and the fail bits are known only when both runs would give the same.
  task automatic watch_start(input logic [3:0] control, input bit control_known);
    real now;
    now = $realtime;
    if (rst_n !== 1'b1) return;
    if (!control_known) begin
      if (!watch_run || watch_run_done) begin
        watch_result(watch_prior_result, watch_prior_bits, watch_prior_known);
        watch_run_end = now;
      end
      watch_run = 1'b1;
      watch_run_done = 1'b0;
      watch_run_bits_known = 1'b0;
      return;
    end
    if (watch_run && !watch_run_done) begin
      if (now >= watch_run_end && (watch_planted & group_fail_mask(control)) != watch_run_bits)
        watch_run_bits_known = 1'b0;
      return;
    end
    watch_result(watch_prior_result, watch_prior_bits, watch_prior_known);
    watch_run = 1'b1;
    watch_run_done = 1'b0;
    watch_run_start = now;
    watch_run_end = now + real'(group_cycles(control)) * clk_period;
    watch_run_bits = watch_planted & group_fail_mask(control);
    watch_run_bits_known = 1'b1;
  endtask

  // what the capture edge allowed, judged once the bits are shifted out
  real capture_time = 0.0;
  int capture_edges = 0;
  int capture_clk_edges = 0;
  real capture_reset_time = 0.0;
  bit capture_run = 1'b0;
  bit capture_run_ended = 1'b0;
  real capture_run_start = 0.0;
  real capture_run_end = 0.0;
  logic [15:0] capture_bits = 16'h0000;
  bit capture_bits_known = 1'b0;
  bit capture_at_reset = 1'b0;
  bit capture_window = 1'b0;
  bit capture_last_result = 1'b0;
  logic [15:0] capture_last_bits = 16'h0000;
  bit capture_last_known = 1'b1;
  int status_captures = 0;

  task automatic watch_status(input logic [15:0] status, input int count);
    logic [15:0] mask;
    string head;
    string last;
    mask = count >= 16 ? 16'hFFFF : 16'((1 << count) - 1);
    status_captures++;
    head = $sformatf("MBIST_STATUS captured at %0.3f ns reads %h", capture_time, status & mask);
    if (count < 16) head = {head, $sformatf(" in its first %0d bits", count)};
    last = capture_last_known ? $sformatf("%h", capture_last_bits & mask) : "unknown";
    if ($isunknown(status & mask)) begin
      fail({head, ", with unknown bits"});
    end else if (status[0] !== 1'b1) begin
      if ((status & mask) != 16'h0000) begin
        if (!capture_window)
          fail({head, ", fail bits or bit 1 set while done reads 0"});
        else if ((status & mask & 16'h0002) != 16'h0000 ||
                 (capture_last_known && ((status ^ capture_last_bits) & mask & 16'hFFFC) != 16'h0000))
          fail({head, $sformatf(" %0.3f ns after rst_n fell, with done 0: the fail bits must read 0 or the last run's (%s)",
                                capture_time - capture_reset_time, last)});
      end
    end else if (capture_at_reset) begin
      if (!capture_last_result)
        fail({head, ": done on the tck edge at which rst_n fell, with no run ended before it"});
      else if (capture_last_known && ((status ^ capture_last_bits) & mask & 16'hFFFE) != 16'h0000)
        fail({head, $sformatf(": done on the tck edge at which rst_n fell, with other fail bits than the last run's %s", last)});
    end else if (!capture_run) begin
      fail({head, $sformatf(": done with no run started since rst_n fell at %0.3f ns (tck edge %0d, clk edge %0d after it)",
                             capture_reset_time, capture_edges, capture_clk_edges)});
    end else if (!capture_run_ended) begin
      fail({head, $sformatf(": done before the run started at %0.3f ns can have ended (%0.3f ns)",
                             capture_run_start, capture_run_end)});
    end else begin
      if (capture_bits_known && ((status ^ capture_bits) & mask & 16'hFFFE) != 16'h0000)
        fail({head, $sformatf(": the run started at %0.3f ns gives fail bits %h", capture_run_start, capture_bits & mask & 16'hFFFE)});
      if (watch_run && watch_run_start == capture_run_start) watch_run_done = 1'b1;
    end
  endtask

  tap_state_t watch_state = TAP_RESET;
  logic [3:0] watch_ir = IR_IDCODE;
  logic [3:0] watch_ir_shift = 4'b0001;
  bit status_scan = 1'b0;
  int status_count = 0;
  logic [15:0] status_seen = 16'h0000;
  bit control_scan = 1'b0;
  int control_count = 0;
  logic [3:0] control_seen = 4'h0;
  logic [3:0] control_shift = 4'h0;

  always @(posedge tck or negedge trst_n) begin
    tap_state_t next;
    if (trst_n !== 1'b1) begin
      watch_state = TAP_RESET;
      watch_ir = IR_IDCODE;
      status_scan = 1'b0;
      control_scan = 1'b0;
    end else begin
      watch_reset_edges++;
      next = tap_next(watch_state, tms);
      case (watch_state)
        TAP_RESET: begin
          watch_ir = IR_IDCODE;
          status_scan = 1'b0;
          control_scan = 1'b0;
        end
        TAP_CAPTURE_IR: watch_ir_shift = 4'b0001;
        TAP_SHIFT_IR: watch_ir_shift = {tdi, watch_ir_shift[3:1]};
        TAP_UPDATE_IR: watch_ir = watch_ir_shift;
        TAP_CAPTURE_DR: begin
          status_scan = watch_ir == IR_MBIST_STATUS;
          control_scan = watch_ir == IR_MBIST_CTRL;
          status_count = 0;
          control_count = 0;
          if (status_scan) begin
            capture_time = $realtime;
            capture_edges = watch_reset_edges;
            capture_clk_edges = watch_reset_clk_edges;
            capture_reset_time = watch_reset_time;
            capture_run = watch_run && rst_n === 1'b1;
            capture_run_ended = $realtime >= watch_run_end;
            capture_run_start = watch_run_start;
            capture_run_end = watch_run_end;
            capture_bits = watch_run_bits;
            capture_bits_known = watch_run_bits_known;

            // A capture on the edge at which rst_n falls may show the last result whole. With
            // rst_n already low, a run still marked has not yet been seen to be reset.
            capture_at_reset = rst_n !== 1'b1 && (watch_run || watch_reset_time == $realtime);
            if (capture_at_reset && watch_run)
              watch_result(capture_last_result, capture_last_bits, capture_last_known);
            else begin
              capture_last_result = watch_reset_result;
              capture_last_bits = watch_reset_bits;
              capture_last_known = watch_reset_known;
            end
            capture_window = capture_at_reset || $realtime - watch_reset_time <= 3.0 * clk_period;
          end
        end
        TAP_SHIFT_DR: begin
          if (status_scan && status_count < 16) begin
            status_seen[status_count] = tdo;
            status_count++;
            if (status_count == 16) begin
              watch_status(status_seen, 16);
              status_scan = 1'b0;
            end
          end
          if (control_scan) begin
            if (control_count < 4) control_seen[control_count] = tdo;
            control_shift = {tdi, control_shift[3:1]};
            control_count++;
          end
        end
        default: ;
      endcase

      // The register may take its new value as early as the edge into Update-DR, so the run's
      // earliest end is counted from there.
      if (next == TAP_UPDATE_DR) begin
        if (status_scan && status_count > 0) watch_status(status_seen, status_count);
        status_scan = 1'b0;
        if (control_scan && control_count > 0) begin
          if (control_count < 4) begin
            if (control_seen[0] !== 1'b1) watch_start(4'h0, 1'b0);
          end else if (control_seen[0] !== 1'b1 && control_shift[0] === 1'b1) begin
            watch_start(control_shift, 1'b1);
          end
        end
        control_scan = 1'b0;
      end
      watch_state = next;
    end
  end

  real update_dr_fall = 0.0;

  always @(negedge tck) begin
    if (watch_state == TAP_UPDATE_DR) update_dr_fall = $realtime;
  end

  // stream helpers
  longint expected_counter [7];
  string counter_names [7] = '{"verdicts released", "packets opened", "kept records", "dropped records",
                              "sop closes", "outside beats", "cut records"};

  task automatic clear_expected_counters();
    for (int i = 0; i < 7; i++) expected_counter[i] = 0;
  endtask

  task automatic add_segment_counters(input int segment);
    expected_counter[0] += index_field(segment, 4);
    expected_counter[1] += index_field(segment, 3);
    expected_counter[2] += index_field(segment, 8 + lanes - 6);
    expected_counter[3] += index_field(segment, 13 + lanes - 6);
    expected_counter[4] += index_field(segment, 5);
    expected_counter[5] += index_field(segment, 6);
    expected_counter[6] += index_field(segment, 7);
  endtask

  task automatic check_core_counters();
    for (int i = 0; i < 7; i++)
      read_expect(ADDR_RELEASED + 16'(i), 64'(expected_counter[i] & 64'hFFFF_FFFF), counter_names[i]);
  endtask

  task automatic start_beats(input int segment);
    @(negedge clk);
    drv_ptr = first_beat(segment);
    drv_end = end_beat(segment);
    drv_wait = -1;
    drv_shown = 1'b0;
    vd_ptr = first_verdict(segment);
    vd_end = end_verdict(segment);
  endtask

  task automatic abort_beats();
    @(negedge clk);
    drv_end = drv_ptr;
    drv_shown = 1'b0;
    drv_wait = -1;
    vd_end = vd_ptr;
  endtask

  task automatic wait_verdicts(input int segment, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (vd_ptr < end_verdict(segment) || drv_ptr < drv_end) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("segment %0d stuck: %0d of %0d beats taken, %0d of %0d verdicts received",
                       segment, drv_ptr - first_beat(segment), drv_end - first_beat(segment),
                       vd_ptr - first_verdict(segment), end_verdict(segment) - first_verdict(segment)));
        vd_ptr = end_verdict(segment);
        drv_end = drv_ptr;
        return;
      end
    end
  endtask

  task automatic run_segment(input int segment);
    start_beats(segment);
    wait_verdicts(segment, 20000 + 40 * (end_beat(segment) - first_beat(segment)));
    add_segment_counters(segment);
  endtask

  function automatic real rate_gbps(input int first, input int last);
    longint bytes;
    bytes = 0;
    for (int i = first + 1; i <= last; i++) bytes += beat_count(i);
    return real'(bytes) * 8.0 / (take_time[last] - take_time[first]);
  endfunction

  // lane bytes in the beats taken, which the lanes are offered and need not have stepped yet
  function automatic real lane_bytes_per_cycle(input int first, input int last, input real span_ns);
    longint bytes;
    bytes = 0;
    for (int i = first; i <= last; i++) bytes += beat_lane_bytes(i);
    return real'(bytes) / (span_ns / clk_period);
  endfunction

  // resets at random phases
  task automatic core_reset_pulse(input int hold_cycles);
    @(posedge clk);
    #(real'($urandom_range(int'(clk_period * 1000.0) - 60, 40)) / 1000.0);
    rst_n = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    #(real'($urandom_range(int'(clk_period * 1000.0) - 60, 40)) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(real'($urandom_range(int'(clk_period * 1000.0) - 60, 40)) / 1000.0);
    rst_n = 1'b0;
  endtask

  // assertion inside a cycle in which a beat is presented
  task automatic core_reset_assert_with_valid();
    forever begin
      @(posedge clk);
      #0.01;
      if (fs_valid === 1'b1) break;
    end
    #(real'($urandom_range(int'(clk_period * 1000.0) - 80, 20)) / 1000.0);
    rst_n = 1'b0;
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(real'($urandom_range(4900, 100)) / 1000.0);
    ring_rst_n = 1'b0;
    ring_queue.delete();
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(real'($urandom_range(4900, 100)) / 1000.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ring_sent(input int count);
    wait (ring_sent >= count);
  endtask

  // common start: resets released at odd phases, identity and reset values over the ring and the TAP
  task automatic prologue();
    logic [63:0] id_value;
    logic [31:0] captured;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #25.3;
    rst_n = 1'b1;
    #6.1;
    ring_rst_n = 1'b1;
    #9.9;
    trst_n = 1'b1;
    ring_idle(22);
    read_value_of(ADDR_ID, "ID", id_value);
    lanes = int'(id_value[19:16]);
    if (id_value[15:0] !== 16'h5046 || id_value[23:20] !== 4'd1 || id_value[63:24] !== 40'h0)
      fail($sformatf("ID reads %h", id_value));
    if (lanes != LANES_BUILT) begin
      fail($sformatf("ID gives LANES = %0d, but pfv8 has %0d lanes", lanes, LANES_BUILT));
      if (lanes < 6 || lanes > 10) lanes = LANES_BUILT;
    end
    info($sformatf("ID %h, LANES = %0d", id_value, lanes));
    read_expect(ADDR_STATE, STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after reset");
    clear_expected_counters();
  endtask

  // frames_dropped follows the run's expectation, and after a miss it continues from the value seen
  int frames_dropped_expected = 0;

  task automatic check_frames_dropped(input string when);
    logic [63:0] value;
    read_value_of(ADDR_FRAMES_DROPPED, "frames_dropped", value);
    if (value !== 64'(frames_dropped_expected)) begin
      fail($sformatf("frames_dropped %s reads %0d, expected %0d", when, value, frames_dropped_expected));
      frames_dropped_expected = int'(value);
    end
  endtask

  task automatic epilogue(input int writes_abandoned);
    check_frames_dropped("at the end");
    if (writes_abandoned >= 0) read_expect(ADDR_WRITES_ABANDONED, 64'(writes_abandoned), "writes_abandoned");
    read_expect(ADDR_ID, {40'h0, 4'd1, 4'(lanes), 16'h5046}, "ID at the end");
  endtask

  // runs

  task automatic test_workload();
    int first;
    int last;
    int window_first;
    real gbps;
    real span;
    real cycles;
    longint offered;
    longint stream_bytes;
    longint steps;
    load_frames(0);
    ring_flush();
    vd_mode = 0;
    run_segment(1);
    first = first_beat(1);
    last = end_beat(1) - 1;
    window_first = first + (last - first) / 5;
    if (drv_ptr == end_beat(1)) begin
      span = take_time[last] - take_time[window_first];
      gbps = rate_gbps(window_first, last);
      cycles = real'(take_cycle[last] - take_cycle[window_first]);
      offered = 0;
      stream_bytes = 0;
      for (int i = window_first + 1; i <= last; i++) begin
        offered += beat_lane_bytes(i);
        stream_bytes += beat_count(i);
      end
      info($sformatf("sustained window beats %0d to %0d, %0.1f ns, %0.0f cycles", window_first, last, span, cycles));
      $display("FIGURE window_start_ns %0.1f", take_time[window_first]);
      $display("FIGURE window_end_ns %0.1f", take_time[last]);
      $display("FIGURE stream_gbps %0.2f", gbps);
      $display("FIGURE lane_bytes_offered_per_cycle %0.3f", real'(offered) / cycles);
      if (real'(stream_bytes) / cycles < PEAK_SHARE * 32.0)
        fail($sformatf("the window takes %0.3f bytes a cycle, below 239/240 of 32 (239 Gb/s at 937.5 MHz)",
                       real'(stream_bytes) / cycles));
      if (real'(offered) / cycles < PEAK_SHARE * real'(lanes))
        fail($sformatf("the window offers the lanes %0.3f bytes a cycle, below 239/240 of %0d lanes",
                       real'(offered) / cycles, lanes));
      if (lanes_probed()) begin
        steps = steps_at_take[last] - steps_at_take[window_first];
        info($sformatf("%0d lane steps counted in the window", steps));
        $display("FIGURE lane_steps_per_cycle %0.3f", real'(steps) / cycles);
        if (real'(steps) / cycles < PEAK_SHARE * real'(lanes))
          fail($sformatf("the lanes step %0.3f times a cycle, below 239/240 of %0d lanes", real'(steps) / cycles, lanes));

        // A lane that misses one cycle in 32 still leaves the sum above 239/240 of eight lanes, so
        // every lane is held to the share on its own as well.
        for (int lane = 0; lane < lanes; lane++) begin
          steps = lane_steps_at_take[last][lane] - lane_steps_at_take[window_first][lane];
          if (real'(steps) / cycles < PEAK_SHARE)
            fail($sformatf("lane %0d steps in %0d of the window's %0.0f cycles, below 239/240", lane, steps, cycles));
        end
      end else
        info("lane steps not counted: no probe is bound into the lanes of this build");
      info($sformatf("whole run %0.2f Gb/s, %0d verdicts", rate_gbps(first, last), vd_ptr - first_verdict(1)));
    end
    check_core_counters();
    epilogue(0);
  endtask

  task automatic test_backpressure();
    logic [63:0] value;
    bit answered;
    load_frames(0);
    ring_flush();
    drv_gap_percent = 30;
    vd_mode = 1;
    vd_ready_percent = 55;
    vd_stall_cycles = 0;
    start_beats(1);

    // enable cleared and set again mid-traffic: open packets resume
    repeat ($urandom_range(900, 500)) @(posedge clk);
    enable_stream(1'b0);
    ring_read(ADDR_STATE, value, answered);
    if (!answered || value[0] !== 1'b0) fail($sformatf("STATE %h after clearing CONTROL.enable", value));
    @(negedge clk);
    ready_must_be_low = 1'b1;
    repeat (150) @(posedge clk);
    @(negedge clk);
    ready_must_be_low = 1'b0;
    if (drv_ptr >= drv_end) fail("traffic ended before CONTROL.enable was cleared");
    info($sformatf("stream stopped at beat %0d while CONTROL.enable was 0", drv_ptr));
    enable_stream(1'b1);
    wait_verdicts(1, 80000);
    add_segment_counters(1);
    info($sformatf("%0d cycles with a verdict waiting on vd_ready", vd_stall_cycles));
    if (vd_stall_cycles < 100) fail("too little verdict back-pressure to judge");
    vd_mode = 0;
    drv_gap_percent = 0;
    check_core_counters();
    epilogue(0);
  endtask

  task automatic test_records();
    int sizes [3] = '{7, 17, 31};
    load_frames(0);
    ring_flush();
    run_segment(1);
    check_core_counters();
    for (int segment = 2; segment <= 4; segment++) begin
      real span;
      run_segment(segment);
      span = last_verdict_time - take_time[first_beat(segment)];
      info($sformatf("packed %0d-byte records: %0.3f lane steps per cycle at LANES = %0d, stream %0.2f Gb/s",
                     sizes[segment - 2], lane_bytes_per_cycle(first_beat(segment), end_beat(segment) - 1, span),
                     lanes, rate_gbps(first_beat(segment), end_beat(segment) - 1)));
      check_core_counters();
    end
    epilogue(0);
  endtask

  task automatic test_framing();
    load_frames(0);
    ring_flush();
    for (int segment = 1; segment < 12; segment++) begin
      run_segment(segment);
      check_core_counters();
    end

    // the worked example of the interface specification
    load_frames(12);
    ring_flush();
    run_segment(13);
    check_core_counters();
    epilogue(0);
  endtask

  task automatic test_order();
    real rate;
    int idle;
    int opened;
    int packets;
    int cycles;
    real span;
    load_frames(0);
    ring_flush();

    // R1: the order queue fills while verdicts are held back
    vd_mode = 2;
    opened = taken_sops;
    start_beats(1);
    idle = 0;
    cycles = 0;
    while (idle < 400 && drv_ptr < drv_end && cycles < 40000) begin
      @(posedge clk);
      cycles++;
      if (fs_valid === 1'b1 && fs_ready !== 1'b1) idle++;
      else idle = 0;
    end
    opened = taken_sops - opened;
    if (drv_ptr >= drv_end) begin
      fail("R1: the stream never stopped with vd_ready held low");
    end else begin
      if (beat_sop(drv_ptr)) info($sformatf("R1: stream held after %0d packets with vd_ready low, at fs_sop beat %0d", opened, drv_ptr));
      else info($sformatf("R1: stream held after %0d packets with vd_ready low, inside a packet at beat %0d", opened, drv_ptr));
      if (opened < 120 || opened > 129) fail($sformatf("R1: %0d packets taken before the hold, expected 120 to 129", opened));
    end
    vd_mode = 0;
    wait_verdicts(1, 40000);
    add_segment_counters(1);
    check_core_counters();

    // R3: one maximum-length record every 32 packets, query labels on any lane
    r3_run(2, "any lane", rate);
    check_core_counters();

    // R7: more labels for one lane than its queue holds
    run_segment(3);
    check_core_counters();

    // a long record ahead of many minimum packets
    run_segment(4);
    span = last_take_time - take_time[first_beat(4)] + clk_period;
    packets = end_verdict(4) - first_verdict(4);
    info($sformatf("long record then minimum packets: stream %0.2f Gb/s, %0.3f packets per cycle",
                   rate_gbps(first_beat(4), end_beat(4) - 1), real'(packets) / (span / clk_period)));
    check_core_counters();

    // R3 with the query labels on the long record's lane, then on the other lanes only
    r3_run(5, "the long record's lane", rate);
    $display("FIGURE r3_same_lane_pkt_per_cycle %0.3f", rate);
    check_core_counters();
    r3_run(6, "the other lanes", rate);
    $display("FIGURE r3_other_lanes_pkt_per_cycle %0.3f", rate);
    check_core_counters();

    // match queues filling while the head packet waits on a long record
    run_segment(7);
    check_core_counters();

    // W3: a kept start for lane 0 in every beat, then for a lane that turns from beat to beat
    start_rate_run(8, "w3_one_lane", 1, 1'b1);
    start_rate_run(9, "w3_turning_lanes", 1, 1'b0);
    same_latency_check(9, "w3_turning_lanes");

    // W5: two and three kept starts in every beat, the lane turning from beat to beat
    start_rate_run(10, "w5_two_starts", 2, 1'b0);
    start_rate_run(11, "w5_three_starts", 3, 1'b0);
    epilogue(0);
  endtask

  // Accepted beats a cycle of a stream whose beats each hold the given number of kept starts, all
  // naming one lane, measured over the last four fifths of the segment's beats. A beat costs
  // 2k - 1 cycles, and one more when the next beat names the same lane.
  localparam real START_RATE_TOLERANCE = 0.01;

  task automatic start_rate_run(input int segment, input string name, input int starts, input bit one_lane);
    int first;
    int last;
    real expected;
    real rate;
    run_segment(segment);
    check_core_counters();
    first = first_beat(segment) + (end_beat(segment) - first_beat(segment)) / 5;
    last = end_beat(segment) - 1;
    if (drv_ptr != end_beat(segment)) begin
      fail($sformatf("%s: the stream did not finish, so its rate was not measured", name));
      return;
    end
    expected = 1.0 / real'(2 * starts - 1 + int'(one_lane));
    rate = real'(last - first) / real'(take_cycle[last] - take_cycle[first]);
    info($sformatf("%s: beats %0d to %0d, %0d cycles, %0.4f beats a cycle, expected %0.4f",
                   name, first, last, take_cycle[last] - take_cycle[first], rate, expected));
    $display("FIGURE %s_beats_per_cycle %0.3f", name, rate);
    if (rate < expected * (1.0 - START_RATE_TOLERANCE) || rate > expected * (1.0 + START_RATE_TOLERANCE))
      fail($sformatf("%s: %0.4f beats a cycle, expected %0.4f within %0.0f%%",
                     name, rate, expected, 100.0 * START_RATE_TOLERANCE));
  endtask

  // Cycles from the last beat of a packet to its verdict, the same for every packet in the last four
  // fifths of a segment whose lanes are never busy when a record arrives
  task automatic same_latency_check(input int segment, input string name);
    int first;
    int packet;
    int latency;
    int common;
    int common_packet;
    int differing;
    first = first_beat(segment) + (end_beat(segment) - first_beat(segment)) / 5;
    packet = 0;
    common = -1;
    differing = 0;
    for (int i = first_beat(segment); i < end_beat(segment); i++) begin
      if (!beat_mem[i][353]) continue;
      if (i >= first && first_verdict(segment) + packet < vd_ptr) begin
        latency = int'(verdict_cycle[first_verdict(segment) + packet] - take_cycle[i]);
        if (common < 0) begin
          common = latency;
          common_packet = packet;
        end
        if (latency != common) begin
          if (differing == 0)
            fail($sformatf("%s: packet %0d gives its verdict %0d cycles after its last beat, packet %0d after %0d",
                           name, packet, latency, common_packet, common));
          differing++;
        end
      end
      packet++;
    end
    if (common < 0) begin
      fail($sformatf("%s: no verdict in the window, so no latency was measured", name));
      return;
    end
    info($sformatf("%s: verdicts %0d cycles after the last beat, %0d packets differ", name, common, differing));
    $display("FIGURE %s_verdict_cycles %0d", name, common);
  endtask

  // accepted packet rate of one R3 segment, from its first beat to its last
  function automatic real r3_rate_of(input int segment, input int first_sop);
    real span;
    span = last_take_time - take_time[first_beat(segment)] + clk_period;
    return real'(taken_sops - first_sop) / (span / clk_period);
  endfunction

  task automatic r3_run(input int segment, input string name, output real rate);
    int offered_cycles;
    int first_sop;
    int packets;
    offered_cycles = 0;
    for (int i = first_beat(segment); i < end_beat(segment); i++) offered_cycles += 1 + int'(beat_mem[i][367:360]);
    packets = end_verdict(segment) - first_verdict(segment);
    first_sop = taken_sops;
    run_segment(segment);
    rate = r3_rate_of(segment, first_sop);
    info($sformatf("R3, labels on %s: %0d packets, offered %0.3f packets per cycle, accepted %0.3f packets per cycle",
                   name, packets, real'(packets) / real'(offered_cycles), rate));
  endtask

  task automatic test_mix199();
    int first;
    int last;
    int window_first;
    real span;
    load_frames(0);
    ring_flush();
    run_segment(1);
    first = first_beat(1);
    last = end_beat(1) - 1;
    window_first = first + (last - first) / 5;
    if (drv_ptr == end_beat(1)) begin
      span = take_time[last] - take_time[window_first];
      info($sformatf("199-byte records: window beats %0d to %0d, %0.3f lane bytes offered per cycle",
                     window_first, last, lane_bytes_per_cycle(window_first + 1, last, span)));
      $display("FIGURE stream_gbps %0.2f", rate_gbps(window_first, last));
    end
    check_core_counters();
    epilogue(0);
  endtask

  task automatic test_reset_core();
    int start;
    logic [63:0] value;
    logic [63:0] abandoned;
    logic [15:0] faults;
    logic [15:0] status;
    bit answered;
    load_frames(0);
    ring_flush();

    // reset 1: mid-traffic with fs_valid and vd_ready high
    vd_mode = 0;
    start_beats(1);
    repeat ($urandom_range(600, 250)) @(posedge clk);
    if (drv_ptr >= drv_end) fail("traffic ended before the first core reset");
    core_reset_assert_with_valid();
    info($sformatf("core reset at beat %0d, %0d verdicts so far", drv_ptr, vd_ptr));
    repeat ($urandom_range(40, 20)) @(posedge clk);
    start_beats(2);
    clear_expected_counters();

    // enable write whose last byte arrives in the first ring cycle after the release
    start = ring_sent;
    enable_stream(1'b1);
    wait_ring_sent(start + 20);
    #(real'($urandom_range(4000, 200)) / 1000.0);
    rst_n = 1'b1;
    repeat (60) @(posedge ring_clk);
    ring_read(ADDR_STATE, value, answered);
    if (!answered || value[0] !== 1'b1) begin
      ring_read(ADDR_FRAMES_DROPPED, value, answered);
      fail($sformatf("CONTROL.enable write ending in the first ring cycle after rst_n rose was not performed (frames_dropped %0d)",
                     value));
      frames_dropped_expected = int'(value);
      enable_stream(1'b1);
    end
    wait_verdicts(2, 60000);
    add_segment_counters(2);
    read_expect(ADDR_STATE, STATE_ENABLE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after traffic");
    check_core_counters();

    // reset 2: a verdict waiting on vd_ready
    vd_mode = 1;
    start_beats(3);
    repeat ($urandom_range(500, 200)) @(posedge clk);
    vd_mode = 2;
    start = 0;
    while (vd_valid !== 1'b1 && start < 20000) begin
      @(posedge clk);
      start++;
    end
    if (vd_valid !== 1'b1) fail("no verdict came to wait on vd_ready");
    ring_read(ADDR_STATE, value, answered);
    if (!answered || value[4] !== 1'b0 || value[2:0] !== 3'b001)
      fail($sformatf("STATE %h (answered %b) with a verdict waiting at the port, expected enable set and oq_empty clear",
                     value, answered));
    repeat ($urandom_range(5, 1)) @(posedge clk);
    info($sformatf("core reset with verdict %0d waiting", vd_ptr));
    core_reset_assert();
    vd_mode = 0;
    repeat ($urandom_range(30, 3)) @(posedge clk);
    abort_beats();

    // during the reset the ring counters answer and core registers do not
    check_frames_dropped("during core reset");
    ring_read(ADDR_STATE, value, answered);
    if (answered) fail($sformatf("STATE answered %h while the core is in reset", value));
    check_frames_dropped("after a read of STATE during core reset");

    // a write that arrives during the reset waits and is performed once the core is back
    ring_idle(4);
    enable_stream(1'b1);
    ring_wait_sent();
    repeat ($urandom_range(8, 1)) @(posedge ring_clk);
    #(real'($urandom_range(400, 20)) / 1000.0);
    rst_n = 1'b1;
    repeat (40) @(posedge ring_clk);
    read_expect(ADDR_STATE, STATE_ENABLE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after a CONTROL write sent during core reset");
    read_expect(ADDR_WRITES_ABANDONED, 64'h0, "writes_abandoned after a write sent during core reset");

    // reset 3: in the middle of a table write handshake
    repeat (40) @(posedge ring_clk);
    start = ring_sent;
    load_frames(4);
    wait_ring_sent(start + 20);
    repeat ($urandom_range(6, 0)) @(posedge ring_clk);
    core_reset_assert();
    repeat ($urandom_range(60, 20)) @(posedge clk);
    #(real'($urandom_range(400, 20)) / 1000.0);
    rst_n = 1'b1;
    clear_expected_counters();
    repeat (10) @(posedge ring_clk);
    check_frames_dropped("after a write cut by a core reset");
    ring_read(ADDR_WRITES_ABANDONED, value, answered);
    if (!answered) fail("writes_abandoned not answered");
    else if (value > 64'd1) fail($sformatf("writes_abandoned reads %0d after one cut write", value));
    else info($sformatf("writes_abandoned %0d after the cut write", value));
    read_expect(ADDR_STATE, STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after core reset");
    enable_stream(1'b1);
    ring_flush();
    check_frames_dropped("after enable");
    alt_choice = 0;
    run_segment(5);
    if (alt_choice == 0) fail("no verdict tells whether the cut table write happened");
    else if (alt_choice == 1) info($sformatf("the cut table write was done before the reset (%0d verdicts)", alt_main_count));
    else info($sformatf("the cut table write was never done (%0d verdicts)", alt_other_count));
    load_frames(6);
    ring_flush();
    run_segment(7);
    check_core_counters();
    epilogue(-1);

    // reset 4: shorter than a clk cycle, while a memory test holds a raised CONTROL write
    // Such a pulse can pass unseen by the ring side's reset synchronizer, so only the core side's armed
    // flag makes the ring side abandon the write. The core must not take the request, which is still
    // raised when its own reset ends, so CONTROL keeps its reset value.
    wait (tap_free);
    read_value_of(ADDR_WRITES_ABANDONED, "writes_abandoned", abandoned);
    tap_mbist_control(4'b0101, 4'b0000);
    start = 0;
    do begin
      ring_read(ADDR_STATE, value, answered);
      start++;
    end while (!(answered && value[1]) && start < 50);
    if (!(answered && value[1])) fail("STATE never showed the field-buffer memory test active");
    start = ring_sent + ring_queue.size();
    enable_stream(1'b1);
    wait_ring_sent(start + 20);
    repeat (6) @(posedge ring_clk);
    @(posedge clk);
    #(real'($urandom_range(int'(clk_period * 1000.0) - 500, 100)) / 1000.0);
    rst_n = 1'b0;
    #0.4;
    rst_n = 1'b1;
    repeat (40) @(posedge ring_clk);
    read_expect(ADDR_CONTROL, 64'h0, "CONTROL after a core reset cut a CONTROL write held by the memory test");
    read_expect(ADDR_WRITES_ABANDONED, abandoned + 64'd1, "writes_abandoned after a core reset cut a held write");
    tap_mbist_control(4'b0000, 4'b0101);

    // DFA memory test on this run's planted faults, then a core reset clears the result
    planted_fail_bits(faults);
    check_plants(FAIL_DFA);
    wait (tap_free);
    tap_mbist_control(4'b0011, 4'b0000);
    tap_wait_mbist_done(60000.0, 1'b1, faults & FAIL_DFA);
    tap_mbist_control(4'b0000, 4'b0011);
    read_expect(ADDR_STATE, STATE_MBIST_DONE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after the DFA memory test");
    core_reset_pulse(20);
    repeat (10) @(posedge clk);
    tap_mbist_status(status);
    if (status !== 16'h0000) fail($sformatf("MBIST_STATUS %h after a core reset, expected 0000", status));
  endtask

  task automatic test_reset_ring();
    int start;
    load_frames(0);
    ring_flush();
    vd_mode = 0;
    start_beats(1);
    repeat (200) @(posedge clk);

    // ring reset in the middle of a frame
    start = ring_sent;
    ring_push(frame_mem[first_frame(0)][159:0]);
    wait_ring_sent(start + 8);
    ring_reset_assert();
    repeat ($urandom_range(10, 4)) @(posedge ring_clk);
    ring_reset_release();
    ring_idle(20);
    load_frames(2);
    check_frames_dropped("after ring reset");
    read_expect(ADDR_ID, {40'h0, 4'd1, 4'(lanes), 16'h5046}, "ID after ring reset");

    // ring reset in the middle of a write handshake
    ring_idle(4);
    start = ring_sent + ring_queue.size();
    load_frames(4);
    wait_ring_sent(start + 20);
    repeat ($urandom_range(5, 0)) @(posedge ring_clk);
    ring_reset_assert();
    repeat ($urandom_range(10, 4)) @(posedge ring_clk);
    ring_reset_release();
    if (drv_ptr >= drv_end) fail("traffic ended before the second ring reset");
    ring_idle(20);
    read_expect(ADDR_WRITES_ABANDONED, 64'h0, "writes_abandoned after ring reset");
    read_expect(ADDR_CONTROL, 64'h1, "CONTROL after ring reset");

    wait_verdicts(1, 60000);
    add_segment_counters(1);
    check_core_counters();
    run_segment(3);
    check_core_counters();
    epilogue(0);
  endtask

  task automatic test_reset_tap();
    logic [31:0] captured;
    logic [15:0] faults;
    logic [15:0] status;
    bit out;
    bit out_enable;
    load_frames(0);
    ring_flush();
    wait (tap_free);
    vd_mode = 1;
    vd_ready_percent = 80;
    start_beats(1);
    repeat (100) @(posedge clk);

    // stop tck in Shift-DR and pulse trst_n
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_step(1'b0, 1'b0, out, out_enable);
    if (out_enable !== 1'b1) fail("tdo_en low in Shift-DR");
    @(negedge tck);
    tck_run = 1'b0;
    #(TCK_PERIOD / 2.0 + 3.3);
    if (tdo_en !== 1'b1) fail("tdo_en low in Shift-DR with tck stopped");
    #(real'($urandom_range(30000, 1000)) / 1000.0);
    trst_n = 1'b0;
    tms = 1'b1;
    #(real'($urandom_range(40000, 5000)) / 1000.0);
    if (tdo_en !== 1'b0) fail("tdo_en high during trst_n");
    trst_n = 1'b1;
    #(real'($urandom_range(30000, 2000)) / 1000.0);
    if (tdo_en !== 1'b0) fail("tdo_en high after trst_n with tck stopped");

    // from the first tck edge: TMS 0, 1, 0, 0 reaches Shift-DR with IDCODE selected
    tms = 1'b0;
    #1.7;
    tck_run = 1'b1;
    #1.0;
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_move(1'b0, 1'b0);
    tap_shift(32, 32'h0, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE after trst_n with tck stopped reads %h", captured));
    tap_move(1'b1, 1'b0);
    tap_move(1'b0, 1'b0);
    if (drv_ptr >= drv_end) fail("traffic ended before the TAP reset sequence finished");

    // BYPASS and an unused opcode, still during traffic
    tap_ir(IR_BYPASS);
    tap_dr(8, 32'hA5, captured);
    if (captured[7:0] !== 8'h4A) fail($sformatf("BYPASS shifted out %h, expected 4a", captured[7:0]));
    tap_ir(4'b0101);
    tap_dr(8, 32'h3C, captured);
    if (captured[7:0] !== 8'h78) fail($sformatf("unused opcode shifted out %h, expected 78 as BYPASS", captured[7:0]));
    tap_check_idcode();
    tap_check_paused();
    tap_check_no_shift();
    tap_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_dr_idcode_after_reset();

    wait_verdicts(1, 80000);
    add_segment_counters(1);
    vd_mode = 0;
    check_core_counters();
    epilogue(0);

    // The run must plant a fault in every group, or a broken comparator there would pass.
    planted_fail_bits(faults);
    check_plants(FAIL_DFA | FAIL_FBUF | FAIL_RGT);

    // DFA group
    tap_mbist_control(4'b0011, 4'b0000);
    tap_wait_mbist_done(60000.0, 1'b1, faults & FAIL_DFA);
    tap_mbist_control(4'b0000, 4'b0011);
    read_expect(ADDR_STATE, STATE_MBIST_DONE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after the DFA memory test");

    // the result survives a TAP reset
    tap_reset_by_tms();
    tap_mbist_status(status);
    if (status !== ((faults & FAIL_DFA) | 16'h0001))
      fail($sformatf("MBIST_STATUS %h after a TAP reset, expected %h", status, (faults & FAIL_DFA) | 16'h0001));

    // field-buffer group, then table group
    // Each start clears the last run's bits, so only the group's own planted bank may read failed.
    tap_mbist_control(4'b0101, 4'b0000);
    tap_wait_mbist_done(60000.0, 1'b1, faults & FAIL_FBUF);
    tap_mbist_control(4'b0000, 4'b0101);
    tap_mbist_control(4'b1001, 4'b0000);
    tap_wait_mbist_done(60000.0, 1'b1, faults & FAIL_RGT);
    tap_mbist_control(4'b0000, 4'b1001);

    // all three groups in one run
    tap_mbist_control(4'b1111, 4'b0000);
    tap_wait_mbist_done(60000.0, 1'b1, faults);
    tap_mbist_control(4'b0000, 4'b1111);
  endtask

  task automatic test_ring();
    int start;
    logic [63:0] value;
    bit answered;
    check_core_counters();
    check_frames_dropped("after reset");
    read_expect(ADDR_WRITES_ABANDONED, 64'h0, "writes_abandoned after reset");
    read_expect(ADDR_CONTROL, 64'h0, "CONTROL after reset");
    enable_stream(1'b1);
    read_expect(ADDR_CONTROL, 64'h1, "CONTROL");
    read_expect(ADDR_STATE, STATE_ENABLE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE");

    // tables, frames for other blocks and frames that must change nothing
    load_frames(0);
    ring_flush();
    read_expect(ADDR_CONTROL, 64'h1, "CONTROL after writes to other control addresses");
    read_expect(16'h0003, 64'h0, "unused address 0003");
    read_expect(16'h0017, 64'h0, "unused address 0017");
    read_expect(16'h0022, 64'h0, "unused address 0022");
    read_expect(16'h0101, 64'h0, "unused address 0101");
    read_expect(16'h8010, 64'h0, "unused address 8010");
    ring_push(make_frame(1'b1, ring_id, 8'h01, 16'h0003, 128'h0));
    ring_push(make_frame(1'b1, ring_id, 8'h03, 16'h036E, 128'h0));
    ring_push(make_frame(1'b1, ring_id ^ 3'd7, 8'h00, ADDR_ID, 128'h0));
    ring_push(make_frame(1'b1, 3'd2, 8'h00, ADDR_STATE, 128'h0));
    ring_idle(4);

    // rows rewritten while the lanes step
    vd_mode = 0;
    start_beats(1);
    while (drv_ptr <= first_beat(1) || !beat_mem[drv_ptr - 1][359]) @(posedge clk);
    load_frames(2);
    wait_verdicts(1, 60000);
    add_segment_counters(1);
    ring_flush();
    run_segment(3);
    check_core_counters();

    // a frame that completes while the one before waits behind a table memory test
    wait (tap_free);
    tap_mbist_control(4'b1001, 4'b0000);
    #300.0;
    start = ring_sent + ring_queue.size();
    load_frames(4);
    wait_ring_sent(start + 40);
    tap_wait_mbist_done(60000.0, 1'b0);
    tap_mbist_control(4'b0000, 4'b1001);
    ring_flush();
    frames_dropped_expected = 1;
    check_frames_dropped("after a frame behind a pending write");
    read_expect(ADDR_STATE, STATE_MBIST_DONE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after the memory test");
    load_frames(5);
    enable_stream(1'b1);
    ring_flush();
    run_segment(6);
    check_core_counters();
    epilogue(0);
  endtask

  task automatic test_mbist();
    int opened;
    int verdicts_at_active;
    int beats_at_active;
    int unanswered;
    bit active_seen;
    real dfa_run_start;
    logic [63:0] value;
    logic [31:0] captured;
    logic [15:0] faults;
    bit answered;

    // A bank's checker compares reads against 0 and against 1. This run plants the other kind of cell
    // from reset_tap's, in the other bank, so a broken comparison of either kind fails one of the runs.
    planted_fail_bits(faults);
    check_plants(FAIL_DFA | FAIL_FBUF | FAIL_RGT);

    load_frames(0);
    ring_flush();
    vd_mode = 0;
    opened = taken_sops;
    start_beats(1);
    wait (tap_free);
    tap_ir(IR_MBIST_CTRL);

    // start inside the slow marked packet: the packet after it closes it with fs_sop and is finished,
    // and the next fs_sop beat waits outside the block
    while (drv_ptr <= first_beat(1) || !beat_mem[drv_ptr - 1][359]) @(posedge clk);
    tap_dr(4, 32'b1111, captured);
    if (captured[3:0] !== 4'b0000) fail($sformatf("MBIST_CTRL captured %b, expected 0000", captured[3:0]));
    mbist_from = $realtime + 16.0 * clk_period;
    mbist_late_sops = 0;
    mbist_closing_sops = 0;
    mbist_ready_faults = 0;
    mbist_watch = 1'b1;
    active_seen = 1'b0;
    verdicts_at_active = 0;
    beats_at_active = 0;
    unanswered = 0;
    for (int i = 0; i < 200 && !active_seen; i++) begin
      ring_read(ADDR_STATE, value, answered);
      if (!answered) begin
        if (unanswered == 0) fail("STATE read not answered while the memory test waits or runs");
        unanswered++;
      end else if (value[1]) begin
        active_seen = 1'b1;
        @(negedge clk);
        ready_must_be_low = 1'b1;
        verdicts_at_active = vd_ptr;
        beats_at_active = taken_beats;
        if (value !== (STATE_MBIST_ACTIVE | STATE_WALKER_IDLE | STATE_OQ_EMPTY))
          fail($sformatf("STATE %h during the memory test, expected %h", value,
                         STATE_MBIST_ACTIVE | STATE_WALKER_IDLE | STATE_OQ_EMPTY));
        if (taken_sops - opened != vd_ptr - first_verdict(1))
          fail($sformatf("%0d packets opened and %0d verdicts released when the memory test became active",
                         taken_sops - opened, vd_ptr - first_verdict(1)));
      end
    end
    if (unanswered > 0) begin
      info($sformatf("%0d STATE reads went unanswered", unanswered));
      check_frames_dropped("after the STATE reads during the memory test");
    end
    if (!active_seen) fail("STATE never showed the memory test active");
    tap_wait_mbist_done(150000.0, active_seen, faults);
    if (active_seen && (vd_ptr != verdicts_at_active || taken_beats != beats_at_active))
      fail($sformatf("%0d beats and %0d verdicts transferred during the memory test",
                     taken_beats - beats_at_active, vd_ptr - verdicts_at_active));
    ready_must_be_low = 1'b1;
    opened = taken_sops - opened;
    if (opened != vd_ptr - first_verdict(1))
      fail($sformatf("%0d packets opened and %0d verdicts released when the memory test ended, expected all released",
                     opened, vd_ptr - first_verdict(1)));
    if (mbist_late_sops > 0)
      fail($sformatf("%0d beats with fs_sop taken with no packet open after the start was seen", mbist_late_sops));
    if (mbist_closing_sops == 0)
      fail("no fs_sop beat closed the packet open at the start, so that case went unchecked");
    if (port_open) fail("a packet is still open after the memory test");
    if (drv_ptr >= drv_end)
      fail("traffic ended before the memory test");
    else if (!beat_sop(drv_ptr) || fs_valid !== 1'b1)
      fail($sformatf("the stream stopped at beat %0d, which is not a presented fs_sop beat", drv_ptr));
    info($sformatf("memory test ran after %0d packets, %0d of them opened by an fs_sop that closed the packet before; beat %0d waits",
                   opened, mbist_closing_sops, drv_ptr));
    tap_mbist_control(4'b0000, 4'b1111);
    read_expect(ADDR_STATE, STATE_MBIST_DONE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after the memory test");

    // reload, with fs_ready still held low
    load_frames(2);
    ring_flush();
    repeat (50) @(posedge clk);
    begin
      int start;
      start = ring_sent + ring_queue.size();
      enable_stream(1'b1);
      wait_ring_sent(start + 19);
      ready_must_be_low = 1'b0;
      mbist_watch = 1'b0;
    end
    wait_verdicts(1, 80000);
    add_segment_counters(1);
    check_core_counters();

    // an idle run on the field buffer alone leaves the tables in place
    tap_mbist_control(4'b0101, 4'b0000);
    tap_wait_mbist_done(60000.0, 1'b0, faults & FAIL_FBUF);
    tap_mbist_control(4'b0000, 4'b0101);
    read_expect(ADDR_STATE, STATE_MBIST_DONE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after the second memory test");

    // a run with no group clears enable and is done at once
    enable_stream(1'b1);
    read_expect(ADDR_STATE, STATE_ENABLE | STATE_MBIST_DONE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE before an empty memory test");
    tap_mbist_control(4'b0001, 4'b0000);
    tap_wait_mbist_done(2000.0, 1'b0);
    tap_mbist_control(4'b0000, 4'b0001);
    read_expect(ADDR_STATE, STATE_MBIST_DONE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after an empty memory test");
    enable_stream(1'b1);
    ring_flush();
    run_segment(3);
    check_core_counters();

    // the DFA group alone clears every row, and the lanes then step on zero rows
    tap_mbist_control(4'b0011, 4'b0000);
    dfa_run_start = $realtime;

    // A start for the table group rises while the DFA rows are marched. The run must ignore it,
    // or the table that segments 4 and 6 still use would be cleared as well.
    tap_dr(4, 32'b0010, captured);
    if (captured[3:0] !== 4'b0011) fail($sformatf("MBIST_CTRL captured %b, expected 0011", captured[3:0]));
    tap_dr(4, 32'b1001, captured);
    if (captured[3:0] !== 4'b0010) fail($sformatf("MBIST_CTRL captured %b, expected 0010", captured[3:0]));
    if ($realtime - dfa_run_start > 2000.0 * clk_period)
      fail("the second start rose too late to fall inside the DFA run, so that case went unchecked");
    tap_wait_mbist_done(60000.0, 1'b1, faults & FAIL_DFA);
    tap_mbist_control(4'b0000, 4'b1001);
    read_expect(ADDR_STATE, STATE_MBIST_DONE | STATE_OQ_EMPTY | STATE_WALKER_IDLE, "STATE after the DFA memory test");
    enable_stream(1'b1);
    ring_flush();
    run_segment(4);
    load_frames(5);
    ring_flush();
    run_segment(6);
    check_core_counters();
    epilogue(0);
  endtask

  task automatic test_stale();
    load_frames(0);
    ring_flush();
    run_segment(1);
    check_core_counters();
    vd_mode = 1;
    vd_ready_percent = 70;
    run_segment(2);
    vd_mode = 0;
    check_core_counters();

    // verdicts waiting at the port keep STATE.oq_empty clear
    vd_mode = 2;
    start_beats(3);
    while (drv_ptr < drv_end || vd_valid !== 1'b1) @(posedge clk);
    repeat (60) @(posedge clk);
    read_expect(ADDR_STATE, STATE_ENABLE | STATE_WALKER_IDLE, "STATE with verdicts waiting at the port");
    vd_mode = 0;
    wait_verdicts(3, 2000);
    add_segment_counters(3);
    read_expect(ADDR_STATE, STATE_ENABLE | STATE_WALKER_IDLE | STATE_OQ_EMPTY, "STATE after the verdicts were taken");
    check_core_counters();
    epilogue(0);
  endtask

  // MBIST_STATUS around core resets
  localparam logic [3:0] CTRL_TABLE = 4'b1001;
  localparam logic [3:0] CTRL_FBUF = 4'b0101;
  localparam logic [3:0] CTRL_NO_GROUP = 4'b0001;
  localparam real SHORT_PULSE_NS = 0.4;
  localparam real EDGE_MARGIN_NS = 0.1;

  // clk edges, measured to place a reset against them
  real clk_rise_time = 0.0;
  real clk_rise_period = 0.0;

  always @(posedge clk) begin
    if (clk_rise_time > 0.0) clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  function automatic real last_clk_rise(input real time_ns);
    return clk_rise_time + $floor((time_ns - clk_rise_time) / clk_rise_period) * clk_rise_period;
  endfunction

  function automatic real random_ns(input real low, input real high);
    return real'($urandom_range(int'($floor(high * 1000.0)), int'($ceil(low * 1000.0)))) / 1000.0;
  endfunction

  // A core reset that falls at status_reset_fall, held for the given clk cycles or, with 0, for
  // SHORT_PULSE_NS only
  real status_reset_fall = 0.0;
  int status_reset_hold = 0;
  bit status_reset_armed = 1'b0;

  always @(posedge status_reset_armed) begin
    #(status_reset_fall - $realtime);
    rst_n = 1'b0;
    if (status_reset_hold == 0) begin
      #(SHORT_PULSE_NS);
    end else begin
      repeat (status_reset_hold) @(posedge clk);
      #(real'($urandom_range(int'(clk_period * 1000.0) - 60, 40)) / 1000.0);
    end
    rst_n = 1'b1;
    status_reset_armed = 1'b0;
  end

  // Placements 0 to 3 put the capture between clk edges placement and placement + 1 after rst_n
  // falls (edge 0 is the fall), on the first tck edge after it. Placement 3 is the part of the
  // fourth clk cycle that is still within three clk periods of the fall. Placements 4 to 7 put it on
  // tck edge placement - 3 after the fall and more than three clk periods after it. Every edge is
  // kept a margin away from the fall, the release of a short pulse and the capture. The result is 0
  // when the capture edge given lies too close to a clk edge for the placement.
  function automatic bit plan_status_reset(input int placement, input bit short_pulse, input real capture,
                                           output real fall);
    real period;
    real edge_before;
    real gap;
    real low;
    real high;
    real after;
    period = clk_rise_period;
    low = EDGE_MARGIN_NS;
    high = period - EDGE_MARGIN_NS - (short_pulse ? SHORT_PULSE_NS : 0.0);
    if (placement < 4) begin
      edge_before = last_clk_rise(capture - EDGE_MARGIN_NS);
      gap = capture - edge_before;
      if (gap > period - EDGE_MARGIN_NS) return 1'b0;
      if (placement == 0 && gap - EDGE_MARGIN_NS < high) high = gap - EDGE_MARGIN_NS;
      if (placement == 3) low = gap + EDGE_MARGIN_NS;
      if (high < low + 0.005) return 1'b0;
      edge_before = edge_before - real'(placement) * period;
    end else begin
      after = real'(placement - 4) * TCK_PERIOD + random_ns(placement == 4 ? 4.0 * period + 0.2 : period + 0.2,
                                                             TCK_PERIOD - period - 0.2);
      edge_before = last_clk_rise(capture - after);
    end
    fall = edge_before + random_ns(low, high);
    return 1'b1;
  endfunction

  int status_last_shown = 0;
  int status_zero_shown = 0;

  // pulse 0 is shorter than a clk cycle, 1 is 3 to 6 cycles and 2 is 100
  task automatic status_after_reset(input string name, input int placement, input int pulse,
                                    input logic [15:0] last_bits);
    logic [31:0] captured;
    logic [15:0] status;
    int lead;
    int planned_edge;
    real fall;
    real after;
    bit window;
    string label;
    string width;
    width = "long";
    if (pulse == 0) width = "sub-cycle";
    if (pulse == 1) width = "short";
    label = $sformatf("%s, %s pulse, placement %0d", name, width, placement);
    tap_ir(IR_MBIST_STATUS);
    lead = $urandom_range(8, 4);
    while (!plan_status_reset(placement, pulse == 0, $realtime + real'(lead + 3) * TCK_PERIOD, fall)) begin
      lead++;
      if (lead > 30) begin
        fail({label, ": no tck edge found for the placement"});
        return;
      end
    end
    status_reset_fall = fall;
    status_reset_hold = pulse == 0 ? 0 : pulse == 1 ? $urandom_range(6, 3) : 100;
    status_reset_armed = 1'b1;
    repeat (lead) tap_move(1'b0, 1'b0);
    tap_dr(16, 32'h0, captured);
    status = captured[15:0];

    // the placement, as the monitor saw it
    planned_edge = placement < 4 ? 1 : placement - 3;
    after = capture_time - watch_reset_time;
    window = after <= 3.0 * clk_period;
    if (capture_edges != planned_edge || (placement < 4 && capture_clk_edges != placement) || window != (placement < 4))
      fail($sformatf("%s: the capture fell %0.3f ns after rst_n, on tck edge %0d and after clk edge %0d, off its plan, so the planned case went unchecked",
                     label, after, capture_edges, capture_clk_edges));

    if (window && status[1:0] === 2'b00 && status[15:2] === last_bits[15:2] && last_bits != 16'h0000) begin
      status_last_shown++;
      info($sformatf("%s: MBIST_STATUS %h, the last run's fail bits, %0.3f ns after rst_n fell (tck edge %0d, clk edge %0d)",
                     label, status, after, capture_edges, capture_clk_edges));
    end else if (status === 16'h0000) begin
      status_zero_shown++;
      info($sformatf("%s: MBIST_STATUS 0000 %0.3f ns after rst_n fell (tck edge %0d, clk edge %0d)",
                     label, after, capture_edges, capture_clk_edges));
    end else begin
      fail($sformatf("%s: MBIST_STATUS %h %0.3f ns after rst_n fell (tck edge %0d, clk edge %0d), expected 0000%s",
                     label, status, after, capture_edges, capture_clk_edges,
                     window && last_bits != 16'h0000 ? {" or the last run's ", $sformatf("%h", last_bits)} : ""));
    end
    wait (!status_reset_armed);
    repeat (4) @(posedge clk);
  endtask

  task automatic test_status_reset();
    logic [15:0] faults;
    logic [3:0] control;
    real run_start;
    planted_fail_bits(faults);
    check_plants(FAIL_RGT);
    if ((faults & FAIL_FBUF) != 16'h0000) fail("a field-buffer fault is planted, so no run ends without fail bits");
    wait (tap_free);
    tap_mbist_control(CTRL_TABLE, 4'b0000);
    tap_wait_mbist_done(20000.0, 1'b1, faults & FAIL_RGT);

    // A long pulse shows the TAP the same core as a short one until the short one is released, so
    // it takes only the later placements.
    for (int pulse = 0; pulse < 3; pulse++) begin
      for (int placement = pulse == 2 ? 4 : 0; placement < 8; placement++) begin

        // after a run with fail bits, start left at 1
        status_after_reset("reset after a run with fail bits", placement, pulse, faults & FAIL_RGT);
        tap_mbist_control(4'b0000, CTRL_TABLE);

        // after a run without fail bits, start cleared
        control = placement % 4 == 1 ? CTRL_FBUF : CTRL_NO_GROUP;
        tap_mbist_control(control, 4'b0000);
        tap_wait_mbist_done(20000.0, control == CTRL_FBUF, 16'h0000);
        tap_mbist_control(4'b0000, control);
        status_after_reset("reset after a run without fail bits", placement, pulse, 16'h0000);

        // during a run
        run_start = $realtime;
        tap_mbist_control(CTRL_TABLE, 4'b0000);
        repeat ($urandom_range(600, 0)) @(posedge clk);
        status_after_reset("reset during a run", placement, pulse, 16'h0000);
        if (status_reset_fall - run_start >= real'(RGT_GROUP_CYCLES) * clk_period)
          fail("the reset came after the table run could have ended, so the reset during a run went unchecked");
        tap_mbist_control(4'b0000, CTRL_TABLE);
        tap_mbist_control(CTRL_TABLE, 4'b0000);
        tap_wait_mbist_done(20000.0, 1'b1, faults & FAIL_RGT);
      end
    end
    info($sformatf("%0d resets: %0d captures showed the last run's fail bits and %0d read 0000; %0d MBIST_STATUS captures checked by the monitor",
                   status_last_shown + status_zero_shown, status_last_shown, status_zero_shown, status_captures));
  endtask

  // Short resets, the requests they cut and the memory test's stop
  // These runs make their own traffic. Each packet is one beat with one empty record of DNS type 1,
  // which table entry 1 of bank 0 (written as 0) leaves uncovered, and a flow tag of its own, so a
  // verdict from before a reset cannot pass for a later one.
  localparam logic [15:0] OWN_FLOW = 16'h3000;
  localparam int WRITE_CUT_ROUNDS = 80;

  // The stop before a run: the start's synchronizer, the open packet's last beat at one beat every
  // other cycle and its verdict, which takes well under the 276 cycles of a 255-byte record.
  localparam int STOP_CYCLES = 300;

  // The start bit crosses to clk through two flops, so one update lands on either of two clk edges.
  localparam real UPDATE_SPREAD_CYCLES = 2.0;

  task automatic own_packets(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      beat_mem[i] = '0;
      beat_mem[i][325:320] = 6'd1;
      beat_mem[i][343:328] = OWN_FLOW + 16'(i);
      beat_mem[i][351:344] = 8'h01;
      beat_mem[i][352] = 1'b1;
      beat_mem[i][353] = 1'b1;
      verdict_mem[i] = '0;
      verdict_mem[i][399:384] = OWN_FLOW + 16'(i);
    end
  endtask

  task automatic own_offer(input int first, input int count);
    @(negedge clk);
    drv_ptr = first;
    drv_end = first + count;
    drv_wait = -1;
    drv_shown = 1'b0;
    vd_ptr = first;
    vd_end = first + count;
  endtask

  task automatic own_drain(input string label, input int limit_cycles);
    int cycles;
    cycles = 0;
    while ((drv_ptr < drv_end || vd_ptr < vd_end) && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (drv_ptr < drv_end || vd_ptr < vd_end) begin
      fail($sformatf("%s: %0d beats and %0d verdicts still missing after %0d cycles",
                     label, drv_end - drv_ptr, vd_end - vd_ptr, limit_cycles));
      @(negedge clk);
      drv_end = drv_ptr;
      drv_shown = 1'b0;
      vd_end = vd_ptr;
    end
  endtask

  task automatic own_counters(input string label, input int packets);
    read_expect(ADDR_OPENED, 64'(packets), {"packets_opened ", label});
    read_expect(ADDR_RELEASED, 64'(packets), {"verdicts ", label});
    read_expect(ADDR_DROPPED, 64'(packets), {"dropped_records ", label});
  endtask

  // closed ports, counted from the fall of a short reset
  always @(posedge clk) begin
    if (closed_stream && fs_ready === 1'b1) begin
      if (closed_ready_edges == 0) closed_ready_first = $realtime;
      closed_ready_edges++;
      if (fs_valid === 1'b1) closed_takes++;
    end
    if (closed_verdicts && vd_valid === 1'b1) begin
      if (closed_verdict_edges == 0) begin
        closed_verdict_first = $realtime;
        closed_verdict_flow = vd_flow;
      end
      closed_verdict_edges++;
    end
    if (closed_verdicts && !closed_stream && fs_valid === 1'b1 && fs_ready === 1'b1) closed_verdicts = 1'b0;
  end

  task automatic closed_start();
    closed_ready_edges = 0;
    closed_takes = 0;
    closed_verdict_edges = 0;
    closed_stream = 1'b1;
    closed_verdicts = 1'b1;
  endtask

  task automatic closed_report(input string label);
    string text;
    text = "";
    if (closed_ready_edges > 0)
      text = $sformatf("fs_ready high at %0d clk edges from %0.3f ns and %0d beats taken, before CONTROL.enable was written again",
                       closed_ready_edges, closed_ready_first, closed_takes);
    if (closed_verdict_edges > 0) begin
      if (text.len() > 0) text = {text, "; "};
      text = {text, $sformatf("vd_valid high at %0d clk edges from %0.3f ns with flow %h, a packet from before the reset",
                              closed_verdict_edges, closed_verdict_first, closed_verdict_flow)};
    end
    if (text.len() > 0) fail({label, ": ", text});
  endtask

  // rst_n low from fall for width ns, which must hold no clk edge
  real pulse_fall = 0.0;
  real pulse_rise = 0.0;

  task automatic core_pulse(input real fall, input real width);
    real edge_before;
    #(fall - $realtime);
    edge_before = clk_rise_time;
    rst_n = 1'b0;
    pulse_fall = $realtime;
    closed_start();
    #(width);
    rst_n = 1'b1;
    pulse_rise = $realtime;
    if (clk_rise_time != edge_before)
      fail($sformatf("a clk edge lay inside rst_n low from %0.3f to %0.3f ns, so the short pulse went unchecked", pulse_fall, pulse_rise));
  endtask

  // After a short core reset nothing is counted, and the CONTROL write opens the stream again
  task automatic reopen_stream(input string label);
    int start;
    repeat (30) @(posedge clk);
    read_expect(ADDR_OPENED, 64'h0, {"packets_opened after the ", label});
    read_expect(ADDR_RELEASED, 64'h0, {"verdicts after the ", label});
    read_expect(ADDR_CONTROL, 64'h0, {"CONTROL after the ", label});
    start = ring_sent + ring_queue.size();
    enable_stream(1'b1);
    wait_ring_sent(start + 19);
    @(negedge clk);
    closed_stream = 1'b0;
    vd_ptr = drv_ptr;
  endtask

  // ring_out after a short ring reset: idle, or the byte that ring_in carried one cycle before
  real ring_rise_time = 0.0;
  real ring_pulse_fall = 0.0;
  real ring_pulse_rise = 0.0;
  logic [7:0] ring_in_before = 8'h00;
  int ring_cut_index = 0;
  int ring_cut_offences = 0;
  int ring_cut_edge = 0;
  real ring_cut_first = 0.0;
  logic [7:0] ring_cut_byte = 8'h00;
  logic [7:0] ring_cut_forward = 8'h00;

  always @(posedge ring_clk) begin
    if (ring_cut_edges > 0) begin
      ring_cut_index++;
      if (ring_out !== 8'h00 && ring_out !== ring_in_before) begin
        if (ring_cut_offences == 0) begin
          ring_cut_first = $realtime;
          ring_cut_byte = ring_out;
          ring_cut_forward = ring_in_before;
          ring_cut_edge = ring_cut_index;
        end
        ring_cut_offences++;
      end
      ring_cut_edges--;
    end
    ring_in_before = ring_in;
    ring_rise_time = $realtime;
  end

  task automatic ring_pulse(input real fall, input real width);
    real edge_before;
    #(fall - $realtime);
    edge_before = ring_rise_time;
    ring_rst_n = 1'b0;
    ring_queue.delete();
    ring_pulse_fall = $realtime;
    ring_cut_index = 0;
    ring_cut_offences = 0;
    ring_cut_edges = 30;
    #(width);
    ring_rst_n = 1'b1;
    ring_pulse_rise = $realtime;
    if (ring_rise_time != edge_before)
      fail($sformatf("a ring_clk edge lay inside ring_rst_n low from %0.3f to %0.3f ns, so the short pulse went unchecked",
                     ring_pulse_fall, ring_pulse_rise));
  endtask

  task automatic test_reset_short();
    int next;
    int start;
    int reopened;
    int cycles;
    real delay;
    real width;
    real taken;
    string label;
    next = 0;
    ring_write(8'h01, 16'h0001, 128'h0);
    enable_stream(1'b1);
    ring_flush();
    vd_mode = 0;

    // stream: a one-beat packet offered every cycle, the pulse in a cycle that takes one
    for (int round = 0; round < 4; round++) begin
      own_packets(next, 160);
      own_offer(next, 160);
      repeat ($urandom_range(60, 20)) @(posedge clk);
      cycles = 0;
      @(posedge clk);
      while ((fs_valid !== 1'b1 || fs_ready !== 1'b1) && cycles < 1000) begin
        @(posedge clk);
        cycles++;
      end
      if (fs_ready !== 1'b1) fail($sformatf("stream round %0d: fs_ready never high before the pulse", round));
      delay = random_ns(0.1, 0.4);
      width = random_ns(0.1, clk_rise_period - delay - EDGE_MARGIN_NS);
      core_pulse($realtime + delay, width);
      label = $sformatf("stream round %0d, rst_n low from %0.3f to %0.3f ns", round, pulse_fall, pulse_rise);
      reopen_stream(label);
      reopened = drv_ptr;
      own_drain(label, 4000);
      own_counters({"after the ", label}, drv_end - reopened);
      closed_report(label);
      next = drv_end;
    end

    // verdict: one held with vd_ready low, and vd_ready high from the pulse on
    for (int round = 0; round < 4; round++) begin
      own_packets(next, 3);
      vd_mode = 2;
      own_offer(next, 3);
      cycles = 0;
      while ((drv_ptr < drv_end || vd_valid !== 1'b1) && cycles < 2000) begin
        @(posedge clk);
        cycles++;
      end
      if (vd_valid !== 1'b1) fail($sformatf("verdict round %0d: no verdict came to wait on vd_ready", round));
      repeat ($urandom_range(20, 2)) @(posedge clk);
      delay = random_ns(0.1, 0.4);
      width = round == 0 ? 0.108 : random_ns(0.1, clk_rise_period - delay - EDGE_MARGIN_NS);
      core_pulse($realtime + delay, width);
      vd_mode = 0;
      label = $sformatf("verdict round %0d, rst_n low from %0.3f to %0.3f ns", round, pulse_fall, pulse_rise);
      reopen_stream(label);
      own_packets(next + 3, 2);
      own_offer(next + 3, 2);
      own_drain(label, 2000);
      own_counters({"after the ", label}, 2);
      closed_report(label);
      next += 5;
    end

    // ring: an ID read cut after the block has taken B11, with idle bytes from the release on
    for (int round = 0; round < 4; round++) begin
      ring_wait_sent();
      ring_idle(4);
      start = ring_sent + ring_queue.size();
      ring_push(make_frame(1'b1, ring_id, 8'h00, ADDR_ID, 128'h0));
      wait_ring_sent(start + 12);
      @(posedge ring_clk);
      taken = $realtime;
      repeat ($urandom_range(1, 0)) @(posedge ring_clk);
      width = random_ns(0.1, 1.5);
      delay = random_ns(EDGE_MARGIN_NS, RING_PERIOD - width - EDGE_MARGIN_NS);
      ring_pulse($realtime + delay, width);
      label = $sformatf("ring round %0d, ring_rst_n low from %0.3f to %0.3f ns, B11 taken at %0.3f ns",
                        round, ring_pulse_fall, ring_pulse_rise, taken);
      wait (ring_cut_edges == 0);
      if (ring_cut_offences > 0)
        fail($sformatf("%s: ring_out %h at the ring_clk edge at %0.3f ns, edge %0d after the release, where only 00 or the forwarded %h may come (%0d such edges)",
                       label, ring_cut_byte, ring_cut_first, ring_cut_edge, ring_cut_forward, ring_cut_offences));
      ring_idle(20);
      read_expect(ADDR_ID, {40'h0, 4'd1, 4'(lanes), 16'h5046}, {"ID after the ", label});
    end
    epilogue(0);
  endtask

  task automatic test_write_cut();
    int start;
    int misses;
    int counted;
    real b19;
    real phase;
    real offset;
    real fall;
    real width;
    real edge_before;
    logic [63:0] abandoned;
    logic [63:0] abandoned_before;
    logic [63:0] control;
    string label;
    misses = 0;
    counted = 0;
    read_value_of(ADDR_WRITES_ABANDONED, "writes_abandoned", abandoned_before);
    read_expect(ADDR_CONTROL, 64'h0, "CONTROL before the cut writes");
    for (int round = 0; round < WRITE_CUT_ROUNDS; round++) begin

      // CONTROL.enable = 1 written, then rst_n low 3 to 14 clk cycles after the edge that takes B19,
      // at a phase in the ring_clk period that steps through the whole period over the rounds
      phase = RING_PERIOD * (real'(round) + real'($urandom_range(999, 0)) / 1000.0) / real'(WRITE_CUT_ROUNDS);
      start = ring_sent + ring_queue.size();
      enable_stream(1'b1);
      wait_ring_sent(start + 20);
      @(posedge ring_clk);
      b19 = $realtime;
      offset = phase + RING_PERIOD * real'($urandom_range(2, 0));
      while (offset < 3.0 * clk_rise_period + 0.7 || offset > 14.0 * clk_rise_period)
        offset = phase + RING_PERIOD * real'($urandom_range(2, 0));
      width = random_ns(0.1, 0.5);
      fall = b19 + offset;
      edge_before = last_clk_rise(fall);
      if (fall < edge_before + EDGE_MARGIN_NS) fall = edge_before + EDGE_MARGIN_NS;
      if (fall + width > edge_before + clk_rise_period - EDGE_MARGIN_NS)
        fall = edge_before + clk_rise_period - EDGE_MARGIN_NS - width;
      core_pulse(fall, width);
      label = $sformatf("round %0d, rst_n low from %0.3f to %0.3f ns, %0.2f clk cycles after the ring_clk edge at %0.3f ns that took B19",
                        round, pulse_fall, pulse_rise, (pulse_fall - b19) / clk_rise_period, b19);

      repeat (300) @(posedge clk);
      read_value_of(ADDR_WRITES_ABANDONED, "writes_abandoned", abandoned);
      read_value_of(ADDR_CONTROL, "CONTROL", control);
      closed_stream = 1'b0;
      closed_verdicts = 1'b0;
      if (abandoned != abandoned_before) counted++;
      if (control !== 64'h0 || closed_ready_edges > 0) begin
        misses++;
        if (misses <= 3)
          fail($sformatf("%s: CONTROL reads %h and fs_ready was high at %0d clk edges after the fall (first at %0.3f ns), expected CONTROL 0 and fs_ready low; writes_abandoned went from %0d to %0d",
                         label, control, closed_ready_edges, closed_ready_first, abandoned_before, abandoned));
        if (control !== 64'h0) enable_stream(1'b0);
      end
      abandoned_before = abandoned;
    end
    info($sformatf("%0d cut CONTROL writes: %0d counted in writes_abandoned, %0d ended with CONTROL set or fs_ready high",
                   WRITE_CUT_ROUNDS, counted, misses));
    if (misses > 3) fail($sformatf("%0d of %0d rounds in all ended with CONTROL set or fs_ready high", misses, WRITE_CUT_ROUNDS));
    epilogue(int'(abandoned_before));
  endtask

  task automatic test_mbist_open();
    logic [3:0] runs [2] = '{4'b0101, 4'b0001};
    logic [3:0] control;
    logic [15:0] faults;
    logic [15:0] expected;
    logic [15:0] status;
    logic [63:0] value;
    bit answered;
    bit done;
    int next;
    int cycles;
    int bound;
    real update;
    string label;
    planted_fail_bits(faults);
    next = 0;
    ring_write(8'h01, 16'h0001, 128'h0);
    vd_mode = 0;
    wait (tap_free);
    for (int round = 0; round < 2; round++) begin
      control = runs[round];
      expected = faults & group_fail_mask(control);
      label = control == 4'b0001 ? "run with no group" : "field-buffer run";

      // a record of two bytes over a beat with fs_sop and a beat with fs_eop
      own_packets(next, 2);
      beat_mem[next][325:320] = 6'd2;
      beat_mem[next][15:0] = 16'h4102;
      beat_mem[next][353] = 1'b0;
      beat_mem[next + 1][7:0] = 8'h42;
      beat_mem[next + 1][352] = 1'b0;
      enable_stream(1'b1);
      ring_flush();
      own_offer(next, 1);
      cycles = 0;
      while (drv_ptr < next + 1 && cycles < 2000) begin
        @(posedge clk);
        cycles++;
      end
      if (drv_ptr < next + 1) fail($sformatf("%s: the packet's first beat was not taken", label));

      // disable with the packet open, start, then the rest of the packet and the CONTROL write
      enable_stream(1'b0);
      ring_read(ADDR_STATE, value, answered);
      if (!answered || value[0] !== 1'b0 || value[3] !== 1'b0)
        fail($sformatf("%s: STATE %h after CONTROL.enable was cleared with a packet open, expected enable and walker idle clear",
                       label, value));
      tap_mbist_control(4'b0000, 4'b0000);
      tap_mbist_control(control, 4'b0000);
      update = update_dr_fall;
      @(negedge clk);
      drv_end = next + 2;
      enable_stream(1'b1);

      // done within twice the march and the stop
      bound = 2 * (group_cycles(control) + STOP_CYCLES);
      done = 1'b0;
      while (!done && $realtime - update < real'(bound) * clk_period) begin
        tap_mbist_status(status);
        done = status[0] === 1'b1;
      end
      if (!done) begin
        ring_read(ADDR_STATE, value, answered);
        fail($sformatf("%s: MBIST_STATUS %h %0.0f ns after the start's Update-DR at %0.3f ns, beyond the %0d clk cycles allowed (STATE %s, fs_ready %b, %0d of 2 beats taken)",
                       label, status, $realtime - update, update, bound, answered ? $sformatf("%h", value) : "not answered",
                       fs_ready, drv_ptr - next));
      end else if (status[15:1] !== expected[15:1]) begin
        fail($sformatf("%s: MBIST_STATUS %h, expected fail bits %h", label, status, expected));
      end else begin
        info($sformatf("%s: done %0.0f ns after the start's Update-DR", label, $realtime - update));
      end

      // the open packet's verdict, then the waiting CONTROL write
      if (vd_ptr != next + 1) fail($sformatf("%s: the packet left open by the disable had no verdict by the time done was read", label));
      cycles = 0;
      while (fs_ready !== 1'b1 && cycles < 1000) begin
        @(posedge clk);
        cycles++;
      end
      if (fs_ready !== 1'b1) fail($sformatf("%s: fs_ready still low %0d cycles later, so the waiting CONTROL write was not performed", label, cycles));
      read_expect(ADDR_CONTROL, 64'h1, {"CONTROL after the ", label});
      read_expect(ADDR_STATE, STATE_ENABLE | STATE_MBIST_DONE | STATE_WALKER_IDLE | STATE_OQ_EMPTY, {"STATE after the ", label});
      own_counters({"after the ", label}, 1);
      if (done) begin
        own_packets(next + 2, 1);
        own_offer(next + 2, 1);
        own_drain(label, 2000);
        own_counters({"after a packet behind the ", label}, 2);
      end
      tap_mbist_control(4'b0000, control);

      // the next round starts from a core reset
      core_reset_assert();
      abort_beats();
      repeat (20) @(posedge clk);
      #(random_ns(0.04, clk_period - 0.06));
      rst_n = 1'b1;
      next += 3;
    end
    epilogue(0);
  endtask

  task automatic test_tap_update();
    real periods [4] = '{20.0, 80.0, 20.0, 80.0};
    real counts [4];
    real update;
    real lowest;
    real highest;
    logic [15:0] faults;
    int cycles;
    planted_fail_bits(faults);
    wait (tap_free);
    lowest = 1.0e9;
    highest = -1.0e9;
    for (int i = 0; i < 4; i++) begin
      tck_period = periods[i];
      repeat ($urandom_range(4, 1)) tap_move(1'b0, 1'b0);
      tap_mbist_control(4'b0100, i == 0 ? 4'b0000 : 4'b0101);
      tap_mbist_control(4'b0101, 4'b0100);
      update = update_dr_fall;

      // a CONTROL write held by the run shows the run's end by fs_ready rising
      cycles = 0;
      while (fs_ready !== 1'b0 && cycles < 50) begin
        @(posedge clk);
        cycles++;
      end
      if (fs_ready !== 1'b0) fail($sformatf("tck period %0.0f ns: fs_ready still high 50 cycles after the start", periods[i]));
      enable_stream(1'b1);
      while (fs_ready !== 1'b1 && $realtime - update < 2.0 * real'(FBUF_GROUP_CYCLES + STOP_CYCLES) * clk_period)
        @(posedge clk);
      if (fs_ready !== 1'b1) begin
        fail($sformatf("tck period %0.0f ns: fs_ready still low %0.0f ns after the falling tck edge in Update-DR at %0.3f ns",
                       periods[i], $realtime - update, update));
        counts[i] = 0.0;
      end else begin
        counts[i] = ($realtime - update) / clk_rise_period;
        info($sformatf("tck period %0.0f ns: fs_ready high at the clk edge %0.2f cycles after the falling tck edge in Update-DR at %0.3f ns",
                       periods[i], counts[i], update));
        if (counts[i] < real'(FBUF_GROUP_CYCLES) || counts[i] > real'(FBUF_GROUP_CYCLES + STOP_CYCLES))
          fail($sformatf("tck period %0.0f ns: the field-buffer run ended %0.2f clk cycles after its update, outside %0d to %0d",
                         periods[i], counts[i], FBUF_GROUP_CYCLES, FBUF_GROUP_CYCLES + STOP_CYCLES));
      end
      if (counts[i] < lowest) lowest = counts[i];
      if (counts[i] > highest) highest = counts[i];
      tap_wait_mbist_done(60000.0, 1'b0, faults & FAIL_FBUF);
    end
    if (highest - lowest > UPDATE_SPREAD_CYCLES)
      fail($sformatf("the run ends %0.2f, %0.2f, %0.2f and %0.2f clk cycles after the falling tck edge in Update-DR at tck periods of %0.0f, %0.0f, %0.0f and %0.0f ns, which differ by %0.2f, more than %0.0f",
                     counts[0], counts[1], counts[2], counts[3], periods[0], periods[1], periods[2], periods[3],
                     highest - lowest, UPDATE_SPREAD_CYCLES));
    tck_period = TCK_PERIOD;
    tap_mbist_control(4'b0000, 4'b0101);
    epilogue(0);
  endtask

  // Runs that another run can carry after its own test (+reset_short, +write_cut, +mbist_open and
  // +tap_update), each from a fresh start of the block, the TAP and the bench
  string addon_names [4] = '{"reset_short", "write_cut", "mbist_open", "tap_update"};
  int carried_verdicts = 0;

  task automatic addon_restart(input string name);
    abort_beats();
    ring_flush();
    wait (tap_free);
    wait (!status_reset_armed);
    repeat (20) @(posedge clk);
    tap_free = 1'b0;
    carried_verdicts += vd_ptr;
    test_name = name;
    watchdog_ns = $realtime + WATCHDOG_NS;
    info("carried run, from fresh resets");

    // The carried run makes its own traffic, so nothing of the case it follows may judge it.
    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = '0;
    for (int i = 0; i < MAX_VERDICTS; i++) verdict_mem[i] = '0;
    @(negedge clk);
    drv_ptr = 0;
    drv_end = 0;
    drv_wait = -1;
    drv_shown = 1'b0;
    vd_ptr = 0;
    vd_end = 0;

    // bench settings back to their defaults
    vd_mode = 0;
    vd_ready_percent = 60;
    drv_gap_percent = 0;
    ready_must_be_low = 1'b0;
    mbist_watch = 1'b0;
    alt_choice = 0;
    frames_dropped_expected = 0;
    closed_stream = 1'b0;
    closed_verdicts = 1'b0;
    tck_period = TCK_PERIOD;
    tck_run = 1'b1;

    tms = 1'b1;
    tdi = 1'b0;
    prologue();
    fork
      begin
        tap_move(1'b0, 1'b0);
        tap_dr_idcode_after_reset();
        tap_check_idcode();
        tap_free = 1'b1;
      end
    join_none
  endtask

  // watchdog
  initial begin
    #1.0;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog: no end after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    fs_valid = 1'b0;
    fs_data = '0;
    fs_bytes = '0;
    fs_sop = 1'b0;
    fs_eop = 1'b0;
    fs_type = '0;
    fs_flow = '0;
    vd_ready = 1'b0;
    ring_in = 8'h00;
    ring_id = RING_ID;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    for (int i = 0; i < 7; i++) expected_counter[i] = 0;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;

    // A run may take the case files of another name (+case), such as a case spread over eight lanes
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    case_path = {"tests/cases/", case_name};
    if (!(test_name inside {"status_reset", "reset_short", "write_cut", "mbist_open", "tap_update"})) load_case();
    prologue();
    planted_fail_bits(watch_planted);
    fork
      begin
        tap_move(1'b0, 1'b0);
        tap_dr_idcode_after_reset();
        tap_check_idcode();
        tap_free = 1'b1;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "records": test_records();
      "framing": test_framing();
      "order": test_order();
      "mix199": test_mix199();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_tap": test_reset_tap();
      "ring": test_ring();
      "mbist": test_mbist();
      "stale": test_stale();
      "status_reset": test_status_reset();
      "reset_short": test_reset_short();
      "write_cut": test_write_cut();
      "mbist_open": test_mbist_open();
      "tap_update": test_tap_update();
      default: fail({"unknown test ", test_name});
    endcase

    if (test_name != "status_reset" && $test$plusargs("status_reset")) test_status_reset();

    begin
      logic [15:0] faults;
      planted_fail_bits(faults);
      if (faults != 0 && !plants_checked) closing_memory_test();
    end

    // carried runs
    begin
      string main_test;
      main_test = test_name;
      foreach (addon_names[i]) begin
        if (addon_names[i] == main_test || !$test$plusargs(addon_names[i])) continue;
        addon_restart(addon_names[i]);
        case (addon_names[i])
          "reset_short": test_reset_short();
          "write_cut": test_write_cut();
          "mbist_open": test_mbist_open();
          default: test_tap_update();
        endcase
      end
      test_name = main_test;
    end

    wait (tap_free);
    repeat (20) @(posedge clk);
    begin
      string text;
      text = "";
      for (int lane = 6; lane < lanes; lane++) text = {text, $sformatf(", lane %0d %0d", lane, lane_bytes_taken[lane])};
      info($sformatf("record bytes offered in the beats taken%s; %0d verdicts hold a group that only lanes 6 to %0d report",
                     text, upper_verdicts, lanes - 1));
    end
    info($sformatf("%0d beats taken, %0d verdicts checked, %0d errors", taken_beats, carried_verdicts + vd_ptr, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
