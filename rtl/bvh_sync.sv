// Two-stage synchronizer for a single-bit level.
module bvh_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic data,
  output logic synced
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= RESET_VALUE;
      stage_last <= RESET_VALUE;
    end else begin
      stage_first <= data;
      stage_last <= stage_first;
    end
  end

  assign synced = stage_last;

endmodule
