#!/usr/bin/env python3
"""Compare the wire lengths of the frozen and ECO layouts, net by net."""

import csv
import statistics
import sys


def read_lengths(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "drt:":
                lengths[fields[1].replace("\\", "")] = float(fields[2])
    if not lengths:
        sys.exit(f"FAIL: eco_wires: {path} lists no net")
    return lengths


def read_nets(path):
    with open(path) as stream:
        return {row["net"]: row for row in csv.DictReader(stream, delimiter="\t")}


def read_registers(path):
    places = {}
    with open(path) as stream:
        for line in stream:
            name, x, y = line.rstrip("\n").split("\t")
            places[name] = (float(x), float(y))
    return places


def group_of(row):
    driver = row["driver"]
    if row["kind"] != "signal":
        return row["kind"]
    if "channel_words" in driver:
        return "snapshot words"
    if "u_channels" in driver:
        return "count registers"
    if driver.startswith("eco_") or "_eco_" in driver:
        return "new gates"
    return "repair buffers and others"


def main():
    frozen_prefix, eco_prefix = sys.argv[1], sys.argv[2]
    frozen = read_lengths(frozen_prefix + ".lengths")
    eco = read_lengths(eco_prefix + ".lengths")
    eco_nets = read_nets(eco_prefix + ".nets")
    registers = read_registers(eco_prefix + ".registers")

    kept = [name for name in eco if name in frozen and abs(eco[name] - frozen[name]) < 0.005]
    rerouted = [name for name in eco if name in frozen and name not in kept]
    removed = [name for name in frozen if name not in eco]
    new = [name for name in eco if name not in frozen]

    print(f"{'':40s} {'nets':>8s} {'frozen um':>12s} {'ECO um':>12s}")
    print(f"{'all routed nets':40s} {len(eco):8d} {sum(frozen.values()):12.0f} {sum(eco.values()):12.0f}")
    print(f"{'frozen nets with their own wires':40s} {len(kept):8d} {sum(frozen[n] for n in kept):12.0f} {sum(eco[n] for n in kept):12.0f}")
    print(f"{'frozen nets routed anew':40s} {len(rerouted):8d} {sum(frozen[n] for n in rerouted):12.0f} {sum(eco[n] for n in rerouted):12.0f}")
    print(f"{'frozen nets removed':40s} {len(removed):8d} {sum(frozen[n] for n in removed):12.0f} {0:12.0f}")
    groups = {}
    for name in new:
        row = eco_nets.get(name)
        group = group_of(row) if row else "unknown"
        groups.setdefault(group, []).append(name)
    for group, names in sorted(groups.items()):
        print(f"{'new nets, ' + group:40s} {len(names):8d} {0:12.0f} {sum(eco[n] for n in names):12.0f}")

    # How far the snapshot words lie from the APB read registers
    prdata = [place for name, place in registers.items() if name.startswith("u_regs.u_apb.apb_prdata")]
    words = [place for name, place in registers.items() if name.startswith("u_regs.channel_words")]
    if not prdata or not words:
        sys.exit("FAIL: eco_wires: the ECO layout lacks the APB read registers or the snapshot words")
    middle_x = statistics.mean(x for x, _ in prdata)
    middle_y = statistics.mean(y for _, y in prdata)
    distances = [abs(x - middle_x) + abs(y - middle_y) for x, y in words]
    print(f"snapshot words: {len(words)}, from the APB read registers' middle mean {statistics.mean(distances):.1f} um, "
          f"largest {max(distances):.1f} um")


if __name__ == "__main__":
    main()
