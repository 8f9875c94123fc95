// Release check of the bridge's abort flop, bound into bulawayo_wdf

`timescale 1ns/1ps

module bridge_abort_check (
  input logic core_rst_n,
  input logic test_mode,
  input logic fabric_clk,
  input logic open_seen,
  input logic abort_q
);

  // The flop samples the raw core reset pin, which rises with no relation to
  // fabric_clk, so its first sample after the release may settle late. Its
  // only reader is core_up, gated by the synchronized open flag of the core,
  // so the flag must be 0 at the release and still 0 after the next fabric
  // edge. In test mode the flop takes fabric_rst_n instead, so the check
  // rests.
  int releases = 0;

  always @(posedge core_rst_n) begin
    if (test_mode === 1'b0) begin
      releases++;
      if (releases == 1) begin
        $display("abort flop: checking core_open_seen and Q at every release of core_rst_n");
      end
      assert (open_seen === 1'b0 && abort_q === 1'b0)
      else $error("abort flop: core_open_seen %b, Q %b at release %0d of core_rst_n, %0.3f ns", open_seen, abort_q,
                  releases, $realtime);

      @(posedge fabric_clk);
      @(negedge fabric_clk);
      assert (open_seen === 1'b0)
      else $error("abort flop: core_open_seen %b in the fabric cycle after release %0d of core_rst_n, %0.3f ns",
                  open_seen, releases, $realtime);
    end
  end

endmodule

bind bulawayo_wdf bridge_abort_check u_bridge_abort_check (
  .core_rst_n (core_rst_n),
  .test_mode  (test_mode),
  .fabric_clk (fabric_clk),
  .open_seen  (u_cfg_bridge.u_fabric.core_open_seen),
  .abort_q    (u_cfg_bridge.u_fabric.core_pin_q)
);
