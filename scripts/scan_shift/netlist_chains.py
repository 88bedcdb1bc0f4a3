#!/usr/bin/env python3
# ============================================================================
# netlist_chains.py  Scan chains traced through a structural netlist
# ============================================================================

import argparse
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<string>"[^"]*")
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

# Only scan outputs end a chain. A chain flop may also drive a functional
# output through an inverter, which is no fork.
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$")

# Cells that pass the chain on, with their inversion
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")

# A plain flop takes the chain at its D pin where it follows a chain flop in
# a shift register and no scan input is reached. Synchronizer first stages
# never do.
PLAIN_FLOP = re.compile(r"^DFFHQN")
FIRST_STAGE = re.compile(r"sync[^/]*/stage1")


class NetlistError(Exception):
    pass


# ============================================================================
# Parser
# ============================================================================

def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.assigns = []
        self.instances = []

    def bits(self, signal):
        if signal not in self.width:
            return [signal]
        msb, lsb = self.width[signal]
        step = -1 if msb >= lsb else 1
        return [f"{signal}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def skip_to(self, stop):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == stop and depth == 0:
                return

    def modules(self):
        found = {}
        while self.peek() is not None:
            value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                while self.take() != "endprimitive":
                    pass
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                value = self.take()
                if value in ("input", "output", "inout", "wire", "logic", ","):
                    continue
                if value == "[":
                    self.position -= 1
                    self.range()
                    continue
                module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, value)
            elif value == "assign":
                self.assignment(module)
            elif value in ("parameter", "localparam", "defparam", "specify"):
                if value == "specify":
                    while self.take() != "endspecify":
                        pass
                else:
                    self.skip_to(";")
            else:
                self.instance(module, value)

    def declaration(self, module, kind):
        width = None
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take()
            if width is not None:
                module.width[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == "=":
                self.take()
                right = self.expression(module)
                module.assigns.append((module.bits(name), right))
            if self.take() == ";":
                return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def expression(self, module):
        value = self.take()
        if value == "{":
            if self.peek().isdigit() and self.items[self.position + 1][1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"^\d*'", value) or value.isdigit():
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * max(width, 1)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# ============================================================================
# Connectivity
# ============================================================================

class Alias:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Graph:
    """Loads of every net of one module, with assigns folded in."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.alias = Alias()
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.alias.join(source, target)
        self.loads = {}
        self.outputs = {}
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.bits(port):
                    self.outputs.setdefault(self.alias.find(bit), []).append(bit)
        self.instances = {}
        for cell, name, pins in module.instances:
            connected = {}
            if cell in modules:
                child = modules[cell]
                for pin, bits in pins.items():
                    if not bits:
                        continue
                    port = re.sub(r"\[\d+\]$", "", pin)
                    port_bits = [pin] if port != pin else child.bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(bits)} bits, port has {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        connected[port_bit] = bit
            else:
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connected[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            connected[f"{pin}[{offset}]"] = bit
            self.instances[name] = (cell, connected)
            for pin, bit in connected.items():
                if bit is not None:
                    self.loads.setdefault(self.alias.find(bit), []).append((name, pin))

    def net(self, bit):
        return self.alias.find(bit)


# ============================================================================
# Chain tracing
# ============================================================================

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.graphs = {}
        self.through = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules)
        return self.graphs[name]

    def endpoints(self, graph, bit):
        """Scan inputs, sub-block chains and output ports that a net reaches
        through buffers and inverters alone."""
        found = []
        pending = [(graph.net(bit), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_bit in graph.outputs.get(net, []):
                if SCAN_OUT.match(port_bit):
                    found.append(("port", port_bit, inversions))
            for name, pin in graph.loads.get(net, []):
                cell, connected = graph.instances[name]
                if cell in self.modules:
                    port = re.sub(r"\[\d+\]$", "", pin)
                    if self.modules[cell].direction.get(port) != "input":
                        continue
                    inside = self.chain_through(cell, pin)
                    if inside is not None:
                        found.append(("block", (name, pin, inside), inversions))
                elif pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == "D" and PLAIN_FLOP.match(cell) and not FIRST_STAGE.search(name):
                    found.append(("follower", name, inversions))
                elif pin == "A" and PASS_CELL.match(cell) and connected.get("Y") is not None:
                    step = 1 if INVERTING.match(cell) else 0
                    pending.append((graph.net(connected["Y"]), inversions + step))
        return found

    def chain_through(self, module_name, port_bit):
        """The chain from an input port of a sub-block to its output port,
        or None when that input reaches no scan input."""
        key = (module_name, port_bit)
        if key not in self.through:
            self.through[key] = "busy"
            graph = self.graph(module_name)
            if not self.endpoints(graph, port_bit):
                self.through[key] = None
            else:
                self.through[key] = self.trace(module_name, port_bit)
        if self.through[key] == "busy":
            raise NetlistError(f"{module_name}: chain loops back into {port_bit}")
        return self.through[key]

    def trace(self, module_name, start):
        """Follow one chain from an input port bit. Returns a dict with the
        flops in order, the inversion count and the output port reached, or
        the error that stopped it."""
        graph = self.graph(module_name)
        flops = []
        followers = 0
        inversions = 0
        seen = set()
        bit = start
        while True:
            found = self.endpoints(graph, bit)
            if any(item[0] != "follower" for item in found):
                found = [item for item in found if item[0] != "follower"]
            if not found:
                where = flops[-1] if flops else start
                return {"flops": flops, "followers": followers, "inversions": inversions, "exit": None,
                        "error": f"chain stops after {len(flops)} flops: {where} reaches no scan input or output port"}
            if len(found) > 1:
                names = ", ".join(str(item[1] if item[0] != "block" else f"{item[1][0]}/{item[1][1]}") for item in found[:4])
                return {"flops": flops, "followers": followers, "inversions": inversions, "exit": None,
                        "error": f"chain forks after {len(flops)} flops into {names}"}
            kind, target, step = found[0]
            inversions += step
            if kind == "port":
                return {"flops": flops, "followers": followers, "inversions": inversions, "exit": target, "error": None}
            if kind == "block":
                name, pin, inside = target
                flops.extend(f"{name}/{flop}" for flop in inside["flops"])
                followers += inside["followers"]
                if inside["error"]:
                    return {"flops": flops, "followers": followers, "inversions": inversions, "exit": None,
                            "error": f"in {name}: {inside['error']}"}
                inversions += inside["inversions"]
                cell, connected = graph.instances[name]
                bit = connected.get(inside["exit"])
                if bit is None:
                    return {"flops": flops, "followers": followers, "inversions": inversions, "exit": None,
                            "error": f"{name}/{inside['exit']} is not connected"}
                continue
            if target in seen:
                return {"flops": flops, "followers": followers, "inversions": inversions, "exit": None,
                        "error": f"chain loops at {target}"}
            seen.add(target)
            flops.append(target)
            if kind == "follower":
                followers += 1
            cell, connected = graph.instances[target]
            if connected.get("QN") is not None:
                inversions += 1
                bit = connected["QN"]
            elif connected.get("Q") is not None:
                bit = connected["Q"]
            else:
                return {"flops": flops, "followers": followers, "inversions": inversions, "exit": None,
                        "error": f"scan flop {target} has no connected output"}


# ============================================================================
# Chains of a level
# ============================================================================

def chains_of(paths, top, count):
    """Every chain scan_in[k] to scan_out[k] of a level, and the number of
    scan flops below it."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            try:
                modules.update(Parser(handle.read()).modules())
            except NetlistError as error:
                raise NetlistError(f"{path}: {error}")
    if top not in modules:
        raise NetlistError(f"module {top} is not in {' '.join(paths)}")

    tracer = Tracer(modules)
    chains = []
    for index in range(count):
        start = f"scan_in[{index}]"
        if start not in modules[top].bits("scan_in"):
            result = {"flops": [], "followers": 0, "inversions": 0, "exit": None, "error": f"{start} is not a port of {top}"}
        elif not tracer.endpoints(tracer.graph(top), start):
            result = {"flops": [], "followers": 0, "inversions": 0, "exit": None, "error": f"{start} reaches no scan flop"}
        else:
            result = tracer.trace(top, start)
        if result["error"] is None and result["exit"] != f"scan_out[{index}]":
            result["error"] = f"chain from {start} ends at {result['exit']}"
        chains.append({"index": index, "length": len(result["flops"]), "followers": result["followers"],
                       "inversions": result["inversions"], "error": result["error"], "flops": result["flops"]})

    def scan_cells(name):
        return sum(scan_cells(cell) if cell in modules else int(bool(re.match(r"^SDF", cell)))
                   for cell, _, _ in modules[name].instances)

    return chains, scan_cells(top)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains in a structural netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        chains, scan_cells = chains_of(args.netlists, args.top, args.chains)
    except NetlistError as error:
        sys.exit(f"FAIL: {error}")
    for chain in chains:
        status = chain["error"] or "ok"
        print(f"chain {chain['index']:2d}: {chain['length']:5d} flops ({chain['followers']} followers), "
              f"{chain['inversions']:5d} inversions, {status}")
    print(f"{sum(chain['length'] - chain['followers'] for chain in chains)} of {scan_cells} scan flops on chains")
    with open(args.out, "w") as handle:
        json.dump({"top": args.top, "scan_cells": scan_cells, "chains": chains}, handle, indent=1)
    if any(chain["error"] for chain in chains):
        sys.exit(1)


if __name__ == "__main__":
    main()
