// Register port, registers and resets for proofs

module reg_port_slice #(
  parameter int REG_CLK_SPACING = 8,
  parameter bit FREE_TEST_MODE = 1'b0,
  parameter bit SHOW_READS = 1'b0
) (
  // One step of the formal clock, and the clock edges that fall in it
  input  logic        formal_clock,
  input  logic        clk_edge,
  input  logic        reg_clk_edge,

  // Pins
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic [2:0]  late_resolution,
  input  logic        rg_req,
  output logic        rg_ack,
  input  logic        rg_we,
  input  logic [7:0]  rg_addr,
  input  logic [31:0] rg_wdata,
  output logic [31:0] rg_rdata,

  // Core events and levels
  input  logic        store_line_accepted,
  input  logic        snoop_accepted,
  input  logic        snoop_data_sent,
  input  logic        request_accepted,
  input  logic        grant_accepted,
  input  logic        writeback_done,
  input  logic        error_grant_range,
  input  logic        error_grant_state,
  input  logic        error_store_order,
  input  logic [6:0]  queued_lines,
  input  logic [7:0]  entries_in_use,
  input  logic        request_backlog,

  // Main reset of the other units, and the register state changes
  output logic        rst,
  output logic        register_read,
  output logic        register_write,
  output logic [5:0]  register_write_address,
  output logic [31:0] register_write_data,
  output logic [31:0] register_read_data
);

  logic        clk;
  logic        reg_clk;
  logic        rst_n_seen;
  logic        reg_rst_n_seen;
  logic        reg_rst_n_seen_in_clk;
  logic        reg_rst;
  logic        reg_rst_in_clk;
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [3:0]  clk_edges_owed;
  logic [3:0]  rst_low_edges;
  logic [2:0]  reg_rst_low_edges;
  logic        rst_n_before;
  logic        reg_rst_n_before;

  // Derive both clocks from the formal clock, so that each step can hold an edge of either or both
  rxe_clock_gate u_clk_gate (
    .clk       (formal_clock),
    .enable    (clk_edge),
    .scan_en   (1'b0),
    .gated_clk (clk)
  );

  rxe_clock_gate u_reg_clk_gate (
    .clk       (formal_clock),
    .enable    (reg_clk_edge),
    .scan_en   (1'b0),
    .gated_clk (reg_clk)
  );

  // Count the clk edges still owed before the next reg_clk edge
  always_ff @(posedge formal_clock) begin
    if (reg_clk_edge) begin
      clk_edges_owed <= 4'(REG_CLK_SPACING);
    end
    else if (clk_edge && clk_edges_owed != 0) begin
      clk_edges_owed <= clk_edges_owed - 1'b1;
    end
  end

  // Count the edges that sample each reset pin low, up to its minimum length
  always_ff @(posedge formal_clock) begin
    rst_n_before <= rst_n;
    reg_rst_n_before <= reg_rst_n;
    if (rst_n) begin
      rst_low_edges <= '0;
    end
    else if (clk_edge && rst_low_edges != 4'd8) begin
      rst_low_edges <= rst_low_edges + 1'b1;
    end
    if (reg_rst_n) begin
      reg_rst_low_edges <= '0;
    end
    else if (reg_clk_edge && reg_rst_low_edges != 3'd4) begin
      reg_rst_low_edges <= reg_rst_low_edges + 1'b1;
    end
  end

  // Interface specification, Clocks, resets and test (clk at 850 MHz, reg_clk at 100 MHz): at least 8 clk edges
  // come between two reg_clk edges, the later one's step included. No clock is held to run, which covers every stop.
  always_comb begin
    assume (!reg_clk_edge || clk_edges_owed <= 4'(clk_edge));
  end

  // Interface specification, Resets: each pin rises only after its minimum length of edges has sampled it low
  // (8 of clk for rst_n, 4 of reg_clk for reg_rst_n). Both pins count as low before the first step, so the
  // power-up resets keep these lengths too.
  always_comb begin
    assume (!rst_n || rst_n_before || rst_low_edges == 4'd8);
    assume (!reg_rst_n || reg_rst_n_before || reg_rst_low_edges == 3'd4);
  end

  // Interface specification, Clocks, resets and test: test_mode is 0 in functional operation
  always_comb begin
    assume (FREE_TEST_MODE || !test_mode);
  end

  // Let each synchronizer's first flop see a pin change one edge late, as the Resets section allows
  late_pin u_rst_n_late (
    .formal_clock (formal_clock),
    .clock_edge   (clk_edge),
    .late         (late_resolution[0]),
    .pin          (rst_n),
    .seen         (rst_n_seen)
  );

  late_pin u_reg_rst_n_late (
    .formal_clock (formal_clock),
    .clock_edge   (reg_clk_edge),
    .late         (late_resolution[1]),
    .pin          (reg_rst_n),
    .seen         (reg_rst_n_seen)
  );

  late_pin u_reg_rst_n_clk_late (
    .formal_clock (formal_clock),
    .clock_edge   (clk_edge),
    .late         (late_resolution[2]),
    .pin          (reg_rst_n),
    .seen         (reg_rst_n_seen_in_clk)
  );

  // Resets, as in rxe
  rxe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_n_seen),
    .test_mode (test_mode),
    .rst       (rst)
  );

  rxe_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n_seen),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  rxe_reset_sync u_reg_reset_clk_sync (
    .clk       (clk),
    .rst_pin_n (reg_rst_n_seen_in_clk),
    .test_mode (test_mode),
    .rst       (reg_rst_in_clk)
  );

  // Registers and register port, as in rxe
  rxe_regs u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .store_line_accepted (store_line_accepted),
    .snoop_accepted      (snoop_accepted),
    .snoop_data_sent     (snoop_data_sent),
    .request_accepted    (request_accepted),
    .grant_accepted      (grant_accepted),
    .writeback_done      (writeback_done),
    .error_grant_range   (error_grant_range),
    .error_grant_state   (error_grant_state),
    .error_store_order   (error_store_order),
    .queued_lines        (queued_lines),
    .entries_in_use      (entries_in_use),
    .request_backlog     (request_backlog),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata)
  );

  rxe_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .reg_rst_in_clk (reg_rst_in_clk),
    .clk            (clk),
    .rst            (rst),
    .rg_req         (rg_req),
    .rg_ack         (rg_ack),
    .rg_we          (rg_we),
    .rg_addr        (rg_addr),
    .rg_wdata       (rg_wdata),
    .rg_rdata       (rg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // Show every write and the data of the addressed register. Reads are shown only on request, because the mutant
  // adds a read of ID and the proof is that it changes nothing else.
  assign register_read = SHOW_READS & access_valid & !access_write;
  assign register_write = access_valid & access_write;
  assign register_write_address = register_write ? access_address : '0;
  assign register_write_data = register_write ? access_wdata : '0;
  assign register_read_data = access_rdata;

endmodule
