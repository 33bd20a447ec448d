import argparse
import math
import sys

LIMIT_PS = 1.0
CHECKS = ("setup", "hold")


def unusable(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read_table(path):
    """Worst slack by (group, check): a float in ps, or None where the mode has no such path."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        unusable(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["group", "check", "slack_ps"]:
        unusable(f"{path} does not begin with the header group, check, slack_ps")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in CHECKS:
            unusable(f"{path} line {number}: {line!r} is not a group, a check (setup or hold) and a slack")
        group, check, text = fields
        if (group, check) in table:
            unusable(f"{path} line {number}: {group} {check} is given twice")
        if text == "none":
            table[group, check] = None
            continue
        try:
            slack = float(text)
        except ValueError:
            slack = math.nan
        if not math.isfinite(slack):
            unusable(f"{path} line {number}: slack {text!r} is neither a number nor none")
        table[group, check] = slack
    if not table:
        unusable(f"{path} holds no slack")
    return table


def show(slack):
    return "none" if slack is None else f"{slack:.2f}"


parser = argparse.ArgumentParser(description="worst port slack of each port group, the design against the views")
parser.add_argument("design")
parser.add_argument("view")
arguments = parser.parse_args()

design = read_table(arguments.design)
view = read_table(arguments.view)
failures = 0
worst = 0.0
print(f"{'group':<20} {'check':<6} {'design':>9} {'view':>9} {'difference':>10}")
for key in list(design) + [key for key in view if key not in design]:
    group, check = key
    if key not in view or key not in design:
        where = arguments.design if key in design else arguments.view
        print(f"FAIL {group} {check} is in {where} only")
        failures += 1
        continue
    design_slack, view_slack = design[key], view[key]
    if design_slack is None or view_slack is None:
        difference = "" if design_slack is view_slack else "path in one only"
        over = design_slack is not view_slack
    else:
        difference = f"{view_slack - design_slack:.2f}"
        worst = max(worst, abs(view_slack - design_slack))
        over = abs(view_slack - design_slack) > LIMIT_PS
    print(f"{group:<20} {check:<6} {show(design_slack):>9} {show(view_slack):>9} {difference:>10}")
    if over:
        print(f"FAIL {group} {check}: {show(view_slack)} in the view, {show(design_slack)} in the design (ps)")
        failures += 1
print(f"port timing: {len(design)} group checks, worst difference {worst:.2f} ps, {failures} over {LIMIT_PS:g} ps "
      f"or in one table only")
sys.exit(1 if failures else 0)
