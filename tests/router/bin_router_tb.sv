// Bin router testbench: a cycle model of the routing rules checks every output every cycle.
module bin_router_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bins_valid = 1'b0;
  logic [191:0] bins_i = '0;
  logic [191:0] bins_q = '0;
  logic         route_write = 1'b0;
  logic [3:0]   route_bin = '0;
  logic [3:0]   route_data = '0;
  logic         commit_request = 1'b0;
  logic [63:0]  route_shadow;
  logic [63:0]  route_active;
  logic         commit_pending;
  logic         commit_rejected;
  logic         commit_flush;
  logic [3:0]   part_valid;
  logic [7:0]   part_context;
  logic [47:0]  part_i;
  logic [47:0]  part_q;
  logic [3:0]   part_lost;
  logic [63:0]  bin_of_slot;

  bin_router dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .bins_valid      (bins_valid),
    .bins_i          (bins_i),
    .bins_q          (bins_q),
    .route_write     (route_write),
    .route_bin       (route_bin),
    .route_data      (route_data),
    .route_shadow    (route_shadow),
    .route_active    (route_active),
    .commit_request  (commit_request),
    .commit_pending  (commit_pending),
    .commit_rejected (commit_rejected),
    .commit_flush    (commit_flush),
    .part_valid      (part_valid),
    .part_context    (part_context),
    .part_i          (part_i),
    .part_q          (part_q),
    .part_lost       (part_lost),
    .bin_of_slot     (bin_of_slot)
  );

  always #3.75 clk = ~clk;

  // REFERENCE MODEL
  // Tables map a bin to its slot 4 p + c; names map a slot back to its bin.
  logic [3:0]  model_shadow [16];
  logic [3:0]  model_active [16];
  logic [3:0]  model_names [16];
  logic        model_pending;
  logic        model_rejected;
  int          model_hold;
  logic        model_busy;
  logic [1:0]  model_next_context;
  logic        expect_valid;
  logic [1:0]  expect_context;
  logic [11:0] expect_i [4];
  logic [11:0] expect_q [4];
  int          lost_expected [4];
  int          lost_seen [4];
  int          errors = 0;
  int          flushes = 0;
  int          rejections = 0;
  int          blocks = 0;
  int          flush_cycle = -1;
  int          cycle = 0;
  int          names_changed_after = -1;

  function automatic logic legal(input logic [3:0] table_in [16]);
    logic [15:0] seen;
    seen = '0;
    for (int bin = 0; bin < 16; bin++) begin
      seen[table_in[bin]] = 1'b1;
    end
    return seen == 16'hFFFF;
  endfunction

  function automatic logic [3:0] bin_for(input logic [3:0] table_in [16], input int slot);
    for (int bin = 0; bin < 16; bin++) begin
      if (table_in[bin] == 4'(slot)) begin
        return 4'(bin);
      end
    end
    return 4'd0;
  endfunction

  function automatic logic [63:0] packed_table(input logic [3:0] table_in [16]);
    logic [63:0] value;
    for (int index = 0; index < 16; index++) begin
      value[4 * index +: 4] = table_in[index];
    end
    return value;
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic model_reset();
    for (int index = 0; index < 16; index++) begin
      model_shadow[index] = 4'(index);
      model_active[index] = 4'(index);
      model_names[index] = 4'(index);
    end
    model_pending = 1'b0;
    model_rejected = 1'b0;
    model_hold = 0;
    model_busy = 1'b0;
    model_next_context = '0;
    expect_valid = 1'b0;
    expect_context = '0;
    for (int partition = 0; partition < 4; partition++) begin
      expect_i[partition] = '0;
      expect_q[partition] = '0;
      lost_expected[partition] = 0;
      lost_seen[partition] = 0;
    end
  endtask

  initial model_reset();

  always @(posedge clk) begin
    logic       flush_now;
    logic [3:0] used [16];
    logic [1:0] context_now;
    logic       sending;
    logic [3:0] bin;
    if (rst_n) begin
      cycle++;

      // outputs of this cycle
      flush_now = bins_valid && model_pending && legal(model_shadow);
      if (commit_flush !== flush_now) begin
        report_error($sformatf("commit_flush %b, model %b", commit_flush, flush_now));
      end
      if (commit_pending !== model_pending || commit_rejected !== model_rejected) begin
        report_error($sformatf("pending %b rejected %b, model %b %b", commit_pending, commit_rejected,
                               model_pending, model_rejected));
      end
      if (route_shadow !== packed_table(model_shadow) || route_active !== packed_table(model_active)) begin
        report_error("route_shadow or route_active differs from the model");
      end
      if (bin_of_slot !== packed_table(model_names)) begin
        report_error("bin_of_slot differs from the model");
      end
      if (part_valid !== {4{expect_valid}}) begin
        report_error($sformatf("part_valid %b, model %b", part_valid, expect_valid));
      end
      if (expect_valid) begin
        for (int partition = 0; partition < 4; partition++) begin
          if (part_context[2 * partition +: 2] !== expect_context
              || part_i[12 * partition +: 12] !== expect_i[partition]
              || part_q[12 * partition +: 12] !== expect_q[partition]) begin
            report_error($sformatf("partition %0d context %0d sample %03h %03h, model context %0d %03h %03h",
                                   partition, part_context[2 * partition +: 2], part_i[12 * partition +: 12],
                                   part_q[12 * partition +: 12], expect_context, expect_i[partition],
                                   expect_q[partition]));
          end
        end
      end
      for (int partition = 0; partition < 4; partition++) begin
        lost_seen[partition] += int'(part_lost[partition]);
      end

      // delivery, with a committed table applying to this block
      for (int index = 0; index < 16; index++) begin
        used[index] = flush_now ? model_shadow[index] : model_active[index];
      end
      context_now = bins_valid ? 2'd0 : model_next_context;
      sending = bins_valid || model_busy;
      if (bins_valid && model_busy) begin
        for (int partition = 0; partition < 4; partition++) begin
          lost_expected[partition] += 4 - int'(model_next_context);
        end
      end
      expect_valid = sending;
      expect_context = context_now;
      for (int partition = 0; partition < 4; partition++) begin
        bin = bin_for(used, 4 * partition + int'(context_now));
        expect_i[partition] = bins_i[12 * bin +: 12];
        expect_q[partition] = bins_q[12 * bin +: 12];
      end
      if (sending) begin
        model_busy = context_now != 2'd3;
        model_next_context = context_now + 2'd1;
      end
      if (bins_valid) begin
        blocks++;
      end

      // bin names, held for 32 cycles after a flush
      if (flush_now) begin
        model_hold = 32;
      end else if (model_hold > 0) begin
        model_hold--;
        if (model_hold == 0) begin
          for (int slot = 0; slot < 16; slot++) begin
            model_names[slot] = bin_for(model_active, slot);
          end
        end
      end

      // commit
      if (bins_valid && model_pending) begin
        model_rejected = !flush_now;
        rejections += int'(!flush_now);
        if (flush_now) begin
          flushes++;
          flush_cycle = cycle;
          for (int index = 0; index < 16; index++) begin
            model_active[index] = model_shadow[index];
          end
        end
      end
      model_pending = commit_request || (model_pending && !bins_valid);
      if (route_write) begin
        model_shadow[route_bin] = route_data;
      end
    end
  end

  // STIMULUS
  // Pulses are cleared just after each edge, before any process sets new ones.
  always @(posedge clk) begin
    #1;
    bins_valid = 1'b0;
    route_write = 1'b0;
    commit_request = 1'b0;
  end

  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #2;
    end
  endtask

  task automatic new_block();
    for (int bin = 0; bin < 16; bin++) begin
      bins_i[12 * bin +: 12] = 12'($urandom);
      bins_q[12 * bin +: 12] = 12'($urandom);
    end
    bins_valid = 1'b1;
  endtask

  task automatic blocks_apart(input int count, input int least, input int most);
    repeat (count) begin
      new_block();
      step($urandom_range(most, least));
    end
  endtask

  task automatic write_route(input int bin, input int slot);
    route_write = 1'b1;
    route_bin = 4'(bin);
    route_data = 4'(slot);
    step();
  endtask

  task automatic check_names_hold();
    logic [63:0] old_names;
    int          start;
    old_names = bin_of_slot;
    start = cycle;
    while (bin_of_slot == old_names && cycle - start < 60) begin
      step();
    end
    if (bin_of_slot == old_names) begin
      report_error("bin_of_slot never took the new table");
    end else if (cycle - flush_cycle != 32) begin
      // the old names stay for the 32 cycles after the flush cycle
      report_error($sformatf("bin_of_slot changed at edge %0d after commit_flush, not 32", cycle - flush_cycle));
    end
  endtask

  initial begin
    int slot_a;
    int slot_b;
    int swap_a;
    int swap_b;
    int lost_total;
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    step(2);

    // delivery order from reset
    if (route_active !== packed_table(model_active) || bin_of_slot !== packed_table(model_names)) begin
      report_error("tables after reset");
    end
    blocks_apart(30, 4, 9);

    // legal swap of bins 2 and 9, committed while blocks flow
    write_route(2, 9);
    write_route(9, 2);
    commit_request = 1'b1;
    step(3);
    if (!commit_pending) begin
      report_error("commit not pending before the block boundary");
    end
    new_block();
    step();
    if (flushes != 1) begin
      report_error("legal swap not committed at the block boundary");
    end
    check_names_hold();
    blocks_apart(10, 4, 7);

    // illegal table: bins 3 and 0 on one slot
    write_route(3, 0);
    commit_request = 1'b1;
    step();
    blocks_apart(3, 5, 6);
    if (!commit_rejected || rejections != 1 || flushes != 1) begin
      report_error("illegal table not rejected");
    end
    write_route(3, 3);
    commit_request = 1'b1;
    step();
    blocks_apart(3, 5, 6);
    if (commit_rejected || flushes != 2) begin
      report_error("repaired table not committed");
    end

    // commits during traffic: random swaps, repeated requests, requests and
    // writes in the boundary cycle itself
    for (int round = 0; round < 200; round++) begin
      slot_a = $urandom_range(15);
      slot_b = $urandom_range(15);
      swap_a = int'(bin_for(model_shadow, slot_a));
      swap_b = int'(bin_for(model_shadow, slot_b));
      fork
        begin
          blocks_apart($urandom_range(3, 1), 4, 8);
        end
        begin
          step($urandom_range(6));
          route_write = 1'b1;
          route_bin = 4'(swap_a);
          route_data = 4'(slot_b);
          step($urandom_range(3, 1));
          route_write = 1'b1;
          route_bin = 4'(swap_b);
          route_data = 4'(slot_a);
          step($urandom_range(2));
          repeat ($urandom_range(3, 1)) begin
            commit_request = 1'b1;
            step($urandom_range(3, 1));
          end
        end
      join
      if ($urandom_range(9) == 0) begin
        swap_a = $urandom_range(15);
        slot_a = int'(model_shadow[swap_a]);
        write_route(swap_a, (slot_a + $urandom_range(15, 1)) % 16);
        commit_request = 1'b1;
        step();
        blocks_apart(2, 4, 6);
        write_route(swap_a, slot_a);
      end
    end

    // blocks too close together: the rest of the earlier block is lost
    blocks_apart(6, 1, 3);
    blocks_apart(4, 4, 5);
    step(20);

    lost_total = 0;
    for (int partition = 0; partition < 4; partition++) begin
      lost_total += lost_expected[partition];
      if (lost_seen[partition] != lost_expected[partition]) begin
        report_error($sformatf("partition %0d: %0d part_lost pulses, %0d samples lost", partition,
                               lost_seen[partition], lost_expected[partition]));
      end
    end
    if (lost_total == 0) begin
      report_error("no lost sample was provoked");
    end
    $display("blocks %0d commits %0d rejections %0d lost samples %0d errors %0d", blocks, flushes, rejections,
             lost_total, errors);
    if (errors != 0) begin
      $fatal(1, "ROUTER FAIL");
    end
    $display("ROUTER PASS");
    $finish;
  end

endmodule
