#!/usr/bin/env python3
"""Functional difference of two synthesized netlists, as ECO edits."""
import argparse
import glob
import gzip
import hashlib
import os
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_diff: FAIL: {message}")
    sys.exit(1)


# Liberty functions
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        # A space between two operands is an AND in Liberty
        spaced = re.sub(r"(?<=[A-Za-z0-9_)'])\s+(?=[A-Za-z0-9_(!])", "*", text.strip())
        tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", spaced)
        if "".join(tokens) != re.sub(r"\s+", "", spaced):
            raise ValueError(f"unparsed function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&"):
            take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        atom = parse_atom()
        while peek() == "'":
            take()
            atom = f"(MASK ^ {atom})"
        return atom

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if re.match(r"[A-Za-z_]", token):
            return f"v[{token!r}]"
        raise ValueError(f"unexpected {token!r} in {text!r}")

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


def read_liberty(files):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            name = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end(): end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end(): pin.end() + 4000]
                following = re.search(r"\n\s*(pin|bus|ff|latch)\s*\(", chunk)
                chunk = chunk[: following.start()] if following else chunk
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            ff = re.search(r"\n\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            cell = {"pins": pins, "ff": None, "gate": "clock_gating_integrated_cell" in body}
            if ff:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
                cell["ff"] = (ff.group(1), ff.group(2), next_state)
            cells[name] = cell
    return cells


# Netlist reading
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, bus, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    identifier = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
    pattern = re.compile(r"\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + identifier + r")\s*\((.*?)\);", re.S)
    body = text[text.find(";") + 1:]
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections.strip(), re.S):
            pins[pin] = parse_connection(expression)
        instances.append((cell, name.strip().lstrip("\\"), pins))
    if re.search(r"\n\s*assign\s", text):
        fail(f"{path} has assign statements, which this reader does not take")
    return ports, instances


def parse_connection(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return [normal_net(part) for part in parts]
    return [normal_net(expression)] if expression else []


def normal_net(name):
    name = name.strip()
    if name in ("1'b0", "1'h0"):
        return "const:0"
    if name in ("1'b1", "1'h1"):
        return "const:1"
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def leaf_value(key):
    digest = b"".join(hashlib.sha256(f"{key}/{round}".encode()).digest() for round in range(WIDTH // 256))
    return int.from_bytes(digest, "little") & MASK


# Simulation of one netlist
class Netlist:
    def __init__(self, path, library):
        self.ports, instances = read_netlist(path)
        self.library = library
        self.compiled = {}
        self.driver = {}
        self.endpoints = {}
        self.leaves = {}
        self.gates = {}
        for cell, name, pins in instances:
            if cell not in library:
                self.add_macro(cell, name, pins)
                continue
            info = library[cell]
            outputs = [pin for pin, (direction, _) in info["pins"].items() if direction == "output"]
            if info["ff"]:
                state, state_inverse, next_state = info["ff"]
                data = {pin for pin in re.findall(r"[A-Za-z_]\w*", next_state)}
                for pin in data:
                    for net in pins.get(pin, []):
                        self.endpoints[f"reg:{name}/{pin}"] = net
                value = leaf_value(f"reg:{name}")
                inputs = {pin: value for pin in data}
                stored = compile_function(next_state)(inputs)
                values = {state: stored, state_inverse: MASK ^ stored}
                for pin in outputs:
                    for net in pins.get(pin, []):
                        function = info["pins"][pin][1]
                        self.leaves[net] = (f"reg:{name}", compile_function(function)(values))
                continue
            if info["gate"]:
                for pin, (direction, _) in info["pins"].items():
                    if direction == "input" and pin != "CLK":
                        for net in pins.get(pin, []):
                            self.endpoints[f"gate:{name}/{pin}"] = net
                continue
            for pin in outputs:
                function = info["pins"][pin][1]
                if function is None:
                    fail(f"cell {cell} pin {pin} has no function")
                for net in pins.get(pin, []):
                    self.gates[net] = (name, cell, self.function(cell, function),
                                       {p: nets[0] for p, nets in pins.items()
                                        if nets and info["pins"].get(p, (None,))[0] == "input"})
        for port, direction in self.ports.items():
            if direction == "input":
                self.leaves[port] = (f"port:{port}", leaf_value(f"port:{port}"))
            else:
                self.endpoints[f"port:{port}"] = port
        self.values = {"const:0": 0, "const:1": MASK}

    def function(self, cell, text):
        key = (cell, text)
        if key not in self.compiled:
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def add_macro(self, cell, name, pins):
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                key = f"macro:{name}/{pin}[{len(nets) - 1 - index}]"
                if pin in ("clk", "rclk", "wclk", "rd_out", "rdata_out"):
                    if pin in ("rd_out", "rdata_out"):
                        self.leaves[net] = (key, leaf_value(key))
                    continue
                self.endpoints[key] = net

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if len(stack) > len(self.gates) + 1:
                fail(f"combinational loop through {current}")
            if current in self.leaves:
                self.values[current] = self.leaves[current][1]
                stack.pop()
                continue
            if current not in self.gates:
                key = f"undriven:{current}"
                self.values[current] = leaf_value(key)
                stack.pop()
                continue
            _, _, function, inputs = self.gates[current]
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def support(self, net):
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.leaves:
                leaves.add(current)
            elif current in self.gates:
                stack.extend(self.gates[current][3].values())
        return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    files = []
    for pattern in arguments.liberty:
        files.extend(sorted(glob.glob(pattern)))
    if not files:
        fail("no Liberty files")
    print(f"eco_diff: reading {len(files)} Liberty files")
    library = read_liberty(files)
    print(f"eco_diff: {len(library)} cells with functions")

    print(f"eco_diff: reading {arguments.before}")
    before = Netlist(arguments.before, library)
    print(f"eco_diff: reading {arguments.after}")
    after = Netlist(arguments.after, library)

    # Compare every endpoint on the same random leaves
    keys_before = set(before.endpoints)
    keys_after = set(after.endpoints)
    if keys_before != keys_after:
        only = sorted(keys_before ^ keys_after)
        fail(f"{len(only)} endpoints are in one netlist only, the first: {only[:10]}")
    leaf_keys_before = {key for key, _ in before.leaves.values()}
    leaf_keys_after = {key for key, _ in after.leaves.values()}
    if leaf_keys_before != leaf_keys_after:
        only = sorted(leaf_keys_before ^ leaf_keys_after)
        fail(f"{len(only)} registers, inputs or macro outputs are in one netlist only, the first: {only[:10]}")
    changed = []
    for key in sorted(keys_before):
        if before.value(before.endpoints[key]) != after.value(after.endpoints[key]):
            changed.append(key)
    print(f"eco_diff: {len(keys_before)} endpoints compared on {WIDTH} random vectors, {len(changed)} changed")

    # Express each change as one gate on the old endpoint and one leaf
    edits = []
    for key in changed:
        old = before.value(before.endpoints[key])
        new = after.value(after.endpoints[key])
        found = None
        # A register leaf stands for its Q, whatever output pin the cell has
        for leaf in sorted({after.leaves[net][0] for net in after.support(after.endpoints[key])}):
            value = leaf_value(leaf)
            for operation, result, inverted in (("and", old & value, False), ("and", old & (MASK ^ value), True),
                                                ("or", old | value, False), ("or", old | (MASK ^ value), True)):
                if result == new:
                    found = {"endpoint": key, "operation": operation, "leaf": leaf, "inverted": inverted}
                    break
            if found:
                break
        if not found:
            fail(f"{key} changed in a way that no single gate with one leaf gives")
        print(f"eco_diff: {key}: {found['operation']} with {'!' if found['inverted'] else ''}{found['leaf']}")
        edits.append(found)

    # Write one edit a line for the layout stage
    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by scripts/eco_diff.py from {os.path.basename(arguments.before)} and "
                     f"{arguments.after}: {len(keys_before)} endpoints on {WIDTH} random vectors\n")
        handle.write("# endpoint pin bit operation leaf_kind leaf inverted\n")
        for edit in edits:
            kind, path = edit["endpoint"].split(":", 1)
            instance, pin = path.rsplit("/", 1)
            pin, bit = pin[:-1].split("[")
            leaf_kind, leaf = edit["leaf"].split(":", 1)
            handle.write(f"{instance} {pin} {bit} {edit['operation']} {leaf_kind} {leaf} {int(edit['inverted'])}\n")
    print(f"eco_diff: PASS: {len(edits)} edits written to {arguments.output}")


if __name__ == "__main__":
    main()
