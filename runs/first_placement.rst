First placement
===============

The first timing-driven placement ran on the 3-engine netlist (95,457 cells,
RTL not frozen) with the functional constraints and both corners. The scan
flops were swapped in after the floorplan, the nine clock gates were kept, and
the 16 chains were stitched by location after global placement. A trial clock
tree and global route followed, to see congestion. Each run used 4 threads,
and placement took under a minute.

Three things changed on the way: the placement allowance that sizes the
outline, the pitch of the TopMetal1 stripes, and the clock tree's buffer
distance.

Outline allowance
-----------------

The outline is sized for 60% utilization of the netlist as placed. Before any
placement, ``floorplan.py`` added 10% to the synthesized and scan-swapped
cell area for port buffers and repair. The first placement came out at 57.2%,
because placement removed 4,108 of synthesis' buffers and added little, so
cell area grew 3% over the scan netlist. We set the allowance to 3%.

==========================  =====================  =====================
                            Allowance 10%          Allowance 3%
==========================  =====================  =====================
Core (um)                   2,590.56 x 1,617.84    2,531.04 x 1,583.82
Placed utilization          57.2%                  60.1%
==========================  =====================  =====================

Power grid
----------

Once the chains were stitched, the default switching activity at the slow
corner came to 257 mW, and the static drop over the TopMetal1 pins was 5.29%
on VDD and 3.51% on VSS, over the specification's 3%. The worst cells sat at
the west pins, where the input stage is dense. Most of the drop lies in the
stacked vias from Metal1 to TopMetal1, at 20 ohm a cut on Via1 to Via4 and one
row of cuts on a 0.44 um rail, so it falls with the number of stacks. We
rebuilt the grid on the same placement at three stripe pitches, and kept
25.2 um.

===================  ========  ========  ==================
TopMetal1 pitch      VDD drop  VSS drop  Metal2 route usage
===================  ========  ========  ==================
75.6 um              5.29%     3.51%     41.3%
37.8 um              1.76%     1.06%     not routed
25.2 um              0.60%     0.69%     47.4%
===================  ========  ========  ==================

The drops at 37.8 um come from the rebuilt grid, the others from placements
of their own (265 mW at 25.2 um). The default activity is only a stand-in for
the workload's, so these figures are estimates.

Timing after placement
----------------------

Clocks are ideal at this stage. At the slow corner the worst endpoints are all
SRAM read captures, and every other path meets::

    setup WNS slow: -0.357
    setup WNS fast: 1.704
    setup tns max -3.478
    setup WNS of SRAM read paths, slow: -0.357
    setup WNS of other paths, slow: 0.228 at gen_engine[2].u_engine.u_sequencer.down_pending_q[16]$_DFFE_PP0P_/D

=====================  =========  ============  ==========
Engine                 Table      Program       Wave store
=====================  =========  ============  ==========
E0                     -0.038     -0.118        -0.222
E1                     -0.134     -0.132        0.146
E2                     -0.016     -0.117        -0.357
=====================  =========  ============  ==========

These are the worst read paths of each macro, from its clock pin through its
data output to the capture register, in ns. They miss by the amount that the
architecture review's budget B5 foresaw, and need the macros' clock pins fed
earlier than their capture registers. That is left to the clock tree stage.

Trial clock tree and global route
---------------------------------

With the buffer distance fixed at 100 um, the tree builder stretched it to
151 um and made 4,225 buffers in 28 to 40 levels for the 13,569 sinks of
``core_clk``, with latencies of 2.22 to 2.79 ns. Left to choose, it made 2,145
buffers in 9 to 12 levels, with latencies of 1.34 to 1.92 ns (584 ps of skew),
and the setting was dropped. After repair, setup met with 0.02 ns to spare by
global-route parasitics, with no hold violation (181 hold buffers).

========  =========  ========  ========
Layer     Resource   Demand    Usage
========  =========  ========  ========
Metal2    257,142    121,863   47.4%
Metal3    526,283    196,676   37.4%
Metal4    639,949    243,758   38.1%
Metal5    919,078    290,302   31.6%
========  =========  ========  ========

Ninety-eight gcell edges exceed the adjusted capacity, none exceeds the real
capacity, and no part of the die is above 100%.

The 6-engine netlist (186,323 cells) was also placed once, before the chains
and the new grid, in its own outline of 3,590.40 x 2,245.32 um sized with the
10% allowance. It came out at 57.0%, with a setup WNS of -0.296 ns and a TNS
of -4.271 ns at the slow corner, all on SRAM read paths. That outline is over
the 7 mm2 limit.

Not run
-------

Detailed routing, extraction, the early macro clock, the shift mode and
sign-off were not run. The flow's constraints hold ``scan_en`` at 0, so hold
on the chains in shift was not repaired.
