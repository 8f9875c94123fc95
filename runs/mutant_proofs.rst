Surviving mutants: equivalence runs and a directed capture test
===============================================================

The release run of commit ``9518abe`` left five mutants alive (see
``signoff_full.rst``). Four of them (29, 93, 97 and 100) had been argued to
change nothing at the ports. We tried to prove each with the equivalence
checker, and wrote a test for the fifth (107).

Mutant 107
----------

Mutant 107 lets a capture of context 0 in engine 1 clear the same entry of
context 1's a3 pool. It can only show when context 0 captures an a3 from
pool entry ``e`` in a cycle in which context 1 holds entry ``e`` valid. Both
contexts share one datapath and one Newton unit, and context 1 starts 80
cycles after context 0, so this needs three things at once:

* context 0's down sweep must still run when context 1's root has come out
  of the Newton unit, 120 cycles or more into the step,
* context 1's root down operation must find a free pick slot before context
  0's last operations. Down operations of context 0 win every pick, but a
  root with two adaptor children writes no leaf state and so can go while
  context 0 waits on the write buffer,
* context 0's late operation must hold a low pool entry. Entries are taken
  lowest first, so the late operation's a3 must be written after the early
  entries of the last level were freed, or belong to an operation that the
  pick (highest adaptor first) leaves for last.

The trees of the mixed run and about 1,070 earlier variants never met the
first two together. We searched with a monitor bound into the sequencer (not
committed), which flagged the hazard and also every capture of context 0 made
while context 1 held any entry. About 5,800 runs of shaped and random trees
in engine 1 gave no hazard, and the 1,600 of them run with the wider monitor
gave no such capture either. Changing the ports and leaves of the worst tree
(about 2,300 runs) gave such captures, but always from entries 3 to 6 while
context 1 held entries 0 and 1. The answer came from numbering the same
worst tree (levels 1, 1, 1, 2, 4, 7) in another order, which the model's
post-order numbering never produced. ``circuits.capture_tree()`` holds the
first tree found that way.

In engine 1 of the mixed run this tree now replaces the former six-level tree
beside the high-impedance root. Per step (cycles from context 0's first
issue):

======  ======================================================================
Cycle   Event
======  ======================================================================
76      context 0 root down
121     context 1 root down, while context 0's adaptors 1 and 0 wait on the
        write buffer
125     context 0 issues adaptor 1
126     context 0 issues adaptor 0, whose a3 is in entry 0
127     context 1's root result writes its children's a3 to entries 0 and 1
128     context 0 captures entry 0 while context 1 holds entry 0
======  ======================================================================

The monitor saw this in 11 steps of the mixed run at seeds 1, 2 and 3. With
the mutant the a3 of context 1's adaptor 0 is lost, so its down operation
reads zero (or never becomes ready).

===================================  ============  ============
Run                                  Frozen RTL    Mutant 107
===================================  ============  ============
``make bench`` (12 runs)             12 pass       mixed fails
===================================  ============  ============

The mixed run with the mutant ended with ``BENCH FAIL test=mixed seed=1: 32
errors (bench 1, bus 0, probe 31)``, from step 58 on::

    ERROR 60415.6 ns probe: context 3 word 4: got 343affe3f50000e9 (context 3 tap 1 step 58 ...),
      expected 303afd8722fd872b (context 3 tap 0 step 58 ...)

The other 11 runs passed.

The mutant was applied by hand with ``tests/mutants/mutant_107.patch`` to a
copy of the RTL, in engine 1 alone. The figures of the bench did not move
(step cycles of the mixed run 138, worst 141). Coverage and the mutants check
of sign-off were not run again after this change.

Equivalence runs
----------------

``make mutant-proofs`` (``tools/mutants.mk``) applies each patch of
``tests/mutants/`` to a copy of ``rtl/``, synthesizes the copy with the
project's synthesis script, and checks the netlist against a reference
written from the frozen RTL. The job (in ``tools/``) lists
both clocks, holds both resets for 4 cycles and ``scan_en`` at 0, and
compares the two designs in both directions from the state that the reset
leaves, with their registers free to differ. Only exit code 0 counts as a
proof. The SRAMs are black boxes, so their
input pins are compared as outputs.

The patches of mutants 29, 93 and 100 add a parameter that switches the
change on in one engine only, as in the sign-off draw. Mutant 93 changes
``granted`` only as the condition of the ``table_addr_q`` load, so the patch
copies the load of the next branch under that condition.

=======  =====================================  =========  =======  ==================================
Mutant   Change                                 Claim      Time     Verdict
=======  =====================================  =========  =======  ==================================
29       engine 1 ``set_q`` never reset         two-way    236 s    not equivalent (exit 1)
93       engine 0 ``granted`` stuck at 0 for    two-way    1,559 s  no answer (exit 2)
         ``table_addr_q``
97       bridge ``error_q`` stuck at 0 in the   two-way    1,592 s  no answer (exit 2)
         answer
97       the same                               one-way    875 s    no answer (exit 2)
100      engine 0 ``pick_down_q`` stuck at 1    two-way    853 s    no answer (exit 2)
         in ``coef_read``
=======  =====================================  =========  =======  ==================================

The one-way claim is the one of the synthesis check: every run of the
mutant from reset is a run of the frozen RTL.

Mutants 29, 93 and 97 (two-way) ran with a wall budget of 1,800 s, and
mutant 100 and the second run of 97 with 900 s, each with 4 threads beside
other jobs on this machine.

Mutant 29 differs at ``gen_engine[1].u_engine.u_coef_store.u_sram.u_macro
.A_ADDR[6]`` in frame 2. The unreset ``set_q`` drives the coefficient
address while no step runs, which the memory ignores, so this is a difference
at an idle macro pin and not at a port. A proof at the ports would need the
memory's own model in place of the box. The runs without an answer all
stopped at the budget without a relation between the registers of the two
designs. As a control of the settings, the frozen RTL with only a
blank line added was synthesized and checked with the same job. It was proved
in 30 s (exit 0, two-way, registers free). So the job itself can prove this design,
and the four mutants are simply harder than the checker's search within its
budget.

None of the four is proved, and none is caught, since each changes nothing
that the ports show by the argument in ``signoff_full.rst``. They stay listed
as survivors that are neither proved nor caught:

=======  ====================================================================
Mutant   Reason
=======  ====================================================================
29       the checker shows a difference at an idle SRAM address pin, which no
         port shows
93       no answer in 1,559 s, the proof needs the Newton unit's phase
         invariant
97       no answer in 1,592 s (two-way) and 875 s (one-way), the proof
         needs the engines' answers to the bridge
100      no answer in 853 s, the extra reads show only at the SRAM pins
=======  ====================================================================

A later run gave mutant 97 (two-way) the checker's default wall budget of
7,200 s, on 4 threads beside a sign-off run, with ``make mutant-proof-97
MUTANT_WALL=7200``. It ended as before, ``INCONCLUSIVE (exit 2)``: the
search for a relation used up its share at 4,522 s with 9,270 registers of
the frozen design still unrelated, and it found no run in which the two
designs part. A budget four times the first did not move it, so a proof
would need a different formulation (such as an invariant of the bridge's
answers), not more time.

Commands, from the project root::

    make -k mutant-proofs                   # all four, 1,800 s each
    make -k mutant-proofs MUTANT_WALL=900   # a shorter budget

Each run leaves its log and report in ``build/mutants/N/proof/``, and
``tools/README.rst`` gives the one-way command and the verdict lines. A
target fails unless the checker exits with 0, so today every one of them
fails. ``tests/mutants/mutant_107.patch`` is not a proof job: it is the copy
of mutant 107 that the bench was run on.

Diffs
-----

The patches are in ``tests/mutants/``. Their changes, without the parameter
plumbing through ``engine.sv`` and ``bulawayo_wdf.sv``::

    29   context_control.sv: set_q leaves the reset block; with MUTANT it is
         loaded at step_begin in an always_ff @(posedge clk) with no reset
    93   root_newton.sv, in the granted branch:
         +        if (MUTANT & last_phase & ~second_q) begin
         +          table_addr_q <= {ctx_q, segment_of(next_voltage[23:17])};
         +        end
    97   cfg_bridge_core.sv:
         -      answer_error_q <= !request && (error_q || cfg_error);
         +      answer_error_q <= !request && (1'b0 || cfg_error);
    100  tree_sequencer.sv:
         -  assign coef_read = pick_valid_q & (pick_down_q | parallel);
         +  assign coef_read = pick_valid_q & ((pick_down_q | MUTANT) | parallel);
    107  tree_sequencer.sv:
         -      if (capture_ctx == k[0]) begin
         +      if ((capture_ctx == k[0]) | (MUTANT & k[0])) begin


Drop mutant 19: a test on the rounding edge
-------------------------------------------

The drop's release run of release 1.2 left a new survivor, mutant 19: bit 4
of ``x ^ y`` inverted in the first carry-save level of engine 1's probe
multiplier (``level1``, Yosys's ``$xor``, bit 4 of 34). The cell is the second
group's, whose ``x`` is partial product 3 and ``y`` partial product 4. At bit
4, ``x`` holds the +1 of the negative digit 2 (``G`` bits 5:3) and ``y`` and
``z`` hold 0, so the mutant adds 16 to the product where that digit is not
negative and takes 16 from it where it is. Bits 16:0 of the product only
reach ``i`` through the rounding carry, so the current changes only when
the product's bits 16:0 lie within 16 of the rounding point, on the side that
the digit gives. No probe case had such a product in engine 1.

The ``fullscale`` case now runs, in the free context of each engine, a tree
whose conductance words the generator picks from a first run of the waves,
so that one product of each tap ends on a rounding edge, both edges with the
digit negative and not (tests/cases/README.rst, commit ``18eacdb``). The
generator's two guards were each seen to fail once: a conductance word moved
by 8 stopped it with ``conductance 0x00AB95 misses the rounding edge``, and
edge steps moved beyond the run with ``context 1 tap 0 sends no word at step
21``.

With the new case, ``signoff run signoff/bulawayo_wdf_drop.toml --only
lock,design,bench,coverage,mutants -j 4`` passed all five checks, every
bench run passing (``build/signoff/drop_function``). Mutant 19 is caught by
the ``fullscale`` run, and the mutants check reads 29 of 30 and 17 of 20 in
control logic; the survivors are 31, 93, 97 and 101, as before release 1.2.
Coverage is unchanged at 99.0% of lines and 97.7% of branches.


Drop mutants of release 1.3
---------------------------

The drop's RTL changed in release 1.3 (a conductance read for each product),
so sign-off drew its mutants anew. The clean-checkout release run of
``96ec2f6`` (runs/signoff_full.rst, Release 1.3) caught 29 of 30 and
18 of 20 in control logic. Three survive: mutant 30 (``set_q`` of
engine 1's context control never reset, as mutant 31 of release 1.2), 93
(``granted`` stuck at 0 in engine 0's Newton unit) and 101 (``pick_down_q``
stuck at 1 in engine 0's sequencer), the same three changes as survivors
31, 93 and 101 of release 1.2. Release 1.2's survivor 97 (the bridge's
``error_q``) is not among this run's survivors. No proof was run on them in this release.


Mutants of release 1.4
----------------------

The mends of release 1.4 added expressions to ``context_control.sv``, so
sign-off's draw numbered most mutants one higher: the base's release run
of ``85c8d6a`` (runs/signoff_full.rst, Release 1.4) left 30, 94, 98 and
101, which are release 1.3's survivors 29, 93, 97 and 100, and the drop's
left 31, 94, 98 and 102, the same four changes. The patches in
``tests/mutants/`` keep their old numbers, and their first lines give the
new ones. Mutant 29's patch was rewritten to apply to the mended
``context_control.sv``. No proof was run on them in this release.

One survivor of the base's release run was new. Mutant 29 inverts the
constant that an enabling or disabling write loads into ``checked_q`` of
engine 1, so a context counts as checked before its record check has
ended, and a refused tree could start when the edge of step ``START_STEP``
falls inside its check. The host run's late refusal uses a tree whose root
is its own child, which the check refuses at its first record, and
``start_late`` had its refused tree only on engine 0. Commit ``fbc71db``
adds to the host run a refused tree whose check ends only at its last
adaptor, on every engine, with the enabling write's address phase 5 to 25
core cycles before the step's first edge, and runs ``start_late``'s refused
tree on every engine. A copy of the RTL with the mutant on engine 1 alone
fails both runs in both revisions::

    ERROR 658638.7 ns: refusal in the check: context 2 has STATUS 0x00000e00, its write (address phase 6.4 cycles before the start of step 658) ended 31.9 cycles after it
    ERROR 2817859.4 ns: start_late engine 1 refused context 0 alone: 17 faults of refusal or probe words

and the unchanged RTL passes them with seeds 1 to 16. ``make
signoff-function`` at ``fbc71db`` then caught 29 of 30 and 17 of 20 in
control logic in the base, with survivors 30, 94, 98 and 101
(``build/signoff/function``).
