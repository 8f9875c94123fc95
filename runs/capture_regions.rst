Read capture registers at the macro pin edge
============================================

The placement of the 3-engine netlist (95,457 cells, netlist sha1
``18dda9d30ed6``) missed setup at the slow corner by 0.387 ns with ideal
clocks. Every failing endpoint was an SRAM read capture register, and every
other path met by 0.058 ns::

    setup WNS slow: -0.387
    setup tns max -4.193
    setup WNS of SRAM read paths, slow: -0.387
    setup WNS of other paths, slow: 0.058 at gen_engine[1].u_engine.u_control.tap_q[35]$_DFFE_PP0P_/D

Cause
-----

The capture registers were placed up to 1 mm from the macro's data output.
The worst one, ``gen_engine[2].u_engine.u_wave_store.u_sram.a_rdata[11]``,
sat 996 um from ``A_DOUT[11]``, behind one buffer and 0.18 ns of wire. The
macro placer leaves soft placement blockages over each macro's 20 um halo and
over the whole channel between stacked macros west of x = 457 um, so the
placer had no room at the pin edges and pushed the registers out to the logic
band, where their fanout pulled them.

Fix
---

``flow/capture_regions.tcl`` runs after macro placement, before any global
placement. For each macro it finds the span of the data output pins and puts
an inclusive region over a band of four rows (15.12 um) along that edge, on
the side that faces the spine. The capture registers of that macro's wrapper,
with their own tie cells, join the region's group. The macro's own tie cells
stay free. The band is cut out of the soft blockages, because the placer
counts a soft blockage as full and stopped with GPL-0303 (no free row area)
on the first try. Nine regions hold 768 cells, 384 of them capture
registers.

``scripts/check_floorplan.py`` now also checks at the placed stage that every
read capture register lies on its macro's pin side and within 20 um of it
(``capture_registers``). The integrator's earlier placement fails it, with 51
of 384 registers inside the limit.

Results
-------

Both runs used the same netlist, outline and settings, with 4 threads, and
clocks ideal.

=======================================  ==============  ==============
Slow corner, ns                          Before          After
=======================================  ==============  ==============
Setup WNS                                -0.387          -0.105
Setup TNS                                -4.193          -0.207
Worst SRAM read path                     -0.387          +0.029
Worst other path                         +0.058          -0.105
Utilization                              60.2%           60.2%
=======================================  ==============  ==============

=====================  ===============  ===============  ===============
Worst read path, ns    Table            Program          Wave store
=====================  ===============  ===============  ===============
E0                     -0.274 / +0.179  +0.099 / +0.305  -0.325 / +0.130
E1                     -0.179 / +0.184  +0.086 / +0.315  +0.097 / +0.148
E2                     -0.262 / +0.173  +0.085 / +0.315  -0.387 / +0.029
=====================  ===============  ===============  ===============

Each cell gives the slack before and after. Once every port had a buffer that
repair keeps (see the clock tree and routing record), the same flow placed
the design with a setup WNS of -0.081 ns, a TNS of -0.154 ns and +0.029 ns
on the worst read path.

The two endpoints that now fail
are not read paths. Both start at ``gen_engine[2].u_engine.mem_pending_q``
and end in the sequencer (``newton_owner_q``, ``newton_reserved_q``). Their
path has 2.85 ns of wire and no buffer, because placement only repairs slew
and capacitance. Timing repair after the clock tree closes them (see the
clock tree and routing record).

Not checked
-----------

We ran each placement with the regions at one seed. Band depths other than
four rows were not tried. The shift mode was not timed.
