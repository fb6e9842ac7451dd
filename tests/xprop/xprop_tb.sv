// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int CLK_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 2000;
  localparam int SIGNALS = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         st_valid = 1'b0;
  logic         st_ready;
  logic [45:0]  st_addr = '0;
  logic [255:0] st_data = '0;
  logic [31:0]  st_mask = '0;
  logic         rq_valid;
  logic         rq_ready = 1'b1;
  logic [39:0]  rq_addr;
  logic [6:0]   rq_id;
  logic         gt_valid = 1'b0;
  logic         gt_ready;
  logic [6:0]   gt_id = '0;
  logic         sn_valid = 1'b0;
  logic         sn_ready;
  logic [39:0]  sn_addr = '0;
  logic [7:0]   sn_id = '0;
  logic         sr_valid;
  logic         sr_ready = 1'b1;
  logic [7:0]   sr_id;
  logic         sr_data_en;
  logic [255:0] sr_data;
  logic [31:0]  sr_mask;
  logic         sr_last;
  logic         wb_valid;
  logic         wb_ready = 1'b1;
  logic [39:0]  wb_addr;
  logic [255:0] wb_data;
  logic [31:0]  wb_mask;
  logic         wb_last;
  logic         wb_pinned;
  logic         oq_valid;
  logic         oq_ready = 1'b1;
  logic [39:0]  oq_addr;
  logic         oa_valid = 1'b0;
  logic         oa_ready;
  logic         oa_owned = 1'b0;
  logic         rg_req = 1'b0;
  logic         rg_ack;
  logic         rg_we = 1'b0;
  logic [7:0]   rg_addr = '0;
  logic [31:0]  rg_wdata = '0;
  logic [31:0]  rg_rdata;

  rxe dut (.*);

  // Clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // Apply each reset for its minimum length
  logic clk_released = 1'b0;
  logic reg_released = 1'b0;
  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_released = 1'b1;
  end
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
  end

  // Sample the handshakes at each edge
  integer seed = 20251;
  logic st_fire, rq_fire, gt_fire, sn_fire, oq_fire, oa_fire;
  always @(posedge clk) begin
    st_fire = st_valid && st_ready === 1'b1;
    rq_fire = rq_valid === 1'b1 && rq_ready;
    gt_fire = gt_valid && gt_ready === 1'b1;
    sn_fire = sn_valid && sn_ready === 1'b1;
    oq_fire = oq_valid === 1'b1 && oq_ready;
    oa_fire = oa_valid && oa_ready === 1'b1;
  end

  // Answer requests with grants and queries with answers, in order
  logic [6:0] grants [0:255];
  integer grant_head = 0;
  integer grant_tail = 0;
  integer answers_owed = 0;
  always @(posedge clk) begin
    if (rq_fire) begin
      grants[grant_tail % 256] = rq_id;
      grant_tail = grant_tail + 1;
    end
    if (oq_fire) answers_owed = answers_owed + 1;
  end

  // Drive the link and device-cache inputs between edges
  localparam int LINES = 24;
  logic [39:0] lines [0:LINES-1];
  logic        second_beat = 1'b0;
  logic [39:0] line = '0;
  integer      snoops = 0;
  integer      line_index;
  initial begin
    for (line_index = 0; line_index < LINES; line_index = line_index + 1) begin
      lines[line_index] = {8'(line_index * 37), 24'h00_0100, 8'(line_index)};
    end
  end
  always @(negedge clk) begin
    if (clk_released) begin
      if (!st_valid || st_fire) begin
        if (second_beat) begin
          st_valid = 1'b1;
          st_addr = {line, 6'b100000};
          second_beat = 1'b0;
        end else if ($random(seed) % 2) begin
          line = lines[{$random(seed)} % LINES];
          st_valid = 1'b1;
          st_addr = {line, 6'b000000};
          second_beat = 1'b1;
        end else begin
          st_valid = 1'b0;
        end
        st_data = {8{$random(seed)}};
        st_mask = $random(seed);
      end
      if (gt_fire || !gt_valid) begin
        gt_valid = 1'b0;
        if (grant_head != grant_tail && {$random(seed)} % 4 == 0) begin
          gt_valid = 1'b1;
          gt_id = grants[grant_head % 256];
          grant_head = grant_head + 1;
        end
      end
      if (oa_fire || !oa_valid) begin
        oa_valid = 1'b0;
        if (answers_owed && {$random(seed)} % 2) begin
          oa_valid = 1'b1;
          oa_owned = $random(seed);
          answers_owed = answers_owed - 1;
        end
      end
      if (sn_fire || !sn_valid) begin
        sn_valid = 1'b0;
        if ({$random(seed)} % 8 == 0) begin
          sn_valid = 1'b1;
          sn_addr = lines[{$random(seed)} % LINES];
          sn_id = snoops;
          snoops = snoops + 1;
        end
      end
      rq_ready = $random(seed);
      sr_ready = {$random(seed)} % 4 != 0;
      wb_ready = {$random(seed)} % 4 != 0;
      oq_ready = $random(seed);
    end
  end

  // Read and write registers through the four-phase port
  integer access;
  initial begin
    wait (reg_released && clk_released);
    for (access = 0; access < 8; access = access + 1) begin
      @(negedge reg_clk);
      rg_addr = (access % 8) * 4;
      rg_we = access == 5;
      rg_wdata = 32'h0000_0007;
      rg_req = 1'b1;
      wait (rg_ack === 1'b1);
      @(negedge reg_clk);
      rg_req = 1'b0;
      wait (rg_ack === 1'b0);
    end
  end

  // Check each output on its own between edges
  function automatic logic unknown(input logic [63:0] value, input integer width);
    integer bit_index;
    unknown = 1'b0;
    for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) unknown = 1'b1;
    end
  endfunction

  integer unknown_cycles [0:SIGNALS-1];
  integer checked_cycles [0:SIGNALS-1];
  real    first_unknown [0:SIGNALS-1];
  integer signal;
  initial begin
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      unknown_cycles[signal] = 0;
      checked_cycles[signal] = 0;
      first_unknown[signal] = -1.0;
    end
  end

  task automatic note(input integer index, input logic is_unknown, input logic applies);
    if (applies) begin
      checked_cycles[index] = checked_cycles[index] + 1;
      if (is_unknown) begin
        if (unknown_cycles[index] == 0) first_unknown[index] = $realtime;
        unknown_cycles[index] = unknown_cycles[index] + 1;
      end
    end
  endtask

  logic checking = 1'b0;
  always @(negedge clk) begin
    checking = clk_released;
    if (checking) begin
      note(0, unknown(st_ready, 1), 1'b1);
      note(1, unknown(rq_valid, 1), 1'b1);
      note(2, unknown(gt_ready, 1), 1'b1);
      note(3, unknown(sn_ready, 1), 1'b1);
      note(4, unknown(sr_valid, 1), 1'b1);
      note(5, unknown(sr_data_en, 1), 1'b1);
      note(6, unknown(sr_last, 1), 1'b1);
      note(7, unknown(wb_valid, 1), 1'b1);
      note(8, unknown(wb_last, 1), 1'b1);
      note(9, unknown(wb_pinned, 1), 1'b1);
      note(10, unknown(oq_valid, 1), 1'b1);
      note(11, unknown(oa_ready, 1), 1'b1);
      note(12, unknown(rg_ack, 1), reg_released);
      note(13, unknown(scan_out, 8), 1'b1);
      note(14, unknown(rq_addr, 40), rq_valid === 1'b1);
      note(15, unknown(rq_id, 7), rq_valid === 1'b1);
      note(16, unknown(sr_id, 8), sr_valid === 1'b1);
      note(17, unknown(wb_addr, 40), wb_valid === 1'b1);
      note(18, unknown(oq_addr, 40), oq_valid === 1'b1);
      note(19, unknown(rg_rdata, 32), reg_released && rg_ack === 1'b1);
    end
  end

  // Count transfers, so that the run shows it did more than idle
  integer stores = 0, requests = 0, grants_sent = 0, snoops_sent = 0, responses = 0, writebacks = 0, queries = 0;
  integer acks = 0;
  always @(posedge clk) begin
    if (checking) begin
      stores = stores + st_fire;
      requests = requests + rq_fire;
      grants_sent = grants_sent + gt_fire;
      snoops_sent = snoops_sent + sn_fire;
      responses = responses + (sr_valid === 1'b1 && sr_ready);
      writebacks = writebacks + (wb_valid === 1'b1 && wb_ready);
      queries = queries + oq_fire;
    end
  end
  always @(posedge rg_ack) acks = acks + 1;

  // Report each signal
  initial begin
    wait (clk_released);
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    $display("TRAFFIC stores=%0d requests=%0d grants=%0d snoops=%0d responses=%0d writebacks=%0d queries=%0d acks=%0d",
             stores, requests, grants_sent, snoops_sent, responses, writebacks, queries, acks);
    $display("SIGNAL st_ready %0d %0d %0.3f", unknown_cycles[0], checked_cycles[0], first_unknown[0]);
    $display("SIGNAL rq_valid %0d %0d %0.3f", unknown_cycles[1], checked_cycles[1], first_unknown[1]);
    $display("SIGNAL gt_ready %0d %0d %0.3f", unknown_cycles[2], checked_cycles[2], first_unknown[2]);
    $display("SIGNAL sn_ready %0d %0d %0.3f", unknown_cycles[3], checked_cycles[3], first_unknown[3]);
    $display("SIGNAL sr_valid %0d %0d %0.3f", unknown_cycles[4], checked_cycles[4], first_unknown[4]);
    $display("SIGNAL sr_data_en %0d %0d %0.3f", unknown_cycles[5], checked_cycles[5], first_unknown[5]);
    $display("SIGNAL sr_last %0d %0d %0.3f", unknown_cycles[6], checked_cycles[6], first_unknown[6]);
    $display("SIGNAL wb_valid %0d %0d %0.3f", unknown_cycles[7], checked_cycles[7], first_unknown[7]);
    $display("SIGNAL wb_last %0d %0d %0.3f", unknown_cycles[8], checked_cycles[8], first_unknown[8]);
    $display("SIGNAL wb_pinned %0d %0d %0.3f", unknown_cycles[9], checked_cycles[9], first_unknown[9]);
    $display("SIGNAL oq_valid %0d %0d %0.3f", unknown_cycles[10], checked_cycles[10], first_unknown[10]);
    $display("SIGNAL oa_ready %0d %0d %0.3f", unknown_cycles[11], checked_cycles[11], first_unknown[11]);
    $display("SIGNAL rg_ack %0d %0d %0.3f", unknown_cycles[12], checked_cycles[12], first_unknown[12]);
    $display("SIGNAL scan_out %0d %0d %0.3f", unknown_cycles[13], checked_cycles[13], first_unknown[13]);
    $display("SIGNAL rq_addr %0d %0d %0.3f", unknown_cycles[14], checked_cycles[14], first_unknown[14]);
    $display("SIGNAL rq_id %0d %0d %0.3f", unknown_cycles[15], checked_cycles[15], first_unknown[15]);
    $display("SIGNAL sr_id %0d %0d %0.3f", unknown_cycles[16], checked_cycles[16], first_unknown[16]);
    $display("SIGNAL wb_addr %0d %0d %0.3f", unknown_cycles[17], checked_cycles[17], first_unknown[17]);
    $display("SIGNAL oq_addr %0d %0d %0.3f", unknown_cycles[18], checked_cycles[18], first_unknown[18]);
    $display("SIGNAL rg_rdata %0d %0d %0.3f", unknown_cycles[19], checked_cycles[19], first_unknown[19]);
    $display("DONE");
    $finish;
  end

endmodule
