diff -ruN a/tb/giresun_rx_tb.sv b/tb/giresun_rx_tb.sv
--- a/tb/giresun_rx_tb.sv
+++ b/tb/giresun_rx_tb.sv
@@ -64,6 +64,7 @@
   localparam logic [6:0] FIFO_LEVEL = 7'h14;
   localparam logic [6:0] FIFO_DROPS = 7'h18;
   localparam logic [6:0] TRIGGERS = 7'h1C;
+  localparam logic [6:0] ADC_FORMAT = 7'h1E;
   localparam logic [6:0] ROUTE = 7'h20;
   localparam logic [6:0] ACTIVE_ROUTE = 7'h30;
   localparam logic [6:0] PARTITION = 7'h40;
@@ -2327,6 +2328,323 @@
     for (int p = 0; p < 4; p++) expect_register(FIFO_DROPS + 7'(p), 16'h0000, $sformatf("FIFO_DROPS%0d", p));
   endtask
 
+  // ADC WORD FORMAT
+
+  // The format steps stream groups of the run's own case, each word delivered as a converter of the
+  // format under test would, so that the case's packets apply once ADC_FORMAT matches.
+  localparam longint QUIET_WORDS = 256;     // case words ahead of its first packet, noise only
+  localparam longint LEAD_WORDS = 150;      // quiet words kept ahead of a group
+  localparam longint GROUP_SPAN = 1000;     // packets that start this close form a group
+  localparam longint SWITCH_WORDS = 400;    // extra quiet words before a group that follows an adc reset
+  localparam longint FRAME_WORDS = 126;     // from the call of a frame to its last rising edge
+
+  logic [15:0] case_words[$];
+  int          case_bin[$];
+  longint      case_first[$];
+  longint      case_last[$];
+  int          case_base[$];
+  int          case_length[$];
+  logic [31:0] case_chunks[$];
+  logic [15:0] plain_words[$];              // two's complement, I in bits 15:8
+
+  function automatic logic [15:0] format_word(input logic [15:0] word, input logic [1:0] format);
+    logic [15:0] delivered;
+    delivered = format[1] ? {word[7:0], word[15:8]} : word;
+    if (format[0]) delivered = delivered ^ 16'h8080;
+    return delivered;
+  endfunction
+
+  task automatic keep_case();
+    case_words = adc_words;
+    case_bin = packet_bin;
+    case_first = packet_first;
+    case_last = packet_last;
+    case_base = packet_base;
+    case_length = packet_length;
+    case_chunks = predicted_chunks;
+    for (int p = 0; p < case_bin.size(); p++) begin
+      if (case_first[p] < QUIET_WORDS) fail($sformatf("case: packet %0d starts inside the quiet words at the start", p));
+    end
+  endtask
+
+  // Stops the stream and forgets every packet, once the bus is quiet
+  task automatic clear_stream();
+    streaming = 1'b0;
+    wait_bus_quiet(100, 50000.0);
+    while (trigger_length > 0) #(POLL);
+    adc_words.delete();
+    plain_words.delete();
+    word_time.delete();
+    stream_index = 0;
+    stream_length = 0;
+    end_word = -1;
+    cut_valid = 1'b0;
+    packet_bin.delete();
+    packet_first.delete();
+    packet_last.delete();
+    packet_base.delete();
+    packet_length.delete();
+    predicted_chunks.delete();
+    packet_state.delete();
+    packet_received.delete();
+    packet_time_first.delete();
+    packet_time_end.delete();
+    packet_good_end.delete();
+    for (int b = 0; b < 16; b++) begin
+      bin_packets[b].delete();
+      bin_next[b] = 0;
+      bin_open[b] = -1;
+    end
+    window_name.delete();
+    window_from.delete();
+    window_to.delete();
+    window_before.delete();
+    window_after.delete();
+    window_bins.delete();
+    host_window_name.delete();
+    host_window_from.delete();
+    host_window_to.delete();
+    recovery_word.delete();
+    recovery_bins.delete();
+    recovery_name.delete();
+    trigger_rises.delete();
+    trigger_lengths.delete();
+  endtask
+
+  task automatic add_quiet(input longint count);
+    int position;
+    for (longint k = 0; k < count; k++) begin
+      position = int'(k % QUIET_WORDS);
+      plain_words.push_back(case_words[position]);
+    end
+  endtask
+
+  // First word of group n of the case, counted from 0
+  function automatic longint group_word(input int group);
+    longint start;
+    longint next;
+    start = -1;
+    for (int g = 0; g <= group; g++) begin
+      next = -1;
+      for (int p = 0; p < case_bin.size(); p++) begin
+        if ((start < 0 || case_first[p] >= start + GROUP_SPAN) && (next < 0 || case_first[p] < next)) next = case_first[p];
+      end
+      start = next;
+      if (start < 0) return -1;
+    end
+    return start;
+  endfunction
+
+  // Appends a group of the case with quiet words ahead and behind, and gives the stream index of its
+  // first packet
+  task automatic add_group(input int group, input longint lead, output longint start_index);
+    longint start;
+    longint from;
+    longint to;
+    longint shift;
+    int     packet;
+    int     count;
+
+    start = group_word(group);
+    start_index = -1;
+    if (start < 0) begin
+      fail($sformatf("case: it has no group %0d", group));
+      return;
+    end
+    from = start - LEAD_WORDS;
+    to = start;
+    count = 0;
+    for (int p = 0; p < case_bin.size(); p++) begin
+      if (case_first[p] >= start && case_first[p] < start + GROUP_SPAN) begin
+        count++;
+        if (case_last[p] + 1 > to) to = case_last[p] + 1;
+      end
+    end
+    for (int p = 0; p < case_bin.size(); p++) begin
+      if (case_first[p] < start && case_last[p] >= from || case_first[p] >= start + GROUP_SPAN && case_first[p] < to)
+        fail($sformatf("case: packet %0d overlaps the group of words %0d to %0d", p, from, to - 1));
+    end
+    if (count < 2) fail($sformatf("case: the group at word %0d holds %0d packet, so it has no traffic on several channels", start, count));
+
+    add_quiet(lead);
+    shift = longint'(plain_words.size()) - from;
+    start_index = start + shift;
+    for (int w = int'(from); w < int'(to); w++) plain_words.push_back(case_words[w]);
+    for (int p = 0; p < case_bin.size(); p++) begin
+      if (case_first[p] < start || case_first[p] >= start + GROUP_SPAN) continue;
+      packet = packet_bin.size();
+      packet_bin.push_back(case_bin[p]);
+      packet_first.push_back(case_first[p] + shift);
+      packet_last.push_back(case_last[p] + shift);
+      packet_base.push_back(predicted_chunks.size());
+      packet_length.push_back(case_length[p]);
+      packet_state.push_back(PENDING);
+      packet_received.push_back(0);
+      packet_time_first.push_back(0.0);
+      packet_time_end.push_back(0.0);
+      packet_good_end.push_back(1'b0);
+      for (int k = 0; k < case_length[p]; k++) predicted_chunks.push_back(case_chunks[case_base[p] + k]);
+      bin_packets[case_bin[p]].push_back(packet);
+    end
+    add_quiet(DECODE_WORDS);
+    note($sformatf("group of %0d packets from case word %0d at stream word %0d", count, start, start_index));
+  endtask
+
+  task automatic start_format_stream(input logic [1:0] format);
+    foreach (plain_words[k]) adc_words.push_back(format_word(plain_words[k], format));
+    stream_length = adc_words.size();
+    stream_index = 0;
+    streaming = 1'b1;
+  endtask
+
+  // Words that are not driven yet change format from a stream index on
+  task automatic switch_format(input longint from, input logic [1:0] format);
+    for (int k = int'(from); k < adc_words.size(); k++) adc_words[k] = format_word(plain_words[k], format);
+  endtask
+
+  function automatic bit packets_whole(input int first, input int count);
+    for (int p = first; p < first + count; p++) if (packet_state[p] != WHOLE) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic void check_whole(input string format_name);
+    int whole;
+    whole = 0;
+    for (int p = 0; p < packet_bin.size(); p++) begin
+      if (packet_state[p] == WHOLE) whole++;
+      else fail($sformatf("bin %0d: packet %0d (words %0d to %0d) did not arrive whole in %s", packet_bin[p], p, packet_first[p],
+                          packet_last[p], format_name));
+    end
+    note($sformatf("%0d of %0d packets whole in %s", whole, packet_bin.size(), format_name));
+  endfunction
+
+  task automatic stream_group(input int group, input logic [1:0] format, input string format_name);
+    longint start_index;
+    clear_stream();
+    add_group(group, 0, start_index);
+    start_format_stream(format);
+    end_of_stream();
+    step = format_name;
+    evaluate_packets();
+    check_whole(format_name);
+  endtask
+
+  // Bits 1:0 read back as written, and a write to any address one bit away leaves them
+  task automatic format_register();
+    logic [15:0] written[4];
+    logic [6:0]  neighbours[8];
+
+    step = "ADC_FORMAT read-back";
+    expect_register(ADC_FORMAT, 16'h0000, "ADC_FORMAT after rst_n");
+    written = '{16'h0001, 16'h0002, 16'h0003, 16'h0000};
+    foreach (written[k]) begin
+      spi_write(ADC_FORMAT, written[k]);
+      expect_register(ADC_FORMAT, written[k], "ADC_FORMAT");
+    end
+
+    step = "ADC_FORMAT unused bits";
+    spi_write(ADC_FORMAT, 16'hFFFF);
+    expect_register(ADC_FORMAT, 16'h0003, "ADC_FORMAT after a write of FFFF");
+    spi_write(ADC_FORMAT, 16'hFFFC);
+    expect_register(ADC_FORMAT, 16'h0000, "ADC_FORMAT after a write of FFFC");
+
+    step = "addresses next to ADC_FORMAT";
+    spi_write(ADC_FORMAT, 16'h0003);
+    neighbours = '{7'h1F, 7'h1C, 7'h1A, 7'h16, 7'h0E, 7'h3E, 7'h5E, 7'h1D};
+    foreach (neighbours[k]) spi_write(neighbours[k], 16'h0000);
+    expect_register(ADC_FORMAT, 16'h0003, "ADC_FORMAT after writes to the addresses one bit away");
+    expect_register(ADC_FORMAT, 16'h0003, "ADC_FORMAT read twice");
+    expect_register(7'h1F, 16'h0000, "unused 0x1F");
+    spi_write(ADC_FORMAT, 16'h0000);
+    expect_register(ADC_FORMAT, 16'h0000, "ADC_FORMAT restored");
+  endtask
+
+  // Offset binary on one group. Both corrections are written while that group is on the air, which must
+  // still decode in offset binary, and they act from the adc reset before the next group.
+  task automatic format_pending_write();
+    logic [15:0] value;
+    longint      first_start;
+    longint      second_start;
+    longint      last;
+    longint      switch_word;
+    int          count;
+    int          index;
+
+    step = "offset binary from an adc reset";
+    keep_case();
+    streaming = 1'b0;
+    spi_write(ADC_FORMAT, 16'h0001);
+    spi_write(CONTROL, RESET_ADC);
+    poll_status(16'h0004, 16'h0004, "adc side ready", value);
+    expect_register(ADC_FORMAT, 16'h0001, "ADC_FORMAT after the adc reset");
+    clear_stream();
+    add_group(3, 0, first_start);
+    count = packet_bin.size();
+    add_group(4, SWITCH_WORDS, second_start);
+    start_format_stream(2'b01);
+
+    // Every packet of the group is on the air by then
+    step = "ADC_FORMAT written during traffic";
+    wait_word(first_start + GROUP_SPAN);
+    spi_write(ADC_FORMAT, 16'h0003);
+    expect_register(ADC_FORMAT, 16'h0003, "ADC_FORMAT written during traffic");
+
+    step = "offset binary until the adc reset";
+    last = 0;
+    for (int p = 0; p < count; p++) if (packet_last[p] > last) last = packet_last[p];
+    while (!packets_whole(0, count) && stream_index < last + DECODE_WORDS) #(POLL);
+    for (int p = 0; p < count; p++) begin
+      if (packet_state[p] != WHOLE)
+        fail($sformatf("bin %0d: packet %0d, on the air when ADC_FORMAT was written, did not arrive whole before the adc reset",
+                       packet_bin[p], p));
+    end
+
+    // The stimulus changes format at the request's last edge
+    step = "adc reset to both corrections";
+    switch_word = stream_index + FRAME_WORDS;
+    if (switch_word + ARM_WORDS + REFILL_WORDS + SLACK_WORDS >= second_start)
+      fail($sformatf("the adc reset at word %0d comes too close to the next group at word %0d", switch_word, second_start));
+    switch_format(switch_word, 2'b11);
+    spi_write(CONTROL, RESET_ADC);
+    note($sformatf("format changes at word %0d, the reset request acts at word %0d", switch_word, spi_last_edge_word));
+    index = add_window("adc reset to both corrections", 16'hFFFF, spi_last_edge_word, DECODE_WORDS, REFILL_WORDS + SLACK_WORDS);
+    close_window(index, spi_last_edge_word + ARM_WORDS);
+    poll_status(16'h0004, 16'h0004, "adc side ready", value);
+    expect_register(ADC_FORMAT, 16'h0003, "ADC_FORMAT after the adc reset");
+
+    end_of_stream();
+    step = "offset binary, then both corrections";
+    evaluate_packets();
+    check_whole("offset binary, then both corrections");
+    spi_write(ADC_FORMAT, 16'h0000);
+  endtask
+
+  // I and Q swapped from an adc_clk stop, then rst_n, which clears the written and the active format
+  task automatic format_clock_stop();
+    logic [15:0] value;
+
+    step = "I and Q swapped from an adc_clk stop";
+    keep_case();
+    streaming = 1'b0;
+    spi_write(ADC_FORMAT, 16'h0002);
+    adc_hold = 1000.0;
+    while (adc_running) #(POLL);
+    while (!adc_running) #(POLL);
+    poll_status(16'h0005, 16'h0005, "adc side ready after the stop", value);
+    expect_register(ADC_STOPS, 16'h0001, "ADC_STOPS after the stop");
+    expect_register(ADC_FORMAT, 16'h0002, "ADC_FORMAT after the stop");
+    stream_group(2, 2'b10, "I and Q swapped");
+
+    step = "rst_n clears ADC_FORMAT";
+    rst_n = 1'b0;
+    scoreboard_chip_reset($realtime);
+    #(200.0);
+    rst_n = 1'b1;
+    poll_status(16'h000F, 16'h000F, "both sides ready after rst_n", value);
+    expect_register(ADC_FORMAT, 16'h0000, "ADC_FORMAT after rst_n");
+    stream_group(5, 2'b00, "two's complement after rst_n");
+  endtask
+
   // MAIN
 
   initial begin
@@ -2391,6 +2709,14 @@
     if (!finished) end_checks();
     step = "verdict";
     evaluate_packets();
+
+    case (test_name)
+      "spi": format_register();
+      "adc_reset": format_pending_write();
+      "rst_mid": format_clock_stop();
+      default: ;
+    endcase
+
     note($sformatf("run %s ends at %0.1f us", test_name, $realtime / 1000.0));
     finish_run();
   end
