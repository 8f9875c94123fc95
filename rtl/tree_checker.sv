// Legality check of a context's tree records, run when the context is
// enabled. It visits the adaptors from the root down, one a cycle, so that
// every parent is seen before its children: a child must have a lower index,
// must not be claimed twice, and must sit no deeper than level six, and an
// adaptor that no parent has claimed by its turn has no parent at all.

module tree_checker (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            request,
  input  logic [1:0][4:0]       tree_count,
  input  logic [1:0][15:0][9:0] children,
  output logic                  done,
  output logic                  done_ctx,
  output logic                  pass
);

  logic        busy_q;
  logic        ctx_q;
  logic [3:0]  index_q;
  logic [3:0]  root_q;
  logic        fail_q;
  logic [1:0]  waiting_q;
  logic [15:0] claimed_q;
  logic [15:0][2:0] level_q;
  logic        done_q;
  logic        done_ctx_q;
  logic        pass_q;

  // Record under check
  logic [4:0]  child1;
  logic [4:0]  child2;
  logic [2:0]  level;
  logic        orphan;
  logic        bad_child1;
  logic        bad_child2;
  logic        too_deep;
  logic        fail_now;

  assign child1 = children[ctx_q][index_q][9:5];
  assign child2 = children[ctx_q][index_q][4:0];
  assign level = level_q[index_q];
  assign orphan = (index_q != root_q) & ~claimed_q[index_q];
  assign bad_child1 = child1[4] & ((child1[3:0] >= index_q) | claimed_q[child1[3:0]]);
  assign bad_child2 = child2[4] & ((child2[3:0] >= index_q) | claimed_q[child2[3:0]]
                                   | (child1[4] & (child1[3:0] == child2[3:0])));
  assign too_deep = (child1[4] | child2[4]) & (level == 3'd6);
  assign fail_now = fail_q | orphan | bad_child1 | bad_child2 | too_deep;

  // A new request for the context under check starts it again; one for the
  // other context waits
  logic [1:0]  queued;
  logic        begin_check;
  logic        begin_ctx;
  logic [4:0]  count;
  logic [3:0]  root;

  assign queued = waiting_q | request;
  assign begin_check = (~busy_q | request[ctx_q]) & (|queued);
  assign begin_ctx = (busy_q & request[ctx_q]) ? ctx_q : ~queued[0];
  assign count = tree_count[begin_ctx];
  assign root = 4'(count - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ctx_q <= 1'b0;
      index_q <= 4'd0;
      root_q <= 4'd0;
      fail_q <= 1'b0;
      waiting_q <= 2'b00;
      claimed_q <= '0;
      level_q <= '0;
      done_q <= 1'b0;
      done_ctx_q <= 1'b0;
      pass_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (begin_check) begin
        busy_q <= 1'b1;
        ctx_q <= begin_ctx;
        index_q <= root;
        root_q <= root;
        fail_q <= (count == 5'd0) | (count > 5'd16);
        waiting_q <= queued & ~(2'b01 << begin_ctx);
        claimed_q <= '0;
        level_q <= '0;
        level_q[root] <= 3'd1;
      end else begin
        waiting_q <= queued;
        if (busy_q) begin
          if (child1[4]) begin
            claimed_q[child1[3:0]] <= 1'b1;
            level_q[child1[3:0]] <= level + 3'd1;
          end
          if (child2[4]) begin
            claimed_q[child2[3:0]] <= 1'b1;
            level_q[child2[3:0]] <= level + 3'd1;
          end
          fail_q <= fail_now;
          index_q <= index_q - 4'd1;
          if (index_q == 4'd0 || fail_now) begin
            busy_q <= 1'b0;
            done_q <= 1'b1;
            done_ctx_q <= ctx_q;
            pass_q <= ~fail_now;
          end
        end
      end
    end
  end

  assign done = done_q;
  assign done_ctx = done_ctx_q;
  assign pass = pass_q;

endmodule
