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

.. image:: layout_drop.png
   :alt: Drop revision, routed

The picture is the drop's routed layout (``make picture REVISION=drop``),
with the macro stacks and keep-out where the base has them.

Size
----

==================================  =================  =================
Figure                              Base               Drop
==================================  =================  =================
Synthesized cells                   102,030            117,958
Registers                           15,639             16,743
Cell area, final (mm2)              1.917              2.130
Utilization, placed                 60.4%              65.4%
Utilization, final                  61.6%              66.7%
Scan chains (core)                  15 x 1,029-1,037   15 x 1,097-1,111
==================================  =================  =================

Utilization is cells and macros over the core less the keep-out
(``make utilization``), from the final layouts of release 1.2. The drop ends
at 66.7%, over the 66.0% that release 1.2 aims at, and stands in
signoff/pending. Its logic is 16% larger than the base in cells where 8% was
planned. Release 1.1 ended at 68.7%. Release 1.2 took the hold buffers out
of both layouts and trimmed the probe multiplier (runs/area_recovery.rst).

``make drop-area-split`` shows where the added logic goes. Registers are
counted in the two flat synthesized netlists; cells and area come from each
changed unit synthesized alone with Yosys's generic script and the kit's
slow Liberty, which is an estimate beside the project's flat synthesis.
Per engine:

==================================  =========  =========  ========  ==========
Unit                                Revision   Registers  Cells     Area (um2)
==================================  =========  =========  ========  ==========
Probe tap, multiplier included      base       914        4,545     80,938
Probe tap, multiplier included      drop       1,058      8,373     124,975
Probe multiplier alone (25 x 24)    drop       112        2,421     30,174
Conductance reader                  drop       224        1,163     18,728
==================================  =========  =========  ========  ==========

The tap's growth (about 0.044 mm2) and the conductance reader (about
0.019 mm2) come to about 0.19 mm2 over three engines, 4.5 points of the core
less the keep-out, against about 2 points that an 8% growth would give. Of
the tap's growth the multiplier is about 0.030 mm2. The rest is the operand
selection over the eight taps, the sum and difference, and the sources of
the FIFO words. The conductance reader holds each context's four
conductances (8 x 24 bits), which the taps need because the reads take idle
port cycles at times that the schedule does not fix. Release 1.1's
multiplier had 191 registers and 36,589 um2 here.

Timing
------

Sign-off's slack on each final layout, in ns, from the record runs
(``build/signoff/record`` and ``build/signoff/drop/record``):

=======  ======  ============  ============  ============  ============
Mode     Corner  Base setup    Drop setup    Base hold     Drop hold
=======  ======  ============  ============  ============  ============
func     slow    +0.312        +0.370        +0.148        +0.141
func     typ     +1.323        +1.324        +0.080        +0.158
func     fast    +1.787        +1.792        +0.035        +0.056
shift    slow    +1.281        +1.992        +0.148        +0.141
shift    typ     +3.311        +3.678        +0.080        +0.158
shift    fast    +4.418        +4.648        +0.035        +0.056
=======  ======  ============  ============  ============  ============

The worst setup path of both revisions is the sequencer's pick into the
wave store's forwarding registers, in engine 1 of the base (+0.312 ns) and
engine 2 of the drop (+0.370 ns). The worst hold ends are SRAM data inputs.
The new multiply is not among the drop's worst paths.

The flow's timing of both final layouts agrees with sign-off's record runs
(``make timing-compare``). The worst setup and hold slack of each mode and
corner lies within 1 ps of sign-off's in both revisions, and each of the
100 worst endpoints within 11 ps, except a few fast-corner setup endpoints
with over 1.7 ns of slack, which the flow reads up to 62 ps below sign-off.

Power and IR drop
-----------------

==================================  ===============  ===============
Figure                              Base             Drop
==================================  ===============  ===============
Power, typical corner, workload     105.0 mW         111.8 mW
Static IR drop, typical             0.046% (0.55 mV) 0.060% (0.72 mV)
==================================  ===============  ===============

Power comes from the same record runs, on each revision's own workload run
(release 1.1: 105.2 and 114.3 mW). IR drop is the worse rail of each release
run (``build/signoff/release_base`` and ``build/signoff/release_drop``), fed
at the same 832 points of each net.

Sign-off
--------

The drop's release run, ``signoff run signoff/bulawayo_wdf_drop.toml
--release`` on the layout of release 1.2 (``build/signoff/release_drop``, 32
minutes, run alone), ended::

    PASS  frozen       3 of 3 items passed, 563 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 1671 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 229 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf_drop: 33 passed; not applicable: levels

The frozen pins, pin order and outline against the base's final layout
passed with no change, as did the committed hand-off views (``rebuilt``)
and the six faults of the project's own checks. The mutants check caught 28
of 30 and 17 of 20 in control logic. Mutant 19, new with the trimmed
multiplier, survived that run; the ``fullscale`` case now puts one product
of each tap on a rounding edge and catches it, 29 of 30 (runs/mutant_proofs.rst).
