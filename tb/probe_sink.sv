// Probe output receiver: ready pattern and per-context comparison

`timescale 1ns/1ps

module probe_sink
  import bench_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        probe_valid,
  input  logic [63:0] probe_data,
  output logic        probe_ready,
  input  int          engines,
  output int          errors
);

  localparam int CONTEXTS = 16;
  localparam int EXPECTED_WORDS = 16384;

  sink_mode_e  mode = SINK_RECORD;
  ready_e      ready_mode = READY_ALWAYS;
  logic        hold_low = 1'b0;
  logic [31:0] random_state = 32'h0bad_cafe;
  int          ready_run = 0;

  // expected words in file order, sorted by context
  logic [63:0] expected [0:EXPECTED_WORDS-1];
  int          expected_count = 0;
  int          context_first [CONTEXTS];
  int          context_end [CONTEXTS];
  int          context_next [CONTEXTS];
  int          last_late [CONTEXTS];
  logic        late_seen [CONTEXTS];
  logic        armed = 1'b0;
  logic        late_allowed = 1'b0;
  logic [15:0] first_step = '0;
  int          run_steps = 0;

  // counts
  int          delivered = 0;
  int          skipped = 0;
  int          late = 0;
  int          received = 0;

  // words kept for the caller in SINK_RECORD
  logic [63:0] recorded [$];

  logic        in_reset = 1'b0;

  initial begin
    errors = 0;
    probe_ready = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      context_first[c] = 0;
      context_end[c] = 0;
      context_next[c] = 0;
      last_late[c] = 0;
      late_seen[c] = 1'b0;
    end
  end

  function automatic void complain(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns probe: %s", $realtime, message);
    end
  endfunction

  function automatic string describe(logic [63:0] word);
    if (drop_revision()) begin
      return $sformatf("%016h (context %0d tap %0d step %0d v %06h i %06h)", word, word[63:60], word[59:58],
                       word[57:48], word[47:24], word[23:0]);
    end
    return $sformatf("%016h (context %0d tap %0d step %0d a %06h b %06h)", word, word[63:60], word[59:58],
                     word[57:48], word[47:24], word[23:0]);
  endfunction

  // setup
  task automatic setup(sink_mode_e new_mode, ready_e new_ready, logic [31:0] seed);
    mode = new_mode;
    ready_mode = new_ready;
    random_state = seed ^ 32'h5eed_0001;
    expected_count = 0;
    armed = 1'b0;
    delivered = 0;
    skipped = 0;
    late = 0;
    received = 0;
    recorded.delete();
  endtask

  task automatic add_expected(logic [63:0] word);
    if (expected_count >= EXPECTED_WORDS) begin
      complain("too many expected words");
      return;
    end
    expected[expected_count] = word;
    expected_count++;
  endtask

  // Index the expected words by context. The file is sorted by context,
  // so each context owns one range.
  task automatic start(logic [15:0] step, int steps);
    int c;
    for (int i = 0; i < CONTEXTS; i++) begin
      context_first[i] = 0;
      context_end[i] = 0;
    end
    for (int i = 0; i < expected_count; i++) begin
      c = int'(expected[i][63:60]);
      if (i > 0 && expected[i][63:60] < expected[i-1][63:60]) begin
        complain($sformatf("expected word %0d is out of context order", i));
      end
      if (context_end[c] == 0) begin
        context_first[c] = i;
      end
      context_end[c] = i + 1;
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      context_next[i] = context_first[i];
      late_seen[i] = 1'b0;
    end
    first_step = step;
    run_steps = steps;
    armed = 1'b1;
  endtask

  function automatic logic [63:0] placed(logic [63:0] word);
    logic [63:0] result;
    result = word;
    result[57:48] = word[57:48] + first_step[9:0];
    return result;
  endfunction

  function automatic int missing();
    int count;
    count = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      count += context_end[c] - context_next[c];
    end
    return count;
  endfunction

  task automatic set_hold(logic low);
    hold_low = low;
  endtask

  function automatic int recorded_count();
    return recorded.size();
  endfunction

  function automatic logic [63:0] pop_recorded();
    return recorded.pop_front();
  endfunction

  task automatic drop_recorded();
    recorded.delete();
  endtask

  task automatic report_missing();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_next[c] < context_end[c]) begin
        complain($sformatf("context %0d: %0d expected words not received, the first %s", c,
                           context_end[c] - context_next[c], describe(placed(expected[context_next[c]]))));
      end
    end
  endtask

  // ready pattern
  always @(posedge core_clk) begin
    logic next_ready;
    next_ready = 1'b1;
    if (hold_low) begin
      next_ready = 1'b0;
    end else if (ready_mode == READY_SPARSE) begin
      // at most one low cycle in four keeps the output from filling
      if (ready_run >= 3 && random_below(random_state, 3) == 0) begin
        next_ready = 1'b0;
      end
    end
    ready_run = next_ready ? ready_run + 1 : 0;
    probe_ready <= next_ready;
  end

  // valid is low through a core reset
  always @(negedge core_rst_n) begin
    in_reset = 1'b1;
  end

  logic        reset_done = 1'b0;

  always @(posedge core_rst_n) begin
    reset_done = in_reset;
    in_reset = 1'b0;
  end

  // the first reset of a run is judged once its first core edge has passed
  int          reset_edges = 0;

  always @(negedge core_rst_n) begin
    reset_edges = 0;
  end

  always @(core_clk) begin
    if (in_reset && !core_rst_n && (reset_done || reset_edges > 0) && probe_valid !== 1'b0) begin
      complain("probe_valid is not 0 while the core is in reset");
    end
    if (core_clk && !core_rst_n) begin
      reset_edges++;
    end
  end

  // words
  always @(posedge core_clk) begin
    if (core_rst_n && reset_done && probe_valid !== 1'b0 && probe_valid !== 1'b1) begin
      complain("probe_valid is unknown");
    end
    if (core_rst_n && reset_done && probe_valid === 1'b1 && probe_ready === 1'b1) begin
      take(probe_data);
    end
  end

  task automatic take(logic [63:0] word);
    int c;
    int index;
    int found;
    logic [9:0] step_index;
    received++;
    c = int'(word[63:60]);
    // data after the run may come from table words that the case never
    // wrote, so only the header must be known on every word
    if ($isunknown(word[63:48])) begin
      complain($sformatf("word with an unknown header %h", word));
      return;
    end
    if (engines > 0 && c >= 2 * engines) begin
      complain($sformatf("word of an absent context: %s", describe(word)));
      return;
    end
    if (mode == SINK_RECORD) begin
      if ($isunknown(word)) begin
        complain($sformatf("word with unknown bits %h", word));
      end
      recorded.push_back(word);
      return;
    end
    if (!armed) begin
      complain($sformatf("word before the run started: %s", describe(word)));
      return;
    end

    step_index = word[57:48] - first_step[9:0];
    index = context_next[c];
    if (index < context_end[c]) begin
      if (word === placed(expected[index])) begin
        context_next[c] = index + 1;
        delivered++;
        return;
      end
      if (mode == SINK_OVERFLOW) begin
        found = -1;
        for (int i = index + 1; i < context_end[c] && found < 0; i++) begin
          if (word === placed(expected[i])) begin
            found = i;
          end
        end
        if (found >= 0) begin
          skipped += found - index;
          context_next[c] = found + 1;
          delivered++;
          return;
        end
        complain($sformatf("context %0d: got %s, not in the rest of its sequence, next expected %s", c,
                           describe(word), describe(placed(expected[index]))));
        return;
      end
      complain($sformatf("context %0d word %0d: got %s, expected %s", c, index - context_first[c],
                         describe(word), describe(placed(expected[index]))));
      context_next[c] = index + 1;
      return;
    end

    // Steps after the run's last are not modelled. Where the contexts run
    // on, their words are checked for context and order: the same step with
    // a later tap, or the next step.
    if (late_allowed && context_end[c] > context_first[c] && int'(step_index) >= run_steps) begin
      if (late_seen[c]) begin
        if (!(int'(step_index) == last_late[c] / 4 && int'(word[59:58]) > last_late[c] % 4) &&
            !(int'(step_index) == last_late[c] / 4 + 1)) begin
          complain($sformatf("context %0d: word after the run out of order: %s", c, describe(word)));
        end
      end else if (int'(step_index) != run_steps) begin
        complain($sformatf("context %0d: first word after the run is of step %0d of the run: %s", c,
                           step_index, describe(word)));
      end
      late_seen[c] = 1'b1;
      last_late[c] = 4 * int'(step_index) + int'(word[59:58]);
      late++;
      return;
    end
    complain($sformatf("unexpected word %s (step %0d of the run)", describe(word), step_index));
  endtask

endmodule
