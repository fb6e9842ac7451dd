// Receive engine testbench

`timescale 1ns / 1ps

module rxe_tb;
  import rxe_ref_pkg::*;

  // Register map
  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_STATUS      = 8'h04;
  localparam bit [7:0] REG_ERROR       = 8'h08;
  localparam bit [7:0] REG_STORE_LINES = 8'h0C;
  localparam bit [7:0] REG_SNOOPS      = 8'h10;
  localparam bit [7:0] REG_REQUESTS    = 8'h14;
  localparam bit [7:0] REG_GRANTS      = 8'h18;
  localparam bit [7:0] REG_WRITEBACKS  = 8'h1C;
  localparam bit [31:0] ID_VALUE       = 32'h5258_4501;

  // Counter slots, in register order
  localparam int EV_STORE     = 0;
  localparam int EV_SNOOP     = 1;
  localparam int EV_REQUEST   = 2;
  localparam int EV_GRANT     = 3;
  localparam int EV_WRITEBACK = 4;

  // Snoop classes at acceptance
  localparam int SNOOP_FREE = 0;
  localparam int SNOOP_HELD = 1;
  localparam int SNOOP_WB   = 2;

  // Device cache geometry
  localparam int DC_WAYS = 4;

  // Cycles after a snoop's acceptance in which a request for its line may still be offered
  localparam int HOLD_SLACK = 3;

  // Mask kinds
  localparam int MASK_FULL   = 0;
  localparam int MASK_RANDOM = 1;
  localparam int MASK_SPARSE = 2;
  localparam int MASK_HALF   = 3;
  localparam int MASK_MIX    = 4;
  localparam int MASK_ZERO   = 5;

  // Clocks, resets and scan
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;

  // Link side
  logic         st_valid = 1'b0;
  wire          st_ready;
  logic [45:0]  st_addr = '0;
  logic [255:0] st_data = '0;
  logic [31:0]  st_mask = '0;
  wire          rq_valid;
  logic         rq_ready = 1'b0;
  wire  [39:0]  rq_addr;
  wire  [6:0]   rq_id;
  logic         gt_valid = 1'b0;
  wire          gt_ready;
  logic [6:0]   gt_id = '0;
  logic         sn_valid = 1'b0;
  wire          sn_ready;
  logic [39:0]  sn_addr = '0;
  logic [7:0]   sn_id = '0;
  wire          sr_valid;
  logic         sr_ready = 1'b0;
  wire  [7:0]   sr_id;
  wire          sr_data_en;
  wire  [255:0] sr_data;
  wire  [31:0]  sr_mask;
  wire          sr_last;

  // Device-cache side
  wire          wb_valid;
  logic         wb_ready = 1'b0;
  wire  [39:0]  wb_addr;
  wire  [255:0] wb_data;
  wire  [31:0]  wb_mask;
  wire          wb_last;
  wire          wb_pinned;
  wire          oq_valid;
  logic         oq_ready = 1'b0;
  wire  [39:0]  oq_addr;
  logic         oa_valid = 1'b0;
  wire          oa_ready;
  logic         oa_owned = 1'b0;

  // Register port
  logic         rg_req = 1'b0;
  wire          rg_ack;
  logic         rg_we = 1'b0;
  logic [7:0]   rg_addr = '0;
  logic [31:0]  rg_wdata = '0;
  wire  [31:0]  rg_rdata;

  rxe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_addr    (st_addr),
    .st_data    (st_data),
    .st_mask    (st_mask),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_addr    (rq_addr),
    .rq_id      (rq_id),
    .gt_valid   (gt_valid),
    .gt_ready   (gt_ready),
    .gt_id      (gt_id),
    .sn_valid   (sn_valid),
    .sn_ready   (sn_ready),
    .sn_addr    (sn_addr),
    .sn_id      (sn_id),
    .sr_valid   (sr_valid),
    .sr_ready   (sr_ready),
    .sr_id      (sr_id),
    .sr_data_en (sr_data_en),
    .sr_data    (sr_data),
    .sr_mask    (sr_mask),
    .sr_last    (sr_last),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_addr    (wb_addr),
    .wb_data    (wb_data),
    .wb_mask    (wb_mask),
    .wb_last    (wb_last),
    .wb_pinned  (wb_pinned),
    .oq_valid   (oq_valid),
    .oq_ready   (oq_ready),
    .oq_addr    (oq_addr),
    .oa_valid   (oa_valid),
    .oa_ready   (oa_ready),
    .oa_owned   (oa_owned),
    .rg_req     (rg_req),
    .rg_ack     (rg_ack),
    .rg_we      (rg_we),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_rdata   (rg_rdata)
  );

  // Run settings
  string    test_name = "workload";
  int       seed = 1;
  real      period_ns = 1.176;
  real      reg_period_ns = 10.0;
  real      reg_phase_ns = 3.3;
  longint   cycle_limit = 60000;

  // Bench state
  rng         gen = new(64'd1);
  store_model model = new();
  longint     cycle = 0;
  longint     reg_cycle = 0;
  int         rst_low = 0;
  int         rst_high = 0;
  bit         reset_bypass = 1'b0;
  bit         armed = 1'b0;
  longint     clear_count = 0;
  longint     last_clear_cycle = 0;
  bit         finished = 1'b0;
  bit         verbose = 1'b0;
  string      trace_q[$];

  // Traffic settings, changed by the tests between clock edges
  int  store_pct = 100;
  int  rq_ready_pct = 100;
  int  sr_ready_pct = 100;
  int  wb_ready_pct = 100;
  int  oq_ready_pct = 100;
  bit  grants_on = 1'b1;
  int  grant_min = 4;
  int  grant_max = 40;
  int  answer_min = 1;
  int  answer_max = 6;
  int  snoop_pct = 0;
  int  snoop_absent_w = 1;
  int  snoop_stored_w = 1;
  int  snoop_held_w = 1;
  int  lose_permille = 0;
  bit  auto_stores = 1'b0;
  int  auto_owned_pct = 20;
  int  auto_reuse_pct = 30;
  int  auto_mask = MASK_MIX;
  int  auto_set = -1;
  longint rq_ready_from = -1;
  longint rq_ready_only = -1;
  longint sr_ready_from = -1;
  bit  check_s1 = 1'b1;
  int  pot_entries = 32;
  bit  probing = 1'b0;
  bit  outputs_quiet = 1'b0;
  int  wb_budget = -1;
  bit  resnoop_low = 1'b0;
  int  order_base[line_t];
  int  order_worst = 0;

  // Device-cache stall of one line's writeback after its first beat
  bit     wb_stall_armed = 1'b0;
  line_t  wb_stall_line = '0;
  int     wb_stall_len = 0;
  int     wb_stall_left = 0;

  // Store source
  typedef struct {
    line_t      line;
    bit [511:0] data;
    bit [63:0]  mask;
    bit         first_bit5;
    bit         second_bit5;
    line_t      second_line;
  } store_line_t;

  store_line_t store_q[$];
  int          st_beat = 0;
  int          home_next = 0;
  int          foreign_next = 0;
  bit [511:0]  gen_newest[line_t];
  line_t       recent_lines[$];
  line_t       owned_pool[$];
  line_t       owned_set_pool[$];

  // Store pairing as the engine sees it
  bit          st_have_first = 1'b0;
  bit [45:0]   st_first_addr = '0;
  bit [255:0]  st_first_data = '0;
  bit [31:0]   st_first_mask = '0;

  // Home
  typedef struct {
    line_t  line;
    longint due;
    longint cycle;
    bit     presented;
  } live_t;

  typedef struct {
    int     id;
    longint not_before;
  } directed_grant_t;

  live_t           live[int];
  int              live_by_line[line_t];
  bit              holds[line_t];
  bit              grant_lines[line_t];
  int              granted_id[line_t];
  line_t           line_of_id[int];
  directed_grant_t dgrant_q[$];
  int              requests_dropped = 0;
  int              requests_cancelled = 0;
  int              requests_live = 0;

  // Snoops
  typedef struct {
    line_t  line;
    longint cycle;
    int     klass;
    bit     held;
    longint wb_done;
    bit     bound_ok;
    bit     seen;
    longint seen_cycle;
    int     requests;
    int     serial;
  } snoop_t;

  typedef struct {
    line_t  line;
    longint not_before;
  } directed_snoop_t;

  snoop_t          snoops[int];
  int              snoop_by_line[line_t];
  directed_snoop_t dsnoop_q[$];
  bit              sn_busy_id[256];
  bit              sn_presenting = 1'b0;
  int              snoops_data = 0;
  int              snoops_nodata = 0;
  int              rule_f_checked = 0;
  int              snoop_serial = 0;
  int              blockers_of[int][$];
  bit              resolved_data[int];
  longint          late_cycle[int];
  line_t           late_line[int];
  bit              sn_present_valid = 1'b0;
  line_t           sn_present_line = '0;

  // Response and writeback beats in progress
  bit          sr_in_progress = 1'b0;
  int          sr_cur_id = 0;
  bit [255:0]  sr_data0 = '0;
  bit [31:0]   sr_mask0 = '0;
  bit          wb_in_progress = 1'b0;
  line_t       wb_cur_addr = '0;
  bit          wb_cur_pinned = 1'b0;
  longint      wb_offer_cycle = 0;
  longint      wb_cur_offer = 0;
  bit [255:0]  wb_data0 = '0;
  bit [31:0]   wb_mask0 = '0;
  int          wb_pinned_count = 0;
  int          wb_granted_count = 0;

  // Count how many lines of its bank pass a granted line with no store to come, for the report only, since the
  // specification leaves the writeback order within a bank free
  longint  last_store_cycle[line_t];
  longint  ready_since[line_t];
  int      bank_of_line[line_t];
  int      passes[line_t];
  int      max_passes = 0;

  // Device cache
  typedef struct {
    line_t  line;
    longint due;
  } query_t;

  bit      dc_owned[line_t];
  int      dc_pins[line_t];
  query_t  query_q[$];
  bit      oa_presenting = 1'b0;
  line_t   oa_line = '0;
  int      answers_owned = 0;
  int      answers_delayed = 0;
  int      lines_lost = 0;

  // Previous cycle, for the hold checks
  bit          prev_rq_wait = 1'b0;
  bit [39:0]   prev_rq_addr = '0;
  bit [6:0]    prev_rq_id = '0;
  bit          prev_sr_wait = 1'b0;
  bit [7:0]    prev_sr_id = '0;
  bit          prev_sr_data_en = 1'b0;
  bit          prev_sr_last = 1'b0;
  bit [255:0]  prev_sr_data = '0;
  bit [31:0]   prev_sr_mask = '0;
  bit          prev_wb_wait = 1'b0;
  bit [39:0]   prev_wb_addr = '0;
  bit [255:0]  prev_wb_data = '0;
  bit [31:0]   prev_wb_mask = '0;
  bit          prev_wb_last = 1'b0;
  bit          prev_wb_pinned = 1'b0;
  bit          prev_oq_wait = 1'b0;
  bit [39:0]   prev_oq_addr = '0;

  // Event counts against the counter registers
  longint  ev_total [5];
  longint  base_lo [5];
  longint  base_hi [5];
  bit [2:0] exp_error = 3'b000;

  // Throughput windows
  bit      meas_store = 1'b0;
  bit      meas_snoop = 1'b0;
  bit      meas_request = 1'b0;
  longint  meas_first = -1;
  longint  meas_last = -1;
  int      meas_count = 0;

  // Snoop slots for the sn_ready rule, counted from the end of the last reset
  localparam int SNOOP_SLOTS = 8;
  longint     sn_taken_now = 0;
  longint     sn_taken_before = 0;
  longint     sr_finished = 0;
  bit         sr_finished_before = 1'b0;
  bit         sn_ready_before = 1'b0;
  int         sn_full_cycles = 0;
  int         sn_reopen_cycles = 0;

  // Register master
  bit         reg_start = 1'b0;
  int         reg_ticket_next = 0;
  int         reg_ticket_cur = 0;
  bit [31:0]  reg_results[int];
  bit         reg_oks[int];
  bit         reg_busy = 1'b0;
  bit         reg_op_we = 1'b0;
  bit [7:0]   reg_op_addr = '0;
  bit [31:0]  reg_op_wdata = '0;
  bit [31:0]  reg_result = '0;
  int         reg_state = 0;
  int         reg_wait = 0;
  int         reg_low = 0;
  int         reg_high = 0;
  bit         reg_bypass = 1'b0;
  longint     reg_req_cycle = 0;
  longint     reg_ack_cycle = 0;
  longint     reg_req_clears = 0;
  longint     reg_req_ev [5];
  longint     reg_ack_ev [5];
  int         reg_accesses = 0;
  bit         bg_reads = 1'b0;
  int         bg_reads_done = 0;
  longint     reg_raise_edge = 0;
  longint     reg_lower_edge = 0;
  realtime    reg_first_sample = 0;
  realtime    rst_low_seen = -1;
  bit         reg_timed = 1'b0;
  int         reg_timed_count = 0;

  // Directed cases
  longint     last_grant_cycle = -1;
  longint     last_snoop_cycle = -1;
  longint     last_request_cycle = -1;
  bit [31:0]  sweep_result = '0;
  bit         sweep_done = 1'b0;
  bit         sweep_running = 1'b0;

  // Failure and trace

  function automatic void note(string text);
    if (verbose)
      $display("  %0d: %s", cycle, text);
    trace_q.push_back($sformatf("%0d: %s", cycle, text));
    if (trace_q.size() > 40)
      void'(trace_q.pop_front());
  endfunction

  function automatic void fail(string text);
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: trace of the last transfers, by cycle:", test_name);
    foreach (trace_q[i])
      $display("  %s", trace_q[i]);
    $display("BENCH FAIL: %s: cycle %0d: %s", test_name, cycle, text);
    $finish;
  endfunction

  function automatic void progress(string text);
    if (!finished)
      $display("%s: %s", test_name, text);
  endfunction

  // Stimulus

  function automatic line_t home_line();
    home_next++;
    return {8'h11, 32'(home_next * 32'd2654435761)};
  endfunction

  function automatic line_t home_line_in_set(int set);
    line_t line;
    line = home_line();
    line[3:0] = 4'(set);
    return line;
  endfunction

  function automatic line_t foreign_line();
    foreign_next++;
    return {8'h33, 32'(foreign_next * 32'd40503)};
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[3:0]);
  endfunction

  function automatic bit [63:0] make_mask(int kind);
    bit [63:0] mask;
    int        k;
    k = kind;
    if (k == MASK_MIX)
      k = gen.chance(3) ? MASK_ZERO : gen.range(0, 9) < 3 ? MASK_FULL : gen.range(1, 3);
    if (k == MASK_ZERO)
      return '0;
    case (k)
      MASK_FULL:   mask = '1;
      MASK_RANDOM: mask = gen.next();
      MASK_SPARSE: mask = gen.next() & gen.next() & gen.next();
      default: begin
        mask = '0;
        if (gen.chance(50))
          mask[31:0] = 32'(gen.next());
        else
          mask[63:32] = 32'(gen.next());
      end
    endcase
    if (mask == 0)
      mask[gen.range(0, 63)] = 1'b1;
    return mask;
  endfunction

  // Make each enabled byte differ from the newest value of its line, so that every merge is unambiguous
  function automatic bit [511:0] make_data(line_t line, bit [63:0] mask);
    bit [511:0] data;
    bit [511:0] old_accepted;
    bit [511:0] old_made;
    bit [7:0]   value;
    data = {gen.wide(), gen.wide()};
    old_accepted = model.newest.exists(line) ? model.newest[line] : '0;
    old_made = gen_newest.exists(line) ? gen_newest[line] : '0;
    for (int b = 0; b < 64; b++) begin
      if (mask[b]) begin
        value = data[b*8 +: 8];
        while (value == old_accepted[b*8 +: 8] || value == old_made[b*8 +: 8])
          value = value + 8'd37;
        data[b*8 +: 8] = value;
      end
    end
    gen_newest[line] = (old_made & ~byte_bits(mask)) | (data & byte_bits(mask));
    return data;
  endfunction

  // Queue a store line with its beats' address bit 5 and second line as given
  function automatic void queue_store_beats(line_t line, bit [63:0] mask, bit first_bit5, bit second_bit5,
                                            line_t second_line);
    store_line_t s;
    s.line = line;
    s.mask = mask;
    s.data = make_data(line, mask);
    s.first_bit5 = first_bit5;
    s.second_bit5 = second_bit5;
    s.second_line = second_line;
    store_q.push_back(s);
  endfunction

  function automatic void queue_store_mask(line_t line, bit [63:0] mask);
    queue_store_beats(line, mask, 1'b0, 1'b1, line);
  endfunction

  function automatic void queue_store(line_t line, int mask_kind);
    queue_store_mask(line, make_mask(mask_kind));
  endfunction

  function automatic line_t pick_recent();
    return recent_lines[gen.range(0, recent_lines.size() - 1)];
  endfunction

  function automatic void auto_store();
    line_t line;
    if (gen.chance(auto_owned_pct) && auto_set >= 0)
      line = owned_set_pool[gen.range(0, owned_set_pool.size() - 1)];
    else if (gen.chance(auto_owned_pct))
      line = owned_pool[gen.range(0, owned_pool.size() - 1)];
    else if (gen.chance(auto_reuse_pct) && recent_lines.size() > 0)
      line = pick_recent();
    else if (auto_set >= 0)
      line = home_line_in_set(auto_set);
    else
      line = home_line();
    queue_store(line, auto_mask);
  endfunction

  // Device-cache bookkeeping

  function automatic int pins_of(line_t line);
    return dc_pins.exists(line) ? dc_pins[line] : 0;
  endfunction

  function automatic int pinned_lines_in_set(int set);
    int n;
    n = 0;
    foreach (dc_pins[line])
      if (dc_pins[line] > 0 && set_of(line) == set)
        n++;
    return n;
  endfunction

  function automatic int pins_total();
    int n;
    n = 0;
    foreach (dc_pins[line])
      n += dc_pins[line];
    return n;
  endfunction

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Discard this port's traffic, as the neighbours do once the reset has acted

  function automatic void discard_all();
    model.clear();
    st_have_first = 1'b0;
    snoops.delete();
    snoop_by_line.delete();
    blockers_of.delete();
    resolved_data.delete();
    late_cycle.delete();
    late_line.delete();
    sn_present_valid = 1'b0;
    live.delete();
    live_by_line.delete();
    holds.delete();
    ready_since.delete();
    bank_of_line.delete();
    passes.delete();
    order_base.delete();
    dgrant_q.delete();
    dsnoop_q.delete();
    for (int i = 0; i < 256; i++)
      sn_busy_id[i] = 1'b0;
    sn_presenting = 1'b0;
    dc_pins.delete();
    query_q.delete();
    oa_presenting = 1'b0;
    sr_in_progress = 1'b0;
    wb_in_progress = 1'b0;
    wb_stall_left = 0;
    if (st_beat == 1) begin
      void'(store_q.pop_front());
      st_beat = 0;
    end
    for (int k = 0; k < 5; k++) begin
      base_lo[k] = ev_total[k];
      base_hi[k] = ev_total[k];
    end
    exp_error = 3'b000;
    clear_count++;
    last_clear_cycle = cycle;
    note("reset takes effect, neighbours discard this port's traffic");
  endfunction

  // Per-cycle checks

  function automatic int pending_of(line_t line);
    return model.count(line) + model.ghost_count(line);
  endfunction

  // Reset cycles follow the synchronizer: with the pin first sampled low at edge F and high again at edge R,
  // readys are low in cycles F + 1 to R and valids in F + 2 to R + 1. In this bench's count, rst_low is 1 in
  // the cycle before F, and rst_high is 1 in the cycle before R.
  function automatic void check_levels();
    bit readys_low;
    bit valids_low;
    bit skip_hold;
    longint slots_needed;

    // Track the main reset
    if (!rst_n) begin
      rst_low++;
      rst_high = 0;
      if (rst_low == 1)
        reset_bypass = test_mode;
    end
    else begin
      rst_high++;
      rst_low = 0;
    end
    readys_low = (rst_low >= (reset_bypass ? 2 : 3)) || (rst_high >= 1 && rst_high <= 2);
    valids_low = (rst_low >= (reset_bypass ? 3 : 4)) || (rst_high >= 1 && rst_high <= 3);
    skip_hold = !rst_n || rst_high <= 3;
    if (!armed && rst_low < 4)
      return;

    // Check readys and valids in reset
    if (readys_low && (st_ready || gt_ready || sn_ready || oa_ready))
      fail($sformatf("a ready is high in reset (st %b gt %b sn %b oa %b)", st_ready, gt_ready, sn_ready, oa_ready));
    if (valids_low && (rq_valid || sr_valid || wb_valid || oq_valid))
      fail($sformatf("a valid is high in reset (rq %b sr %b wb %b oq %b)", rq_valid, sr_valid, wb_valid,
                     oq_valid));

    // Check the readys of the first cycle after reset, and those that are high outside reset
    if (rst_high == 3 && !(st_ready && gt_ready && sn_ready && oa_ready))
      fail($sformatf("in the first cycle after reset st_ready %b gt_ready %b sn_ready %b oa_ready %b", st_ready,
                     gt_ready, sn_ready, oa_ready));
    if ((rst_high >= 3 || (rst_low >= 1 && rst_low <= 2 && !reset_bypass && cycle > 8)) && !gt_ready)
      fail("gt_ready is low outside reset");
    if ((rst_high >= 3 || (rst_low >= 1 && rst_low <= 2 && !reset_bypass && cycle > 8)) && !oa_ready)
      fail("oa_ready is low outside reset");

    // Check sn_ready against the response slots: with S snoops accepted two cycles ago or earlier and not yet
    // answered, and R for sn_ready in the last cycle, sn_ready is high exactly when S + R + 1 fits in the slots.
    // In test mode the pin reaches the domain at once, so the count restarts in the cycle that the pin falls.
    if (readys_low || (reset_bypass && rst_low >= 1)) begin
      sn_taken_now = 0;
      sn_taken_before = 0;
      sr_finished = 0;
      sr_finished_before = 1'b0;
      sn_ready_before = 1'b0;
    end
    else if (armed) begin
      slots_needed = sn_taken_before - sr_finished + longint'(sn_ready_before) + 1;
      if (rst_high != 3) begin
        if (sn_ready != (slots_needed <= SNOOP_SLOTS))
          fail($sformatf("sn_ready %b with %0d snoops unanswered and sn_ready %b in the last cycle (%0d slots)",
                         sn_ready, sn_taken_before - sr_finished, sn_ready_before, SNOOP_SLOTS));
        if (slots_needed > SNOOP_SLOTS)
          sn_full_cycles++;
        else if (slots_needed == SNOOP_SLOTS && sr_finished_before)
          sn_reopen_cycles++;
      end
      sr_finished_before = sr_valid && sr_ready && sr_last;
      sn_taken_before = sn_taken_now;
      sn_taken_now += longint'(sn_valid && sn_ready);
      sr_finished += longint'(sr_finished_before);
      sn_ready_before = sn_ready;
    end

    // Check that valid and payload hold until accepted
    if (!skip_hold) begin
      if (prev_rq_wait && (!rq_valid || rq_addr != prev_rq_addr || rq_id != prev_rq_id))
        fail("rq_ changed before it was accepted");
      if (prev_sr_wait && (!sr_valid || sr_id != prev_sr_id || sr_data_en != prev_sr_data_en ||
                           sr_last != prev_sr_last || sr_mask != prev_sr_mask ||
                           (sr_data_en && sr_data != prev_sr_data)))
        fail("sr_ changed before it was accepted");
      if (prev_wb_wait && (!wb_valid || wb_addr != prev_wb_addr || wb_data != prev_wb_data ||
                           wb_mask != prev_wb_mask || wb_last != prev_wb_last || wb_pinned != prev_wb_pinned))
        fail("wb_ changed before it was accepted");
      if (prev_oq_wait && (!oq_valid || oq_addr != prev_oq_addr))
        fail("oq_ changed before it was accepted");
      if (wb_in_progress && wb_ready && !wb_valid)
        fail("wb_ready is high and the second wb_ beat does not follow the first");
    end
    if (wb_valid && !wb_in_progress && !prev_wb_wait)
      wb_offer_cycle = cycle;

    // Check response payloads in every valid cycle
    if (sr_valid && rst_low < 3) begin
      if (!snoops.exists(int'(sr_id)))
        fail($sformatf("sr_valid with sr_id %h, which names no outstanding snoop", sr_id));
      else if (sr_in_progress) begin
        if (int'(sr_id) != sr_cur_id || !sr_data_en || !sr_last)
          fail($sformatf("second beat of the data response %h is id %h data_en %b last %b", sr_cur_id, sr_id,
                         sr_data_en, sr_last));
      end
      else begin
        if (sr_data_en && sr_last)
          fail("first beat of a data response has sr_last");
        if (!sr_data_en && !sr_last)
          fail("a response without data lacks sr_last");
        if (!sr_data_en && sr_mask != 0)
          fail($sformatf("sr_mask %h on a response without data", sr_mask));
        if (!snoops[int'(sr_id)].seen) begin
          snoops[int'(sr_id)].seen = 1'b1;
          snoops[int'(sr_id)].seen_cycle = cycle;
        end
      end
    end

    // Check writeback payloads in every valid cycle
    if (wb_valid && rst_low < 3) begin
      if (wb_in_progress) begin
        if (!wb_last || wb_addr != wb_cur_addr || wb_pinned != wb_cur_pinned)
          fail($sformatf("second wb_ beat: last %b addr %h pinned %b after %h pinned %b", wb_last, wb_addr,
                         wb_pinned, wb_cur_addr, wb_cur_pinned));
      end
      else if (wb_last)
        fail("wb_last on the first beat of a line");
      if (pending_of(wb_addr) == 0)
        fail($sformatf("wb_valid for line %h, which has no pending store", wb_addr));
    end

    // Check that nothing leaves while only refused grants arrive
    if (outputs_quiet && (rq_valid || sr_valid || wb_valid || oq_valid))
      fail($sformatf("an output moves while only refused grants arrive (rq %b sr %b wb %b oq %b)", rq_valid, sr_valid,
                     wb_valid, oq_valid));

    // Check that requests and queries name lines with pending stores
    if (rq_valid && rst_low < 3 && pending_of(rq_addr) == 0)
      fail($sformatf("rq_valid for line %h, which has no pending store", rq_addr));
    if (oq_valid && rst_low < 3 && pending_of(oq_addr) == 0)
      fail($sformatf("oq_valid for line %h, which has no pending store", oq_addr));

    // Check that a snoop's hold covers a request that is offered anew
    if (check_s1 && rq_valid && !prev_rq_wait && rst_low < 3 && snoop_by_line.exists(rq_addr)) begin
      if (cycle > snoops[snoop_by_line[rq_addr]].cycle + HOLD_SLACK)
        fail($sformatf("request for line %h offered %0d cycles into its snoop's hold", rq_addr,
                       cycle - snoops[snoop_by_line[rq_addr]].cycle));
    end
  endfunction

  // Judge a late response against the earlier responses that could carry data: 0 when none did, 1 when one did,
  // 2 while one is still unresolved
  function automatic int judge_blockers(int serial);
    bit unresolved;
    int b;
    int list[$];
    unresolved = 1'b0;
    if (!blockers_of.exists(serial))
      return 0;
    list = blockers_of[serial];
    foreach (list[i]) begin
      b = list[i];
      if (resolved_data.exists(b)) begin
        if (resolved_data[b])
          return 1;
      end
      else
        unresolved = 1'b1;
    end
    return unresolved ? 2 : 0;
  endfunction

  function automatic void rule_f_failed(int serial, line_t line, longint accepted);
    assert (0)
    else
      fail($sformatf("the response to the snoop of line %h accepted in cycle %0d did not leave by cycle %0d", line,
                     accepted, accepted + 5));
  endfunction

  // Rule F: a response without data leaves within 5 cycles while sr_ready is high and no earlier response with
  // data is still to leave
  function automatic void check_response_time();
    int verdict;
    foreach (snoops[id]) begin
      if (snoops[id].klass == SNOOP_FREE && !snoops[id].seen && snoops[id].bound_ok) begin
        if (!sr_ready)
          snoops[id].bound_ok = 1'b0;
        else if (cycle >= snoops[id].cycle + 5) begin
          snoops[id].bound_ok = 1'b0;
          verdict = judge_blockers(snoops[id].serial);
          if (verdict == 0)
            rule_f_failed(snoops[id].serial, snoops[id].line, snoops[id].cycle);
          else if (verdict == 2) begin
            late_cycle[snoops[id].serial] = snoops[id].cycle;
            late_line[snoops[id].serial] = snoops[id].line;
          end
        end
      end
    end
  endfunction

  // Settle late responses once an earlier snoop of a held line is answered
  function automatic void resolve_held(int serial, bit data);
    int verdict;
    int done[$];
    resolved_data[serial] = data;
    foreach (late_cycle[late]) begin
      verdict = judge_blockers(late);
      if (verdict == 0)
        rule_f_failed(late, late_line[late], late_cycle[late]);
      if (verdict != 2)
        done.push_back(late);
    end
    foreach (done[i]) begin
      late_cycle.delete(done[i]);
      late_line.delete(done[i]);
    end
  endfunction

  // Apply transfers

  // Error bit that a grant to an entry that is not pending sets
  function automatic bit [2:0] error_of_id(int id);
    return (id % 32 >= pot_entries) ? 3'b001 : 3'b010;
  endfunction

  function automatic void on_grant();
    line_t line;
    ev_total[EV_GRANT]++;
    if (live.exists(int'(gt_id))) begin
      line = live[int'(gt_id)].line;
      holds[line] = 1'b1;
      granted_id[line] = int'(gt_id);
      bank_of_line[line] = int'(gt_id[6:5]);
      passes[line] = 0;
      ready_since[line] = cycle;
      if (last_store_cycle.exists(line) && last_store_cycle[line] > cycle)
        ready_since[line] = last_store_cycle[line];
      live_by_line.delete(line);
      live.delete(int'(gt_id));
      note($sformatf("gt id %h line %h", gt_id, line));
      last_grant_cycle = cycle;
    end
    else begin
      if (!probing)
        exp_error = exp_error | error_of_id(int'(gt_id));
      note($sformatf("gt id %h, which names no live request", gt_id));
    end
  endfunction

  function automatic void on_store_beat();
    line_t      line;
    bit [511:0] data;
    bit [63:0]  mask;
    if (meas_store) begin
      if (meas_first < 0)
        meas_first = cycle;
      meas_last = cycle;
    end
    if (!st_have_first) begin
      st_have_first = 1'b1;
      st_first_addr = st_addr;
      st_first_data = st_data;
      st_first_mask = st_mask;
      if (st_addr[5])
        exp_error[2] = 1'b1;
      return;
    end
    if (!st_addr[5])
      exp_error[2] = 1'b1;
    st_have_first = 1'b0;
    line = st_first_addr[45:6];
    data = {st_data, st_first_data};
    mask = {st_mask, st_first_mask};
    model.add(line, data, mask, cycle);
    last_store_cycle[line] = cycle;
    if (ready_since.exists(line))
      ready_since[line] = cycle;
    ev_total[EV_STORE]++;
    if (meas_store)
      meas_count++;
    recent_lines.push_back(line);
    if (recent_lines.size() > 64)
      void'(recent_lines.pop_front());
    note($sformatf("st line %h mask %h data %h", line, mask, fold16(data)));
  endfunction

  function automatic void on_snoop();
    snoop_t s;
    line_t  line;
    int     id;
    line = sn_addr;
    id = int'(sn_id);
    ev_total[EV_SNOOP]++;
    if (meas_snoop) begin
      if (meas_first < 0)
        meas_first = cycle;
      meas_last = cycle;
      meas_count++;
    end
    s.line = line;
    s.cycle = cycle;
    s.held = holds.exists(line);
    s.wb_done = -1;
    s.seen = 1'b0;
    s.seen_cycle = -1;
    s.requests = 0;
    if (!s.held)
      s.klass = SNOOP_FREE;
    else if ((wb_in_progress && wb_cur_addr == line && !wb_cur_pinned) ||
             (wb_valid && wb_addr == line && !wb_pinned))
      s.klass = SNOOP_WB;
    else
      s.klass = SNOOP_HELD;

    // Time the response unless earlier responses wait behind sr_ready; remember the earlier ones that may carry data
    s.serial = snoop_serial;
    snoop_serial++;
    s.bound_ok = (s.klass == SNOOP_FREE) && sr_ready;
    foreach (snoops[other]) begin
      if (snoops[other].klass == SNOOP_HELD && s.klass == SNOOP_FREE)
        blockers_of[s.serial].push_back(snoops[other].serial);
      if (snoops[other].klass == SNOOP_FREE && !snoops[other].seen && !snoops[other].bound_ok)
        s.bound_ok = 1'b0;
    end
    if (s.bound_ok)
      rule_f_checked++;

    // Cancel a live request that the snoop overtook; the engine asks again after the response
    if (live_by_line.exists(line)) begin
      live.delete(live_by_line[line]);
      live_by_line.delete(line);
      requests_cancelled++;
      note($sformatf("home cancels the live request for line %h", line));
    end
    snoops[id] = s;
    snoop_by_line[line] = id;
    last_snoop_cycle = cycle;
    note($sformatf("sn id %h line %h class %0d", id, line, s.klass));
  endfunction

  function automatic void on_request();
    line_t line;
    int    id;
    int    n;
    live_t r;
    directed_snoop_t again;
    line = rq_addr;
    id = int'(rq_id);
    ev_total[EV_REQUEST]++;
    last_request_cycle = cycle;
    if (meas_request) begin
      if (meas_first < 0)
        meas_first = cycle;
      meas_last = cycle;
      meas_count++;
    end
    if (int'(rq_id[4:0]) >= pot_entries)
      fail($sformatf("rq_id %h has an index at or above POT_ENTRIES", rq_id));

    // Hold the first request of each waiting entry to one round over the entries
    if (order_base.exists(line)) begin
      n = int'(ev_total[EV_REQUEST]) - 1 - order_base[line];
      if (n > order_worst)
        order_worst = n;
      order_base.delete(line);
      if (n > 4 * pot_entries + 4)
        fail($sformatf("the first request of entry %h (line %h) follows %0d requests of other entries, more than one round over %0d entries",
                       rq_id, line, n, 4 * pot_entries));
    end

    // Drop a request that meets an outstanding snoop of its line
    if (snoop_by_line.exists(line)) begin
      snoops[snoop_by_line[line]].requests++;
      requests_dropped++;
      note($sformatf("rq id %h line %h dropped by the home", id, line));
      if (check_s1 && snoops[snoop_by_line[line]].requests > 1)
        fail($sformatf("second request for line %h during one snoop's hold", line));
      return;
    end
    if (live.exists(id))
      fail($sformatf("request id %h is already live (line %h)", id, live[id].line));
    if (live_by_line.exists(line))
      fail($sformatf("second live request for line %h (ids %h and %h)", line, live_by_line[line], id));
    if (holds.exists(line))
      fail($sformatf("request for line %h, which the port holds granted", line));
    if (dc_owned.exists(line))
      fail($sformatf("request for line %h, which the device cache owns", line));
    r.line = line;
    r.cycle = cycle;
    r.due = cycle + gen.range(grant_min, grant_max);
    r.presented = 1'b0;
    live[id] = r;
    live_by_line[line] = id;
    requests_live++;
    note($sformatf("rq id %h line %h", id, line));

    // Snoop the lowest entries again at once, so that they keep asking
    if (resnoop_low && id % 32 < 4) begin
      again.line = line;
      again.not_before = cycle + 2;
      dsnoop_q.push_back(again);
    end
  endfunction

  function automatic void forget_ready(line_t line);
    ready_since.delete(line);
    bank_of_line.delete(line);
    passes.delete(line);
  endfunction

  // Count a granted writeback against every line of its bank that was ready, with no store to come, well before it
  function automatic void count_passes(line_t line);
    int bank;
    if (bank_of_line.exists(line)) begin
      bank = bank_of_line[line];
      foreach (bank_of_line[other]) begin
        if (other != line && bank_of_line[other] == bank && holds.exists(other) &&
            ready_since[other] + 8 < wb_cur_offer) begin
          passes[other]++;
          if (passes[other] > max_passes)
            max_passes = passes[other];
        end
      end
    end
    forget_ready(line);
  endfunction

  function automatic void on_writeback_beat();
    line_t      line;
    bit [511:0] data;
    bit [63:0]  mask;
    string      why;
    int         n;
    if (wb_budget > 0)
      wb_budget--;
    if (!wb_in_progress) begin
      wb_in_progress = 1'b1;
      wb_cur_addr = wb_addr;
      wb_cur_pinned = wb_pinned;
      wb_cur_offer = wb_offer_cycle;
      wb_data0 = wb_data;
      wb_mask0 = wb_mask;
      if (wb_stall_armed && wb_addr == wb_stall_line) begin
        wb_stall_armed = 1'b0;
        wb_stall_left = wb_stall_len;
      end
      return;
    end
    wb_in_progress = 1'b0;
    line = wb_cur_addr;
    data = {wb_data, wb_data0};
    mask = {wb_mask, wb_mask0};
    ev_total[EV_WRITEBACK]++;
    note($sformatf("wb line %h pinned %b mask %h data %h", line, wb_cur_pinned, mask, fold16(data)));
    if (wb_cur_pinned) begin
      if (pins_of(line) == 0)
        fail($sformatf("device cache: pinned write of line %h, which holds no pin", line));
      dc_pins[line]--;
      n = model.take_one(line, data, mask, wb_cur_offer - 1, why);
      if (n < 0)
        fail($sformatf("pinned write of line %h: %s", line, why));
      wb_pinned_count++;
    end
    else begin
      if (!holds.exists(line))
        fail($sformatf("device cache: granted write of line %h, which the home did not grant to this port", line));
      if (dc_owned.exists(line))
        fail($sformatf("device cache: granted write of line %h, which it already owns", line));
      n = model.take_run(line, data, mask, 1'b0, wb_cur_offer - 1, why);
      if (n < 0)
        fail($sformatf("granted write of line %h: %s", line, why));
      holds.delete(line);
      count_passes(line);
      dc_owned[line] = 1'b1;
      if (snoop_by_line.exists(line))
        snoops[snoop_by_line[line]].wb_done = cycle;
      wb_granted_count++;
    end
  endfunction

  function automatic void on_response_beat();
    snoop_t     s;
    int         id;
    bit [511:0] data;
    bit [63:0]  mask;
    string      why;
    int         n;
    id = int'(sr_id);
    s = snoops[id];
    if (!sr_in_progress && sr_data_en) begin
      sr_in_progress = 1'b1;
      sr_cur_id = id;
      sr_data0 = sr_data;
      sr_mask0 = sr_mask;
      return;
    end
    if (sr_data_en) begin
      sr_in_progress = 1'b0;
      data = {sr_data, sr_data0};
      mask = {sr_mask, sr_mask0};
      note($sformatf("sr id %h line %h data mask %h data %h", id, s.line, mask, fold16(data)));
      if (!s.held)
        fail($sformatf("data response for line %h, which the port did not hold granted", s.line));
      if (s.klass == SNOOP_WB)
        fail($sformatf("data response for line %h, which was writing back", s.line));
      if (s.wb_done >= 0)
        fail($sformatf("data response for line %h, which was also written back in cycle %0d", s.line, s.wb_done));
      n = model.take_run(s.line, data, mask, 1'b1, s.cycle, why);
      if (n < 0)
        fail($sformatf("data response for line %h: %s", s.line, why));
      holds.delete(s.line);
      forget_ready(s.line);
      snoops_data++;
      if (s.klass == SNOOP_HELD)
        resolve_held(s.serial, 1'b1);
    end
    else begin
      note($sformatf("sr id %h line %h no data", id, s.line));
      if (s.held && s.wb_done < 0)
        fail($sformatf("response without data for line %h, which the port held granted and did not write back",
                       s.line));
      snoops_nodata++;
      if (s.klass == SNOOP_HELD)
        resolve_held(s.serial, 1'b0);
    end
    snoops.delete(id);
    snoop_by_line.delete(s.line);
    sn_busy_id[id] = 1'b0;
  endfunction

  function automatic void on_query();
    query_t q;
    foreach (query_q[i])
      if (query_q[i].line == oq_addr)
        fail($sformatf("second query for line %h before the answer to the first", oq_addr));
    if (holds.exists(oq_addr) && !snoop_by_line.exists(oq_addr))
      fail($sformatf("query for line %h, whose entry is granted or writing back", oq_addr));
    if (live_by_line.exists(oq_addr))
      fail($sformatf("query for line %h, whose entry has a live request", oq_addr));
    q.line = oq_addr;
    q.due = cycle + gen.range(answer_min, answer_max);
    query_q.push_back(q);
  endfunction

  function automatic void on_answer();
    query_t q;
    q = query_q.pop_front();
    oa_presenting = 1'b0;
    if (oa_owned) begin
      if (!dc_pins.exists(q.line))
        dc_pins[q.line] = 0;
      dc_pins[q.line]++;
      answers_owned++;
    end
    note($sformatf("oa line %h owned %b", q.line, oa_owned));
  endfunction

  // Drive the neighbours for the next cycle

  function automatic bit draw(int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return gen.chance(percent);
  endfunction

  function automatic int free_snoop_id();
    int id;
    id = gen.range(0, 255);
    for (int i = 0; i < 256; i++) begin
      if (!sn_busy_id[(id + i) % 256])
        return (id + i) % 256;
    end
    return -1;
  endfunction

  function automatic bit snoop_allowed(line_t line);
    return !snoop_by_line.exists(line);
  endfunction

  function automatic bit grant_allowed(int id);
    line_t line;
    line = live[id].line;
    return !snoop_by_line.exists(line) && !(sn_present_valid && sn_present_line == line);
  endfunction

  function automatic void drive_stores(bit stopped);
    store_line_t s;
    bit          present;
    if (st_valid && st_ready) begin
      if (st_beat == 0)
        st_beat = 1;
      else begin
        st_beat = 0;
        void'(store_q.pop_front());
      end
    end
    if (auto_stores && !stopped && store_q.size() < 4)
      auto_store();
    present = 1'b0;
    if (!stopped && store_q.size() > 0) begin
      if (st_valid && !st_ready)
        present = 1'b1;
      else
        present = draw(store_pct);
    end
    st_valid <= present;
    if (present) begin
      s = store_q[0];
      if (st_beat == 0) begin
        st_addr <= {s.line, s.first_bit5, 5'(gen.next())};
        st_data <= s.data[255:0];
        st_mask <= s.mask[31:0];
      end
      else begin
        st_addr <= {s.second_line, s.second_bit5, 5'(gen.next())};
        st_data <= s.data[511:256];
        st_mask <= s.mask[63:32];
      end
    end
  endfunction

  function automatic void drive_grants(bit stopped);
    int due_ids[$];
    int id;
    if (gt_valid && !gt_ready && !stopped)
      return;
    gt_valid <= 1'b0;
    if (stopped)
      return;
    if (dgrant_q.size() > 0 && dgrant_q[0].not_before <= cycle + 1) begin
      id = dgrant_q[0].id;
      void'(dgrant_q.pop_front());
      if (live.exists(id))
        live[id].presented = 1'b1;
      gt_valid <= 1'b1;
      gt_id <= 7'(id);
      return;
    end
    foreach (live[i])
      if (!live[i].presented && live[i].due <= cycle + 1 && grant_allowed(i) &&
          (grants_on || grant_lines.exists(live[i].line)))
        due_ids.push_back(i);
    if (due_ids.size() == 0)
      return;
    id = due_ids[gen.range(0, due_ids.size() - 1)];
    live[id].presented = 1'b1;
    gt_valid <= 1'b1;
    gt_id <= 7'(id);
  endfunction

  function automatic void drive_snoops(bit stopped, bit in_reset);
    line_t line;
    int    id;
    int    pick;
    bit    found;
    if (sn_valid && sn_ready) begin
      sn_presenting = 1'b0;
      sn_present_valid = 1'b0;
    end
    if (stopped) begin
      sn_valid <= 1'b0;
      sn_presenting = 1'b0;
      sn_present_valid = 1'b0;
      return;
    end
    if (sn_presenting)
      return;
    sn_valid <= 1'b0;
    found = 1'b0;
    if (dsnoop_q.size() > 0 && dsnoop_q[0].not_before <= cycle + 1 && !snoop_by_line.exists(dsnoop_q[0].line)) begin
      line = dsnoop_q[0].line;
      void'(dsnoop_q.pop_front());
      found = 1'b1;
    end
    else if (!in_reset && snoop_pct > 0 && gen.chance(snoop_pct)) begin
      pick = gen.range(1, snoop_absent_w + snoop_stored_w + snoop_held_w);
      if (pick <= snoop_absent_w) begin
        line = foreign_line();
        found = 1'b1;
      end
      else if (pick <= snoop_absent_w + snoop_stored_w) begin
        if (recent_lines.size() > 0) begin
          line = pick_recent();
          found = snoop_allowed(line);
        end
      end
      else if (holds.size() > 0) begin
        void'(holds.first(line));
        for (int i = gen.range(0, 7); i > 0; i--)
          if (!holds.next(line))
            void'(holds.first(line));
        found = snoop_allowed(line);
      end
    end
    if (!found)
      return;
    id = free_snoop_id();
    if (id < 0)
      return;
    sn_busy_id[id] = 1'b1;
    sn_presenting = 1'b1;
    sn_present_valid = 1'b1;
    sn_present_line = line;
    sn_valid <= 1'b1;
    sn_addr <= line;
    sn_id <= 8'(id);
  endfunction

  function automatic void drive_device(bit stopped);
    query_t q;
    bit     owned;
    line_t  line;

    // Pace writebacks, with an optional stall after one line's first beat
    if (wb_stall_left > 0) begin
      wb_stall_left--;
      wb_ready <= 1'b0;
    end
    else if (wb_budget >= 0)
      wb_ready <= (wb_budget > 0);
    else
      wb_ready <= draw(wb_ready_pct);
    oq_ready <= draw(oq_ready_pct);

    // Answer queries in order
    if (oa_presenting && !stopped)
      return;
    oa_valid <= 1'b0;
    oa_presenting = 1'b0;
    if (stopped || query_q.size() == 0 || query_q[0].due > cycle + 1)
      return;
    q = query_q[0];
    owned = dc_owned.exists(q.line);

    // Delay an owned answer that would pin the last free way of its set
    if (owned && pins_of(q.line) == 0 && pinned_lines_in_set(set_of(q.line)) >= DC_WAYS - 1) begin
      answers_delayed++;
      return;
    end
    oa_presenting = 1'b1;
    oa_line = q.line;
    oa_valid <= 1'b1;
    oa_owned <= owned;

    // Lose an unpinned line now and then, as if another agent took it
    if (lose_permille > 0 && gen.range(0, 999) < lose_permille && recent_lines.size() > 0) begin
      line = pick_recent();
      if (dc_owned.exists(line) && pins_of(line) == 0 && line != q.line) begin
        dc_owned.delete(line);
        lines_lost++;
        note($sformatf("device cache loses line %h", line));
      end
    end
  endfunction

  function automatic void drive_home_readys();
    if (rq_ready_only >= 0)
      rq_ready <= (cycle + 1 == rq_ready_only);
    else
      rq_ready <= (rq_ready_from >= 0) ? (cycle + 1 >= rq_ready_from) : draw(rq_ready_pct);
    sr_ready <= (sr_ready_from >= 0) ? (cycle + 1 >= sr_ready_from) : draw(sr_ready_pct);
  endfunction

  // Run the clk domain: monitor, model and neighbours
  always @(posedge clk) begin
    bit gt_fire;
    bit st_fire;
    bit sn_fire;
    bit rq_fire;
    bit sr_fire;
    bit wb_fire;
    bit oq_fire;
    bit oa_fire;
    bit stopped;
    int clear_at;
    if (!rst_n)
      rst_low_seen = $realtime;
    if (!finished) begin
      check_levels();

      // Judge nothing before the first reset has acted, since a netlist starts from random state
      if (rst_low >= 4)
        armed = 1'b1;
      if (!armed) begin
        prev_rq_wait = 1'b0;
        prev_sr_wait = 1'b0;
        prev_wb_wait = 1'b0;
        prev_oq_wait = 1'b0;
      end
      check_response_time();

      // Apply the transfers of this cycle, grants ahead of snoops and writebacks ahead of responses
      gt_fire = armed && gt_valid && gt_ready;
      st_fire = armed && st_valid && st_ready;
      sn_fire = armed && sn_valid && sn_ready;
      rq_fire = armed && rq_valid && rq_ready;
      sr_fire = armed && sr_valid && sr_ready;
      wb_fire = armed && wb_valid && wb_ready;
      oq_fire = armed && oq_valid && oq_ready;
      oa_fire = armed && oa_valid && oa_ready;
      if (gt_fire)
        on_grant();
      if (st_fire)
        on_store_beat();
      if (sn_fire)
        on_snoop();
      if (rq_fire)
        on_request();
      if (wb_fire)
        on_writeback_beat();
      if (sr_fire && snoops.exists(int'(sr_id)))
        on_response_beat();
      if (oq_fire)
        on_query();
      if (oa_fire)
        on_answer();

      // Remember waiting outputs
      prev_rq_wait = rq_valid && !rq_ready;
      prev_rq_addr = rq_addr;
      prev_rq_id = rq_id;
      prev_sr_wait = sr_valid && !sr_ready;
      prev_sr_id = sr_id;
      prev_sr_data_en = sr_data_en;
      prev_sr_last = sr_last;
      prev_sr_data = sr_data;
      prev_sr_mask = sr_mask;
      prev_wb_wait = wb_valid && !wb_ready;
      prev_wb_addr = wb_addr;
      prev_wb_data = wb_data;
      prev_wb_mask = wb_mask;
      prev_wb_last = wb_last;
      prev_wb_pinned = wb_pinned;
      prev_oq_wait = oq_valid && !oq_ready;
      prev_oq_addr = oq_addr;

      // Discard this port's traffic once the reset has acted
      clear_at = reset_bypass ? 2 : 3;
      if (rst_low == clear_at)
        discard_all();

      // Drive the neighbours; they drop what is in flight once the reset has acted, and offer no grant, answer or
      // random snoop until it ends
      stopped = rst_low == clear_at;
      drive_stores(stopped);
      drive_grants(stopped || rst_low > clear_at);
      drive_snoops(stopped, rst_low > clear_at || (rst_high >= 1 && rst_high <= 2));
      drive_device(stopped || rst_low > clear_at);
      drive_home_readys();

      if (cycle >= cycle_limit)
        fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      cycle = cycle + 1;
    end
  end

  // Run the register-port master
  always @(posedge reg_clk) begin
    bit quiet;
    reg_cycle = reg_cycle + 1;
    if (!reg_rst_n) begin
      reg_low++;
      reg_high = 0;
      if (reg_low == 1)
        reg_bypass = test_mode;
    end
    else begin
      reg_high++;
      reg_low = 0;
    end
    quiet = reg_low >= (reg_bypass ? 2 : 4);
    if (!finished) begin
      if (quiet && rg_ack)
        fail("rg_ack is high in register-port reset");

      // Abandon a transfer in reset
      if (!reg_rst_n) begin
        if (reg_state != 0) begin
          reg_oks[reg_ticket_cur] = 1'b0;
          reg_results[reg_ticket_cur] = '0;
          reg_busy = 1'b0;
          note("register transfer abandoned by its reset");
        end
        reg_state = 0;
        rg_req <= 1'b0;
      end
      else begin
        case (reg_state)
          0: begin
            if (rg_ack && reg_high > 2)
              fail("rg_ack is high with no transfer");
            if (reg_start && reg_high >= 2) begin
              reg_start = 1'b0;
              reg_raise_edge = reg_cycle;
              reg_timed = reg_high >= 8 && period_ns > 1.16 && period_ns < 1.19;
              rg_req <= 1'b1;
              rg_we <= reg_op_we;
              rg_addr <= reg_op_addr;
              rg_wdata <= reg_op_wdata;
              reg_req_cycle = cycle;
              reg_req_clears = clear_count;
              for (int k = 0; k < 5; k++)
                reg_req_ev[k] = ev_total[k];
              reg_wait = 0;
              reg_state = 1;
            end
          end
          1: begin
            // Time the acknowledge unless a main reset meets the transfer at or after the edge that samples rg_req
            if (reg_cycle == reg_raise_edge + 1)
              reg_first_sample = $realtime;
            if (!rst_n || rst_low_seen >= reg_first_sample - 0.001)
              reg_timed = 1'b0;
            if (rg_ack) begin
              if (reg_timed && reg_cycle - reg_raise_edge != 6)
                fail($sformatf("rg_ack rose at edge %0d, counting as the first the edge that sampled rg_req high",
                               reg_cycle - reg_raise_edge - 1));
              reg_lower_edge = reg_cycle;
              reg_result = rg_rdata;
              reg_ack_cycle = cycle;
              for (int k = 0; k < 5; k++)
                reg_ack_ev[k] = ev_total[k];
              if (rg_we && rg_rdata != 0)
                fail($sformatf("rg_rdata %h with the acknowledge of a write", rg_rdata));
              rg_req <= 1'b0;
              reg_wait = 0;
              reg_state = 2;
            end
            else begin
              reg_wait = rst_n ? reg_wait + 1 : 0;
              if (reg_wait > 60)
                fail($sformatf("register access to %h has no acknowledge after %0d reg_clk cycles", rg_addr,
                               reg_wait));
            end
          end
          default: begin
            if (!rg_ack) begin
              if (reg_cycle - reg_lower_edge != 3)
                fail($sformatf("rg_ack fell at edge %0d, counting as the first the edge that sampled rg_req low",
                               reg_cycle - reg_lower_edge - 1));
              if (reg_timed)
                reg_timed_count++;
              reg_state = 0;
              reg_oks[reg_ticket_cur] = 1'b1;
              reg_results[reg_ticket_cur] = reg_result;
              reg_busy = 1'b0;
              reg_accesses++;
            end
            else begin
              if (rg_rdata != reg_result)
                fail("rg_rdata changed while rg_ack was high");
              reg_wait++;
              if (reg_wait > 60 && rst_n)
                fail("rg_ack stays high after rg_req fell");
            end
          end
        endcase
      end
    end
  end

  // Helpers

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic main_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic reg_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit done);
    int ticket;
    while (reg_busy)
      @(negedge clk);
    reg_ticket_next++;
    ticket = reg_ticket_next;
    reg_ticket_cur = ticket;
    reg_op_we = we;
    reg_op_addr = addr;
    reg_op_wdata = wdata;
    reg_busy = 1'b1;
    reg_start = 1'b1;
    while (!reg_oks.exists(ticket))
      @(negedge clk);
    rdata = reg_results[ticket];
    done = reg_oks[ticket];
    reg_results.delete(ticket);
    reg_oks.delete(ticket);
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] rdata);
    bit done;
    reg_access(1'b0, addr, 32'h0, rdata, done);
    if (!done)
      fail($sformatf("register read of %h was abandoned", addr));
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [31:0] wdata);
    bit [31:0] rdata;
    bit        done;
    reg_access(1'b1, addr, wdata, rdata, done);
    if (!done)
      fail($sformatf("register write of %h was abandoned", addr));
    if (addr[7:2] == REG_ERROR[7:2])
      exp_error = exp_error & ~wdata[2:0];
  endtask

  task automatic expect_reg(input bit [7:0] addr, input bit [31:0] value, input string what);
    bit [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata != value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, rdata, value));
  endtask

  function automatic bit [7:0] counter_addr(int k);
    return REG_STORE_LINES + 8'(4 * k);
  endfunction

  // Hold a read value to what the register must contain between the request and the acknowledge
  function automatic void judge_read(bit [7:0] addr, bit [31:0] value, string what);
    longint lo;
    longint hi;
    int     k;
    if (reg_req_clears != clear_count)
      return;
    case (addr[7:2])
      REG_ID[7:2]:
        if (value != ID_VALUE)
          fail($sformatf("%s: ID reads %h", what, value));
      REG_STATUS[7:2]:
        if (value[6:0] > 64 || value[7] || value[15:8] > 8'(4 * pot_entries) || value[31:17] != 0)
          fail($sformatf("%s: STATUS %h is out of range", what, value));
      REG_ERROR[7:2]:
        if (value != {29'h0, exp_error})
          fail($sformatf("%s: ERROR reads %h, expected %h", what, value, exp_error));
      default: begin
        if (addr >= REG_STORE_LINES && addr <= REG_WRITEBACKS + 8'd3) begin
          k = int'(addr[7:2]) - 3;
          lo = reg_req_ev[k] - base_hi[k];
          hi = reg_ack_ev[k] - base_lo[k];
          if (longint'(value) < lo || longint'(value) > hi)
            fail($sformatf("%s: counter %h reads %0d, expected %0d to %0d", what, addr, value, lo, hi));
        end
        else if (value != 0)
          fail($sformatf("%s: unmapped address %h reads %h", what, addr, value));
      end
    endcase
  endfunction

  task automatic check_counter(int k, input string what);
    bit [31:0] value;
    reg_read(counter_addr(k), value);
    judge_read(counter_addr(k), value, what);
  endtask

  task automatic check_counters(input string what);
    for (int k = 0; k < 5; k++)
      check_counter(k, what);
  endtask

  task automatic clear_counter(int k);
    reg_write(counter_addr(k), 32'(gen.next()));
    base_lo[k] = reg_req_ev[k];
    base_hi[k] = reg_ack_ev[k];
  endtask

  task automatic check_error(input string what);
    expect_reg(REG_ERROR, {29'h0, exp_error}, what);
  endtask

  // Read registers at random while traffic runs; a reset may abandon a read
  task automatic background_reads();
    bit [31:0] value;
    bit        done;
    bit [7:0]  addr;
    int        pick;
    while (bg_reads && !finished) begin
      pick = gen.range(0, 8);
      if (pick < 5)
        addr = counter_addr(pick);
      else if (pick == 5)
        addr = REG_STATUS;
      else if (pick == 6)
        addr = REG_ID;
      else if (pick == 7)
        addr = REG_ERROR;
      else
        addr = 8'(gen.range(8, 63) * 4);
      reg_access(1'b0, addr, 32'h0, value, done);
      if (done)
        judge_read(addr, value, "background read");
      bg_reads_done++;
      wait_cycles(gen.range(0, 30));
    end
  endtask

  task automatic start_background_reads();
    bg_reads = 1'b1;
    fork
      background_reads();
    join_none
  endtask

  task automatic stop_background_reads();
    bg_reads = 1'b0;
    while (reg_busy)
      @(negedge clk);
  endtask

  // Run the traffic as set, with register reads in the background
  task automatic run_with_reads(int cycles);
    start_background_reads();
    wait_cycles(cycles);
    stop_background_reads();
  endtask

  task automatic set_random_traffic();
    auto_stores = 1'b1;
    auto_owned_pct = 25;
    auto_reuse_pct = 30;
    auto_mask = MASK_MIX;
    auto_set = -1;
    store_pct = 80;
    rq_ready_pct = 85;
    sr_ready_pct = 85;
    wb_ready_pct = 85;
    oq_ready_pct = 85;
    grants_on = 1'b1;
    grant_min = 2;
    grant_max = 60;
    answer_min = 1;
    answer_max = 8;
    snoop_pct = 25;
    snoop_absent_w = 2;
    snoop_stored_w = 3;
    snoop_held_w = 2;
    lose_permille = 20;
  endtask

  task automatic set_quiet();
    auto_stores = 1'b0;
    snoop_pct = 0;
    lose_permille = 0;
    store_pct = 100;
    rq_ready_pct = 100;
    sr_ready_pct = 100;
    wb_ready_pct = 100;
    oq_ready_pct = 100;
    grants_on = 1'b1;
    grant_min = 1;
    grant_max = 8;
    answer_min = 1;
    answer_max = 3;
    wb_budget = -1;
    grant_lines.delete();
  endtask

  function automatic bit engine_idle();
    return store_q.size() == 0 && st_beat == 0 && !st_valid && model.undelivered == 0 && snoops.size() == 0 &&
           live.size() == 0 && query_q.size() == 0 && !oa_valid && pins_total() == 0 && !wb_in_progress &&
           dsnoop_q.size() == 0 && !sn_valid && dgrant_q.size() == 0 && !gt_valid;
  endfunction

  // Drain every store to its owner
  task automatic drain(input string what);
    longint start;
    set_quiet();
    start = cycle;
    while (!engine_idle()) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: not drained after 3000 cycles: %0d stores pending, %0d snoops, %0d live requests, %0d queries, %0d pins:%s",
                       what, model.undelivered, snoops.size(), live.size(), query_q.size(), pins_total(),
                       model.describe(6)));
        return;
      end
    end
    wait_cycles(6);
    if (rq_valid || sr_valid || wb_valid || oq_valid)
      fail($sformatf("%s: a valid is high after the drain (rq %b sr %b wb %b oq %b)", what, rq_valid, sr_valid,
                     wb_valid, oq_valid));
    if (!st_ready || !sn_ready)
      fail($sformatf("%s: st_ready %b sn_ready %b after the drain", what, st_ready, sn_ready));
  endtask

  task automatic quiet_checks(input string what);
    drain(what);
    expect_reg(REG_STATUS, 32'h0, what);
    check_error(what);
    check_counters(what);
  endtask

  task automatic wait_store_q_empty();
    while (store_q.size() > 0 || st_beat != 0)
      @(negedge clk);
  endtask

  task automatic wait_live(line_t line, output int id);
    longint start;
    start = cycle;
    while (!live_by_line.exists(line)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("no request for line %h", line));
        return;
      end
    end
    id = live_by_line[line];
  endtask

  task automatic wait_rq_offer(line_t line);
    longint start;
    start = cycle;
    while (!(rq_valid && rq_addr == line)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("no request offered for line %h", line));
        return;
      end
    end
  endtask

  task automatic wait_snoops_done();
    longint start;
    start = cycle;
    while (snoops.size() > 0 || dsnoop_q.size() > 0 || sn_valid) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        fail("snoops outstanding after 3000 cycles");
        return;
      end
    end
  endtask

  task automatic wait_holds(line_t line);
    longint start;
    start = cycle;
    while (!holds.exists(line)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("line %h is never granted", line));
        return;
      end
    end
  endtask

  task automatic grant_now(int id, int offset);
    directed_grant_t g;
    g.id = id;
    g.not_before = cycle + 1 + offset;
    dgrant_q.push_back(g);
  endtask

  task automatic snoop_now(line_t line, int offset);
    directed_snoop_t s;
    s.line = line;
    s.not_before = cycle + 1 + offset;
    dsnoop_q.push_back(s);
  endtask

  // Grant a random id and let the grant land
  task automatic grant_random_id(output int id);
    id = gen.range(0, 127);
    grant_now(id, 0);
    wait_cycles(4);
  endtask

  // Store to a new line until its request is live
  task automatic new_pending_line(input int mask_kind, output line_t line, output int id);
    line = home_line();
    queue_store(line, mask_kind);
    wait_live(line, id);
  endtask

  // Store to a new line from quiet traffic, grants held
  task automatic quiet_pending_line(input int mask_kind, output line_t line, output int id);
    set_quiet();
    grants_on = 1'b0;
    new_pending_line(mask_kind, line, id);
  endtask

  // Store to a new line until rq_ offers its request
  task automatic new_offered_line(output line_t line);
    line = home_line();
    queue_store(line, MASK_MIX);
    wait_rq_offer(line);
  endtask

  // Grant a line, snoop it offset cycles later and drain
  task automatic grant_and_snoop(line_t line, int id, int offset, input string what);
    grant_now(id, 0);
    snoop_now(line, offset);
    wait_snoops_done();
    drain(what);
  endtask

  // Link a second store offset cycles after the grant, or before it when offset is negative
  task automatic store_around_grant(line_t line, int id, int offset, bit wait_for_grant);
    if (offset < 0) begin
      queue_store(line, MASK_MIX);
      wait_cycles(-offset);
      grant_now(id, 0);
    end
    else begin
      grant_now(id, 0);
      if (wait_for_grant)
        wait_holds(line);
      wait_cycles(offset);
      queue_store(line, MASK_MIX);
    end
  endtask

  function automatic int figure(int count, longint first, longint last);
    if (first < 0 || last < first)
      return 0;
    return int'((longint'(count) * 1000) / (last - first + 1));
  endfunction

  task automatic start_window();
    meas_first = -1;
    meas_last = -1;
    meas_count = 0;
  endtask

  // Reset both domains at power-up
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (gen.range(5, 7)) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(gen.range(2, 10));
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Entry sweeps

  // Allocate every entry to a fresh line and wait until each entry's request is live
  task automatic fill_entries(input string what);
    longint start;
    set_quiet();
    grants_on = 1'b0;
    line_of_id.delete();
    for (int i = 0; i < 4 * pot_entries; i++)
      queue_store(home_line(), MASK_MIX);
    start = cycle;
    while (live.size() < 4 * pot_entries || store_q.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: %0d of %0d entries have a live request", what, live.size(), 4 * pot_entries));
        return;
      end
    end
    foreach (live[id])
      line_of_id[id] = live[id].line;
    progress($sformatf("%s: every entry holds a line and has one live request", what));
  endtask

  // Wait until the given lines and every pinned store have reached their owners
  task automatic wait_delivered(input line_t lines[$], input string what);
    longint start;
    bit     busy;
    start = cycle;
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      busy = pins_total() > 0 || store_q.size() > 0;
      foreach (lines[i])
        if (model.count(lines[i]) > 0 || holds.exists(lines[i]) || snoop_by_line.exists(lines[i]))
          busy = 1'b1;
      if (busy && cycle - start > 3000) begin
        fail($sformatf("%s: lines not delivered after 3000 cycles:%s", what, model.describe(6)));
        return;
      end
    end
  endtask

  task automatic wait_pinned_in_writeback(input string what);
    longint start;
    start = cycle;
    while (!(wb_valid && wb_pinned) || store_q.size() > 0 || query_q.size() > 0 || oa_valid) begin
      @(negedge clk);
      if (cycle - start > 500) begin
        fail($sformatf("%s: no pinned line waits on wb_", what));
        return;
      end
    end
  endtask

  task automatic wait_all_held(input line_t lines[$], input string what);
    longint start;
    bit     waiting;
    start = cycle;
    waiting = 1'b1;
    while (waiting) begin
      @(negedge clk);
      waiting = 1'b0;
      foreach (lines[i])
        if (!holds.exists(lines[i]))
          waiting = 1'b1;
      if (waiting && cycle - start > 500) begin
        fail($sformatf("%s: a grant did not take effect", what));
        return;
      end
    end
  endtask

  // Pick a line that the device cache owns now; random traffic may have made it give some up
  function automatic line_t owned_line();
    line_t line;
    for (int i = 0; i < 200; i++) begin
      line = owned_pool[gen.range(0, owned_pool.size() - 1)];
      if (dc_owned.exists(line))
        return line;
    end
    foreach (owned_pool[i])
      if (dc_owned.exists(owned_pool[i]))
        return owned_pool[i];
    fail("the device cache owns no line of the pool");
    return owned_pool[0];
  endfunction

  // Clear the error bits that the bench expects, after reading them
  task automatic check_and_clear_error(input string what);
    check_error(what);
    if (exp_error != 0)
      reg_write(REG_ERROR, {29'h0, exp_error});
  endtask

  // Fill every entry with a new line while rq_ready is low, so that each waits to send its first request
  task automatic hold_every_request(output line_t lines[$]);
    set_quiet();
    grants_on = 1'b0;
    rq_ready_pct = 0;
    lines.delete();
    for (int i = 0; i < 4 * pot_entries; i++) begin
      lines.push_back(home_line());
      queue_store(lines[i], MASK_MIX);
    end
    wait_store_q_empty();
    while (query_q.size() > 0 || oa_valid)
      @(negedge clk);
    wait_cycles(20);
  endtask

  // Check that requests are picked round robin. With every entry waiting to send one, and the lowest entries of each
  // bank asking again as fast as snoops let them, no entry waits for more than one request of every other entry.
  task automatic request_order();
    line_t  lines[$];
    longint start;
    hold_every_request(lines);
    foreach (lines[i])
      order_base[lines[i]] = int'(ev_total[EV_REQUEST]);
    order_worst = 0;
    resnoop_low = 1'b1;
    rq_ready_pct = 100;
    wait_cycles(600);
    resnoop_low = 1'b0;
    rq_ready_pct = 100;
    wait_snoops_done();
    start = cycle;
    while (live.size() < 4 * pot_entries && cycle - start < 2000)
      @(negedge clk);
    if (order_base.size() > 0)
      fail($sformatf("%0d entries never sent their first request", order_base.size()));
    progress($sformatf("request order: a first request followed at most %0d requests of other entries", order_worst));
    grants_on = 1'b1;
    drain("request order");
  endtask

  // For every entry, hold its request in rq_, snoop its line and accept the request in the cycle after the snoop.
  // The home drops the request, and the entry must send it again once the response has left.
  task automatic snoop_every_offered_request();
    bit     swept[int];
    line_t  line;
    line_t  lines[$];
    int     id;
    int     dropped;
    int     missing;
    longint start;
    hold_every_request(lines);
    start = cycle;
    while (swept.size() < 4 * pot_entries && !finished) begin
      while (!rq_valid)
        @(negedge clk);
      line = rq_addr;
      id = int'(rq_id);

      // Pass an entry already swept, or one asking again, as a live request
      if (swept.exists(id) || snoop_by_line.exists(line)) begin
        rq_ready_only = cycle + 1;
        wait_cycles(2);
      end
      else begin
        dropped = requests_dropped;
        snoop_now(line, 0);
        rq_ready_only = cycle + 2;
        wait_cycles(3);
        if (requests_dropped - dropped != 1 || last_request_cycle != last_snoop_cycle + 1)
          fail($sformatf("request of entry %h: accepted in cycle %0d after its snoop in cycle %0d, %0d dropped", id,
                         last_request_cycle, last_snoop_cycle, requests_dropped - dropped));
        swept[id] = 1'b1;
      end
      if (cycle - start > 6000) begin
        fail($sformatf("requests of only %0d entries were met by snoops", swept.size()));
        return;
      end
    end
    rq_ready_only = -1;
    rq_ready_pct = 100;
    wait_snoops_done();

    // Wait for every entry to ask again
    start = cycle;
    while (live.size() < 4 * pot_entries && cycle - start < 1500)
      @(negedge clk);
    if (live.size() < 4 * pot_entries) begin
      missing = -1;
      foreach (swept[i])
        if (!live.exists(i) && missing < 0)
          missing = i;
      fail($sformatf("%0d entries never asked again after a request dropped in the cycle after its snoop, entry %h among them",
                     4 * pot_entries - live.size(), missing));
    end
    progress($sformatf("requests of %0d entries accepted in the cycle after their snoops", swept.size()));
    grants_on = 1'b1;
    drain("requests accepted after their snoops");
  endtask

  // Fill the response slots behind sr_ready low, then let responses leave while snoops keep coming, so that
  // sn_ready rises again in the cycle after a last beat frees a slot
  task automatic fill_response_slots();
    int reopened;
    int weights[3];
    set_quiet();
    weights = '{snoop_absent_w, snoop_stored_w, snoop_held_w};
    snoop_absent_w = 1;
    snoop_stored_w = 0;
    snoop_held_w = 0;
    reopened = sn_reopen_cycles;
    for (int round = 0; round < 4; round++) begin
      sr_ready_pct = 0;
      snoop_pct = 100;
      wait_cycles(30);
      sr_ready_pct = 100 - 25 * round;
      wait_cycles(120);
      snoop_pct = 0;
      sr_ready_pct = 100;
      wait_snoops_done();
    end
    snoop_absent_w = weights[0];
    snoop_stored_w = weights[1];
    snoop_held_w = weights[2];
    if (sn_reopen_cycles == reopened)
      fail("no last beat freed the slot that sn_ready waited for");
    progress($sformatf("response slots full in %0d cycles, reopened by a last beat in %0d", sn_full_cycles,
                       sn_reopen_cycles - reopened));
  endtask

  // Snoop the line of every entry while it waits for its grant; the home drops the live request, and the same
  // entry asks again once the response has left. The first half of the entries are snooped one at a time, so that
  // each request is the only one in flight, and the rest all at once.
  task automatic snoop_every_pending_entry();
    line_t  order[$];
    line_t  line;
    int     j;
    longint start;
    fill_entries("snoops of pending entries");
    foreach (line_of_id[id])
      order.push_back(line_of_id[id]);
    for (int i = order.size() - 1; i > 0; i--) begin
      j = gen.range(0, i);
      line = order[i];
      order[i] = order[j];
      order[j] = line;
    end
    foreach (order[i]) begin
      if (i < order.size() / 2) begin
        rq_ready_pct = (i % 3 == 0) ? 100 : 50;
        snoop_now(order[i], 0);
        start = cycle;
        while (live_by_line.exists(order[i]) && cycle - start < 200)
          @(negedge clk);
        while (!(live_by_line.exists(order[i]) && !rq_valid) && cycle - start < 400)
          @(negedge clk);
        wait_cycles(gen.range(3, 6));
      end
      else begin
        rq_ready_pct = 100;
        sr_ready_pct = 70;
        snoop_now(order[i], gen.range(0, 2));
      end
    end
    wait_snoops_done();
    sr_ready_pct = 100;
    start = cycle;
    while (live.size() < 4 * pot_entries && cycle - start < 1000)
      @(negedge clk);
    foreach (line_of_id[id])
      if (!live.exists(id) || live[id].line != line_of_id[id])
        fail($sformatf("entry %h did not ask again for line %h after its snoop", id, line_of_id[id]));
    progress($sformatf("every one of %0d pending entries asked again after its snoop", 4 * pot_entries));
    grants_on = 1'b1;
    drain("snoops of pending entries");
  endtask

  // Hold wb_ and queue pinned lines until one of them stays in the store queue, so that stores queued behind it
  // link but do not merge
  task automatic block_head(output line_t blockers[$]);
    bit [31:0] value;
    wb_budget = 0;
    blockers.delete();
    value = 0;
    for (int i = 0; i < 8 && value[6:0] == 0; i++) begin
      blockers.push_back(owned_line());
      queue_store(blockers[i], MASK_FULL);
      wait_store_q_empty();
      wait_cycles(12);
      if (i >= 1)
        reg_read(REG_STATUS, value);
    end
    if (value[6:0] == 0)
      fail("eight pinned lines behind a stalled wb_ leave no line in the store queue");
  endtask

  // Link a store to the entries of one index in every bank behind a blocked head, grant them, then snoop them. Each
  // answers with the stores merged so far, and asks again for the linked one.
  task automatic snoop_every_granted_entry();
    line_t lines[$];
    line_t blockers[$];
    fill_entries("snoops of granted entries");
    for (int k = 0; k < pot_entries; k++) begin
      lines.delete();
      for (int b = 0; b < 4; b++)
        lines.push_back(line_of_id[b * 32 + k]);
      block_head(blockers);
      foreach (lines[i])
        queue_store(lines[i], MASK_MIX);
      wait_store_q_empty();
      wait_cycles(8);
      for (int b = 0; b < 4; b++)
        grant_now(b * 32 + k, b);
      wait_all_held(lines, "granted entries");

      // A second grant of a granted entry sets ERROR[1] and changes nothing
      if (gen.chance(50))
        grant_now(gen.range(0, 3) * 32 + k, 0);
      wait_cycles(gen.range(0, 6));
      foreach (lines[i])
        snoop_now(lines[i], gen.range(0, 2));
      wait_snoops_done();
      foreach (lines[i])
        grant_lines[lines[i]] = 1'b1;
      wb_budget = -1;
      foreach (blockers[i])
        lines.push_back(blockers[i]);
      wait_delivered(lines, $sformatf("granted entries of index %0d", k));
      check_and_clear_error($sformatf("granted entries of index %0d", k));
    end
    progress($sformatf("every entry snooped while granted with a store linked, %0d data responses so far", snoops_data));
    grants_on = 1'b1;
    drain("snoops of granted entries");
  endtask

  // Repeat S2 on every entry. Store to the entries of one index in every bank and grant each a set number of cycles
  // after its store is queued, so that the link lands around the writeback read. The offset moves from one fill to the
  // next, and the last two fills hold wb_ with a pinned line until the stores are in.
  task automatic store_to_every_staged_entry();
    line_t  lines[$];
    line_t  blockers[$];
    int     delta;
    for (int f = 0; f < 8; f++) begin
      fill_entries($sformatf("stores to staged entries, fill %0d", f));
      for (int k = 0; k < pot_entries; k++) begin
        lines.delete();
        for (int b = 0; b < 4; b++)
          lines.push_back(line_of_id[b * 32 + k]);
        blockers.delete();
        if (f >= 6) begin
          wb_budget = 0;
          blockers.push_back(owned_line());
          queue_store(blockers[0], MASK_FULL);
          wait_pinned_in_writeback("staged entries");
          delta = gen.range(-1, 6);
        end
        else
          delta = (f + k) % 6 - 1;
        foreach (lines[i])
          queue_store(lines[i], MASK_MIX);
        for (int b = 0; b < 4; b++)
          grant_now(b * 32 + k, 3 + 2 * b + delta);
        wait_store_q_empty();
        wait_cycles(gen.range(8, 16));
        wb_budget = -1;
        foreach (blockers[i])
          lines.push_back(blockers[i]);
        wait_delivered(lines, $sformatf("staged entries of index %0d", k));
      end
      grants_on = 1'b1;
      drain("stores to staged entries");
    end
    progress("every entry stored to around its writeback read, at six offsets");
  endtask

  // Let granted lines out of wb_ one at a time; while each waits, grant its entry again, and snoop it every other
  // time
  task automatic act_on_every_writeback();
    line_t  line;
    int     in_use;
    longint start;
    bit [31:0] value;
    fill_entries("entries writing back");
    wb_budget = 0;
    in_use = 4 * pot_entries;
    for (int k = 0; k < pot_entries; k++) begin
      for (int b = 0; b < 4; b++)
        grant_now(b * 32 + k, 0);
      for (int j = 0; j < 4; j++) begin
        start = cycle;
        while (!(wb_valid && !wb_pinned && !wb_in_progress)) begin
          @(negedge clk);
          if (cycle - start > 500) begin
            fail($sformatf("writeback %0d of index %0d never offered", j, k));
            return;
          end
        end
        line = wb_addr;
        grant_now(granted_id[line], gen.range(0, 2));
        if ((j + k) % 2 == 0)
          snoop_now(line, gen.range(0, 2));
        wait_cycles(gen.range(3, 8));
        wb_budget = 2;
        while (wb_budget > 0 || wb_in_progress)
          @(negedge clk);
      end
      wait_snoops_done();
      check_and_clear_error($sformatf("entries of index %0d writing back", k));
      in_use -= 4;
      reg_read(REG_STATUS, value);
      if (value != {16'h0, 8'(in_use), 8'h0})
        fail($sformatf("STATUS %h after the writebacks of index %0d, expected %0d entries in use", value, k, in_use));
    end
    progress("every entry granted again, and half of them snooped, while writing back");
    grants_on = 1'b1;
    drain("entries writing back");
  endtask

  // Find POT_ENTRIES by grants to free entries, since ERROR[0] rather than ERROR[1] marks an index out of range
  task automatic find_entries();
    bit [31:0] value;
    int        low;
    int        high;
    int        index;
    low = 24;
    high = 32;
    probing = 1'b1;
    while (low < high) begin
      index = (low + high) / 2;
      grant_now(gen.range(0, 3) * 32 + index, 0);
      wait_cycles(4);
      reg_read(REG_ERROR, value);
      if (value == 32'h1)
        high = index;
      else if (value == 32'h2)
        low = index + 1;
      else
        fail($sformatf("ERROR reads %h after one grant to a free entry of index %0d", value, index));
      reg_write(REG_ERROR, 32'h3);
    end
    probing = 1'b0;
    exp_error = 3'b000;
    pot_entries = low;
    check_error("after the probe of POT_ENTRIES");
    progress($sformatf("grants to free entries give POT_ENTRIES = %0d", pot_entries));
  endtask

  // Tests

  task automatic sweep_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata);
    sweep_running = 1'b1;
    reg_access(we, addr, wdata, sweep_result, sweep_done);
    sweep_running = 1'b0;
  endtask

  task automatic start_sweep_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata);
    sweep_running = 1'b1;
    fork
      sweep_access(we, addr, wdata);
    join_none
    while (reg_state != 1)
      @(negedge clk);
  endtask

  task automatic wait_sweep_access();
    longint start;
    start = cycle;
    while (sweep_running) begin
      @(negedge clk);
      if (cycle - start > 4000) begin
        fail("register transfer never finished");
        return;
      end
    end
  endtask

  // Start an ERROR read and return delay cycles after its request rises
  task automatic start_error_read(int delay);
    start_sweep_access(1'b0, REG_ERROR, 32'h0);
    while (cycle < reg_req_cycle + delay)
      @(negedge clk);
  endtask

  task automatic traffic_phase(int cycles, input string what);
    set_random_traffic();
    start_background_reads();
    for (int done = 0; done < cycles; done += 500) begin
      wait_cycles((cycles - done) < 500 ? (cycles - done) : 500);
      progress($sformatf("%s: %0d store lines, %0d snoops, %0d requests, %0d grants, %0d writebacks so far", what,
                         ev_total[EV_STORE], ev_total[EV_SNOOP], ev_total[EV_REQUEST], ev_total[EV_GRANT],
                         ev_total[EV_WRITEBACK]));
    end
    stop_background_reads();
  endtask

  // Reset the main domain in mid-traffic; a store and a snoop wait at the ports for the first cycle after it
  task automatic reset_main_domain(int length);
    @(negedge clk);
    rst_n = 1'b0;
    while (rst_low <= 3)
      @(negedge clk);
    snoop_now(foreign_line(), 0);
    if (store_q.size() == 0)
      queue_store(home_line(), MASK_MIX);
    while (rst_low < length)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Leave full masks in new entries, then reset the main domain with the entries held
  task automatic reset_over_full_masks(int count, int settle);
    set_quiet();
    grants_on = 1'b0;
    for (int i = 0; i < count; i++)
      queue_store(home_line(), MASK_FULL);
    wait_store_q_empty();
    wait_cycles(settle);
    reset_main_domain(8);
    wait_cycles(4);
  endtask

  // Reset both domains together at their minimum lengths
  task automatic reset_both_domains();
    fork
      reg_reset(4);
      reset_main_domain(8);
    join
  endtask

  task automatic repeated_run(line_t line, int count, output int rate);
    set_quiet();
    grants_on = 1'b0;
    start_window();
    meas_store = 1'b1;
    for (int i = 0; i < count; i++)
      queue_store(line, MASK_RANDOM);
    wait_store_q_empty();
    meas_store = 1'b0;
    rate = figure(meas_count, meas_first, meas_last);
    progress($sformatf("repeated line %h: %0d lines in cycles %0d to %0d", line, meas_count, meas_first, meas_last));
    grants_on = 1'b1;
  endtask

  task automatic test_workload();
    int     store_figure;
    int     snoop_figure;
    int     request_figure;
    int     repeated_figure;
    longint request_count;
    longint request_cycles;
    longint start;

    // Run mixed traffic
    traffic_phase(2000, "mixed traffic");
    drain("mixed traffic");

    // Measure stores at full rate
    set_quiet();
    grant_min = 8;
    grant_max = 40;
    answer_min = 1;
    answer_max = 2;
    start_window();
    meas_store = 1'b1;
    for (int i = 0; i < 256; i++)
      queue_store(home_line(), MASK_MIX);
    wait_store_q_empty();
    meas_store = 1'b0;
    store_figure = figure(meas_count, meas_first, meas_last);
    progress($sformatf("store window: %0d lines in cycles %0d to %0d", meas_count, meas_first, meas_last));
    drain("store window");

    // Measure snoops to absent lines
    start_window();
    meas_snoop = 1'b1;
    for (int i = 0; i < 256; i++)
      snoop_now(foreign_line(), 0);
    while (dsnoop_q.size() > 0 || sn_valid)
      @(negedge clk);
    meas_snoop = 1'b0;
    snoop_figure = figure(meas_count, meas_first, meas_last);
    progress($sformatf("snoop window: %0d snoops in cycles %0d to %0d", meas_count, meas_first, meas_last));
    wait_snoops_done();

    // Measure requests from a backlog
    request_count = 0;
    request_cycles = 0;
    for (int w = 0; w < 2; w++) begin
      rq_ready_pct = 0;
      for (int i = 0; i < 124; i++)
        queue_store(home_line(), MASK_MIX);
      wait_store_q_empty();
      while (query_q.size() > 0 || oq_valid)
        @(negedge clk);
      wait_cycles(40);
      start_window();
      meas_request = 1'b1;
      rq_ready_pct = 100;
      start = cycle;
      while (meas_count < 124 && cycle - start < 1000)
        @(negedge clk);
      meas_request = 1'b0;
      if (meas_count < 124)
        fail($sformatf("request window: %0d of 124 requests left", meas_count));
      request_count += meas_count;
      request_cycles += meas_last - meas_first + 1;
      progress($sformatf("request window: %0d requests in cycles %0d to %0d", meas_count, meas_first, meas_last));
      drain("request window");
    end
    request_figure = int'((request_count * 1000) / request_cycles);

    // Measure a repeated line
    repeated_run(home_line(), 200, repeated_figure);
    drain("repeated line");

    // Run traffic to the end
    traffic_phase(1000, "closing traffic");
    quiet_checks("workload");
    $display("FIGURE store_lines_per_kcycle %0d", store_figure);
    $display("FIGURE snoops_per_kcycle %0d", snoop_figure);
    $display("FIGURE requests_per_kcycle %0d", request_figure);
    $display("FIGURE repeated_line_lines_per_kcycle %0d", repeated_figure);
  endtask

  task automatic test_snoop_race();
    line_t line;
    int    id;
    int    dropped;
    longint response_cycle;

    traffic_phase(600, "random traffic");
    drain("random traffic");

    // R1, S1 and S5: a request held behind rq_ready low meets a snoop of its pending line
    for (int d = -3; d <= 3; d++) begin
      set_quiet();
      rq_ready_pct = 0;
      sr_ready_pct = 0;
      new_offered_line(line);
      wait_cycles(3);
      snoop_now(line, 0);
      while (!(snoop_by_line.exists(line) && sr_valid))
        @(negedge clk);
      wait_cycles(2);
      dropped = requests_dropped;

      // Accept the response in one cycle and the request d cycles later
      response_cycle = cycle + 3;
      sr_ready_from = response_cycle;
      rq_ready_from = response_cycle + d;
      wait_cycles(10);
      sr_ready_from = -1;
      rq_ready_from = -1;
      if (requests_dropped - dropped != (d <= 0 ? 1 : 0))
        fail($sformatf("request %0d cycles after the response: %0d requests dropped", d, requests_dropped - dropped));
      drain($sformatf("request %0d cycles after the response", d));
    end
    progress("held requests against snoop responses done");

    // Hold from the snoop's acceptance: a request waiting in rq_ is accepted in the snoop's acceptance cycle, its
    // match cycle or just after
    for (int e = 0; e <= 3; e++) begin
      set_quiet();
      rq_ready_pct = 0;
      new_offered_line(line);
      wait_cycles(2);
      dropped = requests_dropped;
      snoop_now(line, 2);
      rq_ready_from = cycle + 3 + e;
      wait_cycles(12);
      rq_ready_from = -1;
      if (requests_dropped - dropped != 1)
        fail($sformatf("request accepted %0d cycles after its snoop was not dropped", e));
      drain($sformatf("request %0d cycles after its snoop", e));
    end

    // A live request whose line is snooped: the home drops it, and the engine asks again after the response
    for (int d = 0; d <= 4; d++) begin
      quiet_pending_line(MASK_MIX, line, id);
      wait_cycles(d);
      dropped = requests_cancelled;
      snoop_now(line, 0);
      wait_snoops_done();
      if (requests_cancelled - dropped != 1)
        fail("the snoop did not meet the live request");
      wait_live(line, id);
      grants_on = 1'b1;
      drain("snoop of a line with a live request");
    end

    // A snoop around the allocation of an entry for its line: before the answer, in its match cycle, after it
    for (int o = 0; o <= 14; o++) begin
      set_quiet();
      answer_min = 6;
      answer_max = 6;
      line = home_line();
      queue_store(line, MASK_MIX);
      wait_store_q_empty();
      snoop_now(line, o - 4);
      wait_snoops_done();
      drain($sformatf("snoop %0d cycles around an allocation", o - 4));
    end
    progress("snoops around allocations done");

    // R3: a store links to a granted entry while a snoop reads it
    for (int blocked = 0; blocked < 2; blocked++) begin
      for (int a = -6; a <= 6; a += 3) begin
        for (int d = 0; d <= 10; d++) begin
          set_quiet();
          grants_on = 1'b0;
          if (blocked == 1) begin
            wb_ready_pct = 0;
            queue_store(owned_pool[gen.range(0, owned_pool.size() - 1)], MASK_MIX);
          end
          new_pending_line(MASK_MIX, line, id);
          wait_cycles(4);
          store_around_grant(line, id, a, 1'b1);
          wait_store_q_empty();
          snoop_now(line, d - 1);
          wait_cycles(12);
          wb_ready_pct = 100;
          wait_snoops_done();
          drain("link against snoop");
        end
      end
    end
    progress("links against snoops done");

    // R2: sweep a snoop across the commit that a grant starts
    for (int d = 0; d <= 12; d++) begin
      quiet_pending_line(MASK_MIX, line, id);
      wait_cycles(8);
      grant_and_snoop(line, id, d, "snoop around a commit");
    end

    // Every entry snooped while pending, and while its request waits in rq_
    snoop_every_pending_entry();
    snoop_every_offered_request();

    // Refill the response slots as they free
    fill_response_slots();

    // Snoop stored lines under random readys
    set_random_traffic();
    snoop_pct = 50;
    snoop_absent_w = 1;
    snoop_stored_w = 6;
    snoop_held_w = 3;
    rq_ready_pct = 50;
    sr_ready_pct = 60;
    run_with_reads(1500);

    // Request order, with the lowest entries asking again and again
    drain("snoops of stored lines");
    request_order();
    quiet_checks("snoop_race");
  endtask

  task automatic test_grant_snoop();
    line_t line;
    int    id;
    int    same_cycle;

    traffic_phase(500, "random traffic");
    drain("random traffic");

    // Grant and snoop of one entry in one cycle, with and without a store in flight
    same_cycle = 0;
    for (int v = 0; v < 8; v++) begin
      quiet_pending_line(MASK_MIX, line, id);
      wait_cycles((v < 4) ? 10 : v - 4);
      if (v % 2 == 1)
        queue_store(line, MASK_MIX);
      grant_now(id, 0);
      snoop_now(line, 0);
      while (!snoop_by_line.exists(line))
        @(negedge clk);
      if (snoops[snoop_by_line[line]].cycle == last_grant_cycle)
        same_cycle++;
      wait_snoops_done();
      drain("grant and snoop in one cycle");
    end
    if (same_cycle < 4)
      fail($sformatf("grant and snoop met in one cycle only %0d times", same_cycle));
    progress($sformatf("grant and snoop in one cycle: %0d cases", same_cycle));

    // R3: a second store links to the entry around the cycle in which its grant and a snoop meet
    for (int w = 0; w <= 10; w++) begin
      quiet_pending_line(MASK_MIX, line, id);
      wait_cycles(6);
      queue_store(line, MASK_MIX);
      wait_cycles(w);
      grant_and_snoop(line, id, 0, "link around a grant and snoop");
    end

    // S3: the snoop follows the grant by a few cycles, as home rule 3 allows
    for (int d = 1; d <= 4; d++) begin
      for (int v = 0; v < 2; v++) begin
        quiet_pending_line(MASK_MIX, line, id);
        wait_cycles(3);
        if (v == 1)
          queue_store(line, MASK_MIX);
        grant_and_snoop(line, id, d, "snoop after grant");
      end
    end
    progress("snoops after grants done");

    // Every entry snooped while granted, with a store linked to it
    snoop_every_granted_entry();

    // Snoop granted lines at random
    set_random_traffic();
    snoop_pct = 50;
    snoop_held_w = 8;
    snoop_stored_w = 4;
    auto_reuse_pct = 60;
    grant_max = 20;
    run_with_reads(1200);
    quiet_checks("grant_snoop");
  endtask

  task automatic test_writeback_stall();
    line_t line;
    int    id;
    int    checked;

    // R2: the snoop lands anywhere around the commit of the writeback that the grant starts
    for (int d = 0; d <= 24; d++) begin
      quiet_pending_line(MASK_MIX, line, id);
      wait_cycles(8);
      grant_and_snoop(line, id, d, "snoop around a commit");
    end
    progress($sformatf("snoops around commits done, %0d with data", snoops_data));

    // R8: wb_ready stalls while a snoop waits for a line that is writing back; misses still answer in 5 cycles
    for (int v = 0; v < 2; v++) begin
      quiet_pending_line(MASK_MIX, line, id);
      wait_cycles(6);
      if (v == 0) begin
        wb_stall_line = line;
        wb_stall_len = 200;
        wb_stall_armed = 1'b1;
      end
      else
        wb_ready_pct = 0;
      grant_now(id, 0);
      if (v == 0) begin
        while (wb_stall_left == 0)
          @(negedge clk);
      end
      else begin
        while (!(wb_valid && wb_addr == line))
          @(negedge clk);
      end
      wait_cycles(3);
      snoop_now(line, 0);
      while (!snoop_by_line.exists(line))
        @(negedge clk);
      if (snoops[snoop_by_line[line]].klass != SNOOP_WB)
        fail("the snoop did not meet the writeback");
      checked = rule_f_checked;
      for (int i = 0; i < 40; i++)
        snoop_now(foreign_line(), 3 * i + 2);
      wait_cycles(140);
      if (rule_f_checked - checked < 35)
        fail($sformatf("only %0d misses were timed during the stall", rule_f_checked - checked));
      wb_ready_pct = 100;
      wait_snoops_done();
      drain("snoop behind a stalled writeback");
    end
    progress("stalled writebacks done");

    // S2: a new store reaches an entry whose line waits for the writeback port
    for (int blocked = 0; blocked < 3; blocked++) begin
      for (int d = -12; d <= 12; d++) begin
        quiet_pending_line(MASK_MIX, line, id);
        wait_cycles(6);
        if (blocked > 0)
          wb_ready_pct = 0;
        if (blocked == 2) begin
          queue_store(owned_pool[gen.range(0, owned_pool.size() - 1)], MASK_MIX);
          wait_store_q_empty();
          wait_cycles(8);
        end
        store_around_grant(line, id, d, 1'b0);
        wait_store_q_empty();
        wait_cycles(12);
        wb_ready_pct = 100;
        drain("store to a staged line");
      end
    end
    progress("stores to staged lines done");

    // Every entry stored to while staged, then snooped or granted again while writing back
    store_to_every_staged_entry();
    act_on_every_writeback();

    // Keep every writeback source busy under a slow device cache
    set_quiet();
    auto_stores = 1'b1;
    auto_owned_pct = 15;
    auto_reuse_pct = 0;
    auto_mask = MASK_MIX;
    grant_min = 1;
    grant_max = 16;
    wb_ready_pct = 35;
    wait_cycles(3000);
    auto_stores = 1'b0;
    drain("busy writeback sources");
    progress($sformatf("busy writeback sources: a ready line was passed by at most %0d lines of its bank", max_passes));

    // Slow the device cache
    set_random_traffic();
    wb_ready_pct = 40;
    run_with_reads(1200);
    quiet_checks("writeback_stall");
  endtask

  task automatic test_reset_main();
    line_t line;
    line_t lines[$];
    line_t blockers[$];
    int    id;
    int    full;
    int    bad_id;
    int    timed;

    // Resets in mid-traffic, with accesses waiting for the first cycle after each
    for (int i = 0; i < 3; i++) begin
      set_random_traffic();
      start_background_reads();
      wait_cycles(gen.range(200, 500));
      reset_main_domain(gen.range(8, 14));
      wait_cycles(300);
      stop_background_reads();
      quiet_checks("mid-traffic reset");
    end
    progress("mid-traffic resets done");

    // Minimum length from a random state, then a register access that waits through the reset
    set_random_traffic();
    wait_cycles(gen.range(150, 400));
    reset_main_domain(8);
    check_counters("after a minimum reset");
    quiet_checks("after a minimum reset");

    // R5 after a reset: entries left with full masks, then sparse stores into them
    reset_over_full_masks(40, 30);
    set_quiet();
    grants_on = 1'b0;
    for (int i = 0; i < 40; i++)
      queue_store(home_line(), (i % 2 == 0) ? MASK_SPARSE : MASK_HALF);
    wait_store_q_empty();
    wait_cycles(30);
    grants_on = 1'b1;
    quiet_checks("sparse stores after a reset");

    // R7: every ready is held low across the reset, and no stale valid may follow it
    set_random_traffic();
    rq_ready_pct = 0;
    sr_ready_pct = 0;
    wb_ready_pct = 0;
    wait_cycles(150);
    oq_ready_pct = 0;
    wait_cycles(60);
    if (!(rq_valid && sr_valid && wb_valid))
      fail($sformatf("the outputs did not fill before the reset (rq %b sr %b wb %b oq %b)", rq_valid, sr_valid,
                     wb_valid, oq_valid));
    auto_stores = 1'b0;
    snoop_pct = 0;
    @(negedge clk);
    rst_n = 1'b0;
    while (rst_low <= 3)
      @(negedge clk);
    store_q.delete();
    wait_cycles(5);
    rst_n = 1'b1;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      if (rq_valid || sr_valid || wb_valid || oq_valid)
        fail("a stale valid follows the reset");
    end
    set_quiet();
    wait_cycles(40);
    quiet_checks("after a reset with every ready low");
    progress("reset with every ready low done");

    // Resets with data responses waiting behind sr_ready low, from granted lines whose stores wait behind a blocked head
    for (int i = 0; i < 4; i++) begin
      set_quiet();
      block_head(blockers);
      lines.delete();
      for (int j = 0; j < 6; j++) begin
        lines.push_back(home_line());
        queue_store(lines[j], MASK_MIX);
      end
      wait_all_held(lines, "lines granted before a reset");
      sr_ready_pct = 0;
      for (int j = 0; j < 5; j++)
        snoop_now(lines[j], j);
      for (int j = 0; j < 200 && !(sr_valid && sr_data_en); j++)
        @(negedge clk);
      if (!(sr_valid && sr_data_en))
        fail("no data response waits before the reset");
      wait_cycles(gen.range(0, 20));
      reset_main_domain(8 + i);
      set_quiet();
      wait_cycles(10);
      for (int j = 0; j < 3; j++) begin
        grants_on = 1'b0;
        new_pending_line(MASK_SPARSE, line, id);
        grant_and_snoop(line, id, gen.range(0, 4), "data response after a reset");
      end
      quiet_checks("after a reset with data responses waiting");
    end
    progress("resets with data responses waiting done");

    // Minimum resets with the register port idle, then transfers that start around the end of a reset
    set_quiet();
    for (int i = 0; i < 24; i++) begin
      wait_cycles(gen.range(0, 9));
      main_reset(8);
      wait_cycles(gen.range(20, 40));
    end
    for (int d = 0; d < 24; d++) begin
      fork
        main_reset(8);
        begin
          wait_cycles(d);
          if (d % 3 == 0)
            expect_reg(REG_ID, ID_VALUE, "ID read around the end of a reset");
          else if (d % 3 == 1)
            reg_write(REG_SNOOPS, 32'h0);
          else
            check_counter(EV_GRANT, "counter read around the end of a reset");
        end
      join
      wait_cycles(gen.range(4, 20));
    end

    // Read ID with rg_req first sampled in each clk cycle around the end of a minimum reset. Each step ends the
    // reset one clk cycle later against the same reg_clk edge.
    timed = reg_timed_count;
    for (int o = 0; o < 10; o++) begin
      @(negedge reg_clk);
      fork
        expect_reg(REG_ID, ID_VALUE, "ID read sampled around the end of a reset");
        begin
          repeat (o) @(negedge clk);
          main_reset(8);
        end
      join
      wait_cycles(gen.range(4, 20));
    end
    if (reg_timed_count - timed < 3)
      fail($sformatf("only %0d reads around the ends of resets were timed", reg_timed_count - timed));
    quiet_checks("transfers around the end of a reset");
    progress("resets with the register port idle and around transfers done");

    // S6: a grant accepted just before the reset must not reach the entry allocated after it
    for (int off = 0; off < 4; off++) begin
      quiet_pending_line(MASK_MIX, line, id);
      wait_cycles(5);
      if (off == 0) begin
        grant_now(id, 0);
        wait_cycles(1);
        rst_n = 1'b0;
      end
      else begin
        rst_n = 1'b0;
        grant_now(id, off - 1);
      end
      while (rst_low <= 3)
        @(negedge clk);
      line = home_line();
      queue_store(line, MASK_MIX);
      while (rst_low < 8)
        @(negedge clk);
      rst_n = 1'b1;
      wait_live(line, full);
      progress($sformatf("grant %0d cycles into the reset: old id %h, new id %h", off, id, full));
      wait_cycles(150);
      grants_on = 1'b1;
      quiet_checks("stale grant");
    end

    // A reset in each cycle of a register transfer
    set_quiet();
    grant_now(0, 0);
    wait_cycles(4);
    start_sweep_access(1'b0, REG_ERROR, 32'h0);
    wait_sweep_access();
    full = int'(cycle - reg_req_cycle);
    check_error("before the sweep");
    for (int d = 0; d <= full; d++) begin
      if (d % 2 == 0)
        grant_random_id(bad_id);
      start_error_read(d);
      rst_n = 1'b0;
      wait_cycles(8);
      rst_n = 1'b1;
      wait_sweep_access();
      if (!sweep_done)
        fail("register read abandoned by a main reset");

      // An error set before the reset may be read before it; with none, the read shows the last reset's clear
      if (d % 2 == 0 && sweep_result != 32'(error_of_id(bad_id)) && sweep_result != 32'h0)
        fail($sformatf("ERROR read across a reset %0d cycles into the transfer gives %h after a grant to id %h", d,
                       sweep_result, bad_id));
      if (d % 2 == 1 && sweep_result != 32'h0)
        fail($sformatf("ERROR reads %h after a reset %0d cycles into the transfer", sweep_result, d));
    end
    check_error("after the last reset in a transfer");
    progress($sformatf("resets in each of %0d cycles of a register transfer done", full + 1));
    quiet_checks("reset_main");
  endtask

  task automatic test_reset_reg();
    int        full;
    bit [31:0] value;
    longint    grants;

    // Register-port resets in mid-traffic; the main domain runs on
    set_random_traffic();
    start_background_reads();
    for (int i = 0; i < 4; i++) begin
      wait_cycles(gen.range(100, 400));
      reg_reset(gen.range(4, 8));
      expect_reg(REG_ID, ID_VALUE, "first access after a register-port reset");
    end
    stop_background_reads();
    quiet_checks("register-port resets in traffic");
    progress("register-port resets in traffic done");

    // Reset at minimum length
    set_random_traffic();
    start_background_reads();
    wait_cycles(gen.range(100, 300));
    reg_reset(4);
    check_counter(EV_STORE, "first access after a minimum register-port reset");
    stop_background_reads();
    quiet_checks("minimum register-port reset");

    // A reset in each reg_clk cycle of a read, then a read in the first cycle after it
    set_quiet();
    start_sweep_access(1'b0, REG_ID, 32'h0);
    full = 0;
    while (sweep_running) begin
      @(negedge reg_clk);
      full++;
    end
    for (int d = 0; d <= full + 1; d++) begin
      start_sweep_access(1'b0, REG_ID, 32'h0);
      repeat (d) @(negedge reg_clk);
      reg_reset(4);
      wait_sweep_access();
      if (sweep_done && sweep_result != ID_VALUE)
        fail($sformatf("ID read across a register-port reset gives %h", sweep_result));
      check_counter(EV_STORE, "first access after a register-port reset");
      expect_reg(REG_ID, ID_VALUE, "after a register-port reset");
    end
    progress($sformatf("register-port resets in each of %0d cycles of a read done", full + 2));

    // A reset in each reg_clk cycle of a counter clear; the clear may or may not happen
    for (int d = 0; d <= full + 1; d++) begin
      queue_store(home_line(), MASK_MIX);
      drain("store before a clear");
      grants = ev_total[EV_GRANT] - base_lo[EV_GRANT];
      start_sweep_access(1'b1, REG_GRANTS, 32'hFFFF_FFFF);
      repeat (d) @(negedge reg_clk);
      reg_reset(4);
      wait_sweep_access();
      reg_read(REG_GRANTS, value);
      if (value == 0) begin
        base_lo[EV_GRANT] = ev_total[EV_GRANT];
        base_hi[EV_GRANT] = ev_total[EV_GRANT];
      end
      else if (longint'(value) != grants)
        fail($sformatf("GRANTS reads %0d after an interrupted clear, expected 0 or %0d", value, grants));
      if (sweep_done && value != 0)
        fail("a clear that was acknowledged did not happen");
    end
    progress("register-port resets during clears done");
    quiet_checks("reset_reg");
  endtask

  task automatic test_reset_both();
    int full;
    int bad_id;

    // Both resets together at their minimum lengths from random states
    for (int i = 0; i < 3; i++) begin
      set_random_traffic();
      start_background_reads();
      wait_cycles(gen.range(150, 400));
      reset_both_domains();
      stop_background_reads();
      expect_reg(REG_ID, ID_VALUE, "first access after both resets");
      wait_cycles(200);
      quiet_checks("both resets");
    end
    progress("both resets together done");

    // The two resets apart by a random offset
    for (int i = 0; i < 3; i++) begin
      set_random_traffic();
      start_background_reads();
      wait_cycles(gen.range(100, 300));
      fork
        reg_reset(gen.range(4, 6));
        begin
          wait_cycles(gen.range(0, 40));
          reset_main_domain(gen.range(8, 12));
        end
      join
      stop_background_reads();
      wait_cycles(100);
      quiet_checks("both resets apart");
    end

    // Both resets in each cycle of a register read
    set_quiet();
    start_sweep_access(1'b0, REG_ERROR, 32'h0);
    wait_sweep_access();
    full = int'(cycle - reg_req_cycle);
    for (int d = 0; d <= full; d += 2) begin
      if (d % 4 == 0)
        grant_random_id(bad_id);
      start_error_read(d);
      reset_both_domains();
      wait_sweep_access();
      if (sweep_done && sweep_result != 32'(error_of_id(bad_id)) && sweep_result != 32'h0)
        fail($sformatf("ERROR read across both resets gives %h after a grant to id %h", sweep_result, bad_id));
      if (sweep_done && d % 4 == 2 && sweep_result != 32'h0)
        fail($sformatf("ERROR reads %h after both resets", sweep_result));
    end
    check_error("after both resets in a transfer");
    progress($sformatf("both resets across %0d cycles of a register read done", full + 1));

    // Resets in test mode pass the pins straight through
    set_random_traffic();
    wait_cycles(300);
    @(negedge clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(12);
    test_mode = 1'b0;
    wait_cycles(40);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    expect_reg(REG_ID, ID_VALUE, "after a reset in test mode");
    wait_cycles(300);
    quiet_checks("reset_both");
  endtask

  task automatic test_pinned_lines();
    int owned_stores;
    int pinned;
    int n;
    line_t line;

    // R4: runs of stores to owned lines, each of which takes and releases its own pin
    set_quiet();
    answer_min = 1;
    answer_max = 8;
    wb_ready_pct = 70;
    owned_stores = 0;
    pinned = wb_pinned_count;
    for (int i = 0; i < 60; i++) begin
      line = owned_pool[gen.range(0, 5)];
      n = gen.range(1, 4);
      for (int j = 0; j < n; j++)
        queue_store(line, MASK_MIX);
      owned_stores += n;
      if (gen.chance(30))
        queue_store(home_line(), MASK_MIX);
    end
    wait_store_q_empty();
    drain("stores to owned lines");
    if (wb_pinned_count - pinned != owned_stores)
      fail($sformatf("%0d stores to owned lines gave %0d pinned writes", owned_stores, wb_pinned_count - pinned));
    progress($sformatf("%0d stores to owned lines, each with its own pinned write", owned_stores));

    // Lines that the device cache gives up between stores
    set_quiet();
    answer_max = 6;
    wb_ready_pct = 80;
    lose_permille = 300;
    for (int i = 0; i < 60; i++) begin
      line = (i % 2 == 0) ? owned_pool[gen.range(6, 8)] : pick_recent();
      for (int j = gen.range(1, 3); j > 0; j--)
        queue_store(line, MASK_MIX);
    end
    wait_store_q_empty();
    lose_permille = 0;
    drain("stores to lines the device cache gives up");
    progress($sformatf("%0d lines given up by the device cache", lines_lost));

    // S4: one device-cache set full of pins, with granted writes to that set
    set_quiet();
    wb_ready_pct = 35;
    answer_max = 2;
    auto_stores = 1'b1;
    auto_owned_pct = 75;
    auto_reuse_pct = 0;
    auto_mask = MASK_MIX;
    auto_set = 5;
    wait_cycles(1500);
    auto_stores = 1'b0;
    auto_set = -1;
    drain("a full set");
    if (answers_delayed == 0)
      fail("the device-cache set never filled with pins");
    progress($sformatf("full set: %0d owned answers delayed", answers_delayed));

    // Store to owned lines at random
    set_random_traffic();
    auto_owned_pct = 60;
    run_with_reads(800);
    quiet_checks("pinned_lines");
  endtask

  task automatic test_errors();
    line_t     line;
    int        id;
    bit [31:0] value;
    int        entries;
    int        n;

    // ERROR[1]: a grant to an entry that is not pending
    set_quiet();
    grant_now(gen.range(0, 127), 0);
    wait_cycles(4);
    check_error("grant to a free entry");
    reg_write(REG_ERROR, 32'h0);
    check_error("write of 0 to ERROR");
    reg_write(REG_ERROR, 32'hFFFF_FFF9);
    check_error("write of ones beside the set bit");
    reg_write(REG_ERROR, 32'h2);
    check_error("clear of ERROR[1]");

    // A second grant of a granted entry
    grants_on = 1'b0;
    new_pending_line(MASK_MIX, line, id);
    grant_now(id, 0);
    grant_now(id, 1);
    wait_cycles(6);
    drain("double grant");
    check_error("double grant");
    reg_write(REG_ERROR, 32'h2);

    // A grant of an entry that has written back
    grant_now(id, 0);
    wait_cycles(4);
    check_error("grant after the writeback");
    reg_write(REG_ERROR, 32'h7);
    check_error("clear of every bit");

    // ERROR[2]: beats out of order, still written in their places of the pair
    for (int v = 0; v < 4; v++) begin
      line = home_line();
      queue_store_beats(line, make_mask(MASK_MIX), v == 0 || v == 2, v == 0 || v == 3, (v == 3) ? home_line() : line);
      wait_store_q_empty();
      drain("beats out of order");
      check_error($sformatf("beat order case %0d", v));
      reg_write(REG_ERROR, 32'h4);
      check_error("clear of ERROR[2]");
    end

    // A pair whose second transfer names another line is the first transfer's line
    line = home_line();
    queue_store_beats(line, make_mask(MASK_FULL), 1'b0, 1'b1, home_line());
    drain("second transfer with another line");
    check_error("second transfer with another line");

    // Both bits, cleared one at a time
    grant_now(gen.range(0, 127), 0);
    line = home_line();
    queue_store_beats(line, make_mask(MASK_MIX), 1'b1, 1'b1, line);
    drain("two errors");
    check_error("two errors");
    reg_write(REG_ERROR, 32'h4);
    check_error("clear of ERROR[2] alone");
    reg_write(REG_ERROR, 32'h2);
    check_error("clear of ERROR[1] alone");

    // Fill every entry and the store queue, and compare the entry count with the grant probe
    set_quiet();
    grants_on = 1'b0;
    rq_ready_pct = 0;
    for (int i = 0; i < 196; i++)
      queue_store(home_line(), MASK_SPARSE);
    n = 0;
    for (int i = 0; i < 4000 && n < 200; i++) begin
      @(negedge clk);
      n = st_ready ? 0 : n + 1;
    end
    reg_read(REG_STATUS, value);
    entries = int'(value[15:8]);
    if (entries != 4 * pot_entries)
      fail($sformatf("STATUS %h with every entry in use, while grants out of range give POT_ENTRIES = %0d", value,
                     pot_entries));
    if (196 - store_q.size() != entries + 64)
      fail($sformatf("the engine took %0d store lines with %0d entries, expected %0d", 196 - store_q.size(), entries,
                     entries + 64));
    if (value != {15'h0, 1'b1, 8'(entries), 8'd64})
      fail($sformatf("STATUS %h with every entry in use, the store queue full and requests waiting", value));
    rq_ready_pct = 100;
    while (live.size() < entries)
      @(negedge clk);
    wait_cycles(10);
    expect_reg(REG_STATUS, {16'h0, 8'(entries), 8'd64}, "every entry in use, requests sent");
    progress($sformatf("every entry in use: STATUS %h", value));

    // R9: every index out of range in every bank, while every entry waits for its grant
    if (pot_entries < 32) begin
      outputs_quiet = 1'b1;
      for (int b = 0; b < 4; b++) begin
        for (int i = pot_entries; i < 32; i++) begin
          grant_now(b * 32 + i, 0);
          wait_cycles(3);
          check_error($sformatf("grant to index %0d of bank %0d", i, b));
          reg_write(REG_ERROR, 32'h1);
        end
      end
      for (int b = 0; b < 4; b++)
        for (int i = pot_entries; i < 32; i++)
          grant_now(b * 32 + i, 0);
      wait_cycles(4 * (32 - pot_entries) + 20);
      check_error("grants out of range back to back");
      expect_reg(REG_STATUS, {16'h0, 8'(entries), 8'd64}, "after grants out of range");
      check_counters("after grants out of range");
      reg_write(REG_ERROR, 32'h1);
      outputs_quiet = 1'b0;
      progress($sformatf("grants to indices %0d to 31 in every bank set ERROR[0] alone and change nothing",
                         pot_entries));
    end
    else
      progress("POT_ENTRIES is 32, so no grant index lies out of range and ERROR[0] cannot be set");
    grants_on = 1'b1;
    drain("every entry in use");

    // ERROR[1] and ERROR[0] from every id while every entry is free
    outputs_quiet = 1'b1;
    for (int i = 0; i < 128; i++) begin
      grant_now(i, 0);
      wait_cycles(3);
      check_error($sformatf("grant to free entry %h", i));
      reg_write(REG_ERROR, 32'h3);
    end
    expect_reg(REG_STATUS, 32'h0, "after grants to every free entry");
    outputs_quiet = 1'b0;
    progress("grants to every free entry done");

    // Clear ERROR by reset
    grant_now(gen.range(0, 127), 0);
    wait_cycles(4);
    check_error("grant before a reset");
    reset_main_domain(8);
    wait_cycles(4);
    check_error("after the reset");
    quiet_checks("errors");
  endtask

  task automatic test_register_port();
    bit [31:0] value;
    bit [7:0]  addr;
    int        n;

    // Read ID at every byte offset
    expect_reg(REG_ID, ID_VALUE, "ID");
    for (int b = 1; b < 4; b++)
      expect_reg(8'(b), ID_VALUE, "ID at an unaligned address");
    reg_write(REG_ID, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");

    // Write STATUS
    expect_reg(REG_STATUS, 32'h0, "STATUS at rest");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h0, "STATUS after a write");

    // Probe unmapped addresses
    for (int a = 8; a < 64; a += gen.range(1, 5)) begin
      addr = 8'(a * 4);
      expect_reg(addr, 32'h0, "unmapped address");
      reg_write(addr, 32'(gen.next()));
      expect_reg(addr, 32'h0, "unmapped address after a write");
    end
    expect_reg(8'hFC, 32'h0, "last address");
    check_error("after unmapped writes");
    progress("identity, status and unmapped addresses done");

    // STATUS fields from states that the bench holds
    set_quiet();
    oq_ready_pct = 0;
    n = gen.range(3, 9);
    for (int i = 0; i < n; i++)
      queue_store(home_line(), MASK_MIX);
    wait_store_q_empty();
    wait_cycles(20);
    expect_reg(REG_STATUS, 32'(n), "store lines held behind a stalled query");
    oq_ready_pct = 100;
    rq_ready_pct = 0;
    grants_on = 1'b0;
    wait_cycles(40);
    expect_reg(REG_STATUS, {15'h0, 1'b1, 8'(n), 8'h0}, "entries with requests waiting");
    rq_ready_pct = 100;
    wait_cycles(20);
    expect_reg(REG_STATUS, {16'h0, 8'(n), 8'h0}, "entries waiting for grants");
    grants_on = 1'b1;
    quiet_checks("STATUS fields");
    progress("STATUS fields done");

    // Counters against the bench's counts, while traffic runs and at rest
    traffic_phase(1000, "counters in traffic");
    quiet_checks("counters at rest");

    // Counter clears, each leaving the other counters alone
    for (int k = 0; k < 5; k++) begin
      clear_counter(k);
      check_counters($sformatf("after clearing counter %h", counter_addr(k)));
    end
    traffic_phase(500, "counters after clears");
    for (int k = 0; k < 5; k++)
      clear_counter(k);
    quiet_checks("register_port");
  endtask

  task automatic test_byte_masks();
    line_t line;
    int    id;

    // Leave full masks in every entry's mask rows, then reset with the entries held
    reset_over_full_masks(128, 60);
    progress("full masks left in every entry before the reset");

    // R5: stores into every entry just after the reset, with sparse masks and empty beats
    set_quiet();
    grants_on = 1'b0;
    for (int i = 0; i < 128; i++)
      queue_store(home_line(), (i % 3 == 0) ? MASK_HALF : MASK_SPARSE);
    wait_store_q_empty();
    wait_cycles(60);
    grants_on = 1'b1;
    drain("sparse stores after the reset");
    progress("sparse stores into every entry after the reset done");

    // Entries reused after writebacks, with data responses taking some lines
    set_quiet();
    grant_min = 1;
    grant_max = 30;
    snoop_pct = 30;
    snoop_absent_w = 0;
    snoop_stored_w = 1;
    snoop_held_w = 4;
    for (int i = 0; i < 256; i++)
      queue_store((i % 4 == 3) ? pick_recent() : home_line(), (i % 2 == 0) ? MASK_HALF : MASK_SPARSE);
    wait_store_q_empty();
    drain("entries reused");
    progress($sformatf("entries reused, %0d data responses so far", snoops_data));

    // A snoop takes a granted entry before its first merge, with stale mask rows left by a reset
    for (int i = 0; i < 8; i++) begin
      reset_over_full_masks(16, 30);
      set_quiet();
      grants_on = 1'b0;
      wb_ready_pct = 0;
      queue_store(owned_pool[gen.range(0, 5)], MASK_FULL);
      queue_store(owned_pool[gen.range(6, 11)], MASK_FULL);
      new_pending_line(MASK_SPARSE, line, id);
      grant_now(id, 0);
      snoop_now(line, i % 3);
      wait_snoops_done();
      wb_ready_pct = 100;
      drain("snoop before the first merge");
    end
    progress("snoops before the first merge done");

    // Data responses with sparse masks
    for (int i = 0; i < 24; i++) begin
      set_quiet();
      grants_on = 1'b0;
      line = home_line();
      queue_store(line, MASK_SPARSE);
      queue_store(line, MASK_HALF);
      wait_live(line, id);
      wait_cycles(6);
      wb_ready_pct = 0;
      queue_store(owned_pool[0], MASK_FULL);
      wait_store_q_empty();
      wait_cycles(4);
      grant_now(id, 0);
      snoop_now(line, gen.range(0, 6));
      wait_cycles(20);
      wb_ready_pct = 100;
      wait_snoops_done();
      drain("sparse data response");
    end
    quiet_checks("byte_masks");
  endtask

  task automatic test_repeated_line();
    int    rate;
    int    id;
    line_t line;

    // R6: a run of stores to one pending line
    repeated_run(home_line(), 200, rate);
    drain("repeated pending line");
    $display("FIGURE repeated_line_lines_per_kcycle %0d", rate);

    // A run to a line granted early, so that it writes back and later stores pin it
    set_quiet();
    grant_min = 1;
    grant_max = 4;
    line = home_line();
    for (int i = 0; i < 100; i++)
      queue_store(line, MASK_RANDOM);
    wait_store_q_empty();
    drain("repeated granted line");

    // S2: a run to a granted line while the writeback port stalls, so links meet staged copies
    for (int i = 0; i < 4; i++) begin
      quiet_pending_line(MASK_RANDOM, line, id);
      wait_cycles(6);
      wb_ready_pct = 30;
      if (i % 2 == 1)
        queue_store(owned_pool[gen.range(0, owned_pool.size() - 1)], MASK_FULL);
      grant_now(id, 0);
      wait_cycles(2 * i);
      for (int j = 0; j < 30; j++)
        queue_store(line, MASK_RANDOM);
      wait_store_q_empty();
      drain("repeated line against a stalled writeback");
    end

    // Repeat an owned line
    line = owned_pool[gen.range(0, owned_pool.size() - 1)];
    for (int i = 0; i < 60; i++)
      queue_store(line, MASK_MIX);
    wait_store_q_empty();
    drain("repeated owned line");

    // Two lines in turn, with snoops of the lines during the run
    set_quiet();
    grant_min = 20;
    grant_max = 60;
    line = home_line();
    for (int i = 0; i < 120; i++)
      queue_store((i % 2 == 0) ? line : recent_lines[recent_lines.size() - 1], MASK_RANDOM);
    for (int i = 0; i < 6; i++)
      snoop_now(line, 30 * i + 20);
    wait_store_q_empty();
    drain("two repeated lines");
    quiet_checks("repeated_line");
  endtask

  // Run the selected test
  initial begin
    bit [63:0] seed64;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    verbose = $test$plusargs("verbose");
    seed64 = 64'(seed);
    for (int i = 0; i < test_name.len(); i++)
      seed64 = (seed64 * 64'd131) ^ 64'(test_name[i]);
    gen = new(seed64);
    reg_phase_ns = 1.0 + real'(gen.range(0, 800)) / 100.0;
    for (int k = 0; k < 5; k++) begin
      ev_total[k] = 0;
      base_lo[k] = 0;
      base_hi[k] = 0;
      reg_req_ev[k] = 0;
      reg_ack_ev[k] = 0;
    end
    for (int i = 0; i < 256; i++)
      sn_busy_id[i] = 1'b0;
    for (int i = 0; i < 48; i++) begin
      owned_pool.push_back({8'h22, 28'(i * 16 + 5), 4'(i % 16)});
      dc_owned[owned_pool[i]] = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      owned_set_pool.push_back({8'h23, 28'(i * 16 + 9), 4'd5});
      dc_owned[owned_set_pool[i]] = 1'b1;
    end
    $display("%s: seed %0d, clk period %0.3f ns, reg_clk period %0.1f ns", test_name, seed, period_ns,
             reg_period_ns);
    power_up();
    find_entries();
    case (test_name)
      "workload":        test_workload();
      "snoop_race":      test_snoop_race();
      "grant_snoop":     test_grant_snoop();
      "writeback_stall": test_writeback_stall();
      "reset_main":      test_reset_main();
      "reset_reg":       test_reset_reg();
      "reset_both":      test_reset_both();
      "pinned_lines":    test_pinned_lines();
      "errors":          test_errors();
      "register_port":   test_register_port();
      "byte_masks":      test_byte_masks();
      "repeated_line":   test_repeated_line();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    if (!finished) begin
      progress($sformatf("%0d cycles, %0d stores, %0d snoops (%0d with data), %0d live requests, %0d dropped, %0d cancelled, %0d pinned and %0d granted writebacks, %0d register accesses, rule F applied to %0d snoops, %0d register transfers timed",
                         cycle, ev_total[EV_STORE], ev_total[EV_SNOOP], snoops_data, requests_live, requests_dropped,
                         requests_cancelled, wb_pinned_count, wb_granted_count, reg_accesses, rule_f_checked, reg_timed_count));
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
