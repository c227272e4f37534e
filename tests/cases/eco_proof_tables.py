"""Write three small connection tables for cone_diff.py: a frozen netlist, its start
database (the same) and a new netlist, in the folder given.

Register r1 gets a new D. Its new cone holds two nets that match frozen nets on every
random pattern:
- near: an AND of 20 inputs b0..b19, against the frozen AND of a0..a19. Both are 0 on all
  8,192 patterns, but they differ, so the proof must refuse the pair.
- same: OR2(c0, c1), against the frozen NAND2 of the two inverted inputs. They are equal, so
  the proof must allow the reuse.

usage: eco_proof_tables.py FOLDER
"""
import os
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def and20(prefix, rows, name):
    for group in range(4):
        cell = f"{name}_and5_{group}"
        rows.append(("I", cell, "AND5x1_ASAP7_75t_L", "cell", "0", "0"))
        for pin, bit in zip("ABCDE", range(group * 5, group * 5 + 5)):
            rows.append(("P", cell, pin, "INPUT", f"{prefix}{bit}"))
        rows.append(("P", cell, "Y", "OUTPUT", f"{name}_g{group}"))
    rows.append(("I", f"{name}_and4", "AND4x1_ASAP7_75t_L", "cell", "0", "0"))
    for pin, group in zip("ABCD", range(4)):
        rows.append(("P", f"{name}_and4", pin, "INPUT", f"{name}_g{group}"))
    rows.append(("P", f"{name}_and4", "Y", "OUTPUT", name))


def common(rows, d_net):
    for prefix in "abc":
        for bit in range(20 if prefix != "c" else 2):
            rows.append(("B", f"{prefix}{bit}", "INPUT", f"{prefix}{bit}"))
    rows.append(("B", "clk", "INPUT", "clk"))
    rows.append(("B", "y", "OUTPUT", "q"))
    rows.append(("I", "r1", "DFFHQNx1_ASAP7_75t_L", "cell", "0", "0"))
    rows.append(("P", "r1", "D", "INPUT", d_net))
    rows.append(("P", "r1", "CLK", "INPUT", "clk"))
    rows.append(("P", "r1", "QN", "OUTPUT", "q"))


# Frozen: r1.D = far AND (NAND2(~c0, ~c1))
frozen = []
common(frozen, "d_old")
and20("a", frozen, "far")
frozen += [("I", "inv0", "INVx1_ASAP7_75t_L", "cell", "0", "0"), ("P", "inv0", "A", "INPUT", "c0"),
           ("P", "inv0", "Y", "OUTPUT", "nc0"),
           ("I", "inv1", "INVx1_ASAP7_75t_L", "cell", "0", "0"), ("P", "inv1", "A", "INPUT", "c1"),
           ("P", "inv1", "Y", "OUTPUT", "nc1"),
           ("I", "nand", "NAND2x1_ASAP7_75t_L", "cell", "0", "0"), ("P", "nand", "A", "INPUT", "nc0"),
           ("P", "nand", "B", "INPUT", "nc1"), ("P", "nand", "Y", "OUTPUT", "or_old"),
           ("I", "dold", "AND2x2_ASAP7_75t_L", "cell", "0", "0"), ("P", "dold", "A", "INPUT", "far"),
           ("P", "dold", "B", "INPUT", "or_old"), ("P", "dold", "Y", "OUTPUT", "d_old")]

# New: r1.D = XOR2(near, OR2(c0, c1)), a different function at D
new = []
common(new, "d_new")
and20("b", new, "near")
new += [("I", "or2", "OR2x2_ASAP7_75t_L", "cell", "0", "0"), ("P", "or2", "A", "INPUT", "c0"),
        ("P", "or2", "B", "INPUT", "c1"), ("P", "or2", "Y", "OUTPUT", "same"),
        ("I", "dnew", "XOR2x1_ASAP7_75t_L", "cell", "0", "0"), ("P", "dnew", "A", "INPUT", "near"),
        ("P", "dnew", "B", "INPUT", "same"), ("P", "dnew", "Y", "OUTPUT", "d_new")]

for name, rows in (("frozen.tsv", frozen), ("start.tsv", frozen), ("new.tsv", new)):
    with open(os.path.join(folder, name), "w") as file:
        for row in rows:
            file.write("\t".join(row) + "\n")
