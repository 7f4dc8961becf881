// Demodulator back end: symbol events to PLCP decisions, mode writes and chunks.
module demod_back (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  logic [1:0]  symbol_context,
  input  logic [7:0]  symbol_bits,
  input  logic [3:0]  symbol_bit_count,
  input  logic        lock,              // the front end gains a lock
  input  logic [1:0]  lock_context,
  input  logic        flush,
  input  logic [3:0]  context_enable,
  input  logic        long_enable,
  input  logic        short_enable,
  output logic        mode_write,
  output logic [1:0]  mode_context,
  output logic [2:0]  mode_value,
  output logic        chunk_valid,
  output logic [31:0] chunk_word,
  output logic        chunk_load,        // chunk_word loads at the next edge
  output logic        crc_decision,
  output logic [3:0]  packet_open,
  output logic [3:0]  state_valid,
  output logic        header_pass,
  output logic        header_fail,
  output logic        event_dropped
);

  localparam logic [1:0] CHUNK_NONE = 2'd0;
  localparam logic [1:0] CHUNK_HEADER = 2'd1;
  localparam logic [1:0] CHUNK_PAYLOAD = 2'd2;
  localparam logic [1:0] CHUNK_END = 2'd3;

  // EVENT QUEUE

  logic        push;
  logic [1:0]  push_code;
  logic        pop;
  logic        queue_ready;
  logic [11:0] head_event;

  assign push = symbol_valid && context_enable[symbol_context] && !flush;
  assign push_code = {symbol_bit_count[3] | symbol_bit_count[2], symbol_bit_count[3] | symbol_bit_count[1]};

  demod_back_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (flush),
    .push       (push),
    .push_event ({symbol_context, push_code, symbol_bits}),
    .pop        (pop),
    .ready      (queue_ready),
    .head_event (head_event),
    .dropped    (event_dropped)
  );

  // STATE RAM

  // Each event reads word 0 (shift register) and word 1 (phase, descrambler,
  // counters) of its context on two cycles, and writes them back in the same
  // order five cycles later.
  logic        issue;
  logic        read_second;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign issue = queue_ready && !read_second && !flush;
  assign pop = read_second && !flush;
  assign read_enable = issue || read_second;
  assign read_address = {head_event[11:10], 5'd0, read_second};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_second <= 1'b0;
    end else begin
      read_second <= issue;
    end
  end

  sram_2p_256x32 u_state_ram (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // The access leaves no time for logic, so the read data is registered at
  // the RAM pins, and word 0 waits one more cycle for word 1. Neither word is
  // gated: a gate on a change of the held word would keep the unknown value
  // of an unwritten RAM word in a four-state simulation for good.
  logic [31:0] ram_word;
  logic [31:0] held_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_word <= 32'd0;
      held_word <= 32'd0;
    end else begin
      ram_word <= read_data;
      held_word <= ram_word;
    end
  end

  // PIPELINE CONTROL

  // Flush cancels every stage. A disabled context's events are cancelled at
  // the write-back only, because two CONFIG writes over SPI are far more than
  // the pipeline's seven cycles apart.
  logic [1:0]  event_context;
  logic [3:0]  event_count;          // bit count, one-hot
  logic [7:0]  event_bits;
  logic [3:0]  valid_flags;
  logic        event_waiting;       // word 0 on its way from the RAM
  logic        event_ready;         // both words registered
  logic        update_ready;        // first update stage loaded
  logic        commit_first;        // word 0 write-back and first chunk
  logic        commit_second;       // word 1 write-back and second chunk
  logic [1:0]  stage_context;
  logic [1:0]  commit_context;
  logic        commit_live;
  logic        write_first;
  logic        write_second;

  assign commit_live = !flush && context_enable[commit_context];
  assign write_first = commit_first && commit_live;
  assign write_second = commit_second && commit_live;

  // The bit count goes back to one-hot here, so that its selects in the
  // update need no decoder. The gates of this end also open while rst_n is
  // low, so that a simulation that starts in reset resets their banks at a
  // clock edge.
  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_context <= 2'd0;
      event_count <= 4'd0;
      event_bits <= 8'd0;
    end else begin
      event_context <= head_event[11:10];
      event_count <= 4'd1 << head_event[9:8];
      event_bits <= head_event[7:0];
    end
  end

  // The valid flag is taken while word 0 is on its way, which keeps its
  // select off the update. Only a flush or a disable, which cancel the
  // event, can change it before the update. A lock clears it too, but never
  // while an event of its context is in flight (see CONTEXT FLAGS).
  logic event_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_known <= 1'b0;
    end else begin
      event_known <= valid_flags[event_context];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_waiting <= 1'b0;
      event_ready <= 1'b0;
      update_ready <= 1'b0;
      commit_first <= 1'b0;
      commit_second <= 1'b0;
    end else begin
      event_waiting <= pop;
      event_ready <= event_waiting && !flush;
      update_ready <= event_ready && !flush;
      commit_first <= update_ready && !flush;
      commit_second <= write_first;
    end
  end

  // UPDATE

  logic [3:0]  status [4];          // {short, rate, crc good} of the open packet
  logic [31:0] commit_shift_word;
  logic [31:0] commit_state_word;
  logic [1:0]  commit_first_chunk;
  logic [1:0]  commit_second_chunk;
  logic [1:0]  commit_bytes;
  logic [3:0]  commit_status;
  logic        commit_status_write;
  logic        commit_mode_write;
  logic [2:0]  commit_mode_value;
  logic        commit_pass;
  logic        commit_fail;

  demod_back_update u_update (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .load_length         (event_waiting),
    .load_first          (event_ready),
    .load_second         (update_ready),
    .event_context       (event_context),
    .event_count         (event_count),
    .event_bits          (event_bits),
    .state_known         (event_known),
    .shift_word          (held_word),
    .state_word          (ram_word),
    .long_enable         (long_enable),
    .short_enable        (short_enable),
    .stage_context       (stage_context),
    .status              (status[stage_context]),
    .commit_context      (commit_context),
    .commit_shift_word   (commit_shift_word),
    .commit_state_word   (commit_state_word),
    .commit_first_chunk  (commit_first_chunk),
    .commit_second_chunk (commit_second_chunk),
    .commit_bytes        (commit_bytes),
    .commit_status       (commit_status),
    .commit_status_write (commit_status_write),
    .commit_mode_write   (commit_mode_write),
    .commit_mode_value   (commit_mode_value),
    .commit_pass         (commit_pass),
    .commit_fail         (commit_fail)
  );

  // WRITE-BACK

  assign write_enable = write_first || write_second;
  assign write_address = {commit_context, 5'd0, write_second};
  assign write_data = write_second ? commit_state_word : commit_shift_word;

  // The mode write is registered here, one cycle after its write-back, so
  // that the flush and enable gating of the commit stays off the front end's
  // lock and mode registers. A flush in that cycle still clears the mode
  // there, because the front end's clear wins over a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_write <= 1'b0;
      mode_context <= 2'd0;
      mode_value <= 3'd0;
    end else begin
      mode_write <= write_first && commit_mode_write;
      mode_context <= commit_context;
      mode_value <= commit_mode_value;
    end
  end

  logic crc_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_decision <= 1'b0;
      crc_fail <= 1'b0;
    end else begin
      crc_decision <= write_first && commit_pass;
      crc_fail <= write_first && commit_fail;
    end
  end

  assign header_pass = crc_decision;
  assign header_fail = crc_fail;

  // CONTEXT FLAGS

  // A new lock clears the context's flags as a flush does, so that the SFD
  // search count and the rest of word 1 start from their reset values at
  // every lock, however the last one ended. The lock comes at least two
  // detector windows (40 samples) after the last symbol of its context, and
  // the queue and the pipeline drain in under 16 cycles, so no write-back of
  // the old lock can set the valid flag again.
  logic [3:0] cleared;

  assign cleared = {4{flush}} | ~context_enable | ({3'd0, lock} << lock_context);

  logic [1:0] emit_kind;
  logic       pipeline_chunk;       // a chunk is due, unless flush or a disable cancels it
  logic       emit_pipeline;
  logic [3:0] open_flags;
  logic [3:0] pending_ends;         // truncated end chunks still to send
  logic [3:0] pending_first;
  logic [3:0] pending_pick;
  logic [1:0] pending_context;

  assign emit_kind = commit_second ? commit_second_chunk : commit_first_chunk;
  assign pipeline_chunk = (commit_first || commit_second) && emit_kind != CHUNK_NONE;
  assign emit_pipeline = pipeline_chunk && commit_live;

  // A cancelled chunk still holds its cycle, which keeps the output mux off
  // the flush and enable paths.
  assign pending_first = pending_ends & (~pending_ends + 4'd1);
  assign pending_pick = pipeline_chunk ? 4'd0 : pending_first;
  assign pending_context = {pending_first[3] | pending_first[2], pending_first[3] | pending_first[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_flags <= 4'd0;
      open_flags <= 4'd0;
      pending_ends <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        status[index] <= 4'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (cleared[index]) begin
          valid_flags[index] <= 1'b0;
          open_flags[index] <= 1'b0;
        end else if (commit_context == 2'(index)) begin
          if (write_second) begin
            valid_flags[index] <= 1'b1;
          end
          if (emit_pipeline && emit_kind == CHUNK_HEADER && !commit_second) begin
            open_flags[index] <= 1'b1;
          end
          if (emit_pipeline && emit_kind == CHUNK_END) begin
            open_flags[index] <= 1'b0;
          end
          if (write_first && commit_status_write) begin
            status[index] <= commit_status;
          end
        end
        pending_ends[index] <= (pending_ends[index] && !pending_pick[index])
                               || (cleared[index] && open_flags[index]);
      end
    end
  end

  assign packet_open = open_flags;
  assign state_valid = valid_flags;

  // OUTPUT

  // The pipeline gives at most one chunk a cycle, so a truncated end chunk
  // takes the next cycle that the pipeline leaves free.
  logic [3:0]  pending_status;
  logic [31:0] pending_word;
  logic [1:0]  pipeline_kind;
  logic [1:0]  pipeline_count;
  logic [23:0] pipeline_bytes;
  logic [31:0] pipeline_word;
  logic [31:0] chunk_next;
  logic        chunk_clk;

  assign pending_status = status[pending_context];
  assign pending_word = {2'b00, pending_context, 2'd2, 2'd1,
                         3'd0, pending_status[3:1], 1'b1, pending_status[0], 16'd0};

  always_comb begin
    pipeline_kind = 2'd2;
    pipeline_count = 2'd1;
    pipeline_bytes = {3'd0, commit_status[3:1], 1'b0, commit_status[0], 16'd0};
    case (emit_kind)
      CHUNK_HEADER: begin
        pipeline_kind = 2'd0;
        if (commit_second) begin
          pipeline_bytes = {commit_shift_word[31:24], 16'd0};
        end else begin
          pipeline_count = 2'd3;
          pipeline_bytes = {commit_shift_word[7:0], commit_shift_word[15:8], commit_shift_word[23:16]};
        end
      end
      CHUNK_PAYLOAD: begin
        pipeline_kind = 2'd1;
        pipeline_count = commit_bytes;
        case (commit_bytes)
          2'd1:    pipeline_bytes = {commit_shift_word[31:24], 16'd0};
          2'd2:    pipeline_bytes = {commit_shift_word[23:16], commit_shift_word[31:24], 8'd0};
          default: pipeline_bytes = {commit_shift_word[15:8], commit_shift_word[23:16], commit_shift_word[31:24]};
        endcase
      end
      default: begin
      end
    endcase
  end

  assign pipeline_word = {2'b00, commit_context, pipeline_kind, pipeline_count, pipeline_bytes};
  assign chunk_next = pipeline_chunk ? pipeline_word : pending_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= emit_pipeline || pending_pick != 4'd0;
    end
  end

  // The word follows a mux of several banks and has no load condition of its own, so it keeps a
  // comparison.
  assign chunk_load = chunk_next != chunk_word;

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_word <= 32'd0;
    end else begin
      chunk_word <= chunk_next;
    end
  end

  // ASSERTIONS

  // A context's word 0 is read only after its write-back. Word 1 may still
  // be written in the same cycle, because it is read one cycle later. The check is made at the
  // falling edge, once the reset has reached every register.
  always @(negedge clk) begin
    if (rst_n && issue) begin
      a_read_after_write_back : assert (!((event_waiting || event_ready) && event_context == head_event[11:10])
                                        && !(update_ready && stage_context == head_event[11:10])
                                        && !(commit_first && commit_context == head_event[11:10]));
    end
  end

endmodule
