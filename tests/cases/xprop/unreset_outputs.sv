// Stand-in rxe whose response flags miss their reset

module rxe #(
  parameter int POT_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [45:0]  st_addr,
  input  logic [255:0] st_data,
  input  logic [31:0]  st_mask,
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [39:0]  rq_addr,
  output logic [6:0]   rq_id,
  input  logic         gt_valid,
  output logic         gt_ready,
  input  logic [6:0]   gt_id,
  input  logic         sn_valid,
  output logic         sn_ready,
  input  logic [39:0]  sn_addr,
  input  logic [7:0]   sn_id,
  output logic         sr_valid,
  input  logic         sr_ready,
  output logic [7:0]   sr_id,
  output logic         sr_data_en,
  output logic [255:0] sr_data,
  output logic [31:0]  sr_mask,
  output logic         sr_last,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [39:0]  wb_addr,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_mask,
  output logic         wb_last,
  output logic         wb_pinned,
  output logic         oq_valid,
  input  logic         oq_ready,
  output logic [39:0]  oq_addr,
  input  logic         oa_valid,
  output logic         oa_ready,
  input  logic         oa_owned,
  input  logic         rg_req,
  output logic         rg_ack,
  input  logic         rg_we,
  input  logic [7:0]   rg_addr,
  input  logic [31:0]  rg_wdata,
  output logic [31:0]  rg_rdata
);

  logic rst;
  logic reg_rst;
  logic request_level;

  // Resets
  always_ff @(posedge clk) rst <= !rst_n;
  always_ff @(posedge reg_clk) reg_rst <= !reg_rst_n;

  // Readies and valids, reset
  always_ff @(posedge clk) begin
    st_ready <= !rst;
    gt_ready <= !rst;
    sn_ready <= !rst;
    oa_ready <= !rst;
    rq_valid <= 1'b0;
    wb_valid <= 1'b0;
    oq_valid <= 1'b0;
    if (rst) begin
      sr_valid <= 1'b0;
    end else if (sn_valid && sn_ready) begin
      sr_valid <= 1'b1;
      sr_id <= sn_id;
    end else if (sr_ready) begin
      sr_valid <= 1'b0;
    end
  end

  // Response flags, loaded only with a response (no reset)
  always_ff @(posedge clk) begin
    if (sn_valid && sn_ready) begin
      sr_last <= 1'b1;
      sr_data_en <= 1'b0;
    end
  end

  // Register port
  always_ff @(posedge reg_clk) begin
    request_level <= reg_rst ? 1'b0 : rg_req;
    rg_ack <= reg_rst ? 1'b0 : request_level;
    rg_rdata <= 32'h5258_4501;
  end

  assign scan_out = '0;
  assign rq_addr = '0;
  assign rq_id = '0;
  assign wb_addr = '0;
  assign wb_data = '0;
  assign wb_mask = '0;
  assign wb_last = 1'b0;
  assign wb_pinned = 1'b0;
  assign oq_addr = '0;
  assign sr_data = '0;
  assign sr_mask = '0;

endmodule
