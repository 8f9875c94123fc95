// Release check of the bridge's abort flop, bound into bulawayo_wdf

`timescale 1ns/1ps

module bridge_abort_check (
  input logic core_rst_n,
  input logic test_mode,
  input logic abort_d,
  input logic abort_q
);

  // The flop is cleared by the raw core reset pin, which rises with no
  // relation to fabric_clk. Both its D and its Q must be 0 when the pin
  // rises, so that a fabric edge close to the release can load nothing new.
  // In test mode the flop takes fabric_rst_n instead, so the check rests.
  int releases = 0;

  always @(posedge core_rst_n) begin
    if (test_mode === 1'b0) begin
      releases++;
      if (releases == 1) begin
        $display("abort flop: checking D and Q at every release of core_rst_n");
      end
      assert (abort_d === 1'b0 && abort_q === 1'b0)
      else $error("abort flop: D %b, Q %b at release %0d of core_rst_n, %0.3f ns", abort_d, abort_q, releases,
                  $realtime);
    end
  end

endmodule

bind bulawayo_wdf bridge_abort_check u_bridge_abort_check (
  .core_rst_n (core_rst_n),
  .test_mode  (test_mode),
  .abort_d    (u_cfg_bridge.u_fabric.core_open_seen),
  .abort_q    (u_cfg_bridge.u_fabric.core_alive_q)
);
