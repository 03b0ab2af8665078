#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_fanout.py  Register fanout in synthesized and placed netlists
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

REGISTER_CELLS = ("DFF", "SDF")
REPEATER_CELLS = ("INV", "BUF", "HB")
REGISTER_OUTPUTS = ("Q", "QN")


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def read_lef_directions(paths):
    directions, macro, pin = defaultdict(dict), None, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1].split("[")[0]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    if not directions:
        sys.exit("check_fanout: no pin directions read from the LEF files")
    return directions


def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, directions):
    text = open(path).read()
    module = re.search(r"^\s*module\s.*?^\s*endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"check_fanout: no module in {path}")
    body = module.group(0)
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit(f"check_fanout: {path} has assign statements, which this reader does not follow")

    ports = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = strip_name(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)

    cells, drivers, sinks = {}, {}, defaultdict(list)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)")
    for cell, name, pins in instance.findall(body):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        name = strip_name(name)
        if cell not in directions:
            sys.exit(f"check_fanout: no LEF view of cell {cell} ({name})")
        cells[name] = cell
        for pin, nets in connection.findall(pins):
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"check_fanout: cell {cell} has no pin {pin} in the LEF views")
            nets = [strip_name(net.strip()) for net in nets.strip("{} ").split(",")] if nets.startswith("{") else [strip_name(nets)]
            for net in nets:
                if not net or re.match(r"\d+'[bh]", net):
                    continue
                if direction == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    for port in ports:
        sinks[port].append(("PIN", port))
    if not cells:
        sys.exit(f"check_fanout: no cell instances read from {path}")
    return cells, drivers, sinks


def read_def(path, directions):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        sys.exit(f"check_fanout: {path} has no COMPONENTS or NETS section")
    cells = {}
    for name, cell in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        cells[name.replace("\\", "")] = cell
    drivers, sinks = {}, defaultdict(list)
    for statement in nets.group(1).split(";"):
        head = statement.split("+")[0]
        match = re.match(r"\s*- (\S+)", head)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            owner = owner.replace("\\", "")
            if owner == "PIN":
                sinks[net].append(("PIN", pin))
                continue
            cell = cells.get(owner)
            if cell is None:
                sys.exit(f"check_fanout: net {net} names an unknown instance {owner}")
            direction = directions.get(cell, {}).get(pin.split("[")[0])
            if direction is None:
                sys.exit(f"check_fanout: cell {cell} has no pin {pin} in the LEF views")
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                sinks[net].append((owner, pin))
    return cells, drivers, sinks


# ------------------------------------------------------------------------------
# Registers with a reset in the RTL
# ------------------------------------------------------------------------------

# The synthesis tool writes no list of the registers with a reset, so the
# open synthesis tool reads the RTL for it (tools/README.rst).
def reset_registers(sources, top):
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "rtl.json")
        script = (f"read_slang --ignore-assertions {' '.join(sources)} --top {top}; "
                  f"proc; flatten; opt; write_json {netlist}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode or not os.path.exists(netlist):
            sys.exit(f"check_fanout: reading the RTL failed\n{result.stderr[-2000:]}")
        design = json.load(open(netlist))["modules"][top]
    reset_bits = set()
    for cell in design["cells"].values():
        if cell["type"].startswith(("$sdff", "$sdffe", "$sdffce", "$adff", "$aldff", "$dffsr")):
            reset_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    if not reset_bits:
        sys.exit("check_fanout: no register with a reset found in the RTL")
    names = set()
    for name, net in design["netnames"].items():
        if not net.get("hide_name") and reset_bits.intersection(net["bits"]):
            names.add(register_base(name))
    return names


def register_base(name):
    name = strip_name(name).split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# Loads behind inverters and buffers count as loads of the register.
def loads(net, cells, drivers, sinks, seen):
    count = 0
    for owner, pin in sinks.get(net, []):
        cell = cells.get(owner, "")
        if owner != "PIN" and cell.startswith(REPEATER_CELLS):
            out_net = repeater_outputs.get(owner)
            if out_net and out_net not in seen:
                seen.add(out_net)
                count += loads(out_net, cells, drivers, sinks, seen)
            continue
        count += 1
    return count


repeater_outputs = {}


def register_fanout(cells, drivers, sinks, logical):
    repeater_outputs.clear()
    for net, (owner, _) in drivers.items():
        if cells.get(owner, "").startswith(REPEATER_CELLS):
            repeater_outputs[owner] = net
    fanout = {}
    for net, (owner, pin) in drivers.items():
        if pin in REGISTER_OUTPUTS and cells.get(owner, "").startswith(REGISTER_CELLS):
            direct = len(sinks.get(net, []))
            fanout[owner] = (direct, loads(net, cells, drivers, sinks, {net}) if logical else direct)
    return fanout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--def", dest="placed", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", default=(os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split())
    parser.add_argument("--rtl", nargs="+", help="RTL sources, to tell registers with a reset apart")
    parser.add_argument("--top", default=os.environ.get("DESIGN_TOP", "sdm"))
    parser.add_argument("--control", nargs="*", default=[], help="patterns of further control registers")
    parser.add_argument("--max", type=int, default=16)
    parser.add_argument("--list", type=int, default=20, help="registers listed by fanout")
    args = parser.parse_args()

    if not args.lef:
        sys.exit("check_fanout: no LEF files (set CELL_LEFS and MACRO_LEFS or give --lef)")
    directions = read_lef_directions(args.lef)
    cells, drivers, sinks = read_verilog(args.netlist, directions)
    synthesized = register_fanout(cells, drivers, sinks, logical=True)
    if not synthesized:
        sys.exit(f"check_fanout: no register outputs found in {args.netlist}")

    placed = {}
    if args.placed:
        cells, drivers, sinks = read_def(args.placed, directions)
        placed = register_fanout(cells, drivers, sinks, logical=False)
        if not placed:
            sys.exit(f"check_fanout: no register outputs found in {args.placed}")

    # Registers with a reset hold valid bits and control state, the rest are datapath.
    control = reset_registers(args.rtl, args.top) if args.rtl else set()

    def is_control(name):
        return register_base(name) in control or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.control)

    datapath = [name for name in synthesized if not is_control(name)]
    print(f"Registers: {len(synthesized)} synthesized ({len(datapath)} datapath), {len(placed) or '-'} placed")
    print(f"{'Register':<56} {'Kind':<8} {'Net':>5} {'Logical':>8} {'Placed':>7}")
    ranked = sorted(synthesized.items(), key=lambda item: (-item[1][1], item[0]))

    # A register drives the pins on its own output net. With a layout, that net
    # is judged as placed, where buffers and clones share out the logical
    # loads; without one, the logical loads of the synthesized netlist are.
    if placed:
        over = [(name, value) for name, value in ranked
                if not is_control(name) and name in placed and placed[name][0] > args.max]
        judged = "placed loads"
    else:
        over = [(name, value) for name, value in ranked if value[1] > args.max and not is_control(name)]
        judged = "logical loads"
    shown = over + [item for item in ranked[:args.list] if item not in over]
    for name, (direct, logical) in shown:
        kind = "control" if is_control(name) else "datapath"
        placed_count = placed.get(name, (None,))[0] if placed else None
        print(f"{name.split('$')[0]:<56} {kind:<8} {direct:>5} {logical:>8} {placed_count if placed_count is not None else '-':>7}")

    if placed:
        missing = [name for name in datapath if name not in placed]
        if missing:
            print(f"Not found in the placed design: {len(missing)}, first {missing[0]}")
        worst = max(placed.items(), key=lambda item: item[1][0])
        print(f"Largest placed register net: {worst[0].split('$')[0]} with {worst[1][0]} sinks")

    if over:
        print(f"FAIL {len(over)} datapath registers drive more than {args.max} {judged}")
        sys.exit(1)
    print(f"PASS no datapath register drives more than {args.max} {judged}")


if __name__ == "__main__":
    main()
