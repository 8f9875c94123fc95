Drop revision against the base
==============================

The drop revision adds the probe taps of port voltage and current (interface,
Drop revision) to the frozen base. It is laid out from the base's floorplan:
the same outline, macro sites, pins (``flow/pins.tcl``), keep-out and power
grid, with placement, scan stitching and the clock tree rebuilt. Both final
layouts were compared by ``make compare-revisions``: all 278 pins are equal
in name, direction, layer, shape, side and order, and every special wire and
via of VDD and VSS, every blockage and the keep-out are equal, with the
keep-out clear in both. The IR feed points written from the drop's final DEF
equal the committed ones (``make power-sources REVISION=drop``).

Size
----

==================================  =================  =================
Figure                              Base               Drop
==================================  =================  =================
Synthesized cells                   102,030            120,538
Registers                           15,639             17,556
Cell area, final (mm2)              1.971              2.271
Utilization, placed                 60.4%              67.1%
Utilization, final                  62.9%              70.1%
Scan chains (core)                  15 x 1,029-1,037   15 x 1,154-1,165
==================================  =================  =================

Utilization is cells and macros over the core less the keep-out
(``make utilization``), from the final layouts. The requirements expect the
drop to end near 65%. It ends at 70.1%, because its logic came out 18% larger
than the base in cells where 8% was planned; that stays open in
signoff/pending.

``make drop-area-split`` shows where the added logic goes. Registers are
counted in the two flat synthesized netlists; cells and area come from each
changed unit synthesized alone with Yosys's generic script and the kit's
slow Liberty, which is an estimate beside the project's flat synthesis.
Per engine:

==================================  =========  =========  ========  ==========
Unit                                Revision   Registers  Cells     Area (um2)
==================================  =========  =========  ========  ==========
Probe tap, multiplier included      base       914        4,545     80,938
Probe tap, multiplier included      drop       1,329      9,028     144,229
Probe multiplier alone (25 x 24)    drop       191        2,760     36,589
Conductance reader                  drop       224        1,163     18,728
==================================  =========  =========  ========  ==========

The tap's growth (about 0.063 mm2) and the conductance reader (about
0.019 mm2) come to about 0.25 mm2 over three engines, 5.9 points of the core
less the keep-out, against about 2 points that an 8% growth would give. Of
the tap's growth the multiplier is about 0.037 mm2; the rest is the current
register of each tap (8 x 24 bits), the operand selection over the eight
taps and the wider FIFO words' sources. The conductance reader holds each
context's four conductances (8 x 24 bits). The synthesizer's own Booth
multiplier, tried on the same 25 x 24 product with the same registers,
came to 32,882 um2 in the same generic flow, about 10% less than the
patch's carry-save tree: the multiply itself leaves little to gain, and a
smaller drop would need fewer stored words (a current or a conductance
register per tap), which is a change of the drop's architecture that was
not made.

Timing
------

Sign-off's slack on each final layout, in ns, from the record runs
(``build/signoff/record`` and ``build/signoff/drop/record``); the release
runs (``build/signoff/release_base``, ``build/signoff/release_drop``) gave
the same figures:

=======  ======  ============  ============  ============  ============
Mode     Corner  Base setup    Drop setup    Base hold     Drop hold
=======  ======  ============  ============  ============  ============
func     slow    +0.525        +0.389        +0.401        +0.336
func     typ     +1.380        +1.372        +0.231        +0.192
func     fast    +1.800        +1.831        +0.133        +0.111
shift    slow    +1.658        +2.077        +0.401        +0.336
shift    typ     +3.519        +3.879        +0.231        +0.192
shift    fast    +4.553        +4.820        +0.133        +0.111
=======  ======  ============  ============  ============  ============

The base's worst setup paths are SRAM reads into their capture registers.
The drop's worst are the sequencer's pick into the wave store's forwarding
registers in engine 0 (+0.389 to +0.464 ns), a path of the base's logic in
a unit that the patch changes. Read in the release run's report, it runs
through 18 cells, 5.24 ns from the pick register's clock pin to the
forwarding register's input, by way of the wave store's forwarding compare
and data select. The same endpoint has +0.745 ns in the base's final
layout (the flow's correlated timing, ``flow/endpoint_slacks.tcl`` at the
slow corner in the functional mode), so the drop loses 0.36 ns there.
Whether that comes from the patch's side reads in the wave store or from
the denser placement was not found. The new multiply is not among the drop's 20 worst paths.

The flow's timing of the drop's final layout agrees with sign-off's release
run (``make timing-compare REVISION=drop
TIMING_SIGNOFF_DIR=build/signoff/release_drop``): the worst setup and hold
slack of each mode and corner lie within 1 ps of sign-off's, and each of
the 100 worst endpoints within 9 ps, except one fast-corner setup endpoint
that the flow reads 64 ps below sign-off.

Power and IR drop
-----------------

==================================  ===============  ===============
Figure                              Base             Drop
==================================  ===============  ===============
Power, typical corner, workload     105.2 mW         119.1 mW
Static IR drop, typical             0.046% (0.55 mV) 0.041% (0.50 mV)
==================================  ===============  ===============

Power comes from the same record runs, on each revision's own workload run.
IR drop is the worse rail of each release run (``build/signoff/release_base``
and ``build/signoff/release_drop``), fed at the same 832 points of each net.

Sign-off
--------

The drop's release run, ``signoff run signoff/bulawayo_wdf_drop.toml
--release`` on the layout rebuilt from commit ``ee10235``
(``build/signoff/release_drop``, 56 minutes, run alone), ended::

    PASS  routing      6 of 6 items passed, 2037 s
    PASS  ir           2 of 2 items passed, 2308 s
    PASS  lvs          12 of 12 items passed, 2974 s
    PASS  drc          3 of 3 items passed, 3313 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf_drop: 32 passed; not applicable: levels, faults

The frozen pins, pin order and outline against the base's final layout
passed, as did the committed hand-off views (``rebuilt``). The project's own
checks are planted as sign-off faults in the base's configuration only; for
the drop they ran as make targets with ``REVISION=drop``.
