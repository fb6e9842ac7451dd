// Exclusive request issue

module rxe_request
  import rxe_pkg::*;
#(
  parameter int POT_ENTRIES = 24,
  localparam int ENTRIES = BANKS * POT_ENTRIES
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Tag array
  input  logic [ENTRIES-1:0]   candidates,
  input  logic [ENTRIES-1:0]   hold_bits,
  output logic [ENTRIES-1:0]   read_select,
  input  logic [LINE_BITS-1:0] read_address,
  output logic                 live_valid,
  output logic [ID_BITS-1:0]   live_entry,

  // Snoop just accepted
  input  logic                 snoop_valid,
  input  logic [LINE_BITS-1:0] snoop_address,

  // Request channel
  output logic                 rq_valid,
  input  logic                 rq_ready,
  output logic [LINE_BITS-1:0] rq_addr,
  output logic [ID_BITS-1:0]   rq_id,

  // Events and status
  output logic                 request_accepted,
  output logic                 request_backlog
);

  logic [ENTRIES-1:0]   output_select;
  logic [ENTRIES-1:0]   picked_select;
  logic [ENTRIES-1:0]   accepted_select;
  logic [ENTRIES-1:0]   eligible;
  logic [ENTRIES-1:0]   pick;
  logic                 pick_any;
  logic                 load;
  logic                 pick_load;
  logic [ID_BITS-1:0]   pick_id;
  logic                 picked;
  logic [ID_BITS-1:0]   picked_id;
  logic                 picked_current;
  logic                 accept;
  logic                 accepted;
  logic [ID_BITS-1:0]   accepted_id;
  logic [LINE_BITS-1:0] accepted_address;
  logic                 accepted_held;
  logic                 dropped;
  logic                 output_gate_enable;
  logic                 output_clk;

  // Decode the ids in the output stage and in the acceptance check
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < POT_ENTRIES; i++) begin
        output_select[b * POT_ENTRIES + i] = rq_valid & (rq_id == ID_BITS'(b * 32 + i));
        picked_select[b * POT_ENTRIES + i] = picked & (picked_id == ID_BITS'(b * 32 + i));
        accepted_select[b * POT_ENTRIES + i] = accepted & (accepted_id == ID_BITS'(b * 32 + i));
      end
    end
  end

  // Pick round robin among entries needing a request, skipping the three in flight here
  assign eligible = candidates & ~picked_select & ~output_select & ~accepted_select;
  assign load = !rq_valid | rq_ready;
  assign pick_load = !picked | load;

  rxe_round_robin #(
    .WIDTH (ENTRIES)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (eligible),
    .advance (pick_load),
    .grant   (pick),
    .any     (pick_any)
  );

  always_comb begin
    pick_id = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < POT_ENTRIES; i++) begin
        if (pick[b * POT_ENTRIES + i]) begin
          pick_id = pick_id | ID_BITS'(b * 32 + i);
        end
      end
    end
  end

  // Hold the pick for a cycle, then read its tag
  always_ff @(posedge clk) begin
    if (rst) begin
      picked <= 1'b0;
    end
    else if (pick_load) begin
      picked <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      picked_id <= pick_id;
    end
  end

  assign read_select = picked_select;

  // Send the pick unless a snoop has held its entry meanwhile
  assign picked_current = |(candidates & picked_select);

  // Request output stage
  assign output_gate_enable = (load & picked) | rst;

  rxe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rq_addr <= read_address;
    rq_id <= picked_id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid <= 1'b0;
    end
    else if (load) begin
      rq_valid <= picked_current;
    end
  end

  // A request taken while its line is held, or in the cycle its line's snoop arrives, is dropped by the home
  assign accept = rq_valid & rq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end
    else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_id <= rq_id;
    accepted_address <= rq_addr;
    accepted_held <= |(hold_bits & output_select);
  end

  assign dropped = accepted_held | (|(hold_bits & accepted_select)) | (snoop_valid & (snoop_address == accepted_address));
  assign live_valid = accepted & !dropped;
  assign live_entry = accepted_id;

  // Events and status
  assign request_accepted = accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_backlog <= 1'b0;
    end
    else begin
      request_backlog <= (|candidates) | rq_valid;
    end
  end

endmodule
