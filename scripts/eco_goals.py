#!/usr/bin/env python3
"""ECO goals from the start's sign-off"""

import argparse
import json
import math
import re
import sys


def figure_value(figures, name):
    entry = figures.get(name)
    if isinstance(entry, dict):
        entry = entry.get("value")
    if not isinstance(entry, (int, float)):
        sys.exit(f"eco-goals: the start's report has no figure {name}")
    return float(entry)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="report.json of the start's whole sign-off run")
    parser.add_argument("--config", required=True, help="ECO configuration whose goals are renewed")
    parser.add_argument("--slack-allowance", type=float, default=0.0,
                        help="ns by which each slack may fall below the start's, never below zero")
    parser.add_argument("--skew-allowance", type=float, default=0.0,
                        help="ns by which the clock skew may exceed the start's")
    parser.add_argument("--drop-allowance", type=float, default=0.0,
                        help="mV by which the worse rail's peak may exceed the start's, for a logic ECO")
    args = parser.parse_args()

    with open(args.start) as stream:
        report = json.load(stream)
    # An open run counts: its figures are whole, and what failed in it is on the pending list
    if report.get("verdict") not in ("PASS", "OPEN"):
        sys.exit(f"eco-goals: the start's run says {report.get('verdict')}, not PASS or OPEN")
    figures = report.get("figures", {})
    with open(args.config) as stream:
        text = stream.read()

    # Each slack goal keeps the start's figure as its floor
    renewed = 0

    def slack_goal(match):
        nonlocal renewed
        renewed += 1
        # Rounded down, so that a figure equal to the start's passes
        value = math.floor(figure_value(figures, match.group(2)) * 1e6) / 1e6
        value = max(0.0, value - args.slack_allowance)
        return f'{match.group(1)}min = {value:.6f}'

    text = re.sub(r'(figure = "((?:setup|hold)_slack_\w+_ns)"\n)min = [-0-9.]+', slack_goal, text)
    if renewed == 0:
        sys.exit("eco-goals: no slack goal found in the configuration")

    # The clock skew of the level's own tree no worse than at the start
    skew = math.ceil((figure_value(figures, "clock_skew_ns") + args.skew_allowance) * 1e4) / 1e4
    text, count = re.subn(r'(figure = "clock_skew_ns"\n)max = [-0-9.]+', rf'\g<1>max = {skew:.4f}', text)
    if count != 1:
        sys.exit("eco-goals: no clock skew goal found in the configuration")

    # The worse rail's peak lower than the start's (a supply ECO), or no higher (a logic ECO)
    drop = figure_value(figures, "ir_drop_mv")
    lowered, lowered_notes = 0, 0
    text, lowered = re.subn(r'value = "[0-9.]+ - ir_drop_mv"', f'value = "{drop:.3f} - ir_drop_mv"', text)
    text, lowered_notes = re.subn(r"below the start's [0-9.]+ mV", f"below the start's {drop:.3f} mV", text)
    raised_bound = drop + args.drop_allowance
    text, raised = re.subn(r'value = "ir_drop_mv - [0-9.]+"', f'value = "ir_drop_mv - {raised_bound:.3f}"', text)
    text, raised_notes = re.subn(r"no higher than the start's [0-9.]+ mV", f"no higher than the start's {drop:.3f} mV", text)
    if (lowered, lowered_notes, raised, raised_notes) not in ((1, 1, 0, 0), (0, 0, 1, 1)):
        sys.exit("eco-goals: no drop goal found in the configuration")

    with open(args.config, "w") as stream:
        stream.write(text)
    print(f"eco-goals: {renewed} slack goals ({args.slack_allowance:.3f} ns allowed below the start), clock skew {skew:.4f} ns and the start's peak of {drop:.3f} mV "
          f"from {args.start}")


if __name__ == "__main__":
    main()
