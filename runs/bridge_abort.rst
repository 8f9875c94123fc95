Bridge access cut off by a core reset
=====================================

The testbench runs ``reset_core`` and ``bridge_core`` assert the core reset
while an AHB transfer to a core register waits on the bridge, once in every
cycle of the transfer. The interface says that such a transfer ends with
ERROR within 3 fabric edges. At commit ``a3bc9b3`` (RTL of ``6209d77``) both
runs failed::

    ERROR 5621.7 ns ahb: 0x1100: transfer waiting at the core reset not ended within 3 fabric cycles
    ERROR 5661.7 ns ahb: write 0x1100: waiting at the core reset (0 cycles into its data phase), ended 5 cycles after it

Cause
-----

The fabric half learned of the core reset only from the core's open flag,
through a two-flop synchronizer, so the ERROR started two edges late. In the
same two edges an answer that the core had sent just before the reset could
still arrive, and 16 transfers of ``bridge_core`` ended OKAY.

Fixes
-----

The first fix cleared the open flag's synchronizer from the AND of the
fabric reset and the core reset pin. Both runs passed, but the fabric reset
pin then reached fabric registers through that gate, the reset's test mux
and the flop, and synthesis gave up the clock (FLOW-042), so every path was
mapped for a relaxed period:

=======================  ===============  ===============
Synthesis estimate       Before the fix   First fix
=======================  ===============  ===============
Estimated setup slack    +0.17 ns         -1.06 ns
=======================  ===============  ===============

Taking the first fix out brought back the OKAY answers. The second fix, in
commit ``1e8537e``, adds one flop in the fabric domain that the core reset
pin clears and that loads the synchronized open flag, which is low when the
pin releases. The answer and the abort are gated by it.

=======================  ===============  ===============  ===============
                         Before           First fix        Second fix
=======================  ===============  ===============  ===============
``reset_core``           fails            passes           passes
``bridge_core``          fails (OKAY)     passes           passes
Estimated setup slack    +0.17 ns         -1.06 ns         +0.20 ns
=======================  ===============  ===============  ===============

The flop's clear is asynchronous to ``fabric_clk``, so the slave can sample
the abort in the cycle of the reset's assertion. That can only move the
ERROR by one cycle. The crossings check of the whole sign-off run has not
been run on it yet.

Shift mode and sign-off
-----------------------

In the shift mode ``core_rst_n`` carries the 10 ns port delay of every
input on ``core_clk``, and it reached the abort flop's reset against the
6.25 ns bound between the clocks (-6.40 ns of recovery at the slow corner,
seen only in a layout built in a fresh folder, see
``stale_netlist_database.rst``). Commit ``3962825`` gives the flop the
fabric reset pin in test mode, which removes the path in shift. The freeze
layout meets every slack item in both modes. The crossings check of the
whole sign-off run then asked for one entry, ``core_rst_n`` to this flop,
which is listed with the scheme ``other`` and its reason, so it rests on
the reason and on the two testbench runs rather than on a structural proof.
