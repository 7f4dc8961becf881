// Top register file, status counters and the register bus to the partitions.
module registers (
  input  logic             clk,
  input  logic             rst_n,              // north band
  input  logic             bus_rst_n,          // west column, for the registers at the partition pins
  input  logic             scan_en,            // opens the clock gates for shift

  // SPI crossing
  input  logic             spi_write_toggle,   // spi_clk domain
  input  logic             spi_read_toggle,    // spi_clk domain
  input  logic [6:0]       spi_address,        // spi_clk domain, held
  input  logic [15:0]      spi_write_data,     // spi_clk domain, held
  output logic             read_done_toggle,
  output logic [15:0]      read_data,          // held until the next read

  // CONTROL
  output logic             adc_reset_request,
  output logic             host_reset_request,
  output logic             commit_request,
  output logic             route_write,
  output logic [3:0]       route_bin,
  output logic [3:0]       route_data,
  output logic [1:0]       adc_format,         // written ADC_FORMAT

  // STATUS
  input  logic             adc_running,
  input  logic             host_running,
  input  logic             adc_ready,
  input  logic             host_ready,
  input  logic             commit_pending,
  input  logic             commit_rejected,
  input  logic             host_reset_busy,
  input  logic [63:0]      route_shadow,
  input  logic [63:0]      route_active,

  // Events and levels
  input  logic             adc_stop_event,
  input  logic             host_stop_event,
  input  logic             adc_word_lost,
  input  logic [3:0]       sample_delivered,
  input  logic [3:0]       sample_lost,
  input  logic [3:0][8:0]  fifo_level,
  input  logic [3:0]       fifo_drop,
  input  logic [15:0]      trigger_count,

  // Partition register bus
  output logic [3:0]       reg_write,
  output logic [3:0]       reg_read,
  output logic [3:0][7:0]  reg_address,
  output logic [3:0][15:0] reg_wdata,
  input  logic [3:0][15:0] reg_rdata
);

  localparam logic [15:0] CHIP_ID = 16'h11B0;
  localparam int BUS_READ_CYCLES = 5;

  logic             write_synced;
  logic             read_synced;
  logic             write_seen;
  logic             read_seen;
  logic             write_edge;
  logic             read_edge;
  logic             access_write;
  logic             access_read;
  logic [6:0]       access_address;
  logic [15:0]      access_data;
  logic             partition_space;
  logic [1:0]       partition;
  logic [3:0]       partition_hit;
  logic [BUS_READ_CYCLES-1:0] bus_read_wait;
  logic [3:0][3:0]  bus_register;
  logic [3:0][15:0] rdata_pin;
  logic [15:0]      top_read_value;

  logic [31:0]      uptime;
  logic             uptime_wrap;       // low half all ones
  logic [15:0]      uptime_snapshot;
  logic [15:0]      adc_stops;
  logic [15:0]      host_stops;
  logic [15:0]      adc_lost;
  logic [3:0][31:0] samples;
  logic [3:0]       samples_wrap;      // low half all ones
  logic [3:0][15:0] samples_snapshot;
  logic [3:0][15:0] lost;
  logic [3:0][15:0] fifo_drops;

  function automatic logic [15:0] saturating_increment(input logic [15:0] count, input logic event_pulse);
    return (event_pulse && count != 16'hFFFF) ? count + 16'd1 : count;
  endfunction

  // SPI CROSSING
  // The address and data stay in the SPI registers, and the synchronized toggle qualifies their
  // capture here long after they last changed.
  sync_2ff u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_write_toggle),
    .q     (write_synced)
  );

  sync_2ff u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_read_toggle),
    .q     (read_synced)
  );

  assign write_edge = write_synced ^ write_seen;
  assign read_edge = read_synced ^ read_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      access_write <= 1'b0;
      access_read <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      write_seen <= write_synced;
      read_seen <= read_synced;
      access_write <= write_edge;
      access_read <= read_edge;
      if (write_edge || read_edge) begin
        access_address <= spi_address;
      end
      if (write_edge) begin
        access_data <= spi_write_data;
      end
    end
  end

  assign partition_space = access_address[6];
  assign partition = access_address[5:4];

  // CONTROL AND ROUTE WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_reset_request <= 1'b0;
      host_reset_request <= 1'b0;
      commit_request <= 1'b0;
      route_write <= 1'b0;
    end else begin
      adc_reset_request <= access_write && access_address == 7'h01 && access_data[0];
      host_reset_request <= access_write && access_address == 7'h01 && access_data[1];
      commit_request <= access_write && access_address == 7'h01 && access_data[2];
      route_write <= access_write && access_address[6:4] == 3'h2;
    end
  end

  assign route_bin = access_address[3:0];
  assign route_data = access_data[3:0];

  // ADC FORMAT
  // The written value reads back at once, and the channelizer takes it at its next restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_format <= '0;
    end else if (access_write && access_address == 7'h1E) begin
      adc_format <= access_data[1:0];
    end
  end

  // COUNTERS
  // The 32-bit counts step in two halves to keep the carry out of one cycle. A flag registered
  // beside the low half marks it all ones, so both halves change at the same edge.
  // Every enable below also opens on reset, because the async reset of a gated bank only
  // reaches it through a clock edge in simulation when rst_n starts low.
  logic uptime_high_clk;
  logic adc_stops_clk;
  logic host_stops_clk;
  logic adc_lost_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uptime[15:0] <= '0;
      uptime_wrap <= 1'b0;
    end else begin
      uptime[15:0] <= uptime[15:0] + 16'd1;
      uptime_wrap <= (uptime[15:0] == 16'hFFFE);
    end
  end

  clock_gate u_uptime_high_gate (
    .clk         (clk),
    .enable      (uptime_wrap || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (uptime_high_clk)
  );

  always_ff @(posedge uptime_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      uptime[31:16] <= '0;
    end else begin
      uptime[31:16] <= uptime[31:16] + 16'd1;
    end
  end

  // Event counts
  clock_gate u_adc_stops_gate (
    .clk         (clk),
    .enable      (adc_stop_event || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (adc_stops_clk)
  );

  clock_gate u_host_stops_gate (
    .clk         (clk),
    .enable      (host_stop_event || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (host_stops_clk)
  );

  clock_gate u_adc_lost_gate (
    .clk         (clk),
    .enable      (adc_word_lost || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (adc_lost_clk)
  );

  always_ff @(posedge adc_stops_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_stops <= '0;
    end else begin
      adc_stops <= adc_stops + 16'(adc_stop_event);
    end
  end

  always_ff @(posedge host_stops_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stops <= '0;
    end else begin
      host_stops <= host_stops + 16'(host_stop_event);
    end
  end

  always_ff @(posedge adc_lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_lost <= '0;
    end else begin
      adc_lost <= saturating_increment(adc_lost, adc_word_lost);
    end
  end

  // Partition counts
  for (genvar p = 0; p < 4; p++) begin : gen_partition_counters
    logic samples_high_clk;
    logic lost_clk;
    logic fifo_drops_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        samples[p][15:0] <= '0;
        samples_wrap[p] <= 1'b0;
      end else begin
        if (sample_delivered[p]) begin
          samples[p][15:0] <= samples[p][15:0] + 16'd1;
          samples_wrap[p] <= (samples[p][15:0] == 16'hFFFE);
        end
      end
    end

    clock_gate u_samples_high_gate (
      .clk         (clk),
      .enable      ((sample_delivered[p] && samples_wrap[p]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (samples_high_clk)
    );

    always_ff @(posedge samples_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        samples[p][31:16] <= '0;
      end else begin
        samples[p][31:16] <= samples[p][31:16] + 16'd1;
      end
    end

    clock_gate u_lost_gate (
      .clk         (clk),
      .enable      (sample_lost[p] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (lost_clk)
    );

    always_ff @(posedge lost_clk or negedge rst_n) begin
      if (!rst_n) begin
        lost[p] <= '0;
      end else begin
        lost[p] <= saturating_increment(lost[p], sample_lost[p]);
      end
    end

    clock_gate u_fifo_drops_gate (
      .clk         (clk),
      .enable      (fifo_drop[p] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (fifo_drops_clk)
    );

    always_ff @(posedge fifo_drops_clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_drops[p] <= '0;
      end else begin
        fifo_drops[p] <= saturating_increment(fifo_drops[p], fifo_drop[p]);
      end
    end
  end

  // SNAPSHOTS
  // A read of a low half stores the high half of the same count for the next high-half read.
  logic uptime_snapshot_clk;

  clock_gate u_uptime_snapshot_gate (
    .clk         (clk),
    .enable      ((access_read && access_address == 7'h03) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (uptime_snapshot_clk)
  );

  always_ff @(posedge uptime_snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      uptime_snapshot <= '0;
    end else begin
      uptime_snapshot <= uptime[31:16];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_snapshots
    logic snapshot_clk;

    clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      ((access_read && access_address == 7'(8 + 2 * p)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
      if (!rst_n) begin
        samples_snapshot[p] <= '0;
      end else begin
        samples_snapshot[p] <= samples[p][31:16];
      end
    end
  end

  // TOP READ MUX
  always_comb begin
    top_read_value = '0;
    case (access_address[5:0]) inside
      6'h00: top_read_value = CHIP_ID;
      6'h02: top_read_value = {9'd0, host_reset_busy, commit_rejected, commit_pending,
                               host_ready, adc_ready, host_running, adc_running};
      6'h03: top_read_value = uptime[15:0];
      6'h04: top_read_value = uptime_snapshot;
      6'h05: top_read_value = adc_stops;
      6'h06: top_read_value = host_stops;
      6'h07: top_read_value = adc_lost;
      [6'h08:6'h0F]: begin
        if (access_address[0]) begin
          top_read_value = samples_snapshot[access_address[2:1]];
        end else begin
          top_read_value = samples[access_address[2:1]][15:0];
        end
      end
      [6'h10:6'h13]: top_read_value = lost[access_address[1:0]];
      [6'h14:6'h17]: top_read_value = {7'd0, fifo_level[access_address[1:0]]};
      [6'h18:6'h1B]: top_read_value = fifo_drops[access_address[1:0]];
      6'h1C: top_read_value = trigger_count;
      6'h1E: top_read_value = {14'd0, adc_format};
      [6'h20:6'h2F]: top_read_value = {12'd0, route_shadow[4 * access_address[3:0] +: 4]};
      [6'h30:6'h3F]: top_read_value = {12'd0, route_active[4 * access_address[3:0] +: 4]};
      default: top_read_value = '0;
    endcase
  end

  // PARTITION BUS
  // One set of registers at each partition's pins. The partition takes reg_read one edge after
  // it leaves here and has reg_rdata valid two edges later, so the pin register below holds the
  // read data five edges after access_read, and read_data takes it on the sixth.
  for (genvar p = 0; p < 4; p++) begin : gen_bus
    logic request_clk;
    logic rdata_clk;

    assign partition_hit[p] = partition_space && partition == 2'(p);

    always_ff @(posedge clk or negedge bus_rst_n) begin
      if (!bus_rst_n) begin
        reg_write[p] <= 1'b0;
        reg_read[p] <= 1'b0;
      end else begin
        reg_write[p] <= access_write && partition_hit[p];
        reg_read[p] <= access_read && partition_hit[p];
      end
    end

    // Address and write data
    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (((access_write || access_read) && partition_hit[p]) || !bus_rst_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge bus_rst_n) begin
      if (!bus_rst_n) begin
        bus_register[p] <= '0;
        reg_wdata[p] <= '0;
      end else begin
        bus_register[p] <= access_address[3:0];
        reg_wdata[p] <= access_data;
      end
    end

    // Read data at the pins
    // The pin register loads on a change of the partition's read data, so the gate needs no
    // knowledge of the read timing.
    clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (reg_rdata[p] != rdata_pin[p] || !bus_rst_n),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge bus_rst_n) begin
      if (!bus_rst_n) begin
        rdata_pin[p] <= '0;
      end else begin
        rdata_pin[p] <= reg_rdata[p];
      end
    end

    assign reg_address[p] = {4'd0, bus_register[p]};
  end

  // READ RETURN
  // The held data changes only with the return toggle, so the SPI side can take it once the
  // toggle has crossed.
  logic top_read;
  logic read_return;
  logic read_return_clk;

  assign top_read = access_read && !partition_space;
  assign read_return = top_read || bus_read_wait[BUS_READ_CYCLES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_read_wait <= '0;
    end else begin
      bus_read_wait <= {bus_read_wait[BUS_READ_CYCLES-2:0], access_read && partition_space};
    end
  end

  clock_gate u_read_return_gate (
    .clk         (clk),
    .enable      (read_return || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_return_clk)
  );

  always_ff @(posedge read_return_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      read_done_toggle <= 1'b0;
    end else begin
      read_data <= top_read ? top_read_value : rdata_pin[partition];
      read_done_toggle <= ~read_done_toggle;
    end
  end

endmodule
