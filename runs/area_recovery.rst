Area recovery for release 1.2
=============================

Release 1.1 passed sign-off in both revisions, but the drop ended at 68.7%
utilization where about 65% is expected, and both layouts carried area that
their final timing no longer called for. We broke the cell area of both
final layouts down by part, took the hold buffers out at their cause,
trimmed the drop's probe multiplier, and laid out both revisions again.

Where the area was
------------------

``make area-breakdown`` (``flow/area_trees.tcl``, ``flow/instance_list.tcl``
and ``scripts/area_breakdown.py``) reads a final layout and its saved stages.
It sums the cell area by part, follows every hold buffer to the pins it pads
and every repair buffer back to the net it serves, and finds the stage that
first holds each buffer. It also times the fast corner three ways: on the
extracted layout, on placement estimates, and on placement estimates with
every hold buffer taken out. The last gives each padded end's hold slack
without its padding on the final clock tree. Units are found by instance
name, which the flat netlist keeps only for registers and a few named cells,
so most combinational logic stands as cells without a unit.

The release 1.1 layouts were rebuilt from commit ``311bb30`` (the README's
clean rebuild) and read as they were. The same script read the new layouts.

===========================  =====================  =====================
Part, um2 (cells)            Base 1.1 -> 1.2        Drop 1.1 -> 1.2
===========================  =====================  =====================
Netlist cells                1,715,273 -> 1,711,810  1,934,079 -> 1,895,991
Tie cells                    22,390 -> 22,390       23,282 -> 23,028
Logic rebuilt by repair      6,468 -> 6,251         8,539 -> 18,431
Clock tree                   44,701 -> 44,701       44,710 -> 44,854
Hold buffers                 64,050 (7,808) ->      67,087 (8,349) ->
                             1,814 (188)            258 (23)
Repair buffers               115,657 (16,508) ->    134,826 (19,310) ->
                             128,193 (18,520)       145,047 (21,278)
Port buffers                 1,755 -> 1,755         1,769 -> 1,756
Antenna diodes               305 -> 267             337 -> 299
Macros                       649,815                649,815
Total                        2,620,411 -> 2,566,994  2,864,444 -> 2,779,478
Utilization, final           62.9% -> 61.6%         68.7% -> 66.7%
===========================  =====================  =====================

Hold buffers
~~~~~~~~~~~~

Release 1.1 repaired hold with a margin of 0.2 ns, chosen while the flow's
timing still disagreed with sign-off. Almost all of its hold buffers sat on
scan paths, from a flop's Q to the next flop's scan input, and those ends
met hold without them:

==================================  =======  =====  =======  =======  =====
Class (base, release 1.1)           Buffers  Ends   Min      Median   < 0
==================================  =======  =====  =======  =======  =====
Scan paths, Q to the next SCD       6,803    7,392  +0.065   +0.189   0
Scan and other register inputs      629
Other register inputs               148      663    +0.047   +0.186   0
SRAM inputs                         136      136    -0.352   +0.161   21
Input ports                         11       11     -0.001   +0.089   1
==================================  =======  =====  =======  =======  =====

Slack is in ns at the fast corner, on placement estimates without the hold
buffers. The drop's classes look the same (7,494 buffers on scan paths,
minimum +0.084 ns). Over the whole base layout only 27 ends missed hold
without padding, all at SRAM data inputs and one input port. So the chains
needed no new order: the clock tree already left every scan hop with hold
slack, and the margin alone put the buffers there.

To set the margin from the correlated flow, the script compared the
extracted hold slack with the placement estimate at the 24,465 ends of the
base under 0.3 ns. Routing took at most 0.032 ns off 99% of them (median
0.003 ns, worst 0.117 ns). Sign-off agrees with the flow's final timing
within 3 ps (base) and 7 ps (drop). ``HOLD_SLACK_MARGIN`` is now 0.05 ns,
which covers the 99% figure, and the ECO stage on the extracted layout
repairs any end beyond it. On the new layouts it found none.

Repair buffers
~~~~~~~~~~~~~~

By stage (base, release 1.1): the setup repair on the unplaced netlist left
1,602 buffers, timing-driven placement kept 10,574 of its trial buffers and
the hook after it added 1,285 for fanout, slew and capacitance, the repair
after the clock tree added 1,484 and the one after global routing 1,563. The
cells' fanout limit of 8 drives most of it: one net in three that the
repairs buffered has eight or more buffers. The largest single tree is
``scan_en``'s, 2,726 buffers (18,240 um2) for about 15,650 scan-enable
pins, where a tree of fanout 8 needs at least about 2,240.

Timing-driven placement made its trial buffers at an overflow of 0.3, while
the cells still lay in heaps, so we tried keeping none of them (attempt 1
below). The hook's repair after placement then put in 13,528 buffers in
6,400 nets, more than it had taken out, because placement removes the
synthesized buffer trees and the fanout limit has them built again. The
base routed with +0.060 ns of setup slack and more repair buffers than
before, so that setting was taken back.

Without the hold buffers, the repair after global routing added about
2,000 more buffers in both revisions (``fanout`` rows after global routing:
898 -> 2,883 base, 1,059 -> 3,312 drop), and the final setup slack fell.
The earlier runs of this table show the same trend (runs/README.rst, hold
margin 0.1 to 0.2 ns). A likely cause is that a hold buffer on a scan hop
also takes the wire to the next flop's scan input off the flop's Q net, so
functional paths from that Q got faster. This was reasoned from the
figures, not measured path by path.

The drop's patch
----------------

The probe multiplier was the largest part of the drop that the probe word
did not need (eco/drop/README.rst). Its partial products are no longer
sign-extended to 49 bits, only bits 47:17 of the carry-save rows and the
carry out of the low 17 bits are registered between multiply 1 and 2, the
Booth digit registers are gone, and multiply 2 registers the limited 24-bit
current. The multiplier falls from 191 to 112 flops an engine, and the
drop's synthesized area from 2,441,932 to 2,414,321 um2 (117,958 cells,
16,743 registers). All 12 drop runs of the testbench passed with the same
words and figures, the synthesized drop is equivalent to its RTL, and the
base netlist is unchanged (sha1 ``bb3860f29dca``). Sign-off's mutants check
on the drop's release run found one new survivor, mutant 19, which inverts
bit 4 of a first-level carry-save sum in the trimmed multiplier. No probe
case then carried through that bit. A later case on the rounding edge
catches it (runs/mutant_proofs.rst, Drop mutant 19). The conductance stays 24
bits because the interface allows every 24-bit word. The 18-bit figure of
the requirements is the adaptor coefficients.

Attempts on the drop's utilization
----------------------------------

==  ============================================  ========  ==========  ============
#   Change                                        Final     Setup func  Result
                                                  util.     slow (ns)
==  ============================================  ========  ==========  ============
1   No trial buffers kept from timing-driven      67.0%     +0.127      stopped
    placement, hold margin 0.05 ns                (routed)  (global     after
                                                            route)      routing
2   Trial buffers kept, hold margin 0.05 ns,      66.7%     +0.370      release 1.2
    trimmed multiplier
3   As 2, with the multiplier taking the          66.3%     +0.371      trial layout
    conductance in two halves over two cycles               (flow)      only
5   As 2, each product reading its conductance    65.1%     see below   release 1.3
    word, no conductance reader; ECO setup
    target +0.32 ns
==  ============================================  ========  ==========  ============

Attempt 3 halves the multiplier's partial products: the word needs at most
eight products an engine in a 160-cycle step, so a product every second
cycle is enough. It took 29,413 um2 out of the synthesized drop (115,050
cells) and passed the 12 drop runs of the testbench with the same figures,
the drop's equivalence check and the four-state reset check. Its words of
the two contexts may leave in another order than before, which the
interface leaves free. Its layout, built with the flow of attempt 2, ended
at 66.3% (65.0% placed) with +0.371 ns of setup and +0.040 ns of hold in
the flow's final timing, 0 router violations and 649 gcell edges over the
adjusted capacity. It came too late in the work for its sign-off runs, and
the cycle model and the specification's probe path still describe one
product a cycle, so release 1.2 keeps attempt 2. Its sources were not
kept in the repository, and this record is all that remains of it.

A fourth trial, after release 1.2, took the tie cells, 22,390 um2 of the
base's final layout (3,085 cells): the floorplan stage gives every constant
load its own tie, 11,768 high and about 1,100 low on the base. A script
of the trial merged, after global placement, the single-load ties
whose loads share a 20 um bin into one tie for up to 8 loads, which left
5,339 high and 190 low ties, and took the base from 60.4% to 59.9% at
placement. Both revisions were laid out in a clean clone, the drop with the
two-cycle multiplier of attempt 3 and its cycle model (probe stages 5, a
product every 2 cycles: latest probe word 152 cycles, worst step 144, both
within the limits):

=======================  ==========  ==========  ==============  ==============
Layout (flow's timing)   Placed      Final       Setup func      Hold fast
                         util.       util.       slow (ns)       (ns)
=======================  ==========  ==========  ==============  ==============
Base, shared ties        59.9%       61.7%       +0.143          +0.085
Drop, shared ties and    65.1%       66.5%       +0.572          +0.066
two-cycle multiplier
=======================  ==========  ==========  ==============  ==============

Both routed with no router violation. The final layouts held more ties than
release 1.2's, not fewer (base 3,247 against 3,085), because the repair
after placement already merges ties up to the cells' fanout limit of 8:
release 1.2's base has 1,329 ties with eight loads and 1,565 with one, and
the early merge only moved where the groups fell. The base's setup slack
fell to +0.143 ns, under the +0.30 ns asked for, so the script was not
taken into the flow. Neither the script nor the trial's two-cycle
multiplier and cycle model were kept in the repository.
The ties left with one load are where the remaining tie area is, and no
cheaper grouping of them was tried.

None of the three reached 66.0%, nor did the fourth trial. The drop's netlist then held 0.184 mm2 more
cells than the base's (4.4 points), where the planned 8% would be about
half that. The conductance reader (8 x 24 registers an engine, 0.019 mm2)
and the tap's operand selection over eight taps were most of what was left
beside the multiply.

Attempt 5: a conductance read for each product (release 1.3)
-------------------------------------------------------------

The conductance reader held all four conductances of each context for the
whole step because its reads took idle port cycles at times that the
schedule does not fix. A product needs its conductance only in multiply 1,
and the wave store's capture register already holds a read word for a cycle.
So the tap unit now reads the word when it picks the tap for its product:
one tap a cycle, once the tap's wave out is in and port A or B is idle, at
the tap's slot for the step's switch set. The word comes two cycles later
and goes into one 24-bit register for multiply 1, so the pick is registered
twice before the operand cycle. The eight registers and the reader are gone
(eco/drop/README.rst). The cycle model now puts the picks in leftover port
slots, with all four taps on the last down operation: every schedule
equals the base's, the picks wait at most 6 cycles for a slot, and the last
probe word comes by cycle 153 of the 160 (model/schedule_report_drop.txt).
The interface's effect of a host write on a running context is unchanged;
its text now says that the reads come after the tap's wave out.

Two layouts decided it, both in a separate checkout with the release 1.2
flow, and the second went into the flow:

===============================  ========  ========  ==========  ============
Layout (flow's timing)           Synth.    Final     Setup func  Result
                                 cells     util.     slow (ns)
===============================  ========  ========  ==========  ============
5a: multiply 1 takes the word    114,063   64.9%     +0.213      not taken
straight from the capture
register
5b: one conductance register     113,842   65.1%     +0.205,     release 1.3
for multiply 1, pick registered                      +0.331
twice                                                after ECO
===============================  ========  ========  ==========  ============

In 5a the capture registers of the wave store fed the multiplier's partial
products directly, so the placer pulled them away from their macro towards
the multiplier: the worst end was the macro's read path into such a
register in engine 2 (495 um from its macro at placement). 5b gives the
multiplier its own register and keeps each capture register's one new load
a 2:1 select. Its worst ends after routing were elsewhere, from the
sequencer's operand pick to the wave store's forwarding registers in
engine 1 (+0.205 ns, its last gate a NAND4 of the smallest size driving
0.033 pF with a 0.63 ns slew), a path class that is also the base's worst,
at +0.311 ns. The ECO stage on the routed database, now with
a setup target of +0.32 ns for the drop (the base's stays at 0, so its
release 1.2 layout is kept), resized 7 cells in two rounds and reached
+0.331 ns. Both layouts routed with no router violation, and 5b's testbench
runs passed, all 12 with the release 1.2 step figures.

This attempt reached the target: the drop ends at 65.1% utilization
(63.9% placed), under 66.0%. The drop's floorplan check now holds it to 65
+- 2% and at most 66.0%, at placement and in the final layout; it fails
release 1.2's drop layout at 66.7%. The pending item was taken out.
Sign-off of the new drop layout is recorded in runs/signoff_full.rst.

Results
-------

=======================================  ===============  ===============
Figure, release 1.1 -> 1.2               Base             Drop
=======================================  ===============  ===============
Utilization, final                       62.9 -> 61.6%    68.7 -> 66.7%
Utilization, placed                      60.4 -> 60.4%    66.1 -> 65.4%
Sign-off setup, func slow (ns)           +0.525 -> +0.312 +0.567 -> +0.370
Sign-off hold, fast (ns)                 +0.133 -> +0.035 +0.130 -> +0.056
Power, typical, workload (mW)            105.2 -> 105.0   114.3 -> 111.8
Global route overflow, edges over the    329 -> 329      459 -> 993
adjusted capacity (none over the real)
Router violations                        0 -> 0           0 -> 0
=======================================  ===============  ===============

Sign-off figures of release 1.2 are from ``signoff run ... --record``
(``build/signoff/record`` and ``build/signoff/drop/record``) on the layouts
of commit ``fbd39f7``, and those of release 1.1 from runs/signoff.csv as it
stood at commit ``7b19343``. Sign-off's setup slack of the base is now only 0.012 ns over
the +0.30 ns asked for, so a later change has far less room than the
+0.525 ns of release 1.1 gave.

The drop of release 1.3 (attempt 5), against release 1.2's, with the
parts from ``make area-breakdown REVISION=drop`` on its final layout:

=======================================  =====================
Figure, drop, release 1.2 -> 1.3         Drop
=======================================  =====================
Synthesized cells                        117,958 -> 113,842
Netlist cells, um2                       1,914,422 -> 1,852,802
(logic rebuilt by repair included)
Repair buffers, um2 (cells)              145,047 (21,278) ->
                                         143,572 (20,871)
Hold buffers, um2 (cells)                258 (23) -> 1,568 (157)
Clock tree, um2                          44,854 -> 42,931
Tie cells, um2                           23,028 -> 22,593
Utilization, placed                      65.4% -> 63.9%
Utilization, final                       66.7% -> 65.1%
Sign-off setup, func slow (ns)           +0.370 -> +0.330
Sign-off hold, fast (ns)                 +0.056 -> +0.076
Power, typical, workload (mW)            111.8 -> 107.4
Global route overflow, edges over the    993 -> 665
adjusted capacity (none over the real)
Router violations                        0 -> 0
=======================================  =====================

The sign-off figures of release 1.3's drop are from ``signoff run
signoff/bulawayo_wdf_drop.toml --only
lock,bench,goals,size,placement,routing,power,slack,exceptions,constrained
--record`` (``build/signoff/drop/record``) on the layout built in this
checkout, and its release run is in runs/signoff_full.rst. The base's
layout and figures are release 1.2's.

What was not done
-----------------

The scan chains were not ordered again after the clock tree, because no
scan hop needed a hold buffer once the margin came from the measured gap.
The SRAM clock lead was left at 0.4 ns a macro: only 97 hold buffers (base)
sit on SRAM inputs. ``scan_en``'s tree was left to the repair.
