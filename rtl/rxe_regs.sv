// Register map

module rxe_regs (
  input  logic        clk,
  input  logic        rst,

  // Core events
  input  logic        store_line_accepted,
  input  logic        snoop_accepted,
  input  logic        request_accepted,
  input  logic        grant_accepted,
  input  logic        writeback_done,
  input  logic        error_grant_range,
  input  logic        error_grant_state,
  input  logic        error_store_order,

  // Core levels
  input  logic [6:0]  queued_lines,
  input  logic [7:0]  entries_in_use,
  input  logic        request_backlog,

  // Access, read data in the cycle of access_valid
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_rdata
);

  localparam logic [31:0] IDENTITY = 32'h5258_4501;

  // Word addresses
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_ERROR = 6'h02;
  localparam logic [5:0] ADDRESS_STORE_LINES = 6'h03;
  localparam logic [5:0] ADDRESS_SNOOPS = 6'h04;
  localparam logic [5:0] ADDRESS_REQUESTS = 6'h05;
  localparam logic [5:0] ADDRESS_GRANTS = 6'h06;
  localparam logic [5:0] ADDRESS_WRITEBACKS = 6'h07;

  logic        write_access;
  logic [2:0]  error;
  logic [2:0]  error_event;
  logic [2:0]  error_clear;
  logic [31:0] status;
  logic [31:0] store_lines;
  logic [31:0] snoops;
  logic [31:0] requests;
  logic [31:0] grants;
  logic [31:0] writebacks;

  assign write_access = access_valid & access_write;

  // Sticky errors, write one to clear
  assign error_event = {error_store_order, error_grant_state, error_grant_range};
  assign error_clear = (write_access & (access_address == ADDRESS_ERROR)) ? access_wdata[2:0] : 3'b000;

  // Keep an error that arrives in the cycle of its clear
  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
    end
    else begin
      error <= (error & ~error_clear) | error_event;
    end
  end

  // Event counters, cleared by any write. An event in the cycle of the clear is counted, so that none is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_lines <= '0;
    end
    else if (write_access & (access_address == ADDRESS_STORE_LINES)) begin
      store_lines <= 32'(store_line_accepted);
    end
    else begin
      store_lines <= store_lines + 32'(store_line_accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snoops <= '0;
    end
    else if (write_access & (access_address == ADDRESS_SNOOPS)) begin
      snoops <= 32'(snoop_accepted);
    end
    else begin
      snoops <= snoops + 32'(snoop_accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      requests <= '0;
    end
    else if (write_access & (access_address == ADDRESS_REQUESTS)) begin
      requests <= 32'(request_accepted);
    end
    else begin
      requests <= requests + 32'(request_accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grants <= '0;
    end
    else if (write_access & (access_address == ADDRESS_GRANTS)) begin
      grants <= 32'(grant_accepted);
    end
    else begin
      grants <= grants + 32'(grant_accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writebacks <= '0;
    end
    else if (write_access & (access_address == ADDRESS_WRITEBACKS)) begin
      writebacks <= 32'(writeback_done);
    end
    else begin
      writebacks <= writebacks + 32'(writeback_done);
    end
  end

  assign status = {15'b0, request_backlog, entries_in_use, 1'b0, queued_lines};

  // Read mux
  always_comb begin
    case (access_address)
      ADDRESS_ID: access_rdata = IDENTITY;
      ADDRESS_STATUS: access_rdata = status;
      ADDRESS_ERROR: access_rdata = {29'b0, error};
      ADDRESS_STORE_LINES: access_rdata = store_lines;
      ADDRESS_SNOOPS: access_rdata = snoops;
      ADDRESS_REQUESTS: access_rdata = requests;
      ADDRESS_GRANTS: access_rdata = grants;
      ADDRESS_WRITEBACKS: access_rdata = writebacks;
      default: access_rdata = '0;
    endcase
  end

endmodule
