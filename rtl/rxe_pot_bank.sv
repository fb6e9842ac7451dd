// Pending-ownership bank

module rxe_pot_bank
  import rxe_pkg::*;
#(
  parameter int POT_ENTRIES = 24
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Merge from the head
  input  logic                   load,
  input  logic [2*BEAT_BITS-1:0] line_data,
  input  logic [2*MASK_BITS-1:0] line_mask,
  input  logic [LINE_BITS-1:0]   line_address,
  input  logic [INDEX_BITS-1:0]  line_index,
  output logic                   merge_free,
  output logic                   merge_pending,
  output logic                   merge_finishing,
  output logic                   merge_active,
  output logic [INDEX_BITS-1:0]  merge_index,
  input  logic                   older_snoop,

  // Snoop data read
  input  logic                   snoop_read,
  input  logic [INDEX_BITS-1:0]  snoop_index,

  // Writeback read
  input  logic                   writeback_read,
  input  logic [INDEX_BITS-1:0]  writeback_index,
  output logic                   writeback_started,

  // Entry freed after its writeback
  input  logic                   free_valid,
  input  logic [INDEX_BITS-1:0]  free_index,

  // Output register
  output logic                   out_snoop,
  output logic                   out_writeback,
  output logic                   out_beat,
  output logic [BEAT_BITS-1:0]   out_data,
  output logic [MASK_BITS-1:0]   out_mask,
  output logic [19:0]            out_address
);

  // Port steps
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_MERGE_1 = 3'd1;
  localparam logic [2:0] STEP_WRITE_0 = 3'd2;
  localparam logic [2:0] STEP_WRITE_1 = 3'd3;
  localparam logic [2:0] STEP_READ_1 = 3'd4;

  // Merge register
  logic                   merge_valid;
  logic [BEAT_BITS-1:0]   merge_data [2];
  logic [MASK_BITS-1:0]   merge_mask [2];
  logic [19:0]            merge_address [2];
  logic [INDEX_BITS-1:0]  merge_line;
  logic                   merge_gate_enable;
  logic                   merge_clk;

  // Read requests
  logic                   snoop_valid;
  logic [INDEX_BITS-1:0]  snoop_line;
  logic                   writeback_valid;
  logic                   writeback_after;
  logic [INDEX_BITS-1:0]  writeback_line;

  // Bytes held per entry and beat
  logic [POT_ENTRIES-1:0] held [2];

  // Port sequencing
  logic [2:0]             step;
  logic [2:0]             step_next;
  logic                   start_snoop;
  logic                   start_writeback;
  logic                   start_merge;
  logic                   op_snoop;
  logic [INDEX_BITS-1:0]  op_line;
  logic                   op_held;
  logic [1:0]             op_modify;
  logic [1:0]             start_held;
  logic [1:0]             start_modify;
  logic [1:0]             merge_nonzero;
  logic                   finish_merge;

  // Macro controls
  logic                   data_enable;
  logic                   data_write;
  logic [5:0]             data_row;
  logic [BEAT_BITS-1:0]   data_write_data;
  logic [BEAT_BITS-1:0]   data_read_data;
  logic                   mask_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            mask_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   mask_write;
  logic [5:0]             mask_write_row;
  logic [51:0]            mask_write_data;
  logic [MASK_BITS-1:0]   mask_write_mask;
  logic                   write_beat;
  logic                   write_modified;

  // Macro input registers
  logic                   macro_data_enable;
  logic                   macro_data_write;
  logic [5:0]             macro_data_row;
  logic [BEAT_BITS-1:0]   macro_write_data;
  logic                   macro_mask_read;
  logic                   macro_mask_write;
  logic [5:0]             macro_mask_write_row;
  logic [51:0]            macro_mask_write_data;
  logic [MASK_BITS-1:0]   macro_mask_write_mask;
  logic                   write_data_gate_enable;
  logic                   write_data_clk;
  logic                   mask_data_gate_enable;
  logic                   mask_data_clk;

  // Output register capture
  logic                   issue_snoop;
  logic                   issue_writeback;
  logic                   issue_beat;
  logic                   issue_held;
  logic                   read_returning;
  logic                   read_snoop;
  logic                   read_writeback;
  logic                   read_beat;
  logic                   read_held;
  logic                   out_gate_enable;
  logic                   out_clk;

  // Merge register
  assign merge_gate_enable = load | rst;

  rxe_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data[0] <= line_data[BEAT_BITS-1:0];
    merge_data[1] <= line_data[2*BEAT_BITS-1:BEAT_BITS];
    merge_mask[0] <= line_mask[MASK_BITS-1:0];
    merge_mask[1] <= line_mask[2*MASK_BITS-1:MASK_BITS];
    merge_address[0] <= line_address[19:0];
    merge_address[1] <= line_address[39:20];
    merge_line <= line_index;
  end

  assign merge_nonzero[0] = (merge_mask[0] != '0);
  assign merge_nonzero[1] = (merge_mask[1] != '0);
  assign merge_free = !merge_valid;
  assign merge_pending = merge_valid;
  assign merge_index = merge_line;
  assign merge_active = start_merge | (step == STEP_MERGE_1) | (step == STEP_WRITE_0) | (step == STEP_WRITE_1);

  // Pick the next operation: snoop reads first, then an older writeback read, then the merge
  assign start_snoop = (step == STEP_IDLE) & snoop_valid;
  assign start_writeback = (step == STEP_IDLE) & !snoop_valid & writeback_valid & !writeback_after;
  assign start_merge = (step == STEP_IDLE) & !snoop_valid & !(writeback_valid & !writeback_after) & merge_valid & !older_snoop;
  assign start_held[0] = held[0][merge_line];
  assign start_held[1] = held[1][merge_line];
  assign start_modify = start_held & merge_nonzero;
  assign finish_merge = ((step == STEP_MERGE_1) & (op_modify == 2'b00)) | (step == STEP_WRITE_1);
  assign merge_finishing = finish_merge;
  assign writeback_started = start_writeback;

  always_comb begin
    step_next = step;
    case (step)
      STEP_IDLE: begin
        if (start_snoop | start_writeback) begin
          step_next = STEP_READ_1;
        end
        else if (start_merge) begin
          step_next = STEP_MERGE_1;
        end
      end
      STEP_MERGE_1: begin
        step_next = (op_modify != 2'b00) ? STEP_WRITE_0 : STEP_IDLE;
      end
      STEP_WRITE_0: begin
        step_next = STEP_WRITE_1;
      end
      default: begin
        step_next = STEP_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      merge_valid <= 1'b0;
      snoop_valid <= 1'b0;
      writeback_valid <= 1'b0;
    end
    else begin
      step <= step_next;
      if (load) begin
        merge_valid <= 1'b1;
      end
      else if (finish_merge) begin
        merge_valid <= 1'b0;
      end
      if (snoop_read) begin
        snoop_valid <= 1'b1;
      end
      else if (start_snoop) begin
        snoop_valid <= 1'b0;
      end
      if (writeback_read) begin
        writeback_valid <= 1'b1;
      end
      else if (start_writeback) begin
        writeback_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_read) begin
      snoop_line <= snoop_index;
    end
    if (writeback_read) begin
      writeback_line <= writeback_index;
      writeback_after <= merge_valid & !finish_merge;
    end
    else if (finish_merge) begin
      writeback_after <= 1'b0;
    end
    if (start_snoop | start_writeback) begin
      op_snoop <= start_snoop;
      op_line <= start_snoop ? snoop_line : writeback_line;
      op_held <= held[1][start_snoop ? snoop_line : writeback_line];
    end
    else if (start_merge) begin
      op_line <= merge_line;
      op_held <= start_held[1];
      op_modify <= start_modify;
    end
  end

  // Data macro port
  always_comb begin
    data_enable = 1'b0;
    data_write = 1'b0;
    data_row = {op_line, 1'b0};
    if (start_snoop) begin
      data_enable = 1'b1;
      data_row = {snoop_line, 1'b0};
    end
    else if (start_writeback) begin
      data_enable = 1'b1;
      data_row = {writeback_line, 1'b0};
    end
    else if (start_merge) begin
      data_enable = merge_nonzero[0];
      data_write = !start_modify[0];
      data_row = {merge_line, 1'b0};
    end
    else if (step == STEP_READ_1) begin
      data_enable = 1'b1;
      data_row = {op_line, 1'b1};
    end
    else if (step == STEP_MERGE_1) begin
      data_enable = merge_nonzero[1];
      data_write = !op_modify[1];
      data_row = {op_line, 1'b1};
    end
    else if (step == STEP_WRITE_0) begin
      data_enable = op_modify[0];
      data_write = 1'b1;
      data_row = {op_line, 1'b0};
    end
    else if (step == STEP_WRITE_1) begin
      data_enable = op_modify[1];
      data_write = 1'b1;
      data_row = {op_line, 1'b1};
    end
  end

  assign write_beat = (step == STEP_MERGE_1) | (step == STEP_WRITE_1);
  assign write_modified = (step == STEP_WRITE_0) | (step == STEP_WRITE_1);

  // Merge the new bytes over the old row, or write the new beat whole into a clear row
  always_comb begin
    for (int j = 0; j < MASK_BITS; j++) begin
      if (write_modified & !merge_mask[write_beat][j]) begin
        data_write_data[j * 8 +: 8] = data_read_data[j * 8 +: 8];
      end
      else begin
        data_write_data[j * 8 +: 8] = merge_data[write_beat][j * 8 +: 8];
      end
    end
  end

  // Register the data macro inputs next to the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_data_enable <= 1'b0;
    end
    else begin
      macro_data_enable <= data_enable;
    end
  end

  always_ff @(posedge clk) begin
    macro_data_write <= data_write;
    macro_data_row <= data_row;
  end

  assign write_data_gate_enable = (data_enable & data_write) | rst;

  rxe_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (write_data_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    macro_write_data <= data_write_data;
  end

  rxe_sram_1p_64x256 u_data (
    .clk          (clk),
    .enable       (macro_data_enable),
    .write_enable (macro_data_write),
    .address      (macro_data_row),
    .write_data   (macro_write_data),
    .read_data    (data_read_data)
  );

  // Mask macro: set bits of a held beat, write a clear beat's mask whole; the line address rides along
  always_comb begin
    mask_write = start_merge | (step == STEP_MERGE_1);
    mask_write_row = start_merge ? {merge_line, 1'b0} : {op_line, 1'b1};
    if (start_merge) begin
      mask_write_data = {merge_address[0], start_held[0] ? {MASK_BITS{1'b1}} : merge_mask[0]};
      mask_write_mask = start_held[0] ? merge_mask[0] : {MASK_BITS{merge_nonzero[0]}};
    end
    else begin
      mask_write_data = {merge_address[1], op_held ? {MASK_BITS{1'b1}} : merge_mask[1]};
      mask_write_mask = op_held ? merge_mask[1] : {MASK_BITS{merge_nonzero[1]}};
    end
  end

  assign mask_read = start_snoop | start_writeback | (step == STEP_READ_1);

  // Register the mask macro inputs; the read row is the data macro's
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_mask_read <= 1'b0;
      macro_mask_write <= 1'b0;
    end
    else begin
      macro_mask_read <= mask_read;
      macro_mask_write <= mask_write;
    end
  end

  assign mask_data_gate_enable = mask_write | rst;

  rxe_clock_gate u_mask_data_gate (
    .clk       (clk),
    .enable    (mask_data_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (mask_data_clk)
  );

  always_ff @(posedge mask_data_clk) begin
    macro_mask_write_row <= mask_write_row;
    macro_mask_write_data <= mask_write_data;
    macro_mask_write_mask <= mask_write_mask;
  end

  rxe_sram_2p_64x64 u_mask (
    .clk           (clk),
    .read_enable   (macro_mask_read),
    .read_address  (macro_data_row),
    .read_data     (mask_read_data),
    .write_enable  (macro_mask_write),
    .write_address (macro_mask_write_row),
    .write_data    ({12'b0, macro_mask_write_data}),
    .write_mask    ({12'b0, {20{1'b1}}, macro_mask_write_mask})
  );

  // Bytes held: set by a merge, cleared by the snoop that takes the line and when the entry frees
  always_ff @(posedge clk) begin
    if (rst) begin
      held[0] <= '0;
      held[1] <= '0;
    end
    else begin
      if (start_merge & merge_nonzero[0]) begin
        held[0][merge_line] <= 1'b1;
      end
      if ((step == STEP_MERGE_1) & merge_nonzero[1]) begin
        held[1][op_line] <= 1'b1;
      end
      if ((step == STEP_READ_1) & op_snoop) begin
        held[0][op_line] <= 1'b0;
        held[1][op_line] <= 1'b0;
      end
      if (free_valid) begin
        held[0][free_index] <= 1'b0;
        held[1][free_index] <= 1'b0;
      end
    end
  end

  // Output register, one cycle behind each macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_returning <= 1'b0;
      out_snoop <= 1'b0;
      out_writeback <= 1'b0;
    end
    else begin
      read_returning <= macro_data_enable & !macro_data_write;
      out_snoop <= read_snoop & read_returning;
      out_writeback <= read_writeback & read_returning;
    end
  end

  always_ff @(posedge clk) begin
    issue_snoop <= (start_snoop | ((step == STEP_READ_1) & op_snoop));
    issue_writeback <= (start_writeback | ((step == STEP_READ_1) & !op_snoop));
    issue_beat <= (step == STEP_READ_1);
    issue_held <= (step == STEP_READ_1) ? op_held : held[0][data_row[5:1]];
    read_snoop <= issue_snoop;
    read_writeback <= issue_writeback;
    read_beat <= issue_beat;
    read_held <= issue_held;
  end

  assign out_gate_enable = read_returning | rst;

  rxe_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= read_beat;
    out_data <= data_read_data;
    out_mask <= mask_read_data[MASK_BITS-1:0] & {MASK_BITS{read_held}};
    out_address <= mask_read_data[51:32];
  end

endmodule
