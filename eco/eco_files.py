import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_files.py DESIGN ECO_DESIGN BUILD")

design = json.load(open(sys.argv[1]))
eco = json.load(open(sys.argv[2]))
build = sys.argv[3]

# The ECO design differs from the frozen one only in its file lists, its reference model
# and its bench runs
for key in sorted(set(design) | set(eco)):
    if key not in ("files", "bench", "model") and design.get(key) != eco.get(key):
        sys.exit(f"eco-rtl-check: FAIL, {sys.argv[2]} differs from {sys.argv[1]} in {key}")
for key in sorted(set(design["bench"]) | set(eco["bench"])):
    if key not in ("files", "plusargs") and design["bench"].get(key) != eco["bench"].get(key):
        sys.exit(f"eco-rtl-check: FAIL, {sys.argv[2]} differs from {sys.argv[1]} in bench.{key}")

expected = ["build/eco/" + name for name in design["files"]]
if eco["files"] != expected:
    sys.exit(f"eco-rtl-check: FAIL, {sys.argv[2]} must list the frozen files under build/eco/, in the same order")
if eco["bench"]["files"] != ["build/eco/" + name for name in design["bench"]["files"]]:
    sys.exit(f"eco-rtl-check: FAIL, {sys.argv[2]} must list the frozen bench files under build/eco/, in the same order")
if eco["model"] != "build/eco/" + design["model"]:
    sys.exit(f"eco-rtl-check: FAIL, {sys.argv[2]} must name the patched reference model")

print(eco["top"])
print(" ".join(build + name[len("build"):] for name in eco["files"]))
