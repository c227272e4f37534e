"""Compare a build's views with a release's table in doc/release.rst.

usage: compare_views.py RELEASE FOLDER...

RELEASE is a section title of doc/release.rst, such as "Release 1.1"; its table of views (written
by views_table.py) is read from that section alone. Each FOLDER is a views folder of one build
(build/views, build/views_eco, build/views_1g) and is matched to the table's rows by its name.
A released design stays as released when its netlists, LEF, Liberty and SDC files have the
table's checksums and its GDS and SPEF files the table's sizes (their checksums change with the
date fields that they carry). Each view gets a line; any miss, a missing file or a table without
the folder's rows makes the script exit 1.
"""
import hashlib
import os
import re
import sys

SIZE_ONLY = (".gds", ".spef")
ROW = re.compile(r"^(\S+/\S+)\s+([\d,]+)\s+([0-9a-f]{64})\s*$")

if len(sys.argv) < 3:
    sys.exit("usage: compare_views.py RELEASE FOLDER...")
release, folders = sys.argv[1], sys.argv[2:]
notes = os.path.join(os.path.dirname(__file__), "..", "..", "doc", "release.rst")
lines = open(notes, encoding="utf-8").read().splitlines()
try:
    start = lines.index(release) + 1
except ValueError:
    sys.exit(f"compare_views: FAIL, no section '{release}' in doc/release.rst")
table = {}
for index in range(start + 1, len(lines)):
    # the next section of the same level ends this one
    if re.fullmatch(r"-{4,}", lines[index]) and index > start + 1:
        break
    match = ROW.match(lines[index])
    if match:
        table[match.group(1)] = (int(match.group(2).replace(",", "")), match.group(3))

failures = 0
for folder in folders:
    prefix = os.path.basename(os.path.normpath(folder)) + "/"
    rows = {name: value for name, value in table.items() if name.startswith(prefix)}
    if not rows:
        print(f"compare_views: FAIL, {release} lists no view under {prefix}")
        failures += 1
        continue
    for name, (size, checksum) in sorted(rows.items()):
        path = os.path.join(folder, name[len(prefix):])
        if not os.path.isfile(path):
            print(f"compare_views: FAIL {name}: missing")
            failures += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        actual_size = os.path.getsize(path)
        if name.endswith(SIZE_ONLY):
            good = actual_size == size
            what = f"size {actual_size:,} against {size:,}"
        else:
            good = digest.hexdigest() == checksum and actual_size == size
            what = f"SHA-256 {digest.hexdigest()[:12]} against {checksum[:12]}"
        print(f"compare_views: {'pass' if good else 'FAIL'} {name}: {what}")
        failures += not good
print(f"compare_views: {'PASS' if failures == 0 else 'FAIL'}, {failures} misses against {release}")
sys.exit(1 if failures else 0)
