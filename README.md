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

**Status: not signed off.** The design has been synthesized, placed, given
its clock tree, routed and streamed to GDS at full size. The whole sign-off
run (DRC, LVS, IR at the top's feed points, power, gate-level simulation,
equivalence of the routed netlist, crossings and structure) has not been run
yet.

## Targets and results

Figures come from commit `9c9e0ca` (netlist sha1 `4e232d4c3c08`), run on
this machine with four threads. The run records are in [runs/](runs/).

| Target | Specification | Result | Run |
|---|---|---|---|
| Engines | 3 to 8, nearest 100,000 cells | 3 (6 contexts, 9 SRAMs) | synthesis, [tools/README.rst](tools/README.rst) |
| Synthesized cells | about 100,000 | 102,431 | `make synth` |
| Step length, worst context | at most 160 cycles | 141 (`bench_max_step_cycles`) | testbench |
| Adaptor loop | at most 8 cycles | 8 (`bench_max_loop_cycles`) | testbench run `loop` |
| Step, worst legal tree pair (cycle model) | 150 cycles | 145 | `make model` |
| Testbench | every run passes | 12 of 12 | `make bench`, sign-off `bench` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | sign-off `mutants` |
| Core outline | about 1.6:1, under 7 mm2 | 2,620.32 x 1,636.74 um (4.29 mm2), 1.60:1, provisional until RTL freeze | `make place` |
| Utilization | 60% with the base netlist | 60.2% placed, 61% final | `make place`, `make final` |
| Setup at placement, slow corner, ideal clocks | WNS at least -0.31 ns (5%) | -0.138 ns (SRAM read paths +0.083) | `make place` |
| SRAM clock lead over capture registers | at least 0.3 ns after OCV | 0.388 to 0.720 ns, routed | `make final`, clock report |
| Setup, routed, slow corner (flow's extraction) | no negative slack | +0.500 ns | `make final` |
| Hold, routed, fast corner (flow's extraction) | no negative slack | +0.129 ns | `make final` |
| Sign-off slack, electrical and clocks, both modes, slow, typical and fast | pass | one run passed (setup +0.115 ns, hold +0.140 ns, 42 of 42 slack items, 19 of 19 electrical, 16 of 16 clocks, skew 0.286 ns); a rebuild of the same commit from a clean clone missed shift-mode recovery by 6.40 ns at one flop, listed in signoff/pending | `make signoff-timing` |
| Global route overflow, router DRC, antennas | none | 0 real overflow, 0 DRC, 0 antenna | `make route` |
| Constraints (early sign-off) | PARTIAL, not FAIL | PARTIAL: lock, sdc, constrained, exceptions pass | `make signoff-early` |
| Equivalence, synthesized netlist to RTL | proved | proved | `make equiv` |
| Static IR drop | at most 3% per rail | not measured on this layout (0.60% VDD, 0.69% VSS on an earlier placement, default activity, estimate) | open |
| DRC, LVS | clean | not run | open |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference
model and cycle model, the full RTL, the testbench with all runs passing and
the mutant bars met, synthesis at the chosen engine count, equivalence of the
synthesized netlist, the floorplan at 3, 6 and 8 engines, placement with scan
flops, stitched chains and capture registers at the SRAM pin edges, the clock
tree with early SRAM clocks, routing, the final GDS, and the early sign-off
of the constraints.

Open: the whole sign-off run, with DRC, LVS, IR drop at the top's feed
points, power, gate-level simulation, coverage, equivalence of the routed
netlist, crossings and structure; the scan shift simulation and the
four-state reset check as project scripts; RTL freeze and the fixed outline;
the drop revision. Misses found by sign-off go into
[signoff/pending](signoff/pending). It holds one miss: in the shift mode the
core reset pin reaches the reset of the bridge's abort flop in the fabric
domain against the 6.25 ns crossing bound while it carries the 10 ns port
delay of that mode (-6.40 ns recovery at the slow corner). The two layout
runs of the same commit disagree on it, which is not yet explained. The block is one level, so flat timing needs no run of
its own.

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
| `make cts route final` | clock tree with early SRAM clocks, routing, GDS, each from the saved stage before |
| `make picture` | the README's layout picture from the final DEF |
| `make bench-four-state` | every testbench run in the four-state simulator |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make signoff-function` | `signoff` lock, design and bench |
| `make signoff-early` | `signoff --early` on the placed design |
| `make signoff-timing` | `signoff` slack and electrical checks on the final layout |
| `make signoff` | every stage from the sources, then the whole sign-off run |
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
