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
Synthesized cells                   102,030            113,842
Registers                           15,639             16,161
Cell area, final (mm2)              1.917              2.066
Utilization, placed                 60.4%              63.9%
Utilization, final                  61.6%              65.1%
Scan chains (core)                  15 x 1,029-1,037   15 x 1,061-1,072
==================================  =================  =================

Utilization is cells and macros over the core less the keep-out
(``make utilization``), from the final layouts of release 1.3, whose base
is release 1.2's. The drop ends at 65.1%, under the 66.0% that release 1.2
set for it, and its floorplan check now holds it to 63 to 66%. Its logic is
11.6% larger than the base in cells and 9.0% in standard-cell area, where 8%
was planned. Release 1.1 ended at 68.7% and release 1.2 at 66.7%. Release
1.2 took the hold buffers out of both layouts and trimmed the probe
multiplier, and release 1.3 reads each conductance word for its product in
place of holding all of them for the step (runs/area_recovery.rst).

``make drop-area-split`` shows where the added logic goes. Registers are
counted in the two flat synthesized netlists; cells and area come from each
changed unit synthesized alone with Yosys's generic script and the kit's
slow Liberty, which is an estimate beside the project's flat synthesis.
Per engine:

==================================  =========  =========  ========  ==========
Unit                                Revision   Registers  Cells     Area (um2)
==================================  =========  =========  ========  ==========
Probe tap, multiplier included      base       914        4,545     80,938
Probe tap, multiplier included      drop       1,088      8,251     124,657
Probe multiplier alone (25 x 24)    drop       112        2,421     30,174
==================================  =========  =========  ========  ==========

The tap's growth, about 0.044 mm2 an engine, comes to about 0.13 mm2 over
three engines, 3.1 points of the core less the keep-out, against about 2
points that an 8% growth would give. Of it the multiplier is about
0.030 mm2. The rest is the operand selection over the eight taps, the pick
of a tap with its conductance read, the sum and difference, and the sources
of the FIFO words. Release 1.2's drop also had a conductance reader of 224
registers and about 18,700 um2 an engine, which held each context's four
conductances for the whole step; release 1.1's multiplier had 191 registers
and 36,589 um2 here.

Timing
------

Sign-off's slack on each final layout, in ns, from the record runs
(``build/signoff/record`` of release 1.2 for the base and
``build/signoff/drop/record`` of release 1.3 for the drop):

=======  ======  ============  ============  ============  ============
Mode     Corner  Base setup    Drop setup    Base hold     Drop hold
=======  ======  ============  ============  ============  ============
func     slow    +0.312        +0.330        +0.148        +0.280
func     typ     +1.323        +1.362        +0.080        +0.166
func     fast    +1.787        +1.823        +0.035        +0.076
shift    slow    +1.281        +2.048        +0.148        +0.280
shift    typ     +3.311        +3.766        +0.080        +0.166
shift    fast    +4.418        +4.698        +0.035        +0.076
=======  ======  ============  ============  ============  ============

The base's worst setup path is the sequencer's pick into the wave store's
forwarding registers in engine 1 (+0.312 ns). The drop's final layout left
routing with that path class at +0.205 ns in its engine 1; the ECO stage,
which repairs the drop's setup ends at or below +0.32 ns, resized 7 cells
and left the drop's worst end at +0.330 ns, the same sequencer pick into the
wave store's read-enable register in engine 0. The worst hold ends are SRAM
data inputs and scan inputs. The multiply and the conductance read are not
among the drop's worst paths.

The flow's timing of the drop's final layout agrees with its record run
(``make timing-compare REVISION=drop``). The worst setup and hold slack of
each mode and corner lies within 1 ps of sign-off's, and over the 100 worst
endpoints of either side the flow reads at most 1 ps more than sign-off
and up to 0.154 ns less (hold at the slow corner), on the safe side.

Power and IR drop
-----------------

==================================  ===============  ===============
Figure                              Base             Drop
==================================  ===============  ===============
Power, typical corner, workload     105.0 mW         107.4 mW
Static IR drop, typical             0.046% (0.55 mV) 0.047% (0.56 mV)
==================================  ===============  ===============

Power comes from the same record runs, on each revision's own workload run
(release 1.2's drop: 111.8 mW). IR drop is the worse rail of each release
run (``build/signoff/release_base`` of release 1.2 and the clean
checkout's ``build/signoff/release_drop`` of release 1.3), fed at the same
832 points of each net.

Sign-off
--------

The drop's release run of release 1.3, ``signoff run
signoff/bulawayo_wdf_drop.toml --release`` in the clean-checkout ``make
signoff`` of ``96ec2f6`` (runs/signoff_full.rst), ended ``SIGNOFF PASS
bulawayo_wdf_drop: 33 passed; not applicable: levels``. The frozen pins,
pin order and outline against the base's final layout passed, as did the
committed hand-off views and the six faults of the project's own checks.
Coverage was 99.0% of lines and 97.6% of branches, and the mutants check
caught 29 of 30 and 18 of 20 in control logic (runs/mutant_proofs.rst). Its
record run had passed every check that it ran (lock, bench, goals, size,
placement, routing, power, slack, exceptions, constrained).
