#!/usr/bin/env python3
"""Writes the except list of the ECO's [frozen] table from the patch report.

    frozen_except.py PATCH_REPORT OUT_TOML
"""

import sys


def main():
    report, out = sys.argv[1:3]
    removed = []
    for line in open(report):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "removed":
            removed.append(fields[1])
    lines = [
        "# Written by eco/eco1/frozen_except.py from build/sbc_eco1/reports/eco1_patch.txt",
        "# of the trial ECO; run it again when the patch changes.",
        "[frozen]",
        "except = [",
        "  # new leaf buffers and their buffers under the range gates' drivers, which",
        "  # clock the new registers at most eight to a leaf",
        '  "eco1_clk_*",',
        "  # new clock sinks: the older entry and the frame-start flags of each carrier",
        '  "u_write*.range1_*_reg",',
        '  "u_write*.start_between_reg",',
        '  "u_write*.start_since_newest_reg",',
        f"  # cells of the old fan-in cones of the changed endpoints, {len(removed)} in all",
    ]
    lines += [f'  "{name}",' for name in sorted(removed)]
    lines.append("]")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"frozen except: {len(removed)} removed cells")


if __name__ == "__main__":
    main()
