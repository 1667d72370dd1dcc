// Arms a clock domain's assertions once its reset has come and gone
module emt_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // Both flags start at 0 even from a random start, and an unknown reset takes neither branch, so
  // it leaves them at 0. Only assertions read the output, so synthesis drops the module.
  logic reset_seen = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      reset_done <= 1'b1;
    end
  end

  assign armed = reset_done;

endmodule
