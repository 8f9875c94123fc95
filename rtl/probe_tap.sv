// Probe taps and the engine's probe word FIFO. Each context has four tap
// registers: the up sweep fills in the wave into the tapped port, the down
// sweep the wave out of it. When a step ends, the taps that got both waves
// are pushed into the FIFO in tap order, one a cycle, and the next step of
// that context may start as soon as its words are in the FIFO.

module probe_tap #(
  parameter int INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0][3:0][5:0]  tap_config,
  input  logic [1:0]            step_begin,
  input  logic [1:0]            step_end,
  input  logic [1:0][9:0]       step_tag,

  // waves into an up operation's ports, each as a core and a carry to add
  input  logic                  incident_valid,
  input  logic                  incident_ctx,
  input  logic [3:0]            incident_index,
  input  logic [23:0]           incident_core1,
  input  logic                  incident_carry1,
  input  logic [23:0]           incident_core2,
  input  logic                  incident_carry2,

  // waves out of a down operation's ports
  input  logic                  result_valid,
  input  logic                  result_ctx,
  input  logic [3:0]            result_index,
  input  logic                  result_down,
  input  logic [23:0]           result_first,
  input  logic [23:0]           result_second,

  output logic                  probe_valid,
  output logic [63:0]           probe_data,
  input  logic                  probe_take,
  output logic [1:0]            words_waiting
);

  localparam int DEPTH = 8;

  // Tap registers
  logic [1:0][3:0][24:0] incident_q;
  logic [1:0][3:0][23:0] reflected_q;
  logic [1:0][3:0]       have_incident_q;
  logic [1:0][3:0]       have_reflected_q;
  logic [1:0][3:0]       to_push_q;
  logic [1:0][3:0]       incident_hit;
  logic [1:0][3:0]       reflected_hit;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 4; t++) begin
        incident_hit[k][t] = incident_valid & (incident_ctx == k[0]) & tap_config[k][t][5]
                           & (tap_config[k][t][3:0] == incident_index);
        reflected_hit[k][t] = result_valid & result_down & (result_ctx == k[0])
                            & tap_config[k][t][5] & (tap_config[k][t][3:0] == result_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 4; t++) begin
        if (incident_hit[k][t]) begin
          incident_q[k][t] <= tap_config[k][t][4] ? {incident_carry2, incident_core2}
                                                  : {incident_carry1, incident_core1};
        end
        if (reflected_hit[k][t]) begin
          reflected_q[k][t] <= tap_config[k][t][4] ? result_second : result_first;
        end
      end
    end
  end

  // Word to push: context 0 first, lower tap first
  logic [7:0] pushing;
  logic       push;
  logic       push_ctx;
  logic [1:0] push_tap;
  logic       full;

  always_comb begin
    pushing = '0;
    push = 1'b0;
    push_ctx = 1'b0;
    push_tap = 2'd0;
    for (int i = 0; i < 8; i++) begin
      if (to_push_q[i / 4][i % 4] & ~push & ~full) begin
        pushing[i] = 1'b1;
        push = 1'b1;
        push_ctx = 1'(i / 4);
        push_tap = 2'(i % 4);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_incident_q <= '0;
      have_reflected_q <= '0;
      to_push_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int t = 0; t < 4; t++) begin
          if (step_begin[k]) begin
            have_incident_q[k][t] <= 1'b0;
            have_reflected_q[k][t] <= 1'b0;
          end
          if (incident_hit[k][t]) begin
            have_incident_q[k][t] <= 1'b1;
          end
          if (reflected_hit[k][t]) begin
            have_reflected_q[k][t] <= 1'b1;
          end
          if (step_end[k]) begin
            to_push_q[k][t] <= have_incident_q[k][t] & have_reflected_q[k][t];
          end else if (pushing[4 * k + t]) begin
            to_push_q[k][t] <= 1'b0;
          end
        end
      end
    end
  end

  // FIFO of words {context, tap, step, a, b}
  logic [DEPTH-1:0][60:0] fifo_q;
  logic [2:0]             head_q;
  logic [2:0]             tail_q;
  logic [3:0]             count_q;
  logic                   pop;

  assign full = (count_q == 4'(DEPTH));
  assign pop = probe_take & (count_q != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= 3'd0;
      tail_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      if (pop) begin
        head_q <= head_q + 3'd1;
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  // The carry of an inductor's negated state is added on the way in
  logic [24:0] incident_parts;
  logic [23:0] incident_wave;

  assign incident_parts = incident_q[push_ctx][push_tap];
  assign incident_wave = incident_parts[23:0] + 24'(incident_parts[24]);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[tail_q] <= {push_ctx, push_tap, step_tag[push_ctx], incident_wave,
                         reflected_q[push_ctx][push_tap]};
    end
  end

  assign probe_valid = (count_q != 4'd0);
  assign probe_data = {4'(2 * INDEX) | {3'd0, fifo_q[head_q][60]}, fifo_q[head_q][59:0]};
  assign words_waiting = {|to_push_q[1], |to_push_q[0]};

endmodule
