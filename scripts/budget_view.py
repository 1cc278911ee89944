#!/usr/bin/env python3
"""Write the partition's budget view for the top's flow.

The partition's timing view gives each input the setup constraint of the partition's own paths, which
take far less of the cycle than the input's port budget allows them (r24: data may reach bc_data[152]
201.6 ps after the partition's clock pin sees the capture edge). Repair at the top then leaves the
spine slow. This view is the same Liberty with the setup constraint of every budgeted input raised to
the one that its port budget gives: data must reach the pin within the budget of the partition's mean
register clock arrival, in the top's own analysis, whose setup uncertainty comes off as well:

    setup = period - uncertainty - insertion - budget

where insertion is the partition's mean register insertion from its clock pin at the view's corner.
A constraint that is already tighter stays. Hold constraints, outputs and every other arc are kept.
The top's flow reads this view; its sign-off and flat timing read the partition's real views.

usage: budget_view.py IN.lib OUT.lib CORNER CONFIG SDC

CORNER is slow or fast. The top's flow configuration CONFIG gives PARTITION_INSERTION (slow, then fast),
PARTITION_BUDGET (ps) and PARTITION_BUDGET_INPUTS (name patterns); the functional constraints SDC give
the period of clk and the setup uncertainty. A value that cannot be read stops the script.
"""
import argparse
import fnmatch
import re
import sys


def found(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"budget_view.py: {what} not found")
    return match.group(1).split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("corner", choices=["slow", "fast"])
    parser.add_argument("config")
    parser.add_argument("sdc")
    args = parser.parse_args()
    config = open(args.config).read()
    sdc = open(args.sdc).read()
    insertion = found(r"^export PARTITION_INSERTION\s*=\s*(.+)$", config, "PARTITION_INSERTION")
    if len(insertion) != 2:
        sys.exit("budget_view.py: PARTITION_INSERTION needs a slow and a fast value")
    args.insertion = float(insertion[0 if args.corner == "slow" else 1])
    args.budget = float(found(r"^export PARTITION_BUDGET\s*=\s*(\S+)\s*$", config, "PARTITION_BUDGET")[0])
    args.patterns = found(r"^export PARTITION_BUDGET_INPUTS\s*=\s*(.+)$", config, "PARTITION_BUDGET_INPUTS")
    args.period = float(found(r"^create_clock -name clk -period (\S+)", sdc, "the period of clk")[0])
    args.uncertainty = float(found(r"^set_clock_uncertainty -setup (\S+)", sdc, "the setup uncertainty")[0])
    setup = args.period - args.uncertainty - args.insertion - args.budget

    pin = None
    in_setup = False
    changed = {}
    raised = 0
    out = [f"/* budget view written by scripts/budget_view.py from {args.source}: setup of the inputs "
           f"{' '.join(args.patterns)} at least {setup:.3f} ps (period {args.period:g}, uncertainty "
           f"{args.uncertainty:g}, insertion {args.insertion:g}, budget {args.budget:g}) */\n"]
    with open(args.source) as source:
        for line in source:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match:
                name = match.group(1)
                base = name.split("[")[0]
                pin = name if any(fnmatch.fnmatchcase(base, p) for p in args.patterns) else None
                in_setup = False
            elif pin is not None and re.match(r"\s*timing_type\s*:", line):
                in_setup = re.match(r"\s*timing_type\s*:\s*setup_rising\s*;", line) is not None
            elif pin is not None and in_setup:
                match = re.match(r'(\s*values\(\s*")([-0-9.eE+]+)("\s*\);.*)', line, re.S)
                if match:
                    value = float(match.group(2))
                    if value < setup:
                        raised += 1
                        value = setup
                    changed[pin] = changed.get(pin, 0) + 1
                    line = f"{match.group(1)}{value:.5f}{match.group(3)}"
            out.append(line)

    faults = [f"{name}: {count} setup values, expected 2" for name, count in changed.items() if count != 2]
    if not changed:
        faults.append("no input matched " + " ".join(args.patterns))
    for pattern in args.patterns:
        if not any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for name in changed):
            faults.append(f"no setup constraint found on an input matching {pattern}")
    if faults:
        for fault in faults:
            print(fault, file=sys.stderr)
        sys.exit(1)
    with open(args.target, "w") as target:
        target.writelines(out)
    print(f"{args.target}: {len(changed)} inputs, {raised} of {2 * len(changed)} setup values raised to "
          f"{setup:.1f} ps")


if __name__ == "__main__":
    main()
