// Lowest set request of one 32-entry chunk, as a one-hot mask
module emt_engine_first (
  input  logic [31:0] request,
  output logic        found,
  output logic [31:0] first
);

  logic [31:0] below;

  // requests below each position, as a prefix in five doubling steps
  always_comb begin
    below = {request[30:0], 1'b0};
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign first = request & ~below;
  assign found = |request;

endmodule
