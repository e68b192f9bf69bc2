// Clamp of a signed value to a narrower signed range.
module jtr_saturate #(
  parameter int IN_W = 16,
  parameter int OUT_W = 10
) (
  input  logic signed [IN_W-1:0]  value,
  output logic signed [OUT_W-1:0] result
);

  localparam logic signed [IN_W-1:0] HIGH = IN_W'((1 << (OUT_W - 1)) - 1);
  localparam logic signed [IN_W-1:0] LOW = -IN_W'(1 << (OUT_W - 1));

  always_comb begin
    if (value > HIGH)
      result = HIGH[OUT_W-1:0];
    else if (value < LOW)
      result = LOW[OUT_W-1:0];
    else
      result = value[OUT_W-1:0];
  end

endmodule
