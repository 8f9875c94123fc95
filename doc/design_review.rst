Bulawayo-WDF design review
==========================

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a failing case. The table gives the case, its
severity, the change made or the reason for none, and the test or run that
covers it. No requirement was eased. A later review of the revised plan
raised three more cases (R1 to R3), and the interface document was changed
for each. Those rows also give our assessment of the change. Nothing in
the "covered by" column has run unless it says so. Runs marked as passing
passed at commit ``547f012``: the testbench's twelve runs in Verilator, the
model's checks and the floorplan check on the placed design. Sign-off beyond
its lock, design, bench and mutants checks has not run.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - 
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - With each half of the bridge's toggle handshake reset only by its
       domain, a core reset after an odd number of transfers leaves the
       request toggled, and the core repeats the last held write (a context
       start, say) with no bus transfer. A fabric reset alone builds an access
       from reset values, and a read just after either reset pairs with the
       previous request's answer. An access waiting on the bridge when the
       core reset asserts is lost and ``ahb_hreadyout`` stays low.
     - serious
     - Either reset clears both halves of the bridge. The slave answers ERROR
       for core resources until both domains are out of reset and the bridge
       has settled. A held request is not replayed, and a waiting access
       ends with ERROR as soon as the fabric sees the core reset.
     - Reset runs (run, passes): each reset alone in every cycle of a bridge
       transfer, and the first access after each reset, against the model.
       The timed sweep of the core reset over a fabric cycle with skewed
       wires between slave and bridge (``make bridge-phase``, run, passes).
   * - L2
     - ``test_mode`` bypassed only the synchronizers. The reset pipeline
       registers are in the scan chains, so a 0 shifted through them clears
       all engine flops during shift.
     - serious
     - The test-mode mux sits at each engine's reset input, after the
       pipeline.
     - Scan shift simulation through each chain (run, passes on the routed
       netlist of the freeze commit ``3962825``): ``make scan-shift`` holds
       0s in the eight reset synchronizer and pipeline registers for 256
       cycles with ``test_mode`` high, and every bit of all 16 chains comes
       out unchanged. A copy whose engine 0 reset mux takes the pipeline
       flop in test mode fails it.
   * - L3
     - Host access to a running engine's memories was served only in an idle
       window after both contexts. A nine-level tree, or a step of exactly 160
       cycles, leaves no window, so a host write waits with
       ``ahb_hreadyout`` low for ever and the bus hangs.
     - serious
     - The sequencer refuses a program over 16 adaptors or six levels and
       reports it. Host accesses use port cycles that the sequencer reserves,
       one in 16, so they end within 16 ``fabric_clk`` cycles whatever
       the trees are.
     - ``host`` run (run, passes): an illegal tree is refused, and each memory
       of an engine running the worst trees is accessed within the bound.
   * - L4
     - Four north stacks with the wave store at the keep-out's height need
       3,251 um in a 3,100 um core, so 8 engines do not fit.
     - serious if sizing reaches 8
     - At 7 or 8 engines the keep-out band holds only the tables and program
       memories, and the wave stores lie below it.
     - Floorplan check (run, passes) at ``ENGINES`` = 3, 6 and 8 through macro
       placement, each legal and clear of the keep-out.
   * - L5
     - At 6 engines ``sw_state[47:36]`` drive nothing, and at 3 or 4 engines
       a context bit of the probe word is constant. The structure check fails
       on both.
     - minor
     - The sign-off configuration lists them as allowed, derived from
       ``ENGINES``, with the reason.
     - Structure check of the first full sign-off run (run, passes on the
       freeze layout with the configuration of commit ``dba1384``). At 3
       engines it found 35 unread inputs, ``sw_state[47:18]``,
       ``src_data[27:24]`` and ``ahb_htrans[0]``, which are listed with
       their reasons. It reported no constant output, so nothing is listed
       for the probe word's context bits.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - 
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - With three reads and two writes per down operation, the two contexts'
       down sweeps need 160 accesses (80 cycles of both ports) after 76
       cycles of up sweep and root, so the last write lands at cycle 156 or
       later, past the 150-cycle target.
     - serious
     - Taken together with O1 and O3.
     - Cycle model (run, longest step 145 cycles), ``step_cycles`` in
       the ``workload`` and ``mixed`` runs (run, pass), and the ``longest``
       run (run, RTL's longest step 146 cycles).
   * - B2
     - Any placement of E1's stack covers the core's midpoint from the
       south edge up, where the AHB slave and the clock entry were, and the
       macros block Metal1 to Metal4.
     - serious
     - E0's stack moves to the west side of its tile and E1's to the east
       side, which leaves a south column 524 um wide for the AHB slave, the
       bridge, the south pins and the clock entry.
     - Floorplan check of pin sides and macro positions (run, passes), and the
       first placement's congestion map.
   * - B3
     - West of the keep-out, E5's tile has 530 um, less than the table's
       596 um.
     - minor
     - The north row packs west, and E5's stack starts at core x 1,860 um or
       less. Its table then clears the keep-out by 43.5 um.
     - Floorplan check (run, passes) that no macro lies within 40 um of the
       keep-out.
   * - B4
     - The size bar (``cells = 200000``, with the command's ratio of 1.5)
       passes up to 300,000 synthesized cells, while the sign-off command fits
       about 150,000 at this node.
     - raised twice, not taken
     - Not taken. The bar is twice the planned size because synthesis
       settings alone move the count by half, and the sizing rule holds the
       netlist near 100,000. A netlist over 150,000 cells is a sizing fault
       to fix, not a bar to raise.
     - Cell count of the first synthesis against the sizing rule (run: 102,240 cells at three engines, 199,920 at six, so three engines are built).
   * - B5
     - The SRAM read path (clock-to-output, 5% OCV, a scan flop's setup) was
       reported as 0.14 ns short at zero skew.
     - serious
     - The macros' clock pins are fed at least 0.3 ns before their capture
       registers, after OCV. Recomputed from the kit's Liberty, a plain
       capture register has +0.15 ns at zero skew (wave store and table),
       and one with a load-enable mux -0.01 ns. The early clock is kept,
       because 0.15 ns at most is a thin margin once the clock
       tree's variation on the two branches comes off it, and because it also
       shortens the macro input hold deficit. The specification (Macro read path) gives the figures.
     - Clock tree stage's report of the macro clock offsets (run: leads of
       0.395 to 0.649 ns on the routed layout of commit ``4182b38``), and
       the slack of each macro read path at the slow corner (run: read paths
       +0.510 ns by the flow's extraction on that layout, and sign-off setup
       slack +0.064 ns over every path).
   * - B6
     - The plan named only VDD and VSS. Each macro also has VDDARRAY bars on
       Metal4, which the flow's stock connections do not cover, so all 18
       macros fail the grid check and LVS.
     - minor
     - VDDARRAY is joined to VDD globally, and the Metal5 straps land on its
       bars too.
     - Grid and LVS checks of the first full sign-off run (planned).
   * - B7
     - The plan gave address hold (0.85 ns) as the worst macro input hold.
       Data-in and mask hold at the slow corner is longer, on up to 288 pins
       an engine.
     - minor
     - Recomputed from the kit's Liberty at 0.15 ns clock slew, data and
       mask hold is 1.04 ns at the table and 0.99 ns at the wave store. With
       the early macro clock, one sg13g2_dlygate4sd3_1 on each driven
       address, data and mask pin covers both corners (specification, Macro
       input hold).
     - Hold slack at the slow and fast corners (run: sign-off hold slack
       +0.140 ns; into the SRAM inputs +0.165 ns at the fast corner by the
       flow's extraction).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - 
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - A parallel adaptor's down operation needed ``a1``, ``a2`` and ``b3``
       in its read cycle, three reads on two ports. A sibling that issues a
       cycle after the other misses the forwarded ``a3`` and needs a fourth.
     - serious
     - Each operation reads two words. A series down reads ``a1``
       and ``b3``, a parallel down reads ``a1`` and ``a2`` and forms its
       product again, and each forwarded ``a3`` waits in a register until its
       child issues.
     - The model's adaptor equations against two floating-point solvers of
       the same circuits (run, passed), and the ``mixed`` run (run, passes) on
       trees that mix both kinds at every level.
   * - O2
     - Measured as the issue distance of dependent operations, the loop reads
       at least 9 on any full-size tree, because two siblings whose parent
       writes both waves cannot issue in one cycle.
     - serious
     - ``loop_cycles`` is half the difference between the step lengths of
       single-context chain trees of six and five levels, read from the
       engines' status registers.
     - Cycle model (run, chains 16 cycles apart), and the ``loop`` run
       (run, prints ``loop_cycles`` 8).
   * - O3
     - An operation issued 6 cycles after another reads both ports in the
       cycle in which the first one writes, and the one Newton unit makes
       the two roots queue. For two contexts with 1, 1, 1, 2, 4 and 7
       adaptors on levels one to six, no schedule under 156 cycles exists
       with two reads per down operation, and none under 188 with three. For
       a tree of 1, 1, 2, 3, 4 and 5 with writes fixed at issue plus 7, no
       schedule of 160 cycles or fewer exists.
     - serious, raised twice
     - O1, forwarding of just-computed child waves, a write buffer that
       retires into any free port slot and serves reads, the two contexts
       half a step apart, reserved host cycles in place of the idle window
       (L3), and a per-context register file of child waves as the fallback.
     - Cycle model (run), which shows each context of the worst pairs
       within 145 cycles, ``step_cycles`` in the ``workload`` and
       ``mixed`` runs (run, pass), and the ``longest`` run (run, RTL's
       longest step 146 cycles).
   * - O4
     - At the root port of conductance G the residual is
       ``f(v) - G (a - v)``, whose slope is ``f'(v) + G``, but the plan
       seeded ``1 / f'``. A reverse-biased segment of slope 0 divides by
       zero, and a forward segment of slope G steps twice too far and does
       not converge. There was also no store for G.
     - serious
     - The seed is the reciprocal of ``s + G``. G is kept for each context
       and switch set, and ``G (a - v)`` is formed on the Newton multiplier
       while the table read is under way.
     - The model's rectifier check against an exact solution of the
       piecewise-linear equation (run, passed), and the ``workload`` run
       (run, passes), whose diodes cross between segments.
   * - O5
     - The children's wave addresses come from the tree record in the
       coefficient word, which returns two cycles after issue, and 32 record
       reads join the 64 coefficient reads on the single-port macro.
     - minor
     - The topology does not change with the switch set, so the sequencer
       keeps a register copy of each context's 16 records, and the issue
       stage reads only the coefficient.
     - ``switch`` run (run, passes), in which a switch event changes all
       coefficient sets of a context between two steps.

Later review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - 
     - Failing case
     - Severity
     - Change and assessment
     - Covered by
   * - R1
     - An AHB write in the first ``fabric_clk`` cycle after ``fabric_rst_n``
       rises, before the slave's synchronized reset ends, could be lost with
       an OKAY response.
     - serious
     - The interface document now answers ERROR to a transfer addressed to
       the slave in those two cycles. Our assessment is that this closes the
       case at the ports, and it can be built without an unsynchronized
       release. Two flops without a reset note an address phase
       seen while the synchronized reset is still asserted and drive the
       two-cycle ERROR. In silicon the window is one cycle longer when the
       synchronizer's first stage resolves late, so the third cycle may give
       either answer. A simulation has no such case.
     - Reset runs (run, passes): a transfer in each of the first four
       ``fabric_clk`` cycles after ``fabric_rst_n`` rises.
   * - R2
     - The second context's step straddles the step boundary, so its switch
       set, source sample and step count could change in mid-step.
     - serious
     - The interface document now latches all three at each context's
       start edge and holds them until its last write and probe word. Our
       assessment is that this closes the case. The interface document now
       also states the three outcomes that were open: a coefficient write to
       a running context may be seen old or new, a word read twice may be
       seen once of each, and a step copies its ``TAP`` registers at its
       start edge and uses one value of each for both fields of its word.
     - ``switch`` run (run, passes), with changes one cycle before and after
       each context's start edge, the ``workload`` run (run, passes), and
       the ``tap_move`` run (run, passes), which moves a ``TAP`` during
       steps.
   * - R3
     - Samples for a stopped context could block the source input for all
       contexts.
     - serious
     - The interface document now discards samples for contexts that are not
       enabled, and holds ``src_ready`` low only for a full buffer of an
       enabled context, until its next start edge. Our assessment is that the
       case stays open for a context that is enabled but not running. If such
       a context takes no sample at its start edges, a third sample for it
       holds ``src_ready`` low until it starts, which is up to 65,536 steps
       after a late ``START_STEP`` write, or for ever when the context was
       refused. If it does take one at each start edge, the samples that the
       source may send between the enabling write and the first step are
       used up before that step. The interface document should state which
       reading holds, and how a refused context treats its samples.
     - ``sources`` run (run, passes), with a refused context that is sent three
       samples ahead of samples for a running context.


Drop revision
-------------

The drop's probe word, conductance words and multiply (interface document,
Drop revision, and the specification's section of that name) were worked
through in the same way before its RTL. "Stand-in" below is a copy of the
base RTL, kept out of the project, whose probe tap forms ``v`` and ``i`` by
the interface's equations from conductances read straight out of the wave
store's memory model and whose ``ID`` has bit 8 set. It served to run the
drop's testbench before the drop's RTL existed. The drop's RTL (the patch
at its commit ``c1b0270``, merged with the testbench) then passed all
twelve drop runs with the same ``FIGURE`` lines as the stand-in: every
probe word of the case runs matched the model's, and the overflow run
delivered 32 words and counted 8 drops of 40.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - 
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Full-scale waves, worked through the word. ``a = b = +8388607``
       gives ``s = 16777214``, which at 24 bits wraps to -2 and reads
       ``v = -1`` instead of +8388607. ``a = +8388607, b = -8388608`` gives
       ``d = 16777215``, which at 24 bits wraps to -1 and turns a full-scale
       positive current into a small negative one. With ``d`` at 25 bits
       and ``G`` of 1 S (65536), ``G d + 65536 = 2^40`` and the shift gives
       8388608, one above the range, so the current must be limited to
       8388607. With ``a = -8388608, b = +8388607`` and 1 S the result is
       -8388607, inside the range, and it is limited (to -8388608) only
       from ``G`` = 65537. With ``G`` = ``0x7FFFFF`` the shifted value is
       +-1073741632 and both signs are limited. ``a = b = -8388608`` gives
       ``v = -8388608`` and ``i = 0``.
     - serious
     - ``s`` and ``d`` are formed at 25 bits, ``v`` is ``s`` shifted by one
       and cannot saturate, the product is kept at 48 of the multiplier's
       49 bits (it stays below 2^47 for any conductance word), and the
       limit comes after the rounding. The interface document gives these
       cases as examples.
     - ``check_drop.py`` (run, passes): the worked cases, exact rounding
       over 70,343 cases, the widths and the limit threshold at 65536 and
       65537. ``fullscale`` run with all four extreme wave pairs, limits of
       both signs and the conductance words 1 and ``0x7FFFFF`` (run, passes
       on the stand-in; a stand-in that rounds with 65535 fails it).
   * - D2
     - A switch set changes the tapped port's conductance at a start edge.
       In the chopper ladder a change from set 3 to set 5 one cycle before
       context 0's start edge changes the switch bank's port resistance and
       with it the conductance of every tap on the path to the root. If the
       conductances were read before the start edge, or from the set
       register while it changes, that step's currents would use the old
       set's ``G`` with the new set's waves.
     - serious
     - Each tap's product reads its word of the switch set that the step
       latched at its start edge, after that edge, when the tap is picked
       for the multiplier. A host write that ends during a step may be seen
       or not (order free), and the cases keep such writes out of the steps
       that use the word.
     - Drop ``switch`` run (run, passes on the stand-in): three contexts
       through all eight switch sets, taps whose conductance changes at
       every event, changes one cycle before and after start edges. A
       stand-in that reads set 0's words in every step fails it, and fails
       ``workload``, ``mixed``, ``host``, ``sources`` and ``fullscale``.
   * - D3
     - Probe backpressure and overflow with the drop's words. The multiply
       adds four cycles between a down-sweep result and the engine's FIFO.
       A word still in the multiply when that FIFO is full would be lost
       without being counted, which breaks "every word is delivered or
       counted".
     - minor
     - The path must sit before the engine's FIFO and push as the base's tap
       registers did, so backpressure never reaches it. The number of words
       per 80 cycles is the base's (at most ``4E``), so nothing before the
       output can overflow, and drops are counted at the output as before.
     - Drop ``overflow`` run (run, passes on the stand-in): ``probe_ready``
       held low over a window, 32 words delivered and 8 counted of 40
       expected, order kept. Every other case run takes words with a
       sparse ready pattern.
   * - D4
     - The extra multiply against the step and loop budgets. Placed in the
       down operation (``i`` formed in the post-add), it makes every down
       operation two cycles longer. A copy of the cycle model with that
       change, run once and not kept, gives 163 cycles for the
       ``workload`` pair against the 150-cycle budget and the 160-cycle
       step, and a loop figure of 9. The conductance reads could also take
       port slots from the issue and delay operations.
     - serious
     - The multiply sits on the probe path after the write stage, off the
       loop, and the conductance reads take only slots that the issue, the
       host and the write buffer leave. The probe path has 7 cycles to
       spare before the next start edge of the same context.
     - ``cycle_model.py --drop`` (run, passes): every issue cycle and step
       length equal to the base's for the case pairs at all host phases,
       the chains and all 408 legal trees, loop 8, each product's read
       waiting at most 6 cycles for a free port slot, last probe word by
       cycle 153. Testbench ``loop`` and ``workload`` runs print
       ``FIGURE loop_cycles 8`` and ``FIGURE step_cycles 140`` (stand-in
       only, which has no conductance reads). A copy that reads ahead of
       the issue fails the check.
   * - D5
     - Software cannot tell the revisions apart, and a probe word that reads
       as waves on the drop gives wrong voltages.
     - minor
     - ``ID`` has bit 8 set in the drop.
     - Every run reads ``ID`` and the bus monitor checks it. The drop's
       cases on the base RTL stop at the first ``ID`` read.
   * - D6
     - A conductance word that was never written (after power-up) or is 0
       or negative gives an undefined, zero or reversed current, and the
       engine does not check it.
     - minor
     - None in the engine. The words are memory contents like the tables,
       kept by a core reset, and loading them is the host's job, as for
       ``ROOT_G``. The interface document says so.
     - Drop reset runs (run, pass on the stand-in): the conductances are
       loaded once and the words repeat after each reset. They compare
       contexts with each other, so they would not see a wrong set or slot
       (the stand-in that reads set 0 passes them).
