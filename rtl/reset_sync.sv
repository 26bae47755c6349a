// ============================================================================
//  reset_sync.sv                  core reset synchronizer
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // These two flops keep an asynchronous clear, so they stay off the scan
  // chains. They are the only such flops of the design.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan test bypass
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
