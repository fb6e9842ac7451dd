// Reset pin as a synchronizer's first flop sees it

module late_pin (
  input  logic formal_clock,
  input  logic clock_edge,
  input  logic late,
  input  logic pin,
  output logic seen
);

  logic sampled;
  logic was_late;
  logic take_late;

  // Keep the value of the previous edge, but never at two edges in a row, so that a change is seen at most one
  // edge late
  assign take_late = late & !was_late;
  assign seen = take_late ? sampled : pin;

  // Track the value at each edge of the synchronizer's clock
  always_ff @(posedge formal_clock) begin
    if (clock_edge) begin
      sampled <= seen;
      was_late <= take_late;
    end
  end

endmodule
