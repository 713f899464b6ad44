#!/usr/bin/env python3
# Copy of an extracted SPEF with every capacitance scaled, as sign-off reads the slow (1.12) and fast
# (0.88) corners from the flow's nominal extraction (the flow's set_rc.tcl takes the same factors)
#
# Usage: scale_spef.py IN.spef OUT.spef FACTOR

import re
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    scaled = 0
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            text = line.rstrip("\n")
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    raise SystemExit(f"scale_spef: FAIL, unparsed line: {text}")
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                text = " ".join(fields)
                scaled += 1
                section = None
            elif text.startswith("*CAP"):
                section = "cap"
            elif text.startswith("*") and not re.match(r"^\*\d", text):
                section = None
            elif section == "cap" and text.strip():
                fields = text.split()
                if len(fields) not in (3, 4):
                    raise SystemExit(f"scale_spef: FAIL, unparsed capacitance line: {text}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                text = " ".join(fields)
            out.write(text + "\n")
    if not scaled:
        raise SystemExit(f"scale_spef: FAIL, no net in {source}")
    print(f"scale_spef: {scaled} nets, capacitance times {factor}")


if __name__ == "__main__":
    main()
