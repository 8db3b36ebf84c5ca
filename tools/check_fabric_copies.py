#!/usr/bin/env python3

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="", help="hierarchical name of the fabric, with its dot")
    parser.add_argument("--units", type=int, required=True)
    parser.add_argument("--complete", action="store_true",
                        help="fail on any copy bit that synthesis removed")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL fabric copies: cannot read {args.top} from {args.netlist}: {error}")
        return 1

    # DRIVERS
    flip_flop_q = set()
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            flip_flop_q.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    # COPIES
    pattern = re.compile(r"^" + re.escape(args.prefix) + r"unit\[(\d+)\]\.(request|bus)$")
    owner = {}
    kept = {}
    removed = {}
    failures = []
    seen = set()
    for name, net in module["netnames"].items():
        match = pattern.match(name)
        if not match:
            continue
        unit, kind = int(match.group(1)), match.group(2)
        seen.add((unit, kind))
        for bit in net["bits"]:
            if not isinstance(bit, int) or bit not in flip_flop_q:
                removed[unit] = removed.get(unit, 0) + 1
                continue
            if bit in owner and owner[bit] != unit:
                failures.append(f"{name} shares a flip-flop with unit {owner[bit]}")
            owner[bit] = unit
            kept[unit] = kept.get(unit, 0) + 1

    for unit in range(args.units):
        for kind in ("request", "bus"):
            if (unit, kind) not in seen:
                failures.append(f"{args.prefix}unit[{unit}].{kind} not in the netlist")
        print(f"unit {unit}: {kept.get(unit, 0)} flip-flops of its own, {removed.get(unit, 0)} bits removed")
        if args.complete and removed.get(unit, 0):
            failures.append(f"unit {unit} lost {removed[unit]} copy bits")

    for failure in sorted(set(failures)):
        print(f"FAIL fabric copies: {failure}")
    if failures:
        return 1
    print(f"PASS fabric copies: {args.units} units, {sum(kept.values())} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
