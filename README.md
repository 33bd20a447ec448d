# Alaotra-BTB

Alaotra-BTB is the branch target buffer and indirect target predictor of a mobile CPU core's fetch pipeline.
Every 933 MHz cycle it looks up the 32-byte block at the fetch address and the block after it, and returns a
predicted branch for each four cycles later. The BTB holds 2,048 entries and the overflow target array another
2,048 for polymorphic indirect branches, in sixteen 256x64 SRAMs. Training arrives from the branch unit and is
applied through a 16-entry update buffer that forwards pending writes to every read. An AHB-Lite slave on the
fabric clock holds the enables, flush and memory BIST control. The block is one flat ASAP7 layout on an
L-shaped outline, with March C- BIST on every macro and eight scan chains.

![routed layout of run full_pass_7 (release 1.1), with the M8 (green) and M9 (orange) grid over the SRAMs (blue)](runs/final.png)

This is **release 1.1**, commit `b5b3d72`, built by run `full_pass_7`: `make signoff SIGNOFF_ARGS=--record` on a
fresh clone in an empty build folder gave **SIGNOFF PASS** (27 checks passed; `lock`, `frozen`, `antenna`,
`rebuilt`, `levels`, `faults` and `record` not applicable), and `signoff run signoff/alaotra_btb.toml --release`
on the same build gave SIGNOFF PASS (28 passed); every project check passed (`runs/release_1_1.rst`). Release
1.1 rebuilds the clock tree from the floorplan, reorders the scan chains on it and repairs hold with the kit's
hold buffers to a margin measured on the extraction. The RTL, the bench, the outline, the macros, the pins, the
grid and the specification's margins are those of 1.0.1, and no timing exception was added.

| Figure (estimates where they rest on the SRAM model) | 1.0 (`full_pass_4`) | 1.0.1 (`full_pass_5`) | 1.1 (`full_pass_7`) |
|---|---|---|---|
| `clk` register skew at SS, TT, FF (`func`) | 106.4, 86.7, 79.6 ps | 91.3, 77.0, 69.0 ps | 33.7, 28.2, 27.9 ps |
| Mean insertion at SS | 353.7 ps | 356.1 ps | 312.3 ps |
| Worst clock slew at any pin of the tree, SS | not read | 132.7 ps | 54.1 ps |
| Setup WNS at SS, `func` and `bist` | +14.9 ps | +10.2 ps | +15.2 ps |
| Hold WNS at FF, TT, SS (every mode) | +0.24 ps at FF (`shift`) | +5.6, +12.8, +15.2 ps | +2.8, +5.8, +9.4 ps |
| Hold buffers in the final layout | 3,472 | 3,583 | 590 |
| Cells, cell area | 57,855, 7,657.6 um2 | 58,011, 7,666.2 um2 | 54,510, 7,429.4 um2 |
| Power at TT | 105.1 mW | 105.0 mW | 104.6 mW |
| SLVT share | 0.9% | 0.8% | 0.6% |

Release 1.0 is commit `8232a77` (run `full_pass_4`, `runs/release_1_0.rst`). A rebuild of it failed `shift` hold
at FF by 0.8 ps on the crossing from the BIST fail bits into the fabric clock's status synchronizer, which the
flow had never repaired (`runs/release_1_0_rebuild.rst`). Release 1.0.1 is commit `8056be8` (runs `full_pass_5`
and `full_pass_6`, `runs/release_1_0_1.rst`): the flow repairs hold on every crossing, repeats stage for stage
and clears the kept wires that stopped the ECO's route; its two clean builds were equal database for database.
Release 1.0.1 misses the clock-path slew limit inside the tree (132.7 ps at SS at the input of an SRAM feed
buffer, `runs/clock_slew_tree.rst`); release 1.1 meets it.

Open in release 1.1 (`runs/release_1_1.rst` lists each with its cause):

- Sign-off's `clock_skew_ns` reads 51.7 ps at SS, over the 50 ps that this release aimed at, because it counts
  the scan chains' lockup latch at its falling edge, which the tree delivers about 24 ps later than the rising
  edge; the 4,759 registers' skew is 33.7 ps. A move of the latch at the tree stage cost 12.5 ps of setup at
  global route through an unrelated hold buffer and was taken out. Since `7df7f73`, after the release, the ECO
  moves the latch instead; run from 1.1's routed database, that read 33.7 ps for sign-off's figure, and `make
  signoff` on that build gave SIGNOFF PASS with every project check passed (run `eco_latch`,
  `runs/tree_trials.rst`). No clean build from an empty folder has it yet.
- 273 of the 590 hold buffers sit on port inputs, whose budgets start 0 ps after the reference register while
  the arm's capture registers see the clock up to 29 ps later at FF; an earlier clock for them was not tried.
- Hold at FF is +2.8 ps by design of the lower repair margins; hold at TT is not repaired by the flow.
- Release 1.1 was built once; from the placement on, its databases equal those of the trial `tree_flow`.

`lock` is not applicable in a clone that has no locked limits beside it. Run in the working checkout, where they
are present, it passes on `signoff/alaotra_btb.limits.toml`.

## Targets and results

Figures are from run `full_pass_7` (release 1.1, commit `b5b3d72`, `make signoff` and the release run on that
build) unless a row names another run. Releases 1.0 and 1.0.1 are set beside it in `runs/release_1_1.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.072 ns, WNS >= 0 | +15.2 ps in func and bist (sign-off, extracted final database); the patch stage swapped no cell | `full_pass_7`, b5b3d72 |
| Hold at FF (and SS, TT), every mode | >= 0 | +2.8 ps at FF, +5.8 ps at TT, +9.4 ps at SS, in every mode (a scan link at FF) | `full_pass_7`, b5b3d72 |
| Data-pin slew and load | within the Liberty limits, every mode and corner | none over (sign-off electrical) | `full_pass_7`, b5b3d72 |
| Clock-path slew | at most 60 ps at every pin of the clock tree, every mode and corner | 54.1 ps at SS, 47.0 ps at TT, 45.6 ps at FF, at `clkbuf_4_10_0_hclk/A` (`make check-clocks`, 8,331 pins) | `full_pass_7`, b5b3d72 |
| Port registers near the clock mean | within 53.6 ps | 14.3 ps at SS, 11.9 ps at TT, 11.7 ps at FF | `full_pass_7`, b5b3d72 |
| Cells | about 48,000 | 52,229 after synthesis (sign-off's count); 54,510 in the final layout | `full_pass_7`, b5b3d72 |
| Outline | the L of side 212.22 um, bounding box at most 45,040 um2 | 45,037 um2 | `full_pass_7`, b5b3d72 |
| Starting utilization | 53% | 52.9% of the L at the floorplan (`full_pass_1`); 57.3% in the final layout | `full_pass_7`, b5b3d72 |
| SLVT share | at most 35% of cells | 0.6% of the final layout (332 cells) | `full_pass_7`, b5b3d72 |
| Block lookups per cycle (one training in four cycles) | at least 1.5 | 1.75 | sign-off bench, `full_pass_7` |
| Indirect predictions per cycle | at least 1.0 | 1.0 | sign-off bench, `full_pass_7` |
| Trainings accepted per cycle | at least 0.25 | 0.25 | sign-off bench, `full_pass_7` |
| Fetch to prediction | at most 5 cycles | 4 | sign-off bench, `full_pass_7` |
| BIST, March C-, two backgrounds, 16 macros | under 6,000 cycles | 5,389 | sign-off bench, `full_pass_7` |
| BIST on all 16 macros in netlist simulation, and a fault in each macro raising exactly its fail bit | passes | passes on the synthesis and final netlists (sign-off gatesim, 24 of 24) | `full_pass_7`, b5b3d72 |
| Scan chains | 8, lengths within 5% | 8 chains of 604 registers; a shift through each passes on the final netlist | `full_pass_7`, b5b3d72 |
| Static IR drop per rail | at most 2% | VDD 1.39%, VSS 1.55% (bump model of the plan) | `full_pass_7`, b5b3d72 |
| Update-buffer depth | 8 to 24, 16 planned | 16 | synthesis, 8a5bea1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `full_pass_7`, b5b3d72 |
| Line and branch coverage | 90% | 99.6% of lines, 99.3% of branches | `full_pass_7`, b5b3d72 |
| Power | no limit | 104.6 mW at TT (estimate), 91.4 mW of it in the macros | `full_pass_7`, b5b3d72 |

Figures that rest on the SRAM Liberty, which has a typical corner only, are estimates. `runs/` holds the run
table and a record of each run that decided something.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` needs rumur from
Debian's packages.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, synthesis and the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, the repeat test from the floorplan through global placement, and the tests of the comparison scripts |
| `make sim` | every bench run under Verilator |
| `make sim-icarus` | the four-state reset check under Icarus |
| `make model` | the two Murphi models of the update path (outside CI) |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stage by stage, each rerun only when its inputs change |
| `make check-floorplan`, `make check-slvt` | the project's own checks of the placed design |
| `make scan-sim` | traces the eight chains in the placed netlist and shifts a pattern through them |
| `make route`, `make eco`, `make patch`, `make final` | clock tree, routing and fill; the ECO (repair and reroute); threshold swaps for the last setup and slew misses, one mode at a time at SS; the GDS and the final reports (one mode and corner a session) |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF abstract, Liberty at SS, TT and FF, netlists, a SPEF per corner and an SDC for each mode at each corner |
| `make check-views`, `make check-pin-order`, `make check-arcs` | each view read by the tool that consumes it, with its ports compared with the netlist and the Interface Specification; the placed pin order against the planned one; the corner libraries' timing arcs of every used cell |
| `make check-clocks`, `make scan-sim` | skew, insertion delay and the slew at every pin of the clock tree in every mode at every corner; the eight chains traced and shifted in the final netlist |
| `make tree-clocks` | the same clock figures at SS on the tree stage's and global route's databases, with the flow's wire estimate, to judge a tree before routing |
| `make compare-parasitics` | the flow's wire estimate against the extraction of a routed build, layer by layer |
| `make repeat-test` | each stage from synthesis through global route run twice from a build's saved input and compared by content (`REPEAT_FROM`, `REPEAT_STAGES`) |
| `make check-hold-coverage`, `make hold-buffers` | every hold endpoint that sign-off times, in each mode at SS and FF, against the flow's own table; the hold buffers of the final layout by the kind of path that needed them |
| `make check-handoff-timing` | the delivered netlist, SPEF and SDCs timed at each corner against the final database, port group by port group |
| `make hold-estimate`, `make scan-links` | hold at FF on global route's estimate against the extraction, endpoint by endpoint, and what each repair margin would leave to the ECO; the hold at every scan link on the tree before and after repair |
| `make test-db-content`, `make test-compare-hold`, `make test-hold-buffers`, `make test-eco-access`, `make test-handoff-timing`, `make test-hold-estimate` | each of the project's comparison scripts seen to fail on a bad input |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run` in full and every check above (hours, outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

Build products go to `build/`, which is never committed. Every target takes `FLOW=build/NAME` to work in another
build folder, and a stage is rebuilt only when the content of its inputs changes, so `make views` in an empty
folder runs the whole flow (about three hours at eight threads). The hand-off views of a finished build are in
`$(FLOW)/views`, and `doc/integration.rst` says how to read them.

## Documents

- `doc/plan.rst`: the design specification, with the pipeline, budgets, floorplan and clocking.
- `doc/interface.rst`: the ports, their budgets, the register map, the planned pin order and every collision seen
  at the ports.
- `doc/bist.rst`: the BIST and flush registers, the sequence of a run, its length and the fail bit of each macro
  with its place in the layout.
- `doc/pin_order.rst`: the pin order of the final layout, edge by edge (generated from the final DEF).
- `doc/integration.rst`: notes for chip integration: views, outline, clocks, budgets, power, resets and scan.
- `doc/design_review.rst`: the plan review's findings and the runs that cover them.
- `doc/protocol_models.rst`: the Murphi models of the update path and their results.

## Verification notes

The bench is written from the specification, and every prediction is checked against its own model of the
policy. One mutant of the sign-off draw survives: an inverted set bit of update-buffer entry 15 in the BTB
coalescing compare. BTB pushes take the lowest free entry and the credit rule keeps two entries free before any
push, so entry 15 never holds a BTB entry and no input reaches the mutant. The protocol models run at a buffer of
two (and three for one case), not at the design's depth of 16.

Open items and weak points of release 1.1, measured on `full_pass_7` unless named:

- Release 1.1 was built once, on one machine at eight threads. Its placement equals `full_pass_5`'s, and its
  tree, global route, detailed route, ECO and final databases equal those of the trial `tree_flow`, which ran
  the same flow from that placement (`runs/release_1_1.rst`); the two clean builds of 1.0.1 were equal stage
  for stage. The thread count was not varied, and the ECO was never run twice from one input in a repeat test.
- Sign-off's `clock_skew_ns` counts the lockup latch at its falling edge and reads 51.7 ps at SS; the registers'
  skew is 33.7 ps. `make check-clocks` at `b5b3d72` reads registers only; since `cac7524` it reports latches as
  sign-off counts them (`runs/tree_trials.rst`, The lockup latch).
- 590 hold buffers remain: 317 on scan links between leaves and 273 on port inputs. The port-input class comes
  from the budgets' minimum delay of 0 after the reference register against capture registers whose clock
  arrives up to 29 ps later at FF (`runs/hold_margin.rst`). 696 leaf balancing delay cells (`clkdly*`) remain
  in the tree.
- The flow's own `shift` reports leave every register behind a clock gate untimed, since OpenSTA passes no edge
  through a gate whose SE is held at 1. The flow's repair sees them with `test_mode` free, and `make
  check-hold-coverage` finds every `shift` hold endpoint at FF that sign-off times in the flow's table, 10,868 of
  10,869 within 1 ps. Hold at TT is not repaired or compared by the flow; sign-off reads +5.8 ps.
- The wire estimate reads near-critical endpoints within 1.4 ps of the extraction on average, but single paths
  scatter by about 13 ps either way (`runs/parasitics_calibration.rst`). In `full_pass_7` global route read
  +20.5 ps at SS where the extraction read -28.3 ps; the ECO repaired it with 11 cells.
- Hold repair may spend setup. In a trial that moved the lockup latch at the tree stage (run `latch_tree`), it
  put a second hold buffer on a port input whose path to another register then missed setup by 14.9 ps at
  global route; the cause of that choice was not traced.
- The ECO's route stopped on DRT-1231 in earlier builds where a kept wire ends on a scan pin's M2 shape at a
  worker edge; the ECO removes such wires before the route (two in `full_pass_7`), and the retry stays
  (`runs/eco_route_cause.rst`).
- Releases 1.0 and 1.0.1 miss the clock-path slew limit inside the tree (132.7 ps at SS in 1.0.1,
  `runs/clock_slew_tree.rst`), which the checks of their commits did not read; release 1.1 meets it.
- Figures that rest on the SRAM's typical-only Liberty (every timing figure that touches a macro, power and
  drop) are estimates.
