// Store queue input

module rxe_store_in
  import rxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Store channel
  input  logic                 st_valid,
  output logic                 st_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]          st_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BEAT_BITS-1:0] st_data,
  input  logic [MASK_BITS-1:0] st_mask,

  // Head reads
  input  logic                 queue_read_enable,
  input  logic [6:0]           queue_read_address,
  output logic [BEAT_BITS-1:0] queue_read_data,
  output logic [51:0]          header_read_data,
  input  logic                 line_freed,

  // Lookahead reads
  input  logic                 copy_read_enable,
  input  logic [5:0]           copy_read_address,
  output logic [LINE_BITS-1:0] copy_read_data,

  // Queue state and events
  output logic [6:0]           tail,
  output logic [6:0]           queued_lines,
  output logic                 store_line_accepted,
  output logic                 error_store_order
);

  logic                 input_open;
  logic                 beat_valid;
  logic [40:0]          beat_address;
  logic [BEAT_BITS-1:0] beat_data;
  logic [MASK_BITS-1:0] beat_mask;
  logic                 input_gate_enable;
  logic                 input_clk;
  logic                 second;
  logic [19:0]          pair_high;
  logic [6:0]           occupied;
  logic [6:0]           occupied_next;
  logic [6:0]           write_row;
  logic [63:0]          header_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          copy_full_data;
  logic [63:0]          header_full_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Input register slice
  assign input_gate_enable = st_valid | rst;

  rxe_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_address <= st_addr[45:5];
    beat_data <= st_data;
    beat_mask <= st_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= st_valid & st_ready;
    end
  end

  // Pair the beats; a beat in the wrong place is written where it stands
  assign error_store_order = beat_valid & (beat_address[0] != second);
  assign store_line_accepted = beat_valid & second;
  assign write_row = {tail[5:0], second};

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
      tail <= '0;
    end
    else if (beat_valid) begin
      second <= !second;
      tail <= tail + 7'(second);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & !second) begin
      pair_high <= beat_address[40:21];
    end
  end

  // Count lines from the first beat; ready leaves room for one more line in flight
  assign occupied_next = occupied + 7'(beat_valid & !second) - 7'(line_freed);
  assign queued_lines = occupied - 7'(second);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      input_open <= 1'b1;
    end
    else begin
      occupied <= occupied_next;
      input_open <= occupied_next < 7'(QUEUE_LINES);
    end
  end

  assign st_ready = input_open & !rst;

  // Data macros, 64 bits of the beat each
  for (genvar k = 0; k < 4; k++) begin : data_macro
    rxe_sram_2p_128x64 u_data (
      .clk           (clk),
      .read_enable   (queue_read_enable),
      .read_address  (queue_read_address),
      .read_data     (queue_read_data[k * 64 +: 64]),
      .write_enable  (beat_valid),
      .write_address (write_row),
      .write_data    (beat_data[k * 64 +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Header: the beat's mask and half the line address
  assign header_write_data = {12'b0, second ? pair_high : beat_address[20:1], beat_mask};

  rxe_sram_2p_128x64 u_header (
    .clk           (clk),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (header_full_data),
    .write_enable  (beat_valid),
    .write_address (write_row),
    .write_data    (header_write_data),
    .write_mask    ({12'b0, {52{1'b1}}})
  );

  // Address copy for the lookahead
  rxe_sram_2p_64x64 u_copy (
    .clk           (clk),
    .read_enable   (copy_read_enable),
    .read_address  (copy_read_address),
    .read_data     (copy_full_data),
    .write_enable  (beat_valid & !second),
    .write_address (tail[5:0]),
    .write_data    ({24'b0, beat_address[40:1]}),
    .write_mask    ({24'b0, {40{1'b1}}})
  );

  assign header_read_data = header_full_data[51:0];
  assign copy_read_data = copy_full_data[LINE_BITS-1:0];

endmodule
