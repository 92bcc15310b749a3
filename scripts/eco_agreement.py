#!/usr/bin/env python3
# ==============================================================================
# eco_agreement.py : the routed repair's slack against sign-off's, endpoint by endpoint
# ==============================================================================
"""Compares the slack that the routed repair (flow/common/eco.tcl) read at its
end with the slack that a sign-off run reported for the same endpoints.

The repair writes its worst endpoints of each scene (reports/6_2_eco_endpoints.tsv:
scene, check, endpoint, slack). A sign-off run writes, for each mode and
corner, the worst slack of every endpoint (timing/MODE/CORNER/sta.tsv, rows
'slack max|min CHECK PORT SLACK ENDPOINT STARTPOINT'). For each scene and
check the report gives the repair's worst endpoints with sign-off's slack
beside them, sign-off's worst endpoints with the repair's slack where the
repair listed them, and the worst residual (repair minus sign-off; positive
where the repair reads better than sign-off).

It judges nothing: it stops with exit 1 where an input is missing or a line
cannot be read, and otherwise writes the report.
"""

import argparse
import glob
import os
import sys

SCENES = {
    "slow": ("func", "slow"), "fast": ("func", "fast"),
    "capture_slow": ("capture", "slow"), "capture_fast": ("capture", "fast"),
    "shift_slow": ("shift", "slow"), "shift_fast": ("shift", "fast"),
    "mbist_slow": ("mbist", "slow"), "mbist_fast": ("mbist", "fast"),
}
SIDE = {"setup": "max", "hold": "min"}


def fail(message):
    print(f"eco_agreement: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_eco(path):
    if not os.path.isfile(path):
        fail(f"no endpoint list {path}")
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[0] not in SCENES or fields[1] not in SIDE:
                fail(f"{path}:{number}: cannot read '{line}'")
            try:
                slack = float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[3]}' is no number")
            key = (fields[0], fields[1])
            endpoint = clean(fields[2])
            # an endpoint in several path groups keeps its worst slack
            entries = table.setdefault(key, {})
            entries[endpoint] = min(slack, entries.get(endpoint, slack))
    if not table:
        fail(f"{path} lists no endpoint")
    return table


def read_signoff(timing_dir, mode, corner, side):
    found = glob.glob(os.path.join(timing_dir, mode, f"{corner}_*", "sta.tsv"))
    if len(found) != 1:
        fail(f"expected one sta.tsv for {mode} at {corner} under {timing_dir}, found {len(found)}")
    slacks = {}
    with open(found[0]) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{found[0]}:{number}: cannot read the slack row")
            if fields[1] != side:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{found[0]}:{number}: slack '{fields[4]}' is no number")
            endpoint = clean(fields[5])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"{found[0]} holds no {side} slack")
    return slacks, found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--eco", required=True, help="the repair's endpoint list")
    parser.add_argument("--signoff", required=True, help="a sign-off run's timing folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    eco = read_eco(args.eco)
    lines = [f"# The routed repair's slack against sign-off's (eco_agreement.py), ns",
             f"# repair: {args.eco}", f"# sign-off: {args.signoff}", ""]
    summary = []
    for (scene, check) in sorted(eco):
        mode, corner = SCENES[scene]
        signoff, source = read_signoff(args.signoff, mode, corner, SIDE[check])
        listed = eco[(scene, check)]
        eco_worst = sorted(listed.items(), key=lambda item: item[1])[: args.count]
        signoff_worst = sorted(signoff.items(), key=lambda item: item[1])[: args.count]
        eco_last = max(listed.values())

        residuals = []
        lines.append(f"## {scene} {check} ({mode}, {corner})")
        lines.append(f"{'Endpoint (repair worst)':70s} {'Repair':>8s} {'Sign-off':>9s} {'Diff':>7s}")
        for endpoint, slack in eco_worst:
            if endpoint not in signoff:
                fail(f"sign-off has no {check} slack for {endpoint} ({source})")
            residuals.append(slack - signoff[endpoint])
            lines.append(f"{endpoint[:70]:70s} {slack:8.3f} {signoff[endpoint]:9.3f} {slack - signoff[endpoint]:+7.3f}")
        lines.append(f"{'Endpoint (sign-off worst)':70s} {'Repair':>8s} {'Sign-off':>9s} {'Diff':>7s}")
        for endpoint, slack in signoff_worst:
            if endpoint in listed:
                residuals.append(listed[endpoint] - slack)
                lines.append(f"{endpoint[:70]:70s} {listed[endpoint]:8.3f} {slack:9.3f} {listed[endpoint] - slack:+7.3f}")
            else:
                lines.append(f"{endpoint[:70]:70s} {'>' + format(eco_last, '.3f'):>8s} {slack:9.3f} {'':>7s}")
        worst_residual = max(residuals)
        summary.append((scene, check, eco_worst[0][1], signoff_worst[0][1], worst_residual,
                        sum(residuals) / len(residuals), len(residuals)))
        lines.append("")

    head = [f"{'Scene':14s} {'Check':6s} {'Repair worst':>12s} {'Sign-off worst':>14s} {'Worst residual':>14s} {'Mean residual':>13s} {'Pairs':>5s}"]
    for scene, check, eco_min, signoff_min, worst, mean, pairs in summary:
        head.append(f"{scene:14s} {check:6s} {eco_min:12.3f} {signoff_min:14.3f} {worst:+14.3f} {mean:+13.3f} {pairs:5d}")
    text = "\n".join(lines[:4] + head + [""] + lines[4:]) + "\n"
    with open(args.output, "w") as stream:
        stream.write(text)
    print("\n".join(head))


if __name__ == "__main__":
    main()
