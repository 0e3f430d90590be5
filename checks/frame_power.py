#!/usr/bin/env python3
import argparse
import json
import sys

FRAME_MS = 1000.0 / 30
BUSY_MS = 262 * 1024 * 6 * 8.51e-6


def fail(message):
    print(f"frame power FAILED: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of the sign-off run")
parser.add_argument("idle", help="idle_power.txt of checks/idle_power.sh")
parser.add_argument("--idle-limit-mw", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    busy = float(figures["power_mw"])
    cycles = float(figures["bench_cycles_per_point"])
except (OSError, KeyError, ValueError, TypeError) as error:
    fail(f"no workload power in {args.report}: {error}")

idle = None
try:
    with open(args.idle) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "total_mw":
                idle = float(fields[1])
except (OSError, ValueError) as error:
    fail(f"cannot read {args.idle}: {error}")
if idle is None:
    fail(f"{args.idle} holds no total_mw line")

busy_ms = BUSY_MS * cycles / 6
average = (busy * busy_ms + idle * (FRAME_MS - busy_ms)) / FRAME_MS
lines = [
    f"workload {busy:.3f} mW for {busy_ms:.2f} ms at {cycles:.2f} cycles a point",
    f"idle {idle:.3f} mW for {FRAME_MS - busy_ms:.2f} ms, limit {args.idle_limit_mw:.3f} mW",
    f"frame average {average:.3f} mW over {FRAME_MS:.2f} ms",
]
with open(args.out, "w") as report:
    print("\n".join(lines), file=report)
print("\n".join(f"frame power: {line}" for line in lines))
if idle > args.idle_limit_mw:
    fail(f"idle {idle:.3f} mW is over the limit of {args.idle_limit_mw:.3f} mW")
print("frame power passed")
