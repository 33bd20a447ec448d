# Alaotra-BTB

Alaotra-BTB is the branch target buffer and indirect target predictor of a mobile CPU core's fetch pipeline.
Every 933 MHz cycle it looks up the 32-byte block at the fetch address and the block after it, and returns a
predicted branch for each four cycles later. The BTB holds 2,048 entries and the overflow target array another
2,048 for polymorphic indirect branches, in sixteen 256x64 SRAMs. Training arrives from the branch unit and is
applied through a 16-entry update buffer that forwards pending writes to every read. An AHB-Lite slave on the
fabric clock holds the enables, flush and memory BIST control. The block is one flat ASAP7 layout on an
L-shaped outline, with March C- BIST on every macro and eight scan chains.

![routed layout of run full_pass_4, with the M8 (green) and M9 (orange) grid over the SRAMs (blue)](runs/final.png)

This is **release 1.0**, signed off at commit `8232a77`. Run `full_pass_4` built the block from an empty
folder on a clean clone (`make final` at `529f637`; the later commits up to `8232a77` change documents, records
and the `signoff` recipe only, so no stage of the flow was rebuilt). `make signoff` at `978cff6` recorded the run's
figures (`SIGNOFF_ARGS=--record`); its only failure was the `slack` check's stale pending row, which nothing
failed any more. With the row removed, `signoff run signoff/alaotra_btb.toml --release` and a second
`make signoff`, run side by side on the same build at `8232a77`, each gave **SIGNOFF PASS** (28 checks passed;
`lock`, `frozen`, `antenna`, `rebuilt`, `levels` and `faults` not applicable), and the project's own checks
passed: scan shift
through every chain, the four-state reset check, clock skew, insertion delay and clock-path slew in every mode
at every corner, utilization over the L, SLVT share, chain lengths, the floorplan, the corner libraries' arcs,
the views read back by their consumers and the pin order. `signoff/pending` is empty. `runs/release_1_0.rst`
and `runs/full_pass_4.rst` give the details. What is weak or untested is listed under Verification notes.

`lock` is not applicable in a clone that has no locked limits beside it. Run in the working checkout, where they
are present, it passes on `signoff/alaotra_btb.limits.toml`.

## Targets and results

Figures are from run `full_pass_4` (flow of commit `529f637`, `make signoff` at `978cff6` and `8232a77`) unless a
row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.072 ns, WNS >= 0 | +14.9 ps in func and bist (sign-off, extracted final database); the patch stage swapped no cell for setup | `full_pass_4`, 529f637 |
| Hold at FF (and SS, TT), every mode | >= 0 | +6.2 ps at FF in func and bist; +0.24 ps at FF in shift (BIST fail bits into the status synchronizer) | `full_pass_4`, 529f637 |
| Data-pin slew and load | within the Liberty limits, every mode and corner | none over (sign-off electrical) | `full_pass_4`, 529f637 |
| Clock-path slew | at most 60 ps (SDC and sign-off) | 43.5 ps at SS, every mode (`make check-clocks`) | `full_pass_4`, 529f637 |
| Port registers near the clock mean | within 53.6 ps | 21.2 ps at SS (24.3 ps at FF); register skew 106.4 ps at SS | `full_pass_4`, 529f637 |
| Cells | about 48,000 | 52,229 after synthesis (sign-off's count); 57,855 in the final layout | `full_pass_4`, 529f637 |
| Outline | the L of side 212.22 um, bounding box at most 45,040 um2 | 45,037 um2 | `full_pass_4`, 529f637 |
| Starting utilization | 53% | 52.9% of the L at the floorplan (`full_pass_1`); 58.0% in the final layout | `full_pass_4`, 529f637 |
| SLVT share | at most 35% of cells | 0.9% of the final layout | `full_pass_4`, 529f637 |
| Block lookups per cycle (one training in four cycles) | at least 1.5 | 1.75 | sign-off bench, `full_pass_4` |
| Indirect predictions per cycle | at least 1.0 | 1.0 | sign-off bench, `full_pass_4` |
| Trainings accepted per cycle | at least 0.25 | 0.25 | sign-off bench, `full_pass_4` |
| Fetch to prediction | at most 5 cycles | 4 | sign-off bench, `full_pass_4` |
| BIST, March C-, two backgrounds, 16 macros | under 6,000 cycles | 5,389 | sign-off bench, `full_pass_4` |
| BIST on all 16 macros in netlist simulation, and a fault in each macro raising exactly its fail bit | passes | passes on the synthesis and final netlists (sign-off gatesim, 24 of 24) | release run `release_1_0`, 8232a77 |
| Scan chains | 8, lengths within 5% | 8 chains of 604 registers; a shift through each passes on the final netlist | `full_pass_4`, 529f637 |
| Static IR drop per rail | at most 2% | VDD 1.39%, VSS 1.53% (bump model of the plan) | `full_pass_4`, 529f637 |
| Update-buffer depth | 8 to 24, 16 planned | 16 | synthesis, 8a5bea1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off release run, 8232a77 |
| Line and branch coverage | 90% | 99.6% of lines, 99.3% of branches | sign-off release run, 8232a77 |
| Power | no limit | 105.1 mW at TT (estimate) | `full_pass_4`, 529f637 |

Figures that rest on the SRAM Liberty, which has a typical corner only, are estimates. `runs/` holds the run
table and a record of each run that decided something.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` needs rumur from
Debian's packages.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, synthesis and the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make sim` | every bench run under Verilator |
| `make sim-icarus` | the four-state reset check under Icarus |
| `make model` | the two Murphi models of the update path (outside CI) |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stage by stage, each rerun only when its inputs change |
| `make check-floorplan`, `make check-slvt` | the project's own checks of the placed design |
| `make scan-sim` | traces the eight chains in the placed netlist and shifts a pattern through them |
| `make route`, `make eco`, `make patch`, `make final` | clock tree, routing and fill; the ECO (repair and reroute); threshold swaps for the last setup and slew misses, one mode at a time at SS; the GDS and the final reports (one mode and corner a session) |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF abstract, Liberty at SS, TT and FF, netlists, a SPEF per corner and the SDC of each mode |
| `make check-views`, `make check-pin-order`, `make check-arcs` | each view read by the tool that consumes it, with its ports compared with the netlist and the Interface Specification; the placed pin order against the planned one; the corner libraries' timing arcs of every used cell |
| `make check-clocks`, `make scan-sim` | skew, insertion delay and clock-path slew in every mode at every corner; the eight chains traced and shifted in the final netlist |
| `make compare-parasitics` | the flow's wire estimate against the extraction of a routed build, layer by layer |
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

Weak points of release 1.0, each measured on `full_pass_4`:

- Hold in `shift` at FF is +0.24 ps, on the crossing from the BIST fail bits into the fabric clock's status
  synchronizer, which is timed in `shift` because the tester drives both clocks with one waveform.
- Register skew of `clk` at SS is 106.4 ps (67.3 ps in `full_pass_2`): the leaf balancing delays only early
  leaves, and a few leaves arrive up to 87 ps after its target. It was not traced leaf by leaf.
- The flow's own `shift` reports leave every register behind a clock gate untimed, since OpenSTA passes no edge
  through a gate whose SE is held at 1; sign-off times them (`runs/full_pass_4.rst`).
- The wire estimate reads near-critical endpoints within 1.4 ps of the extraction on average, but single paths
  scatter by about 13 ps either way, and its clock arrives 25 ps late on average
  (`runs/parasitics_calibration.rst`).
- The hand-off SDCs resolve each port budget's reference register at SS; at FF they read port hold up to 4.5 ps
  worse than sign-off (measured on `full_pass_2_patch`, see `doc/integration.rst`).
- The ECO's router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not touch;
  the stage retries in a new session after removing that net's wires, which closed the route of
  `full_pass_3`'s ECO. `full_pass_4`'s ECO routed in one session. The cause inside the router is not known
  (`runs/eco_route_cause.rst`).
- Figures that rest on the SRAM's typical-only Liberty (every timing figure that touches a macro, power and
  drop) are estimates.
