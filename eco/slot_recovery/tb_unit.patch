--- a/tb/cdu_slot_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cdu_slot_tb.sv	2026-12-24 15:52:06.199457698 +0000
@@ -0,0 +1,969 @@
+`timescale 1ns/1ps
+
+module cdu_slot_tb;
+
+  localparam int CEILING = 127;         // largest count of late pixels that the slot keeps
+  localparam int MAX_PIXELS = 1024;
+  localparam int MAX_COMMANDS = 16;
+  localparam int MAX_LINES = 4;
+  localparam int MAX_HOLDS = 4;
+  localparam int MAX_EVENTS = 1024;
+  localparam int NONE = -1;
+
+  // PORTS
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        clear = 1'b0;
+  logic        cmd_valid = 1'b0;
+  logic [92:0] cmd = '0;
+  wire         cmd_ready;
+  logic [2:0]  rot = 3'd0;
+  wire         req_valid;
+  wire  [11:0] req_addr;
+  logic        rdata_valid = 1'b0;
+  logic [31:0] rdata = '0;
+  logic        ev_first = 1'b0;
+  logic [10:0] ev_x = '0;
+  logic        ev_ov = 1'b0;
+  wire  [13:0] pr;
+  wire  [13:0] pg;
+  wire  [13:0] pb;
+  wire  [7:0]  inv;
+  wire         underflow_set;
+
+  cdu_slot #(
+    .SLOT(0)
+  ) dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .clear         (clear),
+    .cmd_valid     (cmd_valid),
+    .cmd           (cmd),
+    .cmd_ready     (cmd_ready),
+    .rot           (rot),
+    .req_valid     (req_valid),
+    .req_addr      (req_addr),
+    .rdata_valid   (rdata_valid),
+    .rdata         (rdata),
+    .ev_first      (ev_first),
+    .ev_x          (ev_x),
+    .ev_ov         (ev_ov),
+    .pr            (pr),
+    .pg            (pg),
+    .pb            (pb),
+    .inv           (inv),
+    .underflow_set (underflow_set)
+  );
+
+  always #5 clk = ~clk;
+
+  // ERRORS
+  int cycle = 0;
+  int errors = 0;
+  int case_errors = 0;
+  string case_name = "none";
+
+  // The first ten errors of a case are printed, and a hundred in all
+  function automatic void error(input string message);
+    errors++;
+    case_errors++;
+    if (case_errors <= 10 && errors <= 100)
+      $display("ERROR [%s] cycle %0d: %s", case_name, cycle, message);
+  endfunction
+
+  // IMAGE MEMORY
+  // Every byte is an alpha from 1 to 255, so a shown pixel never looks transparent.
+  logic [7:0] image [0:16383];
+
+  initial
+    for (int a = 0; a < 16384; a++)
+      image[a] = 8'((a * 37 + 11) % 255 + 1);
+
+  function automatic logic [31:0] image_word(input logic [11:0] address);
+    return {image[4 * address + 3], image[4 * address + 2], image[4 * address + 1],
+            image[4 * address]};
+  endfunction
+
+  // A8 span command: active, x range, span_last, byte address, galpha and color
+  function automatic logic [92:0] a8_command(input bit active, input int xs, input int xe,
+                                             input int span_last, input int address,
+                                             input int galpha, input logic [17:0] color);
+    logic [92:0] word;
+    word = '0;
+    word[0] = active;
+    word[11:1] = 11'(xs);
+    word[22:12] = 11'(xe);
+    word[33:23] = 11'(span_last);
+    word[47:34] = 14'(address);
+    word[58:51] = 8'(galpha);
+    word[76:59] = color;
+    return word;
+  endfunction
+
+  function automatic int div255(input int product);
+    return (2 * product + 255) / 510;
+  endfunction
+
+  // CASE TABLES
+  // Pixel events of line i every second cycle from line_start[i] (even) for line_width[i]
+  // pixels; commands offered in order, each from its cycle on; word grants withheld in cycles
+  // hold_from[i] <= cycle < hold_to[i], for every word or for word hold_word[i] alone (the
+  // slot requests in order, so the words after it wait too); clear pulsed in cycle clear_at.
+  bit running = 1'b0;
+  int line_count = 0;
+  int line_start [MAX_LINES];
+  int line_width [MAX_LINES];
+  logic [92:0] offer [MAX_COMMANDS];
+  int offer_at [MAX_COMMANDS];
+  int offer_count = 0;
+  int offered = 0;
+  int hold_count = 0;
+  int hold_from [MAX_HOLDS];
+  int hold_to [MAX_HOLDS];
+  int hold_word [MAX_HOLDS];
+  int clear_at = NONE;
+
+  // Grants follow the holds, or the bank rotation of the chip from a given phase, or come in
+  // grant_percent of the cycles at random
+  localparam int GRANT_HOLDS = 0;
+  localparam int GRANT_ROTATION = 1;
+  localparam int GRANT_RANDOM = 2;
+  int grant_mode = GRANT_HOLDS;
+  int rotation_phase = 0;
+  int grant_percent = 100;
+
+  // xorshift, the same sequence in every simulator
+  logic [31:0] random_state = 32'h1234_5678;
+
+  function automatic int random_below(input int bound);
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 17);
+    random_state = random_state ^ (random_state << 5);
+    return int'(random_state % 32'(bound));
+  endfunction
+
+  function automatic bit withheld(input int at, input logic [11:0] word);
+    for (int h = 0; h < hold_count; h++)
+      if (at >= hold_from[h] && at < hold_to[h]
+          && (hold_word[h] == NONE || hold_word[h] == int'(word)))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // BANK
+  // A granted request returns its word four cycles later, as the crossbar does.
+  bit          return_valid [8];
+  logic [31:0] return_word [8];
+
+  initial
+    for (int i = 0; i < 8; i++)
+      return_valid[i] = 1'b0;
+
+  // DRIVER
+  // Inputs change 1 ns after the rising edge; the checks sample at the falling edge.
+  always @(posedge clk) begin
+    cycle++;
+    #1;
+    ev_first = cycle % 2 == 0;
+    ev_ov = 1'b0;
+    for (int i = 0; i < line_count; i++)
+      if (running && cycle >= line_start[i] && cycle < line_start[i] + 2 * line_width[i]) begin
+        ev_ov = 1'b1;
+        ev_x = 11'((cycle - line_start[i]) / 2);
+      end
+    clear = running && cycle == clear_at;
+    cmd_valid = running && offered < offer_count && cycle >= offer_at[offered];
+    cmd = cmd_valid ? offer[offered] : '0;
+    case (grant_mode)
+      GRANT_ROTATION: rot = 3'(cycle + rotation_phase);
+      GRANT_RANDOM: rot = req_addr[2:0] + (random_below(100) < grant_percent ? 3'd0 : 3'd1);
+      default: rot = req_addr[2:0] + (running && withheld(cycle, req_addr) ? 3'd1 : 3'd0);
+    endcase
+    rdata_valid = return_valid[cycle % 8];
+    rdata = return_valid[cycle % 8] ? return_word[cycle % 8] : 32'h0;
+    return_valid[cycle % 8] = 1'b0;
+  end
+
+  // REFERENCE
+  // The rule for late pixels, cycle by cycle. A pixel stands at the head of the slot's pixel
+  // pipeline from the cycle after it leaves the place behind it. At an event that needs a pixel,
+  // the slot shows the head pixel if it stood there in the cycle before; otherwise the pixel is
+  // missed, shown transparent, and dropped: at once if it stands at the head, else in the cycle
+  // it arrives. Pixels arriving while the slot owes dropped pixels leave in their first cycle.
+  // Past CEILING owed pixels a miss is not counted, and later pixels then show one place late.
+
+  // span queue and the pixels of the active commands, as pushed
+  int span_count;
+  bit span_active [3];
+  int span_xs [3];
+  int span_xe [3];
+  int span_last [3];
+  int span_command [3];
+  int commands;
+  int pixel_count;
+  int pixel_r [MAX_PIXELS];
+  int pixel_g [MAX_PIXELS];
+  int pixel_b [MAX_PIXELS];
+  int pixel_ae [MAX_PIXELS];
+  int pixel_ready [MAX_PIXELS];
+
+  // head and owed count
+  int head;
+  int head_arrival;
+  int owed;
+  int moved;
+  int place;
+  int shift;
+
+  // expected registered outputs
+  logic [13:0] expect_r;
+  logic [13:0] expect_g;
+  logic [13:0] expect_b;
+  logic [7:0]  expect_inv;
+  logic        expect_underflow;
+
+  // Outcome at the outputs over the segment since the last clear or reset, for the model:
+  // each event's pixel, NONE for transparent, UNKNOWN for a value that is no pixel's
+  localparam int UNKNOWN = -2;
+  int segment;
+  int event_count;
+  int event_cycle [MAX_EVENTS];
+  int event_shown [MAX_EVENTS];
+  int observe;
+  int observe_pixel;
+  bit restart_pending;
+
+  // what the case reached
+  int shown;
+  int missed_count;
+  int run;
+  int longest_run;
+  int recoveries;
+  int drops;
+  int miss_retire;
+  int miss_first;
+  int miss_push;
+  int owed_peak;
+  int uncounted;
+  int clear_miss;
+  int reset_busy;
+  int reset_owing;
+  int first_push_after_reset;
+  bit after_reset;
+  int segment_misses;
+  int first_late_word;
+  int first_word_at;
+  int watch_word;
+  int watch_arrival;
+  int reset_at_drop;
+
+  function automatic void restart_segment();
+    span_count = 0;
+    commands = 0;
+    pixel_count = 0;
+    head = NONE;
+    owed = 0;
+    moved = 0;
+    place = 0;
+    shift = 0;
+    run = 0;
+    segment_misses = 0;
+    event_count = 0;
+    observe = NONE;
+    restart_pending = 1'b0;
+    for (int k = 0; k < MAX_PIXELS; k++)
+      pixel_ready[k] = NONE;
+  endfunction
+
+  function automatic void clear_reached();
+    shown = 0;
+    missed_count = 0;
+    longest_run = 0;
+    recoveries = 0;
+    drops = 0;
+    miss_retire = 0;
+    miss_first = 0;
+    miss_push = 0;
+    owed_peak = 0;
+    uncounted = 0;
+    clear_miss = 0;
+    reset_busy = 0;
+    reset_owing = 0;
+    first_push_after_reset = 0;
+    first_late_word = NONE;
+    first_word_at = NONE;
+    watch_arrival = NONE;
+    reset_at_drop = 0;
+  endfunction
+
+  // One line of text per segment: when each pixel could first stand at the head, the cycles of
+  // the events that needed a pixel, and the pixel shown at each (- for transparent)
+  function automatic void print_segment();
+    string text;
+    int last;
+    last = NONE;
+    for (int k = 0; k < MAX_PIXELS; k++)
+      if (pixel_ready[k] != NONE)
+        last = k;
+    if (event_count == 0)
+      return;
+    text = $sformatf("TRACE %s.%0d ready", case_name, segment);
+    for (int k = 0; k <= last; k++)
+      text = {text, $sformatf(" %0d", pixel_ready[k])};
+    text = {text, " events"};
+    for (int e = 0; e < event_count; e++)
+      text = {text, $sformatf(" %0d", event_cycle[e])};
+    text = {text, " shown"};
+    for (int e = 0; e < event_count; e++)
+      if (event_shown[e] == NONE)
+        text = {text, " -"};
+      else if (event_shown[e] == UNKNOWN)
+        text = {text, " ?"};
+      else
+        text = {text, $sformatf(" %0d", event_shown[e])};
+    $display("%s", text);
+    segment++;
+  endfunction
+
+  function automatic void push_command(input logic [92:0] word);
+    int xs;
+    int xe;
+    int address;
+    int ae;
+    xs = int'(word[11:1]);
+    xe = int'(word[22:12]);
+    address = int'(word[47:34]);
+    if (word[48] || word[49] || word[50])
+      error("bench: only A8 commands without IGNORE_ALPHA or KEY_EN are modelled");
+    span_active[span_count] = word[0];
+    span_xs[span_count] = xs;
+    span_xe[span_count] = xe;
+    span_last[span_count] = int'(word[33:23]);
+    span_command[span_count] = commands;
+    span_count++;
+    commands++;
+    if (!word[0])
+      return;
+    for (int i = 0; i <= xe - xs; i++) begin
+      ae = div255(int'(image[(address + i) % 16384]) * int'(word[58:51]));
+      pixel_ae[pixel_count] = ae;
+      pixel_r[pixel_count] = int'(word[76:71]) * ae;
+      pixel_g[pixel_count] = int'(word[70:65]) * ae;
+      pixel_b[pixel_count] = int'(word[64:59]) * ae;
+      pixel_count++;
+    end
+  endfunction
+
+  function automatic void reference_reset();
+    if (running)
+      print_segment();
+    restart_segment();
+    expect_r = '0;
+    expect_g = '0;
+    expect_b = '0;
+    expect_inv = 8'hFF;
+    expect_underflow = 1'b0;
+    for (int i = 0; i < 8; i++)
+      return_valid[i] = 1'b0;
+  endfunction
+
+  always @(negedge clk)
+    if (running)
+      check_cycle();
+
+  // the oldest command decides the event
+  function automatic bit event_needs();
+    return ev_first && ev_ov && span_count > 0 && span_active[0] && int'(ev_x) >= span_xs[0]
+           && int'(ev_x) <= span_xe[0];
+  endfunction
+
+  function automatic void check_cycle();
+    bit push;
+    bit pixel_event;
+    bit need;
+    bit retire;
+    bit standing;
+    bit discard;
+    bit take;
+    bit missed;
+    bit drop;
+    bit depart;
+    bit move;
+    int taken;
+
+    if (!rst_n) begin
+      if (pr !== '0 || pg !== '0 || pb !== '0 || inv !== 8'hFF || underflow_set !== 1'b0)
+        error("outputs not at their reset values while rst_n is low");
+      if (req_valid !== 1'b0)
+        error("word request while rst_n is low");
+      if (head != NONE || owed != 0 || span_count != 0)
+        reset_busy++;
+      if (owed != 0)
+        reset_owing++;
+      if (event_needs() && head != NONE && owed == 0 && head_arrival == cycle)
+        reset_at_drop++;
+      // reset cleared the outputs before this event's could be read
+      if (observe != NONE)
+        event_count = observe;
+      reference_reset();
+      after_reset = 1'b1;
+      return;
+    end
+
+    // registered outputs, loaded at the end of the cycle before
+    if (pr !== expect_r || pg !== expect_g || pb !== expect_b || inv !== expect_inv)
+      error($sformatf("output %0d %0d %0d inv %02h, expected %0d %0d %0d inv %02h", pr, pg, pb,
+                      inv, expect_r, expect_g, expect_b, expect_inv));
+    if (underflow_set !== expect_underflow)
+      error($sformatf("underflow_set %b, expected %b", underflow_set, expect_underflow));
+    if (observe != NONE) begin
+      if (pr === '0 && pg === '0 && pb === '0 && inv === 8'hFF)
+        event_shown[observe] = NONE;
+      else if (observe_pixel != NONE && pr === expect_r && pg === expect_g && pb === expect_b
+               && inv === expect_inv)
+        event_shown[observe] = observe_pixel;
+      else
+        event_shown[observe] = UNKNOWN;
+      observe = NONE;
+    end
+    if (restart_pending) begin
+      print_segment();
+      restart_segment();
+    end
+
+    if (req_valid) begin
+      return_valid[(cycle + 4) % 8] = 1'b1;
+      return_word[(cycle + 4) % 8] = image_word(req_addr);
+    end
+    if (rdata_valid && owed > 0 && first_late_word == NONE)
+      first_late_word = int'(ev_first);
+    if (rdata_valid && first_word_at == NONE)
+      first_word_at = cycle;
+    if (rdata_valid && watch_word != NONE && rdata === image_word(12'(watch_word))
+        && watch_arrival == NONE)
+      watch_arrival = cycle;
+
+    push = cmd_valid && cmd_ready;
+    if (push && after_reset)
+      first_push_after_reset++;
+    after_reset = 1'b0;
+
+    pixel_event = ev_first && ev_ov && span_count > 0;
+    need = event_needs();
+    retire = pixel_event && int'(ev_x) == span_last[0];
+
+    standing = head != NONE;
+    discard = standing && owed > 0;
+    take = 1'b0;
+    missed = 1'b0;
+    drop = 1'b0;
+    if (need) begin
+      if (standing && owed == 0 && head_arrival <= cycle - 1)
+        take = 1'b1;
+      else
+        missed = 1'b1;
+      drop = missed && standing && owed == 0;
+      if (take && head != place - shift)
+        error($sformatf("bench: pixel %0d would show at place %0d", head, place));
+      if (event_count < MAX_EVENTS) begin
+        event_cycle[event_count] = cycle;
+        observe = event_count;
+        observe_pixel = take ? head : NONE;
+        event_count++;
+      end
+      place++;
+    end
+    depart = discard || take || drop;
+    move = dut.stage2_valid === 1'b1 && (!standing || depart);
+
+    if (dut.stage2_valid === 1'b1 && moved < MAX_PIXELS && pixel_ready[moved] == NONE)
+      pixel_ready[moved] = cycle + 1;
+    if (dut.head_pop !== depart && depart)
+      error($sformatf("pixel %0d did not leave the head", head));
+    if (dut.head_pop !== depart && !depart)
+      error($sformatf("a pixel left the head, which holds pixel %0d (-1 none)", head));
+    if (dut.stage2_move !== move && move)
+      error($sformatf("pixel %0d did not reach the head", moved));
+    if (dut.stage2_move !== move && !move)
+      error($sformatf("pixel %0d reached the head too soon", moved));
+
+    // what the case reached
+    if (take) begin
+      shown++;
+      if (run > 0)
+        recoveries++;
+      run = 0;
+    end
+    if (missed) begin
+      missed_count++;
+      segment_misses++;
+      run++;
+      if (run > longest_run)
+        longest_run = run;
+      if (retire)
+        miss_retire++;
+      if (int'(ev_x) == span_xs[0] && span_command[0] > 0)
+        miss_first++;
+      if (push)
+        miss_push++;
+      if (clear)
+        clear_miss++;
+    end
+    if (drop)
+      drops++;
+    if (missed && !drop && owed == CEILING) begin
+      uncounted++;
+      shift++;
+    end
+
+    // next state
+    taken = take ? head : NONE;
+    owed = owed + ((missed && !drop && owed < CEILING) ? 1 : 0) - (discard ? 1 : 0);
+    if (owed > owed_peak)
+      owed_peak = owed;
+    if (move) begin
+      head = moved;
+      head_arrival = cycle + 1;
+      moved++;
+    end else if (depart) begin
+      head = NONE;
+    end
+    if (ev_first) begin
+      expect_r = take ? 14'(pixel_r[taken]) : '0;
+      expect_g = take ? 14'(pixel_g[taken]) : '0;
+      expect_b = take ? 14'(pixel_b[taken]) : '0;
+      expect_inv = take ? ~8'(pixel_ae[taken]) : 8'hFF;
+    end
+    expect_underflow = missed && !clear;
+
+    if (retire) begin
+      for (int i = 0; i < 2; i++) begin
+        span_active[i] = span_active[i + 1];
+        span_xs[i] = span_xs[i + 1];
+        span_xe[i] = span_xe[i + 1];
+        span_last[i] = span_last[i + 1];
+        span_command[i] = span_command[i + 1];
+      end
+      span_count--;
+    end
+    if (push) begin
+      if (clear)
+        error("bench: command offered in a clear cycle");
+      push_command(cmd);
+      offered++;
+    end
+    // the outputs of this cycle's event are read before the segment ends
+    if (clear)
+      restart_pending = 1'b1;
+  endfunction
+
+  // CASES
+
+  bit quiet = 1'b0;
+  int failed_cases = 0;
+
+  task automatic start_case(input string name);
+    running = 1'b0;
+    rst_n = 1'b0;
+    line_count = 0;
+    offer_count = 0;
+    offered = 0;
+    hold_count = 0;
+    clear_at = NONE;
+    watch_word = NONE;
+    grant_mode = GRANT_HOLDS;
+    repeat (3) @(posedge clk);
+    case_name = name;
+    case_errors = 0;
+    segment = 0;
+    clear_reached();
+    reference_reset();
+    after_reset = 1'b0;
+  endtask
+
+  // Releases rst_n in cycle 0; line, command and hold tables are set by then
+  task automatic run_case(input int cycles);
+    @(posedge clk);
+    #3;
+    cycle = 0;
+    rst_n = 1'b1;
+    running = 1'b1;
+    wait (cycle == cycles);
+    @(negedge clk);
+    #1;
+    running = 1'b0;
+    print_segment();
+  endtask
+
+  function automatic void add_line(input int start, input int width);
+    line_start[line_count] = start;
+    line_width[line_count] = width;
+    line_count++;
+  endfunction
+
+  function automatic void add_command(input logic [92:0] word, input int at);
+    offer[offer_count] = word;
+    offer_at[offer_count] = at;
+    offer_count++;
+  endfunction
+
+  function automatic void add_hold(input int from, input int to);
+    hold_from[hold_count] = from;
+    hold_to[hold_count] = to;
+    hold_word[hold_count] = NONE;
+    hold_count++;
+  endfunction
+
+  // the word holding this byte address is granted from cycle to on, and the words after it too
+  function automatic void add_word_hold(input int address, input int to);
+    hold_from[hold_count] = 0;
+    hold_to[hold_count] = to;
+    hold_word[hold_count] = address / 4;
+    hold_count++;
+  endfunction
+
+  // Two full spans of A8 pixels from the given byte address
+  function automatic void add_line_commands(input int address, input int at);
+    add_command(a8_command(1'b1, 0, 63, 63, address, 255, 18'h2D5FD), at);
+    add_command(a8_command(1'b1, 64, 127, 127, address + 64, 200, 18'h17A4E), at);
+  endfunction
+
+  function automatic void expect_reached(input bit condition, input string what);
+    if (!condition)
+      error({"case did not reach: ", what});
+  endfunction
+
+  function automatic void finish_case();
+    if (offered != offer_count)
+      error($sformatf("%0d of %0d commands taken", offered, offer_count));
+    if (!quiet || case_errors != 0)
+      $display({"case %s: %0d shown, %0d missed, longest run %0d, recoveries %0d, ",
+                "dropped at the head %0d, owed up to %0d, uncounted %0d: %s"},
+               case_name, shown, missed_count, longest_run, recoveries, drops, owed_peak,
+               uncounted, case_errors == 0 ? "pass" : "FAIL");
+    if (case_errors != 0)
+      failed_cases++;
+  endfunction
+
+  // Words in time: every pixel shown, over two lines with an inactive span
+  task automatic case_in_time();
+    start_case("in_time");
+    add_line_commands(16'h100, 0);
+    add_command(a8_command(1'b0, 128, 191, 191, 0, 255, 18'h0), 0);
+    add_line_commands(16'h200, 0);
+    add_command(a8_command(1'b0, 128, 191, 191, 0, 255, 18'h0), 0);
+    add_line(60, 192);
+    add_line(60 + 2 * (192 + 16), 192);
+    run_case(60 + 4 * (192 + 16));
+    expect_reached(shown == 256 && missed_count == 0, "256 pixels shown and none missed");
+    finish_case();
+  endtask
+
+  // A word's first pixel stands at the head four cycles after the word arrives. The first word
+  // arrives in the event cycle four cycles before x = 0's event, so x = 0 reaches the head in its
+  // own event cycle and is dropped there; x = 1 is shown.
+  task automatic case_first_word_event();
+    start_case("first_word_event");
+    add_line_commands(16'h100, 0);
+    add_line(40, 128);
+    add_hold(0, 32);
+    run_case(40 + 2 * 128 + 20);
+    expect_reached(first_word_at == 36, "the first word in cycle 36, an event cycle");
+    expect_reached(missed_count == 1 && drops == 1, "x = 0 alone missed, at the head");
+    finish_case();
+  endtask
+
+  // The first word one cycle later, between two events: x = 0 is owed and dropped on arrival,
+  // x = 1 reaches the head in its event cycle and is dropped there, x = 2 is shown
+  task automatic case_first_word_between();
+    start_case("first_word_between");
+    add_line_commands(16'h100, 0);
+    add_line(40, 128);
+    add_hold(0, 33);
+    run_case(40 + 2 * 128 + 20);
+    expect_reached(first_word_at == 37, "the first word in cycle 37, between events");
+    expect_reached(longest_run == 2 && missed_count == 2 && drops == 1,
+                   "two misses in a row, the second at the head");
+    expect_reached(recoveries == 1, "pixels shown after the misses");
+    finish_case();
+  endtask
+
+  // x = 0 is the last byte of one word and x = 1 the first of the next, each word arriving
+  // four cycles before its pixel's event: two misses in a row, both at the head
+  task automatic case_two_drops();
+    start_case("two_drops");
+    add_command(a8_command(1'b1, 0, 63, 63, 16'h103, 255, 18'h2D5FD), 0);
+    add_command(a8_command(1'b1, 64, 127, 127, 16'h200, 255, 18'h17A4E), 0);
+    add_line(40, 128);
+    add_word_hold(16'h103, 32);
+    add_word_hold(16'h104, 34);
+    run_case(40 + 2 * 128 + 20);
+    expect_reached(longest_run == 2 && missed_count == 2 && drops == 2,
+                   "two misses in a row, both at the head");
+    expect_reached(recoveries == 1, "pixels shown after the misses");
+    finish_case();
+  endtask
+
+  // As first_word_between, with the second command pushed in the cycle of the first miss
+  task automatic case_miss_at_push();
+    start_case("miss_at_push");
+    add_command(a8_command(1'b1, 0, 63, 63, 16'h100, 255, 18'h2D5FD), 0);
+    add_command(a8_command(1'b1, 64, 127, 127, 16'h140, 255, 18'h17A4E), 40);
+    add_line(40, 128);
+    add_hold(0, 33);
+    run_case(40 + 2 * 128 + 20);
+    expect_reached(miss_push > 0, "a miss in the cycle of a push");
+    expect_reached(recoveries > 0, "pixels shown after the misses");
+    finish_case();
+  endtask
+
+  // x = 63 is the first byte of its word, which arrives four cycles before x = 63's event: the
+  // span's last pixel reaches the head as the span retires and is dropped there alone
+  task automatic case_span_end_at_head();
+    start_case("span_end_at_head");
+    add_command(a8_command(1'b1, 0, 63, 63, 16'h101, 255, 18'h2D5FD), 0);
+    add_command(a8_command(1'b1, 64, 127, 127, 16'h200, 255, 18'h17A4E), 0);
+    add_line(20, 128);
+    add_word_hold(16'h101 + 63, 20 + 2 * 63 - 8);
+    run_case(20 + 2 * 128 + 20);
+    expect_reached(miss_retire == 1 && missed_count == 1 && drops == 1,
+                   "x = 63 alone missed, at the head, as its span retires");
+    finish_case();
+  endtask
+
+  // Pixels 56 to 63 of the first span come after their events: the span retires with pixels
+  // owed, and the next command's first pixel is missed too
+  task automatic case_span_end_owed();
+    start_case("span_end_owed");
+    add_command(a8_command(1'b1, 48, 63, 63, 16'h300, 255, 18'h2D5FD), 0);
+    add_command(a8_command(1'b1, 64, 127, 127, 16'h340, 255, 18'h17A4E), 0);
+    add_line(20, 128);
+    add_hold(4, 20 + 2 * 63 + 2);
+    run_case(20 + 2 * 128 + 20);
+    expect_reached(miss_retire > 0, "a miss on the last pixel of a span");
+    expect_reached(miss_first > 0, "a miss on the first pixel of the next command");
+    expect_reached(recoveries > 0, "pixels shown after the misses");
+    finish_case();
+  endtask
+
+  // The next command's first word arrives four cycles before x = 64's event: x = 64 reaches the
+  // head in its event cycle and is dropped there alone
+  task automatic case_next_command_at_head();
+    start_case("next_command_at_head");
+    add_line_commands(16'h100, 0);
+    add_line(20, 128);
+    add_word_hold(16'h140, 20 + 2 * 64 - 8);
+    run_case(20 + 2 * 128 + 20);
+    expect_reached(miss_first == 1 && missed_count == 1 && drops == 1,
+                   "x = 64 alone missed, at the head");
+    finish_case();
+  endtask
+
+  // The first span's words in time, the next command's words late: its first pixels are owed
+  task automatic case_next_command_owed();
+    start_case("next_command_owed");
+    add_command(a8_command(1'b1, 0, 31, 63, 16'h100, 255, 18'h2D5FD), 0);
+    add_command(a8_command(1'b1, 64, 127, 127, 16'h200, 255, 18'h17A4E), 0);
+    add_line(20, 128);
+    add_word_hold(16'h200, 20 + 2 * 64 + 3);
+    run_case(20 + 2 * 128 + 20);
+    expect_reached(miss_first > 0 && miss_retire == 0,
+                   "a miss on the first pixel of the next command alone");
+    expect_reached(recoveries > 0, "pixels shown after the misses");
+    finish_case();
+  endtask
+
+  // In mid-line, word 8 (x = 32 to 35) arrives one event late, in an event cycle, or one and a
+  // half events late, between two events
+  task automatic case_late_word(input bit in_event);
+    if (in_event)
+      start_case("late_word_event");
+    else
+      start_case("late_word_between");
+    add_line_commands(16'h100, 0);
+    add_line(20, 128);
+    watch_word = 16'h120 / 4;
+    add_word_hold(16'h120, 20 + 2 * 32 - (in_event ? 6 : 5));
+    run_case(20 + 2 * 128 + 20);
+    expect_reached(watch_arrival == 20 + 2 * 32 - (in_event ? 2 : 1), "word 8 in that cycle");
+    expect_reached(missed_count > 0 && recoveries > 0, "misses and pixels shown after them");
+    finish_case();
+  endtask
+
+  // No word for the first 127 pixel events: owed reaches its ceiling of 127, the late pixels
+  // are all dropped and the next line is shown. One event more, and the 128th miss is not
+  // counted: from then on the slot shows each pixel one place late.
+  task automatic case_ceiling(input bit beyond);
+    if (beyond)
+      start_case("beyond_ceiling");
+    else
+      start_case("ceiling");
+    add_command(a8_command(1'b1, 0, 63, 63, 16'h100, 255, 18'h2D5FD), 0);
+    add_command(a8_command(1'b1, 64, beyond ? 127 : 126, 127, 16'h140, 255, 18'h17A4E), 0);
+    add_line_commands(16'h400, 0);
+    add_line(20, 128);
+    add_line(20 + 2 * (128 + 120), 128);
+    add_hold(0, 20 + 2 * 128);
+    run_case(20 + 4 * (128 + 120));
+    expect_reached(owed_peak == CEILING, "owed at its ceiling");
+    if (beyond)
+      expect_reached(uncounted == 1, "one miss past the ceiling");
+    else
+      expect_reached(uncounted == 0, "no miss past the ceiling");
+    expect_reached(shown == 128, "the second line shown");
+    finish_case();
+  endtask
+
+  // clear in the cycle of a miss or in the cycle after it, ending the line as a frame start does;
+  // the next line's first command comes in the cycle after clear
+  task automatic case_clear(input int after);
+    if (after == 0)
+      start_case("clear_at_miss");
+    else
+      start_case("clear_after_miss");
+    add_line_commands(16'h100, 0);
+    add_line_commands(16'h200, 25 + after);
+    add_line(20, 3);
+    add_line(20 + 2 * (128 + 32), 128);
+    add_hold(0, 40);
+    clear_at = 24 + after;
+    run_case(20 + 4 * (128 + 32));
+    expect_reached(clear_miss == 1 - after && missed_count == 3, "misses up to the clear");
+    expect_reached(segment_misses == 0 && shown == 128, "the line after clear shown");
+    finish_case();
+  endtask
+
+  // rst_n in mid-line, with three pixels owed or in the cycle of a drop at the head, then a
+  // command in the first cycle after reset; the line's events stop at the reset, as panel
+  // timing's do
+  task automatic case_reset(input bit at_drop);
+    int reset_cycle;
+    if (at_drop)
+      start_case("reset_at_drop");
+    else
+      start_case("reset_owing");
+    add_line_commands(16'h100, 0);
+    add_line(40, 128);
+    add_hold(0, at_drop ? 32 : 50);
+    reset_cycle = at_drop ? 40 : 45;
+    fork
+      run_case(40 + 2 * (128 + 40) + 2 * 128 + 20);
+      begin
+        wait (cycle == reset_cycle);
+        #3;
+        rst_n = 1'b0;
+        line_width[0] = (reset_cycle - 40 + 1) / 2;
+        offer_count = 0;
+        offered = 0;
+        hold_count = 0;
+        add_line_commands(16'h500, 0);
+        add_line(40 + 2 * (128 + 40), 128);
+        repeat (3) @(posedge clk);
+        #2;
+        rst_n = 1'b1;
+      end
+    join
+    if (at_drop)
+      expect_reached(reset_at_drop == 1, "rst_n in the cycle of a drop at the head");
+    else
+      expect_reached(reset_owing > 0 && owed_peak == 3, "rst_n with three pixels owed");
+    expect_reached(first_push_after_reset == 1, "a command taken in the first cycle after reset");
+    expect_reached(segment_misses == 0 && shown == 128, "the line after reset shown");
+    finish_case();
+  endtask
+
+  // Random lines of 64 to 192 pixels with random commands, each offered 2 to 20 events before
+  // its span, and words granted by the chip's rotation or in 35% of the cycles
+  int random_cases = 0;
+  int random_failed = 0;
+  int random_shown = 0;
+  int random_missed = 0;
+  int random_recoveries = 0;
+
+  task automatic case_random(input int mode, input int runs);
+    int start;
+    int width;
+    int span_last;
+    int xs;
+    int xe;
+    int early;
+    int failed;
+    failed = failed_cases;
+    quiet = 1'b1;
+    for (int run_index = 0; run_index < runs; run_index++) begin
+      if (mode == GRANT_ROTATION)
+        start_case($sformatf("random_rotation.%0d", run_index));
+      else
+        start_case($sformatf("random_sparse.%0d", run_index));
+      grant_mode = mode;
+      rotation_phase = random_below(8);
+      grant_percent = 35;
+      start = 60;
+      for (int line = 0; line < 3; line++) begin
+        width = 64 + random_below(129);
+        add_line(start, width);
+        for (int span = 0; span * 64 < width; span++) begin
+          span_last = span * 64 + 63 < width - 1 ? span * 64 + 63 : width - 1;
+          xs = span * 64 + random_below(span_last - span * 64 + 1);
+          xe = xs + random_below(span_last - xs + 1);
+          early = 2 + random_below(19);
+          add_command(a8_command(random_below(5) != 0, xs, xe, span_last,
+                                 random_below(16000), 128 + random_below(128),
+                                 18'(random_below(1 << 18))),
+                      start + 2 * xs - 2 * early);
+        end
+        start += 2 * (width + 16 + random_below(25));
+      end
+      run_case(start + 20);
+      finish_case();
+      random_cases++;
+      random_shown += shown;
+      random_missed += missed_count;
+      random_recoveries += recoveries;
+    end
+    quiet = 1'b0;
+    random_failed += failed_cases - failed;
+  endtask
+
+  // WATCHDOG
+  initial begin
+    #(20_000_000.0);
+    $display("ERROR watchdog: the bench did not finish");
+    $display("SLOT BENCH FAIL");
+    $finish;
+  end
+
+  initial begin
+    case_in_time();
+    case_first_word_event();
+    case_first_word_between();
+    case_two_drops();
+    case_miss_at_push();
+    case_span_end_at_head();
+    case_span_end_owed();
+    case_next_command_at_head();
+    case_next_command_owed();
+    case_late_word(1'b1);
+    case_late_word(1'b0);
+    case_ceiling(1'b0);
+    case_ceiling(1'b1);
+    case_clear(0);
+    case_clear(1);
+    case_reset(1'b0);
+    case_reset(1'b1);
+    case_random(GRANT_ROTATION, 100);
+    case_random(GRANT_RANDOM, 100);
+    $display("random cases: %0d runs, %0d failed, %0d pixels shown, %0d missed, %0d recoveries",
+             random_cases, random_failed, random_shown, random_missed, random_recoveries);
+    if (random_missed == 0 || random_recoveries == 0)
+      error("random cases reached no miss and recovery");
+    if (errors == 0) begin
+      $display("SLOT BENCH PASS");
+    end else begin
+      $display("%0d errors in %0d cases", errors, failed_cases);
+      $display("SLOT BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
