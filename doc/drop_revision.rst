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
Synthesized cells                   102,030            119,622
Registers                           15,639             16,980
Cell area, final (mm2)              1.971              2.215
Utilization, placed                 60.4%              66.1%
Utilization, final                  62.9%              68.7%
Scan chains (core)                  15 x 1,029-1,037   15 x 1,124-1,126
==================================  =================  =================

Utilization is cells and macros over the core less the keep-out
(``make utilization``), from the final layouts. The requirements expect the
drop to end near 65%. It ends at 68.7%, within the floorplan check's
65 +- 5%, because its logic came out 17% larger than the base in cells where
8% was planned. The first drop of release 1.0 ended at 70.1%. Its taps kept
a third register for the current, which the patch now saves by writing
``v`` and ``i`` over the two waves (runs/drop_utilization.rst).

``make drop-area-split`` shows where the added logic goes. Registers are
counted in the two flat synthesized netlists; cells and area come from each
changed unit synthesized alone with Yosys's generic script and the kit's
slow Liberty, which is an estimate beside the project's flat synthesis.
Per engine:

==================================  =========  =========  ========  ==========
Unit                                Revision   Registers  Cells     Area (um2)
==================================  =========  =========  ========  ==========
Probe tap, multiplier included      base       914        4,545     80,938
Probe tap, multiplier included      drop       1,137      8,255     128,032
Probe multiplier alone (25 x 24)    drop       191        2,760     36,589
Conductance reader                  drop       224        1,163     18,728
==================================  =========  =========  ========  ==========

The tap's growth (about 0.047 mm2) and the conductance reader (about
0.019 mm2) come to about 0.20 mm2 over three engines, 4.7 points of the core
less the keep-out, against about 2 points that an 8% growth would give. Of
the tap's growth the multiplier is about 0.037 mm2; the rest is the operand
selection over the eight taps, the sum and difference, and the wider FIFO
words' sources. The conductance reader holds each context's four
conductances (8 x 24 bits), which the taps need because the reads take idle
port cycles at times that the schedule does not fix. The synthesizer's own
Booth multiplier, tried on the same 25 x 24 product with the same
registers, came to 32,882 um2 in the same generic flow, about 10% less than
the patch's carry-save tree, so the multiply itself leaves little to gain.
With release 1.0's patch the tap had 1,329 registers, 9,028 cells and
144,229 um2 here.

Timing
------

Sign-off's slack on each final layout, in ns, from the record runs
(``build/signoff/record`` and ``build/signoff/drop/record``):

=======  ======  ============  ============  ============  ============
Mode     Corner  Base setup    Drop setup    Base hold     Drop hold
=======  ======  ============  ============  ============  ============
func     slow    +0.525        +0.567        +0.401        +0.422
func     typ     +1.380        +1.506        +0.231        +0.234
func     fast    +1.800        +1.895        +0.133        +0.130
shift    slow    +1.658        +2.214        +0.401        +0.422
shift    typ     +3.519        +3.900        +0.231        +0.234
shift    fast    +4.553        +4.799        +0.133        +0.130
=======  ======  ============  ============  ============  ============

The worst setup paths of both revisions are SRAM reads into their capture
registers. In the drop the worst is engine 1's wave store, port B read data
bit 11 (+0.567 ns). The drop of release 1.0 had +0.389 ns, on the
sequencer's pick into the wave store's forwarding registers in engine 0, a
path of 18 cells and 5.24 ns whose endpoint had +0.745 ns in the base. With
the smaller taps that path is no longer among the worst, and the global
route's overflow fell from 641 to 459 edges over the adjusted capacity
(runs/drop_utilization.rst). This suggests that the old loss came from the
denser placement around the wave store, though it was not traced. The new multiply is not among the
drop's worst paths.

The flow's timing of the drop's final layout agrees with sign-off's record
run (``make timing-compare REVISION=drop
TIMING_SIGNOFF_DIR=build/signoff/drop/record``): the worst setup and hold
slack of each mode and corner lie within 7 ps of sign-off's, the flow's at
or below, and each of the 100 worst endpoints within 9 ps, except one
fast-corner setup endpoint that the flow reads 40 ps below sign-off
(runs/timing_correlation.rst).

Power and IR drop
-----------------

==================================  ===============  ===============
Figure                              Base             Drop
==================================  ===============  ===============
Power, typical corner, workload     105.2 mW         114.3 mW
Static IR drop, typical             0.046% (0.55 mV) 0.045% (0.54 mV)
==================================  ===============  ===============

Power comes from the same record runs, on each revision's own workload run.
IR drop is the worse rail of each release run (``build/signoff/release_base``
and ``build/signoff/release_drop``), fed at the same 832 points of each net.

Sign-off
--------

The drop's release run, ``signoff run signoff/bulawayo_wdf_drop.toml
--release`` on the layout built in a clean clone of commit ``7b19343``
(``build/signoff/release_drop``, 33 minutes, run alone), ended::

    PASS  frozen       3 of 3 items passed, 578 s
    PASS  routing      6 of 6 items passed, 988 s
    PASS  ir           2 of 2 items passed, 1367 s
    PASS  lvs          12 of 12 items passed, 1536 s
    PASS  drc          3 of 3 items passed, 1705 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 237 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf_drop: 33 passed; not applicable: levels

The frozen pins, pin order and outline against the base's final layout
passed, as did the committed hand-off views (``rebuilt``). The project's own
checks are planted as sign-off faults in both configurations, and each of
the six failed on its fault and passed without it on the drop. The drop of
release 1.0 (commit ``f62aa6c``) passed its release run too, at 70.1%
utilization and +0.389 ns of setup (runs/signoff_full.rst).
