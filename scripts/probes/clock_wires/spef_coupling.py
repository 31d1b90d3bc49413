#!/usr/bin/env python3
# One net's ground and coupling capacitance in two SPEF files, and the neighbours whose coupling changed
#   scripts/probes/clock_wires/spef_coupling.py NET before.spef after.spef [least change in fF, 0.02]
import collections
import re
import sys

FEMTOFARADS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def plain(name):
    return name.replace("\\", "")


def node_net(node, names):
    key = node.split(":")[0]
    return plain(names.get(key, key))


def read(path, wanted):
    names = {}
    nets = set()
    drivers = collections.defaultdict(list)
    scale = 1.0
    net = None
    section = None
    found = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * FEMTOFARADS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = plain(names.get(key, key))
                nets.add(net)
                section = None
                if net == wanted:
                    found = {"total": float(total) * scale, "ground": 0.0, "resistance": 0.0,
                             "coupling": collections.Counter()}
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
            elif section == "conn":
                # driver pins are outputs (*I ... O) and input ports (*P ... I)
                fields = line.split()
                if len(fields) >= 3 and (fields[0], fields[2]) in (("*I", "O"), ("*P", "I")):
                    key, _, pin = fields[1].rpartition(":")
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else "port"
                    pin_name = f"{plain(names.get(key, key))}/{pin}" if key else plain(names.get(pin, pin))
                    drivers[net].append(f"{pin_name} ({cell})")
            elif section in ("cap", "res") and net == wanted:
                fields = line.split()
                if section == "cap" and len(fields) == 3:
                    found["ground"] += float(fields[2]) * scale
                elif section == "cap" and len(fields) == 4:
                    first, second = node_net(fields[1], names), node_net(fields[2], names)
                    found["coupling"][second if first == wanted else first] += float(fields[3]) * scale
                elif section == "res" and len(fields) == 4:
                    found["resistance"] += float(fields[3])
    if found is None:
        sys.exit(f"spef_coupling: no net {wanted} in {path}")
    return found, nets, drivers


wanted = plain(sys.argv[1])
least = float(sys.argv[4]) if len(sys.argv) > 4 else 0.02
before, nets_before, drivers_before = read(sys.argv[2], wanted)
after, _, drivers_after = read(sys.argv[3], wanted)

for label, value in (("before", before), ("after", after)):
    print(f"spef_coupling: {label:6} total {value['total']:.2f} fF, ground {value['ground']:.2f} fF, "
          f"coupling {sum(value['coupling'].values()):.2f} fF, resistance {value['resistance']:.1f} ohm")

changes = []
for other in set(before["coupling"]) | set(after["coupling"]):
    old = before["coupling"].get(other, 0.0)
    new = after["coupling"].get(other, 0.0)
    if round(new - old, 3):
        changes.append((new - old, other, old, new))
changes.sort(reverse=True)
shown = [change for change in changes if abs(change[0]) >= least]
rises = [change[0] for change in changes if change[0] > 0]
falls = [change[0] for change in changes if change[0] < 0]

print(f"spef_coupling: {len(changes)} neighbours changed, {len(rises)} rose by {sum(rises):.3f} fF, "
      f"{len(falls)} fell by {-sum(falls):.3f} fF, {len(shown)} listed (change of {least} fF or more)")
print(f"spef_coupling: {'neighbour':40} {'before':>7} {'after':>7} {'change':>7} {'new':>4}  driver")
for delta, other, old, new in shown:
    driver = ", ".join(drivers_after.get(other) or drivers_before.get(other) or ["none"])
    created = "no" if other in nets_before else "yes"
    print(f"spef_coupling: {other:40} {old:7.3f} {new:7.3f} {delta:+7.3f} {created:>4}  {driver}")
