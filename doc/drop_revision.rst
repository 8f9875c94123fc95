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

Timing
------

Sign-off's slack on each final layout, in ns, from the record runs
(``build/signoff/record`` and ``build/signoff/drop/record``):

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
a unit that the patch changes; why it lost 0.14 ns against the base was not
analysed. The new multiply is not among the drop's 20 worst paths.

Power and IR drop
-----------------

==================================  ===============  ===============
Figure                              Base             Drop
==================================  ===============  ===============
Power, typical corner, workload     105.2 mW         119.1 mW
Static IR drop, typical             0.046%           not run
==================================  ===============  ===============

Power comes from the same record runs, on each revision's own workload run.
The base's IR drop is from its release run (``build/signoff/release_base``).
The drop's release run was killed by the out-of-memory killer before its IR,
routing, DRC and LVS checks, so the drop is not signed off.
