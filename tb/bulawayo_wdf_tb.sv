// Self-checking top-level testbench of bulawayo_wdf

`timescale 1ns/1ps

module bulawayo_wdf_tb;
  import bench_pkg::*;

  localparam int HOST_LINES = 16384;
  localparam int SWITCH_LINES = 1024;
  localparam int SOURCE_WORDS = 16384;
  localparam int PROBE_LINES = 16384;
  localparam int META_LINES = 16;
  localparam int RESULTS = 8192;
  localparam int CONTEXTS = 16;
  localparam int ERROR_LIMIT = 30;

  // ports of the design
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b1;
  logic [47:0] sw_state = '0;
  logic        src_valid = 1'b0;
  logic        src_ready;
  logic [31:0] src_data = '0;
  logic        probe_valid;
  logic        probe_ready;
  logic [63:0] probe_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bulawayo_wdf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .sw_state      (sw_state),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .probe_valid   (probe_valid),
    .probe_ready   (probe_ready),
    .probe_data    (probe_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string       test_name = "";
  string       case_folder = "tests/cases/";
  int          seed = 1;
  realtime     core_period = 6.25;
  realtime     fabric_half = 10.0;
  realtime     fabric_phase = 0.0;
  realtime     min_reset = 80.0;
  int          engines = 0;
  int          contexts = 0;
  int          errors = 0;
  int          monitor_errors;
  int          sink_errors;
  int          transfers;
  int          longest_transfer;
  realtime     deadline = 0;

  // --------------------------------------------------------------------
  // checkers

  ahb_monitor u_monitor (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .engines          (engines),
    .errors           (monitor_errors),
    .transfers        (transfers),
    .longest_transfer (longest_transfer)
  );

  probe_sink u_sink (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .probe_valid (probe_valid),
    .probe_data  (probe_data),
    .probe_ready (probe_ready),
    .engines     (engines),
    .errors      (sink_errors)
  );

  function automatic int total_errors();
    return errors + monitor_errors + sink_errors;
  endfunction

  function automatic void complain(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  logic        finished = 1'b0;

  task automatic finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    total = total_errors();
    $display("run %s seed %0d: %0d transfers, longest %0d fabric cycles; probe words: %0d received, %0d matched, %0d skipped, %0d after the run",
             test_name, seed, transfers, longest_transfer, u_sink.received, u_sink.delivered, u_sink.skipped,
             u_sink.late);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test=%s seed=%0d: %0d errors (bench %0d, bus %0d, probe %0d)",
               test_name, seed, total, errors, monitor_errors, sink_errors);
      $fatal(1, "testbench checks failed");
    end
  endtask

  task automatic stop_now(string message);
    complain(message);
    finish_run();
  endtask

  task automatic arm_watchdog(realtime span);
    deadline = $realtime + span;
  endtask

  always @(posedge fabric_clk) begin
    if (deadline > 0 && $realtime > deadline) begin
      stop_now("watchdog: the run is stuck");
    end
    if (total_errors() >= ERROR_LIMIT) begin
      stop_now("too many errors, stopping");
    end
  end

  // --------------------------------------------------------------------
  // core edge count and switch schedule

  longint      core_edge = -1;
  logic [71:0] switch_lines [0:SWITCH_LINES-1];
  int          switch_count = 0;
  longint      switch_target [0:SWITCH_LINES-1];
  int          switch_next = 0;
  logic        switch_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edge = -1;
    end else begin
      core_edge = core_edge + 1;
    end
    // a line's value is driven just after its edge
    while (switch_armed && switch_next < switch_count && core_edge == switch_target[switch_next]) begin
      sw_state <= switch_lines[switch_next][47:0];
      switch_next++;
    end
    if (switch_armed && switch_next < switch_count && core_edge > switch_target[switch_next]) begin
      complain($sformatf("switch line %0d missed its edge %0d", switch_next, switch_target[switch_next]));
      switch_next++;
    end
  end

  // The reset runs give step i of the group switch set i mod 8, driven 100
  // cycles into the step before, after both contexts' start edges.
  logic        cycle_sets = 1'b0;
  logic [15:0] cycle_first = '0;

  always @(posedge core_clk) begin
    longint n;
    longint index;
    if (cycle_sets && core_edge >= FIRST_START + 100 && (core_edge - FIRST_START - 100) % STEP_CYCLES == 0) begin
      n = (core_edge - FIRST_START - 100) / STEP_CYCLES;
      index = n + 1 - longint'(cycle_first);
      sw_state <= {16{3'(index < 0 ? 0 : index % 8)}};
    end
  end

  task automatic wait_edge(longint count);
    wait (core_edge >= count);
  endtask

  // --------------------------------------------------------------------
  // AHB-Lite master, with a second slave on the bus that inserts wait states

  typedef struct {
    int          id;
    logic [15:0] addr;
    logic        write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic        select;
    logic        filler;
    check_e      check;
    logic        allow_error;
    logic [31:0] mask;
    logic [31:0] expect_data;
    int          line;
  } transfer_t;

  transfer_t   bus_queue [$];
  int          bus_pushed = 0;
  int          result_id [0:RESULTS-1];
  logic [31:0] result_data [0:RESULTS-1];
  logic        result_error [0:RESULTS-1];
  logic        result_lost [0:RESULTS-1];
  realtime     result_start [0:RESULTS-1];
  realtime     result_end [0:RESULTS-1];
  longint      result_start_edge [0:RESULTS-1];

  transfer_t   address_slot;
  transfer_t   data_slot;
  logic        address_busy = 1'b0;
  logic        data_busy = 1'b0;
  logic        data_to_dut = 1'b0;
  logic        other_ready = 1'b1;
  int          other_wait = 0;
  logic [31:0] bus_random = 32'h1;
  logic        bus_hold = 1'b0;
  int          gap_run = 0;
  int          gap_percent = 20;
  int          other_percent = 20;

  assign ahb_hready = data_to_dut ? ahb_hreadyout : other_ready;

  initial begin
    for (int i = 0; i < RESULTS; i++) begin
      result_id[i] = -1;
      result_data[i] = '0;
      result_error[i] = 1'b0;
      result_lost[i] = 1'b0;
      result_start[i] = 0;
      result_end[i] = 0;
      result_start_edge[i] = -1;
    end
    address_slot = blank_transfer();
    data_slot = blank_transfer();
  end

  function automatic transfer_t blank_transfer();
    transfer_t t;
    t.id = -1;
    t.addr = '0;
    t.write = 1'b0;
    t.wdata = '0;
    t.size = 3'd2;
    t.select = 1'b1;
    t.filler = 1'b0;
    t.check = CHECK_NONE;
    t.allow_error = 1'b0;
    t.mask = '1;
    t.expect_data = '0;
    t.line = -1;
    return t;
  endfunction

  function automatic string transfer_name(transfer_t t);
    string where;
    where = (t.line >= 0) ? $sformatf(" (line %0d)", t.line) : "";
    return $sformatf("%s 0x%04h%s", t.write ? "write" : "read", t.addr, where);
  endfunction

  function automatic void settle_transfer(transfer_t t, logic error, logic [31:0] data, logic lost);
    int slot;
    longint low;
    longint high;
    logic [15:0] span;
    slot = t.id % RESULTS;
    result_data[slot] = data;
    result_error[slot] = error;
    result_lost[slot] = lost;
    result_end[slot] = $realtime;
    result_id[slot] = t.id;
    if (lost) begin
      return;
    end
    if (error && !t.allow_error && t.check != CHECK_ERROR) begin
      complain($sformatf("%s: answered ERROR", transfer_name(t)));
    end
    case (t.check)
      CHECK_DATA: begin
        if (!error && ((data ^ t.expect_data) & t.mask) !== 32'h0) begin
          complain($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", transfer_name(t), data,
                             t.expect_data, t.mask));
        end
      end
      CHECK_ERROR: begin
        if (!error) begin
          complain($sformatf("%s: answered OKAY, ERROR expected", transfer_name(t)));
        end
      end
      CHECK_STEP: begin
        low = result_start_edge[slot];
        high = core_edge;
        if (!error && low >= 0 && high >= 0) begin
          span = 16'(data[15:0] - 16'(step_at(low)));
          if ($isunknown(data[15:0]) || span > 16'(step_at(high) - step_at(low))) begin
            complain($sformatf("STEP read %0d, the bench counts step %0d to %0d", data[15:0], step_at(low),
                               step_at(high)));
          end
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge fabric_clk) begin
    logic ready_now;
    int draw;
    if (!fabric_rst_n) begin
      // the master is reset with the slave, so transfers in flight are lost
      if (data_busy && !data_slot.filler) begin
        settle_transfer(data_slot, 1'b0, '0, 1'b1);
      end
      if (address_busy && !address_slot.filler) begin
        settle_transfer(address_slot, 1'b0, '0, 1'b1);
      end
      data_busy = 1'b0;
      address_busy = 1'b0;
      other_ready <= 1'b1;
      data_to_dut <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin
      ready_now = ahb_hready;

      // data phase
      if (data_busy) begin
        if (ready_now === 1'b1) begin
          if (!data_slot.filler) begin
            settle_transfer(data_slot, ahb_hresp === 1'b1, ahb_hrdata, 1'b0);
          end
          data_busy = 1'b0;
        end else if (data_to_dut && ahb_hresp === 1'b1 && address_busy && random_below(bus_random, 2) == 0) begin
          // first ERROR cycle: take the next transfer back, as a master may
          if (!address_slot.filler) begin
            bus_queue.push_front(address_slot);
          end
          address_busy = 1'b0;
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
        end else if (!data_to_dut && other_wait > 0) begin
          other_wait--;
          if (other_wait == 0) begin
            other_ready <= 1'b1;
          end
        end
      end

      // address phase
      if (ready_now === 1'b1) begin
        if (address_busy) begin
          data_slot = address_slot;
          data_busy = 1'b1;
          address_busy = 1'b0;
          data_to_dut <= data_slot.select;
          if (!data_slot.select) begin
            other_wait = random_below(bus_random, 4);
            other_ready <= (other_wait == 0);
          end else begin
            other_ready <= 1'b1;
          end
          ahb_hwdata <= data_slot.write ? data_slot.wdata : next_random(bus_random);
          if (!data_slot.filler) begin
            result_start[data_slot.id % RESULTS] = $realtime;
            result_start_edge[data_slot.id % RESULTS] = core_edge;
          end
        end else begin
          data_to_dut <= ahb_hsel;
          other_ready <= 1'b1;
        end

        // at most two idle cycles in a row while transfers wait
        draw = random_below(bus_random, 100);
        if (bus_queue.size() > 0 && gap_run >= 2) begin
          draw = 100;
        end
        gap_run = (bus_queue.size() > 0) ? gap_run + 1 : 0;
        if (bus_queue.size() > 0 && draw >= gap_percent && !bus_hold) begin
          gap_run = 0;
          address_slot = bus_queue.pop_front();
          address_busy = 1'b1;
          drive_address(address_slot, 2'b10);
        end else if (draw < gap_percent * other_percent / 100 && !bus_hold) begin
          address_slot = blank_transfer();
          address_slot.addr = 16'(next_random(bus_random));
          address_slot.write = next_random(bus_random) & 1;
          address_slot.size = 3'd2;
          address_slot.select = 1'b0;
          address_slot.filler = 1'b1;
          address_busy = 1'b1;
          drive_address(address_slot, 2'b10);
        end else begin
          // idle cycle, now and then selecting the slave
          draw = random_below(bus_random, 100);
          ahb_hsel <= (draw < 40);
          ahb_htrans <= (draw < 5) ? 2'b01 : 2'b00;
          ahb_haddr <= 16'(next_random(bus_random));
          ahb_hwrite <= next_random(bus_random) & 1;
          ahb_hsize <= 3'd2;
        end
      end
    end
  end

  task automatic drive_address(transfer_t t, logic [1:0] trans);
    ahb_hsel <= t.select;
    ahb_haddr <= t.addr;
    ahb_htrans <= trans;
    ahb_hwrite <= t.write;
    ahb_hsize <= t.size;
  endtask

  // Put a transfer on the bus at once, at the moment fabric_rst_n rises, so
  // that its address phase is sampled at the first edge after the reset.
  task automatic bus_preload(transfer_t t, output int id);
    t.id = bus_pushed;
    id = bus_pushed;
    bus_pushed++;
    result_id[id % RESULTS] = -1;
    address_slot = t;
    address_busy = 1'b1;
    drive_address(t, 2'b10);
    data_to_dut <= 1'b0;
    other_ready <= 1'b1;
  endtask

  // Release the fabric reset with a transfer sampled at the first edge
  // after it (preloaded) or at the second (first in the queue, with no idle
  // cycle in front of it).
  task automatic release_fabric_with(transfer_t t, int cycle, output int id);
    int saved_gap;
    saved_gap = gap_percent;
    if (cycle == 1) begin
      fabric_rst_n = 1'b1;
      bus_preload(t, id);
    end else begin
      gap_percent = 0;
      t.id = bus_pushed;
      id = bus_pushed;
      bus_pushed++;
      result_id[id % RESULTS] = -1;
      bus_queue.push_front(t);
      fabric_rst_n = 1'b1;
      @(posedge fabric_clk);
      @(negedge fabric_clk);
      gap_percent = saved_gap;
    end
  endtask

  // transfers still queued when the fabric reset asserts are never issued
  task automatic bus_abandon();
    transfer_t t;
    while (bus_queue.size() > 0) begin
      t = bus_queue.pop_front();
      settle_transfer(t, 1'b0, '0, 1'b1);
    end
  endtask

  task automatic bus_idle();
    bus_hold = 1'b1;
    wait (!address_busy && !data_busy);
  endtask

  function automatic transfer_t new_transfer(logic [15:0] addr, logic write, logic [31:0] wdata);
    transfer_t t;
    t = blank_transfer();
    t.addr = addr;
    t.write = write;
    t.wdata = wdata;
    return t;
  endfunction

  task automatic bus_push(transfer_t t, output int id);
    t.id = bus_pushed;
    id = bus_pushed;
    bus_pushed++;
    result_id[id % RESULTS] = -1;
    bus_queue.push_back(t);
  endtask

  task automatic bus_wait(int id);
    wait (result_id[id % RESULTS] == id);
  endtask

  task automatic bus_drain();
    int last;
    last = bus_pushed - 1;
    if (last >= 0) begin
      bus_wait(last);
    end
  endtask

  task automatic ahb_write(logic [15:0] addr, logic [31:0] data, logic allow_error = 1'b0);
    transfer_t t;
    int id;
    t = new_transfer(addr, 1'b1, data);
    t.allow_error = allow_error;
    bus_push(t, id);
  endtask

  task automatic ahb_expect(logic [15:0] addr, logic [31:0] data, logic [31:0] mask = '1,
                            logic allow_error = 1'b0);
    transfer_t t;
    int id;
    t = new_transfer(addr, 1'b0, '0);
    t.check = CHECK_DATA;
    t.expect_data = data;
    t.mask = mask;
    t.allow_error = allow_error;
    bus_push(t, id);
  endtask

  task automatic ahb_read(logic [15:0] addr, output logic [31:0] data, output logic error);
    transfer_t t;
    int id;
    t = new_transfer(addr, 1'b0, '0);
    t.allow_error = 1'b1;
    bus_push(t, id);
    bus_wait(id);
    data = result_data[id % RESULTS];
    error = result_error[id % RESULTS] | result_lost[id % RESULTS];
  endtask

  task automatic ahb_read_okay(logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb_read(addr, data, error);
    if (error) begin
      complain($sformatf("read 0x%04h: answered ERROR", addr));
    end
  endtask

  // --------------------------------------------------------------------
  // source samples

  logic [31:0] source_words [0:SOURCE_WORDS-1];
  int          source_count = 0;
  int          source_next = 0;
  logic        source_on = 1'b0;
  logic [31:0] source_random = 32'h2;
  int          source_gap_sixteenths = 1;
  logic        core_in_reset = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && src_valid && src_ready === 1'b1) begin
      source_next++;
    end
    if (source_on && source_next < source_count && random_below(source_random, 16) >= source_gap_sixteenths) begin
      src_valid <= 1'b1;
      src_data <= source_words[source_next];
    end else begin
      src_valid <= 1'b0;
    end
  end

  // src_ready is low through a core reset
  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
  end

  logic        core_reset_done = 1'b0;

  always @(posedge core_rst_n) begin
    core_reset_done = core_in_reset;
    core_in_reset = 1'b0;
  end

  // From a random start a register whose reset input starts low sees no
  // falling edge, and clears only at its first clock edge. So the first
  // reset of a run is judged once a core edge has passed, every later one
  // at once.
  int          reset_core_edges = 0;

  always @(negedge core_rst_n) begin
    reset_core_edges = 0;
  end

  always @(core_clk) begin
    if (core_in_reset && !core_rst_n && (core_reset_done || reset_core_edges > 0) && src_ready !== 1'b0) begin
      complain("src_ready is not 0 while the core is in reset");
    end
    if (core_clk && !core_rst_n) begin
      reset_core_edges++;
    end
    if (core_rst_n && core_reset_done && src_ready !== 1'b0 && src_ready !== 1'b1) begin
      complain("src_ready is unknown");
    end
  end

  // --------------------------------------------------------------------
  // resets

  function automatic realtime edge_offset(realtime at, realtime first, realtime period);
    realtime phase;
    phase = at - first;
    return phase - period * $floor(phase / period);
  endfunction

  // A time at least 0.4 ns from every rising edge of both clocks, so that
  // a reset pin never moves in the time step of an edge.
  function automatic realtime clear_of_edges(realtime at);
    realtime offset;
    realtime result;
    result = at;
    for (int i = 0; i < 8; i++) begin
      offset = edge_offset(result, core_period / 2.0, core_period);
      if (offset < 0.4 || offset > core_period - 0.4) begin
        result = result + 0.9;
        continue;
      end
      offset = edge_offset(result, fabric_phase + fabric_half, 2.0 * fabric_half);
      if (offset < 0.4 || offset > 2.0 * fabric_half - 0.4) begin
        result = result + 0.9;
        continue;
      end
    end
    return result;
  endfunction

  task automatic delay_until(realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  // release on a falling edge, clear of the edge that counts
  task automatic release_core();
    @(negedge core_clk);
    delay_until(clear_of_edges($realtime));
    core_rst_n = 1'b1;
  endtask

  // Release the core reset in the fabric cycle in which a transfer's
  // address phase is on the bus, so the transfer is sampled at the first
  // fabric edge after the release.
  task automatic release_core_with(transfer_t t, output int id);
    int saved_gap;
    bus_idle();
    bus_push(t, id);
    @(negedge fabric_clk);
    saved_gap = gap_percent;
    gap_percent = 0;
    bus_hold = 1'b0;
    @(posedge fabric_clk);
    delay_until(clear_of_edges($realtime + 2.0));
    core_rst_n = 1'b1;
    gap_percent = saved_gap;
  endtask

  task automatic release_fabric();
    @(negedge fabric_clk);
    delay_until(clear_of_edges($realtime));
    fabric_rst_n = 1'b1;
  endtask

  // both resets from power-up; length in ns
  task automatic power_up(realtime length);
    logic [31:0] state;
    state = 32'(seed) ^ 32'h7007_0001;
    delay_until(clear_of_edges($realtime + 1.0 + random_below(state, 5000) / 1000.0));
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(length);
    bus_abandon();
    fork
      release_core();
      release_fabric();
    join

    // the slave refuses every transfer sampled in its own two reset cycles
    repeat (3) @(posedge fabric_clk);
  endtask

  // Poll a core register until the bridge answers, within the settling time.
  task automatic wait_settled();
    logic [31:0] data;
    logic error;
    transfer_t t;
    int id;
    int tries;
    tries = 0;
    error = 1'b1;
    while (error) begin
      t = new_transfer(ADDR_STEP, 1'b0, '0);
      t.check = CHECK_STEP;
      t.allow_error = 1'b1;
      bus_push(t, id);
      bus_wait(id);
      error = result_error[id % RESULTS] | result_lost[id % RESULTS];
      tries++;
      if (tries > 40) begin
        stop_now("core registers still answer ERROR long after the resets");
      end
    end
  endtask

  task automatic learn_engines();
    logic [31:0] id_value;
    ahb_read_okay(ADDR_ID, id_value);
    id_value = id_value - id_base();
    if (id_value < 3 || id_value > 8) begin
      stop_now($sformatf("ID reads 0x%08h", id_value + id_base()));
    end
    engines = int'(id_value);
    contexts = 2 * engines;
  endtask

  // --------------------------------------------------------------------
  // runs from the model's case files

  logic [83:0] host_lines [0:HOST_LINES-1];
  logic [63:0] probe_lines [0:PROBE_LINES-1];
  logic [31:0] meta_lines [0:META_LINES-1];
  logic [31:0] param_lines [0:META_LINES-1];
  int          host_count = 0;
  int          probe_count = 0;
  int          meta_count = 0;

  function automatic logic file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string path;
    string kinds [6];
    int    param_count;
    kinds = '{"host", "sw", "src", "probe", "meta", "params"};
    foreach (kinds[i]) begin
      path = {case_folder, name, ".", kinds[i], ".hex"};
      if (!file_exists(path)) begin
        stop_now({"case file missing: ", path});
      end
    end

    for (int i = 0; i < HOST_LINES; i++) host_lines[i] = '0;
    for (int i = 0; i < SWITCH_LINES; i++) switch_lines[i] = '0;
    for (int i = 0; i < SOURCE_WORDS; i++) source_words[i] = '0;
    for (int i = 0; i < PROBE_LINES; i++) probe_lines[i] = '0;
    for (int i = 0; i < META_LINES; i++) meta_lines[i] = '0;
    for (int i = 0; i < META_LINES; i++) param_lines[i] = '0;

    $readmemh({case_folder, name, ".host.hex"}, host_lines);
    $readmemh({case_folder, name, ".sw.hex"}, switch_lines);
    $readmemh({case_folder, name, ".src.hex"}, source_words);
    $readmemh({case_folder, name, ".probe.hex"}, probe_lines);
    $readmemh({case_folder, name, ".meta.hex"}, meta_lines);
    $readmemh({case_folder, name, ".params.hex"}, param_lines);

    // end markers
    host_count = -1;
    for (int i = 0; i < HOST_LINES && host_count < 0; i++) begin
      if (host_lines[i][83:80] == 4'hf) host_count = i;
    end
    switch_count = -1;
    for (int i = 0; i < SWITCH_LINES && switch_count < 0; i++) begin
      if (switch_lines[i] == '1) switch_count = i;
    end
    source_count = -1;
    for (int i = 0; i < SOURCE_WORDS && source_count < 0; i++) begin
      if (source_words[i] == '1) source_count = i;
    end
    probe_count = -1;
    for (int i = 0; i < PROBE_LINES && probe_count < 0; i++) begin
      if (probe_lines[i] == '1) probe_count = i;
    end
    meta_count = -1;
    for (int i = 0; i < META_LINES && meta_count < 0; i++) begin
      if (meta_lines[i] == '1) meta_count = i;
    end
    param_count = -1;
    for (int i = 0; i < META_LINES && param_count < 0; i++) begin
      if (param_lines[i] == '1) param_count = i;
    end
    if (host_count < 0 || switch_count < 0 || source_count < 0 || probe_count < 0 || meta_count < 3 ||
        param_count < 4) begin
      stop_now({"case ", name, ": a file has no end marker or too few lines"});
    end
    if (meta_lines[1] != 32'(probe_count)) begin
      complain($sformatf("case %s: meta gives %0d probe words, the probe file has %0d", name, meta_lines[1],
                         probe_count));
    end
    $display("case %s: %0d host operations, %0d switch changes, %0d source words, %0d probe words, %0d steps",
             name, host_count, switch_count, source_count, probe_count, meta_lines[0]);
  endtask

  // op 1 writes start every context in step F
  logic [15:0] first_step = '0;
  logic        first_step_known = 1'b0;

  task automatic choose_first_step(int starts);
    transfer_t t;
    int id;
    bus_drain();
    t = new_transfer(ADDR_STEP, 1'b0, '0);
    t.check = CHECK_STEP;
    bus_push(t, id);
    bus_wait(id);
    first_step = result_data[id % RESULTS][15:0] + 16'(2 + starts);
    first_step_known = 1'b1;
    $display("first step F = %0d (STEP read %0d, %0d starting writes)", first_step,
             result_data[id % RESULTS][15:0], starts);
  endtask

  task automatic arm_switches();
    logic [15:0] index;
    for (int i = 0; i < switch_count; i++) begin
      index = switch_lines[i][71:56];
      if (index == 16'hffff) begin
        switch_target[i] = -1;
      end else begin
        switch_target[i] = step_edge(longint'(first_step) + longint'(index)) + longint'(switch_lines[i][55:48]);
      end
      if (i > 0 && switch_target[i] < switch_target[i-1]) begin
        complain($sformatf("switch line %0d is out of time order", i));
      end
    end
    switch_next = 0;
    while (switch_next < switch_count && switch_target[switch_next] < 0) begin
      switch_next++;
    end
    if (switch_next < switch_count && switch_target[switch_next] <= core_edge) begin
      complain($sformatf("switch line %0d is due before the bench knows F", switch_next));
    end
    switch_armed = 1'b1;
  endtask

  // probe_ready held low over the overflow window of params.hex
  task automatic arm_window();
    if (meta_lines[2][0]) begin
      fork
        begin
          wait_edge(step_edge(longint'(first_step) + longint'(param_lines[0])));
          u_sink.set_hold(1'b1);
          wait_edge(step_edge(longint'(first_step) + longint'(param_lines[1])));
          u_sink.set_hold(1'b0);
        end
      join_none
    end
  endtask

  task automatic run_host_operations();
    logic [3:0]  op;
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] data;
    int          starts;
    int          last_start;
    int          id;
    transfer_t   t;
    logic [31:0] step_now;
    logic        error;

    starts = 0;
    last_start = -1;
    for (int i = 0; i < host_count; i++) begin
      if (host_lines[i][83:80] == 4'h1) begin
        starts++;
        last_start = i;
      end
    end
    if (starts == 0) begin
      choose_first_step(0);
      arm_switches();
      arm_window();
      u_sink.start(first_step, int'(meta_lines[0]));
      source_on = 1'b1;
    end

    for (int i = 0; i < host_count; i++) begin
      op = host_lines[i][83:80];
      addr = host_lines[i][79:64];
      mask = host_lines[i][63:32];
      data = host_lines[i][31:0];
      case (op)
        4'h0: begin
          t = new_transfer(addr, 1'b1, data);
          t.line = i;
          bus_push(t, id);
        end
        4'h1: begin
          if (!first_step_known) begin
            choose_first_step(starts);
            arm_switches();
            arm_window();
            u_sink.start(first_step, int'(meta_lines[0]));
          end
          t = new_transfer(addr, 1'b1, data | {first_step, 16'h0000});
          t.line = i;
          bus_push(t, id);
          if (i == last_start) begin
            // samples may follow once the last enabling write has ended
            bus_wait(id);
            source_on = 1'b1;
            ahb_read(ADDR_STEP, step_now, error);
            if (error || 16'(first_step - step_now[15:0]) == 16'd0 || 16'(first_step - step_now[15:0]) > 16'd1000) begin
              complain($sformatf("step %0d had begun before the starting writes ended (STEP %0d)", first_step,
                                 step_now[15:0]));
            end
          end
        end
        4'h2: begin
          t = new_transfer(addr, 1'b0, '0);
          t.check = CHECK_DATA;
          t.mask = mask;
          t.expect_data = data;
          t.line = i;
          bus_push(t, id);
        end
        4'h3: begin
          bus_drain();
          wait_edge(step_edge(longint'(first_step) + longint'(data)));
        end
        4'h4: begin
          t = new_transfer(addr, 1'b0, '0);
          t.check = CHECK_ERROR;
          t.line = i;
          bus_push(t, id);
        end
        default: begin
          complain($sformatf("host line %0d: unknown operation %0h", i, op));
        end
      endcase
    end
    bus_drain();
  endtask

  // STATUS of every context, checked against the step limit
  task automatic check_status(output int longest, output int lengths [CONTEXTS],
                              output logic [31:0] status [CONTEXTS]);
    logic [31:0] data;
    longest = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      lengths[c] = 0;
      status[c] = '0;
    end
    for (int c = 0; c < contexts; c++) begin
      ahb_read_okay(status_addr(c / 2, c % 2), data);
      status[c] = data;
      lengths[c] = int'(data[7:0]);
      if (data[STATUS_OVERRUN]) begin
        complain($sformatf("context %0d: OVERRUN set (STATUS 0x%08h)", c, data));
      end
      if (lengths[c] > STEP_CYCLES) begin
        complain($sformatf("context %0d: LONGEST %0d is over %0d cycles", c, lengths[c], STEP_CYCLES));
      end
      if (lengths[c] > longest) begin
        longest = lengths[c];
      end
    end
  endtask

  // ERROR answers that the address map alone decides, and rejected writes
  // that must leave no trace
  task automatic check_address_map();
    logic [15:0] reads [$];
    logic [15:0] writes [$];
    logic [31:0] kept;
    transfer_t   t;
    int          id;
    logic [15:0] target;

    reads = '{16'h0004, 16'h0008, 16'h000c, 16'h001c, 16'h0020, 16'h0ffc, 16'h1080, 16'h10fc, 16'h2000,
              16'h7ffc, engine_register(engines - 1, 16'h7c), engine_register(engines - 1, 16'h80),
              16'(32'h8000 + 32'h1000 * (engines - 1) + 32'hffc)};
    if (engines < 16) reads.push_back(engine_register(engines, 0));
    if (engines < 8) reads.push_back(16'(32'h8000 + 32'h1000 * engines));
    if (engines < 8) reads.push_back(16'hfffc);
    writes = '{ADDR_ID, ADDR_STEP, root_v_addr(0, 0), root_v_addr(engines - 1, 1), 16'h000c, 16'h1084};
    foreach (reads[i]) begin
      t = new_transfer(reads[i], 1'b0, '0);
      t.check = (classify(reads[i], 1'b0, 3'd2, engines) == ACCESS_ERROR) ? CHECK_ERROR : CHECK_OKAY;
      bus_push(t, id);
    end
    foreach (writes[i]) begin
      t = new_transfer(writes[i], 1'b1, 32'h0000_1234);
      t.check = CHECK_ERROR;
      bus_push(t, id);
    end

    // sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        t = new_transfer(ADDR_ID, 1'b0, '0);
        t.size = 3'(size);
        t.check = CHECK_ERROR;
        bus_push(t, id);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      t = new_transfer(16'(ADDR_STEP + offset), 1'b0, '0);
      t.check = CHECK_ERROR;
      bus_push(t, id);
    end

    // rejected writes to a ROOT_G register change nothing
    target = root_g_addr(0, 0, 7);
    ahb_read_okay(target, kept);
    for (int offset = 0; offset < 4; offset++) begin
      t = new_transfer(16'(target + offset), 1'b1, ~kept);
      t.size = (offset == 0) ? 3'd0 : 3'd2;
      t.check = CHECK_ERROR;
      bus_push(t, id);
    end
    t = new_transfer(target, 1'b1, ~kept);
    t.size = 3'd1;
    t.check = CHECK_ERROR;
    bus_push(t, id);
    ahb_expect(target, kept);
    t = new_transfer(ADDR_STEP, 1'b0, '0);
    t.check = CHECK_STEP;
    bus_push(t, id);
    bus_drain();
  endtask

  // One tree on context k of every engine at once: records by BROADCAST,
  // then TREE and an enabling write far ahead of the current step. The
  // check is given one step to finish.
  task automatic try_tree(string name, int k, int count, logic [11:0] children [8], logic refused);
    logic [31:0] data;
    ahb_write(ADDR_CONTROL, 32'h1);
    for (int j = 0; j < 8; j++) begin
      ahb_write(program_addr(0, k, 0, j), {18'h08000, 1'b0, children[j], 1'b0});
    end
    ahb_write(ADDR_CONTROL, 32'h0);
    for (int e = 0; e < engines; e++) begin
      ahb_write(tree_addr(e, k), 32'(count));
      ahb_write(ctrl_addr(e, k), 32'h7fff_0001);
    end
    bus_drain();
    wait_edge(core_edge + STEP_CYCLES);
    for (int e = 0; e < engines; e++) begin
      ahb_read_okay(status_addr(e, k), data);
      if (data[STATUS_REFUSED] != refused || data[STATUS_RUNNING]) begin
        complain($sformatf("%s on context %0d: STATUS 0x%08h, REFUSED should be %0d", name, 2 * e + k, data,
                           refused));
      end
      ahb_write(ctrl_addr(e, k), 32'h0);
    end
    bus_drain();
  endtask

  // Distinct values in every register of every disabled context, read
  // back, each field once with a pattern and once with its complement.
  function automatic logic [23:0] register_pattern(int c, int index, logic flip);
    logic [23:0] value;
    value = 24'h5a_c3a5 ^ 24'(c * 24'h01_1d09) ^ 24'(index * 24'h13_0107);
    return flip ? ~value : value;
  endfunction

  task automatic check_registers();
    logic [23:0] value;
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < contexts; c++) begin
        value = register_pattern(c, 0, pass == 1);
        ahb_write(ctrl_addr(c / 2, c % 2), {value[15:0], 16'h0000});
        ahb_write(tree_addr(c / 2, c % 2), 32'(value[4:0]));
        for (int t = 0; t < 4; t++) begin
          value = register_pattern(c, 1 + t, pass == 1);
          ahb_write(tap_addr(c / 2, c % 2, t), 32'(value) & 32'h11f);
        end
        for (int set = 0; set < 8; set++) begin
          ahb_write(root_g_addr(c / 2, c % 2, set), {8'h00, register_pattern(c, 5 + set, pass == 1)});
        end
      end
      for (int c = 0; c < contexts; c++) begin
        value = register_pattern(c, 0, pass == 1);
        ahb_expect(ctrl_addr(c / 2, c % 2), {value[15:0], 16'h0000}, 32'hffff_0001);
        ahb_expect(tree_addr(c / 2, c % 2), 32'(value[4:0]), 32'h1f);
        for (int t = 0; t < 4; t++) begin
          value = register_pattern(c, 1 + t, pass == 1);
          ahb_expect(tap_addr(c / 2, c % 2, t), 32'(value) & 32'h11f, 32'h11f);
        end
        for (int set = 0; set < 8; set++) begin
          ahb_expect(root_g_addr(c / 2, c % 2, set), {8'h00, register_pattern(c, 5 + set, pass == 1)});
        end
      end
    end
    bus_drain();
  endtask

  task automatic check_refusals();
    logic [11:0] chain [8];
    logic [11:0] trees [8];
    chain[0] = {child_leaf(LEAF_SOURCE), child_leaf(LEAF_RESISTOR)};
    for (int j = 1; j < 8; j++) begin
      chain[j] = {child_adaptor(j - 1), child_leaf(LEAF_CAPACITOR)};
    end
    try_tree("seven-level chain", 0, 7, chain, 1'b1);
    try_tree("six-level chain", 1, 6, chain, 1'b0);
    try_tree("no adaptor", 0, 0, chain, 1'b1);
    try_tree("17 adaptors", 1, 17, chain, 1'b1);

    trees = chain;
    trees[0] = {child_adaptor(1), child_leaf(LEAF_RESISTOR)};
    trees[1] = {child_leaf(LEAF_SOURCE), child_leaf(LEAF_INDUCTOR)};
    try_tree("child not below its parent", 0, 2, trees, 1'b1);

    trees[0] = {child_leaf(LEAF_SOURCE), child_leaf(LEAF_RESISTOR)};
    trees[2] = {child_adaptor(1), child_adaptor(1)};
    try_tree("adaptor with two parents", 1, 3, trees, 1'b1);

    trees[1] = {child_adaptor(0), child_leaf(LEAF_INDUCTOR)};
    try_tree("two adaptors", 0, 2, trees, 1'b0);
  endtask

  // A legal run, then a root record that breaks the check and an enabling
  // write whose START_STEP comes due a few cycles after the write. The
  // context must be refused and send no word, however early the start edge
  // falls. The tree has 16 adaptors, so the check has the most to read, and
  // the enabling writes go one engine at a time so that each is timed.
  task automatic check_late_refusal();
    logic [11:0] tree [16];
    logic [11:0] root_legal;
    logic [11:0] root_illegal;
    logic [31:0] data;
    longint      step;
    int          words_before;

    for (int j = 0; j < 8; j++) begin
      tree[j] = {child_leaf(LEAF_SOURCE), child_leaf(LEAF_CAPACITOR)};
    end
    for (int j = 8; j < 15; j++) begin
      tree[j] = {child_adaptor(2 * (j - 8)), child_adaptor(2 * (j - 8) + 1)};
    end
    root_legal = {child_adaptor(14), child_leaf(LEAF_INDUCTOR)};
    root_illegal = {child_adaptor(14), child_adaptor(15)};
    arm_watchdog(1_500_000.0);
    ahb_write(ADDR_CONTROL, 32'h1);
    for (int j = 0; j < 15; j++) begin
      ahb_write(program_addr(0, 0, 0, j), {18'h08000, 1'b0, tree[j], 1'b0});
    end
    ahb_write(ADDR_CONTROL, 32'h0);
    for (int e = 0; e < engines; e++) begin
      ahb_write(tree_addr(e, 0), 32'd16);
    end

    for (int lead = 2; lead <= 122; lead += 4) begin
      ahb_write(ADDR_CONTROL, 32'h1);
      ahb_write(program_addr(0, 0, 0, 15), {18'h08000, 1'b1, root_legal, 1'b0});
      ahb_write(ADDR_CONTROL, 32'h0);
      for (int e = 0; e < engines; e++) begin
        for (int t = 0; t < 4; t++) begin
          ahb_write(tap_addr(e, 0, t), 32'h0);
        end
      end
      bus_drain();
      step = step_at(core_edge) + 2;
      for (int e = 0; e < engines; e++) begin
        ahb_write(ctrl_addr(e, 0), {16'(step), 16'h0001});
      end
      bus_drain();
      wait_edge(step_edge(step) + 1);
      for (int e = 0; e < engines; e++) begin
        ahb_expect(status_addr(e, 0), 32'h400, 32'h600);
        ahb_write(ctrl_addr(e, 0), 32'h0);
      end
      bus_drain();
      wait_edge(core_edge + 2 * STEP_CYCLES);

      ahb_write(ADDR_CONTROL, 32'h1);
      ahb_write(program_addr(0, 0, 0, 15), {18'h08000, 1'b1, root_illegal, 1'b0});
      ahb_write(ADDR_CONTROL, 32'h0);
      for (int e = 0; e < engines; e++) begin
        ahb_write(tap_addr(e, 0, 0), 32'h100);
        ahb_write(tap_addr(e, 0, 1), 32'h10f);
      end
      bus_drain();
      words_before = u_sink.received;
      for (int e = 0; e < engines; e++) begin
        step = step_at(core_edge) + 1;
        wait_edge(step_edge(step) - longint'(lead));
        ahb_write(ctrl_addr(e, 0), {16'(step), 16'h0001});
        bus_drain();
        wait_edge(step_edge(step) + 1);
      end
      wait_edge(core_edge + STEP_CYCLES + 100);
      for (int e = 0; e < engines; e++) begin
        ahb_read_okay(status_addr(e, 0), data);
        if (!data[STATUS_REFUSED] || data[STATUS_RUNNING]) begin
          complain($sformatf("re-enable %0d cycles before a start: context %0d has STATUS 0x%08h, not refused",
                             lead, 2 * e, data));
        end
        ahb_write(ctrl_addr(e, 0), 32'h0);
      end
      bus_drain();
      if (u_sink.received != words_before) begin
        complain($sformatf("re-enable %0d cycles before a start: %0d probe words from refused contexts", lead,
                           u_sink.received - words_before));
      end
      wait_edge(core_edge + 2 * STEP_CYCLES);
    end
    for (int e = 0; e < engines; e++) begin
      ahb_write(tap_addr(e, 0, 0), 32'h0);
      ahb_write(tap_addr(e, 0, 1), 32'h0);
    end
    bus_drain();
  endtask

  // Push a transfer so that the slave samples its address phase at the
  // fabric edge nearest to a given time. The bus must be idle, with
  // gap_percent and other_percent at 0, so that the master drives the
  // address at the next rising edge and the slave samples it one cycle later.
  task automatic push_sampled_near(transfer_t t, realtime at, output int id);
    @(negedge fabric_clk);
    while ($realtime + 3.0 * fabric_half < at - fabric_half) begin
      @(negedge fabric_clk);
    end
    bus_push(t, id);
  endtask

  // The refused tree of start_late in context 0 of every engine, enabled for
  // the next step by a write whose address phase comes 5 to 25 core cycles
  // before that step's first edge. Its check fails only at adaptor 0, N + 3
  // cycles after the write reaches the core, so the edge falls inside the
  // check. The context must never start there.
  task automatic check_refusal_in_check();
    transfer_t   t;
    int          id;
    longint      step;
    longint      boundary;
    realtime     edge_time;
    real         address_lead;
    real         end_lead;
    real         address_low;
    real         address_high;
    real         end_low;
    real         end_high;
    logic [31:0] data;
    int          words_before;
    int          saved_gap;
    int          saved_other;

    arm_watchdog(400_000.0);
    wait_edge(core_edge + 2 * STEP_CYCLES);
    ahb_write(ADDR_CONTROL, 32'h1);
    for (int j = 0; j < 16; j++) begin
      ahb_write(program_addr(0, 0, 0, j), late_record(j, 1'b1));
    end
    ahb_write(ADDR_CONTROL, 32'h0);
    for (int e = 0; e < engines; e++) begin
      ahb_write(tree_addr(e, 0), 32'd16);
      ahb_write(tap_addr(e, 0, 0), 32'h10f);
      ahb_write(tap_addr(e, 0, 1), 32'h100);
      ahb_write(status_addr(e, 0), 32'h0000_0900);
    end
    bus_drain();
    words_before = u_sink.received;
    saved_gap = gap_percent;
    saved_other = other_percent;
    gap_percent = 0;
    other_percent = 0;

    for (int e = 0; e < engines; e++) begin
      address_low = 1000.0;
      address_high = -1000.0;
      end_low = 1000.0;
      end_high = -1000.0;
      for (int lead = 5; lead <= 25; lead += 2) begin
        step = step_at(core_edge + lead + 16);
        boundary = step_edge(step + 1);
        wait_edge(boundary - lead - 12);
        edge_time = $realtime + (boundary - core_edge) * core_period;
        t = new_transfer(ctrl_addr(e, 0), 1'b1, {16'(step + 1), 16'h0001});
        push_sampled_near(t, edge_time - lead * core_period, id);
        bus_wait(id);
        address_lead = (edge_time - result_start[id % RESULTS]) / core_period;
        end_lead = (edge_time - result_end[id % RESULTS]) / core_period;
        if (address_lead < address_low) address_low = address_lead;
        if (address_lead > address_high) address_high = address_lead;
        if (end_lead < end_low) end_low = end_lead;
        if (end_lead > end_high) end_high = end_lead;
        if (address_lead < lead - 2.0 || address_lead > lead + 2.0) begin
          complain($sformatf("refusal in the check: engine %0d, address phase %0.1f cycles before the edge, aimed at %0d",
                             e, address_lead, lead));
        end

        wait_edge(boundary + 4);
        ahb_read_okay(status_addr(e, 0), data);
        if ((data & 32'h0000_0f00) != 32'h0000_0200) begin
          complain($sformatf("refusal in the check: context %0d has STATUS 0x%08h, its write (address phase %0.1f cycles before the start of step %0d) ended %0.1f cycles after it",
                             2 * e, data, address_lead, step + 1, -end_lead));
        end
        ahb_write(ctrl_addr(e, 0), 32'h0);
        bus_drain();
      end
      $display("refusal in the check: engine %0d, address phases %0.1f to %0.1f cycles before the edge, writes ended %0.1f to %0.1f cycles after it",
               e, address_low, address_high, -end_high, -end_low);
    end
    gap_percent = saved_gap;
    other_percent = saved_other;

    // a step begun at the last edge would have sent its words by now
    wait_edge(core_edge + 2 * STEP_CYCLES);
    if (u_sink.received != words_before) begin
      complain($sformatf("refusal in the check: %0d probe words from refused contexts",
                         u_sink.received - words_before));
    end
    for (int e = 0; e < engines; e++) begin
      ahb_write(tap_addr(e, 0, 0), 32'h0);
      ahb_write(tap_addr(e, 0, 1), 32'h0);
    end
    bus_drain();
  endtask

  task automatic run_case(string name);
    int          steps;
    logic [31:0] flags;
    longint      end_edge;
    logic [31:0] drops;
    int          longest;
    int          lengths [CONTEXTS];
    logic [31:0] status [CONTEXTS];
    logic [31:0] data;
    int          six;
    int          five;
    int          total;
    longint      waits;

    load_case(name);
    steps = int'(meta_lines[0]);
    flags = meta_lines[2];
    for (int i = 0; i < switch_count; i++) begin
      if (switch_lines[i][71:56] == 16'hffff) begin
        sw_state <= switch_lines[i][47:0];
      end
    end
    waits = 0;
    for (int i = 0; i < host_count; i++) begin
      if (host_lines[i][83:80] == 4'h3 && longint'(host_lines[i][31:0]) > waits) begin
        waits = longint'(host_lines[i][31:0]);
      end
    end

    if (name == "workload") begin
      gap_percent = 3;
      other_percent = 0;
      u_sink.setup(SINK_EXPECT, READY_ALWAYS, 32'(seed));
    end else if (flags[0]) begin
      u_sink.setup(SINK_OVERFLOW, READY_ALWAYS, 32'(seed));
    end else begin
      u_sink.setup(SINK_EXPECT, READY_SPARSE, 32'(seed));
    end
    for (int i = 0; i < probe_count; i++) begin
      u_sink.add_expected(probe_lines[i]);
    end
    u_sink.late_allowed = flags[1];

    arm_watchdog(100_000.0 + 400.0 * host_count + STEP_CYCLES * core_period * (waits + steps + 8));
    power_up(200.0);
    learn_engines();
    wait_settled();
    run_host_operations();

    if (name == "host") begin
      check_address_map();
    end

    end_edge = step_edge(longint'(first_step) + longint'(steps));
    wait_edge(end_edge);
    while (u_sink.missing() > 0 && core_edge < end_edge + 2 * STEP_CYCLES) begin
      @(posedge core_clk);
    end

    // counts
    ahb_read_okay(ADDR_PROBE_DROPS, drops);
    if (flags[0]) begin
      total = u_sink.delivered + int'(drops[15:0]);
      $display("overflow: %0d delivered, %0d dropped, %0d expected", u_sink.delivered, drops[15:0], probe_count);
      if (total != probe_count) begin
        complain($sformatf("%0d words delivered and %0d dropped, %0d expected", u_sink.delivered, drops[15:0],
                           probe_count));
      end
      if (drops[15:0] == 0) begin
        complain("the overflow window dropped no word");
      end
    end else begin
      u_sink.report_missing();
      if (drops[15:0] != 0) begin
        complain($sformatf("PROBE_DROPS is %0d", drops[15:0]));
      end
      if (u_sink.delivered != probe_count) begin
        complain($sformatf("%0d of %0d expected words delivered", u_sink.delivered, probe_count));
      end
    end

    check_status(longest, lengths, status);
    $display("FIGURE step_cycles %0d", longest);

    // every engine runs the same two trees
    if (name == "workload") begin
      for (int c = 2; c < contexts; c++) begin
        if (lengths[c] != lengths[c % 2]) begin
          complain($sformatf("context %0d: LONGEST %0d, context %0d of the same tree %0d", c, lengths[c], c % 2,
                             lengths[c % 2]));
        end
      end
    end

    // loop figure from the two chain trees that params.hex names
    if (flags[2]) begin
      six = int'(param_lines[2]);
      five = int'(param_lines[3]);
      ahb_read_okay(tree_addr(six / 2, six % 2), data);
      if (data[4:0] != 5'd6 || !status[six][STATUS_RUNNING]) begin
        complain($sformatf("loop: context %0d has TREE %0d and STATUS 0x%08h, not a running six-adaptor chain",
                           six, data[4:0], status[six]));
      end
      ahb_read_okay(tree_addr(five / 2, five % 2), data);
      if (data[4:0] != 5'd5 || !status[five][STATUS_RUNNING]) begin
        complain($sformatf("loop: context %0d has TREE %0d and STATUS 0x%08h, not a running five-adaptor chain",
                           five, data[4:0], status[five]));
      end
      $display("loop: context %0d (six levels) LONGEST %0d, context %0d (five levels) LONGEST %0d", six,
               lengths[six], five, lengths[five]);
      if ((lengths[six] - lengths[five]) % 2 == 0) begin
        $display("FIGURE loop_cycles %0d", (lengths[six] - lengths[five]) / 2);
      end else begin
        $display("FIGURE loop_cycles %0d.5", (lengths[six] - lengths[five]) / 2);
      end
    end else if (name == "loop") begin
      complain("loop: the case names no chain contexts");
    end

    // Disable every context and let begun steps end. Then a write of bit 8
    // alone clears LONGEST and leaves UNDERRUN, and a write of bit 11
    // clears UNDERRUN.
    for (int c = 0; c < contexts; c++) begin
      ahb_write(ctrl_addr(c / 2, c % 2), 32'h0);
    end
    bus_drain();
    wait_edge(core_edge + 2 * STEP_CYCLES);
    for (int c = 0; c < contexts; c++) begin
      ahb_read_okay(status_addr(c / 2, c % 2), status[c]);
      ahb_write(status_addr(c / 2, c % 2), 32'h0000_0100);
      ahb_expect(status_addr(c / 2, c % 2), status[c] & 32'h0000_0800, 32'h0000_0dff);
      ahb_write(status_addr(c / 2, c % 2), 32'h0000_0800);
      ahb_expect(status_addr(c / 2, c % 2), 32'h0, 32'h0000_0dff);
    end
    if (name == "host") begin
      check_registers();
      check_refusals();
      check_late_refusal();
      check_refusal_in_check();
    end
    bus_drain();
  endtask

  // --------------------------------------------------------------------
  // the bench's own small load for the reset runs

  // A two-adaptor tree, the same in both contexts of every engine: a series
  // adaptor (source, capacitor) under a parallel root (child, inductor).
  // Each switch set has its own coefficients and ROOT_G, and the run's
  // variant spreads s + G over the reciprocal seed table.
  localparam logic [23:0] POISON = 24'hff8ad0;
  localparam int TABLE_LOW = 56;
  localparam int TABLE_HIGH = 71;
  localparam int RECORD_WORDS = 256;
  localparam int GOOD_ROUNDS = 10;

  int          variant = 0;

  function automatic logic [23:0] good_sample(int round);
    case (round % 5)
      0: return 24'd30000;
      1: return 24'd12000;
      2: return -24'sd18000;
      3: return 24'd41000;
      default: return 24'd0;
    endcase
  endfunction

  function automatic logic [31:0] marker(int engine, int kind);
    return {8'h00, 4'(kind), 4'(engine), 16'h5a3c ^ 16'(kind * 16'h1111)};
  endfunction

  function automatic logic [31:0] series_word(int set);
    return program_word(18'(32'h04000 + 32'h0c00 * set), 1'b0, child_leaf(LEAF_SOURCE), child_leaf(LEAF_CAPACITOR));
  endfunction

  function automatic logic [31:0] parallel_word(int set);
    return program_word(18'(32'h0e000 - 32'h0a00 * set), 1'b1, child_adaptor(0), child_leaf(LEAF_INDUCTOR));
  endfunction

  function automatic logic [31:0] root_g(int set);
    return 32'h0001_0000 + 32'h400 * ((8 * set + 3 * variant) % 64);
  endfunction

  task automatic write_registers();
    for (int e = 0; e < engines; e++) begin
      for (int k = 0; k < 2; k++) begin
        ahb_write(tree_addr(e, k), 32'd2);
        for (int set = 0; set < 8; set++) begin
          ahb_write(root_g_addr(e, k, set), root_g(set));
        end
        ahb_write(tap_addr(e, k, 0), 32'h100);
        ahb_write(tap_addr(e, k, 1), 32'h110);
        ahb_write(tap_addr(e, k, 2), 32'h101);
        ahb_write(tap_addr(e, k, 3), 32'h111);
      end
    end
  endtask

  // drop revision: a conductance of 1/4 to 2 S for each switch set and tap
  function automatic logic [31:0] conductance(int set, int tap);
    return 32'h0000_4000 + 32'h0000_4000 * ((3 * set + 5 * tap + variant) % 29) / 4;
  endfunction

  // a diode: a slope of 1/256 below 0 V and of 2 above
  function automatic logic [23:0] table_slope(int segment);
    return (segment < 64) ? 24'h000100 : 24'h020000;
  endfunction

  function automatic logic [23:0] table_current(int segment);
    return (segment < 64) ? 24'(512 * (segment - 64)) : 24'(262144 * (segment - 64));
  endfunction

  // The table covers segments 56 to 71, far wider than the waves reach.
  task automatic load_circuit();
    ahb_write(ADDR_CONTROL, 32'h1);
    // through every engine's window in turn
    for (int k = 0; k < 2; k++) begin
      for (int set = 0; set < 8; set++) begin
        ahb_write(program_addr((set + k) % engines, k, set, 0), series_word(set));
        ahb_write(program_addr((set + k + 1) % engines, k, set, 1), parallel_word(set));
      end
      for (int i = TABLE_LOW; i <= TABLE_HIGH; i++) begin
        ahb_write(table_addr(i % engines, k, i, 0), {8'h00, table_slope(i)});
        ahb_write(table_addr((i + 1) % engines, k, i, 1), {8'h00, table_current(i)});
      end
      if (drop_revision()) begin
        for (int set = 0; set < 8; set++) begin
          for (int tap = 0; tap < 4; tap++) begin
            ahb_write(wave_addr((set + tap + k) % engines, k, conductance_slot(set, tap)), conductance(set, tap));
          end
        end
      end
    end
    ahb_write(ADDR_CONTROL, 32'h0);
    write_registers();

    // the broadcast reached every engine
    for (int e = 0; e < engines; e++) begin
      for (int set = 0; set < 8; set += 3) begin
        ahb_expect(program_addr(e, set % 2, set, set % 2), (set % 2 == 0) ? series_word(set) : parallel_word(set));
      end
      ahb_expect(table_addr(e, 1, TABLE_HIGH, 1), {8'h00, table_current(TABLE_HIGH)});
      ahb_expect(table_addr(e, 0, TABLE_LOW + e, 0), {8'h00, table_slope(TABLE_LOW + e)});
    end
    bus_drain();
  endtask

  // Words that no transfer of a run may change, each next to its
  // complement so that every read data bit is seen at 0 and at 1. Where no
  // context runs (all_engines 0) they include the first word of the wave
  // store of engine 0, which a request built from reset values would name.
  // Waves keep bits 31:24 equal to bit 23, and table halves keep them 0.
  function automatic logic [31:0] flipped(logic [31:0] value, logic wave);
    return {wave ? 8'hff : 8'h00, ~value[23:0]};
  endfunction

  localparam int MARKERS = 10;

  function automatic logic [15:0] marker_addr(int engine, int index);
    case (index)
      0: return program_addr(engine, 1, 7, 15);
      1: return program_addr(engine, 1, 7, 14);
      2: return wave_addr(engine, 0, 127);
      3: return wave_addr(engine, 0, 126);
      4: return wave_addr(engine, 1, 127);
      5: return wave_addr(engine, 1, 126);
      6: return table_addr(engine, 0, 0, 0);
      7: return table_addr(engine, 0, 0, 1);
      8: return table_addr(engine, 1, 0, 1);
      default: return table_addr(engine, 1, 0, 0);
    endcase
  endfunction

  function automatic logic [31:0] marker_value(int engine, int index);
    case (index)
      0: return marker(engine, 1);
      1: return ~marker(engine, 1) & 32'hffff_fffe;
      2: return marker(engine, 2);
      3: return flipped(marker(engine, 2), 1'b1);
      4: return marker(engine, 3);
      5: return flipped(marker(engine, 3), 1'b1);
      6, 8: return marker(engine, 4);
      default: return flipped(marker(engine, 4), 1'b0);
    endcase
  endfunction

  task automatic write_markers(logic all_engines);
    for (int e = 0; e < engines; e++) begin
      if (all_engines || e < 2) begin
        for (int i = 0; i < MARKERS; i++) begin
          ahb_write(marker_addr(e, i), marker_value(e, i));
        end
      end
    end
    if (!all_engines) begin
      ahb_write(wave_addr(0, 0, 0), marker(0, 6));
    end
    ahb_write(program_addr(0, 0, 7, 15), marker(0, 7));
    bus_drain();
  endtask

  task automatic check_markers(logic all_engines);
    for (int e = 0; e < engines; e++) begin
      if (all_engines || e < 2) begin
        for (int i = 0; i < MARKERS; i++) begin
          ahb_expect(marker_addr(e, i), marker_value(e, i));
        end
      end
    end
    if (!all_engines) begin
      ahb_expect(wave_addr(0, 0, 0), marker(0, 6));
    end
    ahb_expect(program_addr(0, 0, 7, 15), marker(0, 7));
  endtask

  // contexts of the reset runs: every context of every engine
  int          group [CONTEXTS];
  int          group_size = 0;

  task automatic choose_group();
    for (int c = 0; c < contexts; c++) begin
      group[c] = c;
    end
    group_size = contexts;
  endtask

  // sample sequence: good rounds, then POISON
  task automatic fill_source(int good_rounds, int rounds);
    source_on = 1'b0;
    source_count = 0;
    source_next = 0;
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < group_size; i++) begin
        source_words[source_count] = {4'(group[i]), 4'h0, (r < good_rounds) ? good_sample(r) : POISON};
        source_count++;
      end
    end
  endtask

  task automatic start_group(output logic [15:0] start);
    logic [31:0] step_now;
    bus_drain();
    ahb_read_okay(ADDR_STEP, step_now);
    start = step_now[15:0] + 16'd3;
    cycle_first = start;
    cycle_sets = 1'b1;
    for (int i = 0; i < group_size; i++) begin
      ahb_write(ctrl_addr(group[i] / 2, group[i] % 2), {start, 16'h0001});
    end
    bus_drain();
    source_on = 1'b1;
  endtask

  // Probe streams of the group. Every context runs the same circuit on the
  // same samples, so their words agree once the context field is masked.
  logic [63:0] stream [CONTEXTS][RECORD_WORDS];
  int          stream_count [CONTEXTS];
  logic [15:0] stream_first [CONTEXTS];
  logic [63:0] golden [RECORD_WORDS];
  int          golden_count = 0;

  task automatic streams_restart(logic [15:0] start);
    for (int c = 0; c < CONTEXTS; c++) begin
      stream_count[c] = 0;
      stream_first[c] = start;
    end
  endtask

  // move the sink's words into the streams, checking their order
  task automatic streams_collect();
    logic [63:0] word;
    int c;
    int index;
    logic [9:0] step;
    while (u_sink.recorded_count() > 0) begin
      word = u_sink.pop_recorded();
      c = int'(word[63:60]);
      index = stream_count[c];
      step = 10'(stream_first[c]) + 10'(index / 4);
      if (word[57:48] != step || int'(word[59:58]) != index % 4) begin
        complain($sformatf("context %0d: word %0d has step %0d tap %0d, expected step %0d tap %0d", c, index,
                           word[57:48], word[59:58], step, index % 4));
      end
      if (index < RECORD_WORDS) begin
        stream[c][index] = {4'h0, word[59:0]};
      end
      stream_count[c] = index + 1;
    end
  endtask

  // every context of the group matches the first one, and the golden words
  // with the step field masked
  task automatic streams_compare(string phase);
    int reference;
    int count;
    int mismatches;
    reference = group[0];
    mismatches = 0;
    for (int g = 0; g < group_size; g++) begin
      count = (stream_count[group[g]] < RECORD_WORDS) ? stream_count[group[g]] : RECORD_WORDS;
      for (int i = 0; i < count; i++) begin
        if (g > 0 && i < stream_count[reference] && stream[group[g]][i] != stream[reference][i]) begin
          mismatches++;
          if (mismatches <= 4) begin
            complain($sformatf("%s: context %0d word %0d is %016h, context %0d has %016h", phase, group[g], i,
                               stream[group[g]][i], reference, stream[reference][i]));
          end
        end
        if (i < golden_count && ((stream[group[g]][i] ^ golden[i]) & ~64'h03ff_0000_0000_0000) != 0) begin
          mismatches++;
          if (mismatches <= 4) begin
            complain($sformatf("%s: context %0d word %0d is %016h, the first run gave %016h", phase, group[g],
                               i, stream[group[g]][i], golden[i]));
          end
        end
      end
    end
  endtask

  // Each context has delivered every step that began 200 cycles before
  // the edge count given, and none that had not begun.
  task automatic streams_check_count(string phase, longint at_edge);
    longint start_edge;
    longint done_steps;
    longint begun_steps;
    int c;
    for (int g = 0; g < group_size; g++) begin
      c = group[g];
      start_edge = step_edge(longint'(stream_first[c])) + HALF_STEP * (c % 2);
      done_steps = 0;
      begun_steps = 0;
      if (at_edge >= start_edge) begin
        begun_steps = (at_edge - start_edge) / STEP_CYCLES + 1;
      end
      if (at_edge >= start_edge + 200) begin
        done_steps = (at_edge - start_edge - 200) / STEP_CYCLES + 1;
      end
      if (stream_count[c] < 4 * done_steps || stream_count[c] > 4 * begun_steps) begin
        complain($sformatf("%s: context %0d has %0d words with %0d steps begun", phase, c, stream_count[c],
                           begun_steps));
      end
    end
  endtask

  task automatic keep_golden(int limit);
    golden_count = stream_count[group[0]];
    if (golden_count > limit) golden_count = limit;
    if (golden_count > RECORD_WORDS) golden_count = RECORD_WORDS;
    for (int i = 0; i < golden_count; i++) begin
      golden[i] = stream[group[0]][i];
    end
  endtask

  longint      reset_edge = 0;

  // background reads of words that no reset changes
  logic        traffic_on = 1'b0;

  // Reads of words that no reset changes, and rewrites of the running
  // contexts' table and ROOT_G with the values they hold, so that host
  // slots meet the engines' own reads.
  task automatic background_traffic();
    logic [31:0] state;
    int e;
    int k;
    int segment;
    int set;
    state = 32'(seed) ^ 32'h0bac_0001;
    while (traffic_on) begin
      e = random_below(state, engines);
      k = random_below(state, 2);
      segment = TABLE_LOW + random_below(state, TABLE_HIGH - TABLE_LOW + 1);
      set = random_below(state, 8);
      case (random_below(state, 8))
        0: ahb_expect(wave_addr(e, 0, 127), marker(e, 2), '1, 1'b1);
        1: ahb_expect(table_addr(e, 0, 0, 0), marker(e, 4), '1, 1'b1);
        2: ahb_expect(ADDR_ID, id_base() + 32'(engines));
        3: ahb_expect(program_addr(e, k, set, 1), parallel_word(set), '1, 1'b1);
        4: ahb_expect(table_addr(e, k, segment, 1), {8'h00, table_current(segment)}, '1, 1'b1);
        5: ahb_write(table_addr(e, k, segment, 1), {8'h00, table_current(segment)}, 1'b1);
        6: ahb_write(table_addr(e, k, segment, 0), {8'h00, table_slope(segment)}, 1'b1);
        default: ahb_write(root_g_addr(e, k, set), root_g(set), 1'b1);
      endcase
      wait (bus_queue.size() == 0);
      @(posedge fabric_clk);
    end
  endtask

  // register values after a core reset
  task automatic check_core_cleared();
    ahb_expect(ADDR_CONTROL, 32'h0);
    ahb_expect(ADDR_PROBE_DROPS, 32'h0, 32'h0000_ffff);
    for (int e = 0; e < engines; e++) begin
      for (int k = 0; k < 2; k++) begin
        ahb_expect(ctrl_addr(e, k), 32'h0);
        ahb_expect(tree_addr(e, k), 32'h0, 32'h1f);
        ahb_expect(status_addr(e, k), 32'h0, 32'hfff);
        ahb_expect(root_v_addr(e, k), 32'h0);
        for (int tap = 0; tap < 4; tap++) begin
          ahb_expect(tap_addr(e, k, tap), 32'h0, 32'h11f);
        end
        ahb_expect(root_g_addr(e, k, 0), 32'h0, 32'h00ff_ffff);
        ahb_expect(root_g_addr(e, k, 7), 32'h0, 32'h00ff_ffff);
      end
    end
    bus_drain();
  endtask

  function automatic realtime pick_length(inout logic [31:0] state);
    return (random_below(state, 2) == 0) ? min_reset : min_reset + random_below(state, 120);
  endfunction

  // --------------------------------------------------------------------
  // reset runs

  // Core reset alone in mid-traffic. The source buffers hold other samples
  // when it comes, and a second run of the same contexts from the kept
  // memories and record copies must repeat the first run's words.
  task automatic run_reset_core();
    logic [15:0] start;
    logic [31:0] state;
    logic [31:0] data;
    transfer_t   t;
    int          id;
    realtime     length;

    state = 32'(seed) ^ 32'hc0de_0001;
    arm_watchdog(300_000.0);
    u_sink.setup(SINK_RECORD, READY_SPARSE, 32'(seed));
    power_up(200.0);
    learn_engines();
    wait_settled();
    choose_group();
    load_circuit();
    write_markers(1'b1);

    // first run
    fill_source(GOOD_ROUNDS, 40);
    start_group(start);
    streams_restart(start);
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_edge(step_edge(longint'(start) + GOOD_ROUNDS + 2) + 20 + random_below(state, 220));

    // the reset, with the bus busy for most of it
    length = pick_length(state);
    delay_until(clear_of_edges($realtime));
    reset_edge = core_edge;
    core_rst_n = 1'b0;
    streams_collect();
    $display("core reset at %0.1f ns for %0.1f ns", $realtime, length);
    #(length - 30.0);
    traffic_on = 1'b0;
    #(30.0);
    source_on = 1'b0;
    streams_check_count("before the core reset", reset_edge);
    streams_compare("before the core reset");
    keep_golden(4 * GOOD_ROUNDS);
    if (golden_count < 4 * GOOD_ROUNDS) begin
      complain($sformatf("only %0d words before the core reset", golden_count));
    end

    // first access after it, sampled in the first fabric cycle
    t = new_transfer(wave_addr(engines - 1, 1, 127), 1'b0, '0);
    t.check = CHECK_DATA;
    t.expect_data = marker(engines - 1, 3);
    t.allow_error = 1'b1;
    release_core_with(t, id);
    bus_wait(id);
    $display("first access after the core reset: %s", result_error[id % RESULTS] ? "ERROR" : "OKAY");
    wait_settled();

    // all cleared but memories and record copies
    check_core_cleared();
    check_markers(1'b1);
    bus_drain();
    repeat (40) @(posedge core_clk);
    if (u_sink.recorded_count() > 0) begin
      complain($sformatf("%0d probe words after the core reset", u_sink.recorded_count()));
      u_sink.drop_recorded();
    end

    // second run: the registers again, the program memory and records not
    write_registers();
    fill_source(40, 40);
    start_group(start);
    streams_restart(start);
    for (int i = 0; i < group_size; i++) begin
      ahb_read_okay(status_addr(group[i] / 2, group[i] % 2), data);
      if (data[STATUS_REFUSED]) begin
        complain($sformatf("context %0d refused after the core reset: its record copies were lost", group[i]));
      end
    end
    wait_edge(step_edge(longint'(start) + GOOD_ROUNDS) + 100);
    streams_collect();
    streams_check_count("after the core reset", core_edge);
    streams_compare("after the core reset");
    check_markers(1'b1);
    bus_drain();
  endtask

  // Fabric reset alone in mid-traffic, twice: the engines run on and their
  // words go on with no gap.
  task automatic run_reset_fabric();
    logic [15:0] start;
    logic [31:0] state;
    logic [31:0] data;
    transfer_t   t;
    int          id;
    realtime     length;

    state = 32'(seed) ^ 32'hfab0_0001;
    arm_watchdog(300_000.0);
    u_sink.setup(SINK_RECORD, READY_SPARSE, 32'(seed));
    power_up(200.0);
    learn_engines();
    wait_settled();
    choose_group();
    load_circuit();
    write_markers(1'b1);
    fill_source(400, 400);
    start_group(start);
    streams_restart(start);
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none

    for (int pass = 0; pass < 2; pass++) begin
      wait_edge(step_edge(longint'(start) + 4 + 8 * pass) + random_below(state, 160));
      length = pick_length(state);
      delay_until(clear_of_edges($realtime));
      fabric_rst_n = 1'b0;
      traffic_on = 1'b0;
      $display("fabric reset at %0.1f ns for %0.1f ns", $realtime, length);
      #(length);
      bus_abandon();
      @(negedge fabric_clk);
      delay_until(clear_of_edges($realtime));

      // a transfer sampled in the first, then the second, fabric cycle after
      // it: a write that must leave no trace, then ID
      t = (pass == 0) ? new_transfer(wave_addr(0, 0, 127), 1'b1, marker(0, 9)) : new_transfer(ADDR_ID, 1'b0, '0);
      t.check = CHECK_ERROR;
      release_fabric_with(t, pass + 1, id);
      bus_wait(id);
      ahb_expect(ADDR_ID, id_base() + 32'(engines));
      wait_settled();
      bus_drain();

      // nothing in the core changed
      ahb_expect(ADDR_CONTROL, 32'h0);
      for (int i = 0; i < group_size; i++) begin
        ahb_expect(ctrl_addr(group[i] / 2, group[i] % 2), {start, 16'h0001});
        ahb_expect(tree_addr(group[i] / 2, group[i] % 2), 32'd2, 32'h1f);
        ahb_expect(tap_addr(group[i] / 2, group[i] % 2, 1), 32'h110, 32'h11f);
        ahb_expect(root_g_addr(group[i] / 2, group[i] % 2, 5), root_g(5), 32'h00ff_ffff);
        ahb_expect(status_addr(group[i] / 2, group[i] % 2), 32'h400, 32'hf00);
      end
      check_markers(1'b1);
      bus_drain();
      traffic_on = 1'b1;
      fork
        background_traffic();
      join_none
    end

    wait_edge(step_edge(longint'(start) + 22) + 100);
    traffic_on = 1'b0;
    streams_collect();
    streams_check_count("across the fabric resets", core_edge);
    streams_compare("across the fabric resets");
    ahb_read_okay(ADDR_PROBE_DROPS, data);
    if (data[15:0] != 0) begin
      complain($sformatf("PROBE_DROPS is %0d", data[15:0]));
    end
    bus_drain();
  endtask

  // a time at which a pulse of the minimum length starts and ends clear of
  // every clock edge
  function automatic realtime clear_pulse(realtime from);
    realtime at;
    at = from;
    for (int i = 0; i < 64; i++) begin
      if (clear_of_edges(at) == at && clear_of_edges(at + min_reset) == at + min_reset) begin
        return at;
      end
      at = at + 0.9;
    end
    return at;
  endfunction

  // Both resets together at their minimum length, first from the random
  // power-up state, then from a running design.
  task automatic run_reset_both();
    logic [15:0] start;
    logic [31:0] state;
    transfer_t   t;
    int          id;
    int          cycles;

    state = 32'(seed) ^ 32'hb0b0_0001;
    arm_watchdog(300_000.0);
    u_sink.setup(SINK_RECORD, READY_SPARSE, 32'(seed));

    for (int pass = 0; pass < 2; pass++) begin
      delay_until(clear_pulse($realtime + 1.0 + random_below(state, 5000) / 1000.0));
      reset_edge = core_edge;
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      traffic_on = 1'b0;
      streams_collect();
      $display("both resets at %0.1f ns for %0.1f ns", $realtime, min_reset);
      #(min_reset);
      source_on = 1'b0;
      bus_abandon();

      // ID is refused in the first fabric cycle after the resets
      t = new_transfer(ADDR_ID, 1'b0, '0);
      t.check = CHECK_ERROR;
      core_rst_n = 1'b1;
      release_fabric_with(t, 1, id);
      bus_wait(id);
      learn_engines();
      wait_settled();
      check_core_cleared();
      if (pass == 1) begin
        streams_check_count("before both resets", reset_edge);
        streams_compare("before both resets");
      end
      if (u_sink.recorded_count() > 0) begin
        complain($sformatf("%0d probe words after both resets", u_sink.recorded_count()));
        u_sink.drop_recorded();
      end

      // samples for disabled contexts are taken and dropped
      if (pass == 0) begin
        choose_group();
        fill_source(2, 2);
        source_on = 1'b1;
        cycles = 0;
        while (source_next < source_count && cycles < 200) begin
          @(posedge core_clk);
          cycles++;
        end
        if (source_next < source_count) begin
          complain("samples for disabled contexts are not taken");
        end
        source_on = 1'b0;
        load_circuit();
        write_markers(1'b1);
      end else begin
        write_registers();
      end
      check_markers(1'b1);

      fill_source(400, 400);
      start_group(start);
      streams_restart(start);
      wait_edge(step_edge(longint'(start) + 10) + 100 + random_below(state, 300));
      streams_collect();
      if (pass == 0) begin
        streams_check_count("after both resets", core_edge);
        streams_compare("after both resets");
        keep_golden(RECORD_WORDS);
      end
    end
    streams_check_count("after both resets", core_edge);
    streams_compare("after both resets");
    bus_drain();
  endtask

  // Bridge sweep: one reset asserted in turn at every core cycle of a
  // transfer to the core, from the cycle its address is driven to past its
  // end. After each: no replayed or invented access, no stale answer, no
  // hang.
  task automatic run_bridge(logic core_side);
    logic [31:0] state;
    logic [31:0] value;
    transfer_t   t;
    int          id;
    int          first_id;
    realtime     picked;
    realtime     span;
    realtime     offset;
    realtime     phase;
    int          sweep;
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] after;

    state = 32'(seed) ^ (core_side ? 32'hb1d0_0001 : 32'hb1d0_0002);
    arm_watchdog(2_000_000.0);
    u_sink.setup(SINK_RECORD, READY_ALWAYS, 32'(seed));
    gap_percent = 0;
    other_percent = 0;
    power_up(200.0);
    learn_engines();
    wait_settled();
    write_markers(1'b0);
    ahb_write(program_addr(0, 0, 0, 0), marker(0, 8));

    // a refused but enabled context at engine 0 offset 0, and a tap
    if (!core_side) begin
      ahb_write(ctrl_addr(0, 0), 32'h7fff_0001);
      ahb_write(tap_addr(0, 0, 0), 32'h105);
    end
    bus_drain();

    // how long one transfer takes
    @(posedge fabric_clk);
    t = new_transfer(wave_addr(1, 0, 127), 1'b0, '0);
    bus_push(t, id);
    @(posedge fabric_clk);
    picked = $realtime;
    bus_wait(id);
    span = result_end[id % RESULTS] - picked;
    sweep = int'(span / core_period) + 3;
    phase = 0.3 + random_below(state, 5500) / 1000.0;
    $display("bridge sweep: a transfer takes %0.1f ns, %0d assertion points", span, sweep);

    for (int point = 0; point < sweep; point++) begin
      for (int kind = 0; kind < 3; kind++) begin
        case (kind)
          0: begin
            target = ctrl_addr(1, 0);
            old_value = 32'h0;
            written = 32'h7ff0_0001 + 32'(point << 16);
          end
          1: begin
            target = wave_addr(1, 0, 127);
            old_value = marker(1, 2);
            written = old_value;
          end
          default: begin
            target = wave_addr(1, 1, 127);
            old_value = marker(1, 3);
            written = {8'h00, 24'(32'h10000 + point)};
          end
        endcase

        // the transfer under test, address driven at picked
        @(posedge fabric_clk);
        t = new_transfer(target, kind != 1, written);
        t.allow_error = 1'b1;
        if (kind == 1) begin
          t.check = CHECK_DATA;
          t.expect_data = old_value;
        end
        bus_push(t, id);
        @(posedge fabric_clk);
        picked = $realtime;
        offset = point * core_period + phase;
        delay_until(clear_of_edges(picked + offset));

        if (core_side) begin
          core_rst_n = 1'b0;
          #(min_reset);
          bus_wait(id);
          t = new_transfer(wave_addr(0, 0, 127), 1'b0, '0);
          t.check = CHECK_DATA;
          t.expect_data = marker(0, 2);
          t.allow_error = 1'b1;
          release_core_with(t, first_id);
        end else begin
          fabric_rst_n = 1'b0;
          #(min_reset);
          bus_abandon();
          @(negedge fabric_clk);
          delay_until(clear_of_edges($realtime));
          // in the first fabric cycle after the reset, or in the second
          case ((point + kind) % 4)
            0, 3: t = new_transfer(ADDR_ID, 1'b0, '0);
            1: t = new_transfer(wave_addr(0, 0, 127), 1'b0, '0);
            default: t = new_transfer(wave_addr(0, 0, 127), 1'b1, marker(0, 9));
          endcase
          t.check = CHECK_ERROR;
          release_fabric_with(t, ((point + kind) % 4 == 3) ? 2 : 1, first_id);
          bus_wait(id);
        end
        bus_wait(first_id);

        // the first read after the reset gets its own word
        ahb_expect(wave_addr(0, 0, 127), marker(0, 2), '1, 1'b1);
        wait_settled();

        // no replay and no invented access
        if (kind != 1) begin
          ahb_read_okay(target, after);
          if (core_side && kind == 0) begin
            if (after != 32'h0) begin
              complain($sformatf("point %0d: CTRL reads 0x%08h after the core reset, a held write came back",
                                 point, after));
            end
          end else if (!result_lost[id % RESULTS] && !result_error[id % RESULTS]) begin
            if (after != written) begin
              complain($sformatf("point %0d: 0x%04h reads 0x%08h after an OKAY write of 0x%08h", point, target,
                                 after, written));
            end
          end else if (after != old_value && after != written) begin
            complain($sformatf("point %0d: 0x%04h reads 0x%08h, neither 0x%08h nor 0x%08h", point, target, after,
                               old_value, written));
          end

          // a later write stands, with nothing replayed over it
          value = old_value;
          ahb_write(target, value);
          repeat (12) @(posedge fabric_clk);
          ahb_expect(target, value);
        end
        if (core_side) begin
          ahb_expect(status_addr(1, 0), 32'h0, 32'hf00);
          ahb_expect(ctrl_addr(0, 0), 32'h0);
        end else begin
          ahb_expect(ctrl_addr(0, 0), 32'h7fff_0001);
          ahb_expect(tap_addr(0, 0, 0), 32'h105, 32'h11f);
        end
        // the first word of each memory of engine 0 every time, the rest of
        // the markers at every fourth point
        ahb_expect(program_addr(0, 0, 0, 0), marker(0, 8));
        ahb_expect(wave_addr(0, 0, 0), marker(0, 6));
        ahb_expect(marker_addr(0, 6), marker_value(0, 6));
        if ((point + kind) % 4 == 0) begin
          check_markers(1'b0);
        end
        bus_drain();
      end
    end
    if (u_sink.recorded_count() > 0) begin
      complain($sformatf("%0d probe words with no context running", u_sink.recorded_count()));
    end
  endtask

  // --------------------------------------------------------------------
  // host writes that meet a running step

  localparam int UNDERRUN_BIT = 11;

  // Probe words by context, step and tap. The step is rebuilt from the
  // word's ten bits and the bench's step count when the word arrives.
  logic [63:0] live_word [int];
  int          live_count [int];
  int          live_last [CONTEXTS];
  logic        live_on = 1'b0;

  function automatic int live_key(int c, longint step, int tap);
    return (c * 65536 + int'(step % 65536)) * 4 + tap;
  endfunction

  function automatic int live_words(int c, longint step, int tap);
    int key;
    key = live_key(c, step, tap);
    return live_count.exists(key) ? live_count[key] : 0;
  endfunction

  function automatic logic [63:0] live_get(int c, longint step, int tap);
    int key;
    key = live_key(c, step, tap);
    return live_word.exists(key) ? live_word[key] : 64'hx;
  endfunction

  task automatic live_start();
    live_word.delete();
    live_count.delete();
    for (int c = 0; c < CONTEXTS; c++) begin
      live_last[c] = -1;
    end
    live_on = 1'b1;
    fork
      live_collect();
    join_none
  endtask

  task automatic live_collect();
    logic [63:0] word;
    longint      now;
    longint      step;
    int          c;
    int          key;
    int          order;
    while (live_on) begin
      @(posedge core_clk);
      while (u_sink.recorded_count() > 0) begin
        word = u_sink.pop_recorded();
        now = step_at(core_edge);
        step = now - longint'(10'(10'(now) - word[57:48]));
        c = int'(word[63:60]);
        key = live_key(c, step, int'(word[59:58]));
        order = int'(step) * 4 + int'(word[59:58]);
        if (order <= live_last[c]) begin
          complain($sformatf("context %0d: word of step %0d tap %0d after one of step %0d tap %0d", c, step,
                             word[59:58], live_last[c] / 4, live_last[c] % 4));
        end
        live_last[c] = order;
        if (live_count.exists(key)) begin
          live_count[key]++;
        end else begin
          live_count[key] = 1;
          live_word[key] = word;
        end
      end
    end
  endtask

  task automatic live_stop();
    repeat (2) @(posedge core_clk);
    live_on = 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  // the words of two contexts in one step and tap, context field aside
  function automatic logic same_word(int c, longint step, int tap, int other_c, int other_tap);
    logic [63:0] word;
    logic [63:0] other;
    word = live_get(c, step, tap);
    other = live_get(other_c, step, other_tap);
    return live_words(c, step, tap) == 1 && live_words(other_c, step, other_tap) == 1
           && word[57:0] === other[57:0];
  endfunction

  function automatic string word_text(int c, longint step, int tap);
    case (live_words(c, step, tap))
      0: return "no word";
      1: return $sformatf("%016h", live_get(c, step, tap));
      default: return $sformatf("%0d words", live_words(c, step, tap));
    endcase
  endfunction

  // offsets in a step, as ranges
  function automatic string offset_ranges(logic [STEP_CYCLES-1:0] offsets);
    string text;
    string range;
    int    first;
    text = "";
    first = -1;
    for (int o = 0; o <= STEP_CYCLES; o++) begin
      if (o < STEP_CYCLES && offsets[o]) begin
        if (first < 0) first = o;
      end else if (first >= 0) begin
        range = (first == o - 1) ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, o - 1);
        text = (text.len() == 0) ? range : {text, ", ", range};
        first = -1;
      end
    end
    return text;
  endfunction

  function automatic logic [23:0] live_sample(int round);
    return 24'(int'((32'(round) * 32'd7919 + 32'd1237) % 32'd40001) - 20000);
  endfunction

  task automatic live_fill_source(int rounds);
    source_on = 1'b0;
    source_count = 0;
    source_next = 0;
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < group_size; i++) begin
        source_words[source_count] = {4'(group[i]), 4'h0, live_sample(r)};
        source_count++;
      end
    end
  endtask

  // diode table and ROOT_G of the reset runs, in both contexts of every engine
  task automatic live_table();
    ahb_write(ADDR_CONTROL, 32'h1);
    for (int k = 0; k < 2; k++) begin
      for (int i = TABLE_LOW; i <= TABLE_HIGH; i++) begin
        ahb_write(table_addr(0, k, i, 0), {8'h00, table_slope(i)});
        ahb_write(table_addr(0, k, i, 1), {8'h00, table_current(i)});
      end
    end
    ahb_write(ADDR_CONTROL, 32'h0);
    for (int c = 0; c < contexts; c++) begin
      for (int set = 0; set < 8; set++) begin
        ahb_write(root_g_addr(c / 2, c % 2, set), root_g(set));
      end
    end
    bus_drain();
  endtask

  // Write a register so that the transfer ends near a core edge. The lead
  // is the latency of the last such write, which the caller keeps.
  task automatic timed_write(logic [15:0] addr, logic [31:0] value, longint target, inout longint lead,
                             output longint data_edge, output longint end_edge);
    transfer_t t;
    int        id;
    longint    pushed;
    if (target - lead > core_edge) begin
      wait_edge(target - lead);
    end
    pushed = core_edge;
    t = new_transfer(addr, 1'b1, value);
    bus_push(t, id);
    bus_wait(id);
    end_edge = core_edge;
    data_edge = result_start_edge[id % RESULTS];
    lead = end_edge - pushed;
  endtask

  // Moving taps. A six-level chain runs in contexts 2 and 3 (engine 1) and
  // in their twins 4 and 5 (engine 2), on the same samples. TAP 0 of the
  // moved context flips between port 2 of adaptor 0, which the down sweep
  // reaches last, and port 2 of the root, once a step, with the write's end
  // swept over the step. The twins tap both ports all the time, so each
  // word of the moved tap must be one of the twin's two words of that step,
  // for the TAP value that the context held at the step's start edge.
  localparam logic [31:0] TAP_LOW = 32'h110;
  localparam logic [31:0] TAP_ROOT = 32'h115;

  function automatic logic [31:0] chain_word(int set, int j);
    logic [5:0] leaf;
    case (j)
      0: leaf = child_leaf(LEAF_CAPACITOR);
      1: leaf = child_leaf(LEAF_INDUCTOR);
      2: leaf = child_leaf(LEAF_CAPACITOR);
      3: leaf = child_leaf(LEAF_SOURCE);
      4: leaf = child_leaf(LEAF_RESISTOR);
      default: leaf = child_leaf(LEAF_INDUCTOR);
    endcase
    return program_word(18'(32'h2000 + 32'h1400 * ((3 * j + set) % 9)), 1'(j % 2),
                        (j == 0) ? child_leaf(LEAF_SOURCE) : child_adaptor(j - 1), leaf);
  endfunction

  typedef struct {
    int          c;
    logic [31:0] value;
    longint      data_edge;
    longint      end_edge;
  } tap_write_t;

  tap_write_t  tap_writes [$];
  logic [31:0] tap_held [2];
  logic [STEP_CYCLES-1:0] tap_covered [2][2];
  longint      tap_lead;

  // One move of TAP 0 in the moved context of context offset k, aimed to
  // end the given number of cycles after its start edge in the step
  task automatic move_tap(int k, longint step, int offset);
    tap_write_t entry;
    longint     data_edge;
    longint     end_edge;
    entry.c = 2 + k;
    entry.value = (tap_held[k] == TAP_LOW) ? TAP_ROOT : TAP_LOW;
    timed_write(tap_addr(1, k, 0), entry.value, step_edge(step) + HALF_STEP * k + offset, tap_lead, data_edge,
                end_edge);
    entry.data_edge = data_edge;
    entry.end_edge = end_edge;
    tap_writes.push_back(entry);
    tap_held[k] = entry.value;
    tap_covered[k][entry.value == TAP_LOW][(end_edge - step_edge(0) - HALF_STEP * k) % STEP_CYCLES] = 1'b1;
  endtask

  // windows of four cycles in a step with no write's end in them
  function automatic int tap_gaps(int k, int direction, output int first);
    int gaps;
    gaps = 0;
    first = -1;
    for (int o = 0; o < STEP_CYCLES; o++) begin
      if (!(tap_covered[k][direction][o] | tap_covered[k][direction][(o + 1) % STEP_CYCLES]
            | tap_covered[k][direction][(o + 2) % STEP_CYCLES] | tap_covered[k][direction][(o + 3) % STEP_CYCLES])) begin
        gaps++;
        if (first < 0) first = o;
      end
    end
    return gaps;
  endfunction

  // TAP 0 values that step s of context c may use: the value at its start
  // edge, or that of a write whose transfer was in progress at the edge
  function automatic logic tap_allowed(int c, longint s, logic [31:0] value);
    longint      start_edge;
    logic [31:0] held;
    logic        allowed;
    start_edge = step_edge(s) + HALF_STEP * (c % 2);
    held = TAP_LOW;
    allowed = 1'b0;
    foreach (tap_writes[i]) begin
      if (tap_writes[i].c == c) begin
        if (tap_writes[i].end_edge < start_edge) begin
          held = tap_writes[i].value;
        end else if (tap_writes[i].data_edge < start_edge && tap_writes[i].value == value) begin
          allowed = 1'b1;
        end
      end
    end
    return allowed || held == value;
  endfunction

  function automatic string tap_writes_near(int c, longint s);
    longint start_edge;
    string  text;
    start_edge = step_edge(s) + HALF_STEP * (c % 2);
    text = "";
    foreach (tap_writes[i]) begin
      if (tap_writes[i].c == c && tap_writes[i].end_edge >= start_edge - STEP_CYCLES
          && tap_writes[i].end_edge < start_edge + STEP_CYCLES) begin
        text = {text, $sformatf(" 0x%03h ending %0d cycles after the start edge;", tap_writes[i].value,
                                tap_writes[i].end_edge - start_edge)};
      end
    end
    return text;
  endfunction

  task automatic run_tap_move();
    logic [15:0] start;
    logic [31:0] data;
    logic [STEP_CYCLES-1:0] failed [2][2][3];
    int          failures [2][2][3];
    longint      step;
    longint      last_step;
    longint      start_edge;
    int          moved;
    int          twin;
    int          direction;
    int          failure;
    int          gaps;
    int          first;
    int          repairs;
    int          hits;
    int          details;
    int          kinds [2];
    logic        low_match;
    logic        root_match;
    logic        found;
    string       failure_names [3];

    arm_watchdog(3_000_000.0);
    u_sink.setup(SINK_RECORD, READY_ALWAYS, 32'(seed));
    gap_percent = 0;
    other_percent = 0;
    variant = 3;
    power_up(200.0);
    learn_engines();
    wait_settled();

    // the chain in both contexts of every engine, by BROADCAST
    ahb_write(ADDR_CONTROL, 32'h1);
    for (int k = 0; k < 2; k++) begin
      for (int set = 0; set < 8; set++) begin
        for (int j = 0; j < 6; j++) begin
          ahb_write(program_addr(0, k, set, j), chain_word(set, j));
        end
      end
    end
    ahb_write(ADDR_CONTROL, 32'h0);
    live_table();

    // The moved contexts also tap port 1 of adaptor 0 and port 1 of the
    // root. The twins tap both places of the moving tap and then those two,
    // with tap 0's conductance on taps 0 and 1 in the drop.
    for (int k = 0; k < 2; k++) begin
      ahb_write(tree_addr(1, k), 32'd6);
      ahb_write(tree_addr(2, k), 32'd6);
      ahb_write(tap_addr(1, k, 0), TAP_LOW);
      ahb_write(tap_addr(1, k, 1), 32'h100);
      ahb_write(tap_addr(1, k, 2), 32'h105);
      ahb_write(tap_addr(1, k, 3), 32'h000);
      ahb_write(tap_addr(2, k, 0), TAP_LOW);
      ahb_write(tap_addr(2, k, 1), TAP_ROOT);
      ahb_write(tap_addr(2, k, 2), 32'h100);
      ahb_write(tap_addr(2, k, 3), 32'h105);
      if (drop_revision()) begin
        for (int set = 0; set < 8; set++) begin
          for (int t = 0; t < 4; t++) begin
            ahb_write(wave_addr(1, k, conductance_slot(set, t)), conductance(set, t));
            ahb_write(wave_addr(2, k, conductance_slot(set, t)), conductance(set, (t < 2) ? 0 : t - 1));
          end
        end
      end
    end
    bus_drain();

    group_size = 4;
    for (int i = 0; i < 4; i++) begin
      group[i] = 2 + i;
    end
    live_fill_source(6 * STEP_CYCLES + 40);
    live_start();
    start_group(start);
    tap_held = '{TAP_LOW, TAP_LOW};
    tap_writes.delete();
    tap_covered = '{'{'0, '0}, '{'0, '0}};

    // One move a step, first in context 2 and then in context 3. Its end
    // moves on by a cycle every second step, so each move has every offset.
    // The write's latency varies with the phase of the two clocks, so a
    // window of four cycles that no end reached is aimed at again.
    tap_lead = 40;
    step = longint'(start) + 2;
    repairs = 0;
    for (int k = 0; k < 2; k++) begin
      for (int target = 0; target < 2 * STEP_CYCLES; target++) begin
        move_tap(k, step, target / 2);
        step++;
      end
      for (int pass = 0; pass < 40; pass++) begin
        for (direction = 0; direction < 2; direction++) begin
          if (tap_gaps(k, direction, first) > 0) begin
            if ((tap_held[k] == TAP_LOW) == (direction == 1)) begin
              move_tap(k, step, HALF_STEP);
              step++;
            end
            move_tap(k, step, (first + 1) % STEP_CYCLES);
            step++;
            repairs++;
          end
        end
      end
    end
    last_step = step;
    wait_edge(step_edge(last_step + 2));
    live_stop();
    source_on = 1'b0;

    // the write's end over the whole step, both ways, in both contexts
    for (int k = 0; k < 2; k++) begin
      for (direction = 0; direction < 2; direction++) begin
        hits = 0;
        for (int o = 0; o < STEP_CYCLES; o++) begin
          hits += tap_covered[k][direction][o];
        end
        gaps = tap_gaps(k, direction, first);
        $display("tap_move: context %0d, writes of 0x%03h end at %0d of the %0d cycles of a step", 2 + k,
                 direction ? TAP_LOW : TAP_ROOT, hits, STEP_CYCLES);
        if (gaps > 0) begin
          complain($sformatf("tap_move: context %0d, writes of 0x%03h miss %0d windows of four cycles, from %0d on",
                             2 + k, direction ? TAP_LOW : TAP_ROOT, gaps, first));
        end
      end
    end
    $display("tap_move: %0d writes aimed again at windows that the sweep missed", repairs);

    // Every step of both pairs. The twins must agree with each other and
    // send a word on every tap, the moved contexts' fixed taps must match
    // the twin's, and the moving tap must send one word from one port.
    failure_names = '{"no word", "more than one word", "a word of neither allowed port"};
    failed = '{'{'{'0, '0, '0}, '{'0, '0, '0}}, '{'{'0, '0, '0}, '{'0, '0, '0}}};
    failures = '{'{'{0, 0, 0}, '{0, 0, 0}}, '{'{0, 0, 0}, '{0, 0, 0}}};
    kinds = '{0, 0};
    details = 0;
    for (step = longint'(start); step <= last_step; step++) begin
      for (int k = 0; k < 2; k++) begin
        moved = 2 + k;
        twin = 4 + k;
        start_edge = step_edge(step) + HALF_STEP * k;
        for (int t = 0; t < 4; t++) begin
          if (live_words(twin, step, t) != 1) begin
            complain($sformatf("tap_move: twin context %0d step %0d tap %0d: %s", twin, step, t,
                               word_text(twin, step, t)));
          end
        end
        for (int t = 0; t < 4; t++) begin
          if (k == 1 && !same_word(5, step, t, 4, t)) begin
            complain($sformatf("tap_move: step %0d tap %0d: the twins differ, %s and %s", step, t,
                               word_text(4, step, t), word_text(5, step, t)));
          end
        end
        if (live_words(moved, step, 3) != 0) begin
          complain($sformatf("tap_move: context %0d step %0d: a word of its disabled tap 3", moved, step));
        end
        for (int t = 1; t < 3; t++) begin
          if (!same_word(moved, step, t, twin, t + 1)) begin
            complain($sformatf("tap_move: context %0d step %0d tap %0d: %s, the twin sent %s", moved, step, t,
                               word_text(moved, step, t), word_text(twin, step, t + 1)));
          end
        end

        failure = -1;
        if (live_words(moved, step, 0) == 0) begin
          failure = 0;
        end else if (live_words(moved, step, 0) > 1) begin
          failure = 1;
        end else begin
          low_match = same_word(moved, step, 0, twin, 0) && tap_allowed(moved, step, TAP_LOW);
          root_match = same_word(moved, step, 0, twin, 1) && tap_allowed(moved, step, TAP_ROOT);
          if (low_match) kinds[0]++;
          if (root_match) kinds[1]++;
          if (!low_match && !root_match) begin
            failure = 2;
          end
        end
        if (failure >= 0) begin
          // by the write that ended during the step
          found = 1'b0;
          foreach (tap_writes[i]) begin
            if (tap_writes[i].c == moved && tap_writes[i].end_edge >= start_edge
                && tap_writes[i].end_edge < start_edge + STEP_CYCLES) begin
              direction = (tap_writes[i].value == TAP_LOW);
              failed[k][direction][failure][tap_writes[i].end_edge - start_edge] = 1'b1;
              failures[k][direction][failure]++;
              found = 1'b1;
            end
          end
          if (!found) begin
            complain($sformatf("tap_move: context %0d step %0d tap 0 sent %s with no write during the step",
                               moved, step, word_text(moved, step, 0)));
          end
          if (details < 6) begin
            details++;
            $display("tap_move: context %0d step %0d tap 0 sent %s; the twin sent %s at 0x%03h and %s at 0x%03h; TAP 0 writes:%s",
                     moved, step, word_text(moved, step, 0), word_text(twin, step, 0), TAP_LOW,
                     word_text(twin, step, 1), TAP_ROOT, tap_writes_near(moved, step));
          end
        end
      end
    end

    // one line for each context, move and kind of failure
    for (int k = 0; k < 2; k++) begin
      for (direction = 0; direction < 2; direction++) begin
        for (failure = 0; failure < 3; failure++) begin
          if (failures[k][direction][failure] > 0) begin
            complain($sformatf("tap_move: context %0d, TAP 0 written 0x%03h: %s in %0d steps, the write ending %s cycles after the start edge",
                               2 + k, direction ? TAP_LOW : TAP_ROOT, failure_names[failure],
                               failures[k][direction][failure], offset_ranges(failed[k][direction][failure])));
          end
        end
      end
    end
    $display("tap_move: %0d steps of each context; moving tap words from 0x%03h %0d, from 0x%03h %0d",
             last_step - longint'(start) + 1, TAP_LOW, kinds[0], TAP_ROOT, kinds[1]);

    ahb_read_okay(ADDR_PROBE_DROPS, data);
    if (data[15:0] != 0) begin
      complain($sformatf("tap_move: PROBE_DROPS is %0d", data[15:0]));
    end
    for (int c = 2; c < 6; c++) begin
      ahb_read_okay(status_addr(c / 2, c % 2), data);
      if (data[STATUS_OVERRUN] || data[UNDERRUN_BIT] || !data[STATUS_RUNNING] || data[7:0] > STEP_CYCLES) begin
        complain($sformatf("tap_move: context %0d has STATUS 0x%08h", c, data));
      end
    end
    bus_drain();
  endtask

  // Re-enabling a context while its last step runs. Sixteen adaptors with
  // eight source leaves run in every context on the same samples. Context
  // 0 of one engine is disabled just after a start edge and enabled again
  // during that step, and the step must still match the same step of
  // context 0 of another engine, which nothing disturbs.
  function automatic logic [31:0] wide_word(int set, int j);
    logic [17:0] coefficient;
    coefficient = 18'(32'h3000 + 32'h1000 * ((5 * j + 3 * set) % 11));
    if (j < 8) begin
      return program_word(coefficient, 1'(j % 2), child_leaf(LEAF_SOURCE), child_leaf(LEAF_CAPACITOR));
    end
    if (j < 15) begin
      return program_word(coefficient, 1'(j % 2), child_adaptor(2 * (j - 8)), child_adaptor(2 * (j - 8) + 1));
    end
    return program_word(coefficient, 1'b1, child_adaptor(14), child_leaf(LEAF_INDUCTOR));
  endfunction

  localparam int LEAF_SLOTS = 17;

  function automatic int wide_leaf_slot(int index);
    return (index < 16) ? 16 + index : 47;
  endfunction

  longint      disable_lead;
  longint      enable_lead;
  longint      reference_lead;
  longint      disable_aim;

  // One disable and re-enable of context 0 of an engine in step n, from a
  // clean start of every context. Later is START_STEP - n, and an offset
  // below 0 puts the two writes back to back on the bus. With a reference,
  // context 0 of the next engine is disabled in step n as well, and the
  // leaf states of both are compared before the re-enabled context runs
  // again. Ran is 0 when the disable came before step n's start edge.
  task automatic reenable_trial(int e, int offset, int later, logic with_reference, output logic ran,
                                output logic words_differ, output logic leaves_differ, output int enable_offset);
    logic [15:0] start;
    logic [31:0] data;
    logic [31:0] kept [LEAF_SLOTS];
    transfer_t   t;
    longint      n;
    longint      pushed;
    longint      data_edge;
    longint      disable_end;
    longint      enable_end;
    longint      reference_end;
    int          disable_id;
    int          enable_id;
    int          disturbed;
    int          reference;
    int          twin;
    int          differ;
    string       when;

    disturbed = 2 * e;
    reference = 2 * ((e + 1) % engines);
    twin = 2 * ((e + 2) % engines);
    words_differ = 1'b0;
    leaves_differ = 1'b0;

    for (int c = 0; c < contexts; c++) begin
      ahb_write(ctrl_addr(c / 2, c % 2), 32'h0);
    end
    bus_drain();
    wait_edge(core_edge + 2 * STEP_CYCLES);
    live_fill_source(24);
    start_group(start);
    n = longint'(start) + 3;

    if (offset < 0) begin
      wait_edge(step_edge(n) + disable_aim - disable_lead);
      pushed = core_edge;
      t = new_transfer(ctrl_addr(e, 0), 1'b1, 32'h0);
      bus_push(t, disable_id);
      t = new_transfer(ctrl_addr(e, 0), 1'b1, {16'(n + later), 16'h0001});
      bus_push(t, enable_id);
      bus_wait(disable_id);
      disable_end = core_edge;
      disable_lead = disable_end - pushed;
      bus_wait(enable_id);
      enable_end = core_edge;
    end else begin
      timed_write(ctrl_addr(e, 0), 32'h0, step_edge(n) + disable_aim, disable_lead, data_edge, disable_end);
      if (with_reference) begin
        timed_write(ctrl_addr(reference / 2, 0), 32'h0, core_edge, reference_lead, data_edge, reference_end);
      end
      timed_write(ctrl_addr(e, 0), {16'(n + later), 16'h0001}, step_edge(n) + offset, enable_lead, data_edge,
                  enable_end);
    end
    source_on = 1'b0;
    enable_offset = int'(enable_end - step_edge(n));
    when = $sformatf("engine %0d, CTRL 0 and then 0x%04h_0001 ending %0d and %0d cycles after the start of step %0d",
                     e, 16'(n + later), disable_end - step_edge(n), enable_offset, n);

    // leaf states that step n left, read before the context runs again
    if (with_reference) begin
      wait_edge(step_edge(n) + STEP_CYCLES + 20);
      for (int leaf = 0; leaf < LEAF_SLOTS; leaf++) begin
        ahb_read_okay(wave_addr(e, 0, wide_leaf_slot(leaf)), kept[leaf]);
      end
      if (core_edge >= step_edge(n + later)) begin
        complain({"reenable: the leaf states were read too late, ", when});
      end
      differ = 0;
      for (int leaf = 0; leaf < LEAF_SLOTS; leaf++) begin
        ahb_read_okay(wave_addr(reference / 2, 0, wide_leaf_slot(leaf)), data);
        if (kept[leaf] !== data) begin
          differ++;
          if (differ == 1) begin
            $display("reenable: %s: leaf slot %0d holds 0x%08h, context %0d has 0x%08h", when,
                     wide_leaf_slot(leaf), kept[leaf], reference, data);
          end
        end
      end
      leaves_differ = (differ > 0);
    end
    wait_edge(step_edge(n + later + 3));

    ran = 1'b0;
    for (int tap = 0; tap < 4; tap++) begin
      ran |= (live_words(disturbed, n, tap) != 0);
    end
    if (!ran) begin
      $display("reenable: %s: no step %0d, the disable came first", when, n);
      return;
    end

    // the steps up to n against the twin
    for (longint s = longint'(start); s <= n; s++) begin
      for (int tap = 0; tap < 4; tap++) begin
        if (!same_word(disturbed, s, tap, twin, tap)) begin
          if (s < n) begin
            complain($sformatf("reenable: %s: context %0d step %0d tap %0d sent %s, context %0d sent %s", when,
                               disturbed, s, tap, word_text(disturbed, s, tap), twin, word_text(twin, s, tap)));
          end else if (!words_differ) begin
            words_differ = 1'b1;
            $display("reenable: %s: context %0d step %0d tap %0d sent %s, context %0d sent %s", when, disturbed,
                     s, tap, word_text(disturbed, s, tap), twin, word_text(twin, s, tap));
          end
        end
        if (with_reference && s == n && !same_word(reference, s, tap, twin, tap)) begin
          complain($sformatf("reenable: %s: disabled context %0d step %0d tap %0d sent %s, context %0d sent %s",
                             when, reference, s, tap, word_text(reference, s, tap), twin, word_text(twin, s, tap)));
        end
      end
    end
    if (!words_differ && !leaves_differ) begin
      $display("reenable: %s: step %0d as the twin's", when, n);
    end

    // the context runs again from step n + later, and not before
    for (longint s = n + 1; s <= n + later + 2; s++) begin
      for (int tap = 0; tap < 4; tap++) begin
        if (live_words(disturbed, s, tap) != ((s < n + later) ? 0 : 1)) begin
          complain($sformatf("reenable: %s: context %0d step %0d tap %0d: %s", when, disturbed, s, tap,
                             word_text(disturbed, s, tap)));
        end
      end
    end
    ahb_read_okay(status_addr(e, 0), data);
    if (!data[STATUS_RUNNING] || data[STATUS_REFUSED] || data[STATUS_OVERRUN]) begin
      complain($sformatf("reenable: %s: context %0d has STATUS 0x%08h", when, disturbed, data));
    end
  endtask

  task automatic run_reenable();
    logic [31:0] data;
    logic        ran;
    logic        words_differ;
    logic        leaves_differ;
    int          enable_offset;
    int          offset;
    int          trials [3];
    int          repeats;
    int          word_failures [3];
    int          leaf_failures;
    logic [STEP_CYCLES-1:0] failed [3];
    logic [STEP_CYCLES-1:0] tried [3];
    logic        together_failed;
    int          offsets [3][$];
    string       kind_names [3];
    string       note;
    string       back_to_back;

    arm_watchdog(8_000_000.0);
    u_sink.setup(SINK_RECORD, READY_ALWAYS, 32'(seed));
    gap_percent = 0;
    other_percent = 0;
    variant = 4;
    power_up(200.0);
    learn_engines();
    wait_settled();

    ahb_write(ADDR_CONTROL, 32'h1);
    for (int k = 0; k < 2; k++) begin
      for (int set = 0; set < 8; set++) begin
        for (int j = 0; j < 16; j++) begin
          ahb_write(program_addr(0, k, set, j), wide_word(set, j));
        end
      end
    end
    ahb_write(ADDR_CONTROL, 32'h0);
    live_table();
    for (int c = 0; c < contexts; c++) begin
      ahb_write(tree_addr(c / 2, c % 2), 32'd16);
      ahb_write(tap_addr(c / 2, c % 2, 0), 32'h100);
      ahb_write(tap_addr(c / 2, c % 2, 1), 32'h107);
      ahb_write(tap_addr(c / 2, c % 2, 2), 32'h11f);
      ahb_write(tap_addr(c / 2, c % 2, 3), 32'h113);
      if (drop_revision()) begin
        for (int set = 0; set < 8; set++) begin
          for (int tap = 0; tap < 4; tap++) begin
            ahb_write(wave_addr(c / 2, c % 2, conductance_slot(set, tap)), conductance(set, tap));
          end
        end
      end
    end
    bus_drain();
    choose_group();
    live_start();

    // Kind 0: START_STEP n + 1, the re-enable ending in step n's down
    // sweep. Kind 1: START_STEP n + 8, with a reference context disabled in
    // step n as well, so that the leaf states can be compared. Kind 2:
    // START_STEP n + 1, the re-enable landing in step n's up sweep, the
    // first time back to back with the disable.
    for (offset = 90; offset <= 140; offset += 5) begin
      offsets[0].push_back(offset);
    end
    offsets[1] = '{90, 115, 140};
    offsets[2] = '{-1, 45, 60};
    kind_names = '{"START_STEP n + 1", "START_STEP n + 8", "START_STEP n + 1 in the up sweep"};
    back_to_back = ", back to back with the disable included";

    // The disable is aimed just past the start edge of step n. When it
    // lands before the edge there is no step n, and the trial is repeated
    // with the aim two cycles later.
    disable_lead = 30;
    enable_lead = 30;
    reference_lead = 30;
    disable_aim = 16;
    repeats = 0;
    leaf_failures = 0;
    together_failed = 1'b0;
    for (int kind = 0; kind < 3; kind++) begin
      trials[kind] = 0;
      word_failures[kind] = 0;
      failed[kind] = '0;
      tried[kind] = '0;
      for (int i = 0; i < offsets[kind].size(); i++) begin
        for (int e = 0; e < engines; e++) begin
          ran = 1'b0;
          for (int attempt = 0; attempt < 4 && !ran; attempt++) begin
            reenable_trial(e, offsets[kind][i], (kind == 1) ? 8 : 1, kind == 1, ran, words_differ, leaves_differ,
                           enable_offset);
            if (!ran) begin
              repeats++;
              disable_aim += 2;
            end
          end
          if (!ran) begin
            complain($sformatf("reenable: engine %0d: the disable never landed in the step", e));
            continue;
          end
          trials[kind]++;
          if (enable_offset >= 0 && enable_offset < STEP_CYCLES) begin
            tried[kind][enable_offset] = 1'b1;
          end
          if (words_differ) begin
            word_failures[kind]++;
            if (enable_offset >= 0 && enable_offset < STEP_CYCLES) begin
              failed[kind][enable_offset] = 1'b1;
            end
            together_failed |= (offsets[kind][i] < 0);
          end
          if (leaves_differ) begin
            leaf_failures++;
          end
        end
      end
    end
    $display("reenable: %0d trials and %0d repeated, the disable aimed %0d cycles past the start edge at the end",
             trials[0] + trials[1] + trials[2], repeats, disable_aim);
    for (int kind = 0; kind < 3; kind++) begin
      $display("reenable: %s, re-enable ending %s cycles after the start edge", kind_names[kind],
               offset_ranges(tried[kind]));
      if (word_failures[kind] > 0) begin
        note = (kind == 2 && together_failed) ? back_to_back : "";
        complain($sformatf("reenable: %s: step n differs from the undisturbed twin in %0d of %0d trials, the re-enable ending %s cycles after its start edge%s",
                           kind_names[kind], word_failures[kind], trials[kind], offset_ranges(failed[kind]), note));
      end
    end
    if (leaf_failures > 0) begin
      complain($sformatf("reenable: step n left leaf states unlike a disabled context's in %0d of %0d trials",
                         leaf_failures, trials[1]));
    end

    // the re-enables of kind 0 spread over 90 to 139 cycles
    for (int window = 90; window < 140; window += 10) begin
      if (tried[0][window +: 10] == '0) begin
        complain($sformatf("reenable: no re-enable ended %0d to %0d cycles after a start edge", window,
                           window + 9));
      end
    end

    for (int c = 0; c < contexts; c++) begin
      ahb_write(ctrl_addr(c / 2, c % 2), 32'h0);
    end
    bus_drain();
    live_stop();
    ahb_read_okay(ADDR_PROBE_DROPS, data);
    if (data[15:0] != 0) begin
      complain($sformatf("reenable: PROBE_DROPS is %0d", data[15:0]));
    end
  endtask

  // --------------------------------------------------------------------
  // start of a context against the end of its record check

  // A legal tree of 16 adaptors on five levels: eight adaptors over a source
  // and a capacitor, three levels of pairs above them, and a root over the
  // last pair and an inductor. The refused form leaves adaptor 0 without a
  // parent, which the check finds only at its last adaptor.
  function automatic logic [31:0] late_record(int j, logic refused);
    if (j < 8) begin
      return program_word(18'h08000, j[0], child_leaf(LEAF_SOURCE), child_leaf(LEAF_CAPACITOR));
    end
    if (j == 8 && refused) begin
      return program_word(18'h08000, 1'b0, child_leaf(LEAF_RESISTOR), child_adaptor(1));
    end
    if (j < 15) begin
      return program_word(18'h08000, j[0], child_adaptor(2 * (j - 8)), child_adaptor(2 * (j - 8) + 1));
    end
    return program_word(18'h08000, 1'b1, child_adaptor(14), child_leaf(LEAF_INDUCTOR));
  endfunction

  task automatic load_late_circuit();
    ahb_write(ADDR_CONTROL, 32'h1);
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 16; j++) begin
        ahb_write(program_addr(0, k, 0, j), late_record(j, 1'b0));
      end
      for (int i = 62; i <= 66; i++) begin
        ahb_write(table_addr(0, k, i, 0), {8'h00, table_slope(i)});
        ahb_write(table_addr(0, k, i, 1), {8'h00, table_current(i)});
      end
      ahb_write(wave_addr(0, k, conductance_slot(0, 0)), 32'h0001_0000);
    end
    ahb_write(ADDR_CONTROL, 32'h0);
    for (int e = 0; e < engines; e++) begin
      for (int k = 0; k < 2; k++) begin
        ahb_write(tree_addr(e, k), 32'd16);
        ahb_write(root_g_addr(e, k, 0), 32'h0001_0000);
        ahb_write(tap_addr(e, k, 0), 32'h10f);
      end
    end
    bus_drain();
  endtask

  // Probe words of a configuration, by context under test and step tag.
  // Every case names its own step, and each context is disabled before its
  // second start edge, so a started case leaves exactly one word.
  logic [1023:0] late_tags [2];
  logic [1023:0] late_started [2];
  int            late_word_faults = 0;

  task automatic late_collect(string name, int engine, int ks [2], int count);
    logic [63:0] word;
    int          c;
    int          i;
    while (u_sink.recorded_count() > 0) begin
      word = u_sink.pop_recorded();
      c = int'(word[63:60]);
      i = -1;
      for (int j = 0; j < count; j++) begin
        if (c == 2 * engine + ks[j]) i = j;
      end
      if (i < 0) begin
        $display("start_late %s: word from context %0d, which is not under test: %016h", name, c, word);
        late_word_faults++;
      end else if (late_tags[i][word[57:48]]) begin
        $display("start_late %s: a second word of context %0d for step %0d: %016h", name, c, word[57:48], word);
        late_word_faults++;
      end else begin
        late_tags[i][word[57:48]] = 1'b1;
      end
    end
  endtask

  // One configuration: the contexts of ks are enabled back to back for step
  // n + 1 during step n, the first write pushed from 66 core cycles before
  // the edge that begins step n + 1 (110 for two writes, so that the second
  // also ends on both sides of it) to 2 cycles before it. A write that
  // ended before that edge must start its context in step n + 1. A later
  // write may or may not, which is only recorded. refused marks the
  // contexts that hold the refused tree.
  realtime     late_edge_time = 0;

  task automatic late_sweep(string name, int engine, int ks [2], int count, logic refused [2],
                            inout longint step);
    int          ids [2];
    longint      boundary;
    realtime     edge_time;
    real         address_lead;
    real         end_lead;
    logic [31:0] status;
    transfer_t   t;
    int          misses;
    int          faults;
    int          in_time;
    int          refusals;
    real         miss_low;
    real         miss_high;
    real         in_time_low;
    int          after_started;
    int          after_idle;
    real         after_low;
    real         after_high;
    int          saved_gap;
    int          saved_other;

    misses = 0;
    faults = 0;
    in_time = 0;
    refusals = 0;
    miss_low = 1000.0;
    miss_high = -1000.0;
    in_time_low = 1000.0;
    after_started = 0;
    after_idle = 0;
    after_low = 1000.0;
    after_high = -1000.0;
    late_tags = '{'0, '0};
    late_started = '{'0, '0};
    late_word_faults = 0;
    saved_gap = gap_percent;
    saved_other = other_percent;

    for (int push = (count == 2) ? 110 : 66; push >= 2; push--) begin
      step = step + 2;
      if (step_edge(step + 1) - push <= core_edge + 4) begin
        step = step_at(core_edge + push + 4);
      end
      boundary = step_edge(step + 1);
      late_collect(name, engine, ks, count);

      // the timed writes, with no idle cycle or other slave in front
      late_edge_time = 0;
      fork
        begin
          wait_edge(boundary);
          late_edge_time = $realtime;
        end
      join_none
      wait_edge(boundary - push);
      gap_percent = 0;
      other_percent = 0;
      for (int i = 0; i < count; i++) begin
        t = new_transfer(ctrl_addr(engine, ks[i]), 1'b1, {16'(step + 1), 16'h0001});
        bus_push(t, ids[i]);
      end
      for (int i = 0; i < count; i++) begin
        bus_wait(ids[i]);
      end
      gap_percent = saved_gap;
      other_percent = saved_other;
      wait (late_edge_time > 0);
      edge_time = late_edge_time;

      // RUNNING just after each context's start edge, then a disable that
      // lands before its next one
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < count; i++) begin
          if (ks[i] != k) continue;
          wait_edge(boundary + HALF_STEP * k + 4);
          address_lead = (edge_time - result_start[ids[i] % RESULTS]) / core_period;
          end_lead = (edge_time - result_end[ids[i] % RESULTS]) / core_period;
          ahb_read_okay(status_addr(engine, k), status);
          ahb_write(ctrl_addr(engine, k), 32'h0);
          late_started[i][int'((step + 1) % 1024)] = status[STATUS_RUNNING];
          if (refused[i]) begin
            refusals++;
            if (!status[STATUS_REFUSED] || status[STATUS_RUNNING]) begin
              $display("start_late %s: refused context %0d has STATUS 0x%08h, its write ended %0.1f cycles before the edge",
                       name, 2 * engine + k, status, end_lead);
              faults++;
            end
          end else if (status[STATUS_REFUSED]) begin
            $display("start_late %s: legal context %0d has STATUS 0x%08h", name, 2 * engine + k, status);
            faults++;
          end else if (end_lead > 0.0) begin
            if (!status[STATUS_RUNNING]) begin
              misses++;
              if (end_lead < miss_low) miss_low = end_lead;
              if (end_lead > miss_high) miss_high = end_lead;
              $display("start_late %s: context %0d missed step %0d, its write (address phase %0.1f cycles before the edge) ended %0.1f cycles before it; STATUS 0x%08h",
                       name, 2 * engine + k, step + 1, address_lead, end_lead, status);
            end else begin
              in_time++;
              if (end_lead < in_time_low) in_time_low = end_lead;
            end
          end else begin
            if (status[STATUS_RUNNING]) begin
              after_started++;
            end else begin
              after_idle++;
            end
            if (-end_lead < after_low) after_low = -end_lead;
            if (-end_lead > after_high) after_high = -end_lead;
          end
        end
      end
      bus_drain();
    end

    // every started case left its word, and no other case did
    wait_edge(boundary + 256);
    late_collect(name, engine, ks, count);
    for (int i = 0; i < count; i++) begin
      if (late_tags[i] != late_started[i]) begin
        for (int tag = 0; tag < 1024; tag++) begin
          if (late_started[i][tag] && !late_tags[i][tag]) begin
            $display("start_late %s: context %0d started in step %0d but sent no word for it", name,
                     2 * engine + ks[i], tag);
          end else if (late_tags[i][tag] && !late_started[i][tag]) begin
            $display("start_late %s: context %0d sent a word for step %0d, in which it did not start", name,
                     2 * engine + ks[i], tag);
          end
        end
        faults++;
      end
    end
    faults += late_word_faults;

    if (refusals > 0) begin
      $display("start_late %s: %0d writes of the refused tree", name, refusals);
    end
    if (in_time + misses > 0) begin
      $display("start_late %s: %0d writes ended before the edge, %0d started in time (the latest %0.1f cycles before it), %0d missed it",
               name, in_time + misses, in_time, in_time_low, misses);
    end
    if (after_started + after_idle > 0) begin
      $display("start_late %s: %0d writes ended %0.1f to %0.1f cycles after the edge, %0d of them started in the step",
               name, after_started + after_idle, after_low, after_high, after_started);
    end
    if (misses > 0) begin
      complain($sformatf("start_late %s: %0d writes that ended %0.1f to %0.1f core cycles before the step began did not start in it",
                         name, misses, miss_low, miss_high));
    end
    if (faults > 0) begin
      complain($sformatf("start_late %s: %0d faults of refusal or probe words", name, faults));
    end
  endtask

  task automatic run_start_late();
    longint step;
    int     ks [2];
    logic   refused [2];
    string  name;

    arm_watchdog(4_000_000.0);
    u_sink.setup(SINK_RECORD, READY_ALWAYS, 32'(seed));
    power_up(200.0);
    learn_engines();
    wait_settled();
    load_late_circuit();
    step = step_at(core_edge);

    // each context alone, then both of an engine in either order
    refused = '{1'b0, 1'b0};
    for (int e = 0; e < engines; e++) begin
      for (int order = 0; order < 4; order++) begin
        if (order == 1 || order == 3) begin
          ks = '{1, 0};
        end else begin
          ks = '{0, 1};
        end
        if (order < 2) begin
          name = $sformatf("engine %0d context %0d alone", e, ks[0]);
        end else begin
          name = $sformatf("engine %0d contexts %0d then %0d", e, ks[0], ks[1]);
        end
        late_sweep(name, e, ks, (order < 2) ? 1 : 2, refused, step);
      end
    end

    // every engine with the refused tree in context 0, alone and beside the
    // legal tree of context 1 on the shared checker, about 0.6 ms an engine
    arm_watchdog(1_000_000.0 * engines);
    wait_edge(core_edge + 2 * STEP_CYCLES);
    for (int e = 0; e < engines; e++) begin
      ahb_write(program_addr(e, 0, 0, 8), late_record(8, 1'b1));
    end
    bus_drain();
    for (int e = 0; e < engines; e++) begin
      for (int order = 0; order < 3; order++) begin
        if (order == 2) begin
          ks = '{1, 0};
          refused = '{1'b0, 1'b1};
        end else begin
          ks = '{0, 1};
          refused = '{1'b1, 1'b0};
        end
        case (order)
          0: name = $sformatf("engine %0d refused context 0 alone", e);
          1: name = $sformatf("engine %0d refused context 0 before legal context 1", e);
          default: name = $sformatf("engine %0d refused context 0 after legal context 1", e);
        endcase
        late_sweep(name, e, ks, (order == 0) ? 1 : 2, refused, step);
      end
    end
  endtask

  // --------------------------------------------------------------------
  // step length of the longest trees

  // Records of a 16-adaptor tree with profile[d] adaptors on level d + 1,
  // numbered from the deepest level up, so the root is 15. Children fill
  // the parents above two at a time (packed) or one each first (spread).
  // Kinds alternate by position, and every leaf is a capacitor or an
  // inductor, so that each leaf costs a state read.
  logic [31:0] shaped_words [16];

  task automatic shape_tree(int profile [6], logic spread);
    int          base [6];
    logic [5:0]  ports [16][2];
    logic        filled [16][2];
    int          parent;
    int          side;
    int          leaves;

    base[5] = 0;
    for (int d = 4; d >= 0; d--) begin
      base[d] = base[d + 1] + profile[d + 1];
    end
    for (int j = 0; j < 16; j++) begin
      filled[j] = '{1'b0, 1'b0};
    end
    for (int d = 1; d < 6; d++) begin
      for (int q = 0; q < profile[d]; q++) begin
        parent = spread ? q % profile[d - 1] : q / 2;
        side = spread ? q / profile[d - 1] : q % 2;
        ports[base[d - 1] + parent][side] = child_adaptor(base[d] + q);
        filled[base[d - 1] + parent][side] = 1'b1;
      end
    end

    leaves = 0;
    for (int j = 0; j < 16; j++) begin
      for (int s = 0; s < 2; s++) begin
        if (!filled[j][s]) begin
          ports[j][s] = child_leaf((leaves % 2 == 0) ? LEAF_CAPACITOR : LEAF_INDUCTOR);
          leaves++;
        end
      end
    end

    for (int d = 0; d < 6; d++) begin
      for (int p = 0; p < profile[d]; p++) begin
        shaped_words[base[d] + p] = program_word(18'h08000, 1'((d + 1 + p) % 2), ports[base[d] + p][0],
                                                 ports[base[d] + p][1]);
      end
    end
  endtask

  function automatic logic [31:0] spare_word(int k, int slot);
    return {8'h00, 8'h3c, 8'(slot), 8'(k)};
  endfunction

  localparam int SPARE_FIRST = 80;
  localparam int SPARE_LAST = 95;

  // Back-to-back wave-store traffic on one engine: reads of the live words
  // and of spare slots, and writes of the spare slots with the values they
  // hold. Slots from 80 up are unused in both revisions. A random share of
  // idle cycles moves the host slots against the steps.
  logic        wave_traffic_on = 1'b0;

  task automatic wave_traffic(int engine);
    logic [31:0] state;
    transfer_t   t;
    int          id;
    int          k;
    int          slot;
    state = 32'(seed) ^ 32'h7a7e_0001;
    while (wave_traffic_on) begin
      gap_percent = (random_below(state, 3) == 0) ? 20 : 0;
      k = random_below(state, 2);
      slot = SPARE_FIRST + random_below(state, SPARE_LAST - SPARE_FIRST + 1);
      case (random_below(state, 3))
        0: begin
          t = new_transfer(wave_addr(engine, k, random_below(state, 48)), 1'b0, '0);
          bus_push(t, id);
        end
        1: ahb_expect(wave_addr(engine, k, slot), spare_word(k, slot));
        default: ahb_write(wave_addr(engine, k, slot), spare_word(k, slot));
      endcase
      wait (bus_queue.size() < 2);
    end
  endtask

  localparam int LONGEST_LIMIT = 150;
  localparam int LONGEST_STEPS = 48;
  localparam int LONGEST_NAMED_STEPS = 160;

  task automatic run_longest();
    int          orders [6][6];
    logic [31:0] data;
    logic [31:0] step_now;
    logic [15:0] start;
    int          lengths [CONTEXTS];
    int          quiet;
    int          busy;
    int          saved_gap;
    string       variant;
    string       traffic_case;
    string       quiet_case;
    string       largest_case;
    int          traffic_112246;
    int          quiet_121246;
    int          largest;

    orders = '{'{1, 1, 2, 2, 4, 6}, '{1, 2, 1, 2, 4, 6}, '{1, 1, 2, 4, 6, 2}, '{1, 2, 2, 4, 6, 1},
               '{1, 2, 4, 6, 1, 2}, '{1, 2, 4, 6, 2, 1}};
    traffic_112246 = 0;
    quiet_121246 = 0;
    largest = 0;
    arm_watchdog(3_000_000.0);
    u_sink.setup(SINK_RECORD, READY_ALWAYS, 32'(seed));
    power_up(200.0);
    learn_engines();
    wait_settled();

    // table, root conductance, taps, the conductance words that the drop
    // reads for its taps, and the spare words of engine 1
    ahb_write(ADDR_CONTROL, 32'h1);
    for (int k = 0; k < 2; k++) begin
      for (int i = TABLE_LOW; i <= TABLE_HIGH; i++) begin
        ahb_write(table_addr(0, k, i, 0), {8'h00, table_slope(i)});
        ahb_write(table_addr(0, k, i, 1), {8'h00, table_current(i)});
      end
      for (int tap = 0; tap < 4; tap++) begin
        ahb_write(wave_addr(0, k, conductance_slot(0, tap)), 32'h0000_8000 + 32'h2000 * tap);
      end
    end
    ahb_write(ADDR_CONTROL, 32'h0);
    for (int e = 0; e < engines; e++) begin
      for (int k = 0; k < 2; k++) begin
        ahb_write(tree_addr(e, k), 32'd16);
        ahb_write(root_g_addr(e, k, 0), 32'h0001_0000);
        ahb_write(tap_addr(e, k, 0), 32'h10f);
        ahb_write(tap_addr(e, k, 1), 32'h11c);
        ahb_write(tap_addr(e, k, 2), 32'h105);
        ahb_write(tap_addr(e, k, 3), 32'h110);
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int slot = SPARE_FIRST; slot <= SPARE_LAST; slot++) begin
        ahb_write(wave_addr(1, k, slot), spare_word(k, slot));
      end
    end
    bus_drain();

    // Every tree runs in both contexts of every engine. Engine 1 takes the
    // host traffic, and engines 0 and 2 run undisturbed and must agree. The
    // two named profiles run longer, since the worst meeting of host slots
    // and sweeps is rare.
    for (int o = 0; o < 6; o++) begin
      for (int spread = 0; spread < 2; spread++) begin
        variant = $sformatf("%0d,%0d,%0d,%0d,%0d,%0d %s", orders[o][0], orders[o][1], orders[o][2], orders[o][3],
                            orders[o][4], orders[o][5], (spread == 1) ? "spread" : "packed");
        shape_tree(orders[o], 1'(spread));

        // records may be written 256 cycles after the last disable
        for (int c = 0; c < contexts; c++) begin
          ahb_write(ctrl_addr(c / 2, c % 2), 32'h0);
        end
        bus_drain();
        wait_edge(core_edge + 2 * STEP_CYCLES);
        ahb_write(ADDR_CONTROL, 32'h1);
        for (int k = 0; k < 2; k++) begin
          for (int j = 0; j < 16; j++) begin
            ahb_write(program_addr(0, k, 0, j), shaped_words[j]);
          end
        end
        ahb_write(ADDR_CONTROL, 32'h0);
        for (int c = 0; c < contexts; c++) begin
          ahb_write(status_addr(c / 2, c % 2), 32'h0000_0900);
        end
        bus_drain();
        u_sink.drop_recorded();

        ahb_read_okay(ADDR_STEP, step_now);
        start = step_now[15:0] + 16'd3;
        for (int c = 0; c < contexts; c++) begin
          ahb_write(ctrl_addr(c / 2, c % 2), {start, 16'h0001});
        end
        bus_drain();
        saved_gap = gap_percent;
        other_percent = 0;
        wave_traffic_on = 1'b1;
        fork
          wave_traffic(1);
        join_none
        wait_edge(step_edge(longint'(start) + ((o < 2) ? LONGEST_NAMED_STEPS : LONGEST_STEPS)));
        wave_traffic_on = 1'b0;
        bus_drain();
        gap_percent = saved_gap;
        u_sink.drop_recorded();

        for (int c = 0; c < contexts; c++) begin
          ahb_read_okay(status_addr(c / 2, c % 2), data);
          lengths[c] = int'(data[7:0]);
          if (!data[STATUS_RUNNING] || data[STATUS_REFUSED] || data[STATUS_OVERRUN]) begin
            complain($sformatf("longest %s: context %0d has STATUS 0x%08h", variant, c, data));
          end
          if (lengths[c] > LONGEST_LIMIT) begin
            complain($sformatf("longest %s: context %0d LONGEST %0d is over %0d", variant, c, lengths[c],
                               LONGEST_LIMIT));
          end
          if (lengths[c] > largest) begin
            largest = lengths[c];
            if (c / 2 == 1) begin
              largest_case = $sformatf("%s, context %0d, host traffic", variant, c);
            end else begin
              largest_case = $sformatf("%s, context %0d, no host traffic", variant, c);
            end
          end
        end
        for (int c = 0; c < contexts; c++) begin
          if (c / 2 != 1 && lengths[c] != lengths[c % 2]) begin
            complain($sformatf("longest %s: context %0d LONGEST %0d, context %0d %0d", variant, c, lengths[c],
                               c % 2, lengths[c % 2]));
          end
        end

        quiet = (lengths[0] > lengths[1]) ? lengths[0] : lengths[1];
        busy = (lengths[2] > lengths[3]) ? lengths[2] : lengths[3];
        $display("longest %s: LONGEST %0d and %0d without host traffic, %0d and %0d with it", variant,
                 lengths[0], lengths[1], lengths[2], lengths[3]);
        if (o == 0 && busy > traffic_112246) begin
          traffic_112246 = busy;
          traffic_case = variant;
        end
        if (o == 1 && quiet > quiet_121246) begin
          quiet_121246 = quiet;
          quiet_case = variant;
        end
      end
    end

    $display("longest: 1,1,2,2,4,6 with host traffic %0d cycles (%s)", traffic_112246, traffic_case);
    $display("longest: 1,2,1,2,4,6 without host traffic %0d cycles (%s)", quiet_121246, quiet_case);
    $display("longest: largest %0d cycles (%s)", largest, largest_case);
    $display("FIGURE longest_step_traffic_112246 %0d", traffic_112246);
    $display("FIGURE longest_step_quiet_121246 %0d", quiet_121246);
    $display("FIGURE longest_step_largest %0d", largest);
  endtask

  // --------------------------------------------------------------------
  // main

  task automatic read_plusargs();
    string       revision;
    real         period;
    logic [31:0] state;
    int          drift_ppm;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("revision=%s", revision) && revision != "base") begin
      if (revision != "drop") begin
        complain({"unknown +revision=", revision});
      end
      case_folder = "tests/cases/drop/";
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period < 6.25 * 0.99 || period > 6.25 * 1.01) begin
        complain($sformatf("+period_ns=%f, the core clock is 6.25 ns", period));
      end
      core_period = $rtoi(period * 1000.0 + 0.5) / 1000.0;
    end

    // fabric clock phase and drift from the seed, whole picoseconds
    state = 32'(seed) ^ 32'hfab1_c0c0;
    void'(next_random(state));
    fabric_phase = random_below(state, 20000) / 1000.0;
    drift_ppm = random_below(state, 4001) - 2000;
    fabric_half = $rtoi(10000.0 * (1.0 + drift_ppm / 1.0e6)) / 1000.0;
    min_reset = (8.0 * fabric_half > 80.0) ? 8.0 * fabric_half : 80.0;
    bus_random = 32'(seed) ^ 32'h0b05_0001;
    source_random = 32'(seed) ^ 32'h0005_0c0e;
    gap_percent = 10 + random_below(state, 20);
    other_percent = random_below(state, 40);
    $display("run %s seed %0d: core_clk %0.3f ns, fabric_clk %0.3f ns from %0.3f ns", test_name, seed,
             core_period, 2.0 * fabric_half, fabric_phase);
  endtask

  initial begin
    read_plusargs();
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_phase);
        forever begin
          #(fabric_half);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none

    case (test_name)
      "workload", "loop", "mixed", "switch", "host", "sources", "overflow": run_case(test_name);
      "fullscale": run_case(test_name);
      "reset_core": begin
        variant = 0;
        run_reset_core();
      end
      "reset_fabric": begin
        variant = 1;
        run_reset_fabric();
      end
      "reset_both": begin
        variant = 2;
        run_reset_both();
      end
      "bridge_core": run_bridge(1'b1);
      "bridge_fabric": run_bridge(1'b0);
      "tap_move": run_tap_move();
      "reenable": run_reenable();
      "start_late": run_start_late();
      "longest": run_longest();
      default: stop_now({"unknown +test=", test_name});
    endcase
    finish_run();
  end

endmodule
