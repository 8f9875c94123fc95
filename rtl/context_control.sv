// Register block and context control of an engine. It keeps the CTRL, TREE,
// STATUS, TAP and ROOT_G registers of both contexts, the source sample
// buffers and the phase counter that places the start edges and the host
// slots. At each start edge a context that is enabled, checked and due
// takes its switch set, step number, sample and taps, and starts a step
// unless the previous one is still running. A write that enables a context
// is answered only when its record check has ended, so that a write the
// host has seen end before a step begins is checked by that step's edge.

module context_control #(
  parameter int SLOT_PHASE = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // step timing
  input  logic                  step_start,
  input  logic [15:0]           step_number,
  input  logic [5:0]            sw_sets,

  // source samples
  input  logic                  sample_valid,
  input  logic                  sample_ctx,
  input  logic [23:0]           sample_data,
  output logic [1:0]            sample_free,
  output logic [1:0]            ctx_enabled,

  // register access
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [5:0]            reg_word,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_done,
  output logic                  reg_error,
  output logic [31:0]           reg_rdata,

  // host slots: the reserved cycle and two cycles before it
  output logic                  slot,
  output logic                  slot_ahead,

  // step of each context
  output logic [1:0]            step_begin,
  output logic [1:0][4:0]       tree_count,
  output logic [1:0][2:0]       switch_set,
  output logic [1:0]            first_step,
  output logic [1:0][23:0]      step_sample,
  output logic [1:0][9:0]       step_tag,
  output logic [1:0][23:0]      root_conductance,
  output logic [1:0][3:0][5:0]  tap_config,
  input  logic [1:0]            step_busy,
  input  logic [1:0]            step_end,
  input  logic [1:0][7:0]       step_length,
  input  logic [23:0]           root_v0,
  input  logic [23:0]           root_v1,

  // record check
  output logic [1:0]            check_request,
  input  logic                  check_done,
  input  logic                  check_ctx,
  input  logic                  check_pass
);

  // Phase within the step: context 1 starts 80 cycles after context 0, and
  // the low four bits count the host slots
  logic [7:0] phase_q;
  logic [1:0] start_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 8'd0;
    end else if (step_start) begin
      phase_q <= 8'd1;
    end else begin
      phase_q <= phase_q + 8'd1;
    end
  end

  assign start_edge = {phase_q == 8'd80, step_start};

  // Slot signals come from registers, a cycle after the phase that names them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      slot_ahead <= 1'b0;
    end else begin
      slot <= (phase_q[3:0] == 4'(SLOT_PHASE - 1));
      slot_ahead <= (phase_q[3:0] == 4'(SLOT_PHASE - 3));
    end
  end

  // Register decode
  logic       word_ctx;
  logic       write_ctrl;
  logic       write_tree;
  logic       write_status;
  logic       write_tap;
  logic       write_root_g;
  logic       mapped;
  logic       read_only;

  assign mapped = (reg_word < 6'd32);
  assign read_only = (reg_word[5:1] == 5'd3);
  assign write_ctrl = reg_valid & reg_write & (reg_word[5:1] == 5'd0);
  assign write_tree = reg_valid & reg_write & (reg_word[5:1] == 5'd1);
  assign write_status = reg_valid & reg_write & (reg_word[5:1] == 5'd2);
  assign write_tap = reg_valid & reg_write & (reg_word[5:3] == 3'd1);
  assign write_root_g = reg_valid & reg_write & (reg_word[5:4] == 2'd1);

  always_comb begin
    if (reg_word[5:3] == 3'd0) begin
      word_ctx = reg_word[0];
    end else if (reg_word[5:3] == 3'd1) begin
      word_ctx = reg_word[2];
    end else begin
      word_ctx = reg_word[3];
    end
  end

  // Context registers
  logic [1:0]             enable_q;
  logic [1:0][15:0]       start_step_q;
  logic [1:0][4:0]        tree_q;
  logic [1:0]             checking_q;
  logic [1:0]             checked_q;
  logic [1:0]             refused_q;
  logic                   half_armed_q;
  logic [1:0]             running_q;
  logic [1:0]             overrun_q;
  logic [1:0]             underrun_q;
  logic [1:0][7:0]        longest_q;
  logic [1:0][7:0][23:0]  root_g_q;
  logic [1:0][3:0][5:0]   tap_q;
  logic [1:0][3:0][5:0]   step_tap_q;
  logic [1:0][2:0]        set_q;
  logic [1:0][9:0]        tag_q;
  logic [1:0]             first_q;
  logic [1:0][23:0]       sample_q;

  // Sample buffers, two entries a context, oldest in entry 0
  logic [1:0][1:0][23:0]  buffer_q;
  logic [1:0][1:0]        count_q;
  logic [1:0][2:0]        owed_q;

  // Start decisions
  logic [1:0] enabling;
  logic [1:0] disabling;
  logic [1:0] due;
  logic [1:0] go;
  logic [1:0] pop;
  logic [1:0] arrival;
  logic [1:0] accept;
  logic [1:0] discard;
  logic [1:0] refusing;
  logic [1:0] flush;
  logic [1:0] check_end;

  // A context takes a sample only when one of its steps begins. While it
  // waits for START_STEP it keeps two samples and holds up a third, and a
  // refused context discards samples like a disabled one.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      enabling[k] = write_ctrl & (word_ctx == k[0]) & reg_wdata[0] & ~enable_q[k];
      disabling[k] = write_ctrl & (word_ctx == k[0]) & ~reg_wdata[0] & enable_q[k];
      // a result in the cycle of a new request belongs to an earlier check
      check_end[k] = check_done & (check_ctx == k[0]) & checking_q[k] & ~enabling[k] & ~disabling[k]
                     & ~check_request[k];
      refusing[k] = check_end[k] & ~check_pass;
      due[k] = running_q[k] | (step_number == start_step_q[k]);
    end
    go[0] = start_edge[0] & enable_q[0] & ~disabling[0] & checked_q[0] & due[0];
    go[1] = start_edge[1] & enable_q[1] & ~disabling[1] & checked_q[1] & half_armed_q & due[1];
    for (int k = 0; k < 2; k++) begin
      step_begin[k] = go[k] & ~step_busy[k];
      pop[k] = step_begin[k] & (count_q[k] != 2'd0);
      flush[k] = disabling[k] | refusing[k];
      arrival[k] = sample_valid & (sample_ctx == k[0]);
      accept[k] = arrival[k] & enable_q[k] & ~refused_q[k] & ~flush[k]
                  & (count_q[k] - 2'(pop[k]) != 2'd2);
      discard[k] = arrival[k] & ~accept[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 2'b00;
      start_step_q <= '0;
      tree_q <= '0;
      checking_q <= 2'b00;
      checked_q <= 2'b00;
      refused_q <= 2'b00;
      half_armed_q <= 1'b0;
      running_q <= 2'b00;
      overrun_q <= 2'b00;
      underrun_q <= 2'b00;
      longest_q <= '0;
      root_g_q <= '0;
      tap_q <= '0;
      step_tap_q <= '0;
      set_q <= '0;
      tag_q <= '0;
      first_q <= 2'b00;
      sample_q <= '0;
      buffer_q <= '0;
      count_q <= '0;
      owed_q <= '0;
    end else begin
      if (step_start) begin
        half_armed_q <= checked_q[1] & enable_q[1];
      end
      for (int k = 0; k < 2; k++) begin
        // enable and disable
        if (write_ctrl & (word_ctx == k[0])) begin
          start_step_q[k] <= reg_wdata[31:16];
        end
        if (enabling[k]) begin
          enable_q[k] <= 1'b1;
          checking_q[k] <= 1'b1;
        end
        if (disabling[k]) begin
          enable_q[k] <= 1'b0;
          checking_q[k] <= 1'b0;
        end
        if (enabling[k] | disabling[k]) begin
          checked_q[k] <= 1'b0;
          refused_q[k] <= 1'b0;
          running_q[k] <= 1'b0;
          if (k == 1) begin
            half_armed_q <= 1'b0;
          end
        end
        if (check_end[k]) begin
          checking_q[k] <= 1'b0;
          checked_q[k] <= check_pass;
          refused_q[k] <= ~check_pass;
        end

        // TREE while the context is disabled
        if (write_tree & (word_ctx == k[0]) & ~enable_q[k]) begin
          tree_q[k] <= reg_wdata[4:0];
        end

        // TAP and ROOT_G
        for (int t = 0; t < 4; t++) begin
          if (write_tap & (reg_word[2] == k[0]) & (reg_word[1:0] == 2'(t))) begin
            tap_q[k][t] <= {reg_wdata[8], reg_wdata[4], reg_wdata[3:0]};
          end
        end
        for (int s = 0; s < 8; s++) begin
          if (write_root_g & (reg_word[3] == k[0]) & (reg_word[2:0] == 3'(s))) begin
            root_g_q[k][s] <= reg_wdata[23:0];
          end
        end

        // step start
        // The sample of a step that is still running after its context was
        // disabled must stay, so a first step clears it only at its own edge.
        if (step_begin[k]) begin
          running_q[k] <= 1'b1;
          set_q[k] <= sw_sets[3 * k +: 3];
          tag_q[k] <= step_number[9:0];
          first_q[k] <= ~running_q[k];
          step_tap_q[k] <= tap_q[k];
          if (pop[k]) begin
            sample_q[k] <= buffer_q[k][0];
          end else if (~running_q[k]) begin
            sample_q[k] <= 24'd0;
          end
        end

        // STATUS: events win over a clear in the same cycle
        if (write_status & (word_ctx == k[0])) begin
          if (reg_wdata[8]) begin
            overrun_q[k] <= 1'b0;
          end
          if (reg_wdata[11]) begin
            underrun_q[k] <= 1'b0;
          end
        end
        if (go[k] & step_busy[k]) begin
          overrun_q[k] <= 1'b1;
        end
        if (step_begin[k] & ~pop[k]) begin
          underrun_q[k] <= 1'b1;
        end
        if (step_end[k]) begin
          if ((write_status & (word_ctx == k[0])) || step_length[k] > longest_q[k]) begin
            longest_q[k] <= step_length[k];
          end
        end else if (write_status & (word_ctx == k[0])) begin
          longest_q[k] <= 8'd0;
        end

        // sample buffer
        if (flush[k]) begin
          count_q[k] <= 2'd0;
        end else begin
          count_q[k] <= count_q[k] - 2'(pop[k]) + 2'(accept[k]);
        end
        if (pop[k]) begin
          buffer_q[k][0] <= buffer_q[k][1];
        end
        if (accept[k]) begin
          if (count_q[k] - 2'(pop[k]) == 2'd0) begin
            buffer_q[k][0] <= sample_data;
          end else begin
            buffer_q[k][1] <= sample_data;
          end
        end
        owed_q[k] <= owed_q[k] + 3'(pop[k]) + 3'(discard[k]) + (flush[k] ? 3'(count_q[k]) : 3'd0)
                   - 3'(owed_q[k] != 3'd0);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      sample_free[k] = (owed_q[k] != 3'd0);
      root_conductance[k] = root_g_q[k][set_q[k]];
    end
  end

  assign ctx_enabled = enable_q & ~refused_q;
  assign tree_count = tree_q;
  assign switch_set = set_q;
  assign first_step = first_q;
  assign step_sample = sample_q;
  assign step_tag = tag_q;
  assign tap_config = step_tap_q;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_request <= 2'b00;
    end else begin
      check_request <= enabling;
    end
  end

  // Register reads
  logic [31:0] read_value;
  logic [5:0]  tap;

  always_comb begin
    read_value = 32'd0;
    tap = 6'd0;
    case (reg_word[5:1])
      5'd0: read_value = {start_step_q[word_ctx], 15'd0, enable_q[word_ctx]};
      5'd1: read_value = {27'd0, tree_q[word_ctx]};
      5'd2: read_value = {20'd0, underrun_q[word_ctx], running_q[word_ctx], refused_q[word_ctx],
                          overrun_q[word_ctx], longest_q[word_ctx]};
      5'd3: read_value = {8'd0, word_ctx ? root_v1 : root_v0};
      default: begin
        if (reg_word[5:3] == 3'd1) begin
          tap = tap_q[reg_word[2]][reg_word[1:0]];
          read_value = {23'd0, tap[5], 3'd0, tap[4], tap[3:0]};
        end else if (reg_word[5:4] == 2'd1) begin
          read_value = {8'd0, root_g_q[reg_word[3]][reg_word[2:0]]};
        end
      end
    endcase
  end

  // Answer, held for an enabling write until its check has ended
  logic [1:0] held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 2'b00;
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      held_q <= (held_q | enabling) & ~check_end;
      reg_done <= (reg_valid & ~(|enabling)) | (|(held_q & check_end));
      reg_error <= reg_valid & (~mapped | (reg_write & read_only));
      reg_rdata <= read_value;
    end
  end

endmodule
