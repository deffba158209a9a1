#!/usr/bin/env python3
# ============================================================================
# hold_scaling.py : hold misses by class with clock latencies scaled
# ============================================================================

import json
import sys

CLOCK_TO_Q_FF_PS = 33.0


def load(path):
    text = open(path).read()
    if '{"checks"' not in text:
        sys.exit(f"hold_scaling: no checks in {path}")
    return json.loads(text[text.index('{"checks"'):])["checks"]


def rows(checks):
    found = []
    for check in checks:
        source = check["source_path"]
        if check["endpoint"].endswith("/SI"):
            kind = "scan_input"
        elif "/" not in source[0]["pin"]:
            kind = "input_port"
        else:
            kind = "register"

        # A register path starts at the flip-flop's output, so its clock
        # arrival is that time less the clock-to-output delay.
        launch = source[0]["arrival"] * 1e12
        if kind != "input_port":
            launch -= CLOCK_TO_Q_FF_PS
        capture = check["target_clock_path"][-1]["arrival"] * 1e12 if check["target_clock_path"] else 0.0
        found.append((kind, check["slack"] * 1e12, launch, capture, check["crpr"] * 1e12))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: hold_scaling.py PATHS.json RATIO [RATIO ...]")
    paths = rows(load(sys.argv[1]))
    print(f"{'ratio':>6} {'class':<12} {'paths':>6} {'misses':>7} {'worst_ps':>9}")
    for ratio in (float(value) for value in sys.argv[2:]):
        for kind in ("input_port", "register", "scan_input"):
            # Every clock latency, and so the derates and the pessimism
            # removal on it, scales with the ratio; data delays stay.
            slacks = [slack + (1 - ratio) * (capture - launch + crpr)
                      for name, slack, launch, capture, crpr in paths if name == kind]
            misses = [slack for slack in slacks if slack < 0]
            worst = min(misses) if misses else 0.0
            print(f"{ratio:6.3f} {kind:<12} {len(slacks):6d} {len(misses):7d} {worst:9.1f}")


main()
