#!/usr/bin/env python3
"""Compare a tile's clock latency and port register arrivals with another's.

    check_clock_arrivals.py [--report FILE] OLD.txt NEW.txt

OLD and NEW are scripts/port_clock_arrivals.tcl's tables at one corner.
The check fails if:

- the mean register latency differs by more than 10 ps;
- the spread of register arrivals (skew) grew by more than 5 ps;
- the clock arrival at any port register or port clock gate of OLD differs
  in NEW by more than 2 ps, or the pin is missing in NEW.

Prints the figures and the worst pins, then PASS or FAIL; exits 1 on a
failure and 2 on a table it cannot read.
"""
import argparse
import sys

LATENCY_PS = 10.0
SKEW_GROWTH_PS = 5.0
PORT_PS = 2.0


def read(path):
    latency = None
    pins = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                parts = line.split()
                if parts[0] == "latency" and len(parts) == 5:
                    latency = [float(value) for value in parts[1:]]
                elif len(parts) == 2:
                    pins[parts[0]] = float(parts[1])
                else:
                    print(f"FAIL: {path}:{number}: cannot read: {line.rstrip()}")
                    sys.exit(2)
    except (OSError, ValueError) as error:
        print(f"FAIL: {path}: {error}")
        sys.exit(2)
    if latency is None or not pins:
        print(f"FAIL: {path}: no latency line or no pins")
        sys.exit(2)
    return latency, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report")
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    (old_mean, old_min, old_max, old_spread), old_pins = read(args.old)
    (new_mean, new_min, new_max, new_spread), new_pins = read(args.new)
    lines = [f"clock arrivals of {args.new} against {args.old}"]
    bad = 0
    shift = new_mean - old_mean
    verdict = "ok" if abs(shift) <= LATENCY_PS else "WORSE"
    bad += verdict != "ok"
    lines.append(f"{verdict:5s} mean latency {old_mean:.1f} -> {new_mean:.1f} ps ({shift:+.1f}, limit {LATENCY_PS:.0f})")
    growth = new_spread - old_spread
    verdict = "ok" if growth <= SKEW_GROWTH_PS else "WORSE"
    bad += verdict != "ok"
    lines.append(f"{verdict:5s} skew {old_spread:.1f} -> {new_spread:.1f} ps ({growth:+.1f}, limit +{SKEW_GROWTH_PS:.0f})")
    missing = sorted(set(old_pins) - set(new_pins))
    differences = sorted(((new_pins[pin] - old_pins[pin], pin) for pin in old_pins if pin in new_pins),
                         key=lambda item: -abs(item[0]))
    over = [item for item in differences if abs(item[0]) > PORT_PS]
    verdict = "ok" if not over and not missing else "WORSE"
    bad += verdict != "ok"
    lines.append(f"{verdict:5s} port registers: {len(differences)} compared, {len(over)} beyond {PORT_PS:.0f} ps, "
                 f"{len(missing)} missing; worst {differences[0][0]:+.2f} ps at {differences[0][1]}")
    for difference, pin in over[:10]:
        lines.append(f"      {difference:+7.2f} ps  {pin} ({old_pins[pin]:.1f} -> {new_pins[pin]:.1f})")
    for pin in missing[:10]:
        lines.append(f"      missing  {pin}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    if bad:
        print(f"FAIL: {bad} of 3 clock figures beyond their limits")
        sys.exit(1)
    print("PASS: latency, skew and port register arrivals within their limits")


if __name__ == "__main__":
    main()
