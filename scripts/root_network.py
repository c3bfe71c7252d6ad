# The clock network between the root gate and the group gates, by kind of cell, with each cell's power at the three
# loads of the power-ratio step. Run by `make root-network` (openroad -python); reads the database DB and the
# per-instance power tables that `make power-ratio` writes into POWER (instances_<load>.tsv).
#
# It walks from the root gate's output through buffers and inverters, stops at clock gates (the group gates) and at
# registers and macros, and groups the cells that it passes by the prefix of their name, which tells the step that
# made them (the tree builder's clkbuf and delaybuf, the flow's balance and clkload), and by master. It fails when the
# root gate is missing, when it reaches no group gate, or when a cell on the walk has no row in a power table.
import collections
import csv
import os
import sys

import odb

ROOT = "u_root_gate.u_icg"
LOADS = ("workload", "quarter", "idle")
KINDS = ("delaybuf", "clkbuf", "balance", "clkload", "wire", "max", "clock", "patch", "eco", "split")


def fail(message):
    print(f"root-network: {message}")
    sys.exit(1)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def kind(name):
    for prefix in KINDS:
        if name.startswith(prefix):
            return prefix
    return "other"


def main():
    db_path = os.environ.get("DB")
    power_dir = os.environ.get("POWER")
    if not db_path or not power_dir:
        fail("set DB and POWER")
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    root = block.findInst(ROOT)
    if root is None:
        fail(f"no instance {ROOT}")
    cells, gates, others = [], [], 0
    seen = set()
    queue = [output_net(root)]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName().startswith("ICG"):
                gates.append(inst.getName())
            elif master.isSequential() or master.isBlock():
                others += 1
            else:
                cells.append(inst)
                queue.append(output_net(inst))
    if not gates:
        fail("no group gate below the root gate")
    power = {}
    for load in LOADS:
        path = os.path.join(power_dir, f"instances_{load}.tsv")
        with open(path) as handle:
            power[load] = {row["instance"]: float(row["total_w"]) for row in csv.DictReader(handle, delimiter="\t")}
    groups = collections.defaultdict(lambda: [0] + [0.0] * len(LOADS))
    for inst in cells:
        name = inst.getName()
        entry = groups[(kind(name), inst.getMaster().getName())]
        entry[0] += 1
        for index, load in enumerate(LOADS):
            if name not in power[load]:
                fail(f"{name} has no row in instances_{load}.tsv")
            entry[index + 1] += power[load][name]
    print(f"database {db_path}")
    print(f"below {ROOT}: {len(cells)} buffers and inverters, {len(gates)} clock gates, {others} registers and macros")
    print(f"{'kind':10s} {'master':28s} {'cells':>5s} " + " ".join(f"{load + ' mW':>12s}" for load in LOADS))
    totals = [0.0] * len(LOADS)
    for (name, master), entry in sorted(groups.items(), key=lambda item: -item[1][2]):
        print(f"{name:10s} {master:28s} {entry[0]:5d} " + " ".join(f"{value * 1e3:12.3f}" for value in entry[1:]))
        totals = [total + value for total, value in zip(totals, entry[1:])]
    print(f"{'total':10s} {'':28s} {len(cells):5d} " + " ".join(f"{value * 1e3:12.3f}" for value in totals))


main()
