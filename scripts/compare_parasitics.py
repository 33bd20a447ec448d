import os
import random
import sys

import numpy
import odb
from openroad import Design, Tech

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
SAMPLE = 4000
SEED = 1
# a layer enters a fit only where this many sampled nets carry wire on it
LAYER_NETS = 50
# the estimate's lengths are read back by giving one layer 1 fF/um and another 1 kohm/um, every
# other layer and via next to nothing; each pair is (capacitance layer, resistance layer)
PROBES = [("M1", "M2"), ("M3", "M4"), ("M5", "M6"), ("M7", None)]
TINY = 1e-9


def fail(message):
    print(f"compare-parasitics: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# net name to [total capacitance in fF, sum of resistances in ohm]
def read_spef(path):
    cap_scale = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
    res_scale = {"OHM": 1.0, "KOHM": 1e3}
    cap_unit = res_unit = None
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * cap_scale[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * res_scale[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                if cap_unit is None or res_unit is None:
                    fail(f"{path}:{number}: net before the units")
                net = plain(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * cap_unit, 0.0]
                section = "net"
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN", "*INDUC"):
                section = "net"
            elif key == "*END":
                section = None
            elif section == "res":
                if len(words) != 4:
                    fail(f"{path}:{number}: cannot parse the resistor")
                nets[net][1] += float(words[3]) * res_unit
    if not nets:
        fail(f"{path} holds no nets")
    return nets


# routed wire length per layer (um) and via count per cut layer
def routed_lengths(net, dbu):
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                vias["V" + via.getBottomLayer().getName()[1:]] += 1
            elif shape.getTechLayer().getName() in lengths:
                box = shape.getBox()
                lengths[shape.getTechLayer().getName()] += abs(box.dx() - box.dy()) / dbu
    return [lengths[layer] for layer in LAYERS], [vias[cut] for cut in CUTS]


# guide length per layer (um): a guide covers the gcells of one segment, so the length from its
# first gcell centre to its last is the long side less the short one; a box repeated for a
# second via layer counts once
def guide_lengths(net, dbu):
    lengths = dict.fromkeys(LAYERS, 0.0)
    seen = set()
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        box = guide.getBox()
        key = (layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if layer in lengths and key not in seen:
            seen.add(key)
            lengths[layer] += abs(box.dx() - box.dy()) / dbu
    return [lengths[layer] for layer in LAYERS]


def fit(matrix, target, label):
    columns = [j for j in range(matrix.shape[1]) if numpy.count_nonzero(matrix[:, j]) >= LAYER_NETS]
    if not columns:
        fail(f"{label}: no layer has wire on {LAYER_NETS} sampled nets")
    values, _, rank, _ = numpy.linalg.lstsq(matrix[:, columns], target, rcond=None)
    if rank < len(columns):
        fail(f"{label}: the per-layer lengths are rank {rank} of {len(columns)}")
    if (values <= 0).any():
        fail(f"{label}: a fitted value is not positive ({values})")
    full = numpy.full(matrix.shape[1], numpy.nan)
    full[columns] = values
    return full


# the fit on each half of the sample, as the largest change of any value against the whole
def spread(matrix, target, whole, label):
    change = 0.0
    for half in (slice(0, None, 2), slice(1, None, 2)):
        values = fit(matrix[half], target[half], f"{label} (half sample)")
        change = max(change, float(numpy.nanmax(numpy.abs(values / whole - 1))))
    return change


def share(estimate, extracted):
    return float(numpy.sum(estimate) / numpy.sum(extracted))


if len(sys.argv) not in (5, 6):
    sys.exit("usage: openroad -no_init -exit -python scripts/compare_parasitics.py "
             "GRT_ODB ROUTE_ODB SPEF WORK_DIR [LAYER_RC]")
grt_path, route_path, spef_path, work = sys.argv[1:5]
layer_rc = sys.argv[5] if len(sys.argv) == 6 else None
repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.environ.setdefault("FLOW_DIR", os.path.join(repository, "flow"))
os.environ.setdefault("THREADS", "4")
os.environ.setdefault("REPAIR_TNS", "100")
os.environ["CORNER"] = "slow"
sdc = os.environ.get("SDC", os.path.join(repository, "constraints", "alaotra_btb_flow.sdc"))
for path in [grt_path, route_path, spef_path, sdc] + ([layer_rc] if layer_rc else []):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
os.makedirs(work, exist_ok=True)

# flow session on the globally routed database
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
flow = os.environ["FLOW_DIR"]
tcl(f"source {flow}/corner_libraries.tcl")
tcl(f"read_db {{{grt_path}}}")
tcl(f"source {flow}/settings.tcl")
tcl(f"source {flow}/clock_settings.tcl")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {{{sdc}}}")

# the flow's values, in kohm/um and fF/um as set_layer_rc takes them
scene = "[sta::cmd_scene]"
flow_rc = {}
for name in LAYERS + ["M1"]:
    layer = f"[[ord::get_db_tech] findLayer {name}]"
    flow_rc[name] = (float(tcl(f"est::layer_resistance {layer} {scene}")) * 1e-9,
                     float(tcl(f"est::layer_capacitance {layer} {scene}")) * 1e9)
flow_rc["signal"] = (float(tcl(f"est::wire_signal_resistance {scene}")) * 1e-9,
                     float(tcl(f"est::wire_signal_capacitance {scene}")) * 1e9)
flow_rc["clock"] = (float(tcl(f"est::wire_clk_resistance {scene}")) * 1e-9,
                    float(tcl(f"est::wire_clk_capacitance {scene}")) * 1e9)

# estimates with the flow's values, then with the calibrated ones
settings = {"before": []}
if layer_rc:
    settings["after"] = [f"{flow}/settings.tcl", layer_rc, f"{flow}/clock_settings.tcl"]
for label, scripts in settings.items():
    for script in scripts:
        tcl(f"source {{{script}}}")
    tcl(f"estimate_parasitics -global_routing -spef_file {{{work}/grt_{label}.spef}}")
    tcl(f"estimate_parasitics -placement -spef_file {{{work}/placement_{label}.spef}}")

# the estimate's own length per layer
for index, (cap_layer, res_layer) in enumerate(PROBES):
    for name in ["M1"] + LAYERS:
        tcl(f"set_layer_rc -layer {name} -resistance {TINY} -capacitance {TINY}")
    for cut in CUTS:
        tcl(f"set_layer_rc -via {cut} -resistance {TINY}")
    tcl(f"set_layer_rc -layer {cap_layer} -capacitance 1.0")
    if res_layer:
        tcl(f"set_layer_rc -layer {res_layer} -resistance 1.0")
    tcl(f"estimate_parasitics -global_routing -spef_file {{{work}/probe_{index}.spef}}")

grt_block = design.getBlock()
route_db = odb.dbDatabase.create()
if odb.read_db(route_db, route_path) is None:
    fail(f"cannot read {route_path}")
route_block = route_db.getChip().getBlock()
dbu = route_block.getDbUnitsPerMicron()

# the sample: signal nets with a routed wire, and every clock net apart
signal_nets = []
clock_nets = []
for net in route_block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    if net.getSigType() == "CLOCK":
        clock_nets.append(net.getName())
    elif net.getSigType() == "SIGNAL":
        signal_nets.append(net.getName())
signal_nets.sort()
if len(signal_nets) < SAMPLE:
    fail(f"{route_path} has {len(signal_nets)} routed signal nets, fewer than the sample of {SAMPLE}")
sample = {"signal": random.Random(SEED).sample(signal_nets, SAMPLE), "clock": sorted(clock_nets)}

extracted = read_spef(spef_path)
estimates = {(kind, label): read_spef(f"{work}/{kind}_{label}.spef")
             for label in settings for kind in ("grt", "placement")}
probes = [read_spef(f"{work}/probe_{index}.spef") for index in range(len(PROBES))]

# per net: routed, via, guide and estimate lengths, and the extracted and estimated C and R
data = {}
for kind, names in sample.items():
    missing = [name for name in names if plain(name) not in extracted]
    if missing:
        fail(f"{len(missing)} of {len(names)} sampled {kind} nets are not in {spef_path} (first {missing[0]})")
    table = {part: [] for part in ("routed", "vias", "guide", "estimate", "values")}
    for name in names:
        grt_net = grt_block.findNet(name)
        if grt_net is None:
            fail(f"{name} is not in {grt_path}")
        routed, vias = routed_lengths(route_block.findNet(name), dbu)
        table["routed"].append(routed)
        table["vias"].append(vias)
        table["guide"].append(guide_lengths(grt_net, dbu))
        lengths = {}
        for probe, (cap_layer, res_layer) in zip(probes, PROBES):
            if plain(name) not in probe:
                fail(f"{name} has no estimate")
            lengths[cap_layer] = probe[plain(name)][0]
            if res_layer:
                lengths[res_layer] = probe[plain(name)][1] * 1e-3
        table["estimate"].append([lengths[layer] for layer in ["M1"] + LAYERS])
        values = list(extracted[plain(name)])
        for label in settings:
            for estimate in ("grt", "placement"):
                if plain(name) not in estimates[estimate, label]:
                    fail(f"{name} has no {estimate} estimate ({label})")
                values += estimates[estimate, label][plain(name)]
        table["values"].append(values)
    data[kind] = {part: numpy.array(rows) for part, rows in table.items()}

# the probes must add up to the flow's own estimate, or their lengths are not the estimate's
signal = data["signal"]
estimate_m1, estimate_layers = signal["estimate"][:, 0], signal["estimate"][:, 1:]
extracted_cap, extracted_res = signal["values"][:, 0], signal["values"][:, 1]
grt_cap, grt_res = signal["values"][:, 2], signal["values"][:, 3]
place_cap, place_res = signal["values"][:, 4], signal["values"][:, 5]
flow_cap = numpy.array([flow_rc[layer][1] for layer in LAYERS])
flow_res = numpy.array([flow_rc[layer][0] for layer in LAYERS])
rebuilt = estimate_layers @ flow_cap + estimate_m1 * flow_rc["M1"][1]
if abs(share(rebuilt, grt_cap) - 1) > 0.01:
    fail(f"the probed lengths give {share(rebuilt, grt_cap):.3f} of the estimated capacitance")

# fits on the signal sample; the files carry wire capacitance only (PIN_CAP NONE)
routed_cap = fit(signal["routed"], extracted_cap, "capacitance on routed lengths")
routed_res = fit(numpy.hstack([signal["routed"], signal["vias"]]), extracted_res,
                 "resistance on routed lengths and vias")
effective_cap = fit(estimate_layers, extracted_cap, "capacitance on estimate lengths")
# the estimate keeps its own via and pin-stub resistance, and its wires take the rest
other_res = grt_res - estimate_layers @ flow_res * 1e3
effective_res = fit(estimate_layers, extracted_res - other_res, "resistance on estimate lengths")
cap_spread = spread(estimate_layers, extracted_cap, effective_cap, "capacitance")
res_spread = spread(estimate_layers, extracted_res - other_res, effective_res, "resistance")

# placement estimates: one value for every signal wire and one for clock wires, as ratios of sums
clock = data["clock"]
signal_wire = (flow_rc["signal"][0] * share(extracted_res, place_res),
               flow_rc["signal"][1] * share(extracted_cap, place_cap))
clock_wire = (flow_rc["clock"][0] * share(clock["values"][:, 1], clock["values"][:, 5]),
              flow_rc["clock"][1] * share(clock["values"][:, 0], clock["values"][:, 4]))

lines = []
out = lines.append
out(f"sample: {SAMPLE} of {len(signal_nets)} routed signal nets (seed {SEED}); {len(clock_nets)} clock nets apart")
out(f"estimates on {grt_path}, routed wires of {route_path}, extraction {spef_path}")
out("")
out("signal sample, per layer: lengths in um, R in kohm/um, C in fF/um")
out(f"{'layer':5} {'routed':>8} {'guide':>8} {'estimate':>8} {'flow R':>8} {'flow C':>7} "
    f"{'routed R':>8} {'routed C':>8} {'calib R':>8} {'calib C':>8}")
for j, layer in enumerate(LAYERS):
    out(f"{layer:5} {signal['routed'][:, j].sum():8.0f} {signal['guide'][:, j].sum():8.0f} "
        f"{estimate_layers[:, j].sum():8.0f} {flow_rc[layer][0]:8.4f} {flow_rc[layer][1]:7.4f} "
        f"{routed_res[j] * 1e-3:8.4f} {routed_cap[j]:8.4f} {effective_res[j] * 1e-3:8.4f} {effective_cap[j]:8.4f}")
out(f"M1 pin stubs in the estimate: {estimate_m1.sum():.0f} um")
out("routed R, C: extracted totals against routed lengths (R with via counts); calib R, C: against the")
out("estimate's own lengths, with its via and pin-stub resistance kept")
out("vias fitted with the routed lengths (ohm each): "
    + " ".join(f"{cut} {routed_res[len(LAYERS) + k]:.1f}" for k, cut in enumerate(CUTS)
               if not numpy.isnan(routed_res[len(LAYERS) + k])))
out(f"calibrated values on either half of the sample move by at most {100 * cap_spread:.1f}% (C) "
    f"and {100 * res_spread:.1f}% (R)")
out(f"signal wire (placement): flow R {flow_rc['signal'][0]:.4f} C {flow_rc['signal'][1]:.4f}, "
    f"calib R {signal_wire[0]:.4f} C {signal_wire[1]:.4f}")
out(f"clock wire (placement): flow R {flow_rc['clock'][0]:.4f} C {flow_rc['clock'][1]:.4f}, "
    f"calib R {clock_wire[0]:.4f} C {clock_wire[1]:.4f}")
out("")
out("estimate against extraction, sums over the sample (estimate / extracted)")
for kind in ("signal", "clock"):
    values = data[kind]["values"]
    out(f"{kind}: extracted C {values[:, 0].sum():.1f} fF, R {values[:, 1].sum() * 1e-3:.1f} kohm")
    for index, label in enumerate(settings):
        column = 2 + 4 * index
        error = values[:, column] - values[:, 0]
        out(f"  {label:6}: global route C {share(values[:, column], values[:, 0]):.3f} "
            f"R {share(values[:, column + 1], values[:, 1]):.3f}, placement C "
            f"{share(values[:, column + 2], values[:, 0]):.3f} R {share(values[:, column + 3], values[:, 1]):.3f}; "
            f"global route C error per net median {numpy.median(error):+.3f} fF, rms {numpy.sqrt(numpy.mean(error ** 2)):.3f} fF")
    for part in ("routed", "guide"):
        lengths = data[kind][part].sum(axis=0)
        out(f"  {part:8} um " + " ".join(f"{layer} {lengths[j]:.0f}" for j, layer in enumerate(LAYERS)))
    lengths = data[kind]["estimate"].sum(axis=0)
    out(f"  estimate um " + " ".join(f"{layer} {lengths[j]:.0f}" for j, layer in enumerate(["M1"] + LAYERS)))

report = os.path.join(work, "compare_parasitics.rpt")
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"compare-parasitics: pass ({report})")
