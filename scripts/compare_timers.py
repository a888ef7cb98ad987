#!/usr/bin/env python3
# ============================================================================
# compare_timers.py : flow against sign-off slack at the worst endpoints
# ============================================================================
import argparse
import sys

# Sign-off's check names and the flow's, by the flow's check
CHECKS = {
    "setup": {"setup", "output setup", "recovery"},
    "hold": {"hold", "output hold", "removal"},
}


def read_flow(path):
    """Slack by check, corner and endpoint pin from the flow's list."""
    slacks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in CHECKS:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            check, corner, pin, slack = fields
            slacks.setdefault((check, corner), {})[pin] = float(slack)
    return slacks


def read_signoff(path, check):
    """Worst slack by endpoint pin of one check from sign-off's table."""
    slacks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: cannot read a slack line")
            if fields[2] not in CHECKS[check]:
                continue
            pin, slack = fields[5], float(fields[4])
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise ValueError(f"{path}: no {check} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's endpoint list")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of one mode")
    parser.add_argument("--level", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--limit", type=float, default=0.05)
    args = parser.parse_args()

    flow = read_flow(args.flow)
    corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
    rows = []
    missing = 0
    for check, corner in (("setup", "slow"), ("hold", "fast"), ("hold", "slow")):
        signoff = read_signoff(f"{args.signoff}/{corners[corner]}/sta.tsv", check)
        flow_slacks = flow.get((check, corner), {})
        if not flow_slacks:
            raise ValueError(f"{args.flow}: no {check} slack at {corner}")
        for pin in sorted(signoff, key=signoff.get)[:args.count]:
            if pin not in flow_slacks:
                missing += 1
                rows.append((check, corner, pin, None, signoff[pin]))
            else:
                rows.append((check, corner, pin, flow_slacks[pin], signoff[pin]))

    over = 0
    print(f"{args.level}: flow against sign-off slack (ns), {args.count} worst sign-off endpoints a check")
    print(f"{'check':6} {'corner':6} {'flow':>8} {'signoff':>8} {'diff':>8}  endpoint")
    for check, corner, pin, flow_slack, signoff_slack in rows:
        if flow_slack is None:
            print(f"{check:6} {corner:6} {'absent':>8} {signoff_slack:8.3f} {'':>8}  {pin}")
            continue
        difference = flow_slack - signoff_slack
        mark = "  over" if abs(difference) > args.limit else ""
        over += abs(difference) > args.limit
        print(f"{check:6} {corner:6} {flow_slack:8.3f} {signoff_slack:8.3f} {difference:8.3f}  {pin}{mark}")
    print(f"{args.level}: {len(rows)} endpoints, {over} apart by more than {args.limit} ns, "
          f"{missing} not in the flow's list")
    return 1 if missing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"compare_timers: {error}", file=sys.stderr)
        sys.exit(1)
