Layout runs
===========

Each row is one run of the layout flow that decided something. Setup WNS and
TNS are at the slow corner, hold WNS at the fast corner, all in ns, from the
flow's own timing. Clocks are ideal at placement, and the final stage is
timed on the flow's extraction. From the rows of the correlated flow on,
estimates are scaled to each corner's RC and the final stage is extracted
as sign-off extracts (timing_correlation.rst); earlier rows read one nominal
extraction at both corners. Overflow counts gcell edges over their real
capacity after global routing, with the edges over the adjusted capacity in
brackets. DRC is the router's violation count. Area is the design area that
the flow reports, macros included.

Until the floorplan stage was made to rebuild the netlist's database, every
layout in one build folder started from the database of the first netlist
that the folder had seen. The rows down to the ECO runs all hold a
3-engine netlist of 102,240 instances without the bridge's abort flop (by
its count, the netlist with sha1 ``18dda9d30ed6``, which predates the bridge
and probe output fixes), although the two rows labelled
with commit ``9c9e0ca`` (sha1 ``4e232d4c3c08``) and the ECO rows were given
newer netlists. The rows from "Freeze netlist, fixed outline" to those of
release 1.3 are layouts of the freeze netlist
(commit ``3962825``, sha1 ``bb3860f29dca``, 102,030 instances) in the fixed
outline, the second pair with the n-well gap of commit ``4182b38``. The
rows of the mended RTL hold the netlists of commit ``0402a18`` (base sha1
``260742cd945d``, 102,662 instances).

=================================  =====  ======  ======  ======  ========  ===  =====  ======================
Run                                Stage  Setup   TNS     Hold    Overflow  DRC  Area   Record
=================================  =====  ======  ======  ======  ========  ===  =====  ======================
Placement, no capture regions      place  -0.387  -4.193                                capture_regions.rst
Placement with capture regions     place  -0.105  -0.207                                capture_regions.rst
Lead 0.4 ns, hold margin 0.1       final  +0.099  0.000   +0.004  0 (428)   0    2.557  clock_tree_route.rst
Lead 0.4 ns, hold margin 0.15      final  +0.230  0.000   +0.024  0 (403)   0    2.564  clock_tree_route.rst
Lead 0.4 ns, hold margin 0.2       final  +0.447  0.000   +0.055  0 (487)   0    2.606  clock_tree_route.rst
Scan inputs buffered               final  +0.231  0.000   +0.120  0 (459)   0    2.611  clock_tree_route.rst
Port buffers kept, leads again     place  -0.088  -0.166
Port buffers kept, leads again     final  +0.301  0.000   +0.129  0 (387)   0    2.615  clock_tree_route.rst
Every port buffered                place  -0.081  -0.154                                capture_regions.rst
Every port buffered                final  +0.377  0.000   +0.103  0 (432)   0    2.617  clock_tree_route.rst
Netlist of commit 9c9e0ca          place  -0.138  -1.094                                README.md
Netlist of commit 9c9e0ca          final  +0.500  0.000   +0.129  0 (532)   0    2.608  README.md
ECO, nothing to repair             eco    +0.500  0.000   +0.129            0    2.608  eco_stage.rst
ECO, hold target 0.2 ns            eco    +0.501  0.000   +0.203            0    2.628  eco_stage.rst
ECO, setup target 0.51 ns          eco    +0.515  0.000   +0.129            0    2.608  eco_stage.rst
ECO, hold target 0.25 ns           eco    +0.509  0.000   +0.251            0    2.753  eco_stage.rst
ECO, setup target 0.55 ns (fails)  eco    +0.524  0.000   +0.129            0    2.608  eco_stage.rst
ECO hold 0.2 ns, final             final  +0.501  0.000   +0.203            0    2.628  eco_stage.rst
ECO hold 0.25 ns, final            final  +0.509  0.000   +0.251            0    2.753  eco_stage.rst
Freeze netlist, fixed outline      place  +0.005  0.000                                 README.md
Freeze netlist, fixed outline      final  +0.416  0.000   +0.136  0 (333)   0    2.619  README.md
N-well gap at the pin edges        place  +0.087  0.000                                 signoff_full.rst
N-well gap at the pin edges        final  +0.214  0.000   +0.129  0 (351)   0    2.615  signoff_full.rst
Correlated flow, 8x SRAM taps      place  -0.032  -0.032                                timing_correlation.rst
Correlated flow, 8x SRAM taps      final  +0.491  0.000   +0.101  0 (394)   0    2.641  timing_correlation.rst
4x tap and 16x buffer (fails)      cts    +0.221  0.000   +0.166                        clock_tree.rst
Frozen pins, scan_en tree          place  -0.033  -0.033                                setup_margin.rst
Frozen pins, scan_en tree          final  +0.525  0.000   +0.123  0 (329)   0    2.620  setup_margin.rst
Drop revision, base floorplan      place  +0.062  0.000                                 ../doc/drop_revision.rst
Drop revision, base floorplan      final  +0.387  0.000   +0.097  0 (641)   0    2.921  ../doc/drop_revision.rst
Drop, one register less per tap    place  -1.023  -21.91                                drop_utilization.rst
Drop, one register less per tap    final  +0.560  0.000   +0.129  0 (459)   0    2.864  drop_utilization.rst
No placement trial buffers, base   place  -0.562  -23.76
No placement trial buffers, base   route  +0.060  0.000   +0.050  0 (801)   0    2.587  area_recovery.rst
No placement trial buffers, drop   place  -0.258  -1.019
No placement trial buffers, drop   grt    +0.127  0.000           0 (977)        2.793  area_recovery.rst
Hold margin 0.05 ns, base          place  -0.033  -0.033
Hold margin 0.05 ns, base          final  +0.311  0.000   +0.035  0 (329)   0    2.567  area_recovery.rst
Hold margin 0.05 ns, drop trimmed  place  +0.098  0.000
Hold margin 0.05 ns, drop trimmed  final  +0.369  0.000   +0.056  0 (993)   0    2.779  area_recovery.rst
Drop, two-cycle multiplier         place  -1.916  -1.916
Drop, two-cycle multiplier         final  +0.371  0.000   +0.040  0 (649)   0    2.763  area_recovery.rst
Shared ties, base                  place  -0.033  -0.033
Shared ties, base                  final  +0.143  0.000   +0.085  0 (286)   0    2.573  area_recovery.rst
Shared ties, two-cycle drop        place  -1.906  -1.906
Shared ties, two-cycle drop        final  +0.572  0.000   +0.066  0 (526)   0    2.770  area_recovery.rst
Drop 5a, word direct to multiply   place  -0.310  -2.570
Drop 5a, word direct to multiply   final  +0.213  0.000   +0.077  not kept  0    2.706  area_recovery.rst
Drop 5b, one conductance register  place  +0.057  0.000
Drop 5b, one conductance register  route  +0.205  0.000   +0.076  0 (665)   0    2.715  area_recovery.rst
Drop 5b, after the ECO stage       final  +0.331  0.000   +0.076  0 (665)   0    2.715  area_recovery.rst
Mended RTL, base                   place  -0.153  -0.208
Mended RTL, base                   final  +0.323  0.000   +0.056  0 (122)   0    2.579  rtl_mends.rst
Mended RTL, drop                   place  +0.009  0.000
Mended RTL, drop                   final  +0.514  0.000   +0.042  0 (202)   0    2.726  rtl_mends.rst
=================================  =====  ======  ======  ======  ========  ===  =====  ======================

Sign-off's slack and electrical groups ran on six of the final layouts, and the drop's slack in its record and release runs:

=================================  =============  ============  ===========================
Run                                Setup slack    Hold slack    Electrical
=================================  =============  ============  ===========================
Lead 0.4 ns, hold margin 0.2       +0.278         +0.081        7 scan inputs unbuffered
Scan inputs buffered               +0.053         +0.100        src_valid unbuffered
Port buffers kept, leads again     +0.090         +0.083        src_valid unbuffered
Every port buffered                +0.290         +0.118        all ports buffered, passed
Correlated flow, 8x SRAM taps      +0.492         +0.109        passed
Frozen pins, scan_en tree          +0.525         +0.133        passed
Drop revision, base floorplan      +0.389         +0.111        not run in this group
Drop, one register less per tap    +0.567         +0.130        passed (release run)
Hold margin 0.05 ns, base          +0.312         +0.035        not run in this group
Drop 5b, after the ECO stage       +0.330         +0.076        not run in this group
=================================  =============  ============  ===========================

The two shared-ties rows count the gcell edges over the adjusted capacity
from the global router's own summary line, which reads 282 edges for the
base layout that the row above it gives as 329. Layout 5a's global routing
log was overwritten by 5b's in the same build folder before its overflow
was read. The 5b rows are the drop of release 1.3; its route row is the
routed layout before the ECO stage, timed as the final stage times it. Area is 2.56 to 2.62 mm2 of the 4.17 mm2 core less the keep-out, which the
floorplan check counts as 60.2% utilization at placement and 62.8% in the
last final layout. The first run with a macro clock lead of 0.35 ns reached
routing, and only its leads were kept. The records of the first placement
and of the floorplan at 3, 6 and 8 engines predate this table.

``signoff.csv`` holds the sign-off run's main figures, written by ``signoff
run signoff/bulawayo_wdf.toml --record`` with the checks that give them
(lock, bench, goals, size, placement, routing, power, slack, exceptions,
constrained) on the layout of commit ``4182b38``. Later runs must come
within 2% of them. Its figures equal those of the release run in
``signoff_full.rst``.
