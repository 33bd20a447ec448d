# Alaotra-BTB

Alaotra-BTB is the branch target buffer and indirect target predictor of a mobile CPU core's fetch pipeline.
Every 933 MHz cycle it looks up the 32-byte block at the fetch address and the block after it, and returns a
predicted branch for each four cycles later. The BTB holds 2,048 entries and the overflow target array another
2,048 for polymorphic indirect branches, in sixteen 256x64 SRAMs. Training arrives from the branch unit and is
applied through a 16-entry update buffer that forwards pending writes to every read. An AHB-Lite slave on the
fabric clock holds the enables, flush and memory BIST control. The block is one flat ASAP7 layout on an
L-shaped outline, with March C- BIST on every macro and eight scan chains.

![routed layout of run full_pass_2, with the M8 (green) and M9 (orange) grid over the SRAMs (blue)](runs/final.png)

The block is **not signed off**. The RTL is frozen at commit `8a5bea1` with its outline; one later change
registers the flush unit's busy flags for the status synchronizer (commit `f5d5786`, from the sign-off
crossings check). Two full passes have reached a GDS, hand-off views and a whole `signoff run`:
`full_pass_1` (stock clock tree) and `full_pass_2` (balanced tree, port buffers, bump-aligned M9 grid).
`full_pass_2_patch` is `full_pass_2`'s routed database after the threshold-swap patch stage, with a new GDS,
views and a whole `signoff run`: every check passes but `slack`, where five input paths miss hold by at most
2.4 ps. A third, clean build (`full_pass_3`) stopped in its ECO's route. `signoff/pending` lists what still
fails, with its figure; `runs/full_pass_2_patch.rst`, `runs/timing_order.rst` and `runs/full_pass_3.rst` give
the details.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.072 ns, WNS >= 0 | +7.1 ps in func and bist, sign-off on the extracted final database (-10.0 ps before the patch stage) | `full_pass_2_patch`, 74eb20f |
| Hold at FF (and SS), every mode | >= 0 | -2.4 ps at FF, -1.4 ps at SS in func and shift (`train_slot` into the trainer's skid entries, 5 endpoints); open | `full_pass_2_patch`, 74eb20f |
| Data-pin slew and load | within the Liberty limits, every mode and corner | none over (two pins 0.5 ps over the 320 ps slew limit at SS before the patch stage) | `full_pass_2_patch`, 74eb20f |
| Clock-path slew | at most 60 ps (SDC and sign-off) | 36.7 ps at SS, every mode (`make check-clocks`) | `full_pass_2` and `full_pass_2_patch`, 74eb20f |
| Port registers near the clock mean | within 53.6 ps | 12.6 ps; register skew 67.3 ps at SS | `full_pass_2` and `full_pass_2_patch`, 74eb20f |
| Cells | about 48,000 | 49,352 after synthesis (sign-off's count); 52,294 in the final layout | `full_pass_2`, c0b62be |
| Starting utilization | 53% | 52.9% of the L at the floorplan; 56.7% in the final layout | `full_pass_1` and `full_pass_2` |
| SLVT share | at most 35% of cells | 0.8% of the final layout | `full_pass_2_patch`, 74eb20f |
| Block lookups per cycle (one training in four cycles) | at least 1.5 | 1.75 | bench `test=workload`, 19ba733 |
| Indirect predictions per cycle | at least 1.0 | 1.0 | bench `test=workload`, 19ba733 |
| Trainings accepted per cycle | at least 0.25 | 0.25 | bench `test=workload`, 19ba733 |
| Fetch to prediction | at most 5 cycles | 4 | bench `test=workload`, 19ba733 |
| BIST, March C-, two backgrounds, 16 macros | under 6,000 cycles | 5,389 | bench `test=flushbist`, 19ba733 |
| BIST on all 16 macros in netlist simulation | passes | passes on the synthesis and final netlists (sign-off gatesim, every bench run) | `full_pass_2` and `full_pass_2_patch`, 74eb20f |
| Scan chains | 8, lengths within 5% | 8 chains of 604 registers; 704-bit shift through each passes on the final netlist | `full_pass_2` and `full_pass_2_patch`, 74eb20f |
| Static IR drop per rail | at most 2% | VDD 1.39%, VSS 1.49% (bump model of the plan; 2.44% on VDD in `full_pass_1`); VDD 1.39% again in `full_pass_2_patch` | `full_pass_2`, c0b62be |
| Update-buffer depth | 8 to 24, 16 planned | 16 | synthesis, 8a5bea1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutant check, 19ba733 |
| Line and branch coverage | 90% | 99.6% of lines, 99.3% of branches | sign-off coverage check, f81db27 |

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
