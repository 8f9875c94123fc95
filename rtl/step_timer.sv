// Step strobe every 160 core cycles and the step count

module step_timer #(
  // active clock edges from the release of rst_n to the first step start
  parameter int unsigned FIRST_START = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        step_start,
  output logic [15:0] step_number
);

  localparam int unsigned STEP_CYCLES = 160;
  localparam logic [7:0] LAST_PHASE = 8'(STEP_CYCLES - 1);
  localparam logic [7:0] RESET_PHASE = 8'(STEP_CYCLES - FIRST_START);

  logic [7:0]  phase_q;
  logic        last_q;
  logic        started_q;
  logic        step_start_q;
  logic [15:0] step_number_q;

  // last_q marks the last phase of a step, one cycle ahead of the strobe,
  // so that the step count adds from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= RESET_PHASE;
      last_q        <= 1'b0;
      started_q     <= 1'b0;
      step_start_q  <= 1'b0;
      step_number_q <= '0;
    end else begin
      phase_q      <= last_q ? '0 : phase_q + 8'd1;
      last_q       <= phase_q == LAST_PHASE - 8'd1;
      step_start_q <= last_q;
      if (last_q) begin
        started_q <= 1'b1;
      end
      // step 0 keeps the reset count
      if (last_q && started_q) begin
        step_number_q <= step_number_q + 16'd1;
      end
    end
  end

  assign step_start  = step_start_q;
  assign step_number = step_number_q;

endmodule
