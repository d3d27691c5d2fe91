"""Manifest of the hand-off views.

Lists every file of the views folder with what it is, its corner or mode, its
size and SHA-256, and the run and commit that made it, in MANIFEST.txt of
that folder. Fails on a missing view, on a file it cannot describe, and
outside a git checkout.
"""

import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys

# (pattern, what it is, corner or mode). Every pattern must match a file.
VIEWS = [
    ("loddon_itr.gds", "GDS of the block, standard cells and SRAM macros merged", "-"),
    ("loddon_itr.lef", "LEF abstract: pins, supply pins on M9, obstructions; M7 obstructions are the routed "
                       "shapes, so every reserved track stays open", "-"),
    ("loddon_itr.v", "final netlist of the routed database, without tap and filler cells", "-"),
    ("loddon_itr.spef", "parasitics extracted from the routed database by the flow's extraction rules", "every corner"),
    ("loddon_itr_slow.lib", "timing model, block insertion delay in its arcs, no port drivers", "SS 0.63 V 100 C, func"),
    ("loddon_itr_typical.lib", "timing model, block insertion delay in its arcs, no port drivers", "TT 0.70 V 25 C, func"),
    ("loddon_itr_fast.lib", "timing model, block insertion delay in its arcs, no port drivers", "FF 0.77 V 0 C, func"),
    ("slow_clock_arrival.txt", "mean rising clock arrival at the registers, from the clock ports", "SS, func"),
    ("typical_clock_arrival.txt", "mean rising clock arrival at the registers, from the clock ports", "TT, func"),
    ("fast_clock_arrival.txt", "mean rising clock arrival at the registers, from the clock ports", "FF, func"),
    ("constraints/func.sdc", "constraints of the functional mode", "func"),
    ("constraints/shift.sdc", "constraints of scan shift", "shift"),
    ("constraints/interfaces.tcl", "port budgets, drivers, loads and derates that both modes read", "func, shift"),
    ("reports/reserved_tracks.rpt", "reserved M7 tracks: shapes checked in the routed database and in the LEF "
                                    "abstract, and the count on or beside a reserved track", "-"),
    ("reports/round_loop_slack.rpt", "worst setup slack of each lane's state-to-state round loop, "
                                     "with its path and the exceptions that cover it", "SS, func"),
    ("reports/port_models.rpt", "each port group's setup and hold requirement or clock-to-output delay "
                                "from the SS and FF models, beside its budget", "SS and FF, func"),
    ("work/abstract_merged.lef", "OpenROAD's own abstract, whose merged M7 obstructions cover reserved tracks "
                                 "(fails the reserved-track check); kept for comparison, not for use", "-"),
    ("work/port_models.rst", "the port table of reports/port_models.rpt for the integration notes", "SS and FF, func"),
    ("work/*.log", "log of a view session or report script", "-"),
]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views")
    parser.add_argument("--run", required=True, help="the run that made the views")
    return parser.parse_args()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"views_manifest: no git commit: {error}")
    return head + (" with uncommitted changes" if changed else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    args = arguments()
    files = []
    for folder, _, names in os.walk(args.views):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), args.views)
            if path != "MANIFEST.txt":
                files.append(path)
    files.sort()
    rows = []
    used = set()
    for path in files:
        match = next((entry for entry in VIEWS if fnmatch.fnmatch(path, entry[0])), None)
        if match is None:
            sys.exit(f"views_manifest: no description for {path}")
        used.add(match[0])
        full = os.path.join(args.views, path)
        rows.append((path, os.path.getsize(full), digest(full)[:16], match[1], match[2]))
    missing = [entry[0] for entry in VIEWS if entry[0] not in used]
    if missing:
        sys.exit(f"views_manifest: missing {', '.join(missing)}")

    lines = ["HAND-OFF VIEWS OF loddon_itr",
             f"run          {args.run}",
             f"commit       {commit()}",
             "sha256       first 16 hex digits of each file's SHA-256",
             ""]
    width = max(len(row[0]) for row in rows)
    for path, size, sha, what, corner in rows:
        lines.append(f"{path:<{width}}  {size:>10}  {sha}  {corner:<24}  {what}")
    with open(os.path.join(args.views, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
