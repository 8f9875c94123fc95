# Bulawayo-WDF

Bulawayo-WDF is the wave-digital-filter circuit solver of a hardware-in-the-loop
emulator chip. Each of its three engines runs two circuit contexts, and every
1 us (160 cycles of the 160 MHz core clock) it sweeps each context's tree of
series and parallel adaptors up, solves the diode at the root with two Newton
iterations, and sweeps back down. A host loads programs, coefficients and
diode tables over AHB-Lite on the 50 MHz fabric clock, source samples arrive
on a valid/ready input, and probe words leave on a valid/ready output. The
block is implemented flat in IHP SG13G2 as one sign-off level,
`bulawayo_wdf`, with nine SRAM macros.

![Base revision, routed](doc/layout.png)

The picture is the routed base (`make picture`): engine 0's macro stack at
the southwest, engine 1's at the southeast, engine 2's at the northwest, and
the monitor keep-out at the northeast corner. The block comes in two
revisions from one floorplan. The **base** sends the two waves of each
tapped port in its probe words. The **drop** sends the port's voltage and
current instead (doc/interface.rst, Drop revision). It is the base RTL with
one patch, `eco/drop/probe_vi.patch`, and keeps the base's outline, pins,
keep-out and power grid (doc/drop_revision.rst).

**Release 1.4** is commit `85c8d6a`. It mends four faults of the base RTL,
so of both revisions (runs/rtl_mends.rst): a step now copies its `TAP`
registers at its start edge, a `CTRL` write that enables a context is
answered once its record check has ended, so that it starts in step
`START_STEP` whenever its transfer ended before that step began, a re-enable
no longer clears the sample of the step still running, and the bridge acts
on one registered sample of the core reset pin, so a waiting transfer always
gets its two-cycle ERROR. Each fault has a testbench run that fails on
release 1.3's RTL and passes now. Both revisions were laid out again from
the same floorplan, and the ECO stage now repairs setup in both, so the
base has +0.325 ns of sign-off setup slack (release 1.3: +0.312). Static IR
drop is now also checked at the slow corner in the release. `make signoff`
in a clean checkout of `85c8d6a` rebuilt both revisions with the same
layouts, passed the project's own checks (all sixteen testbench runs among
them) and the hand-off manifests, and ended both release runs with
**SIGNOFF PASS** (`build/signoff/release_base`, `build/signoff/release_drop`;
145 minutes, exit 0)
and both slow-corner IR runs within the limit (runs/signoff_full.rst,
Release 1.4). The figures below are from that run and from the record runs
it matched. A later commit, `fbc71db`, adds a refused-tree case to the
testbench that catches one more mutant; it changes no design input.

Releases 1.3 (`96ec2f6`), 1.2 (`6fe4aa1`), 1.1 (`7b19343`) and 1.0
(`f62aa6c`) are recorded in runs/signoff_full.rst.

## Targets and results

Both revisions come from the base RTL as mended at commit `0402a18` (base
netlist sha1 `260742cd945d`, 102,662 cells), the drop from it with its
patch. Layout figures are from the final layouts built in this checkout with
four threads, which `make signoff` rebuilt equal in a clean checkout of
`85c8d6a`. Sign-off figures are from the runs named in each row, under
`build/signoff/`: `record` and `drop/record` are the `--record` runs whose
figures stand in runs/signoff.csv, `release_base` and `release_drop` the
release runs, and `slow_base` and `slow_drop` the slow-corner power and IR
runs of `make signoff`. Run records are in [runs/](runs/).

### Base revision

| Target | Specification | Result | Run |
|---|---|---|---|
| Engines | 3 to 8, nearest 100,000 cells | 3 (6 contexts, 9 SRAMs) | synthesis, [tools/README.rst](tools/README.rst) |
| Synthesized cells | about 100,000 | 102,662 (15,790 registers) | `make synth`, `make base-netlist-check` |
| Step length, loop | at most 160 and 8 cycles | 140 and 8 in the testbench's cases; 146 at worst in the `longest` run; 145 for the worst legal tree pair in the cycle model | testbench (`record`, `longest`), `make model` |
| Testbench | every run passes | 16 of 16 runs on the RTL; sign-off's 12 of 12 also on the synthesized and routed netlists | `make bench`, sign-off `bench`, `gatesim` (`release_base`) |
| Coverage | 90% of lines and branches | 98.7% of lines, 96.6% of branches | sign-off `coverage` (`release_base`) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 in the release run (survivors 29, 30, 94, 98, 101); 29 of 30 with the host run of `fbc71db`, which catches 29 | sign-off `mutants` (`release_base`), runs/mutant_proofs.rst |
| Core outline | about 1.6:1, under 7 mm2 | 2,619.84 x 1,636.74 um (4.288 mm2), die 4.475 mm2, fixed | sign-off `goals` |
| Utilization | 60% with the base netlist, below release 1.1's 62.9% | 60.7% placed, 61.9% final | `make utilization` |
| Sign-off setup, slow corner | at least +0.30 ns in `func` | +0.325 ns (`func`), +1.477 ns (`shift`) | sign-off `slack` (`record`) |
| Sign-off hold, fast corner | no negative slack | +0.056 ns (both modes) | same |
| Setup and hold, flow against sign-off | within 20 ps | worst within 2 ps in both modes at slow and fast | `make timing-compare` |
| Clock tree, slow corner | balanced | core_clk 1.746 to 1.918 ns (skew 0.172 ns), fabric_clk 0.614 to 0.621 ns; SRAM clock lead 0.476 to 0.603 ns (at least 0.3) | clock report, doc/integration.rst |
| scan_en at the shift clock | timed as an input | 21.75 ns latest arrival, 1.04 ns largest slew, slack +19.3 ns setup, +1.57 ns hold; fails as it must on a planted 40 ns budget (`make scan-enable-fault`) | `make scan-enable-report` |
| Global route overflow, router DRC | none | 0 real overflow (122 edges over the adjusted capacity), 0 DRC | `make route` |
| Equivalence | proved | routed netlist to the RTL | sign-off `equiv`, `rtl`, `make equiv-final` |
| Scan | 16 chains, one clock each, balanced | 15 core chains of 1,039 to 1,047 flops, 1 fabric chain of 93; shift passes on the routed netlist | floorplan check, `make scan-shift` |
| Four-state reset | no control output unknown | passes on the RTL and the synthesized netlist | `make reset-x`, `make reset-x-netlist` |
| Core reset against the fabric clock | waiting transfer ends with ERROR within 3 edges | 54,400 cases pass, with skewed wires between slave and bridge | `make bridge-phase` |
| Power | | 104.9 mW typical, on the workload (release 1.3: 105.0); 84.0 mW at the slow corner | sign-off `power` (`record`, `slow_base`) |
| Static IR drop, typical and slow | at most 3% per rail | 0.043% (0.51 mV) typical, 0.042% (0.46 mV) slow, from the 832 feed points of each net | sign-off `ir` (`release_base`, `slow_base`) |
| DRC, LVS | clean | DRC clean with the kit's main rules (extra rules left out at a release, density not checked), LVS clean (the kit's SRAMs as black boxes) | sign-off `drc`, `lvs` (`release_base`) |
| Hand-off views | LEF, Liberty, SDC, netlists, SPEF, GDS | built, checked and committed | `make handoff handoff-check` |

### Drop revision

| Target | Specification | Result | Run |
|---|---|---|---|
| Outline, pins, keep-out, power grid | as the base | equal: 278 pins, every VDD and VSS wire and via, blockages and keep-out | `make compare-revisions`, sign-off `frozen` |
| Synthesized cells | base and about 8% | 114,735 (11.8% more; 8.6% more standard-cell area), 16,312 registers | `make synth REVISION=drop` |
| Utilization | about 65%, at most 66.0% | 64.1% placed, 65.4% final; the floorplan check holds it to 63 to 66% | `make utilization REVISION=drop`, runs/area_recovery.rst |
| Probe words | bit-exact against the model | 16 of 16 drop runs pass, every word of the case runs compared | `make bench REVISION=drop`, sign-off `bench` (`drop/record`) |
| Step length, loop | at most 160 and 8 cycles | 140 and 8 in the testbench's cases; 146 at worst in the `longest` run; in the cycle model step 144, loop 8 and last probe word by cycle 153 | testbench, `make model` |
| Coverage | 90% of lines and branches | 99.0% of lines, 97.6% of branches | sign-off `coverage` (`release_drop`) |
| Mutants | as the base | 29 of 30, 17 of 20 in control; survivors 31, 94, 98, 102 | sign-off `mutants` (`release_drop`), runs/mutant_proofs.rst |
| Sign-off setup, slow corner | at least +0.30 ns in `func` | +0.514 ns (`func`), +1.745 ns (`shift`) | sign-off `slack` (`drop/record`) |
| Sign-off hold, fast corner | no negative slack | +0.042 ns (both modes) | same |
| Setup and hold, flow against sign-off | within 20 ps | worst within 2 ps in both modes at slow and fast | `make timing-compare REVISION=drop` |
| Equivalence, scan, four-state reset | as the base | routed netlist proved equal to the drop RTL; shift passes through all 16 chains; reset check passes on the netlist | `make equiv-final`, `scan-shift`, `reset-x-netlist` with `REVISION=drop` |
| Power | | 111.2 mW typical, on the drop's workload (release 1.3: 107.4); 89.2 mW at the slow corner | sign-off `power` (`drop/record`, `slow_drop`) |
| Static IR drop, typical and slow | at most 3% per rail | 0.044% (0.53 mV) typical, 0.046% (0.49 mV) slow, from the same 832 feed points of each net | sign-off `ir` (`release_drop`, `slow_drop`) |
| DRC, LVS | clean | as the base | sign-off `drc`, `lvs` (`release_drop`) |
| Hand-off views | LEF, Liberty, SDC, netlists, SPEF, GDS | built, checked and committed | `make handoff handoff-check REVISION=drop` |

## What is closed and what is open

Closed: sign-off of both revisions in their release runs, the
specification, interface and review table (doc/), the reference and cycle
models, the base RTL with its four mends and the drop's patch, the
testbench, synthesis, the fixed outline and frozen pins, the drop's
utilization under 66.0%, both layouts to GDS with the ECO stage, static IR
drop at the slow corner of both layouts, the hand-off views (committed
under [handoff/](handoff/)) and the integration notes (doc/integration.rst,
which also says how `scan_en` is timed in the shift mode).

Open:

- The kit's extra DRC decks 0 (NW.a onwards) and 4 (LU.c, LU.c1) never
  ended on any layout, so their rules are unchecked; on the layouts of
  release 1.2 the other extra decks (1, 2, 3 and 5) found no marker in
  either revision (runs/drc_full_deck.rst). No extra deck was run on the
  layouts of release 1.3 or 1.4. Metal density was not checked, and fill is
  left to the top.
- Sign-off's bench takes at most twelve runs and both revisions' lists are
  full, so the four runs added with the mends (`tap_move`, `reenable`,
  `start_late`, `longest`) run only in `make bench` (in CI and in
  `make signoff`), and sign-off's coverage, mutants and gate-level runs do
  not use them.

Known weak points: mutants 30, 94, 98 and 101 of the base survive (in the drop 31, 94, 98 and 102, the same four changes; they are release 1.3's 29, 93, 97 and 100), and no equivalence run could prove the
survivors of earlier releases equal to the frozen RTL
(runs/mutant_proofs.rst). The drop's on-demand conductance reads are shown
to find port slots in time by the cycle model (the case pairs, the chains
and the 408 legal trees at the host-slot phases that it runs) and by the
bench, not by a proof. The drop's multiplier is checked by the bit-exact
bench and by equivalence of its netlist with its RTL, not by a proof against
the old RTL. Its taps write `v` and `i` over their two waves, which relies
on each tapped port getting its incident wave and then its wave out once a
step, argued in eco/drop/README.rst and held by the bench, not proved. The
bridge's abort flop samples the asynchronous core reset pin in a single
stage, so that a waiting transfer ends within 3 fabric edges; its
metastability is argued in the crossing entry and not simulated, and an
assertion within the flop's setup time can end the transfer one edge later.
The new runs have their own limits (runs/rtl_mends.rst, Not checked). The
kit's SRAMs are black boxes in LVS. The stock layout stages up to routing
read the SDC before their parasitics, so their port paths count from a
register chosen on estimated timing (runs/handoff_sdc_reference.rst).

## Building

Every result is rebuilt from the committed files with the installed tools.
The project needs the sign-off command `signoff`, OpenROAD and its flow
scripts (`$FLOW_HOME`), Verilator, Python 3, the IHP SG13G2 kit in
`$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. `make picture` needs `pngquant`; `make drop-area-split` needs Yosys.

| Command | What it does |
|---|---|
| `make model` | model self-checks, cycle model, test cases |
| `make bench` | every testbench run in Verilator (sixteen; sign-off's bench takes the first twelve) |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, power grid, scan, placement and the floorplan check |
| `make cts route eco final` | clock tree with early SRAM clocks, routing, the ECO stage, GDS, each from the saved stage before |
| `make picture` | the README's layout picture from the final DEF |
| `make bench-four-state` | every testbench run in the four-state simulator |
| `make reset-x`, `make reset-x-netlist` | four-state reset check on the RTL and on the synthesized netlist |
| `make scan-shift` | scan shift through every chain of the routed netlist |
| `make bridge-phase` | timed simulation of the slave and the bridge with the core reset swept over a fabric cycle |
| `make equiv`, `make equiv-final` | equivalence of the synthesized and of the routed netlist with the RTL |
| `make power-sources` | checks the IR feed points against the final layout (`UPDATE=1` rewrites them) |
| `make signoff-function` | `signoff` lock, design, bench, coverage and mutants |
| `make signoff-early` | `signoff --early` on the placed design |
| `make signoff-timing` | `signoff` slack and electrical checks on the final layout |
| `make signoff-layout` | `signoff` constraints, macros, grid, routing, slack and electrical on the final layout |
| `make signoff-slow-ir` | `signoff` power and static IR drop at the slow corner on the final layout |
| `make drop-rtl` | the drop revision's RTL: the patch applied to a copy of `rtl/` in `build/drop/rtl` |
| `REVISION=drop` | with `synth`, `place` and the later stages, `bench`, the own checks, `handoff`, `picture` and the sign-off groups: the same for the drop revision |
| `make base-netlist-check` | synthesizes the base again and fails when its netlist differs from the recorded one (eco/drop/base_netlist.sha1) |
| `make handoff`, `make handoff-check` | hand-off views of a revision in `build/handoff/`, and their checks against the layout and the committed views |
| `make compare-revisions` | pins, power grid and keep-out of the two final layouts |
| `make drop-area-split` | registers of each changed unit in both netlists, and an estimate of its cells and area (needs both synthesized netlists) |
| `make utilization` | utilization of a layout with its parts |
| `make area-breakdown` | cell area of the final layout by part, hold buffers by path class, repair buffers by stage and net |
| `make pins` | checks the frozen pins in `flow/pins.tcl` against the base's final layout (`UPDATE=1` rewrites them) |
| `make timing-compare TIMING_SIGNOFF_DIR=...` | endpoint slack of the final layout against a sign-off run's |
| `make scan-enable-report`, `make scan-enable-fault` | scan_en timed as an input at the shift clock, and the same report on a planted fault, which must fail |
| `make mutant-proofs` | equivalence runs of the surviving mutants against the frozen RTL |
| `make signoff` | both revisions from the sources to GDS, their hand-off views, the project's own checks, then both sign-off runs with `--release` and the slow-corner power and IR runs |
| `make ci` | what CI runs |

The test command is `make ci` (CI runs it through `.ci/run`). It prints a
line for each step and ends with `N passed, N failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `model/` | reference model, cycle model, test-case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `tests/cases/` | generated test inputs and expected results (`drop/` for the drop revision) |
| `tests/faults/`, `tests/mutants/` | faults that sign-off plants in the own checks, and the surviving mutants |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan generator, power grid, placement and layout scripts |
| `tools/` | tool command lines, synthesis script, equivalence jobs, versions |
| `eco/` | the drop revision's patch and its make include |
| `handoff/` | committed LEF, Liberty and top SDC of each revision, and the manifest of the larger views |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | floorplan check, CI steps, layout picture |
| `runs/` | run records |
