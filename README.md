# Alaotra-BTB

Alaotra-BTB is the branch target buffer and indirect target predictor of a mobile CPU core's fetch pipeline.
Every 933 MHz cycle it looks up the 32-byte block at the fetch address and the block after it, and returns a
predicted branch for each four cycles later. The BTB holds 2,048 entries and the overflow target array another
2,048 for polymorphic indirect branches, in sixteen 256x64 SRAMs. Training arrives from the branch unit and is
applied through a 16-entry update buffer that forwards pending writes to every read. An AHB-Lite slave on the
fabric clock holds the enables, flush and memory BIST control. The block is one flat ASAP7 layout on an
L-shaped outline, with March C- BIST on every macro and eight scan chains.

![routed layout of run full_pass_5, with the M8 (green) and M9 (orange) grid over the SRAMs (blue)](runs/final.png)

This is **release 1.0**, signed off at commit `8232a77` on run `full_pass_4`. A rebuild of that commit in an
empty folder failed sign-off on `shift` hold at FF by 0.8 ps, on the BIST fail bits that cross into the fabric
clock's status synchronizer (`runs/release_1_0_rebuild.rst`). The flow's constraints had inherited the hold
false paths between `clk` and `hclk`, which hold in the asynchronous functional and BIST modes only, so no repair
ever saw a crossing that `shift` times at the common edge, and `full_pass_4` had passed it by 0.24 ps through
placement alone. The rebuild also left the record at global route, because `optimize_mirroring` breaks ties
differently from one session to the next.

**Release 1.0.1** is commit `8056be8`, in which the flow repairs hold on every crossing (`runs/shift_hold.rst`),
repeats stage for stage (`runs/repeat_test.rst`) and clears the kept wires that stopped the ECO's route
(`runs/eco_route_cause.rst`). It is recorded in `runs/release_1_0_1.rst`. Two clean builds of it, `full_pass_5`
and `full_pass_6`, each `make signoff SIGNOFF_ARGS=--record` from an empty folder, gave **SIGNOFF PASS** (27
checks passed; `lock`, `frozen`, `antenna`, `rebuilt`, `levels`, `faults` and `record` not applicable), and
`signoff run signoff/alaotra_btb.toml --release` on the first gave SIGNOFF PASS (28 passed). The project's own
checks passed in both. Every saved database of the second build, from synthesis to the final layout, equals the
first's by content, and 114 of the 115 sign-off figures are equal (the other is a run time). Setup is met by
+10.2 ps at SS and hold by +5.6 ps at FF in every mode, the crossings by +11.1 ps in `shift`. At `8056be8` a
`make signoff` without `--record` fails `record` alone, since the record committed with that commit is release
1.0's (15 timing exceptions, where 1.0.1 has 17). Release 1.0.1 misses the clock-path slew limit inside the
tree (132.7 ps at SS at the input of an SRAM feed buffer), which the check at `8056be8` did not read
(`runs/clock_slew_tree.rst`). What is weak or untested is listed under Verification notes.

Commits after `8056be8` add the hand-off SDC per mode and corner with its check, the hold-buffer count, the
clock-leaf listing and a clock-slew check that reads every pin of the tree. Since `a4e57d2` the flow builds the
tree from the floorplan (the upper arm on a root of its own), reorders the scan chains leaf by leaf on the tree,
and repairs hold to 5 ps (2 ps in the ECO) with the kit's hold buffers. From the same placement this took
`clk` skew at SS on global route's estimate from 89.9 to 37.4 ps, the worst clock-tree slew from 189.6 to
56.3 ps, and the hold buffers through global route from 3,496 to 590 (run `tree_flow`,
`runs/tree_trials.rst`, `runs/hold_margin.rst`). Routed to a final layout in that trial, it read `clk` skew
33.7 ps at SS, 54.1 ps of slew at the worst tree pin, 590 hold buffers and 54,510 cells, and `signoff run --only
slack,clocks,electrical` passed (setup +15.2 ps at SS, hold +2.8 ps at FF). That is a trial from a saved
placement with part of sign-off, not a release; the figures below are release 1.0.1's.

`lock` is not applicable in a clone that has no locked limits beside it. Run in the working checkout, where they
are present, it passes on `signoff/alaotra_btb.limits.toml`.

## Targets and results

Figures are from run `full_pass_5` (commit `8056be8`, `make signoff` and the release run on that build) unless a
row names another run. Release 1.0's figures (`full_pass_4`) are in `runs/full_pass_5.rst` beside them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.072 ns, WNS >= 0 | +10.2 ps in func and bist (sign-off, extracted final database); the patch stage swapped no cell | `full_pass_5`, 8056be8 |
| Hold at FF (and SS, TT), every mode | >= 0 | +5.6 ps at FF in every mode (a scan link); the clock crossings +11.1 ps at FF in shift | `full_pass_5`, 8056be8 |
| Data-pin slew and load | within the Liberty limits, every mode and corner | none over (sign-off electrical) | `full_pass_5`, 8056be8 |
| Clock-path slew | at most 60 ps at every pin of the clock tree, every mode and corner | **missed**: 132.7 ps at SS at the input of an SRAM feed buffer, 27 tree pins over 60 ps (the corrected `make check-clocks`, `runs/clock_slew_tree.rst`); 39.1 ps at the registers' and SRAMs' clock pins, which were all that the check of `8056be8` read | `full_pass_5`, 8056be8 |
| Port registers near the clock mean | within 53.6 ps | 20.2 ps at SS, 20.3 ps at TT, 20.2 ps at FF | `full_pass_5`, 8056be8 |
| Cells | about 48,000 | 52,229 after synthesis (sign-off's count); 58,011 in the final layout | `full_pass_5`, 8056be8 |
| Outline | the L of side 212.22 um, bounding box at most 45,040 um2 | 45,037 um2 | `full_pass_5`, 8056be8 |
| Starting utilization | 53% | 52.9% of the L at the floorplan (`full_pass_1`); 58.0% in the final layout | `full_pass_5`, 8056be8 |
| SLVT share | at most 35% of cells | 0.8% of the final layout | `full_pass_5`, 8056be8 |
| Block lookups per cycle (one training in four cycles) | at least 1.5 | 1.75 | sign-off bench, `full_pass_5` |
| Indirect predictions per cycle | at least 1.0 | 1.0 | sign-off bench, `full_pass_5` |
| Trainings accepted per cycle | at least 0.25 | 0.25 | sign-off bench, `full_pass_5` |
| Fetch to prediction | at most 5 cycles | 4 | sign-off bench, `full_pass_5` |
| BIST, March C-, two backgrounds, 16 macros | under 6,000 cycles | 5,389 | sign-off bench, `full_pass_5` |
| BIST on all 16 macros in netlist simulation, and a fault in each macro raising exactly its fail bit | passes | passes on the synthesis and final netlists (sign-off gatesim, 24 of 24) | release run on `full_pass_5`, 8056be8 |
| Scan chains | 8, lengths within 5% | 8 chains of 604 registers; a shift through each passes on the final netlist | `full_pass_5`, 8056be8 |
| Static IR drop per rail | at most 2% | VDD 1.39%, VSS 1.55% (bump model of the plan) | `full_pass_5`, 8056be8 |
| Update-buffer depth | 8 to 24, 16 planned | 16 | synthesis, 8a5bea1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | release run on `full_pass_5`, 8056be8 |
| Line and branch coverage | 90% | 99.6% of lines, 99.3% of branches | release run on `full_pass_5`, 8056be8 |
| Power | no limit | 105.0 mW at TT (estimate) | `full_pass_5`, 8056be8 |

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

Open items and weak points of release 1.0.1, measured on `full_pass_5` unless named:

- The two clean builds of `8056be8` ran on one machine, at eight threads; the thread count was not varied.
  The ECO was never run twice from one input in a repeat test; its outputs were equal across the two builds
  (`runs/release_1_0_1.rst`).
- Register skew of `clk` at SS is 91.3 ps (106.4 ps in `full_pass_4`). The causes are traced leaf by leaf in
  `runs/skew_leaves.rst`: the upper arm's subtree is built in the lower half, and balancing delays are inherited
  by child leaves. The flow since `a4e57d2` reads 37.4 ps at global route (`runs/tree_trials.rst`), but no
  routed build has it yet. The final layout holds 3,583 hold buffers: 2,463 on scan links, 883 on port inputs,
  217 between registers, 19 at SRAMs and 1 on a crossing (`make hold-buffers`).
- The flow's own `shift` reports leave every register behind a clock gate untimed, since OpenSTA passes no edge
  through a gate whose SE is held at 1. The flow's repair sees them with `test_mode` free, and `make
  check-hold-coverage` shows every endpoint that sign-off times in `shift` in the flow's table, equal within 1 ps
  on `full_pass_4` (`runs/shift_hold.rst`). Hold at TT is not repaired or compared by the flow.
- The wire estimate reads near-critical endpoints within 1.4 ps of the extraction on average, but single paths
  scatter by about 13 ps either way, and its clock arrives 25 ps late on average
  (`runs/parasitics_calibration.rst`). In `full_pass_5` global route read +19.8 ps at SS where the extraction
  read -10.4 ps; the ECO repaired it.
- Release 1.0.1's hand-off SDCs (`8056be8`) still resolve each port budget's reference register at SS, which
  reads port hold at FF up to 6.5 ps worse than sign-off on `full_pass_4`. Later commits deliver one SDC per mode
  and corner and check them (`make check-handoff-timing`, `doc/integration.rst`).
- The ECO's route stopped on DRT-1231 where a kept wire ends on a scan pin's M2 shape at a worker edge, away
  from every access point of the pin (`runs/eco_route_cause.rst`). The ECO now removes such wires before the
  route; in `full_pass_5` it removed two and the route closed in one session. The check reads the access
  points stored by the first route, and iterations after the third are not predicted, so the retry stays.
- Release 1.0.1 misses the clock-path slew limit of 60 ps inside the tree: the inputs of the upper arm's SRAM
  feed buffers read up to 132.7 ps at SS and 27 tree pins are over the limit in every mode
  (`runs/clock_slew_tree.rst`). The check at `8056be8` read only the registers', SRAMs' and gates' clock pins
  and passed, as did sign-off; the corrected check fails on that layout.
- Figures that rest on the SRAM's typical-only Liberty (every timing figure that touches a macro, power and
  drop) are estimates.
