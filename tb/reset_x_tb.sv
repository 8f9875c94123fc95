// Four-state reset check: no control output of bulawayo_wdf is unknown after reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_HALF = 3.125;
  localparam realtime FABRIC_HALF = 10.0;
  localparam realtime RESET_LENGTH = 80.0;
  localparam int ERROR_LIMIT = 20;

  // The fabric clock starts 3 ns late, so no fabric edge ever meets a core
  // edge and every sample sees settled values.
  localparam realtime FABRIC_PHASE = 3.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n;
  logic        src_ready;
  logic        probe_valid;
  logic [63:0] probe_data;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [15:0] scan_out;

  bulawayo_wdf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .sw_state      (48'd0),
    .src_valid     (1'b0),
    .src_ready     (src_ready),
    .src_data      (32'd0),
    .probe_valid   (probe_valid),
    .probe_ready   (1'b1),
    .probe_data    (probe_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_HALF);
      fabric_clk = ~fabric_clk;
    end
  end

  // sampling
  string   phase = "power-up reset";
  int      errors = 0;
  int      samples = 0;
  int      probe_data_unknown = 0;
  int      hrdata_unknown = 0;
  realtime probe_data_known_at = -1.0;

  function automatic void complain(string name, string value);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0.3f ns, %s: %s is %s", $realtime, phase, name, value);
    end
  endfunction

  function automatic void sample();
    samples++;
    if ($isunknown(src_ready)) begin
      complain("src_ready", $sformatf("%b", src_ready));
    end
    if ($isunknown(probe_valid)) begin
      complain("probe_valid", $sformatf("%b", probe_valid));
    end
    if ($isunknown(ahb_hreadyout)) begin
      complain("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
    end
    if ($isunknown(ahb_hresp)) begin
      complain("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
    if ($isunknown(scan_out)) begin
      complain("scan_out", $sformatf("%b", scan_out));
    end

    // data outputs, counted but not judged
    if ($isunknown(probe_data)) begin
      probe_data_unknown++;
    end else if (probe_data_known_at < 0.0) begin
      probe_data_known_at = $realtime;
    end
    if ($isunknown(ahb_hrdata)) begin
      hrdata_unknown++;
    end
  endfunction

  logic sampling = 1'b0;

  always @(negedge core_clk) begin
    if (sampling) begin
      sample();
    end
  end

  always @(negedge fabric_clk) begin
    if (sampling) begin
      sample();
    end
  end

  // resets
  int run_cycles = 480;

  int fabric_cycles = 0;

  always @(posedge fabric_clk) begin
    fabric_cycles++;
  end

  task automatic settle(string name);
    int first;

    phase = name;
    first = fabric_cycles;
    repeat (run_cycles) @(posedge core_clk);
    $display("%s: %0d core cycles, %0d fabric cycles", name, run_cycles, fabric_cycles - first);
  endtask

  // A pulse starts at a random point of the 100 ns in which the two clocks
  // repeat, away from the edges of both, and lasts the minimum length. The
  // outputs are sampled just after it asserts and just before it ends as well
  // as on the clocks.
  task automatic pulse(string name, logic core, logic fabric);
    realtime offset;

    repeat ($urandom_range(1, 16)) @(posedge core_clk);
    offset = 0.3 + 0.01 * $urandom_range(0, 560);
    #(offset);
    phase = name;
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
    end
    #0.5;
    sample();
    #(RESET_LENGTH - 1.0);
    sample();
    #0.5;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("%s: %0.3f ns to %0.3f ns", name, $realtime - RESET_LENGTH, $realtime);
  endtask

  // Both pins leave the unknown state asserted 1 ps into the run, so that the
  // asynchronous clear is an edge that every register sees. The outputs are
  // judged from 1 ns on, before any clock edge.
  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));

    #0.001;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(1.0 - 0.001);
    sampling = 1'b1;
    sample();
    $display("at 1 ns: src_ready %b, probe_valid %b, ahb_hreadyout %b, ahb_hresp %b, scan_out %h", src_ready,
             probe_valid, ahb_hreadyout, ahb_hresp, scan_out);
    #(RESET_LENGTH - 1.0 + 0.001);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("power-up reset: 0.001 ns to %0.3f ns", $realtime);
    settle("after power-up reset");

    pulse("core reset", 1'b1, 1'b0);
    settle("after core reset");

    pulse("fabric reset", 1'b0, 1'b1);
    settle("after fabric reset");

    pulse("both resets", 1'b1, 1'b1);
    settle("after both resets");

    $display("samples: %0d", samples);
    if (probe_data_known_at < 0.0) begin
      $display("probe_data (not judged): unknown in %0d samples, never known", probe_data_unknown);
    end else begin
      $display("probe_data (not judged): unknown in %0d samples, first known at %0.3f ns", probe_data_unknown,
               probe_data_known_at);
    end
    $display("ahb_hrdata (not judged): unknown in %0d samples", hrdata_unknown);
    if (errors > ERROR_LIMIT) begin
      $display("%0d more errors not shown", errors - ERROR_LIMIT);
    end

    if (errors == 0 && samples > 0) begin
      $display("RESET-X PASS");
      $finish;
    end else begin
      $display("RESET-X FAIL");
      $fatal(1, "%0d unknown control outputs", errors);
    end
  end

endmodule
