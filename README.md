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

![Placed layout, three engines](doc/layout.png)

The picture is the placed design (`make place picture`): engine 0's macro
stack at the southwest, engine 1's at the southeast, engine 2's at the
northwest, and the monitor keep-out at the northeast corner.

**Status: not signed off.** The design has been synthesized and placed at
full size. Clock tree, routing, GDS and the full sign-off run are open.

## Targets and results

Figures come from commit `b7f9cd7` (RTL as of `6209d77` plus the probe
output fix), run on this machine. The run records are in [runs/](runs/).

| Target | Specification | Result | Run |
|---|---|---|---|
| Engines | 3 to 8, nearest 100,000 cells | 3 | synthesis, [tools/README.rst](tools/README.rst) |
| Synthesized cells | about 100,000 | 102,240 (94,188 without buffers and ties) | `make synth` |
| Step length, worst context | at most 160 cycles | 141 (`bench_max_step_cycles`) | testbench, all runs |
| Adaptor loop | at most 8 cycles | 8 (`bench_max_loop_cycles`) | testbench run `loop` |
| Step, worst legal tree pair (cycle model) | 150 cycles with margin | 145 | `make model` |
| Core outline | about 1.6:1, under 7 mm2 | 2,620.32 x 1,636.74 um (4.29 mm2), 1.60:1, provisional | `make place` |
| Utilization | 60% with the base netlist | 60.2% placed | `make place` |
| Setup at placement, slow corner | WNS at least -0.31 ns (5%) | -0.387 ns, all on SRAM read paths; other paths +0.058 ns | `make place`, [runs/first_placement.rst](runs/first_placement.rst) |
| Setup and hold, both modes, slow and fast, routed | no negative slack | not run | open |
| Static IR drop | at most 3% per rail | 0.60% VDD, 0.69% VSS (estimate, default activity, placed) | [runs/first_placement.rst](runs/first_placement.rst) |
| Equivalence, synthesized netlist to RTL | proved | proved | `make equiv` |
| Constraints (early sign-off) | PARTIAL, not FAIL | PARTIAL: lock, sdc, constrained, exceptions pass | `make signoff-early` |
| Testbench | every run passes | 10 of 12; `reset_core` and `bridge_core` fail | `make bench` |
| DRC, LVS, antennas, grid | clean | not run | open |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference
model and cycle model, the full RTL, synthesis at the chosen engine count,
equivalence of the synthesized netlist, the floorplan at 3, 6 and 8 engines,
placement with scan flops and stitched chains, and the early sign-off of the
constraints.

Open, as listed in [signoff/pending](signoff/pending):

- two testbench runs fail: a transfer waiting at a core reset ends 5 fabric
  cycles after it, where the bench holds it to 3;
- SRAM read paths miss by up to 0.387 ns at placement, because their capture
  registers are placed far from the macro pins;
- the clock tree with the early macro clock, routing, GDS and the full
  sign-off run have not been done, so slack after the tree, hold, IR at the
  top's feed points, DRC and LVS are unmeasured;
- mutants and coverage have not been run in CI yet.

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
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make signoff-function` | `signoff` lock, design and bench |
| `make signoff-early` | `signoff --early` on the placed design |
| `make signoff` | the whole sign-off run |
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
