#!/usr/bin/env python3
# Scan chain trace of a flat netlist

import argparse
import glob
import os
import re
import sys

STDCELL = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
CHAINS = 32
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1", "tri"}


def kit_outputs():
    outputs = {}
    for path in glob.glob(os.path.join(STDCELL, "asap7sc7p5t_*_RVT_TT_*.v")):
        text = open(path).read()
        for module in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", module.group(2), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[module.group(1)] = names
    if not outputs:
        sys.exit(f"scan: no cell models in {STDCELL}")
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"scan: no module {top} in {path}")
    instances = []
    aliases = {}
    unread = []
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        if first in KEYWORDS or first.startswith("(") or first.startswith("#"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            unread.append(" ".join(statement.split())[:80])
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        instances.append((match.group(1), match.group(2), pins))
    if unread:
        sys.exit(f"scan: {len(unread)} statements of {path} not read, such as: {unread[0]}")
    return instances, aliases


def base_name(cell):
    return KIT_SUFFIX.sub("", cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ulrx")
    parser.add_argument("--header", help="write the chain lengths and parities as SystemVerilog")
    args = parser.parse_args()

    outputs = kit_outputs()
    instances, aliases = read_netlist(args.netlist, args.top)
    print(f"scan: {len(instances)} instances in {args.netlist}")

    # Index each net's driver
    drivers = {}
    scan_flops = []
    plain_flops = []
    for cell, name, pins in instances:
        base = base_name(cell)
        if SCAN_FLOP.match(base):
            scan_flops.append(name)
        elif PLAIN_FLOP.match(base):
            plain_flops.append(name)
        for pin, net in pins.items():
            if pin in outputs.get(base, ()) and net:
                drivers[net] = (base, name, pins, pin)
    for net, source in aliases.items():
        drivers.setdefault(net, ("assign", net, {"A": source}, "Y"))

    # Follow a net back through buffers and inverters to a port or a cell pin
    def source_of(net, stop):
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in stop:
                return net, inverted, None
            driver = drivers.get(net)
            if driver is None:
                return net, inverted, None
            base, name, pins, pin = driver
            if base == "assign" or BUFFER.match(base):
                net = pins.get("A", "")
            elif INVERTER.match(base):
                inverted = not inverted
                net = pins.get("A", "")
            else:
                return net, inverted, driver
        return net, inverted, None

    clock_ports = {"core_clk", "rx_clk"}

    def clock_root(net):
        for _ in range(64):
            root, _, driver = source_of(net, clock_ports)
            if driver and CLOCK_GATE.match(driver[0]) and driver[3] == "GCLK":
                net = driver[2].get("CLK", "")
                continue
            return root if root in clock_ports and driver is None else None
        return None

    # Trace every chain from its scan-out port back to its scan-in port
    errors = []
    chains = []
    on_chain = {}
    for chain in range(CHAINS):
        scan_in = f"test_scan_in[{chain}]"
        net = f"test_scan_out[{chain}]"
        flops = []
        inversions = 0
        clocks = set()
        while True:
            net, inverted, driver = source_of(net, {scan_in})
            inversions += inverted
            if net == scan_in:
                break
            if driver is None:
                errors.append(f"chain {chain}: {net} has no driver after {len(flops)} flops")
                break
            base, name, pins, pin = driver
            if not (SCAN_FLOP.match(base) and pin == "QN"):
                errors.append(f"chain {chain}: reaches {base} {name} pin {pin} after {len(flops)} flops")
                break
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            flops.append(name)
            inversions += 1
            enable, enable_inverted, enable_driver = source_of(pins.get("SE", ""), {"test_scan_en"})
            if enable != "test_scan_en" or enable_inverted:
                errors.append(f"chain {chain}: {name} SE comes from {enable}, not test_scan_en")
            root = clock_root(pins.get("CLK", ""))
            clocks.add(root or "unknown")
            net = pins.get("SI", "")
        flops.reverse()
        chains.append((len(flops), inversions % 2, sorted(clocks)))
        clock_text = ",".join(sorted(clocks)) or "none"
        print(f"scan: chain {chain:2d}: {len(flops):6d} flops, {'inverting' if inversions % 2 else 'true'}, clock {clock_text}")

    # Check the clock of each chain and that no scan flop is left out
    for chain, (length, _, clocks) in enumerate(chains):
        wanted = "rx_clk" if chain == 0 else "core_clk"
        if length == 0:
            errors.append(f"chain {chain}: no flops")
        elif clocks != [wanted]:
            errors.append(f"chain {chain}: clocked by {', '.join(clocks)}, not {wanted}")
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:5])}")
    total = sum(length for length, _, _ in chains)
    print(f"scan: {total} of {len(scan_flops)} scan flops on chains, {len(plain_flops)} plain flops off the chains")

    if args.header:
        with open(args.header, "w") as header:
            header.write("localparam int CHAIN_LENGTH [32] = '{" + ", ".join(str(c[0]) for c in chains) + "};\n")
            header.write("localparam bit CHAIN_INVERTS [32] = '{" + ", ".join(str(c[1]) for c in chains) + "};\n")

    for error in errors:
        print(f"scan: ERROR: {error}")
    if errors:
        print(f"scan: trace FAIL, {len(errors)} errors")
        sys.exit(1)
    print("scan: trace PASS")


if __name__ == "__main__":
    main()
