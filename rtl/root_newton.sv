// Newton solver for the nonlinear element at the root of a context. A solve
// runs two iterations on the context's piecewise-linear table, starting from
// the voltage that the context kept from its last step, and returns
// a3 = 2v - a about 20 cycles after start. Each iteration takes nine cycles
// from its granted table read and puts three products through one pipelined
// multiplier: G (a - v) while the read is under way, then I - q1 + s x, then
// the Newton step.

module root_newton (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        ctx,
  input  logic        fresh,
  input  logic [23:0] wave_in,
  input  logic [23:0] conductance,
  output logic        done,
  output logic [23:0] wave_out,
  output logic [23:0] root_v0,
  output logic [23:0] root_v1,
  output logic        table_read,
  output logic [7:0]  table_addr,
  input  logic        table_grant,
  input  logic [47:0] table_data
);

  localparam logic [23:0] MOST_POSITIVE = 24'h7fffff;
  localparam logic [23:0] MOST_NEGATIVE = 24'h800000;
  localparam logic [47:0] HALF_LSB_16 = 48'h8000;

  // Saturation to 24 bits
  function automatic logic [23:0] saturate25(input logic [24:0] value);
    if (value[24] == value[23]) begin
      return value[23:0];
    end
    return value[24] ? MOST_NEGATIVE : MOST_POSITIVE;
  endfunction

  function automatic logic [23:0] saturate26(input logic [25:0] value);
    if (value[25:23] == 3'b000 || value[25:23] == 3'b111) begin
      return value[23:0];
    end
    return value[25] ? MOST_NEGATIVE : MOST_POSITIVE;
  endfunction

  function automatic logic [23:0] saturate32(input logic [31:0] value);
    if (value[31:23] == 9'h000 || value[31:23] == 9'h1ff) begin
      return value[23:0];
    end
    return value[31] ? MOST_NEGATIVE : MOST_POSITIVE;
  endfunction

  function automatic logic [23:0] saturate48(input logic [47:0] value);
    if (value[47:23] == 25'h0 || value[47:23] == 25'h1ffffff) begin
      return value[23:0];
    end
    return value[47] ? MOST_NEGATIVE : MOST_POSITIVE;
  endfunction

  // Segment of a voltage from its top bits, floor(v / 2^17) + 64
  function automatic logic [6:0] segment_of(input logic [6:0] voltage_top);
    return {~voltage_top[6], voltage_top[5:0]};
  endfunction

  // Solve control
  logic        busy_q;
  logic        second_q;
  logic        finish_q;
  logic [3:0]  phase_q;
  logic        table_read_q;
  logic [7:0]  table_addr_q;
  logic        done_q;
  logic        ctx_q;
  logic        granted;
  logic        last_phase;

  assign granted = table_read_q & table_grant;
  assign last_phase = (phase_q == 4'd8);

  // Operands of the solve
  logic [23:0] wave_q;
  logic [23:0] conductance_q;
  logic [23:0] voltage_q;
  logic [23:0] voltage_ctx0_q;
  logic [23:0] voltage_ctx1_q;
  logic [23:0] wave_out_q;
  logic [23:0] start_voltage;
  logic [23:0] next_voltage;
  logic [23:0] root_wave;

  // Table entry and slope terms
  logic [23:0] entry_current_q;
  logic [23:0] entry_slope_q;
  logic [24:0] slope_sum_q;
  logic [4:0]  exponent_q;
  logic [5:0]  mantissa_q;
  logic        no_step_q;

  // Multiplier operands and result
  logic [23:0] mul_a_q;
  logic [23:0] mul_b_q;
  logic        mul_negate_q;
  logic [47:0] early_addend_q;
  logic [47:0] late_addend_q;
  logic [47:0] product;

  newton_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (mul_a_q),
    .multiplier   (mul_b_q),
    .negate       (mul_negate_q),
    .early_addend (early_addend_q),
    .late_addend  (late_addend_q),
    .product      (product)
  );

  // Sequencing. Phase 0 is the table request, repeated while the host slot
  // refuses it, and a start during a solve is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      second_q <= 1'b0;
      finish_q <= 1'b0;
      phase_q <= 4'd0;
      table_read_q <= 1'b0;
      table_addr_q <= 8'd0;
      done_q <= 1'b0;
      ctx_q <= 1'b0;
    end else begin
      done_q <= finish_q;
      finish_q <= 1'b0;
      if (finish_q) begin
        busy_q <= 1'b0;
      end
      if (start && !busy_q) begin
        busy_q <= 1'b1;
        second_q <= 1'b0;
        phase_q <= 4'd0;
        ctx_q <= ctx;
        table_read_q <= 1'b1;
        table_addr_q <= {ctx, segment_of(start_voltage[23:17])};
      end else if (granted) begin
        table_read_q <= 1'b0;
        phase_q <= 4'd1;
      end else if (last_phase) begin
        phase_q <= 4'd0;
        if (second_q) begin
          finish_q <= 1'b1;
        end else begin
          second_q <= 1'b1;
          table_read_q <= 1'b1;
          table_addr_q <= {ctx_q, segment_of(next_voltage[23:17])};
        end
      end else if (phase_q != 4'd0) begin
        phase_q <= phase_q + 4'd1;
      end
    end
  end

  // Voltages kept for each context
  assign start_voltage = fresh ? 24'd0 : (ctx ? voltage_ctx1_q : voltage_ctx0_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voltage_ctx0_q <= 24'd0;
      voltage_ctx1_q <= 24'd0;
      wave_out_q <= 24'd0;
    end else if (finish_q) begin
      wave_out_q <= root_wave;
      if (ctx_q) begin
        voltage_ctx1_q <= voltage_q;
      end else begin
        voltage_ctx0_q <= voltage_q;
      end
    end
  end

  // Latched operands and the running voltage
  always_ff @(posedge clk) begin
    if (start && !busy_q) begin
      wave_q <= wave_in;
      conductance_q <= conductance;
      voltage_q <= start_voltage;
    end else if (last_phase) begin
      voltage_q <= next_voltage;
    end
  end

  // Phase 0: q1 = G sat24(a - v) + 2^15 on the multiplier
  logic [24:0] difference_wide;
  logic [23:0] difference;

  assign difference_wide = {wave_q[23], wave_q} - {voltage_q[23], voltage_q};
  assign difference = saturate25(difference_wide);

  // Phase 2: table entry arrives, s x + 2^15 on the multiplier
  // Phase 3: I - q1 and d = s + G
  // Phase 4: leading one of d, giving m and the seed index u
  // Phase 5: r = sat24(I + q2 - q1) and the step product
  // Phase 8: new voltage
  logic [23:0] residual;
  logic [15:0] seed;
  logic [47:0] voltage_scaled;
  logic [47:0] rounding_ones;
  logic [4:0]  exponent;
  logic [5:0]  mantissa;

  reciprocal_seed u_seed (
    .index (mantissa_q),
    .seed  (seed)
  );

  assign residual = saturate32(product[47:16]);

  // The step product is -(r w) + v 2^m + 2^(m-1) - 1, so that its floor
  // division by 2^m is v - t exactly, with t = floor((r w + 2^(m-1)) / 2^m).
  // This leaves no subtraction after the multiplier.
  assign voltage_scaled = {{24{voltage_q[23]}}, voltage_q} << exponent_q;
  for (genvar j = 0; j < 23; j++) begin : gen_rounding
    assign rounding_ones[j] = (5'(j + 1) < exponent_q);
  end
  assign rounding_ones[47:23] = '0;

  always_ff @(posedge clk) begin
    if (table_read_q) begin
      mul_a_q <= conductance_q;
      mul_b_q <= difference;
      mul_negate_q <= 1'b0;
      early_addend_q <= HALF_LSB_16;
    end else if (phase_q == 4'd2) begin
      mul_a_q <= table_data[23:0];
      mul_b_q <= {7'd0, voltage_q[16:0]};
      mul_negate_q <= 1'b0;
      early_addend_q <= HALF_LSB_16;
    end else if (phase_q == 4'd5) begin
      mul_a_q <= residual;
      mul_b_q <= {8'd0, seed};
      mul_negate_q <= 1'b1;
      early_addend_q <= voltage_scaled | rounding_ones;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == 4'd2) begin
      entry_current_q <= table_data[47:24];
      entry_slope_q <= table_data[23:0];
    end
    if (phase_q == 4'd3) begin
      slope_sum_q <= {entry_slope_q[23], entry_slope_q} + {conductance_q[23], conductance_q};
    end
    if (phase_q == 4'd4) begin
      exponent_q <= exponent;
      mantissa_q <= mantissa;
      no_step_q <= slope_sum_q[24] | (slope_sum_q == 25'd0);
    end
  end

  // The late addend lines up I - q1 with the second stage of s x
  always_ff @(posedge clk) begin
    if (phase_q == 4'd3) begin
      late_addend_q <= {({{8{entry_current_q[23]}}, entry_current_q} - product[47:16]), 16'd0};
    end else begin
      late_addend_q <= 48'd0;
    end
  end

  // Leading one of d by normalization: d sits in bits 23:0 of a 32-bit word,
  // so m is the complement of the leading-zero count
  always_comb begin
    logic [31:0] word;
    logic [4:0]  zeros;
    word = {8'd0, slope_sum_q[23:0]};
    zeros = 5'd0;
    if (word[31:16] == 16'd0) begin
      word = word << 16;
      zeros[4] = 1'b1;
    end
    if (word[31:24] == 8'd0) begin
      word = word << 8;
      zeros[3] = 1'b1;
    end
    if (word[31:28] == 4'd0) begin
      word = word << 4;
      zeros[2] = 1'b1;
    end
    if (word[31:30] == 2'd0) begin
      word = word << 2;
      zeros[1] = 1'b1;
    end
    if (word[31] == 1'b0) begin
      word = word << 1;
      zeros[0] = 1'b1;
    end
    mantissa = word[30:25];
    exponent = ~zeros;
  end

  // New voltage
  logic signed [47:0] product_signed;
  logic        [47:0] product_shifted;

  assign product_signed = product;
  assign product_shifted = product_signed >>> exponent_q;
  assign next_voltage = no_step_q ? voltage_q : saturate48(product_shifted);

  // a3 = sat24(2v - a)
  logic [25:0] twice_less_wave;

  assign twice_less_wave = {voltage_q[23], voltage_q, 1'b0} - {{2{wave_q[23]}}, wave_q};
  assign root_wave = saturate26(twice_less_wave);

  assign done = done_q;
  assign wave_out = wave_out_q;
  assign root_v0 = voltage_ctx0_q;
  assign root_v1 = voltage_ctx1_q;
  assign table_read = table_read_q;
  assign table_addr = table_addr_q;

endmodule
