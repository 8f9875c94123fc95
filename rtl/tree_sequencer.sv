// Tree sequencer: runs the up sweep, root and down sweep of both contexts on
// one datapath. Each cycle it picks one ready operation, up operations before
// down ones, and in the next cycle issues it, with operand addresses from the
// record copies. An operation is ready when the results it needs come out of
// the post-add stage by its issue, which puts dependent issues 8 cycles apart.

module tree_sequencer #(
  parameter int BUFFER_ENTRIES = 10
) (
  input  logic                   clk,
  input  logic                   step_clk,
  input  logic                   rst_n,

  // context control
  input  logic [1:0]             step_begin,
  input  logic [1:0][4:0]        tree_count,
  input  logic [1:0][2:0]        switch_set,
  input  logic [1:0]             first_step,
  input  logic [1:0][23:0]       root_conductance,
  input  logic [1:0]             ctx_enabled,
  output logic [1:0]             step_busy,
  output logic [1:0]             step_end,
  output logic [1:0][7:0]        step_length,

  // record check
  input  logic [1:0]             check_request,
  output logic                   check_done,
  output logic                   check_ctx,
  output logic                   check_pass,

  // record copies, written with the program memory
  input  logic                   record_write,
  input  logic                   record_ctx,
  input  logic [3:0]             record_index,
  input  logic                   record_parallel,
  input  logic [9:0]             record_children,

  // no pick in the cycle two before a claimed host slot
  input  logic                   select_block,

  // issue
  output logic                   issue_valid,
  output logic                   issue_ctx,
  output logic [3:0]             issue_index,
  output logic                   issue_down,
  output logic                   issue_parallel,
  output logic [1:0]             issue_x_mode,
  output logic [1:0]             issue_y_mode,
  output logic [4:0]             issue_child1,
  output logic [4:0]             issue_child2,
  output logic                   read_x,
  output logic [7:0]             read_x_addr,
  output logic                   read_y,
  output logic [7:0]             read_y_addr,
  output logic                   coef_read,
  output logic [7:0]             coef_addr,

  // datapath
  input  logic                   capture_valid,
  input  logic                   capture_ctx,
  input  logic [3:0]             capture_index,
  input  logic                   capture_down,
  output logic [23:0]            wave_a3,
  input  logic                   result_valid,
  input  logic                   result_ctx,
  input  logic [3:0]             result_index,
  input  logic                   result_down,
  input  logic [4:0]             result_child1,
  input  logic [4:0]             result_child2,
  input  logic [23:0]            result_first,
  input  logic [23:0]            result_second,

  // writes done by the wave store
  input  logic [1:0]             written,
  input  logic [1:0]             written_ctx,

  // Newton unit
  output logic                   newton_start,
  output logic                   newton_ctx,
  output logic                   newton_fresh,
  output logic [23:0]            newton_wave,
  output logic [23:0]            newton_conductance,
  input  logic                   newton_done,
  input  logic [23:0]            newton_wave_out,

  // clock gate enables
  output logic                   newton_active,
  output logic                   step_active
);

  localparam logic [1:0] MODE_ZERO = 2'd0;
  localparam logic [1:0] MODE_STORED = 2'd1;
  localparam logic [1:0] MODE_NEGATED = 2'd2;
  localparam logic [1:0] MODE_SAMPLE = 2'd3;

  // The root's down operation is let go 22 cycles after the Newton start,
  // so that it takes a3 from its register at start + 25, after the latest
  // done (start + 24).
  localparam logic [4:0] ROOT_WAIT = 5'd21;

  localparam int COUNT_WIDTH = $clog2(BUFFER_ENTRIES + 1);

  function automatic logic [1:0] operand_mode(input logic adaptor, input logic [1:0] leaf,
                                              input logic first);
    if (adaptor) begin
      return MODE_STORED;
    end
    case (leaf)
      2'd0:    return MODE_ZERO;
      2'd1:    return first ? MODE_ZERO : MODE_STORED;
      2'd2:    return first ? MODE_ZERO : MODE_NEGATED;
      default: return MODE_SAMPLE;
    endcase
  endfunction

  // Position of a one-hot vector
  function automatic logic [4:0] position_of(input logic [31:0] one_hot);
    logic [4:0] position;
    position = 5'd0;
    for (int i = 0; i < 32; i++) begin
      position = position | (one_hot[i] ? 5'(i) : 5'd0);
    end
    return position;
  endfunction

  // Record copies: the kind, and the children of ports 1 and 2 as an
  // adaptor flag and an adaptor index or leaf code. They keep their
  // contents through a reset.
  logic [1:0][15:0]       parallel_q;
  logic [1:0][15:0][9:0]  children_q;

  always_ff @(posedge clk) begin
    if (record_write & ~ctx_enabled[record_ctx]) begin
      parallel_q[record_ctx][record_index] <= record_parallel;
      children_q[record_ctx][record_index] <= record_children;
    end
  end

  tree_checker u_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (check_request),
    .tree_count (tree_count),
    .children   (children_q),
    .done       (check_done),
    .done_ctx   (check_ctx),
    .pass       (check_pass)
  );

  // Step state
  logic [1:0]                   busy_q;
  logic [1:0][3:0]              root_q;
  logic [1:0][15:0]             up_pending_q;
  logic [1:0][15:0]             down_pending_q;
  logic [1:0][15:0]             b3_ready_q;
  logic [1:0]                   root_ready_q;
  logic [1:0][7:0]              cycles_q;
  logic [1:0][7:0]              last_write_q;
  logic [1:0][COUNT_WIDTH-1:0]  outstanding_q;
  logic [1:0][3:0]              in_flight_q;
  logic [COUNT_WIDTH-1:0]       committed_q;
  logic [1:0]                   step_end_q;
  logic [1:0][7:0]              step_length_q;

  // a3 pools. A child adaptor's a3 waits here until the child reads it. The
  // children that wait at one time form an antichain of the tree, which has
  // at most eight members, so eight entries a context never run out.
  logic [1:0][7:0]              a3_valid_q;
  logic [1:0][7:0][3:0]         a3_tag_q;
  logic [1:0][7:0][23:0]        a3_data_q;
  logic [23:0]                  wave_a3_q;

  // Newton unit
  logic                         newton_reserved_q;
  logic                         newton_owner_q;
  logic                         newton_busy_q;
  logic                         newton_start_q;
  logic                         newton_ctx_q;
  logic [23:0]                  newton_wave_q;
  logic [4:0]                   root_timer_q;
  logic [23:0]                  root_wave_q;

  // Picked operation
  logic                         pick_valid_q;
  logic                         pick_ctx_q;
  logic [3:0]                   pick_index_q;
  logic                         pick_down_q;

  // Issue stage: operands of the operation picked last cycle
  logic [4:0]  child1;
  logic [4:0]  child2;
  logic        parallel;
  logic        first;
  logic [6:0]  leaf_slot;
  logic [1:0]  issue_leaves;

  assign child1 = children_q[pick_ctx_q][pick_index_q][9:5];
  assign child2 = children_q[pick_ctx_q][pick_index_q][4:0];
  assign parallel = parallel_q[pick_ctx_q][pick_index_q];
  assign first = first_step[pick_ctx_q];
  assign leaf_slot = 7'd16 + {2'b00, pick_index_q, 1'b0};

  // In the first step after an enable every leaf state reads as zero
  always_comb begin
    issue_x_mode = operand_mode(child1[4], child1[1:0], first);
    if (child1[4]) begin
      read_x_addr = {pick_ctx_q, 3'b000, child1[3:0]};
    end else begin
      read_x_addr = {pick_ctx_q, leaf_slot};
    end
    if (pick_down_q & ~parallel) begin
      issue_y_mode = MODE_STORED;
      read_y_addr = {pick_ctx_q, 3'b000, pick_index_q};
    end else begin
      issue_y_mode = operand_mode(child2[4], child2[1:0], first);
      if (child2[4]) begin
        read_y_addr = {pick_ctx_q, 3'b000, child2[3:0]};
      end else begin
        read_y_addr = {pick_ctx_q, leaf_slot | 7'd1};
      end
    end
  end

  assign issue_leaves = 2'(~child1[4]) + 2'(~child2[4]);

  assign issue_valid = pick_valid_q;
  assign issue_ctx = pick_ctx_q;
  assign issue_index = pick_index_q;
  assign issue_down = pick_down_q;
  assign issue_parallel = parallel;
  assign issue_child1 = child1;
  assign issue_child2 = child2;
  assign read_x = pick_valid_q & (issue_x_mode == MODE_STORED || issue_x_mode == MODE_NEGATED);
  assign read_y = pick_valid_q & (issue_y_mode == MODE_STORED || issue_y_mode == MODE_NEGATED);
  assign coef_read = pick_valid_q & (pick_down_q | parallel);
  assign coef_addr = {pick_ctx_q, switch_set[pick_ctx_q], pick_index_q};

  // Write buffer room. The operation in the issue stage is not counted yet
  // and may take two entries, so the pick assumes two for it and keeps the
  // record decode off this path.
  logic [COUNT_WIDTH-1:0] issue_writes;
  logic                   room_one;
  logic                   room_two;

  assign issue_writes = ~pick_valid_q ? '0
                      : (pick_down_q ? COUNT_WIDTH'(issue_leaves) : COUNT_WIDTH'(1));
  assign room_one = pick_valid_q ? (committed_q < COUNT_WIDTH'(BUFFER_ENTRIES - 2))
                                 : (committed_q < COUNT_WIDTH'(BUFFER_ENTRIES));
  assign room_two = pick_valid_q ? (committed_q < COUNT_WIDTH'(BUFFER_ENTRIES - 3))
                                 : (committed_q < COUNT_WIDTH'(BUFFER_ENTRIES - 1));

  // Readiness of every operation
  logic [1:0][15:0] up_ready;
  logic [1:0][15:0] down_ready;
  logic [1:0][15:0] a3_present;
  logic [1:0][15:0][1:0] leaf_count;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      a3_present[k] = '0;
      for (int e = 0; e < 8; e++) begin
        if (a3_valid_q[k][e]) begin
          a3_present[k][a3_tag_q[k][e]] = 1'b1;
        end
      end
      for (int j = 0; j < 16; j++) begin
        logic [4:0] first_child;
        logic [4:0] second_child;
        logic       is_root;
        first_child = children_q[k][j][9:5];
        second_child = children_q[k][j][4:0];
        is_root = (root_q[k] == 4'(j));
        leaf_count[k][j] = 2'(~first_child[4]) + 2'(~second_child[4]);
        up_ready[k][j] = up_pending_q[k][j]
                       & (~first_child[4] | b3_ready_q[k][first_child[3:0]])
                       & (~second_child[4] | b3_ready_q[k][second_child[3:0]])
                       & (~is_root | ~newton_reserved_q)
                       & room_one;
        down_ready[k][j] = down_pending_q[k][j]
                         & (is_root ? root_ready_q[k] : a3_present[k][j])
                         & (leaf_count[k][j][1] ? room_two : (room_one | ~leaf_count[k][j][0]));
      end
    end
  end

  // Pick: up operations first, lowest adaptor first; then down operations,
  // highest adaptor first. The lowest set bit of each vector is isolated as
  // a one-hot grant, which clears its pending bit directly.
  logic [31:0] up_vector;
  logic [31:0] down_vector;
  logic [31:0] up_grant;
  logic [31:0] down_grant;
  logic [4:0]  up_choice;
  logic [4:0]  down_choice;
  logic [1:0][15:0] up_taken;
  logic [1:0][15:0] down_taken;
  logic [1:0][15:0] root_one_hot;
  logic        pick;
  logic        pick_ctx;
  logic [3:0]  pick_index;
  logic        pick_down;
  logic        pick_root_up;

  always_comb begin
    up_vector = {up_ready[1], up_ready[0]};
    for (int j = 0; j < 16; j++) begin
      down_vector[15 - j] = down_ready[0][j];
      down_vector[31 - j] = down_ready[1][j];
    end
  end

  assign up_grant = up_vector & (~up_vector + 32'd1);
  assign down_grant = down_vector & (~down_vector + 32'd1);
  assign up_choice = position_of(up_grant);
  assign down_choice = position_of(down_grant);
  assign pick = ~select_block & ((|up_vector) | (|down_vector));
  assign pick_down = ~(|up_vector);
  assign pick_ctx = pick_down ? down_choice[4] : up_choice[4];
  assign pick_index = pick_down ? ~down_choice[3:0] : up_choice[3:0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      root_one_hot[k] = 16'd1 << root_q[k];
      up_taken[k] = (pick & ~pick_down) ? up_grant[16 * k +: 16] : 16'd0;
      for (int j = 0; j < 16; j++) begin
        down_taken[k][j] = pick & pick_down & down_grant[16 * k + 15 - j];
      end
    end
  end

  assign pick_root_up = |({up_taken[1], up_taken[0]} & {root_one_hot[1], root_one_hot[0]});

  // Step end: every operation issued, finished and written, and the Newton
  // unit no longer working for the context
  logic [1:0] finish;
  logic [1:0] timed_out;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      finish[k] = busy_q[k] & ~(|up_pending_q[k]) & ~(|down_pending_q[k])
                & ~(pick_valid_q & (pick_ctx_q == k[0]))
                & (outstanding_q[k] == '0) & (in_flight_q[k] == 4'd0)
                & ~((newton_busy_q | newton_start_q) & (newton_ctx_q == k[0]));
      timed_out[k] = busy_q[k] & (cycles_q[k] == 8'd255);
    end
  end

  // a3 pool entries for the children of a down result
  logic [7:0] free_entries;
  logic [7:0] first_free;
  logic [7:0] second_free;
  logic       free_found;
  logic       next_found;
  logic [7:0] take_child1;
  logic [7:0] take_child2;
  logic       allocate;

  assign allocate = result_valid & result_down;
  assign free_entries = ~a3_valid_q[result_ctx];

  always_comb begin
    free_found = 1'b0;
    next_found = 1'b0;
    first_free = '0;
    second_free = '0;
    for (int e = 0; e < 8; e++) begin
      if (free_entries[e] & free_found & ~next_found) begin
        second_free[e] = 1'b1;
        next_found = 1'b1;
      end
      if (free_entries[e] & ~free_found) begin
        first_free[e] = 1'b1;
        free_found = 1'b1;
      end
    end
    take_child1 = (allocate & result_child1[4]) ? first_free : '0;
    take_child2 = '0;
    if (allocate & result_child2[4]) begin
      take_child2 = result_child1[4] ? second_free : first_free;
    end
  end

  // a3 of the operation in the capture stage
  logic       capture_root;
  logic [7:0] capture_hit;
  logic [23:0] capture_wave;

  assign capture_root = (capture_index == root_q[capture_ctx]);

  always_comb begin
    capture_wave = root_wave_q;
    for (int e = 0; e < 8; e++) begin
      capture_hit[e] = capture_valid & capture_down & ~capture_root & a3_valid_q[capture_ctx][e]
                     & (a3_tag_q[capture_ctx][e] == capture_index);
    end
    if (~capture_root) begin
      capture_wave = 24'd0;
      for (int e = 0; e < 8; e++) begin
        capture_wave = capture_wave | (capture_hit[e] ? a3_data_q[capture_ctx][e] : 24'd0);
      end
    end
  end

  always_ff @(posedge step_clk) begin
    wave_a3_q <= capture_wave;
  end

  assign wave_a3 = wave_a3_q;

  // Pool entries taken by the capture stage, filled by results, and
  // dropped when a step ends
  logic [1:0][7:0] a3_valid_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      a3_valid_next[k] = a3_valid_q[k];
      if (capture_ctx == k[0]) begin
        a3_valid_next[k] = a3_valid_next[k] & ~capture_hit;
      end
      if (result_ctx == k[0]) begin
        a3_valid_next[k] = a3_valid_next[k] | take_child1 | take_child2;
      end
      if (finish[k]) begin
        a3_valid_next[k] = '0;
      end
    end
  end

  // The Newton unit is reserved from the pick of a root's up operation until
  // its down operation has taken a3, or until the step of that context ends
  logic release_newton;

  assign release_newton = (capture_valid & capture_down & capture_root
                           & (capture_ctx == newton_owner_q))
                        | finish[newton_owner_q];

  // Scoreboard and step state
  logic [1:0][1:0]             written_by;
  logic [1:0]                  written_to;
  logic [1:0][1:0]             write_count;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      written_by[k][0] = written[0] & (written_ctx[0] == k[0]);
      written_by[k][1] = written[1] & (written_ctx[1] == k[0]);
      written_to[k] = |written_by[k];
      write_count[k] = 2'(written_by[k][0]) + 2'(written_by[k][1]);
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 2'b00;
      root_q <= '0;
      up_pending_q <= '0;
      down_pending_q <= '0;
      b3_ready_q <= '0;
      root_ready_q <= 2'b00;
      cycles_q <= '0;
      last_write_q <= '0;
      outstanding_q <= '0;
      in_flight_q <= '0;
      committed_q <= '0;
      step_end_q <= 2'b00;
      step_length_q <= '0;
      a3_valid_q <= '0;
      a3_tag_q <= '0;
      newton_reserved_q <= 1'b0;
      newton_owner_q <= 1'b0;
      newton_busy_q <= 1'b0;
      newton_start_q <= 1'b0;
      newton_ctx_q <= 1'b0;
      root_timer_q <= 5'd0;
      pick_valid_q <= 1'b0;
      pick_ctx_q <= 1'b0;
      pick_index_q <= 4'd0;
      pick_down_q <= 1'b0;
    end else begin
      // pick register
      pick_valid_q <= pick;
      pick_ctx_q <= pick_ctx;
      pick_index_q <= pick_index;
      pick_down_q <= pick_down;

      // write buffer accounting: reserved at issue, released when written
      committed_q <= committed_q + issue_writes
                   - COUNT_WIDTH'(write_count[0]) - COUNT_WIDTH'(write_count[1]);

      // Newton unit
      newton_start_q <= result_valid & ~result_down & (result_index == root_q[result_ctx]);
      if (result_valid & ~result_down & (result_index == root_q[result_ctx])) begin
        newton_ctx_q <= result_ctx;
      end
      if (pick_root_up) begin
        newton_reserved_q <= 1'b1;
        newton_owner_q <= |up_taken[1];
      end else if (release_newton) begin
        newton_reserved_q <= 1'b0;
      end
      if (newton_start_q) begin
        newton_busy_q <= 1'b1;
        root_timer_q <= ROOT_WAIT;
      end else if (root_timer_q != 5'd0) begin
        root_timer_q <= root_timer_q - 5'd1;
      end
      if (newton_done) begin
        newton_busy_q <= 1'b0;
      end

      for (int k = 0; k < 2; k++) begin
        step_end_q[k] <= finish[k];
        if (finish[k]) begin
          busy_q[k] <= 1'b0;
          step_length_q[k] <= last_write_q[k];
          if (newton_ctx_q == k[0]) begin
            root_timer_q <= 5'd0;
          end
        end

        if (busy_q[k] & (cycles_q[k] != 8'd255)) begin
          cycles_q[k] <= cycles_q[k] + 8'd1;
        end
        if (written_to[k]) begin
          last_write_q[k] <= cycles_q[k];
        end
        outstanding_q[k] <= outstanding_q[k]
                          + ((pick_ctx_q == k[0]) ? issue_writes : '0)
                          - COUNT_WIDTH'(write_count[k]);
        in_flight_q[k] <= in_flight_q[k] + 4'(pick_valid_q & (pick_ctx_q == k[0]))
                        - 4'(result_valid & (result_ctx == k[0]));

        // picked operations leave the pending sets
        up_pending_q[k] <= up_pending_q[k] & ~up_taken[k];
        down_pending_q[k] <= down_pending_q[k] & ~down_taken[k];

        // results make their users ready
        if (result_valid & ~result_down & (result_ctx == k[0])) begin
          b3_ready_q[k][result_index] <= 1'b1;
        end
        if ((root_timer_q == 5'd1) & (newton_ctx_q == k[0])) begin
          root_ready_q[k] <= 1'b1;
        end
        a3_valid_q[k] <= a3_valid_next[k];
        if (allocate & (result_ctx == k[0])) begin
          for (int e = 0; e < 8; e++) begin
            if (take_child1[e]) begin
              a3_tag_q[k][e] <= result_child1[3:0];
            end
            if (take_child2[e]) begin
              a3_tag_q[k][e] <= result_child2[3:0];
            end
          end
        end

        // A step still running after 255 cycles can only come from records
        // rewritten under a disabled context. It issues nothing more and
        // ends once drained, so that the context can be enabled again.
        if (timed_out[k]) begin
          up_pending_q[k] <= '0;
          down_pending_q[k] <= '0;
        end

        if (step_begin[k]) begin
          busy_q[k] <= 1'b1;
          root_q[k] <= 4'(tree_count[k] - 5'd1);
          up_pending_q[k] <= 16'((17'd1 << tree_count[k]) - 17'd1);
          down_pending_q[k] <= 16'((17'd1 << tree_count[k]) - 17'd1);
          b3_ready_q[k] <= '0;
          root_ready_q[k] <= 1'b0;
          cycles_q[k] <= 8'd1;
          last_write_q[k] <= 8'd0;
        end
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (newton_done) begin
      root_wave_q <= newton_wave_out;
    end
    if (result_valid & ~result_down & (result_index == root_q[result_ctx])) begin
      newton_wave_q <= result_first;
    end
    for (int e = 0; e < 8; e++) begin
      if (take_child1[e]) begin
        a3_data_q[result_ctx][e] <= result_first;
      end
      if (take_child2[e]) begin
        a3_data_q[result_ctx][e] <= result_second;
      end
    end
  end

  assign step_busy = busy_q;
  assign step_end = step_end_q;
  assign step_length = step_length_q;

  assign newton_start = newton_start_q;
  assign newton_ctx = newton_ctx_q;
  assign newton_fresh = first_step[newton_ctx_q];
  assign newton_wave = newton_wave_q;
  assign newton_conductance = root_conductance[newton_ctx_q];

  assign newton_active = newton_start_q | newton_busy_q;
  assign step_active = (|step_begin) | (|busy_q) | (|step_end_q);

endmodule
