// Adaptor datapath: an adaptor operation can enter in every cycle and
// reaches the post-add stage six cycles after its issue. Its operands arrive
// three cycles after issue, from the wave store, the coefficient memory and
// the sequencer's a3 register, and pass through pre-add, two multiply stages
// and post-add. The post-add results go straight to the write buffer, the a3
// pools and the probe taps.

module adaptor_datapath (
  input  logic             clk,
  input  logic             rst_n,

  // operation from the issue stage
  input  logic             issue_valid,
  input  logic             issue_ctx,
  input  logic [3:0]       issue_index,
  input  logic             issue_down,
  input  logic             issue_parallel,
  input  logic [1:0]       issue_x_mode,
  input  logic [1:0]       issue_y_mode,
  input  logic [4:0]       issue_child1,
  input  logic [4:0]       issue_child2,

  // operands in the pre-add cycle
  input  logic [23:0]      operand_x,
  input  logic [23:0]      operand_y,
  input  logic [17:0]      coefficient,
  input  logic [23:0]      wave_a3,
  input  logic [1:0][23:0] step_sample,

  // operation in the capture cycle, for the a3 read
  output logic             capture_valid,
  output logic             capture_ctx,
  output logic [3:0]       capture_index,
  output logic             capture_down,

  // incident waves of an up operation, in the pre-add cycle
  output logic             incident_valid,
  output logic             incident_ctx,
  output logic [3:0]       incident_index,
  output logic [23:0]      incident_core1,
  output logic             incident_carry1,
  output logic [23:0]      incident_core2,
  output logic             incident_carry2,

  // results in the post-add cycle
  output logic             result_valid,
  output logic             result_ctx,
  output logic [3:0]       result_index,
  output logic             result_down,
  output logic [4:0]       result_child1,
  output logic [4:0]       result_child2,
  output logic [23:0]      result_first,
  output logic [23:0]      result_second,
  output logic [1:0]       write_valid,
  output logic [1:0][7:0]  write_addr,

  output logic             active
);

  localparam logic [1:0] MODE_ZERO = 2'd0;
  localparam logic [1:0] MODE_STORED = 2'd1;
  localparam logic [1:0] MODE_NEGATED = 2'd2;

  localparam logic [23:0] MOST_NEGATIVE = 24'h800000;
  localparam logic [23:0] MOST_POSITIVE = 24'h7fffff;

  function automatic logic [23:0] saturate(input logic signed [27:0] value);
    if (value > 28'sd8388607) begin
      return MOST_POSITIVE;
    end
    if (value < -28'sd8388608) begin
      return MOST_NEGATIVE;
    end
    return value[23:0];
  endfunction

  // Operation pipeline, stage s holding the operation in cycle issue + s
  logic       valid_q    [1:6];
  logic       ctx_q      [1:6];
  logic [3:0] index_q    [1:6];
  logic       down_q     [1:6];
  logic       parallel_q [1:6];
  logic [1:0] x_mode_q   [1:3];
  logic [1:0] y_mode_q   [1:3];
  logic [4:0] child1_q   [1:6];
  logic [4:0] child2_q   [1:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 6; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[1] <= issue_valid;
      for (int s = 2; s <= 6; s++) begin
        valid_q[s] <= valid_q[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ctx_q[1] <= issue_ctx;
    index_q[1] <= issue_index;
    down_q[1] <= issue_down;
    parallel_q[1] <= issue_parallel;
    x_mode_q[1] <= issue_x_mode;
    y_mode_q[1] <= issue_y_mode;
    child1_q[1] <= issue_child1;
    child2_q[1] <= issue_child2;
    for (int s = 2; s <= 6; s++) begin
      ctx_q[s] <= ctx_q[s - 1];
      index_q[s] <= index_q[s - 1];
      down_q[s] <= down_q[s - 1];
      parallel_q[s] <= parallel_q[s - 1];
      child1_q[s] <= child1_q[s - 1];
      child2_q[s] <= child2_q[s - 1];
    end
    for (int s = 2; s <= 3; s++) begin
      x_mode_q[s] <= x_mode_q[s - 1];
      y_mode_q[s] <= y_mode_q[s - 1];
    end
  end

  assign capture_valid = valid_q[2];
  assign capture_ctx = ctx_q[2];
  assign capture_index = index_q[2];
  assign capture_down = down_q[2];

  // Operands as a core and a carry. An inductor's wave sat24(-x) is ~x plus
  // a carry that is 1 unless x is the most negative wave, so that each sum
  // below stays a single multi-operand add.
  logic [23:0] sample_q;
  logic [23:0] x_core;
  logic        x_carry;
  logic [23:0] y_core;
  logic        y_carry;

  always_ff @(posedge clk) begin
    sample_q <= step_sample[ctx_q[2]];
  end

  always_comb begin
    x_core = sample_q;
    x_carry = 1'b0;
    case (x_mode_q[3])
      MODE_ZERO:    x_core = 24'd0;
      MODE_STORED:  x_core = operand_x;
      MODE_NEGATED: begin x_core = ~operand_x; x_carry = (operand_x != MOST_NEGATIVE); end
      default:      ;
    endcase
    y_core = sample_q;
    y_carry = 1'b0;
    case (y_mode_q[3])
      MODE_ZERO:    y_core = 24'd0;
      MODE_STORED:  y_core = operand_y;
      MODE_NEGATED: begin y_core = ~operand_y; y_carry = (operand_y != MOST_NEGATIVE); end
      default:      ;
    endcase
  end

  // Pre-add: multiplicand a1 - a2 (parallel) or a3 - b3 (series down)
  logic               series_down_pre;
  logic signed [26:0] x_wide;
  logic signed [26:0] y_wide;
  logic signed [26:0] a3_wide;
  logic signed [26:0] minuend;
  logic               minuend_carry;
  logic               subtrahend_carry;
  logic signed [26:0] difference;

  assign series_down_pre = down_q[3] & ~parallel_q[3];
  assign x_wide = 27'(signed'(x_core));
  assign y_wide = 27'(signed'(y_core));
  assign a3_wide = 27'(signed'(wave_a3));
  assign minuend = series_down_pre ? a3_wide : x_wide;
  assign minuend_carry = x_carry & ~series_down_pre;
  assign subtrahend_carry = ~y_carry;
  assign difference = minuend + ~y_wide + 27'(minuend_carry) + 27'(subtrahend_carry);

  assign incident_valid = valid_q[3] & ~down_q[3];
  assign incident_ctx = ctx_q[3];
  assign incident_index = index_q[3];
  assign incident_core1 = x_core;
  assign incident_carry1 = x_carry;
  assign incident_core2 = y_core;
  assign incident_carry2 = y_carry;

  // The operands wait a cycle for the sums that only the post-add needs,
  // beside the gates that those sums take them through:
  //   left   a1 + a2 (series up), a2 (parallel up), a1 (series down),
  //          a3 + a2 - a1 (parallel down)
  //   right  a1 + a3 (series down), a3 (parallel down)
  logic [23:0] multiplicand_q;
  logic [23:0] x_core_q;
  logic        x_carry_q;
  logic [23:0] y_core_q;
  logic        y_carry_q;
  logic [23:0] a3_q;
  logic        left_x_q;
  logic        invert_x_q;
  logic        left_y_q;
  logic        left_a3_q;
  logic        right_x_q;

  always_ff @(posedge clk) begin
    multiplicand_q <= saturate(28'(difference));
    x_core_q <= x_core;
    x_carry_q <= x_carry;
    y_core_q <= y_core;
    y_carry_q <= y_carry;
    a3_q <= wave_a3;
    left_x_q <= ~parallel_q[3] | down_q[3];
    invert_x_q <= parallel_q[3] & down_q[3];
    left_y_q <= ~series_down_pre;
    left_a3_q <= parallel_q[3] & down_q[3];
    right_x_q <= series_down_pre;
  end

  // Multiply 1 also forms those sums
  logic signed [26:0] x_gated;
  logic signed [26:0] y_gated;
  logic signed [26:0] a3_gated;
  logic signed [26:0] right_x;
  logic               left_carry_x;
  logic               left_carry_y;
  logic               right_carry;
  logic signed [26:0] left_sum;
  logic signed [26:0] right_sum;

  assign x_gated = left_x_q ? (27'(signed'(x_core_q)) ^ {27{invert_x_q}}) : 27'sd0;
  assign y_gated = left_y_q ? 27'(signed'(y_core_q)) : 27'sd0;
  assign a3_gated = left_a3_q ? 27'(signed'(a3_q)) : 27'sd0;
  assign left_carry_x = left_x_q & (x_carry_q ^ invert_x_q);
  assign left_carry_y = left_y_q & y_carry_q;
  assign left_sum = x_gated + y_gated + a3_gated + 27'(left_carry_x) + 27'(left_carry_y);

  assign right_x = right_x_q ? 27'(signed'(x_core_q)) : 27'sd0;
  assign right_carry = right_x_q & x_carry_q;
  assign right_sum = 27'(signed'(a3_q)) + right_x + 27'(right_carry);

  logic signed [26:0] left_q [5:6];
  logic signed [26:0] right_q [5:6];

  // Multiply 1 and 2, p = rnd16(multiplicand * g)
  logic signed [25:0] product_q;

  coefficient_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (multiplicand_q),
    .coefficient  (coefficient),
    .rounded      (product_q)
  );

  always_ff @(posedge clk) begin
    left_q[5] <= left_sum;
    right_q[5] <= right_sum;
    left_q[6] <= left_q[5];
    right_q[6] <= right_q[5];
  end

  // Post-add: series up -left, parallel left + p and right + p, series
  // down left - p and p - right
  logic               negate_left_q;
  logic               subtract_q;
  logic signed [27:0] p_wide;
  logic signed [27:0] left_wide;
  logic signed [27:0] right_wide;
  logic signed [27:0] first_p;
  logic signed [27:0] first_sum;
  logic signed [27:0] second_sum;
  logic               first_carry;

  always_ff @(posedge clk) begin
    negate_left_q <= ~down_q[5] & ~parallel_q[5];
    subtract_q <= down_q[5] & ~parallel_q[5];
  end

  assign p_wide = 28'(product_q);
  assign left_wide = 28'(left_q[6]);
  assign right_wide = 28'(right_q[6]);
  assign first_p = negate_left_q ? 28'sd0 : (p_wide ^ {28{subtract_q}});
  assign first_carry = negate_left_q | subtract_q;
  assign first_sum = (left_wide ^ {28{negate_left_q}}) + first_p + 28'(first_carry);
  assign second_sum = p_wide + (right_wide ^ {28{subtract_q}}) + 28'(subtract_q);

  assign result_valid = valid_q[6];
  assign result_ctx = ctx_q[6];
  assign result_index = index_q[6];
  assign result_down = down_q[6];
  assign result_child1 = child1_q[6];
  assign result_child2 = child2_q[6];
  assign result_first = saturate(first_sum);
  assign result_second = saturate(second_sum);

  // Wave-store writes: b3 in the up sweep, the waves into leaves in the
  // down sweep (slot 16 + 2j + port - 1)
  logic [6:0] leaf_slot;

  assign leaf_slot = 7'd16 + {2'b00, index_q[6], 1'b0};

  always_comb begin
    if (~down_q[6]) begin
      write_valid = {1'b0, valid_q[6]};
      write_addr[0] = {ctx_q[6], 3'b000, index_q[6]};
    end else begin
      write_valid = {valid_q[6] & ~child2_q[6][4], valid_q[6] & ~child1_q[6][4]};
      write_addr[0] = {ctx_q[6], leaf_slot};
    end
    write_addr[1] = {ctx_q[6], leaf_slot | 7'd1};
  end

  assign active = issue_valid | valid_q[1] | valid_q[2] | valid_q[3] | valid_q[4] | valid_q[5]
                | valid_q[6];

endmodule
