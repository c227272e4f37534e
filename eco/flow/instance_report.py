import sys

if len(sys.argv) < 4:
    sys.exit("usage: instance_report.py START FINAL NETS...")


def instances(path):
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I":
            found[fields[1]] = (fields[2], fields[3], int(fields[4]), int(fields[5]))
    if not found:
        sys.exit(f"instance_report: FAIL, no instance in {path}")
    return found


# Pins of the spare cells, by instance
def spare_pins(path):
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "P" and fields[1].startswith("spare_"):
            found.setdefault(fields[1], {})[fields[2]] = fields[4]
    return found


start = instances(sys.argv[1])
final = instances(sys.argv[2])
nets = set()
for path in sys.argv[3:]:
    nets.update(line.strip() for line in open(path) if line.strip())

# The databases are in nanometres (1000 units a micron)
rows = []
counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
fill = {"added": 0, "removed": 0}
for name in sorted(set(start) | set(final)):
    before = start.get(name)
    after = final.get(name)
    kind = (after or before)[1]
    if before and after and before[0] == after[0] and before[2:] == after[2:]:
        continue
    if kind == "fill":
        if not before:
            fill["added"] += 1
        elif not after:
            fill["removed"] += 1
        continue
    # A start cell that was resized and also moved counts as both
    if not before:
        changes = ["added"]
    elif not after:
        changes = ["removed"]
    else:
        changes = (["resized"] if before[0] != after[0] else []) + (["moved"] if before[2:] != after[2:] else [])
    for change in changes:
        counts[change] += 1
    master, _, x, y = after or before
    rows.append(f"{name}\t{master}\t{' and '.join(changes)}\t{x / 1000:.3f}\t{y / 1000:.3f}")

print("instance\tcell\tchange\tx_um\ty_um")
print("\n".join(rows))
print("# summary")
print(f"# cells_added\t{counts['added']}")
print(f"# cells_removed\t{counts['removed']}")
print(f"# cells_resized\t{counts['resized']}")
print(f"# cells_moved\t{counts['moved']}")
print(f"# nets_rerouted\t{len(nets)}")
print(f"# fill_added\t{fill['added']}")
print(f"# fill_removed\t{fill['removed']}")

# A spare counts as used once any pin of it is off its cluster's tie net
spares_start = spare_pins(sys.argv[1])
spares_final = spare_pins(sys.argv[2])
used = 0
for name, pins in spares_final.items():
    tie = "spare_" + name.split("_")[1] + "_lo"
    if any(net not in ("", tie) for net in pins.values()) or pins != spares_start.get(name):
        used += 1
changed = sum(1 for row in rows if row.startswith("spare_"))
print(f"# spares_start\t{len(spares_start)}")
print(f"# spares_final\t{len(spares_final)}")
print(f"# spares_used\t{used}")
print(f"# spares_changed\t{changed}")
