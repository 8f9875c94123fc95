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

![Routed layout, three engines](doc/layout.png)

The picture is the routed design (`make final picture`): engine 0's macro
stack at the southwest, engine 1's at the southeast, engine 2's at the
northwest, and the monitor keep-out at the northeast corner, which holds no
cells and no wires below TopMetal1.

**Status: SIGNOFF PASS** in the release run of commit `9518abe` (runs/signoff_full.rst).
The freeze netlist has been synthesized, placed, given its clock tree,
routed and streamed to GDS at full size, and the whole sign-off run with
`--release` passed on that layout, with [signoff/pending](signoff/pending)
empty. A release run leaves out the kit's extra DRC rules for a block of
this size, and the metal density rules were not checked. The RTL was frozen
at commit `3962825`, and the core outline is fixed (see the specification,
Floorplan).

## Targets and results

Figures come from the freeze netlist (commit `3962825`, netlist sha1
`bb3860f29dca`, 102,030 cells) and its layout with the n-well gap of commit
`4182b38`, run on this machine with four threads for the layout. Sign-off
figures come from the release run at commit `9518abe` on that layout, and
the slow-corner power and IR drop from `signoff/bulawayo_wdf_slow.toml` on
the same layout.
The run records are in [runs/](runs/), and the sign-off excerpts in
[runs/signoff_full.rst](runs/signoff_full.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Engines | 3 to 8, nearest 100,000 cells | 3 (6 contexts, 9 SRAMs) | synthesis, [tools/README.rst](tools/README.rst) |
| Synthesized cells | about 100,000 | 102,030 (95,401 without buffers and ties) | `make synth` |
| Step length, worst context | at most 160 cycles | 140 (`bench_max_step_cycles`) | testbench |
| Adaptor loop | at most 8 cycles | 8 (`bench_max_loop_cycles`) | testbench run `loop` |
| Step, worst legal tree pair (cycle model) | 150 cycles | 145 | `make model` |
| Testbench | every run passes | 12 of 12, on the RTL and on the synthesized and routed netlists | `make bench`, sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 98.5% of lines, 96.3% of branches, nothing excluded | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off `mutants`, runs/signoff_full.rst |
| Core outline | about 1.6:1, under 7 mm2 | 2,619.84 x 1,636.74 um (4.288 mm2), 1.60:1, die 4.475 mm2, fixed | `make place` |
| Utilization | 60% with the base netlist | 60.2% placed, 62.7% final (cells and macros over the core less the keep-out) | floorplan check |
| Setup at placement, slow corner, ideal clocks | WNS at least -0.31 ns (5%) | +0.087 ns | `make place` |
| Clock tree, slow corner | balanced | core_clk insertion 1.675 to 1.930 ns (skew 0.255 ns), fabric_clk 0.516 to 0.523 ns | clock report |
| SRAM clock lead over capture registers | at least 0.3 ns after OCV | 0.395 to 0.649 ns, routed | clock report |
| Setup and hold, routed (flow's extraction) | no negative slack | setup +0.214 ns slow (SRAM read paths +0.510 ns), hold +0.129 ns fast | `make final` |
| Sign-off slack, both modes, slow, typical and fast | pass | pass, 42 of 42 items, setup +0.064 ns, hold +0.105 ns | sign-off `slack` |
| Electrical, clocks, constraints, crossings, structure | pass | pass | sign-off |
| Global route overflow, router DRC, antennas | none | 0 real overflow (351 edges over the adjusted capacity), 0 DRC, 0 antenna | `make route`, sign-off `routing`, `antenna` |
| Equivalence | proved | routed netlist to synthesized (sign-off `equiv`) and to the RTL (sign-off `rtl`, and `make equiv-final`) | |
| Scan | 16 chains, one clock each, balanced | 15 core chains of 1,029 to 1,037 flops, 1 fabric chain of 92, shift passes on the routed netlist | floorplan check, `make scan-shift` |
| Four-state reset | no control output unknown | passes on the RTL and the synthesized netlist | `make reset-x`, `make reset-x-netlist` |
| Power | | 103.7 mW typical, 83.0 mW slow, on the workload | sign-off `power` |
| Static IR drop, typical and slow corner | at most 3% per rail | 0.04% VDD and VSS at both, from the 832 feed points of each net | sign-off `ir` |
| DRC | clean | clean with the kit's main rules (extra rules left out as at a release; density not checked) | sign-off `drc --release` |
| LVS | clean | clean (the kit's SRAMs as black boxes) | sign-off `lvs` |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference
model and cycle model, the full RTL (frozen), the testbench with all runs
passing on the RTL and on both netlists, coverage and the mutant bars,
synthesis at the chosen engine count, the fixed outline, placement with scan
flops and stitched chains, the clock tree with early SRAM clocks, routing,
the ECO stage, the final GDS, and the release sign-off run. The
project's own checks (floorplan and keep-out, clock report, scan shift,
four-state reset, equivalence of the routed netlist) pass on the freeze
layout. [signoff/pending](signoff/pending) is empty. The block is one
level, so flat timing needs no run of its own.

Open: the kit's extra DRC rules on the final layout (on the freeze layout before
the n-well gap, three of their six decks ended clean and three had not ended
after two hours); metal density; the drop revision and the hand-off views.

Known weak points: the crossings check takes the AHB response register on
the raw fabric reset pin and the bridge's abort flop on the raw core reset
pin by their written reasons, not by proof; the stages after the floorplan
rebuild whenever make runs them, not when their inputs' content changes;
mutant 107 survives, and 29, 93, 97 and 100 are argued to change nothing at
the ports (runs/signoff_full.rst); sign-off setup slack (+0.064 ns) is
thinner than the flow's own figure (+0.214 ns).

## Building

Every result is rebuilt from the committed files with the installed tools.
The project needs the sign-off command `signoff`, OpenROAD and its flow
scripts (`$FLOW_HOME`), Verilator, Python 3, the IHP SG13G2 kit in
`$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. `make picture` needs `pngquant`.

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
| `make signoff` | every stage from the sources, the project's own checks, then the whole sign-off run |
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
| `tests/cases/` | generated test inputs and expected results |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan generator, power grid, placement and layout scripts |
| `tools/` | tool command lines, synthesis script, equivalence job, versions |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | floorplan check, CI steps, layout picture |
| `runs/` | run records |
