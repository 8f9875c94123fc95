// West edge input stage. It registers the switch states and takes one source
// word at a time into a holding register, then sends it to its context's
// engine, drops it, or holds it. Two credits per context track the engine's
// sample buffer and come back with sample_free, so a word for an enabled
// context without a credit waits here with src_ready low.

module input_stage #(
  parameter int unsigned ENGINES = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // switch states
  input  logic [6*ENGINES-1:0]      sw_state,
  output logic [6*ENGINES-1:0]      sw_state_q,

  // source port
  input  logic                      src_valid,
  output logic                      src_ready,
  input  logic [3:0]                src_context,
  input  logic [23:0]               src_sample,

  // returns from the engines, one bit per context
  input  logic [2*ENGINES-1:0]      sample_free,
  input  logic [2*ENGINES-1:0]      ctx_enabled,

  // towards the spine
  output logic                      sample_valid,
  output logic [3:0]                sample_context,
  output logic [23:0]               sample_data
);

  localparam int unsigned CONTEXTS = 2 * ENGINES;

  // switch states
  always_ff @(posedge clk) begin
    sw_state_q <= sw_state;
  end

  // holding register
  logic                      src_ready_q;
  logic                      hold_valid_q;
  logic [3:0]                hold_context_q;
  logic [23:0]               hold_sample_q;
  logic [CONTEXTS-1:0][1:0]  credit_q;
  logic [15:0]               enabled_any;
  logic [15:0]               credit_any;
  logic                      accept;
  logic                      send;
  logic                      drop;
  logic                      hold_next;

  // Padded to 16 contexts, so that a word for an absent context reads as
  // disabled.
  always_comb begin
    enabled_any = '0;
    credit_any  = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      enabled_any[c] = ctx_enabled[c];
      credit_any[c]  = credit_q[c] != 2'd0;
    end
  end

  assign accept    = src_valid && src_ready_q;
  assign send      = hold_valid_q && enabled_any[hold_context_q] && credit_any[hold_context_q];
  assign drop      = hold_valid_q && !enabled_any[hold_context_q];
  assign hold_next = accept || (hold_valid_q && !send && !drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_ready_q  <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      src_ready_q  <= !hold_next;
      hold_valid_q <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_context_q <= src_context;
      hold_sample_q  <= src_sample;
    end
  end

  assign src_ready = src_ready_q;

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= {CONTEXTS{2'd2}};
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        credit_q[c] <= credit_q[c] + {1'b0, sample_free[c]} - {1'b0, send && hold_context_q == 4'(c)};
      end
    end
  end

  // sample towards the engines
  logic        sample_valid_q;
  logic [3:0]  sample_context_q;
  logic [23:0] sample_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sample_context_q <= hold_context_q;
      sample_data_q    <= hold_sample_q;
    end
  end

  assign sample_valid   = sample_valid_q;
  assign sample_context = sample_context_q;
  assign sample_data    = sample_data_q;

endmodule
