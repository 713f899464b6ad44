#!/usr/bin/env python3
# Hold gap between the flow's repair session and sign-off

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAST = "fast_1p32V_m40C"
ENDPOINTS_PER_MODE = 12


def fail(message):
    print(f"hold_gap: FAIL, {message}", flush=True)
    sys.exit(1)


# Read the worst endpoints and their slack from a sign-off hold report
def signoff_endpoints(report):
    if not report.is_file():
        fail(f"{report} is missing")
    found = {}
    endpoint = None
    for line in report.read_text().splitlines():
        match = re.match(r"^Endpoint: (\S+)", line)
        if match:
            endpoint = match.group(1)
            continue
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match and endpoint:
            found.setdefault(endpoint, float(match.group(1)))
            endpoint = None
    if not found:
        fail(f"{report} lists no endpoint")
    return sorted(found.items(), key=lambda item: item[1])


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def run_session(label, odb, spef, endpoints, work, threads):
    report = work / f"{label}.tsv"
    env = dict(os.environ, SDC_FUNC=str(ROOT / "constraints/naos_ppe_func.sdc"), GAP_ODB=str(odb), GAP_ENDPOINTS=str(endpoints), GAP_REPORT=str(report),
               FLOW_DIR=str(work), NUM_THREADS=str(threads))
    if spef:
        env["GAP_SPEF"] = str(spef)
    log = work / f"{label}.log"
    print(f"hold_gap: timing {odb.name} ({'extracted' if spef else 'global route estimate'})", flush=True)
    with open(log, "w") as stream:
        return subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                                 str(ROOT / "scripts/hold_gap.tcl")], env=env, stdout=stream,
                                stderr=subprocess.STDOUT), report, log


def read_session(report, log):
    if not report.is_file():
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-10:])
        fail(f"the session wrote no {report.name}, see {log}\n{tail}")
    slack = {}
    for line in report.read_text().splitlines():
        if line.startswith("#"):
            continue
        mode, endpoint, value = line.split("\t")
        slack[(mode, endpoint.replace("\\", ""))] = float(value)
    return slack


def main():
    parser = argparse.ArgumentParser(description="Hold slack of the repair session against sign-off's")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the design")
    parser.add_argument("--flow", required=True, help="flow folder with 5_1_grt.odb, final.odb and final.spef")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    signoff = Path(args.signoff)
    flow = Path(args.flow)

    # List sign-off's worst endpoints in each mode
    rows = []
    for mode in ("func", "shift"):
        ends = signoff_endpoints(signoff / "timing" / mode / FAST / "hold.rpt")[:ENDPOINTS_PER_MODE]
        rows += [(mode, name, slack) for name, slack in ends]
    listing = work / "endpoints.tsv"
    listing.write_text("".join(f"{mode}\t{escape(name)}\n" for mode, name, _ in rows))

    # Time them in the repair's session at global route and on the extracted wires
    sessions = [run_session("grt", flow / "5_1_grt.odb", None, listing, work, args.threads),
                run_session("final", flow / "final.odb", flow / "final.spef", listing, work, args.threads)]
    for process, _, log in sessions:
        if process.wait() != 0:
            fail(f"the session exited with {process.returncode}, see {log}")
    grt = read_session(sessions[0][1], sessions[0][2])
    final = read_session(sessions[1][1], sessions[1][2])

    # Tabulate the gaps
    lines = ["mode\tendpoint\tsignoff_ns\trepair_grt_ns\trepair_final_ns\tgrt_minus_signoff_ps\tfinal_minus_signoff_ps"]
    worst = {}
    for mode, name, slack in rows:
        key = (mode, name)
        if key not in grt or key not in final:
            fail(f"{mode} endpoint {name} was not timed")
        gap_grt = (grt[key] - slack) * 1000
        gap_final = (final[key] - slack) * 1000
        lines.append(f"{mode}\t{name}\t{slack:.4f}\t{grt[key]:.4f}\t{final[key]:.4f}\t{gap_grt:.1f}\t{gap_final:.1f}")
        if mode not in worst or slack < worst[mode][1]:
            worst[mode] = (name, slack, gap_grt, gap_final)
    table = work / "hold_gap.tsv"
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for mode, (name, slack, gap_grt, gap_final) in sorted(worst.items()):
        print(f"hold_gap: {mode} worst sign-off endpoint {name} {slack:+.4f} ns; the repair session read it "
              f"{gap_grt:+.1f} ps kinder at global route and {gap_final:+.1f} ps on the extracted wires")
    print(f"hold_gap: table in {table}")


if __name__ == "__main__":
    main()
