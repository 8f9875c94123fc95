Flow timing against sign-off
============================

On the layouts signed off so far the flow's setup slack read 0.09 to 0.18 ns
better than sign-off's, so repair stopped short and hold repair put delay on
paths that sign-off found critical. We compared the endpoint slack of both
on the same layouts with ``make timing-compare``. It lists every endpoint of
a sign-off run's timing report (``timing/MODE/CORNER/sta.tsv``), times each
one on the final layout in the layout tool with one corner loaded
(``flow/endpoint_slacks.tcl``), and prints the worst setup and hold
endpoints of both sides with their difference (``scripts/compare_timing.py``).
It fails when the flow's worst slack reads more than 20 ps better than
sign-off's. The typical corner is not compared, since the flow has none.

Cause
-----

The layout of commit ``4182b38``, signed off at ``9518abe`` (run
``build/signoff/slack0``: setup +0.064 ns, hold +0.105 ns), was the
subject. Its worst setup path, from the sequencer's pick register into a
wave-store forwarding register of engine 2, read +0.214 ns in the flow and
+0.064 ns in sign-off. The data path was 0.19 ns longer in sign-off and the
clock paths 0.13 to 0.16 ns longer, cell by cell, which pointed at the wires.
The layout tool's timer read the same path at +0.0635 ns once it was given
sign-off's own SPEF, so the libraries, derates, clocks and the timer agree,
and only the parasitics differ. Three things differ in them:

* Sign-off extracts the slow corner at maximum and the fast corner at minimum
  RC. Its SPEF files carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. The
  flow read one nominal extraction at both corners.
* The layout tool's own extractor gives about 8% more capacitance per net
  (median ratio 0.925 of the sign-off extractor's, total 1,108 pF against
  1,079 pF), so scaling its result alone overshoots.
* The platform's wire values set the cut layers to 2 ohms, and the
  technology LEF and sign-off use 20 ohms (22 for contacts).

Comparison
----------

Flow minus sign-off, worst slack of each check, in ns, on the layout of
``4182b38``. Over the 100 worst endpoints of either side the differences
follow the worst ones.

===============  ===============  ==============  ===================
Check            Nominal, both    Layout tool's   Sign-off extractor
                 corners          extraction      on the DEF, scaled
                                  scaled
===============  ===============  ==============  ===================
func slow setup  +0.164           -0.063          -0.001
func slow hold   -0.022           +0.001          -0.010
func fast setup  +0.002           +0.015          +0.022
func fast hold   -0.006           -0.016          -0.021
shift slow setup +0.371           +0.072          -0.003
shift fast hold  +0.006           +0.001          +0.002
===============  ===============  ==============  ===================

The first column is the flow as it was, with the cut resistance of the LEF.
The last is what the flow now does: the routed layout goes out as DEF to the
extractor that makes the sign-off parasitics (``flow/extract_def.tcl``, in
OpenROAD with the kit's rules file), the result comes back as one nominal
SPEF, and each corner reads a copy whose capacitance unit is scaled by 1.12
or 0.88 (``flow/extract_corners.tcl``). The 22 ps of fast-corner setup lie on
paths with 1.8 ns of slack; we did not find their cause.

Fix
---

* Routed timing in the ECO stage, the final report, the clock report and the
  comparison uses that extraction.
* Estimates before routing take the platform's wire values with their
  capacitance scaled by 1.12 at the slow and 0.88 at the fast corner
  (``flow/layer_rc.tcl``, as ``LAYER_PARASITICS_FILE``), so that placement,
  the tree's repair and global-route repair see the corners that sign-off
  sees.
* Repair aims at 0.1 ns of setup slack (``SETUP_SLACK_MARGIN``).

Result
------

The first layout with the correlated flow (run 1) and the final base
layout (run 2, with the SRAM clock buffers, the frozen pins and the scan_en
tree of runs/clock_tree.rst), each against sign-off's slack run on it
(``build/signoff/slack1`` and ``build/signoff/slack2``):

==================  =================  =================
Check               Run 1: flow,       Run 2: flow,
                    sign-off           sign-off
==================  =================  =================
func slow setup     +0.491, +0.492     +0.525, +0.525
func slow hold      +0.394, +0.380     +0.402, +0.401
func fast setup     +1.811, +1.803     +1.802, +1.800
func fast hold      +0.101, +0.109     +0.130, +0.133
shift slow setup    +1.623, +1.623     +1.658, +1.658
shift fast hold     +0.101, +0.109     +0.130, +0.133
==================  =================  =================

Every check of run 1 lies within 14 ps and of run 2 within 3 ps, and 94 to
100 of the 100 worst endpoints are the same on both sides. The ECO stage
found nothing under its targets on either layout. Runs: ``make
timing-compare TIMING_SIGNOFF_DIR=build/signoff/slack0`` on the old layout,
and with ``slack1`` and ``slack2`` on the new ones.

The drop revision's final layout (rebuilt at commit ``ee10235``) against its
release run, ``make timing-compare REVISION=drop
TIMING_SIGNOFF_DIR=build/signoff/release_drop``, with the endpoint script
reading the parasitics before the constraints (runs/handoff_sdc_reference.rst),
in ns, flow then sign-off:

==================  =================
Check               Drop: flow,
                    sign-off
==================  =================
func slow setup     +0.387, +0.389
func slow hold      +0.335, +0.336
func fast setup     +1.831, +1.831
func fast hold      +0.111, +0.111
shift slow setup    +2.076, +2.077
shift slow hold     +0.335, +0.336
shift fast setup    +4.820, +4.820
shift fast hold     +0.111, +0.111
==================  =================

Every worst slack lies within 2 ps, the flow's at or below sign-off's, and
98 to 100 of the 100 worst endpoints are the same on both sides.

The drop's layout with one register less per tap (runs/drop_utilization.rst,
commit ``8fcb6bd``) against its record run, ``make timing-compare
REVISION=drop TIMING_SIGNOFF_DIR=build/signoff/drop/record``, in ns, flow
then sign-off:

==================  =================
Check               Drop: flow,
                    sign-off
==================  =================
func slow setup     +0.560, +0.567
func slow hold      +0.422, +0.422
func fast setup     +1.895, +1.895
func fast hold      +0.129, +0.130
shift slow setup    +2.213, +2.214
shift slow hold     +0.422, +0.422
shift fast setup    +4.798, +4.799
shift fast hold     +0.129, +0.130
==================  =================

Every worst slack lies within 7 ps, the flow's at or below sign-off's. Over
the 100 worst endpoints of each check the largest difference is 40 ps, on a
fast-corner setup endpoint that the flow reads below sign-off.
