// Symbol update of one context: descrambler, SFD search, header, CRC, length and byte assembly.
module demod_back_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_length,         // word 0 at the pin register
  input  logic        load_first,          // the event reaches the first stage
  input  logic        load_second,
  input  logic [1:0]  event_context,
  input  logic [3:0]  event_count,         // 1, 2, 4 or 8 bits
  input  logic [7:0]  event_bits,
  input  logic        state_known,         // valid flag of the context
  input  logic [31:0] shift_word,          // state RAM word 0, held a cycle after the pins
  input  logic [31:0] state_word,          // state RAM word 1, from the pin register
  input  logic        long_enable,
  input  logic        short_enable,
  output logic [1:0]  stage_context,       // context held by the first stage
  input  logic [3:0]  status,              // {short, rate, crc good} of that context
  output logic [1:0]  commit_context,
  output logic [31:0] commit_shift_word,
  output logic [31:0] commit_state_word,
  output logic [1:0]  commit_first_chunk,
  output logic [1:0]  commit_second_chunk,
  output logic [1:0]  commit_bytes,
  output logic [3:0]  commit_status,
  output logic        commit_status_write,
  output logic        commit_mode_write,
  output logic [2:0]  commit_mode_value,
  output logic        commit_pass,
  output logic        commit_fail
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;

  localparam logic [1:0] CHUNK_NONE = 2'd0;
  localparam logic [1:0] CHUNK_HEADER = 2'd1;
  localparam logic [1:0] CHUNK_PAYLOAD = 2'd2;
  localparam logic [1:0] CHUNK_END = 2'd3;

  localparam logic [15:0] LONG_SFD = 16'hF3A0;
  localparam logic [15:0] SHORT_SFD = 16'h05CF;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
  localparam logic [15:0] CRC_RESIDUE = 16'h1D0F;

  localparam logic [7:0] SIGNAL_1M = 8'h0A;
  localparam logic [7:0] SIGNAL_2M = 8'h14;
  localparam logic [7:0] SIGNAL_5M5 = 8'h37;
  localparam logic [7:0] SIGNAL_11M = 8'h6E;

  // SYNC length plus the SFD, for the longest preamble searched
  localparam logic [7:0] LONG_SEARCH_LIMIT = 8'd144;
  localparam logic [7:0] SHORT_SEARCH_LIMIT = 8'd72;

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic bit_in);
    crc_step = {crc[14:0], 1'b0} ^ ((crc[15] ^ bit_in) ? CRC_POLYNOMIAL : 16'd0);
  endfunction

  // STATE WORDS

  // Reset values stand in for word 1 until the context's first write-back.
  // Word 0 needs none, because the search waits for 16 new bits and the
  // header shifts in all 32 before it uses them.
  logic [31:0] state_reg;
  logic [1:0]  phase;
  logic [6:0]  scrambler;      // last received bits, newest in bit 6
  logic [21:0] misc;

  assign state_reg = state_known ? state_word : 32'd0;
  assign phase = state_reg[31:30];
  assign scrambler = state_reg[29:23];
  assign misc = state_reg[21:0];

  // DESCRAMBLER

  logic [14:0] received;
  logic [7:0]  descrambled;
  logic [6:0]  scrambler_next;
  logic [31:0] shifted;

  assign received = {event_bits, scrambler};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      descrambled[index] = received[index + 7] ^ received[index + 3] ^ received[index];
    end
  end

  assign scrambler_next = ({7{event_count[0]}} & received[7:1])
                        | ({7{event_count[1]}} & received[8:2])
                        | ({7{event_count[2]}} & received[10:4])
                        | ({7{event_count[3]}} & received[14:8]);
  assign shifted = ({32{event_count[0]}} & {descrambled[0], shift_word[31:1]})
                 | ({32{event_count[1]}} & {descrambled[1:0], shift_word[31:2]})
                 | ({32{event_count[2]}} & {descrambled[3:0], shift_word[31:4]})
                 | ({32{event_count[3]}} & {descrambled, shift_word[31:8]});

  // SEARCH COUNT

  logic [7:0] search_count;
  logic [7:0] search_limit;

  assign search_count = misc[7:0] + 8'd1;
  assign search_limit = long_enable ? LONG_SEARCH_LIMIT : SHORT_SEARCH_LIMIT;

  // The window holds bits of an earlier packet until 16 new ones are in
  logic window_full;

  assign window_full = search_count[7:4] != 4'd0;

  // HEADER

  // The fields stop shifting once all 32 bits are in, while the CRC goes on
  logic [5:0]  header_count;
  logic [15:0] crc_one;
  logic [15:0] crc_two;
  logic [15:0] crc_next;
  logic        fields_full;

  assign header_count = misc[21:16] + {2'd0, event_count};
  assign crc_one = crc_step(misc[15:0], descrambled[0]);
  assign crc_two = crc_step(crc_one, descrambled[1]);
  assign crc_next = event_count[0] ? crc_one : crc_two;
  assign fields_full = misc[21];

  // PAYLOAD

  logic [4:0]  chunk_count;
  logic [16:0] remaining;
  logic        byte_done;

  assign chunk_count = misc[21:17] + {1'b0, event_count};
  assign remaining = misc[16:0];

  // Symbols carry 1, 2, 4 or 8 bits and never straddle a byte
  assign byte_done = (event_count[0] && misc[19:17] == 3'd7)
                   || (event_count[1] && misc[19:18] == 2'd3)
                   || (event_count[2] && misc[19])
                   || event_count[3];

  // SIGNAL

  // Decoded here rather than at the decisions, where the length is late
  logic [7:0] signal;
  logic       rate_known;
  logic [1:0] rate;

  assign signal = fields_full ? shift_word[7:0] : shifted[7:0];

  always_comb begin
    rate_known = 1'b1;
    rate = 2'd0;
    case (signal)
      SIGNAL_1M:  rate = 2'd0;
      SIGNAL_2M:  rate = 2'd1;
      SIGNAL_5M5: rate = 2'd2;
      SIGNAL_11M: rate = 2'd3;
      default:    rate_known = 1'b0;
    endcase
  end

  // LENGTH

  // Word 0 reaches the pin register a cycle ahead of word 1, so LENGTH x 11
  // is formed then and held through both update stages.
  logic [15:0] length_field;
  logic [19:0] product;
  logic [16:0] length_product;       // LENGTH x 11 / 8

  assign length_field = state_word[31:16];
  assign product = {length_field, 3'd0} + {3'd0, length_field, 1'b0} + {4'd0, length_field};

  // Each stage has its own gate, also open while rst_n is low so that a
  // simulation that starts in reset resets the stage at a clock edge.
  logic length_clk;

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (load_length || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_product <= 17'd0;
    end else begin
      length_product <= product[19:3];
    end
  end

  // FIRST STAGE

  logic [1:0]  first_phase;
  logic [6:0]  first_scrambler;
  logic [31:0] first_shift;
  logic [21:0] first_misc;
  logic        first_rate_known;
  logic [1:0]  first_rate;
  logic        first_long_sfd;
  logic        first_short_sfd;
  logic        first_timeout;
  logic        first_fields_done;
  logic        first_header_done;
  logic        first_crc_good;
  logic        first_last_byte;
  logic        first_chunk_full;
  logic        first_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_context <= 2'd0;
      first_phase <= SEARCH;
      first_scrambler <= 7'd0;
      first_shift <= 32'd0;
      first_misc <= 22'd0;
      first_rate_known <= 1'b0;
      first_rate <= 2'd0;
      first_long_sfd <= 1'b0;
      first_short_sfd <= 1'b0;
      first_timeout <= 1'b0;
      first_fields_done <= 1'b0;
      first_header_done <= 1'b0;
      first_crc_good <= 1'b0;
      first_last_byte <= 1'b0;
      first_chunk_full <= 1'b0;
    end else begin
      stage_context <= event_context;
      first_phase <= phase;
      first_scrambler <= scrambler_next;
      first_shift <= (phase == HEADER && fields_full) ? shift_word : shifted;
      case (phase)
        HEADER:  first_misc <= {header_count, crc_next};
        PAYLOAD: first_misc <= {chunk_count, byte_done ? remaining - 17'd1 : remaining};
        default: first_misc <= {14'd0, search_count};
      endcase
      first_rate_known <= rate_known;
      first_rate <= rate;
      first_long_sfd <= window_full && shifted[31:16] == LONG_SFD;
      first_short_sfd <= window_full && shifted[31:16] == SHORT_SFD;
      first_timeout <= search_count >= search_limit;
      first_fields_done <= !fields_full && header_count[5];
      first_header_done <= header_count[5] && header_count[4];
      first_crc_good <= crc_next == CRC_RESIDUE;
      first_last_byte <= byte_done && remaining == 17'd1;
      first_chunk_full <= chunk_count == 5'd24;
    end
  end

  // PSDU LENGTH

  logic        extension;
  logic [15:0] length;
  logic [16:0] psdu_bytes;
  logic        psdu_empty;

  assign extension = first_shift[15];
  assign length = first_shift[31:16];

  // Bytes are LENGTH x rate / 8, less one for the extension bit at 11 Mb/s
  always_comb begin
    case (first_rate)
      2'd0: begin
        psdu_bytes = {4'd0, length[15:3]};
        psdu_empty = length[15:3] == 13'd0;
      end
      2'd1: begin
        psdu_bytes = {3'd0, length[15:2]};
        psdu_empty = length[15:2] == 14'd0;
      end
      2'd2: begin
        psdu_bytes = {1'b0, length_product[16:1]};
        psdu_empty = length_product[16:1] == 16'd0;
      end
      default: begin
        psdu_bytes = length_product - {16'd0, extension};
        psdu_empty = length_product[16:1] == 16'd0 && (!length_product[0] || extension);
      end
    endcase
  end

  // DECISIONS

  logic [1:0]  phase_next;
  logic [21:0] misc_next;
  logic [1:0]  first_chunk;
  logic [1:0]  second_chunk;
  logic [3:0]  status_next;
  logic        status_write;
  logic        mode_write;
  logic [2:0]  mode_value;
  logic        pass;
  logic        fail;
  logic        long_found;
  logic        short_found;

  assign long_found = long_enable && first_long_sfd;
  assign short_found = short_enable && first_short_sfd;

  always_comb begin
    phase_next = first_phase;
    misc_next = first_misc;
    first_chunk = CHUNK_NONE;
    second_chunk = CHUNK_NONE;
    status_next = status;
    status_write = 1'b0;
    mode_write = 1'b0;
    mode_value = 3'd0;
    pass = 1'b0;
    fail = 1'b0;

    case (first_phase)
      HEADER: begin
        if (first_fields_done) begin
          first_chunk = CHUNK_HEADER;
          second_chunk = CHUNK_HEADER;
          status_next = {status[3], first_rate, 1'b0};
          status_write = 1'b1;
        end
        if (first_header_done) begin
          status_next = {status[3:1], first_crc_good};
          status_write = 1'b1;
          pass = first_crc_good;
          fail = !first_crc_good;
          mode_write = 1'b1;
          if (first_crc_good && first_rate_known && !psdu_empty) begin
            phase_next = PAYLOAD;
            misc_next = {5'd0, psdu_bytes};
            mode_value = {1'b0, first_rate} + 3'd1;
          end else begin
            phase_next = SEARCH;
            misc_next = 22'd0;
            first_chunk = CHUNK_END;
          end
        end
      end

      PAYLOAD: begin
        if (first_last_byte) begin
          first_chunk = CHUNK_PAYLOAD;
          second_chunk = CHUNK_END;
          phase_next = SEARCH;
          misc_next = 22'd0;
          mode_write = 1'b1;
        end else if (first_chunk_full) begin
          first_chunk = CHUNK_PAYLOAD;
          misc_next = {5'd0, first_misc[16:0]};
        end
      end

      default: begin
        if (long_found || short_found) begin
          phase_next = HEADER;
          misc_next = {6'd0, 16'hFFFF};
          status_next = {!long_found, status[2:0]};
          status_write = 1'b1;
          mode_write = 1'b1;
          mode_value = long_found ? 3'd1 : 3'd2;
        end else if (first_timeout) begin
          misc_next = 22'd0;
          mode_write = 1'b1;
        end
      end
    endcase
  end

  // SECOND STAGE

  logic second_clk;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_context <= 2'd0;
      commit_shift_word <= 32'd0;
      commit_state_word <= 32'd0;
      commit_first_chunk <= CHUNK_NONE;
      commit_second_chunk <= CHUNK_NONE;
      commit_bytes <= 2'd0;
      commit_status <= 4'd0;
      commit_status_write <= 1'b0;
      commit_mode_write <= 1'b0;
      commit_mode_value <= 3'd0;
      commit_pass <= 1'b0;
      commit_fail <= 1'b0;
    end else begin
      commit_context <= stage_context;
      commit_shift_word <= first_shift;
      commit_state_word <= {phase_next, first_scrambler, 1'b0, misc_next};
      commit_first_chunk <= first_chunk;
      commit_second_chunk <= second_chunk;
      commit_bytes <= first_misc[21:20];
      commit_status <= status_next;
      commit_status_write <= status_write;
      commit_mode_write <= mode_write;
      commit_mode_value <= mode_value;
      commit_pass <= pass;
      commit_fail <= fail;
    end
  end

endmodule
