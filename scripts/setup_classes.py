"""Sort the failing setup endpoints of a JSON path report (scripts/setup_paths.tcl) by the plan's
pipeline stage and unit, and give each class its count, worst slack and the make-up of its worst path:
logic depth, cell and wire delay, the largest fanout, the clock skew that the path pays, hold buffers
and threshold flavours on it. The cause named for a class is read from those figures by the rules
below; they point at where to look and do not replace reading the paths.

usage: python3 scripts/setup_classes.py REPORT.json [OUT.rst] [--title TEXT]
Exits 1 when an endpoint falls in no class, 2 when the report cannot be read.
"""
import argparse
import collections
import json
import re
import sys

# (class, stage, start pattern, end pattern), first match wins; patterns are matched against the
# names with bus indices and the pin removed
CLASSES = (
    ("crossings", "clk and hclk", r"^u_ahb\.|^bist_start$", r"^u_ahb\."),
    ("BIST controller", "BIST", r"^u_mbist\.", r"^u_mbist\."),
    ("fetch-address input stage", "L0", r"^(fetch_|rst_n$)", r"^u_index\.|^u_arbiter\."),
    ("training input stage", "T0", r"^train_", r"."),
    ("trainer to update buffer", "T3 push", r"^u_(trainer|cmp_even|cmp_odd|ota_cmp|ub|region)\.",
     r"^u_ub\.|^u_ota_cmp\.age_word"),
    ("update-buffer forward match", "L1", r".", r"^u_forward\."),
    ("macro address fanout and BIST muxes", "L1", r".", r"u_collar\.|/(addr_in|wd_in|ce_in|we_in|w_mask_in)"),
    ("tag carry and folds", "L1", r"^u_index\.", r"^u_index\."),
    ("bank read with compare, select and forward", "L2",
     r"u_macro/rd_out|^u_arbiter\.|^u_index\.|^u_forward\.|^u_trainer\.",
     r"^u_(cmp_even|cmp_odd|ota_cmp)\."),
    ("region expansion and override", "L3", r"^u_(cmp_even|cmp_odd|ota_cmp|region|predict)\.", r"^u_(predict|region)\."),
    ("prediction outputs", "out", r".", r"^pred_"),
    ("scan and status outputs", "out", r".", r"^(scan_out|bist_done|bist_fail)"),
    ("flush, initialisation and BIST into the trainer and update buffer", "T1 probe", r"^u_(flush|mbist)\.",
     r"^u_trainer\.|^u_ub\.|^train_ready$"),
    ("trainer probe issue", "T1 probe", r"^u_(trainer|ub|index)\.", r"^u_(trainer|arbiter|index)\.|^train_ready$"),
    ("update-buffer drain", "drain", r"^u_(ub|cmp_even|cmp_odd)\.", r"^u_ub\.|^scan_out"),
)


def plain(name):
    name = re.sub(r"\$[^/]*", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"/[A-Za-z_]+$", "", name) if "u_macro/" not in name else name


def classify(start, end):
    for name, stage, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, plain(start)) and re.search(end_pattern, plain(end)):
            return name, stage
    return None


def make_up(check):
    """Figures of one path: cell and wire delay, depth, fanout, skew, hold buffers, flavours."""
    points = check["source_path"]
    cell = wire = 0.0
    depth = 0
    fanout = 0
    holds = 0
    flavours = collections.Counter()
    macro = False
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if after.get("instance") and after.get("instance") == before.get("instance"):
            cell += step
            depth += 1
            flavours[re.sub(r".*_ASAP7_75t_", "", after["cell"])] += 1
            if after["instance"].startswith("hold"):
                holds += 1
            if after["cell"].startswith("fakeram"):
                macro = True
        else:
            wire += step
        fanout = max(fanout, before.get("fanout", 0) or 0)
    if points and points[0].get("cell", "").startswith("fakeram"):
        macro = True
    # the skew the path pays: a later launch or an earlier capture, less the common path's credit;
    # a port's launch is its budget against the reference register, and an ideal clock (a path of the
    # port and the pin alone) has no tree, so neither has any here
    launch = check.get("source_clock_path") or []
    capture = check.get("target_clock_path") or []
    propagated = len(launch) > 2 and len(capture) > 2
    skew = (launch[-1]["arrival"] - capture[-1]["arrival"] - check.get("crpr", 0.0)) if propagated else 0.0
    return {"cell": cell * 1e12, "wire": wire * 1e12, "depth": depth, "fanout": fanout, "holds": holds,
            "flavours": dict(flavours), "macro": macro, "skew": skew * 1e12, "slack": check["slack"] * 1e12,
            "start": check["startpoint"], "end": check["endpoint"], "check": check}


def cause(figures):
    """The figure that stands out on a worst path, by these rules, in this order."""
    reasons = []
    if figures["holds"]:
        reasons.append(f"{figures['holds']} hold buffer(s) on the path")
    if figures["skew"] > 25:
        reasons.append(f"clock arrival ({figures['skew']:.0f} ps later launch or earlier capture)")
    if figures["wire"] > 0.3 * (figures["wire"] + figures["cell"]):
        reasons.append(f"wire length ({figures['wire']:.0f} ps of wire)")
    if figures["fanout"] >= 24:
        reasons.append(f"fanout ({figures['fanout']})")
    if figures["macro"]:
        reasons.append("macro access")
    if figures["depth"] >= 14:
        reasons.append(f"logic depth ({figures['depth']} cells)")
    slow = sum(count for flavour, count in figures["flavours"].items() if flavour == "R")
    if slow and slow >= figures["depth"] / 2:
        reasons.append(f"threshold flavour ({slow} of {figures['depth']} cells RVT)")
    return "; ".join(reasons) or "logic depth"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--title", default="")
    parser.add_argument("--paths", action="store_true", help="list the worst path of each class, pin by pin")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as handle:
            text = handle.read()
        checks = json.loads(text[text.index('{"checks"'):])["checks"]
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {arguments.report}: {error}")
        sys.exit(2)
    classes = collections.defaultdict(list)
    unclassed = []
    for check in checks:
        found = classify(check["startpoint"], check["endpoint"])
        if found is None:
            unclassed.append(check)
        else:
            classes[found].append(make_up(check))
    order = [name for name, *_ in CLASSES]
    lines = []
    title = arguments.title or f"Failing setup endpoints of {arguments.report}"
    lines += [title, "=" * len(title), "",
              f"{len(checks)} failing endpoints, worst path of each; generated by scripts/setup_classes.py.", ""]
    rows = []
    for (name, stage), paths in sorted(classes.items(), key=lambda item: order.index(item[0][0])):
        worst = min(paths, key=lambda figures: figures["slack"])
        rows.append((name, stage, str(len(paths)), f"{worst['slack']:.1f}",
                     f"{worst['depth']} / {worst['cell']:.0f} / {worst['wire']:.0f} / {worst['skew']:.0f}",
                     cause(worst), f"{plain(worst['start'])} to {plain(worst['end'])}"))
    header = ("Class", "Stage", "Endpoints", "Worst (ps)", "Depth / cell / wire / skew (ps)", "Cause (worst path)",
              "Worst path")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    if arguments.paths:
        for (name, stage), paths in sorted(classes.items(), key=lambda item: order.index(item[0][0])):
            worst = min(paths, key=lambda figures: figures["slack"])
            check = worst["check"]
            lines += ["", f"{name} ({stage}), slack {worst['slack']:.1f} ps", "", "::", ""]
            launch = (check.get("source_clock_path") or [{}])[-1].get("arrival")
            capture = (check.get("target_clock_path") or [{}])[-1].get("arrival")
            if len(check.get("source_clock_path") or []) > 2 and len(check.get("target_clock_path") or []) > 2:
                lines.append(f"  launch clock {launch * 1e12:.1f} ps, capture clock {capture * 1e12:.1f} ps, "
                             f"credit {check.get('crpr', 0) * 1e12:.1f} ps")
            previous = None
            for point in check["source_path"]:
                step = (point["arrival"] - previous) * 1e12 if previous is not None else 0.0
                previous = point["arrival"]
                fanout = f" fanout {point['fanout']}" if point.get("fanout") else ""
                lines.append(f"  {step:6.1f} {point['arrival'] * 1e12:7.1f}  {point['pin']} ({point.get('cell', '')})"
                             f"{fanout}")
            lines.append(f"  required {check['required_time'] * 1e12:.1f}, setup {check.get('margin', 0) * 1e12:.1f}")
    for check in unclassed:
        lines.append(f"FAIL no class for {check['startpoint']} to {check['endpoint']}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    sys.exit(1 if unclassed else 0)


if __name__ == "__main__":
    main()
