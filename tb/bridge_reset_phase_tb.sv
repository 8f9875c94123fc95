// Timed simulation of the AHB slave and the bridge around a core reset

`timescale 1ns/1ps

module bridge_reset_phase_tb;

  localparam int unsigned ENGINES = 3;
  localparam realtime CORE_HALF = 3.125;
  localparam realtime RESET_LENGTH = 80.0;
  localparam realtime WIRE_DELAY = 0.6;
  localparam realtime SETTLE_NS = 4 * 6.25 + 8 * 20.0;
  localparam int unsigned PHASES = 200;
  localparam int unsigned CORE_PHASES = 5;
  localparam int unsigned RESET_LIMIT = 3;
  localparam int unsigned TRANSFER_LIMIT = 16;
  localparam int unsigned HANG_CYCLES = 200;
  localparam int unsigned DETAIL_LINES = 40;

  localparam logic [15:0] STEP_ADDRESS = 16'h0010;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0018;

  typedef enum int {
    PLACE_NONE,
    PLACE_SLAVE_LATE,
    PLACE_BRIDGE_LATE,
    PLACE_ABORT_LATE
  } placement_e;

  localparam int unsigned PLACEMENTS = 4;
  localparam int unsigned OPERATIONS = 2;
  localparam int unsigned MAX_CYCLES = 16;

  // clocks
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  realtime core_shift = 0.025;

  always #10 fabric_clk = ~fabric_clk;

  // The assertions fall 0.05 ns off the 0.1 ns grid of the fabric edges and
  // the core edges 0.025 ns off both, so no clock edge meets the pin, or its
  // 0.6 ns delayed copy, in one time step.
  always begin
    #(core_shift);
    core_shift = 0.0;
    core_clk = 1'b1;
    #(CORE_HALF);
    core_clk = 1'b0;
    #(CORE_HALF);
  end

  // resets and test mode, wired as in the top
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_sync_rst_n;
  logic shared_rst_n;
  logic fabric_sync_rst_n;
  logic bridge_abort_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
  );

  reset_pipeline #(
    .BRANCHES (1)
  ) u_core_reset_pipeline (
    .clk       (core_clk),
    .rst_n     (core_sync_rst_n),
    .test_mode (test_mode),
    .pin_rst_n (core_rst_n),
    .rst_n_out (shared_rst_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_sync_rst_n)
  );

  assign bridge_abort_rst_n = test_mode ? fabric_rst_n : core_rst_n;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  // slave side and bridge side of each wire between them
  logic        slave_accept;
  logic        slave_accept_write;
  logic [15:2] slave_accept_address;
  logic        slave_launch;
  logic [31:0] slave_launch_wdata;
  logic        slave_link_ready;
  logic        slave_link_up;
  logic        slave_answer;
  logic        slave_abort;
  logic        slave_answer_error;
  logic [31:0] slave_answer_rdata;

  logic        bridge_accept;
  logic        bridge_accept_write;
  logic [15:2] bridge_accept_address;
  logic        bridge_launch;
  logic [31:0] bridge_launch_wdata;
  logic        bridge_link_ready;
  logic        bridge_link_up;
  logic        bridge_answer;
  logic        bridge_abort;
  logic        bridge_answer_error;
  logic [31:0] bridge_answer_rdata;

  ahb_slave #(
    .ENGINES (ENGINES)
  ) u_ahb_slave (
    .clk            (fabric_clk),
    .rst_n          (fabric_sync_rst_n),
    .pin_rst_n      (fabric_rst_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hready         (ahb_hready),
    .hwdata         (ahb_hwdata),
    .hrdata         (ahb_hrdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .accept         (slave_accept),
    .accept_write   (slave_accept_write),
    .accept_address (slave_accept_address),
    .launch         (slave_launch),
    .launch_wdata   (slave_launch_wdata),
    .link_ready     (slave_link_ready),
    .link_up        (slave_link_up),
    .answer         (slave_answer),
    .abort          (slave_abort),
    .answer_error   (slave_answer_error),
    .answer_rdata   (slave_answer_rdata)
  );

  // core side stub: a free-running step number and engines that answer
  // in the cycle after their load
  logic [15:0]        step_number;
  logic               probe_drops_clear;
  logic               cfg_load;
  logic [ENGINES-1:0] cfg_select;
  logic               cfg_write;
  logic               cfg_mem;
  logic [11:0]        cfg_offset;
  logic [31:0]        cfg_wdata;
  logic [ENGINES-1:0] cfg_done;

  always_ff @(posedge core_clk or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      step_number <= '0;
      cfg_done    <= '0;
    end else begin
      step_number <= step_number + 16'd1;
      cfg_done    <= cfg_load ? cfg_select : '0;
    end
  end

  cfg_bridge #(
    .ENGINES (ENGINES)
  ) u_cfg_bridge (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_sync_rst_n),
    .accept            (bridge_accept),
    .accept_write      (bridge_accept_write),
    .accept_address    (bridge_accept_address),
    .launch            (bridge_launch),
    .launch_wdata      (bridge_launch_wdata),
    .link_ready        (bridge_link_ready),
    .link_up           (bridge_link_up),
    .answer            (bridge_answer),
    .abort             (bridge_abort),
    .answer_error      (bridge_answer_error),
    .answer_rdata      (bridge_answer_rdata),
    .core_clk          (core_clk),
    .core_rst_n        (shared_rst_n),
    .core_pin_rst_n    (bridge_abort_rst_n),
    .step_number       (step_number),
    .probe_drops       (16'd0),
    .probe_drops_clear (probe_drops_clear),
    .cfg_load          (cfg_load),
    .cfg_select        (cfg_select),
    .cfg_write         (cfg_write),
    .cfg_mem           (cfg_mem),
    .cfg_offset        (cfg_offset),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_error         (1'b0),
    .cfg_rdata         (32'd0)
  );

  // wire delays of the placement under test
  realtime to_slave_delay = 0.0;
  realtime abort_delay = 0.0;
  realtime to_bridge_delay = 0.0;

  transport_delay #(.WIDTH (1))  u_link_ready_wire   (.d (bridge_link_ready),   .delay (to_slave_delay), .q (slave_link_ready));
  transport_delay #(.WIDTH (1))  u_link_up_wire      (.d (bridge_link_up),      .delay (to_slave_delay), .q (slave_link_up));
  transport_delay #(.WIDTH (1))  u_answer_wire       (.d (bridge_answer),       .delay (to_slave_delay), .q (slave_answer));
  transport_delay #(.WIDTH (1))  u_abort_wire        (.d (bridge_abort),        .delay (abort_delay),    .q (slave_abort));
  transport_delay #(.WIDTH (1))  u_answer_error_wire (.d (bridge_answer_error), .delay (to_slave_delay), .q (slave_answer_error));
  transport_delay #(.WIDTH (32)) u_answer_rdata_wire (.d (bridge_answer_rdata), .delay (to_slave_delay), .q (slave_answer_rdata));

  transport_delay #(.WIDTH (1))  u_accept_wire         (.d (slave_accept),         .delay (to_bridge_delay), .q (bridge_accept));
  transport_delay #(.WIDTH (1))  u_accept_write_wire   (.d (slave_accept_write),   .delay (to_bridge_delay), .q (bridge_accept_write));
  transport_delay #(.WIDTH (14)) u_accept_address_wire (.d (slave_accept_address), .delay (to_bridge_delay), .q (bridge_accept_address));
  transport_delay #(.WIDTH (1))  u_launch_wire         (.d (slave_launch),         .delay (to_bridge_delay), .q (bridge_launch));
  transport_delay #(.WIDTH (32)) u_launch_wdata_wire   (.d (slave_launch_wdata),   .delay (to_bridge_delay), .q (bridge_launch_wdata));

  function automatic string placement_name(placement_e placement);
    case (placement)
      PLACE_SLAVE_LATE:  return "slave_late";
      PLACE_BRIDGE_LATE: return "bridge_late";
      PLACE_ABORT_LATE:  return "abort_late";
      default:           return "none";
    endcase
  endfunction

  function automatic void set_placement(placement_e placement);
    to_slave_delay = placement == PLACE_SLAVE_LATE ? WIRE_DELAY : 0.0;
    abort_delay = placement inside {PLACE_SLAVE_LATE, PLACE_ABORT_LATE} ? WIRE_DELAY : 0.0;
    to_bridge_delay = placement == PLACE_BRIDGE_LATE ? WIRE_DELAY : 0.0;
  endfunction

  // bus as the master sees it at each fabric edge
  clocking bus @(posedge fabric_clk);
    input ready = ahb_hreadyout;
    input resp = ahb_hresp;
    input rdata = ahb_hrdata;
    input answer = slave_answer;
  endclocking

  longint edges = 0;

  task automatic next_edge();
    @(bus);
    edges++;
  endtask

  // one transfer, from just after the edge before its address phase
  typedef struct {
    int          cycles;
    logic        okay;
    logic        error;
    logic        hung;
    logic        malformed;
    string       shape;
    logic [31:0] rdata;
    int          answer_cycle;
  } response_t;

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          input int unsigned limit, output response_t response);
    logic first_error;

    response = '{cycles: 0, okay: 1'b0, error: 1'b0, hung: 1'b1, malformed: 1'b0, shape: "", rdata: '0,
                 answer_cycle: -1};
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    next_edge();
    if (bus.ready !== 1'b1) begin
      response.malformed = 1'b1;
      response.shape = "address phase met ahb_hreadyout low";
    end

    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    first_error = 1'b0;
    while (response.cycles < limit) begin
      next_edge();
      response.cycles++;
      if (bus.answer === 1'b1 && response.answer_cycle < 0) begin
        response.answer_cycle = response.cycles;
      end
      response.shape = {response.shape, $sformatf("%b%b ", bus.ready, bus.resp)};

      if (first_error && !(bus.ready === 1'b1 && bus.resp === 1'b1)) begin
        response.malformed = 1'b1;
      end
      if (!first_error && bus.ready === 1'b1 && bus.resp === 1'b1) begin
        response.malformed = 1'b1;
      end

      if (bus.ready === 1'b1) begin
        response.hung = 1'b0;
        response.error = bus.resp === 1'b1;
        response.okay = bus.resp === 1'b0;
        response.rdata = bus.rdata;
        break;
      end
      first_error = bus.resp === 1'b1;
    end
  endtask

  // sweep bookkeeping
  int cases = 0;
  int failures = 0;
  int detail_lines = 0;
  int fail_count[PLACEMENTS][OPERATIONS][MAX_CYCLES];
  int fail_first[PLACEMENTS][OPERATIONS][MAX_CYCLES];
  int fail_last[PLACEMENTS][OPERATIONS][MAX_CYCLES];
  int latest_error[PLACEMENTS][OPERATIONS];
  int waiting_cases[PLACEMENTS][OPERATIONS];
  int transfer_cycles[OPERATIONS];
  string cycle_name[OPERATIONS][MAX_CYCLES];
  string fail_name[PLACEMENTS][OPERATIONS][MAX_CYCLES];
  int    core_phase = 0;

  function automatic int min(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic string operation_name(int operation);
    return operation == 0 ? "read STEP" : "write CONTROL";
  endfunction

  // Both resets together, then the bus idle until the bridge has settled.
  // Every case starts on a multiple of five fabric cycles, which is also a
  // multiple of 16 core cycles, so the clocks meet the same way each time.
  task automatic fresh_start();
    while (edges % 5 != 0) begin
      next_edge();
    end
    #5;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (5) next_edge();
    #5;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (15) next_edge();
  endtask

  // One case: a transfer whose address is sampled at edge 1, counted from
  // edge 0 at the start, and the core reset asserted lead * 0.05 ns before
  // edge cycle + 1. A cycle of -1 runs the transfer alone.
  task automatic run_case(placement_e placement, int operation, int cycle, int lead, output string problem);
    response_t response;
    response_t check;
    realtime   start;
    realtime   assert_at;
    logic      ready_at_assert;
    logic      resp_at_assert;
    logic      write;
    logic [15:0] address;
    longint    start_edge;
    int        follow_edge;
    int        index;
    int        ended_after;
    logic      waiting;

    problem = "";
    write = operation == 1;
    address = write ? CONTROL_ADDRESS : STEP_ADDRESS;

    set_placement(placement);
    fresh_start();
    start = $realtime;
    start_edge = edges;
    ready_at_assert = 1'b1;
    resp_at_assert = 1'b0;

    if (cycle >= 0) begin
      assert_at = start + 20.0 * (cycle + 1) - 0.05 * lead;
      fork
        begin
          #(assert_at - $realtime);
          ready_at_assert = ahb_hreadyout;
          resp_at_assert = ahb_hresp;
          core_rst_n = 1'b0;
          #(RESET_LENGTH);
          core_rst_n = 1'b1;
        end
      join_none
    end

    transfer(write, address, 32'h1, cycle + 6 + HANG_CYCLES, response);
    index = response.cycles + 1;
    ended_after = index - cycle;
    waiting = cycle > 0 && ready_at_assert === 1'b0 && resp_at_assert === 1'b0;

    if (cycle < 0) begin
      if (response.hung || !response.okay || response.malformed) begin
        problem = $sformatf("transfer alone not answered OKAY (%s)", response.shape);
      end
      transfer_cycles[operation] = response.cycles;
      for (int c = 0; c < MAX_CYCLES; c++) begin
        cycle_name[operation][c] = c == 0 ? "address phase"
                                 : c == 1 ? "data phase, first cycle"
                                 : c == response.answer_cycle ? "answer arrives"
                                 : c == response.cycles ? "OKAY on the bus"
                                 : "waiting";
      end
    end else if (response.hung) begin
      problem = $sformatf("still waiting %0d fabric cycles after the core reset ended", HANG_CYCLES);
    end else if (response.malformed) begin
      problem = $sformatf("malformed response (%s)", response.shape);
    end else if (cycle == 0 && !response.error) begin
      problem = "sampled while the core reset was low, answered OKAY";
    end else if (waiting && !response.error) begin
      problem = $sformatf("waiting at the core reset, answered OKAY (%s)", response.shape);
    end else if (waiting && ended_after > RESET_LIMIT) begin
      problem = $sformatf("waiting at the core reset, ERROR ended %0d fabric edges after it (%s)", ended_after,
                          response.shape);
    end else if (cycle > 0 && ready_at_assert === 1'b1 && resp_at_assert === 1'b0 && !response.okay) begin
      problem = $sformatf("OKAY on the bus at the core reset, then ERROR (%s)", response.shape);
    end else if (response.cycles > TRANSFER_LIMIT) begin
      problem = $sformatf("ended %0d fabric cycles after its address phase", response.cycles);
    end
    if (waiting) begin
      waiting_cases[placement][operation]++;
      if (response.error) begin
        latest_error[placement][operation] = max(latest_error[placement][operation], ended_after);
      end
    end

    // Once the bridge has settled after the reset, CONTROL must read its
    // reset value, so a replayed write is caught. Alone, a write must show.
    if (problem == "") begin
      if (cycle >= 0) begin
        follow_edge = (400 * (cycle + 1) - lead + int'(20.0 * (RESET_LENGTH + SETTLE_NS)) + 399) / 400;
        while (edges - start_edge < follow_edge - 1) begin
          next_edge();
        end
      end
      transfer(1'b0, CONTROL_ADDRESS, 32'h0, TRANSFER_LIMIT, check);
      if (check.hung || !check.okay || check.malformed) begin
        problem = $sformatf("read of CONTROL after the reset not answered OKAY (%s)", check.shape);
      end else if (check.rdata !== ((cycle < 0 && write) ? 32'h1 : 32'h0)) begin
        problem = $sformatf("CONTROL read 0x%08h after the reset", check.rdata);
      end
    end

    // the reset must be over before the next case starts
    while (cycle >= 0 && $realtime < assert_at + RESET_LENGTH) begin
      next_edge();
    end
  endtask

  function automatic void record(placement_e placement, int operation, int cycle, int lead,
                                 string problem);
    cases++;
    if (problem == "") begin
      return;
    end
    failures++;
    if (fail_count[placement][operation][cycle] == 0) begin
      fail_first[placement][operation][cycle] = lead;
      fail_last[placement][operation][cycle] = lead;
      fail_name[placement][operation][cycle] = cycle_name[operation][cycle];
    end
    fail_count[placement][operation][cycle]++;
    fail_first[placement][operation][cycle] = min(fail_first[placement][operation][cycle], lead);
    fail_last[placement][operation][cycle] = max(fail_last[placement][operation][cycle], lead);

    // the first failure of each placement, transfer and cycle in full
    if (fail_count[placement][operation][cycle] == 1 && detail_lines < DETAIL_LINES) begin
      detail_lines++;
      $display("FAIL %s, %s, core phase %0d, cycle %0d (%s), core reset %0.2f ns before the edge: %s",
               placement_name(placement), operation_name(operation), core_phase, cycle, cycle_name[operation][cycle],
               0.05 * lead, problem);
    end
  endfunction

  initial begin
    string problem;

    for (int p = 0; p < PLACEMENTS; p++) begin
      for (int o = 0; o < OPERATIONS; o++) begin
        latest_error[p][o] = 0;
        waiting_cases[p][o] = 0;
        for (int c = 0; c < MAX_CYCLES; c++) begin
          fail_count[p][o][c] = 0;
        end
      end
    end

    // Each core phase moves the core clock 1.25 ns against the fabric clock.
    for (core_phase = 0; core_phase < CORE_PHASES; core_phase++) begin
      if (core_phase > 0) begin
        core_shift = 1.25;
      end
      for (int p = 0; p < PLACEMENTS; p++) begin
        for (int o = 0; o < OPERATIONS; o++) begin
          run_case(placement_e'(p), o, -1, 0, problem);
          if (problem != "") begin
            $display("FAIL %s, %s, core phase %0d: %s", placement_name(placement_e'(p)), operation_name(o), core_phase,
                     problem);
            failures++;
            continue;
          end
          for (int c = 0; c <= transfer_cycles[o] && c < MAX_CYCLES; c++) begin
            for (int phase = 0; phase < PHASES; phase++) begin
              run_case(placement_e'(p), o, c, 2 * phase + 1, problem);
              record(placement_e'(p), o, c, 2 * phase + 1, problem);
            end
          end
        end
      end
    end

    // summary
    for (int p = 0; p < PLACEMENTS; p++) begin
      for (int o = 0; o < OPERATIONS; o++) begin
        $display("placement %-11s %-13s %5d waiting at the reset, ERROR ended by edge %0d at the latest",
                 placement_name(placement_e'(p)), operation_name(o), waiting_cases[p][o], latest_error[p][o]);
        for (int c = 0; c < MAX_CYCLES; c++) begin
          if (fail_count[p][o][c] != 0) begin
            $display("  cycle %0d (%s): %0d failures, core reset %0.2f to %0.2f ns before the edge", c,
                     fail_name[p][o][c], fail_count[p][o][c], 0.05 * fail_first[p][o][c], 0.05 * fail_last[p][o][c]);
          end
        end
      end
    end

    if (failures == 0 && cases > 0) begin
      $display("BRIDGE-PHASE PASS: %0d cases", cases);
      $finish;
    end else begin
      $display("BRIDGE-PHASE FAIL: %0d of %0d cases", failures, cases);
      $fatal(1, "bridge phase sweep failed");
    end
  end

endmodule

// Transport delay of one wire: every change arrives, however short
module transport_delay #(
  parameter int unsigned WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  realtime          delay,
  output logic [WIDTH-1:0] q
);

  typedef struct {
    realtime          at;
    logic [WIDTH-1:0] value;
  } change_t;

  // Changes are queued because Verilator's intra-assignment delay drops a
  // pulse shorter than the delay.
  change_t          changes[$];
  logic [WIDTH-1:0] late;

  always @(d) begin
    changes.push_back('{at: $realtime + delay, value: d});
  end

  initial begin
    late = d;
    forever begin
      wait (changes.size() != 0);
      if (changes[0].at > $realtime) begin
        #(changes[0].at - $realtime);
      end
      late = changes[0].value;
      void'(changes.pop_front());
    end
  end

  assign q = delay > 0.0 ? late : d;

endmodule
