// Round-robin arbiter

module rxe_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic [WIDTH-1:0] grant_below;

  // Prefix OR in log depth: bit i is set when any input bit at or below i is set
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = WIDTH - 1; i >= span; i--) begin
        result[i] = result[i] | result[i - span];
      end
    end
    return result;
  endfunction

  // Prefer requests above the last grant, then wrap
  assign masked = request & above;
  assign masked_below = prefix_or(masked);
  assign plain_below = prefix_or(request);
  assign grant = (masked != '0) ? (masked & ~(masked_below << 1)) : (request & ~(plain_below << 1));
  assign any = (request != '0);
  assign grant_below = (masked != '0) ? masked_below : plain_below;

  // Move the priority to the requests strictly above the grant once it is used
  always_ff @(posedge clk) begin
    if (rst) begin
      above <= '1;
    end
    else if (advance & any) begin
      above <= {grant_below[WIDTH-2:0], 1'b0};
    end
  end

endmodule
