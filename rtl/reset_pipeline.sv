// One register stage per reset branch, then the test-mode bypass to the pin

module reset_pipeline #(
  parameter int unsigned BRANCHES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                pin_rst_n,
  output logic [BRANCHES-1:0] rst_n_out
);

  // One flop per branch, placed at its unit, so that every branch leaves
  // reset on the same edge and the long wire is timed as a normal path.
  logic [BRANCHES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= '1;
    end
  end

  // The mux sits after the pipeline, because the pipeline flops are in the
  // scan chains and would clear the engines while zeros shift through them.
  assign rst_n_out = test_mode ? {BRANCHES{pin_rst_n}} : stage_q;

endmodule
