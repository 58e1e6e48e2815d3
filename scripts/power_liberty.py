#!/usr/bin/env python3
# Cell Liberty for power as sign-off counts it

import re
import sys
from pathlib import Path

# Sign-off's power engine adds an input pin's internal power table without a when condition in
# full, beside the pin's conditioned tables, where the router weighs it as the default for the
# states that no condition covers. On the kit's flip-flops that doubles the clock pin's power.
# Give each such table the condition "1", so that the router counts it in full as well.
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")


def rewrite(lines):
    stack = []
    changed = 0
    for index, line in enumerate(lines):
        match = GROUP.match(line)
        if match:
            stack.append({"kind": match.group(1), "line": index, "when": False, "related": False, "tables": []})
        text = line.strip()
        if stack and stack[-1]["kind"] == "internal_power":
            if text.startswith("when :"):
                stack[-1]["when"] = True
            elif text.startswith("related_pin :"):
                stack[-1]["related"] = True
        for _ in range(line.count("}")):
            if not stack:
                sys.exit(f"power_liberty: unbalanced braces at line {index + 1}")
            group = stack.pop()
            if group["kind"] == "internal_power" and stack and stack[-1]["kind"] == "pin":
                if not group["related"]:
                    stack[-1]["tables"].append(group)
            elif group["kind"] == "pin":
                tables = group["tables"]
                if any(table["when"] for table in tables):
                    for table in tables:
                        if not table["when"]:
                            indent = re.match(r"^(\s*)", lines[table["line"]]).group(1)
                            lines[table["line"]] += f'\n{indent}  when : "1";'
                            changed += 1
    if stack:
        sys.exit("power_liberty: the file ends inside a group")
    return changed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_liberty.py CELLS.lib OUT.lib")
    lines = Path(sys.argv[1]).read_text().split("\n")
    changed = rewrite(lines)
    if changed == 0:
        sys.exit(f"power_liberty: no input pin of {sys.argv[1]} has an unconditioned table beside conditioned ones")
    Path(sys.argv[2]).write_text("\n".join(lines))
    print(f"power_liberty: {changed} unconditioned input pin tables count in full")


if __name__ == "__main__":
    main()
