"""Hold buffers of a level by class, and its scan links by clock leaf.

    openroad -python -exit scripts/hold_classes.py DATABASE
"""

import collections
import re
import sys

import odb


def signal_input(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            return iterm.getNet()
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def is_hold(inst):
    return inst.getName().startswith("hold")


def source(net):
    # driver of a net, looking back through hold buffers
    for depth in range(200):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            return net.getBTerms()[0] if net.getBTerms() else None
        if not is_hold(driver.getInst()):
            return driver
        net = signal_input(driver.getInst())
    raise RuntimeError("hold buffer chain longer than 200")


def sinks(net, depth=0):
    # loads of a net, looking forward through hold buffers
    found = list(net.getBTerms())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_hold(inst) and depth < 200:
            forward = output_net(inst)
            if forward is not None:
                found += sinks(forward, depth + 1)
            continue
        found.append(iterm)
    return found


def clock_group(block, net_name, cache):
    if net_name in cache:
        return cache[net_name]
    net = block.findNet(net_name)
    group = "port"
    for depth in range(30):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            group = "gate:" + inst.getName()
            break
        if not re.match(r"^(BUF|INV|HB)", master):
            group = "driver:" + inst.getName()
            break
        net = inst.findITerm("A").getNet()
    cache[net_name] = group
    return group


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()

    classes = collections.Counter()
    for inst in block.getInsts():
        if not is_hold(inst):
            continue
        start = source(signal_input(inst))
        if isinstance(start, odb.dbBTerm) or re.match(r"^input[0-9]+$", start.getInst().getName()):
            origin = "port input"
        elif start is not None and start.getInst().getMaster().isBlock():
            origin = "block output"
        else:
            origin = "register or logic"
        kinds = set()
        for load in sinks(output_net(inst)):
            if isinstance(load, odb.dbBTerm):
                kinds.add("port output")
            elif load.getInst().getMaster().isBlock():
                kinds.add("block input")
            elif load.getMTerm().getName() == "SI":
                kinds.add("scan input")
            else:
                kinds.add("data input")
        classes[origin + " to " + " and ".join(sorted(kinds))] += 1
    print(f"hold buffers: {sum(classes.values())}")
    for name, count in classes.most_common():
        print(f"  {count:6d}  {name}")

    links = collections.Counter()
    buffers = collections.Counter()
    cache = {}
    for inst in block.getInsts():
        scan_input = inst.findITerm("SI")
        if scan_input is None or scan_input.getNet() is None:
            continue
        net = scan_input.getNet()
        count = 0
        start = None
        while True:
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                break
            if is_hold(driver.getInst()):
                count += 1
                net = signal_input(driver.getInst())
                continue
            start = driver.getInst()
            break
        if start is None or start.findITerm("CLK") is None:
            kind = "from no register"
        else:
            launch = start.findITerm("CLK").getNet().getName()
            capture = inst.findITerm("CLK").getNet().getName()
            if launch == capture:
                kind = "same leaf"
            elif clock_group(block, launch, cache) == clock_group(block, capture, cache):
                kind = "same gate or root, other leaf"
            else:
                kind = "other gate or root"
        links[(kind, count > 0)] += 1
        buffers[kind] += count
    print("scan links:")
    for kind in ("same leaf", "same gate or root, other leaf", "other gate or root", "from no register"):
        print(f"  {kind:32s} {links[(kind, False)] + links[(kind, True)]:6d} links, "
              f"{links[(kind, True)]:6d} with hold buffers, {buffers[kind]:6d} buffers")


main()
