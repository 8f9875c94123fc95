// Scan shift through every chain of the routed netlist, with the patterns from scripts/scan_chains.py

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_plan.svh"

  localparam realtime PERIOD = 40.0;
  localparam realtime FABRIC_PHASE = 13.0;
  localparam int REPORTED = 20;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic [15:0] core_scan_in = '0;
  logic [15:0] fabric_scan_in = '0;
  wire  [15:0] scan_in = core_scan_in | fabric_scan_in;
  wire  [15:0] scan_out;

  logic [47:0] plan [CYCLES];
  logic        loaded = 1'b0;
  logic [1:0]  finished = '0;
  int          errors [16];
  int          checked [16];
  int          pattern_errors [string];
  int          reported = 0;
  int          held_checks = 0;
  int          held_errors = 0;

  wire [RESET_REGISTERS-1:0] reset_register_q = `RESET_REGISTER_OUTPUTS;

  bulawayo_wdf dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .sw_state      (48'h0),
    .src_valid     (1'b0),
    .src_ready     (),
    .src_data      (32'h0),
    .probe_valid   (),
    .probe_ready   (1'b1),
    .probe_data    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'h0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    #(PERIOD / 2);
    forever begin
      core_clk = ~core_clk;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD / 2 + FABRIC_PHASE);
    forever begin
      fabric_clk = ~fabric_clk;
      #(PERIOD / 2);
    end
  end

  // pattern file
  initial begin
    int file;

    file = $fopen(PLAN_FILE, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", PLAN_FILE);
      $fatal(1);
    end
    $fclose(file);
    $readmemh(PLAN_FILE, plan);
    for (int k = 0; k < CYCLES; k++) begin
      if ($isunknown(plan[k])) begin
        $display("SCAN SHIFT FAIL: %s is short or unreadable at line %0d", PLAN_FILE, k + 1);
        $fatal(1);
      end
    end
    loaded = 1'b1;
  end

  function automatic string pattern_of(int chain, int cycle);
    int source;

    source = cycle - CHAIN_LENGTH[chain] + 1;
    if (source < ALTERNATING_END) return "alternating";
    if (source < HELD_END) return "reset hold";
    return "flush";
  endfunction

  task automatic compare(int cycle, bit fabric);
    logic [15:0] expect_out;
    logic [15:0] check;
    logic [RESET_REGISTERS-1:0] held;

    if (cycle >= HOLD_START && cycle < HOLD_START + HOLD_CYCLES) begin
      held = fabric ? FABRIC_RESET_REGISTERS : ~FABRIC_RESET_REGISTERS;
      held_checks++;
      if ((reset_register_q & held) !== '0) begin
        held_errors++;
        if (reported < REPORTED) begin
          $display("ERROR cycle %0d: reset registers %b, expected 0 in the hold window", cycle,
                   reset_register_q & held);
          reported++;
        end
      end
    end

    expect_out = plan[cycle][31:16];
    check = plan[cycle][15:0] & (fabric ? FABRIC_CHAINS : ~FABRIC_CHAINS);
    for (int chain = 0; chain < 16; chain++) begin
      if (check[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== expect_out[chain]) begin
          errors[chain]++;
          pattern_errors[pattern_of(chain, cycle)]++;
          if (reported < REPORTED) begin
            $display("ERROR cycle %0d chain %0d (%s pattern): scan_out %b, expected %b", cycle, chain,
                     pattern_of(chain, cycle), scan_out[chain], expect_out[chain]);
            reported++;
          end
        end
      end
    end
  endtask

  // Each domain drives its scan inputs after the falling edge and samples its
  // scan outputs there, half a period from either active edge.
  initial begin
    wait (loaded);
    core_scan_in = plan[0][47:32] & ~FABRIC_CHAINS;
    for (int k = 0; k < CYCLES; k++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      compare(k, 1'b0);
      if (k + 1 < CYCLES) core_scan_in = plan[k + 1][47:32] & ~FABRIC_CHAINS;
    end
    finished[0] = 1'b1;
  end

  initial begin
    wait (loaded);
    fabric_scan_in = plan[0][47:32] & FABRIC_CHAINS;
    for (int k = 0; k < CYCLES; k++) begin
      @(posedge fabric_clk);
      @(negedge fabric_clk);
      compare(k, 1'b1);
      if (k + 1 < CYCLES) fabric_scan_in = plan[k + 1][47:32] & FABRIC_CHAINS;
    end
    finished[1] = 1'b1;
  end

  // verdict
  initial begin
    int total;

    wait (&finished);
    total = 0;
    for (int chain = 0; chain < 16; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               checked[chain], errors[chain]);
      total += errors[chain];
      if (checked[chain] != CYCLES - CHAIN_LENGTH[chain] + 1) begin
        $display("ERROR chain %0d: %0d bits checked, expected %0d", chain, checked[chain],
                 CYCLES - CHAIN_LENGTH[chain] + 1);
        total++;
      end
    end
    foreach (pattern_errors[name]) begin
      $display("%0d wrong bits came from the %s pattern", pattern_errors[name], name);
    end
    $display("%0d reset registers held at 0 from cycle %0d for %0d cycles, %0d of %0d samples wrong",
             RESET_REGISTERS, HOLD_START, HOLD_CYCLES, held_errors, held_checks);
    total += held_errors;
    if (held_checks != 2 * HOLD_CYCLES) begin
      $display("ERROR the hold window was sampled %0d times, expected %0d", held_checks, 2 * HOLD_CYCLES);
      total++;
    end
    if (total == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d wrong or unknown bits at the scan outputs", total);
    $fatal(1);
  end

  // watchdog
  initial begin
    #((CYCLES + 10) * PERIOD + FABRIC_PHASE);
    $display("SCAN SHIFT FAIL: timeout after %0d cycles", CYCLES + 10);
    $fatal(1);
  end

endmodule
