#!/usr/bin/env python3
# ===========================================================================
# cones.py : fan-in cones of an ECO's registers, as edits
# ===========================================================================
"""Copy the fan-in cones of the new and changed registers from the patched
netlist into the routed netlist, as a list of database edits.

usage: cones.py [--name NAME] [--keep] NEW.v OLD.v REGISTERS LIBERTY... > edits.txt

A cone is cut at registers, ports, memory and lane pins, each taken from
the routed netlist by name. A net of a copied cone is taken from the old
cones of the changed registers instead where one of their nets computes the
same function, so that the old logic and its repair buffers keep serving.
Random simulation proposes such a pair and the truth tables over both
cones' leaves decide it. Old cone cells that nothing reads any more are
removed, unless --keep is given (a metal-only change removes no cell): they
are then listed as unread. A line "tap PATTERN" of REGISTERS names old
registers whose input cones offer their nets too: a copied net of the same
function is taken from them, and a cone that reads a net which such a cone
buffers reads it after those buffers.
"""

import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")


def fail(message):
    sys.exit("cones: " + message)


# ---------------------------------------------------------------------------
# Liberty pin directions
# ---------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    functions.clear()
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return directions


functions = {}
compiled = {}


def evaluator(master, pin):
    """The output pin's Liberty function as a callable on a dict of words."""
    key = (master, pin)
    if key not in compiled:
        function = functions.get(master, {}).get(pin)
        if function is None:
            fail("no function for %s/%s" % (master, pin))
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: "v[%r]" % match.group(1), function)
        compiled[key] = eval("lambda v: " + expression)
    return compiled[key]


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",") if part.strip()]
    return [clean(text)] if text else []


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = text.index("module pmr_top")
        body = text[text.index(";", start) + 1:text.index("endmodule", start)]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                self.read_port(statement)
            elif keyword in ("wire", "assign"):
                if keyword == "assign":
                    fail("assign statements are not read: " + statement[:80])
            else:
                self.read_cell(statement, directions)

    def read_port(self, statement):
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement)
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            name = clean(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction

    def read_cell(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            fail("unread statement: " + statement[:80])
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        position = 0
        while True:
            position = connections.find(".", position)
            if position < 0:
                break
            open_at = connections.index("(", position)
            pin = connections[position + 1:open_at].strip()
            depth = 0
            for index in range(open_at, len(connections)):
                if connections[index] == "(":
                    depth += 1
                elif connections[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            nets = split_connection(connections[open_at + 1:index])
            position = index + 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
        if master not in directions:
            if not pins:
                return
            fail("no Liberty cell for %s (%s)" % (master, name))
        cell_pins = directions[master]
        self.cells[name] = {"master": master, "pins": pins}
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = cell_pins.get(pin, cell_pins.get(base))
            if direction is None:
                fail("no direction for %s/%s" % (master, pin))
            if direction == "output":
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def is_boundary(self, name):
        master = self.cells[name]["master"]
        return bool(SEQUENTIAL.match(master)) or "_ASAP7_75t_" not in master

    def inputs(self, name, directions):
        cell = self.cells[name]
        cell_pins = directions[cell["master"]]
        return [(pin, net) for pin, net in sorted(cell["pins"].items())
                if cell_pins.get(pin, cell_pins.get(pin.split("[")[0])) != "output"]


def base_name(name):
    return name.split("$")[0]


# ---------------------------------------------------------------------------
# Leaves of the routed netlist
# ---------------------------------------------------------------------------

def buffer_source(old, net):
    """The net that a chain of buffers or inverter pairs carries, and the
    number of stages back to it."""
    stages = 0
    while net in old.drivers:
        cell, _ = old.drivers[net]
        master = old.cells[cell]["master"]
        if BUFFERS.match(master):
            net = old.cells[cell]["pins"]["A"]
            stages += 1
            continue
        if INVERTERS.match(master):
            first = old.cells[cell]["pins"]["A"]
            if first in old.drivers:
                before, _ = old.drivers[first]
                if INVERTERS.match(old.cells[before]["master"]):
                    net = old.cells[before]["pins"]["A"]
                    stages += 2
                    continue
        break
    return net


def old_cone(old, directions, net, limit=12):
    """Nets of a cone in the routed netlist with their depth from the root."""
    depth = {net: 0}
    frontier = [net]
    while frontier:
        following = []
        for current in frontier:
            if current not in old.drivers or depth[current] >= limit:
                continue
            cell, _ = old.drivers[current]
            if old.is_boundary(cell):
                continue
            for _, source in old.inputs(cell, directions):
                if source not in depth:
                    depth[source] = depth[current] + 1
                    following.append(source)
        frontier = following
    return depth


# ---------------------------------------------------------------------------
# Signatures by random simulation
# ---------------------------------------------------------------------------

WIDTH = 256
MASK = (1 << WIDTH) - 1
SUPPORT_LIMIT = 16


def leaf_word(key):
    return random.Random(repr(key)).getrandbits(WIDTH)


projection_cache = {}


def projections(count):
    """Truth tables of the variables of a table over count leaves."""
    if count not in projection_cache:
        size = 1 << count
        words = []
        for index in range(count):
            block = (1 << (1 << index)) - 1
            period = ((1 << (2 << index)) - 1) ^ block
            word = period
            length = 2 << index
            while length < size:
                word |= word << length
                length *= 2
            words.append(word)
        projection_cache[count] = words
    return projection_cache[count]


class Signatures:
    """Words of random simulation for the nets of one netlist, with the same
    word on leaves of the same name in both netlists."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.words = {}
        self.supports = {}

    def leaf_key(self, net):
        netlist = self.netlist
        if net in netlist.drivers:
            cell, pin = netlist.drivers[net]
            master = netlist.cells[cell]["master"]
            if SEQUENTIAL.match(master):
                return ("register", base_name(cell), pin)
            if netlist.is_boundary(cell):
                return ("pin", cell, pin)
            return None
        return ("port", net)

    def support(self, net, limit):
        """Leaf keys of a net's cone, or None beyond the limit."""
        if net in self.supports:
            return self.supports[net]
        key = self.leaf_key(net)
        if key is not None:
            result = frozenset([key])
        else:
            cell, _ = self.netlist.drivers[net]
            result = frozenset()
            for _, source in self.netlist.inputs(cell, self.directions):
                part = self.support(source, limit)
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > limit:
                    result = None
                    break
        self.supports[net] = result
        return result

    def table(self, net, leaves):
        """The net's truth table over the given leaves, as one integer."""
        size = 1 << len(leaves)
        projection = {key: projections(len(leaves))[index] for index, key in enumerate(leaves)}
        mask = (1 << size) - 1
        values = {}

        def value(current):
            if current in values:
                return values[current]
            key = self.leaf_key(current)
            if key is not None:
                result = projection[key]
            else:
                cell, pin = self.netlist.drivers[current]
                inputs = {name: value(source) for name, source in self.netlist.inputs(cell, self.directions)}
                result = evaluator(self.netlist.cells[cell]["master"], pin)(inputs) & mask
            values[current] = result
            return result

        return value(net)

    def word(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.words[current] = leaf_word(key)
                stack.pop()
                continue
            cell, pin = self.netlist.drivers[current]
            inputs = self.netlist.inputs(cell, self.directions)
            waiting = [source for _, source in inputs if source not in self.words]
            if waiting:
                stack.extend(waiting)
                continue
            values = {name: self.words[source] for name, source in inputs}
            master = self.netlist.cells[cell]["master"]
            self.words[current] = evaluator(master, pin)(values) & MASK
            stack.pop()
        return self.words[net]


def main():
    arguments = sys.argv[1:]
    prefix = "eco"
    keep = False
    while arguments and arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option == "--name" and arguments:
            prefix = arguments.pop(0)
        elif option == "--keep":
            keep = True
        else:
            fail("unknown option " + option)
    if len(arguments) < 4:
        fail("usage: cones.py [--name NAME] [--keep] NEW.v OLD.v REGISTERS LIBERTY...")
    new_path, old_path, register_path = arguments[:3]
    directions = read_directions(arguments[3:])
    new = Netlist(new_path, directions)
    old = Netlist(old_path, directions)

    patterns = [line.split("#")[0].strip() for line in open(register_path)]
    patterns = [pattern for pattern in patterns if pattern]
    tap_patterns = [pattern.split(None, 1)[1] for pattern in patterns if pattern.startswith("tap ")]
    patterns = [pattern for pattern in patterns if not pattern.startswith("tap ")]
    tap_expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in tap_patterns]
    expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]

    new_registers = {base_name(name): name for name in new.cells if new.is_boundary(name)
                     and SEQUENTIAL.match(new.cells[name]["master"])}
    old_registers = {base_name(name): name for name in old.cells if old.is_boundary(name)
                     and SEQUENTIAL.match(old.cells[name]["master"])}
    targets = sorted(base for base in new_registers
                     if any(expression.match(base) for expression in expressions))
    for pattern, expression in zip(patterns, expressions):
        if not any(expression.match(base) for base in targets):
            fail("no register of the patched netlist matches " + pattern)

    edits = []
    created = {}
    counter = [0]

    # New registers keep the patched netlist's names and take the scan twin
    # of their flop, as every flop of the top did after its floorplan
    for base in targets:
        if base not in old_registers:
            name = new_registers[base]
            output = "%s_q_%d" % (prefix, len(edits))
            master = re.sub(r"^DFF([HL])QNx([123])_", r"SDF\1x\2_", new.cells[name]["master"])
            edits.append(("inst", name, master))
            edits.append(("net", output))
            edits.append(("connect", name, "QN", ("net", output)))

    def old_name(base):
        return old_registers[base] if base in old_registers else new_registers[base]

    # Leaf of the patched netlist as a reference into the database
    def leaf(net, register):
        if net in new.drivers:
            cell, pin = new.drivers[net]
            if SEQUENTIAL.match(new.cells[cell]["master"]):
                base = base_name(cell)
                if base not in old_registers and base not in targets:
                    fail("leaf register %s is neither in the database nor new" % base)
                if base not in old_registers:
                    if pin != "QN":
                        fail("new register %s is read at %s" % (base, pin))
                    return ("new_register", new_registers[base])
                return ("inst", old_name(base), pin)
            if new.is_boundary(cell):
                return ("inst", cell, pin)
            return None
        if net in new.ports:
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            fail("constant %s in a cone" % net)
        fail("net %s has no driver in the patched netlist" % net)

    # A reference as the routed netlist's net, for the buffer rule
    def old_net(reference):
        if reference[0] == "new_register":
            return None
        if reference[0] == "port":
            net = reference[1]
            loads = old.loads.get(net, [])
            if len(loads) == 1 and BUFFERS.match(old.cells[loads[0][0]]["master"]):
                return old.cells[loads[0][0]]["pins"]["Y"]
            return net
        _, cell, pin = reference
        if cell in old.cells:
            return old.cells[cell]["pins"].get(pin)
        return None

    def reference_of_old(net):
        cell, pin = old.drivers[net]
        return ("inst", cell, pin)

    # Nets of the old cones of the changed registers, by their simulated
    # word: a copied net whose word one of them carries is taken from it
    old_words = Signatures(old, directions)
    new_words = Signatures(new, directions)
    pool = {}
    for base in targets:
        if base in old_registers:
            depths = old_cone(old, directions, old.cells[old_registers[base]]["pins"]["D"])
            for candidate, depth in depths.items():
                if candidate in old.drivers or candidate in old.ports:
                    word = old_words.word(candidate)
                    pool.setdefault(word, []).append((depth, base, candidate))
    for base in sorted(old_registers):
        if base in targets or not any(expression.match(base) for expression in tap_expressions):
            continue
        depths = old_cone(old, directions, old.cells[old_registers[base]]["pins"]["D"])
        for candidate, depth in depths.items():
            if candidate in old.drivers or candidate in old.ports:
                word = old_words.word(candidate)
                pool.setdefault(word, []).append((depth, base, candidate))
    for word in pool:
        pool[word].sort()

    # Random words only propose a match: it is taken when the truth tables
    # over the union of both cones' leaves agree, and never for a cone of
    # more than SUPPORT_LIMIT leaves
    def match(net, register):
        entries = pool.get(new_words.word(net))
        if not entries:
            return None
        new_support = new_words.support(net, SUPPORT_LIMIT)
        if new_support is None:
            return None
        own = [entry for entry in entries if entry[1] == register]
        others = [entry for entry in entries if entry[1] != register]
        for depth, _, candidate in own + others:
            old_support = old_words.support(candidate, SUPPORT_LIMIT)
            if old_support is None:
                continue
            leaves = sorted(new_support | old_support)
            if len(leaves) > SUPPORT_LIMIT:
                continue
            if new_words.table(net, leaves) != old_words.table(candidate, leaves):
                continue
            if candidate in old.ports:
                return ("port", candidate)
            return reference_of_old(candidate)
        return None

    copied = {}
    matched = [0]

    def copy(net, register, cone_depths):
        found = match(net, register)
        if found is not None:
            matched[0] += 1
            return found
        reference = leaf(net, register)
        if reference is not None:
            source = old_net(reference)
            if source is not None and cone_depths:
                best = None
                for candidate, depth in cone_depths.items():
                    if candidate in old.drivers and buffer_source(old, candidate) == source:
                        if best is None or depth < best[1]:
                            best = (candidate, depth)
                if best is not None:
                    return reference_of_old(best[0])
            if reference[0] == "port":
                if source != reference[1]:
                    return reference_of_old(source)
            return reference
        if net in copied:
            return copied[net]
        cell, pin = new.drivers[net]
        counter[0] += 1
        instance = "%s_cell_%d" % (prefix, counter[0])
        output = "%s_net_%d" % (prefix, counter[0])
        copied[net] = ("net", output)
        edits.append(("inst", instance, new.cells[cell]["master"]))
        edits.append(("net", output))
        edits.append(("connect", instance, pin, ("net", output)))
        for input_pin, source in new.inputs(cell, directions):
            edits.append(("connect", instance, input_pin, copy(source, register, cone_depths)))
        return copied[net]

    # Buffered nets of the tap registers' cones, at any depth
    tap_depths = {}
    taps = sorted(base for base in old_registers if any(expression.match(base) for expression in tap_expressions))
    for pattern, expression in zip(tap_patterns, tap_expressions):
        if not any(expression.match(base) for base in taps):
            fail("no register of the routed netlist matches tap " + pattern)
    for base in taps:
        for candidate, depth in old_cone(old, directions, old.cells[old_registers[base]]["pins"]["D"]).items():
            if candidate not in tap_depths or depth < tap_depths[candidate]:
                tap_depths[candidate] = depth

    removed_loads = set()
    clock_of = {}
    for base in targets:
        name = new_registers[base]
        cell = new.cells[name]
        cone_depths = dict(tap_depths)
        if base in old_registers:
            old_cell = old.cells[old_registers[base]]
            cone_depths.update(old_cone(old, directions, old_cell["pins"]["D"]))
            removed_loads.add((old_registers[base], "D"))
        root = copy(cell["pins"]["D"], base, cone_depths)
        if base in old_registers:
            edits.append(("disconnect", old_registers[base], "D"))
        edits.append(("connect", old_name(base), "D", root))
        if base not in old_registers:
            clock_of[base] = cell["pins"]["CLK"]

    # The layout stage joins each new register to the clock leaf of the
    # nearest changed register
    for base in sorted(clock_of):
        edits.append(("clock", new_registers[base]))

    # Old cells that nothing reads any more
    loads = {net: set(entries) for net, entries in old.loads.items()}
    for entry in removed_loads:
        net = old.cells[entry[0]]["pins"]["D"]
        loads.get(net, set()).discard(entry)
    for edit in edits:
        if edit[0] == "connect" and edit[3][0] == "inst" and edit[3][1] in old.cells:
            net = old.cells[edit[3][1]]["pins"].get(edit[3][2])
            loads.setdefault(net, set()).add((edit[1], edit[2]))
    removed = []
    changed = True
    while changed:
        changed = False
        for net in list(loads):
            if loads[net] or net not in old.drivers or net in old.ports:
                continue
            cell, _ = old.drivers[net]
            if old.is_boundary(cell) or cell in removed:
                continue
            outputs = [n for p, n in old.cells[cell]["pins"].items()
                       if (p, n) not in old.inputs(cell, directions)]
            if any(loads.get(n) for n in outputs) or any(n in old.ports for n in outputs):
                continue
            removed.append(cell)
            for pin, source in old.inputs(cell, directions):
                loads.get(source, set()).discard((cell, pin))
                changed = True
            del loads[net]
    for cell in removed:
        edits.append(("unread" if keep else "remove", cell))

    def text(reference):
        if reference[0] == "net":
            return "net {%s}" % reference[1]
        if reference[0] == "port":
            return "port {%s}" % reference[1]
        if reference[0] == "new_register":
            return "net {%s}" % new_outputs[reference[1]]
        return "pin {%s} %s" % (reference[1], reference[2])

    new_outputs = {edit[1]: edit[3][1] for edit in edits
                   if edit[0] == "connect" and edit[2] == "QN" and edit[3][0] == "net"}
    for edit in edits:
        if edit[0] == "inst":
            print("inst {%s} %s" % (edit[1], edit[2]))
        elif edit[0] == "net":
            print("net {%s}" % edit[1])
        elif edit[0] == "connect":
            print("connect {%s} %s %s" % (edit[1], edit[2], text(edit[3])))
        elif edit[0] == "disconnect":
            print("disconnect {%s} %s" % (edit[1], edit[2]))
        elif edit[0] == "clock":
            print("clock {%s}" % edit[1])
        elif edit[0] in ("remove", "unread"):
            print("%s {%s}" % edit)
    cells = sum(1 for edit in edits if edit[0] == "inst")
    sys.stderr.write("cones: %d registers, %d cells added, %d %s, %d nets taken from old cones\n"
                     % (len(targets), cells, len(removed), "left unread" if keep else "removed", matched[0]))


if __name__ == "__main__":
    main()
