// Store queue head

module rxe_head
  import rxe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // Routes from the lookahead
  input  logic                         link_write_valid,
  input  logic [5:0]                   link_write_line,
  input  logic [ID_BITS-1:0]           link_write_entry,
  input  logic                         answer_write_valid,
  input  logic [5:0]                   answer_write_line,
  input  logic                         answer_write_pinned,
  input  logic [ID_BITS-1:0]           answer_write_entry,

  // Store queue reads
  output logic                         queue_read_enable,
  output logic [6:0]                   queue_read_address,
  input  logic [BEAT_BITS-1:0]         queue_read_data,
  input  logic [51:0]                  header_read_data,
  output logic                         line_freed,

  // Tag array
  output logic                         release_valid,
  output logic [ID_BITS-1:0]           release_entry,
  output logic                         head_hold_valid,
  output logic                         head_busy_valid,
  output logic [ID_BITS-1:0]           head_entry,

  // Line bus into the banks and the writeback unit
  input  logic [BANKS-1:0]             merge_free,
  input  logic [BANKS-1:0]             merge_finishing,
  input  logic                         pinned_free,
  output logic [BANKS-1:0]             bank_load,
  output logic                         pinned_load,
  output logic [2*BEAT_BITS-1:0]       line_data,
  output logic [2*MASK_BITS-1:0]       line_mask,
  output logic [LINE_BITS-1:0]         line_address,
  output logic [INDEX_BITS-1:0]        line_index
);

  // Routes of queued lines
  logic [QUEUE_LINES-1:0]  route_valid;
  logic [QUEUE_LINES-1:0]  route_pinned;
  logic [ID_BITS-1:0]      route_entry [QUEUE_LINES];
  logic                    next_valid;
  logic                    next_pinned;
  logic [ID_BITS-1:0]      next_entry;

  // Reads
  logic [5:0]              head_line;
  logic                    second;
  logic                    read_issue;
  logic                    read_beat;
  logic                    read_pinned;
  logic                    read_fresh;
  logic                    read_join;
  logic [ID_BITS-1:0]      read_entry;
  logic                    arrival;
  logic                    arrival_beat;
  logic                    arrival_pinned;
  logic                    arrival_fresh;
  logic [ID_BITS-1:0]      arrival_entry;

  // Line register
  logic                    held;
  logic                    held_complete;
  logic                    held_pinned;
  logic [ID_BITS-1:0]      held_entry;
  logic [BEAT_BITS-1:0]    held_data [2];
  logic [MASK_BITS-1:0]    held_mask [2];
  logic [19:0]             held_address [2];
  logic [BEAT_BITS-1:0]    next_data [2];
  logic [MASK_BITS-1:0]    next_mask [2];
  logic [19:0]             next_address [2];
  logic                    current_pinned;
  logic [ID_BITS-1:0]      current_entry;
  logic                    occupied;
  logic                    complete;
  logic                    next_joins;
  logic                    target_free;
  logic                    target_free_next;
  logic                    join_in_flight;
  logic                    handoff;
  logic                    joins;
  logic                    register_gate_enable;
  logic                    register_clk;

  // Route array
  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid <= '0;
    end
    else begin
      if (link_write_valid) begin
        route_valid[link_write_line] <= 1'b1;
      end
      if (answer_write_valid) begin
        route_valid[answer_write_line] <= 1'b1;
      end
      if (read_issue & second) begin
        route_valid[head_line] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_write_valid) begin
      route_pinned[link_write_line] <= 1'b0;
      route_entry[link_write_line] <= link_write_entry;
    end
    if (answer_write_valid) begin
      route_pinned[answer_write_line] <= answer_write_pinned;
      route_entry[answer_write_line] <= answer_write_entry;
    end
  end

  assign next_valid = route_valid[head_line];
  assign next_pinned = route_pinned[head_line];
  assign next_entry = route_entry[head_line];

  // What the register holds in this cycle
  assign current_pinned = arrival_fresh ? arrival_pinned : held_pinned;
  assign current_entry = arrival_fresh ? arrival_entry : held_entry;
  assign occupied = held | arrival;
  assign complete = (held & held_complete & !arrival) | (arrival & arrival_beat);

  // Keep the line while the next one joins it, else hand it on when its target is free
  assign next_joins = !second & next_valid & !next_pinned & !current_pinned & (next_entry == current_entry);
  assign target_free = current_pinned ? pinned_free : merge_free[current_entry[6:5]];
  assign target_free_next = target_free | (!current_pinned & merge_finishing[current_entry[6:5]]);
  assign join_in_flight = queue_read_enable & read_join;
  assign handoff = complete & target_free & !next_joins & !join_in_flight;
  assign joins = occupied & next_joins;

  // Decide a read one cycle ahead of the macro. A line that does not join may be read once the target of the
  // register's line is free in the next cycle, because that line is then complete and handed on before the new
  // beat arrives.
  assign read_issue = second | (next_valid & (!occupied | target_free_next | joins));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_line <= '0;
      second <= 1'b0;
      queue_read_enable <= 1'b0;
      arrival <= 1'b0;
    end
    else begin
      if (read_issue) begin
        second <= !second;
        head_line <= head_line + 6'(second);
      end
      queue_read_enable <= read_issue;
      arrival <= queue_read_enable;
    end
  end

  // Register the read and its route
  always_ff @(posedge clk) begin
    if (read_issue) begin
      queue_read_address <= {head_line, second};
      read_beat <= second;
      read_pinned <= next_pinned;
      read_entry <= next_entry;
      read_fresh <= !second & !joins;
      read_join <= second ? read_join : joins;
    end
  end

  always_ff @(posedge clk) begin
    arrival_beat <= read_beat;
    arrival_pinned <= read_pinned;
    arrival_entry <= read_entry;
    arrival_fresh <= queue_read_enable & read_fresh;
  end

  assign line_freed = arrival & arrival_beat;

  // Merge an arriving beat; later bytes replace earlier ones
  for (genvar k = 0; k < 2; k++) begin : beat
    always_comb begin
      next_data[k] = held_data[k];
      next_mask[k] = held_mask[k];
      next_address[k] = held_address[k];
      if (arrival & (arrival_beat == 1'(k))) begin
        next_address[k] = header_read_data[51:32];
        next_mask[k] = arrival_fresh ? header_read_data[31:0] : (held_mask[k] | header_read_data[31:0]);
        for (int j = 0; j < MASK_BITS; j++) begin
          if (arrival_fresh | header_read_data[j]) begin
            next_data[k][j * 8 +: 8] = queue_read_data[j * 8 +: 8];
          end
        end
      end
      else if (arrival & arrival_fresh) begin
        next_mask[k] = '0;
      end
    end
  end

  // Line register
  assign register_gate_enable = arrival | rst;

  rxe_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (register_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    for (int k = 0; k < 2; k++) begin
      held_data[k] <= next_data[k];
      held_mask[k] <= next_mask[k];
      held_address[k] <= next_address[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end
    else begin
      held <= occupied & !handoff;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      held_complete <= arrival_beat;
    end
    if (arrival & arrival_fresh) begin
      held_pinned <= arrival_pinned;
      held_entry <= arrival_entry;
    end
  end

  // Hand the line on
  assign bank_load = {BANKS{handoff & !current_pinned}} & (BANKS'(1) << current_entry[6:5]);
  assign pinned_load = handoff & current_pinned;
  assign line_data = {next_data[1], next_data[0]};
  assign line_mask = {next_mask[1], next_mask[0]};
  assign line_address = {next_address[1], next_address[0]};
  assign line_index = current_entry[INDEX_BITS-1:0];

  // Tell the tag array which lines have left the queue and which entry the register holds
  assign release_valid = arrival & arrival_beat & !arrival_pinned;
  assign release_entry = arrival_entry;
  assign head_hold_valid = occupied & !handoff & !current_pinned;
  assign head_busy_valid = occupied & !current_pinned;
  assign head_entry = current_entry;

endmodule
