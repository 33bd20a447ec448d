# Alaotra-BTB

Alaotra-BTB is the branch target buffer and indirect target predictor of a mobile CPU core's fetch pipeline.
Every 933 MHz cycle it looks up the 32-byte block at the fetch address and the block after it, and returns a
predicted branch for each four cycles later. The BTB holds 2,048 entries and the overflow target array another
2,048 for polymorphic indirect branches, in sixteen 256x64 SRAMs. Training arrives from the branch unit and is
applied through a 16-entry update buffer that forwards pending writes to every read. An AHB-Lite slave on the
fabric clock holds the enables, flush and memory BIST control. The block is one flat ASAP7 layout on an
L-shaped outline, with March C- BIST on every macro and eight scan chains.

![placed layout](runs/place.png)

The block is **not signed off**. The RTL, testbench, protocol models, constraints and the flow through
detailed placement are in place and meet their placement targets. The clock tree, routing, GDS and the full
sign-off run are still open, and so is the mutant bar (25 of 30 caught).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.072 ns, WNS >= 0 | WNS -28.4 ps after placement (estimate, ideal clocks) | `place_restructured`, fbc31df |
| Hold at FF | >= 0 | not yet measured | |
| Cells | about 48,000 | 47,448 after synthesis | `place_restructured`, fbc31df |
| Starting utilization | 53% | 53.5% at the floorplan, 56.1% after placement | `pnr_place`, `place_restructured` |
| SLVT share | at most 35% of cells | 0.6% | `place_restructured`, fbc31df |
| Block lookups per cycle (one training in four cycles) | at least 1.5 | 1.75 | bench `test=workload`, 700fb01 |
| Indirect predictions per cycle | at least 1.0 | 1.0 | bench `test=workload`, 700fb01 |
| Trainings accepted per cycle | at least 0.25 | 0.25 | bench `test=workload`, 700fb01 |
| Fetch to prediction | at most 5 cycles | 4 | bench `test=workload`, 700fb01 |
| BIST, March C-, two backgrounds, 16 macros | under 6,000 cycles | 5,389 | bench `test=flushbist`, 700fb01 |
| Scan chains | 8, lengths within 5% | 8 chains of 600 or 601 registers | `place_restructured`, fbc31df |
| Static IR drop per rail | at most 2% | not yet measured | |
| Update-buffer depth | 8 to 24, 16 planned | 16 | synthesis, fbc31df |

Figures that rest on the SRAM Liberty, which has a typical corner only, are estimates. `runs/` holds the run
table and a record of each run that decided something.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` needs rumur from
Debian's packages.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, synthesis and the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make sim` | every bench run under Verilator |
| `make sim-icarus` | the four-state reset check under Icarus |
| `make model` | the two Murphi models of the update path (outside CI) |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stage by stage, each rerun only when its inputs change |
| `make check-floorplan`, `make check-slvt` | the project's own checks of the placed design |

Build products go to `build/`, which is never committed.

## Documents

- `doc/plan.rst`: the design specification, with the pipeline, budgets, floorplan and clocking.
- `doc/interface.rst`: the ports, the register map, pin order and every collision seen at the ports.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the plan review's findings and the runs that cover them.
- `doc/protocol_models.rst`: the Murphi models of the update path and their results.
