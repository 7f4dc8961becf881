#!/usr/bin/env python3
"""Plans a functional ECO on a routed netlist: the registers whose next state differs between
two synthesized netlists, and the smallest logic that gives them their new functions from the
routed netlist's own nets, each step proved."""

import argparse
import hashlib
import itertools
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, load_design  # noqa: E402

PHYSICAL = ("bondpad_*", "sg13g2_Corner", "sg13g2_Filler*")
GATE_KINDS = ("logic", "buffer", "inverter", "tie")
WIDTH = 512
MASK = (1 << WIDTH) - 1
TABLE_INPUTS = 14
SUPPORT_SEEDS = 8
ABC_SECONDS = 900


class PatchError(Exception):
    pass


# CELL FUNCTIONS

def parse_function(text):
    items = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|\b[01]\b", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def sum_of():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    def product():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = sum_of()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = sum_of()
    if position != len(items):
        raise PatchError(f"function '{text}' not understood")
    return tree


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Functions:
    """Output functions of the gate cells, parsed once."""

    def __init__(self):
        self.trees = {}

    def of(self, cell):
        if cell.name not in self.trees:
            output = next(pin for pin, direction in cell.pins.items() if direction == "output")
            inputs = sorted(pin for pin, direction in cell.pins.items() if direction == "input")
            self.trees[cell.name] = (output, inputs, parse_function(cell.functions[output]))
        return self.trees[cell.name]

    def rows(self, cell):
        """The on-set of a gate as BLIF cubes, in its sorted input order."""
        _, inputs, tree = self.of(cell)
        rows = []
        for bits in itertools.product((0, 1), repeat=len(inputs)):
            if evaluate(tree, dict(zip(inputs, bits)), 1):
                rows.append("".join(map(str, bits)))
        return inputs, rows


# SIMULATION
# Every net gets a signature: its values over WIDTH random assignments of the leaves, which are
# the outputs of registers, latches, clock gates, macros and the input ports. A leaf is named by
# its driver, so the same register gives the same values in every netlist.

def is_gate(instance):
    return instance is not None and instance.cell.kind in GATE_KINDS


class Netlist:
    def __init__(self, design, functions, label):
        self.design = design
        self.functions = functions
        self.label = label
        self.values = {}
        self.by_name = {instance.name: instance for instance in design.instances}

    def driver(self, net):
        drivers = self.design.drivers.get(self.design.find(net), [])
        if len(drivers) > 1:
            raise PatchError(f"{self.label}: net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else (None, None)

    def leaf_key(self, net):
        instance, pin = self.driver(net)
        if instance is None and pin is None:
            return f"undriven {self.design.find(net)}"
        if instance is None:
            return f"port {pin}"
        position = [self.design.find(bit) for bit in instance.pins[pin]].index(self.design.find(net))
        return f"{instance.name}/{pin}" + (f"[{position}]" if len(instance.pins[pin]) > 1 else "")

    def gate_inputs(self, instance):
        _, inputs, _ = self.functions.of(instance.cell)
        return [(pin, self.design.find(instance.net(pin))) for pin in inputs]

    def signature(self, net, leaves):
        net = self.design.find(net)
        self.values = leaves.caches.setdefault(self.label, {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            instance, pin = self.driver(current)
            if current.startswith("<") or not is_gate(instance):
                if current in ("<0>", "<1>"):
                    self.values[current] = MASK if current == "<1>" else 0
                else:
                    self.values[current] = leaves(self.leaf_key(current))
                stack.pop()
                continue
            pending = [source for _, source in self.gate_inputs(instance) if source not in self.values]
            if pending:
                stack.extend(pending)
                continue
            _, _, tree = self.functions.of(instance.cell)
            inputs = {pin: self.values[source] for pin, source in self.gate_inputs(instance)}
            self.values[current] = evaluate(tree, inputs, MASK)
            stack.pop()
        return self.values[net]

    def cone(self, net, stop=lambda net: False):
        """Gates between a net and its leaves, or the nets where stop holds, drivers last."""
        order, seen, frontier = [], set(), set()
        stack = [(self.design.find(net), False)]
        while stack:
            current, expanded = stack.pop()
            instance, _ = self.driver(current)
            if expanded:
                order.append(instance)
                continue
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("<") or not is_gate(instance) or (current != net and stop(current)):
                frontier.add(current)
                continue
            stack.append((current, True))
            stack.extend((source, False) for _, source in self.gate_inputs(instance))
        return order, frontier

    def sinks(self):
        """Every input pin of a register, latch, clock gate or macro, and every output port."""
        found = {}
        for instance in self.design.instances:
            if is_gate(instance):
                continue
            for pin, nets in instance.pins.items():
                if instance.cell.pins.get(pin) != "input":
                    continue
                for position, net in enumerate(nets):
                    found[(instance.name, pin, position)] = self.design.find(net)
        for port, net in self.design.ports.items():
            if (None, port) in self.design.loads.get(net, []):
                found[("port", port, 0)] = net
        return found


class Assignment:
    """Random leaf values of one seed, some held, with each netlist's signatures under them."""

    def __init__(self, seed, held=None):
        self.seed = seed
        self.held = held or {}
        self.caches = {}

    def __call__(self, key):
        if key in self.held:
            return self.held[key]
        return int.from_bytes(hashlib.shake_256(f"{self.seed} {key}".encode()).digest(WIDTH // 8), "big")


def sink_name(key):
    instance, pin, position = key
    return f"{instance}/{pin}" + (f"[{position}]" if position else "")


# BLIF AND ABC

class Blif:
    """One combinational model whose inputs are leaves, named alike in every model."""

    def __init__(self, name):
        self.name = name
        self.lines = []
        self.written = set()
        self.outputs = []

    def leaf(self, key):
        return "leaf_" + hashlib.sha1(key.encode()).hexdigest()[:16]

    def cone(self, netlist, net, prefix, stop=None):
        """Writes the gates of a cone; stop maps nets to names that stand in for them."""
        stop = stop or {}
        order, frontier = netlist.cone(net, lambda n: n in stop)
        names = {}
        for node in frontier:
            if node in stop:
                names[node] = stop[node]
            elif node in ("<0>", "<1>"):
                names[node] = f"const_{node[1]}"
            else:
                names[node] = self.leaf(netlist.leaf_key(node))
        for instance in order:
            output, _, _ = netlist.functions.of(instance.cell)
            names[netlist.design.find(instance.net(output))] = f"{prefix}_{instance.name}"
        for instance in order:
            target = f"{prefix}_{instance.name}"
            if target in self.written:
                continue
            self.written.add(target)
            inputs, rows = netlist.functions.rows(instance.cell)
            sources = [names[netlist.design.find(instance.net(pin))] for pin in inputs]
            self.lines.append(".names " + " ".join(sources + [target]))
            self.lines.extend(f"{row} 1" if inputs else "1" for row in rows)
        return names[netlist.design.find(net)]

    def names(self, sources, target, rows):
        if not rows:
            sources = []
        self.lines.append(".names " + " ".join(list(sources) + [target]))
        self.lines.extend(f"{row} 1" if sources else "1" for row in rows)

    def output(self, name, source):
        self.outputs.append(name)
        self.names([source], name, ["1"])

    def text(self, inputs):
        used = set()
        for line in self.lines:
            if line.startswith(".names"):
                used.update(line.split()[1:])
        constants = [".names const_0", ".names const_1", "1"]
        return "\n".join([f".model {self.name}", ".inputs " + " ".join(inputs), ".outputs " + " ".join(self.outputs)]
                         + constants + self.lines + [".end", ""])

    def inputs(self):
        found = set()
        for line in self.lines:
            if line.startswith(".names"):
                found.update(name for name in line.split()[1:] if name.startswith("leaf_"))
        return found


def run_abc(commands, folder, log_name):
    try:
        result = subprocess.run(["yosys-abc", "-c", "; ".join(commands)], cwd=folder, capture_output=True, text=True,
                                timeout=ABC_SECONDS)
    except subprocess.TimeoutExpired:
        raise PatchError(f"abc ran past {ABC_SECONDS} s, see {folder}")
    (folder / log_name).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise PatchError(f"abc failed, see {folder / log_name}")
    return result.stdout


def prove(gold, gate, folder, label):
    """Proves two models equal output by output; any other answer fails."""
    if not gold.outputs:
        return 0
    inputs = sorted(gold.inputs() | gate.inputs())
    (folder / f"{label}_gold.blif").write_text(gold.text(inputs))
    (folder / f"{label}_gate.blif").write_text(gate.text(inputs))
    output = run_abc([f"cec -n {label}_gold.blif {label}_gate.blif"], folder, f"{label}_cec.log")
    if "Networks are equivalent" not in output:
        raise PatchError(f"proof {label} failed, see {folder / (label + '_cec.log')}")
    return len(gold.outputs)


# TRUTH TABLES

def variable_pattern(index, count):
    size = 1 << count
    block = 1 << index
    pattern = 0
    for start in range(block, size, 2 * block):
        pattern |= ((1 << block) - 1) << start
    return pattern


def table_rows(table, count):
    return [format(row, f"0{count}b")[::-1] if count else "" for row in range(1 << count) if table >> row & 1]


# PATCH

class Planner:
    def __init__(self, args):
        self.args = args
        self.work = Path(args.work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.functions = Functions()
        liberty = args.liberty
        self.old = Netlist(load_design([args.old], liberty, args.top, PHYSICAL), self.functions, "old")
        self.new = Netlist(load_design([args.new], liberty, args.top, PHYSICAL), self.functions, "new")
        self.layout = Netlist(load_design([args.layout], liberty, args.top, PHYSICAL), self.functions, "layout")
        self.report = []

    def say(self, text):
        print(f"ECO patch: {text}", flush=True)
        self.report.append(text)

    # CHANGED REGISTERS
    def changed_sinks(self):
        old_sinks, new_sinks = self.old.sinks(), self.new.sinks()
        removed = sorted(set(old_sinks) - set(new_sinks))
        if removed:
            raise PatchError("sinks removed by the new netlist: " + ", ".join(map(sink_name, removed[:8])))
        changed = []
        for seed in (1, 2):
            leaves = Assignment(seed)
            for key in sorted(set(old_sinks) & set(new_sinks)):
                if key not in changed and self.old.signature(old_sinks[key], leaves) != self.new.signature(new_sinks[key], leaves):
                    changed.append(key)
        gold, gate = Blif("old"), Blif("new")
        for number, key in enumerate(sorted(set(old_sinks) & set(new_sinks) - set(changed))):
            gold.output(f"sink_{number}", gold.cone(self.old, old_sinks[key], "old"))
            gate.output(f"sink_{number}", gate.cone(self.new, new_sinks[key], "new"))
        proved = prove(gold, gate, self.work, "unchanged")
        added = sorted(set(new_sinks) - set(old_sinks))
        self.say(f"{proved} sinks proved unchanged, {len(changed)} changed, {len(added)} added")
        for key in sorted(changed):
            self.say(f"changed {sink_name(key)}")
        for key in added:
            self.say(f"added {sink_name(key)}")
        return sorted(changed), added, new_sinks

    # LAYOUT NETS BY FUNCTION
    def classes(self):
        leaves = Assignment(1)
        table = {}
        for net in sorted(self.layout.design.drivers):
            table.setdefault(self.layout.signature(net, leaves), []).append(net)
        self.table = table
        self.leaves = leaves

    def members(self, net):
        """Layout nets with the function of a net of the new netlist, delay cells' outputs last."""
        found = self.table.get(self.new.signature(net, self.leaves), [])

        def rank(candidate):
            instance, _ = self.layout.driver(candidate)
            delay = instance is not None and instance.cell.name.startswith("sg13g2_dlygate")
            buffered = is_gate(instance) and instance.cell.kind == "buffer"
            return (delay, buffered, candidate)

        return sorted(found, key=rank)

    # PATCH FUNCTIONS
    def plan(self):
        changed, added, new_sinks = self.changed_sinks()
        self.classes()
        self.layout_sinks = self.layout.sinks()
        new_registers = sorted({instance for instance, _, _ in added})
        self.new_registers = new_registers
        register_keys = {}
        for name in new_registers:
            instance = self.new.by_name[name]
            if instance.cell.kind != "flop":
                raise PatchError(f"new sink {name} is not a flop")
            register_keys[self.new.leaf_key(instance.net("Q"))] = name

        inputs = {}          # input name -> ("class", nets) or ("register", name)
        input_by_identity = {}

        def input_for(identity):
            if identity not in input_by_identity:
                name = f"in_{len(input_by_identity)}"
                input_by_identity[identity] = name
                inputs[name] = identity
            return input_by_identity[identity]

        def identity_of_new(net):
            key = self.new.leaf_key(net)
            instance, _ = self.new.driver(net)
            if not is_gate(instance) and key in register_keys:
                return ("register", register_keys[key])
            members = self.members(net)
            if members:
                return ("class", tuple(members))
            return None

        model = Blif("patch")
        self.rectified = []
        targets = []
        direct = []
        for key in changed + added:
            instance_name, pin, position = key
            net = new_sinks[key]
            identity = identity_of_new(net)
            if identity is not None:
                direct.append((key, identity))
                continue
            # Cut A: the new netlist's cone down to nets that the layout already has.
            order, frontier = self.new.cone(net, lambda n: identity_of_new(n) is not None)
            cut_inputs = sorted(frontier)
            unresolved = [n for n in cut_inputs if identity_of_new(n) is None]
            # Cut B: the layout's own net at this sink, corrected where the functions differ.
            rectify = None
            if key in self.layout_sinks:
                rectify = self.rectification(key, net)
            if rectify is not None and (unresolved or len(rectify[1]) + 1 < len(cut_inputs)):
                old_net, support, table, combine = rectify
                names = [input_for(("class", (old_net,)))] + [input_for(identity) for _, identity in support]
                delta = f"delta_{len(targets)}"
                model.names(names[1:], delta, table_rows(table, len(support)))
                combine_rows = {"or": ["1-", "-1"], "and": ["10"], "xor": ["10", "01"]}[combine]
                target = f"target_{len(targets)}"
                model.names([names[0], delta], target, combine_rows)
                method = f"layout net {old_net} {combine} a term of {len(support)} inputs"
                self.rectified.append(old_net)
            else:
                if unresolved:
                    raise PatchError(f"{sink_name(key)}: cone leaves with no layout net: {unresolved[:4]}")
                stop = {n: input_for(identity_of_new(n)) for n in cut_inputs}
                target = model.cone(self.new, net, "cone", stop)
                method = f"new cone of {len(order)} gates over {len(cut_inputs)} layout nets"
            targets.append((key, target))
            self.say(f"{sink_name(key)}: {method}")

        for number, (key, target) in enumerate(targets):
            model.output(f"out_{number}", target)
        self.inputs = inputs
        self.direct = direct
        self.targets = targets
        self.new_sinks = new_sinks
        self.changed = changed
        self.added = added
        return model

    def rectification(self, key, net):
        """The layout's net at a sink, its support where it differs from the new function, the
        difference as a truth table, and how the two combine."""
        old_net = self.layout_sinks[key]
        order_new, leaves_new = self.new.cone(net)
        order_old, leaves_old = self.layout.cone(old_net)
        keys = sorted({self.new.leaf_key(n) for n in leaves_new if not n.startswith("<")}
                      | {self.layout.leaf_key(n) for n in leaves_old if not n.startswith("<")})

        def difference(seed, held):
            leaves = Assignment(seed, held)
            return self.new.signature(net, leaves) ^ self.layout.signature(old_net, leaves)

        # A leaf is in the support where flipping it changes the difference in any of several
        # random assignments. The proof of the patch settles it.
        seeds = range(3, 3 + SUPPORT_SEEDS)
        base = {seed: difference(seed, {}) for seed in seeds}
        support = []
        for leaf in keys:
            for seed in seeds:
                if difference(seed, {leaf: MASK ^ Assignment(seed)(leaf)}) != base[seed]:
                    support.append(leaf)
                    break
        if not support or len(support) > TABLE_INPUTS:
            return None
        held = {leaf: variable_pattern(index, len(support)) for index, leaf in enumerate(support)}
        table = difference(3, held) & ((1 << (1 << len(support))) - 1)
        delta = difference(3, {})
        old_value = self.layout.signature(old_net, Assignment(3))
        if delta & old_value == 0:
            combine = "or"
        elif delta & ~old_value & MASK == 0:
            combine = "and"
        else:
            combine = "xor"
        identities = []
        for leaf in support:
            identity = self.leaf_identity(leaf)
            if identity is None:
                return None
            identities.append((leaf, identity))
        return old_net, identities, table, combine

    def leaf_identity(self, key):
        for name in self.new_registers:
            if key == f"{name}/Q":
                return ("register", name)
        members = self.table.get(self.leaves(key), [])
        return ("class", tuple(sorted(members))) if members else None

    # MAPPING
    def synthesize(self, model, allowed):
        """Maps the patch functions onto the given cells, sharing logic between them. Every cell
        counts as one unit of area, so the mapping with the fewest cells is kept."""
        library = self.args.liberty[0]
        excluded = sorted(name for name, cell in self.library_cells().items()
                          if name not in allowed and cell.kind in GATE_KINDS)
        (self.work / "patch.blif").write_text(model.text(sorted(self.inputs)))
        read = "read_lib -w -u " + " ".join(f"-X {name}" for name in excluded) + f" {library}"
        scripts = {"restructured": ["strash", "dc2", "dch -f", "map -a"],
                   "collapsed": ["strash", "collapse", "sop", "fx", "strash", "dch -f", "map -a"]}
        best = None
        for label, script in scripts.items():
            commands = [read, "read_blif patch.blif"] + script + ["topo", f"write_blif patch_{label}.blif"]
            try:
                run_abc(commands, self.work, f"patch_{label}.log")
            except PatchError:
                continue
            mapped = self.read_mapped(self.work / f"patch_{label}.blif")
            self.say(f"mapping {label}: {len(mapped[0])} cells")
            if best is None or len(mapped[0]) < len(best[0]):
                best = mapped
        if best is None:
            raise PatchError(f"no mapping of the patch, see {self.work}")
        return best

    def library_cells(self):
        cells = {}
        for instance in self.new.design.instances:
            cells[instance.cell.name] = instance.cell
        for name, cell in self.new.design.cells.items():
            cells.setdefault(name, cell)
        return cells

    def read_mapped(self, path):
        lines = [line.split() for line in path.read_text().replace("\\\n", " ").splitlines()]
        gates, wires = [], {}
        for index, words in enumerate(lines):
            if not words:
                continue
            if words[0] == ".gate":
                gates.append((words[1], dict(word.split("=", 1) for word in words[2:])))
            elif words[0] == ".names":
                rows = []
                for following in lines[index + 1:]:
                    if following and following[0].startswith("."):
                        break
                    rows.append(" ".join(following))
                if len(words) == 2:
                    wires[words[1]] = "<1>" if rows == ["1"] else "<0>"
                elif len(words) == 3 and rows == ["1 1"]:
                    wires[words[2]] = words[1]
                else:
                    raise PatchError(f"unmapped logic in {path}: {' '.join(words)}")
        return gates, wires

    # NETLIST OF THE PATCH
    def assemble(self, gates, wires):
        prefix = self.args.prefix
        layout_nets = set(self.layout.design.drivers) | set(self.layout.design.loads)
        register_nets = {}
        for name in self.new_registers:
            wanted = self.new.design.find(self.new.by_name[name].net("Q"))
            register_nets[name] = wanted if wanted not in layout_nets else f"{prefix}_{wanted}"

        def resolve(net):
            while net in wires:
                net = wires[net]
            return net

        outputs = {}
        cells = []
        for number, (master, pins) in enumerate(gates):
            cell = self.new.design.cells[master]
            output = next(pin for pin, direction in cell.pins.items() if direction == "output")
            outputs[pins[output]] = f"{prefix}_net_{number}"
            cells.append((f"{prefix}_{number}", master, pins, output))

        def candidates(net):
            net = resolve(net)
            if net in outputs:
                return [outputs[net]]
            if net in self.inputs:
                kind, value = self.inputs[net]
                return [register_nets[value]] if kind == "register" else list(value)
            raise PatchError(f"patch net {net} has no source")

        connections = []
        for name, master, pins, output in cells:
            for pin, net in sorted(pins.items()):
                if pin == output:
                    connections.append((name, pin, [outputs[net]]))
                else:
                    connections.append((name, pin, candidates(net)))
        sink_nets = {}
        for number, (key, _) in enumerate(self.targets):
            sink_nets[key] = candidates(f"out_{number}")
        for key, (kind, value) in self.direct:
            sink_nets[key] = [register_nets[value]] if kind == "register" else list(value)
        for name in self.new_registers:
            connections.append((name, "Q", [register_nets[name]]))
        self.cells = cells
        self.connections = connections
        self.sink_nets = sink_nets
        self.register_nets = register_nets
        self.gates = gates
        self.wires = wires
        self.outputs = outputs

    # PROOF OF THE PATCH
    def prove_patch(self):
        gold, gate = Blif("wanted"), Blif("patched")
        representative = {}

        def layout_source(nets):
            return gate.cone(self.layout, nets[0], "layout")

        names = {}
        for name, (kind, value) in self.inputs.items():
            names[name] = gate.leaf(f"{value}/Q") if kind == "register" else layout_source(list(value))
        for master, pins in self.gates:
            cell = self.new.design.cells[master]
            inputs, rows = self.functions.rows(cell)
            output = next(pin for pin, direction in cell.pins.items() if direction == "output")
            names[pins[output]] = f"patch_{pins[output]}"
        for master, pins in self.gates:
            cell = self.new.design.cells[master]
            inputs, rows = self.functions.rows(cell)
            output = next(pin for pin, direction in cell.pins.items() if direction == "output")
            gate.names([self.source_name(pins[pin], names) for pin in inputs], names[pins[output]], rows)
        checked = 0
        for number, (key, _) in enumerate(self.targets):
            gold.output(f"sink_{checked}", gold.cone(self.new, self.new_sinks[key], "new"))
            gate.output(f"sink_{checked}", self.source_name(f"out_{number}", names))
            checked += 1
        for key, (kind, value) in self.direct:
            gold.output(f"sink_{checked}", gold.cone(self.new, self.new_sinks[key], "new"))
            gate.output(f"sink_{checked}", gate.leaf(f"{value}/Q") if kind == "register" else layout_source(list(value)))
            checked += 1
        classes = {value for kind, value in list(self.inputs.values()) + [identity for _, identity in self.direct]
                   if kind == "class"}
        for members in sorted(classes):
            for member in members[1:]:
                gold.output(f"sink_{checked}", gold.cone(self.layout, members[0], "layout"))
                gate.output(f"sink_{checked}", gate.cone(self.layout, member, "layout"))
                checked += 1
        proved = prove(gold, gate, self.work, "patch")
        self.say(f"{proved} points of the patch proved, {len(classes)} groups of equal layout nets")

    def source_name(self, net, names):
        while net in self.wires:
            net = self.wires[net]
        if net in ("<0>", "<1>"):
            return f"const_{net[1]}"
        return names[net]

    # OUTPUT
    def write(self, path):
        lines = [f"# Written by scripts/eco_patch.py from {Path(self.args.new).name} and {Path(self.args.layout).name}."]
        lines.append("set ::eco_registers {}")
        for name in self.new_registers:
            master = self.new.by_name[name].cell.name
            lines.append(f"lappend ::eco_registers {{{tcl_list([name, master])}}}")
        lines.append("set ::eco_cells {}")
        for name, master, _, _ in self.cells:
            lines.append(f"lappend ::eco_cells {{{tcl_list([name, master])}}}")
        lines.append("set ::eco_connections {}")
        for name, pin, nets in self.connections:
            lines.append(f"lappend ::eco_connections {{{tcl_list([name, pin, tcl_list(nets)])}}}")
        lines.append(f"set ::eco_rectified {{{tcl_list(sorted(set(self.rectified)))}}}")
        lines.append("set ::eco_sinks {}")
        lines.append("set ::eco_clocks {}")
        for key, nets in sorted(self.sink_nets.items()):
            instance, pin, position = key
            if instance == "port" or position:
                raise PatchError(f"sink {sink_name(key)} can't be patched here")
            variable = "eco_clocks" if instance in self.new_registers and pin == "CLK" else "eco_sinks"
            lines.append(f"lappend ::{variable} {{{tcl_list([instance, pin, tcl_list(nets)])}}}")
        Path(path).write_text("\n".join(lines) + "\n")

    def summary(self, path):
        counts = {}
        for _, master, _, _ in self.cells:
            counts[master] = counts.get(master, 0) + 1
        self.say(f"{len(self.new_registers)} new registers, {len(self.cells)} new gates: "
                 + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
        Path(path).write_text("\n".join(self.report) + "\n")


def tcl_word(text):
    text = str(text)
    if text and re.fullmatch(r"[\w.:/\-]+", text):
        return text
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed start database")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty, standard cells first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new gates and nets")
    parser.add_argument("--work", required=True, help="folder for the proofs and their logs")
    parser.add_argument("--tcl", required=True, help="the patch, as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        planner = Planner(args)
        model = planner.plan()
        allowed = sorted({instance.cell.name for instance in planner.new.design.instances
                          if instance.cell.kind in ("logic", "inverter") and instance.cell.name.endswith("_1")} | {"sg13g2_buf_1"})
        gates, wires = planner.synthesize(model, allowed)
        planner.assemble(gates, wires)
        planner.prove_patch()
        planner.write(args.tcl)
        planner.summary(args.report)
    except (PatchError, NetlistError) as error:
        print(f"ECO patch: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
