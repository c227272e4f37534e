"""Copy a SPEF without the D_NET sections of the nets named in a file.

usage: spef_without.py SPEF NETS OUT

The ECO stage reads the start database's extracted parasitics for every net that the change
leaves alone. A frozen net that the patch gives new loads must be estimated from placement
instead, or repair sees only its old wire. Names are compared without their escapes. Every
named net that the SPEF holds is left out, and the count is printed; a net of the file that the
SPEF lacks is new and has nothing to leave out.
"""
import sys

if len(sys.argv) != 4:
    sys.exit("usage: spef_without.py SPEF NETS OUT")
spef_path, nets_path, out_path = sys.argv[1:]
drop = {line.strip().replace("\\", "") for line in open(nets_path) if line.strip()}
names = {}
left_out = 0
sections = 0
skipping = False
in_map = False
with open(spef_path) as spef, open(out_path, "w") as out:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
        if line.startswith("*D_NET"):
            in_map = False
            sections += 1
            key = line.split()[1]
            skipping = names.get(key, key).replace("\\", "") in drop
            if skipping:
                left_out += 1
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
if sections == 0:
    sys.exit(f"spef_without: FAIL, no D_NET section in {spef_path}")
print(f"spef_without: {left_out} of {sections} nets left out, {len(drop)} named")
