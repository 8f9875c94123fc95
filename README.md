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
current instead (doc/interface.rst, Drop revision). It is the frozen base RTL
with one patch, `eco/drop/probe_vi.patch`, and keeps the base's outline,
pins, keep-out and power grid (doc/drop_revision.rst).

**Release 1.3** is commit `96ec2f6`. It keeps release 1.2's base and
gives the drop a smaller probe path: each product reads its tap's
conductance word from the wave store when it starts, in place of eight
conductance registers an engine that held the words for the whole step.
The drop went from 66.7% to 65.1% utilization, under the 66.0% aimed at,
with +0.330 ns of sign-off setup slack after the flow's ECO stage
(runs/area_recovery.rst). `make signoff` in a clean checkout of `96ec2f6`
rebuilt both revisions from the committed files (the base's layout equal
to release 1.2's, the drop's to this checkout's), passed the project's own
checks and the hand-off manifests, and ended both release runs with
**SIGNOFF PASS** (`build/signoff/release_base`, `build/signoff/release_drop`;
149 minutes, exit 0, runs/signoff_full.rst). The figures below are from that
run and from the record runs it matched.

Release 1.2 (commit `6fe4aa1`) took the hold buffers out of both layouts and
trimmed the drop's multiplier; its base passed a clean-checkout `make
signoff` again on this machine at commit `18eacdb`. Releases 1.2, 1.1
(`7b19343`) and 1.0 (`f62aa6c`) are recorded in runs/signoff_full.rst.

## Targets and results

Both revisions come from the freeze netlist of the base (commit `3962825`,
netlist sha1 `bb3860f29dca`, 102,030 cells), the drop from it with its
patch. Layout figures are from the final layouts built in this checkout with
four threads; the base's layout is release 1.2's, rebuilt unchanged (final
DEF sha1 `593ad82f54c4`), and the drop's is release 1.3's (`b764751f6b27`). Sign-off figures are from the runs named in each row, under
`build/signoff/`: `record` and `drop/record` are the `--record` runs whose
figures stand in runs/signoff.csv. Run records are in [runs/](runs/).

### Base revision

| Target | Specification | Result | Run |
|---|---|---|---|
| Engines | 3 to 8, nearest 100,000 cells | 3 (6 contexts, 9 SRAMs) | synthesis, [tools/README.rst](tools/README.rst) |
| Synthesized cells | about 100,000 | 102,030, netlist unchanged since the freeze | `make synth`, `make base-netlist-check` |
| Step length, loop | at most 160 and 8 cycles | 140 and 8 in the testbench's cases, 145 for the worst legal tree pair in the cycle model | testbench (`record`), `make model` |
| Testbench | every run passes | 12 of 12, on the RTL and on the synthesized and routed netlists | sign-off `bench`, `gatesim` (`release_base`) |
| Coverage | 90% of lines and branches | 98.6% of lines, 96.6% of branches | sign-off `coverage` (`release_base`) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (survivors 29, 93, 97, 100) | sign-off `mutants` (`release_base`), runs/mutant_proofs.rst |
| Core outline | about 1.6:1, under 7 mm2 | 2,619.84 x 1,636.74 um (4.288 mm2), die 4.475 mm2, fixed | sign-off `goals` |
| Utilization | 60% with the base netlist, below release 1.1's 62.9% | 60.4% placed, 61.6% final | `make utilization` |
| Sign-off setup, slow corner | at least +0.30 ns in `func` | +0.312 ns (`func`), +1.281 ns (`shift`) | sign-off `slack` (`record`) |
| Sign-off hold, fast corner | no negative slack | +0.035 ns (both modes) | same |
| Setup and hold, flow against sign-off | within 20 ps | within 1 ps in both modes at slow and fast | `make timing-compare` |
| Clock tree, slow corner | balanced | core_clk 1.805 to 1.996 ns (skew 0.191 ns), fabric_clk 0.593 to 0.598 ns; SRAM clock lead 0.438 to 0.699 ns (at least 0.3) | clock report, doc/integration.rst |
| scan_en at the shift clock | timed as an input | 19.76 ns latest arrival, 0.94 ns largest slew, slack +21.3 ns setup, +1.24 ns hold; fails as it must on a planted 40 ns budget (`make scan-enable-fault`) | `make scan-enable-report` |
| Global route overflow, router DRC | none | 0 real overflow (329 edges over the adjusted capacity), 0 DRC | `make route` |
| Equivalence | proved | routed netlist to the RTL | sign-off `equiv`, `rtl`, `make equiv-final` |
| Scan | 16 chains, one clock each, balanced | 15 core chains of 1,029 to 1,037 flops, 1 fabric chain of 92; shift passes on the routed netlist | floorplan check, `make scan-shift` |
| Four-state reset | no control output unknown | passes on the RTL and the synthesized netlist | `make reset-x`, `make reset-x-netlist` |
| Power | | 105.0 mW typical, on the workload (release 1.1: 105.2) | sign-off `power` (`record`) |
| Static IR drop, typical | at most 3% per rail | 0.046% (0.55 mV) from the 832 feed points of each net | sign-off `ir` (`release_base`) |
| DRC, LVS | clean | DRC clean with the kit's main rules (extra rules left out at a release, density not checked), LVS clean (the kit's SRAMs as black boxes) | sign-off `drc`, `lvs` (`release_base`) |
| Hand-off views | LEF, Liberty, SDC, netlists, SPEF, GDS | built, checked and committed | `make handoff handoff-check` |

### Drop revision

| Target | Specification | Result | Run |
|---|---|---|---|
| Outline, pins, keep-out, power grid | as the base | equal: 278 pins, every VDD and VSS wire and via, blockages and keep-out | `make compare-revisions`, sign-off `frozen` |
| Synthesized cells | base and about 8% | 113,842 (11.6% more; 9.0% more standard-cell area), 16,161 registers | `make synth REVISION=drop` |
| Utilization | about 65%, at most 66.0% | 63.9% placed, 65.1% final; the floorplan check holds it to 63 to 66% | `make utilization REVISION=drop`, runs/area_recovery.rst |
| Probe words | bit-exact against the model | 12 of 12 drop runs pass, every word compared | sign-off `bench` (`drop/record`) |
| Step length, loop | at most 160 and 8 cycles | 140 and 8 in the testbench's cases, and in the cycle model step 144, loop 8 and last probe word by cycle 153 | testbench, `make model` |
| Coverage | 90% of lines and branches | 99.0% of lines, 97.6% of branches | sign-off `coverage` (`release_drop`) |
| Mutants | as the base | 29 of 30, 18 of 20 in control; survivors 30, 93, 101 | sign-off `mutants` (`release_drop`), runs/mutant_proofs.rst |
| Sign-off setup, slow corner | at least +0.30 ns in `func` | +0.330 ns (`func`), +2.048 ns (`shift`) | sign-off `slack` (`drop/record`) |
| Sign-off hold, fast corner | no negative slack | +0.076 ns (both modes) | same |
| Setup and hold, flow against sign-off | within 20 ps | within 1 ps in both modes at slow and fast | `make timing-compare REVISION=drop` |
| Equivalence, scan, four-state reset | as the base | routed netlist proved equal to the drop RTL; shift passes through all 16 chains; reset check passes on the netlist | `make equiv-final`, `scan-shift`, `reset-x-netlist` with `REVISION=drop` |
| Power | | 107.4 mW typical, on the drop's workload (release 1.2: 111.8) | sign-off `power` (`drop/record`) |
| Static IR drop, typical | at most 3% per rail | 0.047% (0.56 mV) from the same 832 feed points of each net | sign-off `ir` (`release_drop`) |
| DRC, LVS | clean | as the base | sign-off `drc`, `lvs` (`release_drop`) |
| Hand-off views | LEF, Liberty, SDC, netlists, SPEF, GDS | built, checked and committed | `make handoff handoff-check REVISION=drop` |

## What is closed and what is open

Closed: sign-off of both revisions in their release runs, the
specification, interface and review table (doc/), the reference and cycle
models, the frozen base RTL and the drop's patch, the testbench, synthesis,
the fixed outline and frozen pins, the drop's utilization under 66.0%,
both layouts to GDS with the ECO stage,
the hand-off views (committed under [handoff/](handoff/)) and the
integration notes (doc/integration.rst, which also says how `scan_en` is
timed in the shift mode).

Open:

- The base's setup slack of `func` at the slow corner is +0.312 ns, just
  over the +0.30 ns asked for. Without release 1.1's hold buffers the
  flow's repair after global routing reached less slack, likely because
  those buffers also took the scan wires off functional nets, which was
  reasoned and not measured path by path (runs/area_recovery.rst).
  The drop's ECO stage repairs setup ends under +0.32 ns; the base's
  does not, so that release 1.2's base layout stays as it was signed off.
- The kit's extra DRC decks 0 (NW.a onwards) and 4 (LU.c, LU.c1) never
  ended on any layout, so their rules are unchecked; on the layouts of
  release 1.2 the other extra decks (1, 2, 3 and 5) found no marker in
  either revision (runs/drc_full_deck.rst). They were not run on the drop
  of release 1.3. Metal density was not checked, and fill is left to the
  top.

Known weak points: mutants 29, 93, 97 and 100 of the base survive (in the
drop of release 1.3: 30, 93 and 101), and no equivalence run could prove them
equal to the frozen RTL (runs/mutant_proofs.rst). The drop's mutant 19 of
release 1.2, in the trimmed multiplier, survived its first release run; the
`fullscale` case now puts products on the rounding edge and catches it. The
drop's on-demand conductance reads are shown to find port slots in time by
the cycle model (the case pairs, the chains and the 408 legal trees at the
host-slot phases that it runs) and by the bench, not by a proof. The drop's new multiplier is checked by the
bit-exact bench and by equivalence of its netlist with its RTL, not by a
proof against the old RTL. Its taps write `v` and `i` over their two waves,
which relies on each tapped port getting its incident wave and then its
wave out once a step, argued in eco/drop/README.rst and held by the bench,
not proved. The kit's SRAMs are black boxes in LVS. The stock layout stages
up to routing read the SDC before their parasitics, so their port paths
count from a register chosen on estimated timing (runs/handoff_sdc_reference.rst).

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
| `make bench` | every testbench run in Verilator |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, power grid, scan, placement and the floorplan check |
| `make cts route eco final` | clock tree with early SRAM clocks, routing, the ECO stage, GDS, each from the saved stage before |
| `make picture` | the README's layout picture from the final DEF |
| `make bench-four-state` | every testbench run in the four-state simulator |
| `make reset-x`, `make reset-x-netlist` | four-state reset check on the RTL and on the synthesized netlist |
| `make scan-shift` | scan shift through every chain of the routed netlist |
| `make equiv`, `make equiv-final` | equivalence of the synthesized and of the routed netlist with the RTL |
| `make power-sources` | checks the IR feed points against the final layout (`UPDATE=1` rewrites them) |
| `make signoff-function` | `signoff` lock, design, bench, coverage and mutants |
| `make signoff-early` | `signoff --early` on the placed design |
| `make signoff-timing` | `signoff` slack and electrical checks on the final layout |
| `make signoff-layout` | `signoff` constraints, macros, grid, routing, slack and electrical on the final layout |
| `make drop-rtl` | the drop revision's RTL: the patch applied to a copy of `rtl/` in `build/drop/rtl` |
| `REVISION=drop` | with `synth`, `place` and the later stages, `bench`, the own checks, `handoff`, `picture` and the sign-off groups: the same for the drop revision |
| `make base-netlist-check` | synthesizes the base again and fails when its netlist differs from the freeze netlist |
| `make handoff`, `make handoff-check` | hand-off views of a revision in `build/handoff/`, and their checks against the layout and the committed views |
| `make compare-revisions` | pins, power grid and keep-out of the two final layouts |
| `make drop-area-split` | registers of each changed unit in both netlists, and an estimate of its cells and area (needs both synthesized netlists) |
| `make utilization` | utilization of a layout with its parts |
| `make area-breakdown` | cell area of the final layout by part, hold buffers by path class, repair buffers by stage and net |
| `make pins` | checks the frozen pins in `flow/pins.tcl` against the base's final layout (`UPDATE=1` rewrites them) |
| `make timing-compare TIMING_SIGNOFF_DIR=...` | endpoint slack of the final layout against a sign-off run's |
| `make scan-enable-report`, `make scan-enable-fault` | scan_en timed as an input at the shift clock, and the same report on a planted fault, which must fail |
| `make mutant-proofs` | equivalence runs of the surviving mutants against the frozen RTL |
| `make signoff` | both revisions from the sources to GDS, their hand-off views, the project's own checks, then both sign-off runs with `--release` |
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
