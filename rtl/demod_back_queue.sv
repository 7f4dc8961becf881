// Four-entry queue of symbol events waiting for the state RAM.
module demod_back_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic [11:0] push_event,
  input  logic        pop,
  output logic        ready,          // an event is at the head
  output logic [11:0] head_event,
  output logic        dropped         // a push found every entry taken
);

  logic [11:0] entries [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fill;
  logic        full;
  logic        accept;

  assign full = fill[2];
  assign accept = push && !full;
  assign ready = fill != 3'd0;
  assign head_event = entries[read_pointer];

  // ENTRIES
  // One gate an entry, also open while rst_n is low so that a simulation
  // that starts in reset resets the entries at a clock edge.

  logic [3:0] entry_clk;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic load;

    assign load = accept && write_pointer == 2'(entry);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        entries[entry] <= 12'd0;
      end else begin
        entries[entry] <= push_event;
      end
    end
  end

  // POINTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
      dropped <= 1'b0;
    end else if (clear) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
      dropped <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + {2'd0, accept} - {2'd0, pop};
      dropped <= push && full;
    end
  end

endmodule
