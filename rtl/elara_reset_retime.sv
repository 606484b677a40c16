// Reset copy that asserts and releases on clock edges, for load enables of registers it does not clear
module elara_reset_retime (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= rst_in;
    stage_2 <= stage_1;
  end

  assign rst = stage_2;

endmodule
