// Bin router: maps every bin to a partition and context, with a shadow table and commit.
module bin_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,          // opens the clock gates for shift
  input  logic         bins_valid,
  input  logic [191:0] bins_i,
  input  logic [191:0] bins_q,
  input  logic         route_write,      // shadow table write
  input  logic [3:0]   route_bin,
  input  logic [3:0]   route_data,       // partition in 3:2, context in 1:0
  output logic [63:0]  route_shadow,     // bin b at 4b+3:4b
  output logic [63:0]  route_active,
  input  logic         commit_request,   // pulse
  output logic         commit_pending,
  output logic         commit_rejected,
  output logic         commit_flush,     // pulse in the cycle the new table is taken
  output logic [3:0]   part_valid,
  output logic [7:0]   part_context,     // 2 bits per partition
  output logic [47:0]  part_i,           // 12 bits per partition
  output logic [47:0]  part_q,
  output logic [3:0]   part_lost,        // pulse for each undelivered sample of the partition's bins
  output logic [63:0]  bin_of_slot       // bin of partition p, context c at 4(4p+c)+3:4(4p+c)
);

  localparam int NAME_HOLD = 32;         // cycles the old bin names stay after a commit

  // SHADOW TABLE
  // Its inverse and legality are registered from the same next value as the
  // table, so a commit at a block boundary sees all three alike.
  logic [15:0][3:0]  shadow;
  logic [15:0][3:0]  shadow_next;
  logic [15:0][15:0] slot_hits;          // slot, then bin
  logic [15:0][3:0]  inverse_next;
  logic              legal_next;
  logic [15:0][3:0]  shadow_inverse;     // slot to bin
  logic              shadow_legal;

  always_comb begin
    shadow_next = shadow;
    if (route_write) begin
      shadow_next[route_bin] = route_data;
    end
  end

  // Sixteen entries cover all sixteen slots only if the table is a permutation.
  always_comb begin
    legal_next = 1'b1;
    for (int slot = 0; slot < 16; slot++) begin
      inverse_next[slot] = '0;
      for (int bin = 0; bin < 16; bin++) begin
        slot_hits[slot][bin] = shadow_next[bin] == 4'(slot);
        if (slot_hits[slot][bin]) begin
          inverse_next[slot] = inverse_next[slot] | 4'(bin);
        end
      end
      legal_next = legal_next && slot_hits[slot] != '0;
    end
  end

  // The inverse and legality gate on a change of their own next value, not on the table's
  // write, so that each gate equals its bank's load condition without relying on the inverse
  // always matching the table.
  logic shadow_clk;
  logic inverse_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (route_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  clock_gate u_inverse_gate (
    .clk         (clk),
    .enable      ({inverse_next, legal_next} != {shadow_inverse, shadow_legal} || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (inverse_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        shadow[index] <= 4'(index);
      end
    end else begin
      shadow <= shadow_next;
    end
  end

  always_ff @(posedge inverse_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        shadow_inverse[index] <= 4'(index);
      end
      shadow_legal <= 1'b1;
    end else begin
      shadow_inverse <= inverse_next;
      shadow_legal <= legal_next;
    end
  end

  // COMMIT
  logic [15:0][3:0] active;
  logic [15:0][3:0] active_inverse;

  assign commit_flush = bins_valid && commit_pending && shadow_legal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_rejected <= 1'b0;
    end else begin
      commit_pending <= commit_request || (commit_pending && !bins_valid);
      if (bins_valid && commit_pending) begin
        commit_rejected <= !shadow_legal;
      end
    end
  end

  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit_flush || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        active[index] <= 4'(index);
        active_inverse[index] <= 4'(index);
      end
    end else begin
      active <= shadow;
      active_inverse <= shadow_inverse;
    end
  end

  assign route_shadow = shadow;
  assign route_active = active;

  // DELIVERY
  // A block goes out on four cycles from its bins_valid, while the
  // channelizer holds its bins. The committed table applies from the first.
  logic             delivering;
  logic [1:0]       next_context;
  logic [1:0]       context_now;
  logic             sending;
  logic [15:0][3:0] table_now;

  assign context_now = bins_valid ? 2'd0 : next_context;
  assign sending = bins_valid || delivering;
  assign table_now = commit_flush ? shadow_inverse : active_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivering <= 1'b0;
      next_context <= '0;
    end else if (sending) begin
      delivering <= context_now != 2'd3;
      next_context <= context_now + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= '0;
      part_context <= '0;
      part_i <= '0;
      part_q <= '0;
    end else begin
      part_valid <= {4{sending}};
      part_context <= {4{context_now}};
      for (int partition = 0; partition < 4; partition++) begin
        part_i[12 * partition +: 12] <= bins_i[12 * table_now[4 * partition + int'(context_now)] +: 12];
        part_q[12 * partition +: 12] <= bins_q[12 * table_now[4 * partition + int'(context_now)] +: 12];
      end
    end
  end

  // LOST SAMPLES
  // A block that arrives during a delivery ends it, and the contexts not yet
  // sent are counted out one pulse a cycle. Every partition loses the same
  // contexts, because each receives one sample a cycle.
  logic [2:0] lost_count;
  logic [2:0] cut_short;

  assign cut_short = bins_valid && delivering ? 3'd4 - 3'(next_context) : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else begin
      lost_count <= saturating_sum(lost_count - 3'(lost_count != 3'd0), cut_short);
    end
  end

  assign part_lost = {4{lost_count != 3'd0}};

  // BIN NAMES
  logic [5:0]       hold_count;
  logic [15:0][3:0] slot_names;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (commit_flush) begin
      hold_count <= 6'(NAME_HOLD);
    end else if (hold_count != 6'd0) begin
      hold_count <= hold_count - 6'd1;
    end
  end

  logic names_clk;

  clock_gate u_names_gate (
    .clk         (clk),
    .enable      ((hold_count == 6'd1 && !commit_flush) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (names_clk)
  );

  always_ff @(posedge names_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        slot_names[index] <= 4'(index);
      end
    end else begin
      slot_names <= active_inverse;
    end
  end

  assign bin_of_slot = slot_names;

  function automatic logic [2:0] saturating_sum(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] total;
    total = 4'(left) + 4'(right);
    return total > 4'd7 ? 3'd7 : total[2:0];
  endfunction

endmodule
