// AHB-Lite response rules of the slave, checked from the bus alone

`timescale 1ns/1ps

module ahb_monitor
  import bench_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  int          engines,
  output int          errors,
  output int          transfers,
  output int          longest_transfer
);

  localparam int TRANSFER_LIMIT = 16;
  localparam int CORE_RESET_LIMIT = 3;
  localparam int SLAVE_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 8;
  localparam int CORE_SYNC_CYCLES = 4;

  typedef enum int {
    ANSWER_EITHER,
    ANSWER_ERROR,
    ANSWER_OKAY
  } answer_e;

  // state of the transfer in its data phase
  logic        data_active = 1'b0;
  logic [15:0] data_addr = '0;
  logic        data_write = 1'b0;
  access_e     data_access = ACCESS_ERROR;
  answer_e     data_answer = ANSWER_EITHER;
  string       data_reason = "";
  int          data_cycles = 0;
  logic        data_error_first = 1'b0;
  logic        data_core_reset = 1'b0;
  int          data_core_reset_cycles = 0;
  int          data_core_reset_into = 0;
  logic        data_overdue = 1'b0;
  logic        idle_pending = 1'b0;

  // reset history
  logic        armed = 1'b0;
  int          since_fabric_release = 0;
  realtime     fabric_release_time = 0;
  realtime     core_release_time = 0;
  realtime     settle_deadline = 0;
  logic        core_okay_seen = 1'b0;
  realtime     last_fabric_edge = 0;
  realtime     fabric_period = 20.0;
  realtime     last_core_edge = 0;
  realtime     core_period = 6.25;

  initial begin
    errors = 0;
    transfers = 0;
    longest_transfer = 0;
  end

  function automatic void complain(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns ahb: %s", $realtime, message);
    end
  endfunction

  function automatic void update_deadline();
    realtime fabric_out;
    realtime core_out;
    fabric_out = fabric_release_time + SLAVE_RESET_CYCLES * fabric_period;
    core_out = core_release_time + CORE_SYNC_CYCLES * core_period;
    settle_deadline = ((fabric_out > core_out) ? fabric_out : core_out) + SETTLE_CYCLES * fabric_period;
  endfunction

  // clock periods as they run
  always @(posedge core_clk) begin
    if (last_core_edge > 0) begin
      core_period = $realtime - last_core_edge;
    end
    last_core_edge = $realtime;
  end

  // reset edges
  always @(posedge fabric_rst_n) begin
    fabric_release_time = $realtime;
    update_deadline();
  end

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
    core_okay_seen = 1'b0;
    update_deadline();
  end

  // Bus outputs as settled in the current cycle. A transfer whose last
  // cycle is already on the bus when the core reset asserts no longer
  // waits on the bridge.
  logic        cycle_ready = 1'b1;
  logic        cycle_resp = 1'b0;

  always @(posedge fabric_clk) begin
    #0.1;
    cycle_ready = ahb_hreadyout;
    cycle_resp = ahb_hresp;
  end

  always @(negedge core_rst_n) begin
    core_okay_seen = 1'b0;
    if (armed && fabric_rst_n && data_active && data_access == ACCESS_CORE && cycle_ready === 1'b0 &&
        cycle_resp === 1'b0) begin
      data_core_reset = 1'b1;
      data_core_reset_cycles = 0;
      data_core_reset_into = data_cycles;
    end
  end

  // the master is reset too, so a transfer in flight is abandoned
  always @(negedge fabric_rst_n) begin
    core_okay_seen = 1'b0;
    data_active = 1'b0;
    idle_pending = 1'b0;
  end

  always @(posedge fabric_clk) begin
    if (last_fabric_edge > 0) begin
      fabric_period = $realtime - last_fabric_edge;
    end
    last_fabric_edge = $realtime;

    if (!fabric_rst_n) begin
      armed = 1'b1;
      since_fabric_release = 0;
      data_active = 1'b0;
      idle_pending = 1'b0;
    end else if (armed) begin
      since_fabric_release++;

      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
        complain("ahb_hreadyout is unknown");
      end
      if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
        complain("ahb_hresp is unknown");
      end

      // data phase of the slave's transfer
      if (data_active) begin
        data_cycles++;
        if (data_core_reset) begin
          data_core_reset_cycles++;
        end
        if (ahb_hreadyout === 1'b1) begin
          finish_transfer();
        end else begin
          if (ahb_hresp === 1'b1) begin
            if (data_error_first) begin
              complain($sformatf("0x%04h: ERROR held with ahb_hreadyout low for two cycles", data_addr));
            end
            data_error_first = 1'b1;
          end else if (data_error_first) begin
            complain($sformatf("0x%04h: wait state after the first ERROR cycle", data_addr));
          end
          if (data_cycles >= TRANSFER_LIMIT && !data_overdue) begin
            complain($sformatf("0x%04h: transfer not ended within %0d fabric cycles of its address phase",
                               data_addr, TRANSFER_LIMIT));
            data_overdue = 1'b1;
          end
          if (data_core_reset && data_core_reset_cycles == CORE_RESET_LIMIT) begin
            complain($sformatf("0x%04h: transfer waiting at the core reset not ended within %0d fabric cycles",
                               data_addr, CORE_RESET_LIMIT));
          end
        end
      end else if (idle_pending) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          complain("IDLE or BUSY transfer not answered OKAY with no wait state");
        end
      end
      idle_pending = 1'b0;

      // address phase
      if (ahb_hready === 1'b1 && ahb_hsel === 1'b1) begin
        if (ahb_htrans[1]) begin
          start_transfer();
        end else if (since_fabric_release > SLAVE_RESET_CYCLES) begin
          idle_pending = 1'b1;
        end
      end
    end
  end

  task automatic start_transfer();
    data_active = 1'b1;
    data_addr = ahb_haddr;
    data_write = ahb_hwrite;
    data_access = classify(ahb_haddr, ahb_hwrite, ahb_hsize, engines);
    data_cycles = 0;
    data_error_first = 1'b0;
    data_core_reset = 1'b0;
    data_overdue = 1'b0;
    transfers++;
    data_answer = ANSWER_EITHER;
    data_reason = "";
    if (since_fabric_release <= SLAVE_RESET_CYCLES) begin
      data_answer = ANSWER_ERROR;
      data_reason = $sformatf(" in cycle %0d after the fabric reset", since_fabric_release);
    end else if (data_access == ACCESS_ERROR) begin
      data_answer = ANSWER_ERROR;
      data_reason = " by the address map";
    end else if (data_access == ACCESS_ID) begin
      data_answer = ANSWER_OKAY;
    end else if (!core_rst_n) begin
      data_answer = ANSWER_ERROR;
      data_reason = " with the core in reset";
    end else if (core_okay_seen) begin
      data_answer = ANSWER_OKAY;
      data_reason = " after an earlier OKAY";
    end else if ($realtime >= settle_deadline) begin
      data_answer = ANSWER_OKAY;
      data_reason = $sformatf(" once settled (%0.1f ns)", settle_deadline);
    end
  endtask

  task automatic finish_transfer();
    string name;
    name = $sformatf("%s 0x%04h", data_write ? "write" : "read", data_addr);
    data_active = 1'b0;
    if (data_cycles > longest_transfer) begin
      longest_transfer = data_cycles;
    end

    // response shape
    if (ahb_hresp === 1'b1 && !data_error_first) begin
      complain($sformatf("%s: ERROR without its first cycle", name));
    end
    if (ahb_hresp === 1'b0 && data_error_first) begin
      complain($sformatf("%s: OKAY after the first ERROR cycle", name));
    end

    // response against the address map and the reset state; a core reset
    // during the data phase has its own rule below
    if (data_core_reset) begin
      data_answer = ANSWER_EITHER;
    end
    if (data_answer == ANSWER_ERROR && ahb_hresp !== 1'b1) begin
      complain($sformatf("%s: answered OKAY, ERROR expected%s", name, data_reason));
    end
    if (data_answer == ANSWER_OKAY && ahb_hresp !== 1'b0) begin
      complain($sformatf("%s: answered ERROR, OKAY expected%s", name, data_reason));
    end
    if (data_core_reset) begin
      if (ahb_hresp !== 1'b1) begin
        complain($sformatf("%s: waiting at the core reset (%0d cycles into its data phase), answered OKAY",
                           name, data_core_reset_into));
      end
      if (data_core_reset_cycles > CORE_RESET_LIMIT) begin
        complain($sformatf("%s: waiting at the core reset (%0d cycles into its data phase), ended %0d cycles after it",
                           name, data_core_reset_into, data_core_reset_cycles));
      end
    end

    // ID has no wait state and a fixed value
    if (data_access == ACCESS_ID && ahb_hresp === 1'b0) begin
      if (data_cycles != 1) begin
        complain($sformatf("read ID: %0d wait states", data_cycles - 1));
      end
      if (ahb_hrdata[31:16] !== ID_BASE[31:16] || (engines > 0 && ahb_hrdata !== id_base() + 32'(engines))) begin
        complain($sformatf("read ID: 0x%08h", ahb_hrdata));
      end
    end

    if (data_access == ACCESS_CORE && ahb_hresp === 1'b0 && core_rst_n) begin
      core_okay_seen = 1'b1;
    end
  endtask

endmodule
