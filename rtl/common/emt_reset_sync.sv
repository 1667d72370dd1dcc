// Reset synchronizer: the pin is sampled as data, so assertion and release both take STAGES edges
module emt_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_pin_n};
  end

  assign rst_sync_n = stage[STAGES-1];

endmodule
