"""Functional patch of a routed database from a resynthesised netlist.

Every register, macro, pad and port keeps its name between the database and
the new netlist, so each sink (a register's or macro's input pin, an output
port) is compared by name. A sink whose function changed is driven again
from the new netlist's logic, copied gate by gate until it meets a net that
the database already has with the same function. Candidates are found by
simulation signatures and accepted only when a SAT solver proves them equal
over the cut of registers, macros, pads and ports.
"""

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

WORDS = 64
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
CONE_LIMIT = 40000


# LIBERTY

def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index
    raise ValueError("unbalanced Liberty group")


def tokens(function):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", function)


def parse_function(function):
    items = tokens(function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = or_expression()
            if take() != ")":
                raise ValueError(f"bad function {function}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def and_expression():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def xor_expression():
        node = and_expression()
        while peek() == "^":
            take()
            node = ("xor", node, and_expression())
        return node

    def or_expression():
        terms = [xor_expression()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_expression())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = or_expression()
    if position != len(items):
        raise ValueError(f"bad function {function}")
    return node


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body, _ = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body, _ = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output":
                    outputs[pin.group(1)] = parse_function(function.group(1)) if function else None
                elif direction == "input":
                    inputs.append(pin.group(1))
            combinational = bool(outputs) and not sequential and all(f is not None for f in outputs.values())
            cells[match.group(1)] = {"combinational": combinational, "outputs": outputs, "inputs": inputs}
    return cells


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values) ^ MASK
    if kind == "and":
        result = MASK
        for term in node[1]:
            result &= evaluate(term, values)
        return result
    if kind == "or":
        result = 0
        for term in node[1]:
            result |= evaluate(term, values)
        return result
    return evaluate(node[1], values) ^ evaluate(node[2], values)


# NETLISTS

class Netlist:
    def __init__(self, label):
        self.label = label
        self.cells = {}          # name -> (type, {pin: net})
        self.driver = {}         # net -> (cell, pin)
        self.source = {}         # net -> source key
        self.constant = {}       # net -> 0 or 1
        self.sinks = {}          # sink key -> net
        self.key_net = {}        # source key -> net
        self.location = {}
        self.signature = {}

    def add_cell(self, name, cell_type, connections, directions, library):
        self.cells[name] = (cell_type, connections)
        info = library.get(cell_type)
        for pin, net in connections.items():
            if directions.get(pin) == "output":
                if info is not None and info["combinational"]:
                    self.driver[net] = (name, pin)
                elif info is not None and not info["outputs"]:
                    continue
                else:
                    key = ("pin", name, pin)
                    self.source[net] = key
                    self.key_net[key] = net
            elif directions.get(pin) == "input":
                if info is None or not info["combinational"]:
                    if info is not None and not info["outputs"]:
                        continue
                    self.sinks[("pin", name, pin)] = net


def normal_name(name):
    return name.replace("\\", "")


def load_new(path, library):
    netlist = Netlist("new")
    module = json.load(open(path))["modules"]
    top = [name for name, body in module.items() if body.get("attributes", {}).get("top")]
    body = module[top[0]] if top else module["crombec_top"]
    for name, port in body["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            port_name = name if len(bits) == 1 else f"{name}[{index}]"
            net = f"c{bit}" if isinstance(bit, str) else bit
            if port["direction"] == "input":
                key = ("port", port_name)
                netlist.source[net] = key
                netlist.key_net[key] = net
            else:
                netlist.sinks[("port", port_name)] = net
    netlist.constant = {"c0": 0, "c1": 1, "cx": 0, "cz": 0}
    for cell_name, cell in body["cells"].items():
        hdlname = cell.get("attributes", {}).get("hdlname")
        name = "/".join(hdlname.split(" ")) if hdlname else normal_name(cell_name)
        connections = {}
        directions = {}
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                connections[pin_name] = f"c{bit}" if isinstance(bit, str) else bit
                directions[pin_name] = cell.get("port_directions", {}).get(pin, "")
        netlist.add_cell(name, cell["type"], connections, directions, library)
    return netlist


def load_database(path, library):
    netlist = Netlist("database")
    data = json.load(open(path))
    for port in data["ports"]:
        if port["direction"] == "INPUT":
            key = ("port", normal_name(port["name"]))
            netlist.source[port["net"]] = key
            netlist.key_net[key] = port["net"]
        elif port["direction"] == "OUTPUT":
            netlist.sinks[("port", normal_name(port["name"]))] = port["net"]
    for inst in data["instances"]:
        name = normal_name(inst["name"])
        directions = {pin: value.lower() for pin, value in inst["directions"].items()}
        netlist.add_cell(name, inst["master"], inst["connections"], directions, library)
        netlist.location[name] = inst["location"]
    netlist.raw_names = {normal_name(inst["name"]): inst["name"] for inst in data["instances"]}
    return netlist


# SIGNATURES

def source_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for word in range(WORDS):
        depth = generator.choice((1, 1, 1, 2, 2, 3, 4, 6))
        bits = generator.getrandbits(64)
        if depth > 1:
            combine_and = generator.random() < 0.5
            for _ in range(depth - 1):
                other = generator.getrandbits(64)
                bits = bits & other if combine_and else bits | other
        value |= bits << (64 * word)
    return value


def compute_signatures(netlist, library):
    signature = netlist.signature
    for net, key in netlist.source.items():
        signature[net] = source_value(key)
    for net, value in netlist.constant.items():
        signature[net] = MASK if value else 0
    for net in list(netlist.driver):
        if net in signature:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in signature:
                stack.pop()
                continue
            if current not in netlist.driver:
                signature[current] = source_value(("undriven", netlist.label, current))
                stack.pop()
                continue
            cell_name, pin = netlist.driver[current]
            cell_type, connections = netlist.cells[cell_name]
            info = library[cell_type]
            missing = [connections[p] for p in info["inputs"] if p in connections and connections[p] not in signature]
            if missing:
                stack.extend(missing)
                continue
            values = {p: signature[connections[p]] for p in info["inputs"] if p in connections}
            for p in info["inputs"]:
                values.setdefault(p, 0)
            for out_pin, function in info["outputs"].items():
                if out_pin in connections:
                    signature[connections[out_pin]] = evaluate(function, values)
            if current not in signature:
                signature[current] = evaluate(info["outputs"][pin], values)
            stack.pop()


# PROOF

class Encoder:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.keys = {}

    def variable(self):
        self.count += 1
        return self.count

    def key_literal(self, key):
        if key not in self.keys:
            self.keys[key] = self.variable()
        return self.keys[key]

    def encode(self, node, literals):
        kind = node[0]
        if kind == "var":
            return literals[node[1]]
        if kind == "const":
            variable = self.variable()
            self.clauses.append([variable if node[1] else -variable])
            return variable
        if kind == "not":
            return -self.encode(node[1], literals)
        if kind in ("and", "or"):
            terms = [self.encode(term, literals) for term in node[1]]
            output = self.variable()
            if kind == "and":
                for term in terms:
                    self.clauses.append([-output, term])
                self.clauses.append([output] + [-term for term in terms])
            else:
                for term in terms:
                    self.clauses.append([output, -term])
                self.clauses.append([-output] + terms)
            return output
        first = self.encode(node[1], literals)
        second = self.encode(node[2], literals)
        output = self.variable()
        self.clauses += [[-output, first, second], [-output, -first, -second],
                         [output, -first, second], [output, first, -second]]
        return output

    def cone(self, netlist, library, net):
        literal = {}
        order = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in netlist.source or current in netlist.constant or current not in netlist.driver:
                continue
            cell_name, _ = netlist.driver[current]
            order.append(current)
            if len(order) > CONE_LIMIT:
                return None
            cell_type, connections = netlist.cells[cell_name]
            for pin in library[cell_type]["inputs"]:
                if pin in connections:
                    stack.append(connections[pin])

        def literal_of(current):
            if current in literal:
                return literal[current]
            if current in netlist.source:
                value = self.key_literal(netlist.source[current])
            elif current in netlist.constant:
                value = self.variable()
                self.clauses.append([value if netlist.constant[current] else -value])
            elif current not in netlist.driver:
                value = self.variable()
            else:
                return None
            literal[current] = value
            return value

        pending = [net]
        while pending:
            current = pending[-1]
            if literal_of(current) is not None:
                pending.pop()
                continue
            cell_name, pin = netlist.driver[current]
            cell_type, connections = netlist.cells[cell_name]
            info = library[cell_type]
            inputs = [connections[p] for p in info["inputs"] if p in connections]
            waiting = [n for n in inputs if literal_of(n) is None]
            if waiting:
                pending.extend(waiting)
                continue
            pins = {p: literal_of(connections[p]) for p in info["inputs"] if p in connections}
            for p in info["inputs"]:
                if p not in pins:
                    zero = self.variable()
                    self.clauses.append([-zero])
                    pins[p] = zero
            literal[current] = self.encode(info["outputs"][pin], pins)
            pending.pop()
        return literal[net]


def prove_equal(library, first, first_net, second, second_net, solver, inverted=False):
    encoder = Encoder()
    a = encoder.cone(first, library, first_net)
    b = encoder.cone(second, library, second_net)
    if a is None or b is None:
        return False
    if inverted:
        b = -b
    encoder.clauses += [[a, b], [-a, -b]]
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as stream:
        stream.write(f"p cnf {encoder.count} {len(encoder.clauses)}\n")
        for clause in encoder.clauses:
            stream.write(" ".join(map(str, clause)) + " 0\n")
        path = stream.name
    try:
        result = subprocess.run(solver + [path], capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(path)
    words = result.stdout.split()
    if "unsat" in words or "UNSATISFIABLE" in result.stdout:
        return True
    if "sat" in words or "SATISFIABLE" in result.stdout:
        return False
    raise RuntimeError(f"solver gave no answer: {result.stdout} {result.stderr}")


# PATCH

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--scope", required=True, help="regular expression of the instances whose sinks are proved")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--limit", type=int, default=500, help="most new cells accepted")
    options = parser.parse_args()
    sys.setrecursionlimit(100000)
    solver = ["yices-sat"]

    library = read_liberty(options.liberty)
    new = load_new(options.new, library)
    database = load_database(options.database, library)
    compute_signatures(new, library)
    compute_signatures(database, library)
    print(f"patch: new netlist {len(new.cells)} cells, database {len(database.cells)} cells")

    by_signature = {}
    for net, value in database.signature.items():
        if isinstance(net, str) and net in database.driver or net in database.source:
            by_signature.setdefault(value, []).append(net)

    # SINKS
    scope = re.compile(options.scope)
    # The ports hang on the pad cells, whose core-side inputs are compared.
    shared = sorted((key for key in set(new.sinks) & set(database.sinks) if key[0] == "pin"), key=repr)
    missing = [key for key in new.sinks if key[0] == "pin" and key not in database.sinks]
    changed = []
    to_prove = []
    outside = []
    for key in shared:
        a = new.sinks[key]
        b = database.sinks[key]
        inside = key[0] == "pin" and scope.search(key[1])
        if new.signature.get(a) != database.signature.get(b):
            (changed if inside else outside).append(key)
        elif inside and key[2] not in ("CLK",):
            to_prove.append(key)
    print(f"patch: {len(shared)} sinks in both, {len(missing)} only in the new netlist, "
          f"{len(changed)} differ in simulation, {len(to_prove)} in scope to prove")
    # registers that the flow removed as unread, listed once per vector
    for name in sorted({re.sub(r"\[\d+\]", "", key[1]) for key in missing}):
        print(f"patch: only in the new netlist (removed by the flow): {name}")
    # Scan stitching rewires pins outside the patched units, so such
    # differences are listed and left as they are.
    for key in outside:
        print(f"patch: outside the scope, left as it is: {key}")

    def proved(key):
        return key, prove_equal(library, new, new.sinks[key], database, database.sinks[key], solver)

    with ThreadPoolExecutor(options.jobs) as pool:
        for key, equal in pool.map(proved, to_prove):
            if not equal:
                changed.append(key)
    changed.sort(key=repr)
    print(f"patch: {len(changed)} sinks changed")

    # COPY THE NEW LOGIC
    realized = {}
    new_cells = []
    proofs = {"tried": 0, "equal": 0}

    def prefer(net):
        driver = database.driver.get(net)
        buffered = driver is not None and re.match(r"sg13g2_(buf|dly)", database.cells[driver[0]][0])
        return (1 if buffered else 0, str(net))

    def realize(net):
        if net in realized:
            return realized[net]
        if net in new.constant:
            value = new.constant[net]
            name = f"eco_slot_tie_{len(new_cells)}"
            new_cells.append({"name": name, "master": "sg13g2_tiehi" if value else "sg13g2_tielo",
                              "connections": {("L_HI" if value else "L_LO"): ["new", name]}})
            realized[net] = ["new", name]
            return realized[net]
        if net in new.source:
            key = new.source[net]
            if key not in database.key_net:
                raise RuntimeError(f"source {key} has no net in the database")
            realized[net] = ["database", database.key_net[key]]
            return realized[net]
        for candidate in sorted(by_signature.get(new.signature[net], []), key=prefer)[:6]:
            proofs["tried"] += 1
            if prove_equal(library, new, net, database, candidate, solver):
                proofs["equal"] += 1
                realized[net] = ["database", candidate]
                return realized[net]
        # a net that the database has in the other polarity costs one inverter
        for candidate in sorted(by_signature.get(new.signature[net] ^ MASK, []), key=prefer)[:3]:
            proofs["tried"] += 1
            if prove_equal(library, new, net, database, candidate, solver, inverted=True):
                proofs["equal"] += 1
                name = f"eco_slot_{len(new_cells)}"
                new_cells.append({"name": name, "master": "sg13g2_inv_1",
                                  "connections": {"A": ["database", candidate], "Y": ["new", f"{name}_Y"]},
                                  "from": "inverted " + str(candidate)})
                realized[net] = ["new", f"{name}_Y"]
                return realized[net]
        cell_name, pin = new.driver[net]
        cell_type, connections = new.cells[cell_name]
        # synthesis buffers are not copied; the flow removed them too
        function = library[cell_type]["outputs"][pin]
        if function[0] == "var":
            realized[net] = realize(connections[function[1]])
            return realized[net]
        name = f"eco_slot_{len(new_cells)}"
        record = {"name": name, "master": cell_type, "connections": {}, "from": cell_name}
        new_cells.append(record)
        if len(new_cells) > options.limit:
            raise RuntimeError(f"more than {options.limit} new cells: the patch is not local")
        realized[net] = ["new", f"{name}_{pin}"]
        for other_pin, other_net in connections.items():
            if other_pin in library[cell_type]["outputs"]:
                record["connections"][other_pin] = ["new", f"{name}_{other_pin}"]
                realized[other_net] = ["new", f"{name}_{other_pin}"]
        for input_pin in library[cell_type]["inputs"]:
            if input_pin in connections:
                record["connections"][input_pin] = realize(connections[input_pin])
        return realized[net]

    rewires = []
    for key in changed:
        target = realize(new.sinks[key])
        old = database.sinks[key]
        if key[0] == "port":
            raise RuntimeError(f"output port {key[1]} changed; ports are not patched")
        rewires.append({"instance": database.raw_names[key[1]], "pin": key[2], "old": old, "net": target})
        print(f"patch: {key[1]}/{key[2]} from {old} to {target[0]} {target[1]}")

    # cells that the database can read; the rest are left to the caller
    combinational = sorted(name for name, info in library.items() if info["combinational"])
    with open(options.out, "w") as stream:
        json.dump({"cells": new_cells, "rewires": rewires, "combinational": combinational}, stream, indent=1)
    print(f"patch: {len(new_cells)} new cells, {len(rewires)} pins driven again, "
          f"{proofs['equal']} of {proofs['tried']} candidate nets proved equal")


if __name__ == "__main__":
    main()
