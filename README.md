# Bulawayo-WDF

Bulawayo-WDF is the wave-digital-filter circuit solver of a hardware-in-the-loop
emulator chip. Each solver engine runs two circuit contexts, and every 1 us
(160 cycles of the 160 MHz core clock) it sweeps each context's tree of
series and parallel adaptors up, solves the diode at the root with two Newton
iterations, and sweeps back down. A host loads programs, coefficients and
diode tables over AHB-Lite on the 50 MHz fabric clock, source samples arrive
on a valid/ready input, and probe words leave on a valid/ready output. The
block is implemented flat in IHP SG13G2 as one sign-off level,
`bulawayo_wdf`, with three engines and nine SRAM macros.

The block is delivered in two revisions from one floorplan. The **base**
revision sends the two waves of each tapped port in its probe words. The
**drop** revision sends the port's voltage and current instead (doc/interface.rst,
Drop revision), and is the frozen base RTL with one patch,
`eco/drop/probe_vi.patch`. Both have the same outline, pins, keep-out and
power grid; placement, scan stitching and the clock tree are built for each.

| Base | Drop |
|---|---|
| ![Base revision, routed](doc/layout.png) | ![Drop revision, routed](doc/layout_drop.png) |

The pictures are the routed designs (`make picture`, `make picture
REVISION=drop`): engine 0's macro stack at the southwest, engine 1's at the
southeast, engine 2's at the northwest, and the monitor keep-out at the
northeast corner, which holds no cells and no wires below TopMetal1.

**Release 1.1** is commit `7b19343`, and both revisions pass sign-off in the fixed outline. The base: **SIGNOFF PASS** in its release run (`signoff run signoff/bulawayo_wdf.toml --release`, `build/signoff/release_base`) by `make signoff` in a clean clone of commit `1262e2b`, with the die area goal; its RTL, netlist and layout are those of release 1.0, and its hand-off views equal the committed manifest. The drop: **SIGNOFF PASS** in its release run (`signoff run signoff/bulawayo_wdf_drop.toml --release`, `build/signoff/release_drop`) in a clean clone of commit `7b19343`, with the frozen pins, pin order and outline of the base's final layout and the six faults of the project's own checks. Release 1.1 changes the drop's RTL alone: each probe tap now reuses its two wave registers for `v` and `i`, which takes the drop from 70.1% to 68.7% utilization and from +0.389 to +0.567 ns of setup slack with the same probe words (runs/drop_utilization.rst). `make signoff` in a clean clone of commit `311bb30` rebuilt both revisions and passed both release runs again with the same figures (93 minutes, runs/signoff_full.rst). Release 1.0 (commit `f62aa6c`) remains as recorded there.

## Targets and results

Both revisions come from the freeze netlist of the base (commit `3962825`,
netlist sha1 `bb3860f29dca`, 102,030 cells), the drop from it with its
patch. Layout figures are from the final layouts built in this checkout
with four threads, sign-off figures from the runs named in each row, all
under `build/signoff/`. Run records are in [runs/](runs/).

### Base revision

| Target | Specification | Result | Run |
|---|---|---|---|
| Engines | 3 to 8, nearest 100,000 cells | 3 (6 contexts, 9 SRAMs) | synthesis, [tools/README.rst](tools/README.rst) |
| Synthesized cells | about 100,000 | 102,030 (95,401 without buffers and ties) | `make synth`, `make base-netlist-check` |
| Step length, worst context | at most 160 cycles | 140 (`bench_max_step_cycles`) | testbench |
| Adaptor loop | at most 8 cycles | 8 (`bench_max_loop_cycles`) | testbench run `loop` |
| Step, worst legal tree pair (cycle model) | 150 cycles | 145 | `make model` |
| Testbench | every run passes | 12 of 12, on the RTL and on the synthesized and routed netlists | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 98.6% of lines, 96.6% of branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (survivors 29, 93, 97, 100) | sign-off `mutants`, runs/mutant_proofs.rst |
| Core outline | about 1.6:1, under 7 mm2 | 2,619.84 x 1,636.74 um (4.288 mm2), die 4.475 mm2, fixed | `make place`, sign-off `goals` |
| Utilization | 60% with the base netlist | 60.4% placed, 62.9% final | `make utilization` |
| Setup and hold, flow against sign-off | within 20 ps | within 3 ps in both modes at slow and fast | `make timing-compare`, runs/timing_correlation.rst |
| Sign-off setup, slow corner | no negative slack | +0.525 ns (func), +1.658 ns (shift) | sign-off `slack` (`build/signoff/record`) |
| Sign-off hold, fast corner | no negative slack | +0.133 ns (both modes) | same |
| Clock tree, slow corner | balanced | core_clk 1.794 to 1.972 ns (skew 0.178 ns), fabric_clk 0.594 to 0.599 ns | clock report, runs/clock_tree.rst |
| SRAM clock lead over capture registers | at least 0.3 ns after OCV | 0.437 to 0.697 ns | clock report |
| scan_en at the shift clock | timed as an input | 19.75 ns latest arrival, 1.06 ns largest slew, slack +21.3 ns setup, +1.24 ns hold | `make scan-enable-report` |
| Global route overflow, router DRC | none | 0 real overflow (329 edges over the adjusted capacity), 0 DRC | `make route` |
| Equivalence | proved | routed netlist to the synthesized one and to the RTL | sign-off `equiv`, `rtl`, `make equiv-final` |
| Scan | 16 chains, one clock each, balanced | 15 core chains of 1,029 to 1,037 flops, 1 fabric chain of 92; shift passes on the routed netlist | floorplan check, `make scan-shift` |
| Four-state reset | no control output unknown | passes on the RTL and the synthesized netlist | `make reset-x`, `make reset-x-netlist` |
| Power | | 105.2 mW typical, on the workload | sign-off `power` (`build/signoff/record`) |
| Static IR drop, typical | at most 3% per rail | 0.046% (0.55 mV) from the 832 feed points of each net | sign-off `ir` |
| DRC, LVS | clean | DRC clean with the kit's main rules (extra rules left out at a release, density not checked), LVS clean (the kit's SRAMs as black boxes), from the release run | sign-off `drc`, `lvs` |

### Drop revision

| Target | Specification | Result | Run |
|---|---|---|---|
| Outline, pins, keep-out, power grid | as the base | equal: 278 pins, every VDD and VSS wire and via, blockages and keep-out | `make compare-revisions`, sign-off `frozen`, runs/revision_compare.rst |
| Synthesized cells | base and about 8% | 119,622 (17% more), 16,980 registers | `make synth REVISION=drop` |
| Utilization | about 65% | 66.1% placed, 68.7% final (floorplan check: 65 +- 5%) | `make utilization REVISION=drop`, runs/drop_utilization.rst |
| Probe words | bit-exact against the model | 12 of 12 drop runs pass, every word compared | `make bench REVISION=drop`, sign-off `bench` |
| Step length, loop | at most 160, 8 cycles | 140, 8 (cycle model: 144, loop 8) | testbench, `make model` |
| Coverage | 90% of lines and branches | 99.0% of lines, 97.7% of branches | sign-off `coverage` (`build/signoff/release_drop`) |
| Mutants | as the base | 29 of 30, 17 of 20 in control; survivors 31, 93, 97, 101 (the base's 29, 93, 97 and 100 in the patched files) | sign-off `mutants` (`build/signoff/release_drop`) |
| Setup and hold, flow against sign-off | within 20 ps | within 7 ps in both modes at slow and fast, the flow at or below | `make timing-compare REVISION=drop`, runs/timing_correlation.rst |
| Sign-off setup, slow corner | no negative slack | +0.567 ns (func), +2.214 ns (shift) | sign-off `slack` (`build/signoff/release_drop`, `build/signoff/drop/record`) |
| Sign-off hold, fast corner | no negative slack | +0.130 ns (both modes) | same |
| Clock tree, slow corner | balanced | core_clk 1.739 to 1.920 ns (skew 0.181 ns) | clock report |
| Equivalence, scan, four-state reset | as the base | routed netlist proved equal to the drop RTL; shift passes through all 16 chains; reset check passes on RTL and netlist | `make equiv-final`, `scan-shift`, `reset-x`, `reset-x-netlist` with `REVISION=drop` |
| Power | | 114.3 mW typical, on the drop's workload | sign-off `power` (`build/signoff/drop/record`) |
| Static IR drop, typical | at most 3% per rail | 0.045% (0.54 mV) from the same 832 feed points of each net | sign-off `ir` (`build/signoff/release_drop`) |
| DRC, LVS | clean | DRC clean with the kit's main rules (extra rules left out at a release, density not checked), LVS clean (the kit's SRAMs as black boxes) | sign-off `drc`, `lvs` (`build/signoff/release_drop`) |
| Hand-off views | LEF, Liberty, SDC, netlists, SPEF, GDS | built and checked: LEF against the DEF, Liberty within 0.014 ns of the layout, top SDC inputs within 0.001 ns | `make handoff handoff-check REVISION=drop` |

doc/drop_revision.rst sets the drop's size, timing and power beside the base's.

## What is closed and what is open

Closed: sign-off of both revisions in their release runs, the specification, interface and review table (doc/), the reference
model and cycle model of both revisions, the frozen base RTL and the drop's
patch, the testbench with all runs of both revisions passing, synthesis,
the fixed outline and frozen pins, both layouts to GDS, the ECO stage, the
hand-off views of both revisions (`make handoff`, committed under
[handoff/](handoff/)) and the integration notes (doc/integration.rst). The
flow's routed timing agrees with sign-off's within 3 ps (base) and 7 ps
(drop), and the layout
stages are rebuilt by the content of their inputs (runs/build_by_content.rst).

Open:

- Drop utilization: 68.7% final, within the floorplan check's 65 +- 5% but
  above the 65% that the requirements expect, because the drop came out 17%
  larger than the base where 8% was planned. By `make drop-area-split` (an
  estimate by unit), each engine's probe tap grows by about 0.047 mm2, its
  25 x 24 multiplier 0.037 mm2 of that, and the conductance reader adds
  about 0.019 mm2 (doc/drop_revision.rst, runs/drop_utilization.rst).
- The kit's extra DRC rules: on the final base layout, the drop of release
  1.0 and the drop of release 1.1, the main rules and extra decks 1, 2, 3
  and 5 ended clean; decks 0 (179 rules, NW.a onwards) and 4 (LU.c, LU.c1)
  never ended (stopped after 4 hours on the base, 3.5 hours on the first
  drop and under 2 hours on the new one), so their rules are unchecked
  (runs/drc_full_deck.rst). Metal density was not checked, and fill is left
  to the top (doc/integration.rst).
- scan_en is timed as an input only by the project's scan-enable report:
  sign-off's shift mode still holds it by case analysis, because sign-off
  bounds every path between the two unrelated shift clocks by one core period
  and scan_en's 10 ns input budget alone is longer.

Known weak points: mutants 29, 93, 97 and 100 of the base survive; the
equivalence checker could not prove any of them equal to the frozen RTL
(runs/mutant_proofs.rst), so they stand neither proved nor caught. The two
crossings of scheme "other" rest on their written reasons, with the abort
flop's held by a bound testbench assertion (tb/README.rst). The drop's
conductance reads are shown by the cycle model, not proved, to finish before
the first tapped result of a step. The kit's SRAMs are black boxes in LVS. The stock layout stages up to
routing read the SDC before their parasitics, so their port paths count
from a register chosen on estimated timing; the ECO stage, the final report
and the hand-off and correlation scripts read the extracted parasitics
first, as sign-off does (runs/handoff_sdc_reference.rst). The drop's taps
write `v` and `i` over their two waves, which relies on each tapped port
getting its incident wave and then its wave out once a step; that order is
argued from the sequencer's pending bits (eco/drop/README.rst) and held by
the bit-exact bench, not proved.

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
| `make pins` | checks the frozen pins in `flow/pins.tcl` against the base's final layout (`UPDATE=1` rewrites them) |
| `make timing-compare TIMING_SIGNOFF_DIR=...` | endpoint slack of the final layout against a sign-off run's |
| `make scan-enable-report` | scan_en timed as an input at the shift clock |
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
