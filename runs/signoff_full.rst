Whole sign-off runs on the routed layout
========================================

Four whole runs of ``signoff run signoff/bulawayo_wdf.toml`` were made on
routed layouts of the freeze netlist. Each ran with ``-j 8`` on this machine.

First run
---------

The first run was made on the layout that still held an older netlist (see
``stale_netlist_database.rst``). Equivalence of the routed netlist and the
gate-level runs ``reset_core`` and ``bridge_core`` on it failed, which led to
that finding. The run was ended by the out-of-memory killer after about 25
minutes, when a second sign-off run was started beside it, so it left no
report. IR drop at the typical corner had already run: 0.04% on VDD from
the 832 feed points.

Second run, freeze layout
-------------------------

The second run, at commit ``dba1384``, judged the first layout of the freeze
netlist. Every check that finished passed but crossings::

    PASS  structure    7 of 7 items passed, 90 s
            note: unread inputs that are listed: 35
    PASS  coverage     3 of 3 items passed, 261 s
    FAIL  crossings    8 of 9 items passed, 282 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_cfg_bridge.u_fabric.core_alive_q (fabric_clk).
            note: listed with a reason, and not verified: other/fabric_rst_n
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  slack        42 of 42 items passed, 674 s
    PASS  gatesim      24 of 24 items passed, 865 s
    PASS  rtl          6 of 6 items passed, 882 s
    PASS  power        4 of 4 items passed, 1158 s
    PASS  routing      6 of 6 items passed, 1774 s
    PASS  mutants      2 of 2 items passed, 1900 s
    PASS  ir           2 of 2 items passed, 2244 s
            note: static, with ideal supplies: VDD at the 832 points of power.sources; VSS at the 832 points of power.sources
    PASS  lvs          12 of 12 items passed, 2327 s

The other checks (lock, design, size, bench, antenna, placement, grid,
parasitics, electrical, corners, macros, exceptions, constrained, clocks,
sdc) passed too. The missing crossing entry is the abort flop of the
bridge, now listed (commit ``722ac94``). Figures of this run:

==========================  =====================================
Figure                      Value
==========================  =====================================
Line and branch coverage    98.5%, 96.3%
Mutants caught              27 of 30, 15 of 20 in control logic
Power, typical corner       106 mW on the workload
Static IR drop, typical     0.05% VDD, 0.04% VSS
==========================  =====================================

The kit's DRC deck had not finished when the run was stopped after 2 hours
and 50 minutes. Its main rules had ended, and found two markers of one
rule in the n-well tables::

    NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um
    polygon: (2223.36,342.025;2222.471,343.59;2640.24,343.59;2640,342.025)
    polygon: (20.16,342.025;19.92,343.59;437.689,343.59;436.8,342.025)

Both lie along the top edge of the program memory of engines 0 and 1, where
the first row above the macro is flipped and its n-well came 1.57 um from
the macro's own. Commit ``4182b38`` keeps that row and the gap free. Of the
extra rules, three decks had ended with no marker, and three were still
running after more than two hours each, so they were stopped.

The survivors among the mutants are:

=======  =========  ===========================================================
Mutant   Draw       Change
=======  =========  ===========================================================
10       all        bit 1 of the final product add inverted in engine 1's
                    Newton multiplier (``newton_multiplier.sv:115``)
29       all        engine 1's latched switch set ``set_q`` never reset
                    (``context_control.sv:177``)
30       all        the leaf test of an up-sweep operation stuck in engine 0
                    (``tree_sequencer.sv:275``)
93       control    engine 0's table grant stuck at 0 (``root_newton.sv:142``)
95       control    one insert-first bit of engine 0's wave store stuck at 0
                    (``wave_store.sv:284``)
97       control    the bridge's held error stuck at 0 in the answer
                    (``cfg_bridge_core.sv:203``)
100      control    engine 0's down-sweep pick stuck at 1 in the coefficient
                    read (``tree_sequencer.sv:235``)
107      control    engine 1's capture hit ignored in the up-sweep valid bits
                    (``tree_sequencer.sv:418``)
=======  =========  ===========================================================

Commit ``d0552ee`` extends the mixed run (ignored leaf bits set in every
program word, all three engines busy, a root that sits two below the knee of
the Newton table). A copy of the RTL with each survivor switched in by hand
showed the following. The fourth run below confirmed the three catches.

=======  ============================================================
Mutant   Status
=======  ============================================================
10       caught by the mixed run (probe word off by one in context 3)
30       caught by the mixed run (a step waits on a wrong adaptor)
95       caught by the mixed run (a wave written to a stale slot)
29       changes nothing at the ports: ``set_q`` is read only after a
         start edge, which loads it
93       changes nothing at the ports: with the table read pending the
         phase is always 0, so both branches assign the same
97       changes nothing at the ports: an engine's error comes in the
         cycle of its own answer, and the memory writes that wait on
         several engines never raise one
100      changes nothing at the ports: the extra coefficient reads on
         series operations return data that nothing uses, in slots
         that a real read would take
107      not caught: it needs a down-sweep capture of context 0 on an
         entry that context 1 holds valid in the same cycle, which about
         1,070 tried mixed-run trees did not reach
=======  ============================================================

Third run, layout with the n-well gap
-------------------------------------

The third run judged the layout of commit ``4182b38`` at commit ``722ac94``
with ``--release``, under which the kit's extra DRC rules are left out for a
block of over 10,000 cells, as at a release. It took 41 minutes. Every check
passed but ``record``, which had no row to compare with yet::

    PASS  crossings    10 of 10 items passed, 317 s
            note: listed with a reason, and not verified: other/fabric_rst_n, other/core_rst_n
    PASS  slack        42 of 42 items passed, 673 s
    PASS  gatesim      24 of 24 items passed, 924 s
    PASS  routing      6 of 6 items passed, 1425 s
    PASS  mutants      2 of 2 items passed, 2034 s
    PASS  lvs          12 of 12 items passed, 2055 s
    PASS  ir           2 of 2 items passed, 2084 s
    PASS  drc          3 of 3 items passed, 2475 s
            note: density was not checked
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bulawayo_wdf: run once with --record, and commit it
    figures: ... power_mw=103.7 period_ns=6.25 setup_slack_ns=0.064445 hold_slack_ns=0.10515 ...
    SIGNOFF FAIL bulawayo_wdf (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The DRC markers of the second run are gone. The sign-off setup slack of
+0.064 ns at the slow corner is less than the flow's +0.214 ns on its own
extraction.

Slow corner power and IR drop
-----------------------------

``signoff/bulawayo_wdf_slow.toml`` is the same configuration with the power
corner set to the slow one. Its run of ``power`` and ``ir`` on the same
layout gave 83.0 mW and a static drop of 0.04% on VDD and on VSS, from the
same feed points.

Fourth run, with the record
---------------------------

``runs/signoff.csv`` was then written by a run with ``--record`` of the
checks that give the main figures (commit ``9518abe``), and the release run
was made again on the same layout at that commit, with the extended mixed
run. It took 44 minutes::

    PASS  mutants      2 of 2 items passed, 2319 s
    PASS  ir           2 of 2 items passed, 2358 s
    PASS  drc          3 of 3 items passed, 2614 s
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants check caught 29 of 30 over all modules and 16 of 20 in control
logic. The survivors are 29, 93, 97, 100 and 107, with the status given
above.

Release 1.0 runs
----------------

The base's release run at commit ``b909c61`` (``build/signoff/release_base``)
judged the final base layout, with its GDS merged again after the stale
technology file was found (``gds_stale_lef_paths.rst``)::

    PASS  lvs          12 of 12 items passed, 2758 s
    PASS  drc          3 of 3 items passed, 3110 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf: 32 passed; not applicable: frozen, levels

Coverage was 98.6% of lines and 96.6% of branches, and the mutants check
caught 29 of 30 and 17 of 20 in control logic (survivors 29, 93, 97, 100).
The drop's release run at commit ``7538d2e`` (``build/signoff/release_drop``)
passed lock, rebuilt, design, size, bench, structure, antenna, coverage,
placement, crossings, equiv, grid, macros, mutants, parasitics, electrical,
gatesim, slack, corners, frozen, rtl, exceptions, constrained, clocks, sdc and
power, and was then killed by the out-of-memory killer while the base's run
went on beside it. Its routing, IR, DRC, LVS, goals, faults and record checks
did not run.

The drop's release run was made again, alone, on the drop's layout rebuilt
from the committed files of commit ``ee10235`` (which regenerated the drop's
mixed case; ``build/signoff/release_drop``, 56 minutes, peak memory about
30 GB)::

    PASS  slack        42 of 42 items passed, 800 s
    PASS  routing      6 of 6 items passed, 2037 s
    PASS  ir           2 of 2 items passed, 2308 s
    PASS  lvs          12 of 12 items passed, 2974 s
    PASS  drc          3 of 3 items passed, 3313 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf_drop: 32 passed; not applicable: levels, faults

Setup +0.389 ns (func, slow), hold +0.111 ns (fast), IR drop 0.041% on VDD
and 0.037% on VSS, the mutants check 29 of 30 and 17 of 20 in control logic
(survivors 31, 93, 97, 101).

Release 1.1
-----------

After release 1.0 the ECO stage and the final report were made to read the
parasitics before the constraints (commit ``a78f74a``), the drop's
configuration was given the base's six faults of the project's own checks
(commit ``1262e2b``), and the drop's taps were made to reuse their wave
registers for ``v`` and ``i`` (commit ``8fcb6bd``, runs/drop_utilization.rst).

The base's release run was made in a clean clone of commit ``1262e2b`` by
``make signoff``, which first rebuilt both layouts from the committed files
(44 minutes from the start to the base's verdict). The ECO stage found nothing to
repair on either layout, and the hand-off views of both revisions equalled
the committed manifests, so both layouts were those of release 1.0. The
base's run ended::

    PASS  slack        42 of 42 items passed, 432 s
    PASS  drc          3 of 3 items passed, 1488 s
    PASS  faults       6 of 6 items passed, 193 s
    SIGNOFF PASS bulawayo_wdf: 31 passed; not applicable: lock, frozen, levels

The clone had no specification lock beside it, so ``lock`` printed N/A
there; the committed limits equal the lock, which the drop's run below
compared. The drop's run of that ``make signoff`` was stopped at its start,
because the drop's patch was about to change.

The drop's release run was made in a clean clone of commit ``7b19343``, on
the drop's layout of the new patch, after its record run
(``build/signoff/drop/record``), alone (33 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 465 s
    PASS  frozen       3 of 3 items passed, 578 s
    PASS  routing      6 of 6 items passed, 988 s
    PASS  ir           2 of 2 items passed, 1367 s
    PASS  lvs          12 of 12 items passed, 1536 s
    PASS  drc          3 of 3 items passed, 1705 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       6 of 6 items passed, 237 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf_drop: 33 passed; not applicable: levels

Setup +0.567 ns (func, slow), hold +0.130 ns (fast), IR drop 0.045% on VDD
and 0.044% on VSS, coverage 99.0% of lines and 97.7% of branches, the
mutants check 29 of 30 and 17 of 20 in control logic (survivors 31, 93, 97,
101, as before). The six faults of the project's own checks (a cell and a
wire in the keep-out, a cut scan chain, an unreset ``probe_valid``, a moved
IR feed point and a set abort flop) each failed their check on the drop and
passed without it.

Finally ``make signoff`` ran in a clean clone of commit ``311bb30`` (the
records and notes of release 1.1 added to ``7b19343``), which rebuilt both
revisions from the committed files, their hand-off views and the project's
own checks, and ran both release runs one after the other. It took 93
minutes and exited 0::

    SIGNOFF PASS bulawayo_wdf: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS bulawayo_wdf_drop: 33 passed; not applicable: levels

Both runs compared the lock. The own checks passed for both revisions, the
base netlist had the freeze sha1 ``bb3860f29dca``, both revisions' hand-off
views equalled the committed manifests, and the pin and grid comparison of
the two layouts showed no change. The figures of both runs (setup, hold,
IR drop, power, coverage, mutants, cell area) equal those in the README.

Release 1.2
-----------

Release 1.2 laid both revisions out again with the hold repair margin from
the measured routing change and the drop's trimmed multiplier
(runs/area_recovery.rst). The layouts were built in this checkout at commit
``fbd39f7``, and later commits change none of their inputs but the list of scripts that the stages read. Sign-off
first recorded the new figures (``--record``, ``build/signoff/record`` and
``build/signoff/drop/record``), which went into runs/signoff.csv, and then
ran each release alone. The base's release run
(``build/signoff/release_base``, 33 minutes) ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  ir           2 of 2 items passed, 1186 s
    PASS  lvs          12 of 12 items passed, 1373 s
    PASS  drc          3 of 3 items passed, 1673 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 218 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf: 32 passed; not applicable: frozen, levels

Setup +0.312 ns (func, slow), hold +0.035 ns (fast), IR drop 0.046% on VDD
and 0.043% on VSS, coverage 98.6% of lines and 96.6% of branches, the
mutants check 29 of 30 and 17 of 20 in control logic (survivors 29, 93, 97,
100, as before), power 105.0 mW.

The drop's release run (``build/signoff/release_drop``, 32 minutes) ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 563 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  faults       6 of 6 items passed, 229 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf_drop: 33 passed; not applicable: levels

Setup +0.370 ns (func, slow), hold +0.056 ns (fast), IR drop 0.060% on VDD
and 0.049% on VSS, coverage 99.0% of lines and 97.7% of branches, the
mutants check 28 of 30 and 17 of 20 in control logic (survivors 19, 31, 93,
97, 101; 19 is new with the trimmed multiplier), power 111.8 mW.

Mutant 19 then got a test case (the ``fullscale`` run's rounding edges,
commit ``18eacdb``, runs/mutant_proofs.rst). ``make signoff`` ran in a
clean clone of that commit on a newly installed machine, with its own empty
build folder and the specification's lock beside it, from 21:47. It rebuilt
both revisions from the committed files, their hand-off views and the
project's own checks: every own check passed for both revisions (four-state
reset on the RTL and the netlist, scan shift, equivalence of the routed
netlists, IR feed points, the floorplan check, the frozen pins and the base
netlist with sha1 ``bb3860f29dca``), both revisions' hand-off views equalled
the committed manifests (``PASS handoff-manifest``), and the pin and grid
comparison of the two layouts showed no change. The base's release run
then ended::

    PASS  faults       6 of 6 items passed, 291 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf: 32 passed; not applicable: frozen, levels

with the figures above: setup +0.312 ns, hold +0.035 ns, IR drop 0.046%,
power 105.0 mW, coverage 98.6% and 96.6%, mutants 29 of 30 and 17 of 20.
Its layout is the one that this checkout later rebuilt for release 1.3, with
the same final DEF (sha1 ``593ad82f54c4``). The drop's release run was
stopped by hand at 23:32, a few minutes in, to leave the machine to the
drop of release 1.3, so this run gives no verdict on release 1.2's drop.
The drop's function checks at ``18eacdb`` (runs/mutant_proofs.rst) passed
with mutants 29 of 30 and 17 of 20 in control logic (survivors 31, 93, 97
and 101).


Release 1.3
-----------

Release 1.3 (commit ``96ec2f6``) keeps release 1.2's base and gives the
drop a probe path that reads each conductance word for its product
(runs/area_recovery.rst, attempt 5). The drop's layout was built in this
checkout, and sign-off recorded its figures with ``--record`` on the
checks that give them (``build/signoff/drop/record``): every check passed,
setup +0.330 ns (func, slow), hold +0.076 ns (fast), 107.4 mW. A first
record run without ``--only`` was stopped after about an hour, when every
check that had ended had passed and ``drc`` was still running, because a
run without
``--release`` also runs the kit's extra DRC decks 0 and 4, which do not end
(runs/drc_full_deck.rst).

``make signoff`` then ran in a clean clone of ``96ec2f6`` with its own
empty build folder and the specification's lock beside it, from 01:02.
Both revisions were rebuilt from the committed files: the base's final DEF
equals release 1.2's (sha1 ``593ad82f54c4``) and the drop's equals this
checkout's (``b764751f6b27``). Every own check passed for both revisions,
both revisions' hand-off views equalled the committed manifests, and the
pin and grid comparison showed no change. The base's release run ended::

    PASS  faults       6 of 6 items passed, 331 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf: 32 passed; not applicable: frozen, levels

with release 1.2's figures (setup +0.312 ns, hold +0.035 ns, IR drop
0.046%, 105.0 mW, coverage 98.6% and 96.6%, mutants 29 of 30 and 17 of 20).
The drop's release run then ended, at 03:31, and ``make signoff`` exited 0
after 149 minutes::

    PASS  frozen       3 of 3 items passed, 922 s
    PASS  ir           2 of 2 items passed, 2000 s
    PASS  drc          3 of 3 items passed, 3138 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       6 of 6 items passed, 406 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf_drop: 33 passed; not applicable: levels

Setup +0.330 ns (func, slow), hold +0.076 ns (fast), power 107.4 mW, the
figures of the record run; IR drop 0.047% (0.56 mV) on the worse rail,
coverage 99.0% of lines and 97.6% of branches, and the mutants check 29 of
30 and 18 of 20 in control logic (survivors 30, 93 and 101,
runs/mutant_proofs.rst). Both runs compared the lock. The kit's extra DRC
decks were not run on the drop of release 1.3.


Release 1.4
-----------

Release 1.4 mends four faults of the base RTL (runs/rtl_mends.rst) and lays
both revisions out again from the same floorplan, with the ECO stage
repairing setup in both. Sign-off first recorded the new figures
(``--record`` of lock, bench, goals, size, placement, routing, power, slack,
exceptions and constrained, ``build/signoff/record`` and
``build/signoff/drop/record``), which went into runs/signoff.csv at commit
``85c8d6a``. ``make signoff`` then ran in a clean checkout of ``85c8d6a``,
started at 14:08. It rebuilt both revisions from the committed files, with
final DEFs equal to those built in the working checkout (base sha1
``e5e231074b0c``, drop ``7031ea8f0e32``) and the base netlist equal to the
recorded one (``260742cd945d``). Every own check passed for both
revisions, among them all sixteen testbench runs (``make bench``) and the
timed reset-phase sweep (``make bridge-phase``), both revisions' hand-off
views equalled the committed manifests, and the pin and grid comparison
showed no change. The base's release run (``build/signoff/release_base``,
about 38 minutes) ended::

    PASS  ir           2 of 2 items passed, 1272 s
    PASS  lvs          12 of 12 items passed, 1334 s
    PASS  drc          3 of 3 items passed, 1620 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       8 of 8 items passed, 351 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf: 32 passed; not applicable: frozen, levels

Setup +0.325 ns (func, slow), hold +0.056 ns (fast), power 104.9 mW, the
figures of the record run; IR drop 0.043% (0.51 mV) on the worse rail,
coverage 98.7% of lines and 96.6% of branches, and the mutants check 28 of
30 and 17 of 20 in control logic. The new numbering of the draw moved the
old survivors by one (30, 94, 98 and 101 are release 1.3's 29, 93, 97 and
100), and one is new: 29, ``checked_q`` set rather than cleared by an
enabling or disabling write in engine 1 (runs/mutant_proofs.rst). The
faults check now plants eight faults, the two of the abort flop
(``core_open_unreset``, ``abort_pin_ignored``) and the reset-phase sweep's
(``abort_pin_ignored_phase``) among them.

The drop's release run (``build/signoff/release_drop``, about 38 minutes)
ended::

    PASS  drc          3 of 3 items passed, 1907 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 342 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bulawayo_wdf_drop: 33 passed; not applicable: levels

Setup +0.514 ns (func, slow), hold +0.042 ns (fast), power 111.2 mW; IR
drop 0.044% (0.53 mV), coverage 99.0% of lines and 97.6% of branches, and
the mutants check 29 of 30 and 17 of 20 in control logic (survivors 31, 94,
98 and 102, the same four changes as the base's 30, 94, 98 and 101). Both
runs compared the lock.

Slow corner power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` now also runs ``power`` and ``ir`` at the slow corner on
both final layouts (``signoff/bulawayo_wdf_slow.toml`` and
``signoff/bulawayo_wdf_drop_slow.toml``, ``--only power,ir``, so each ends
``SIGNOFF PARTIAL``). In the clean checkout both passed, with 84.0 mW and
0.042% (0.46 mV) in the base (``build/signoff/slow_base``) and 89.2 mW and
0.046% (0.49 mV) in the drop (``build/signoff/slow_drop``), against the
specification's 3%; the same runs in the working checkout gave the same
figures. ``make signoff`` then exited 0, at 16:33, after 145 minutes::

    PASS  power        4 of 4 items passed, 375 s
    PASS  ir           2 of 2 items passed, 1031 s
    SIGNOFF PARTIAL bulawayo_wdf_drop (not signed off): 2 passed; not run: lock, design, ...

The kit's extra DRC decks were not run on the layouts of release 1.4.

``.ci/run`` in a fresh clone of ``9ff1868`` with an empty ``HOME`` then
passed all its steps in 62 minutes (``21 passed, 0 failed``), the two
``make bench`` steps and ``make bridge-phase`` among them.
