// Writeback to the device cache

module rxe_writeback
  import rxe_pkg::*;
#(
  parameter int POT_ENTRIES = 24,
  localparam int ENTRIES = BANKS * POT_ENTRIES
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Tag array
  input  logic [ENTRIES-1:0]                  candidates,
  output logic [ENTRIES-1:0]                  pick,
  output logic                                commit_valid,
  output logic [ID_BITS-1:0]                  commit_entry,
  input  logic                                committed,
  output logic                                done_valid,
  output logic [ID_BITS-1:0]                  done_entry,

  // Banks
  output logic [BANKS-1:0]                    bank_read,
  output logic [BANKS-1:0][INDEX_BITS-1:0]    bank_read_index,
  input  logic [BANKS-1:0]                    bank_started,
  input  logic [BANKS-1:0]                    bank_merge_active,
  input  logic [BANKS-1:0][INDEX_BITS-1:0]    bank_merge_index,
  input  logic [BANKS-1:0]                    bank_out_valid,
  input  logic [BANKS-1:0]                    bank_out_beat,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]     bank_out_data,
  input  logic [BANKS-1:0][MASK_BITS-1:0]     bank_out_mask,
  input  logic [BANKS-1:0][19:0]              bank_out_address,

  // Pinned lines from the head
  input  logic                                pinned_load,
  input  logic [2*BEAT_BITS-1:0]              line_data,
  input  logic [2*MASK_BITS-1:0]              line_mask,
  input  logic [LINE_BITS-1:0]                line_address,
  output logic                                pinned_free,

  // Writeback channel
  output logic                                wb_valid,
  input  logic                                wb_ready,
  output logic [LINE_BITS-1:0]                wb_addr,
  output logic [BEAT_BITS-1:0]                wb_data,
  output logic [MASK_BITS-1:0]                wb_mask,
  output logic                                wb_last,
  output logic                                wb_pinned,

  // Events
  output logic                                writeback_done
);

  // Copy states
  localparam logic [2:0] COPY_IDLE = 3'd0;
  localparam logic [2:0] COPY_READING = 3'd1;
  localparam logic [2:0] COPY_READY = 3'd2;
  localparam logic [2:0] COPY_COMMITTING = 3'd3;
  localparam logic [2:0] COPY_COMMITTED = 3'd4;

  localparam int SOURCES = BANKS + 1;

  // Staged copies, one per bank
  logic [2:0]             copy_state [BANKS];
  logic [INDEX_BITS-1:0]  copy_index [BANKS];
  logic [BANKS-1:0]       copy_started;
  logic [BANKS-1:0]       copy_complete;
  logic [BANKS-1:0]       copy_stale;
  logic [BEAT_BITS-1:0]   copy_data [BANKS][2];
  logic [MASK_BITS-1:0]   copy_mask [BANKS][2];
  logic [19:0]            copy_address [BANKS][2];
  logic [BANKS-1:0]       copy_merged_now;
  logic [BANKS-1:0]       commit_request;
  logic [BANKS-1:0]       commit_grant;
  logic                   commit_any;
  logic [1:0]             commit_bank;

  // Pinned buffer
  logic                   pinned_valid;
  logic [BEAT_BITS-1:0]   pinned_data [2];
  logic [MASK_BITS-1:0]   pinned_mask [2];
  logic [LINE_BITS-1:0]   pinned_address;
  logic                   pinned_gate_enable;
  logic                   pinned_clk;

  // Output stage
  logic [SOURCES-1:0]     source_request;
  logic [SOURCES-1:0]     source_grant;
  logic                   source_any;
  logic                   output_load;
  logic                   load_first;
  logic                   load_second;
  logic                   second_pending;
  logic [BEAT_BITS-1:0]   second_data;
  logic [MASK_BITS-1:0]   second_mask;
  logic [ID_BITS-1:0]     output_entry;
  logic [BEAT_BITS-1:0]   first_data;
  logic [MASK_BITS-1:0]   first_mask;
  logic [BEAT_BITS-1:0]   first_second_data;
  logic [MASK_BITS-1:0]   first_second_mask;
  logic [LINE_BITS-1:0]   first_address;
  logic [ID_BITS-1:0]     first_entry;
  logic                   output_gate_enable;
  logic                   output_clk;
  logic                   second_gate_enable;
  logic                   second_clk;

  for (genvar b = 0; b < BANKS; b++) begin : copy
    logic [POT_ENTRIES-1:0]  bank_pick;
    logic                    bank_pick_any;
    logic [INDEX_BITS-1:0]   pick_index;
    logic                    idle;
    logic [1:0]              beat_gate_enable;
    logic [1:0]              beat_clk;

    // Pick a granted entry of this bank with no queued stores
    assign idle = (copy_state[b] == COPY_IDLE);

    rxe_round_robin #(
      .WIDTH (POT_ENTRIES)
    ) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (candidates[b * POT_ENTRIES +: POT_ENTRIES] & {POT_ENTRIES{idle}}),
      .advance (idle),
      .grant   (bank_pick),
      .any     (bank_pick_any)
    );

    assign pick[b * POT_ENTRIES +: POT_ENTRIES] = bank_pick;

    always_comb begin
      pick_index = '0;
      for (int i = 0; i < POT_ENTRIES; i++) begin
        if (bank_pick[i]) begin
          pick_index = pick_index | INDEX_BITS'(i);
        end
      end
    end

    assign bank_read[b] = bank_pick_any;
    assign bank_read_index[b] = pick_index;

    // A merge into the entry after its read began makes the copy stale
    assign copy_merged_now[b] = bank_merge_active[b] & (bank_merge_index[b] == copy_index[b]) & copy_started[b];

    // Ask for the commit while the last beat is in the bank's output register, one cycle before it is copied
    assign copy_complete[b] = (copy_state[b] == COPY_READY) | ((copy_state[b] == COPY_READING) & bank_out_valid[b] & bank_out_beat[b]);
    assign commit_request[b] = copy_complete[b] & !copy_stale[b] & !copy_merged_now[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_state[b] <= COPY_IDLE;
      end
      else begin
        case (copy_state[b])
          COPY_IDLE: begin
            if (bank_pick_any) begin
              copy_state[b] <= COPY_READING;
            end
          end
          COPY_READING, COPY_READY: begin
            if (copy_complete[b] & (copy_stale[b] | copy_merged_now[b])) begin
              copy_state[b] <= COPY_IDLE;
            end
            else if (commit_grant[b]) begin
              copy_state[b] <= COPY_COMMITTING;
            end
            else if (copy_complete[b]) begin
              copy_state[b] <= COPY_READY;
            end
          end
          COPY_COMMITTING: begin
            copy_state[b] <= committed ? COPY_COMMITTED : COPY_IDLE;
          end
          default: begin
            if (load_first & source_grant[b]) begin
              copy_state[b] <= COPY_IDLE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (bank_pick_any) begin
        copy_index[b] <= pick_index;
        copy_started[b] <= 1'b0;
        copy_stale[b] <= 1'b0;
      end
      else begin
        if (bank_started[b]) begin
          copy_started[b] <= 1'b1;
        end
        if (copy_merged_now[b]) begin
          copy_stale[b] <= 1'b1;
        end
      end
    end

    // Capture the beats from the bank's output register
    for (genvar k = 0; k < 2; k++) begin : beat
      logic [BEAT_BITS-1:0] data;
      logic [MASK_BITS-1:0] mask;
      logic [19:0]          address;

      assign beat_gate_enable[k] = (bank_out_valid[b] & (bank_out_beat[b] == 1'(k))) | rst;

      rxe_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (beat_gate_enable[k]),
        .scan_en   (scan_en),
        .gated_clk (beat_clk[k])
      );

      always_ff @(posedge beat_clk[k]) begin
        data <= bank_out_data[b];
        mask <= bank_out_mask[b];
        address <= bank_out_address[b];
      end

      assign copy_data[b][k] = data;
      assign copy_mask[b][k] = mask;
      assign copy_address[b][k] = address;
    end
  end

  // Commit one copy a cycle; the tag array answers in the next cycle
  rxe_round_robin #(
    .WIDTH (BANKS)
  ) u_commit_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (commit_request),
    .advance (1'b1),
    .grant   (commit_grant),
    .any     (commit_any)
  );

  always_comb begin
    commit_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (commit_grant[b]) begin
        commit_bank = commit_bank | 2'(b);
      end
    end
  end

  assign commit_valid = commit_any;
  assign commit_entry = {commit_bank, copy_index[commit_bank]};

  // Pinned buffer
  assign pinned_gate_enable = pinned_load | rst;
  assign pinned_free = !pinned_valid;

  rxe_clock_gate u_pinned_gate (
    .clk       (clk),
    .enable    (pinned_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (pinned_clk)
  );

  always_ff @(posedge pinned_clk) begin
    pinned_data[0] <= line_data[BEAT_BITS-1:0];
    pinned_data[1] <= line_data[2*BEAT_BITS-1:BEAT_BITS];
    pinned_mask[0] <= line_mask[MASK_BITS-1:0];
    pinned_mask[1] <= line_mask[2*MASK_BITS-1:MASK_BITS];
    pinned_address <= line_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pinned_valid <= 1'b0;
    end
    else if (pinned_load) begin
      pinned_valid <= 1'b1;
    end
    else if (load_first & source_grant[BANKS]) begin
      pinned_valid <= 1'b0;
    end
  end

  // Choose the next line for the output stage
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      source_request[b] = (copy_state[b] == COPY_COMMITTED);
    end
    source_request[BANKS] = pinned_valid;
  end

  assign output_load = !wb_valid | wb_ready;
  assign load_second = output_load & second_pending;
  assign load_first = output_load & !second_pending & source_any;

  rxe_round_robin #(
    .WIDTH (SOURCES)
  ) u_source_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (source_request),
    .advance (load_first),
    .grant   (source_grant),
    .any     (source_any)
  );

  always_comb begin
    first_data = pinned_data[0];
    first_mask = pinned_mask[0];
    first_second_data = pinned_data[1];
    first_second_mask = pinned_mask[1];
    first_address = pinned_address;
    first_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (source_grant[b]) begin
        first_data = copy_data[b][0];
        first_mask = copy_mask[b][0];
        first_second_data = copy_data[b][1];
        first_second_mask = copy_mask[b][1];
        first_address = {copy_address[b][1], copy_address[b][0]};
        first_entry = {2'(b), copy_index[b]};
      end
    end
  end

  // Output stage; the second beat waits in its own register so the source frees at once
  assign output_gate_enable = load_first | load_second | rst;
  assign second_gate_enable = load_first | rst;

  rxe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  rxe_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // Select the beat by the pending flag, so wb_ready drives only the gate enable
  always_ff @(posedge output_clk) begin
    wb_data <= second_pending ? second_data : first_data;
    wb_mask <= second_pending ? second_mask : first_mask;
  end

  always_ff @(posedge second_clk) begin
    second_data <= first_second_data;
    second_mask <= first_second_mask;
    wb_addr <= first_address;
    wb_pinned <= source_grant[BANKS];
    output_entry <= first_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_last <= 1'b0;
      second_pending <= 1'b0;
    end
    else if (output_load) begin
      wb_valid <= load_first | load_second;
      wb_last <= load_second;
      second_pending <= load_first;
    end
  end

  // The entry frees once its last beat is accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      writeback_done <= 1'b0;
    end
    else begin
      done_valid <= wb_valid & wb_ready & wb_last & !wb_pinned;
      writeback_done <= wb_valid & wb_ready & wb_last;
    end
  end

  always_ff @(posedge clk) begin
    done_entry <= output_entry;
  end

endmodule
