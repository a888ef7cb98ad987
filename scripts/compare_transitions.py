#!/usr/bin/env python3
# ============================================================================
# compare_transitions.py : flow against sign-off transitions at worst pins
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
MODES = ("func", "shift")
SLOW = "slow_1p08V_125C"

# Sign-off's report gives six decimals, so a reading that agrees with it
# is within rounding of it.
AGREEMENT_NS = 0.001

REPORT_LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)\s*$")


def read_report(path):
    """Pins of sign-off's max_slew.rpt in its order, each with its limit,
    transition, slack and verdict. The first is the worst pin of all."""
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such report")
    pins = []
    with open(path) as source:
        for line in source:
            match = REPORT_LINE.match(line)
            if match:
                pin, limit, slew, slack, verdict = match.groups()
                pins.append((pin, float(limit), float(slew), float(slack), verdict))
    if not pins:
        raise ValueError(f"{path}: lists no pin")
    return pins


def read_reading(path):
    """A timer's transitions, worst first, as (pin, limit, slew, slack),
    and the records of its nets, wires and vias by kind."""
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such reading")
    slews = []
    records = {"net": [], "pin": [], "wire": [], "via": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if fields and fields[0] == "slew" and len(fields) == 5:
                slews.append((fields[1], *map(float, fields[2:])))
            elif fields and fields[0] in records:
                records[fields[0]].append(fields[1:])
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not slews:
        raise ValueError(f"{path}: no transition")
    return slews, records


def read_signoff(run, mode, corner, libraries, output, log, threads, pins=None):
    """Sign-off's reading of one mode and corner, made again with the open
    timer from the run's own database, parasitics and constraints."""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    environment = dict(os.environ, TRANSITION_RUN=run, TRANSITION_MODE=mode, TRANSITION_CORNER=corner,
                       TRANSITION_LIBRARIES=" ".join(libraries), TRANSITION_FILE=output,
                       TRANSITION_PINS=pins or "")
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as sink:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads),
                                 os.path.join(SCRIPTS, "transitions_signoff.tcl")],
                                env=environment, stdout=sink, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(output):
        with open(log) as source:
            errors = [line.strip() for line in source if line.startswith(("Error", "[ERROR"))]
        raise ValueError(f"sign-off reading of {mode} {corner} failed: {'; '.join(errors[-2:]) or 'no output'} "
                         f"(log {log})")
    return read_reading(output)


def check_agreement(report, slews, label):
    """Faults where the reading differs from sign-off's report: a listed pin
    that it lacks or reads apart, or a different worst slack. The worst
    slack covers the port pins, whose loads are misread in the wrong units."""
    faults = []
    reading = {pin: (slew, slack) for pin, limit, slew, slack in slews}
    for pin, limit, slew, slack, verdict in report:
        if pin not in reading:
            faults.append(f"{label}: {pin} of the report is not in the reading")
        elif abs(reading[pin][0] - slew) > AGREEMENT_NS:
            faults.append(f"{label}: {pin} reads {reading[pin][0]:.6f} ns, the report {slew:.6f} ns")
    if abs(slews[0][3] - report[0][3]) > AGREEMENT_NS:
        faults.append(f"{label}: the worst slack reads {slews[0][3]:.6f} ns at {slews[0][0]}, "
                      f"the report {report[0][3]:.6f} ns at {report[0][0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Transitions of the flow against sign-off's at "
                                     "sign-off's worst pins of each mode.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's run folder of the level")
    parser.add_argument("--flow", required=True,
                        help="the level's build folder, with the flow's transitions_flow_MODE.txt")
    parser.add_argument("--libraries", nargs="*", default=[],
                        help="folders whose Liberty files stand in for those of the same name")
    parser.add_argument("--corner", default=SLOW)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--limit", type=float, default=0.03)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    faults = []
    for mode in MODES:
        label = f"{args.level} {mode}"
        try:
            report = read_report(os.path.join(args.signoff, "timing", mode, args.corner, "max_slew.rpt"))
            signoff, _ = read_signoff(args.signoff, mode, args.corner, args.libraries,
                                      os.path.join(args.flow, f"transitions_signoff_{mode}.txt"),
                                      os.path.join(args.flow, "logs", f"transitions_signoff_{mode}.log"),
                                      args.threads)
            flow, _ = read_reading(os.path.join(args.flow, f"transitions_flow_{mode}.txt"))
        except (OSError, ValueError) as error:
            faults.append(f"{label}: {error}")
            print(f"{label}: no table\n")
            continue
        disagreements = check_agreement(report, signoff, label)
        faults += disagreements
        flow_slews = {pin: slew for pin, limit, slew, slack in flow}

        print(f"{label}, {args.corner}: sign-off against flow transition (ns) at the {args.count} worst "
              f"sign-off pins")
        print(f"{'limit':>6} {'signoff':>8} {'flow':>8} {'diff':>8}  pin")
        apart = 0
        missing = 0
        for pin, limit, slew, slack in signoff[:args.count]:
            if pin not in flow_slews:
                missing += 1
                faults.append(f"{label}: {pin} is not in the flow's reading")
                print(f"{limit:6.3f} {slew:8.3f} {'absent':>8} {'':>8}  {pin}")
                continue
            difference = flow_slews[pin] - slew
            mark = "  over" if abs(difference) > args.limit else ""
            apart += abs(difference) > args.limit
            print(f"{limit:6.3f} {slew:8.3f} {flow_slews[pin]:8.3f} {difference:8.3f}  {pin}{mark}")
        print(f"{label}: {min(args.count, len(signoff))} pins, {apart} apart by more than {args.limit} ns, "
              f"{missing} not in the flow's reading; sign-off's report of {len(report)} lines "
              f"{'reproduced' if not disagreements else 'NOT reproduced'} within {AGREEMENT_NS} ns")
        print()

    for fault in faults:
        print(f"compare_transitions: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
