#!/usr/bin/env python3
"""Flow timing against sign-off"""

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"setup": "max", "hold": "min"}
MODES = ("func", "shift")

ENDPOINT_LINE = re.compile(
    r"^(\S+) \(([^)]*)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$")
HEADER_LINE = re.compile(
    r"^(\s*|-+|\s*Required\s+Actual\s*|Endpoint\s+Delay\s+Delay\s+Slack\s*|\S+/\S+ group .*|wrote .*)$")
CORNER_LINE = re.compile(r"^(\w+): ((?:\w+ (?:setup|hold) -?[0-9.]+(?:, )?)+)$")


class GapError(Exception):
    pass


def read_stage_corners(log, stage):
    """Worst slack by (corner, check) from the last corner line of a stage log, in ps."""
    if not log.is_file():
        raise GapError(f"{log} is missing")
    found = None
    for line in log.read_text(errors="replace").splitlines():
        match = CORNER_LINE.match(line.strip())
        if match and match.group(1) == stage:
            found = match.group(2)
    if found is None:
        raise GapError(f"{log} has no line of worst slack by corner for {stage}")
    slacks = {}
    for corner, check, slack in re.findall(r"(\w+) (setup|hold) (-?[0-9.]+)", found):
        slacks[(corner, check)] = float(slack)
    return slacks


def read_report_worst(report):
    """The worst setup and hold slack over all corners from a stage's timing report, in ps."""
    if not report.is_file():
        raise GapError(f"{report} is missing")
    text = report.read_text(errors="replace")
    worst = {}
    for check, side in CHECKS.items():
        match = re.search(rf"^worst slack {side} (-?[0-9.]+)$", text, re.M)
        if not match:
            raise GapError(f"{report} has no 'worst slack {side}' line")
        worst[check] = float(match.group(1))
    return worst


def read_flow_endpoints(path):
    """Slack of every endpoint in a report_checks -format end listing, in ps."""
    if not path.is_file():
        raise GapError(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        match = ENDPOINT_LINE.match(line)
        if match:
            name, slack = match.group(1), float(match.group(5))
            slacks[name] = min(slack, slacks.get(name, slack))
        elif not HEADER_LINE.match(line):
            raise GapError(f"{path}:{number}: unreadable line: {line.strip()}")
    if not slacks:
        raise GapError(f"{path} lists no endpoint")
    return slacks


def read_signoff_endpoints(path, side):
    """Slack and startpoint of every endpoint of the given side in sign-off's facts, in ps."""
    if not path.is_file():
        raise GapError(f"{path} is missing")
    slacks = {}
    starts = {}
    worst = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            worst = float(fields[2]) * 1000.0
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != side:
            continue
        if len(fields) != 7:
            raise GapError(f"{path}:{number}: slack line with {len(fields)} fields")
        name, slack = fields[5], float(fields[4]) * 1000.0
        if name not in slacks or slack < slacks[name]:
            slacks[name] = slack
            starts[name] = fields[6]
    if not slacks or worst is None:
        raise GapError(f"{path} has no {side} slacks")
    return slacks, starts, worst


def signoff_figure(figures, check, mode, corner):
    key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
    if key not in figures:
        raise GapError(f"sign-off's report.json has no {key}")
    return figures[key] * 1000.0


def fmt(value, width=8):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser(description="Print the gap between the flow's timing and sign-off's.")
    parser.add_argument("flow", type=Path, help="flow build folder (reports/, logs/)")
    parser.add_argument("signoff", type=Path, help="sign-off output folder (report.json, timing/)")
    parser.add_argument("--endpoints", help="prefix of the endpoint lists, default FLOW/reports/paths/endpoints")
    parser.add_argument("--count", type=int, default=50, help="worst sign-off endpoints compared (50)")
    parser.add_argument("--near", type=float, default=30.0, help="flow slack in ps under which an endpoint is near (30)")
    parser.add_argument("--rows", type=int, default=10, help="endpoints listed for each check (10)")
    args = parser.parse_args()
    prefix = args.endpoints or str(args.flow / "reports" / "paths" / "endpoints")
    failures = []

    # flow's own reports
    print(f"timing_gap: flow {args.flow}, sign-off {args.signoff}")
    own = {}
    eco = {}
    try:
        own = read_stage_corners(args.flow / "logs" / "final.log", "final")
        worst = read_report_worst(args.flow / "reports" / "13_final_timing.txt")
        for check in CHECKS:
            by_corner = min(slack for (corner, kind), slack in own.items() if kind == check)
            if abs(by_corner - worst[check]) > 0.01:
                raise GapError(f"final.log gives worst {check} {by_corner} ps, 13_final_timing.txt {worst[check]} ps")
        eco = read_stage_corners(args.flow / "logs" / "eco.log", "eco")
    except GapError as error:
        failures.append(str(error))

    # sign-off's figures
    report = args.signoff / "report.json"
    try:
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"timing_gap: FAIL, cannot read {report}: {error}")
        return 1

    # endpoints of both
    compared = {}
    for mode in MODES:
        for corner, short in CORNERS.items():
            for check, side in CHECKS.items():
                try:
                    flow = read_flow_endpoints(Path(f"{prefix}_{mode}_{corner}_{side}.txt"))
                    signoff, starts, _ = read_signoff_endpoints(
                        args.signoff / "timing" / mode / short / "sta.tsv", side)
                    compared[(mode, corner, check)] = (flow, signoff, starts)
                except GapError as error:
                    failures.append(str(error))

    # worst slack
    print()
    print("Worst slack in ps; gap is flow minus sign-off, so a positive gap is the flow's optimism.")
    print(f"{'mode':6} {'corner':7} {'check':6} {'eco':>8} {'final':>8} {'session':>8} {'sign-off':>8} "
          f"{'gap fin':>8} {'gap ses':>8}")
    for mode in MODES:
        for corner, short in CORNERS.items():
            for check in CHECKS:
                final = own.get((corner, check)) if mode == "func" else None
                before = eco.get((corner, check)) if mode == "func" else None
                session = None
                if (mode, corner, check) in compared:
                    session = min(compared[(mode, corner, check)][0].values())
                try:
                    signoff = signoff_figure(figures, check, mode, corner)
                except GapError as error:
                    failures.append(str(error))
                    continue
                gap_final = final - signoff if final is not None else None
                gap_session = session - signoff if session is not None else None
                print(f"{mode:6} {corner + ' ' + short:7} {check:6} {fmt(before)} {fmt(final)} {fmt(session)} "
                      f"{fmt(signoff)} {fmt(gap_final)} {fmt(gap_session)}")

    # same endpoints
    if compared:
        print()
        print(f"Same endpoint, flow session against sign-off, ps: the {args.count} worst at sign-off, and all "
              f"that the flow puts within {args.near:g} ps of failing (near), which repair margins must cover.")
        print(f"{'mode':6} {'corner':7} {'check':6} {'found':>5} {'ports':>5} {'mean':>6} {'most':>6} {'least':>6} "
              f"{'near':>6} {'most':>6} {'p99':>6}")
        for (mode, corner, check), (flow, signoff, starts) in compared.items():
            worst = sorted(signoff, key=signoff.get)[:args.count]
            found = [name for name in worst if name in flow]
            gaps = [flow[name] - signoff[name] for name in found]
            ports = sum(1 for name in found if "/" not in name or "/" not in starts[name])
            near = [flow[name] - signoff[name] for name in signoff if name in flow and flow[name] < args.near]
            missing = len(worst) - len(found)
            if missing:
                failures.append(f"{mode} {corner} {check}: {missing} of sign-off's worst endpoints are not in the flow's list")
            if not gaps:
                continue
            near_p99 = sorted(near)[int(0.99 * (len(near) - 1))] if near else None
            print(f"{mode:6} {corner + ' ' + CORNERS[corner]:7} {check:6} {len(found):5d} {ports:5d} "
                  f"{statistics.mean(gaps):6.1f} {max(gaps):6.1f} {min(gaps):6.1f} {len(near):6d} "
                  f"{fmt(max(near) if near else None, 6)} {fmt(near_p99, 6)}")
        print("(most is the flow's largest optimism, least its largest pessimism; ports counts paths from or to a port)")

        if args.rows > 0:
            for (mode, corner, check), (flow, signoff, starts) in compared.items():
                print()
                print(f"{mode} {corner} {check}: {'sign-off':>8} {'flow':>8} {'gap':>6}  endpoint <- sign-off's startpoint")
                for name in sorted(signoff, key=signoff.get)[:args.rows]:
                    value = flow.get(name)
                    gap = value - signoff[name] if value is not None else None
                    print(f"  {signoff[name]:8.1f} {fmt(value)} {fmt(gap, 6)}  {name} <- {starts[name]}")

    if failures:
        print()
        for failure in failures:
            print(f"timing_gap: MISS, {failure}")
        print("timing_gap: FAIL")
        return 1
    print()
    print("timing_gap: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
