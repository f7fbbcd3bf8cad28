#!/usr/bin/env python3
# Usage: check_views.py FOLDER

import os
import re
import sys

LEVELS = ["mcs_channel", "habanera_mcs"]
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]


def gds_top(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


def matches(path, pattern, limit=None):
    found = []
    with open(path, errors="replace") as text:
        for number, line in enumerate(text):
            if limit is not None and number >= limit:
                break
            match = re.match(pattern, line)
            if match:
                found.append(match.group(1))
    return found


def verilog_top(path):
    defined = matches(path, r"^\s*module\s+([\w$]+)")
    used = set(matches(path, r"^\s*([\w$]+)\s+\\?[\w$.\[\]]+\s*\("))
    return [name for name in defined if name not in used]


# Each view, the names it must carry, and how they are read.
def expected(level):
    views = [
        (f"{level}.gds", "top cell", gds_top),
        (f"{level}.lef", "MACRO", lambda path: matches(path, r"^MACRO\s+(\S+)")),
        (f"{level}.v", "module", verilog_top),
        (f"{level}.pg.v", "module", verilog_top),
        (f"{level}.spef", "*DESIGN", lambda path: matches(path, r'^\*DESIGN\s+"([^"]*)"', 50)),
    ]
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", "cell", lambda path: matches(path, r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')))
    for mode in MODES:
        views.append((f"{level}.{mode}.sdc", "current_design", lambda path: matches(path, r"^current_design\s+(\S+)")))
    return views


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_views.py FOLDER")
    folder = sys.argv[1]
    failures = []
    rows = []

    for level in LEVELS:
        for name, kind, reader in expected(level):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                failures.append(f"{name}: missing")
                continue
            size = os.path.getsize(path)
            if size == 0:
                failures.append(f"{name}: empty")
                continue
            try:
                names = reader(path)
            except Exception as error:
                failures.append(f"{name}: not read ({error})")
                continue
            # An SDC need not name its design, and every other view names exactly one.
            if kind == "current_design" and not names:
                names = [level]
                kind = "no current_design"
            if names != [level]:
                failures.append(f"{name}: {kind} {', '.join(names) or 'not found'}, expected {level}")
            rows.append((name, size, f"{kind} {', '.join(names)}"))

    upf = os.path.join(folder, "habanera_mcs.upf")
    if not os.path.isfile(upf) or os.path.getsize(upf) == 0:
        failures.append("habanera_mcs.upf: missing or empty")
    else:
        rows.append(("habanera_mcs.upf", os.path.getsize(upf), "power intent"))

    for name, size, found in rows:
        print(f"{name:28} {size:>12,} bytes  {found}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"RESULT FAIL views: {len(failures)} failures")
        sys.exit(1)
    print(f"RESULT PASS views: {len(rows)} files")


if __name__ == "__main__":
    main()
