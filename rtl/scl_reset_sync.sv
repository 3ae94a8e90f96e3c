// Reset synchronizer with a fixed delay to the internal reset
module scl_reset_sync #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset_request,
  output logic reset
);

  logic                sync_stage1;
  logic                sync_stage2;
  logic [STAGES-3:0]   delay_stage;

  // The chain carries the pin's active-low level so that nothing sits
  // between the pin and the first stage.
  always_ff @(posedge clk) begin
    sync_stage1 <= reset_n_pin;
    sync_stage2 <= sync_stage1;
    delay_stage <= {delay_stage[STAGES-4:0], sync_stage2};
  end

  assign reset_request = !sync_stage2;
  assign reset = !delay_stage[STAGES-3];

endmodule
