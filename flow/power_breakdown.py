#!/usr/bin/env python3
"""Power of a sign-off run by group, and each bank's share of cycles with an access."""
import argparse
import collections
import json
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
BANK_PIN = re.compile(r"^(u_solver\.u_xbar\.\S+\.u_bank)\.u_ram\.ce_in$")


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_solver" and len(parts) > 2:
        return parts[1]
    return parts[0] if len(parts) > 1 else "top and repair"


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "banks", "banks"
    if cell.startswith("ICG"):
        return "clock gates", "clock gates"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree buffers", "clock tree buffers"
    if REGISTER.match(cell):
        return "registers", unit_of(name)
    if cell.startswith(("TAP", "FILLER", "DECAP")):
        return "fill", "fill"
    return "logic", unit_of(name)


def read_instances(path):
    groups = collections.defaultdict(float)
    units = collections.defaultdict(float)
    counts = collections.Counter()
    banks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_breakdown: {path} has no instance table header")
        total_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_breakdown: unparsed line in {path}: {line.strip()}")
            name, cell = fields[0], fields[1]
            watts = float(fields[total_column])
            group, unit = group_of(name, cell)
            groups[group] += watts
            units[(group, unit)] += watts
            counts[(group, unit)] += 1
            if group == "banks":
                banks[name.rsplit(".u_ram", 1)[0]] = watts
    return groups, units, counts, banks


def read_access_shares(path):
    shares = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line.strip())
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            bank = BANK_PIN.match(pin)
            if bank:
                shares[bank.group(1)] = float(match.group(3))
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder, such as build/signoff/ifs")
    parser.add_argument("--macro-mw", type=float, default=1.2, help="power that the specification adds per bank")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    groups, units, counts, banks = read_instances(f"{args.run}/power/instances.tsv")
    shares = read_access_shares(f"{args.run}/activity/activity.tcl")
    if len(banks) != 20 or set(shares) != set(banks):
        sys.exit(f"power_breakdown: {len(banks)} banks in the power table, {len(shares)} with an access share")

    added = args.macro_mw * len(banks)
    print(f"run {args.run}: power {figures['power_mw']:.2f} mW, macro {figures['macro_power_mw']:.2f}, "
          f"internal {figures['internal_power_mw']:.2f}, switching {figures['switching_power_mw']:.2f}, "
          f"leakage {figures['leakage_power_mw']:.2f}, clock {figures['clock_power_mw']:.2f}, "
          f"sequential {figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}")
    print(f"{'group':<22} {'unit':<14} {'cells':>7} {'mW':>8}")
    print(f"{'banks, specification':<22} {'':<14} {len(banks):>7} {added:>8.2f}")
    for (group, unit), watts in sorted(units.items(), key=lambda item: -item[1]):
        if watts * 1e3 >= 0.01:
            print(f"{group:<22} {unit:<14} {counts[(group, unit)]:>7} {watts * 1e3:>8.2f}")
    print(f"sum of instances {sum(groups.values()) * 1e3:.2f} mW, with the specification's banks "
          f"{sum(groups.values()) * 1e3 + added:.2f} mW")
    print(f"{'bank':<52} {'mW':>6} {'access':>8}")
    for name in sorted(banks):
        print(f"{name:<52} {banks[name] * 1e3:>6.3f} {shares[name] * 100:>7.2f}%")


if __name__ == "__main__":
    main()
