#!/usr/bin/env python3
# ============================================================================
# functional_patch.py
# Cone copy from a resynthesized netlist into a placed database
# ============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# Exhaustive truth tables over at most this many leaves
TABLE_LEAVES = 16
TABLE_MASK = (1 << (1 << TABLE_LEAVES)) - 1
TABLE_INPUTS = [sum(1 << bit for bit in range(1 << TABLE_LEAVES) if bit >> index & 1)
                for index in range(TABLE_LEAVES)]


def norm(name):
    """Instance name without the database's escapes of brackets."""
    return name.replace("\\", "")


def database_name(name):
    """The database's spelling of a new instance name."""
    return name.replace("[", "\\[").replace("]", "\\]")


def fail(message):
    print(f"functional_patch: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()'&|])")


def python_expression(function):
    """Liberty function text as a Python expression on bit-vector ints."""
    out = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot read Liberty function '{function}'")
        token = match.group(1)
        position = match.end()
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            # postfix complement: wrap the last operand
            last = out.pop()
            out.append(f"(~{last})")
        elif token in "()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            out.append(f"v['{token}']")
    return "(" + " ".join(out) + ") & MASK"


def read_liberty(paths, wanted):
    """Pin directions and output functions of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            # the cell's body, by brace depth
            depth = 0
            start = match.end() - 1
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index + 1]
            cells[name] = parse_cell(name, body)
    return cells


def parse_cell(name, body):
    cell = {"pins": {}, "buses": {}, "functions": {}, "state": None,
            "gating": "clock_gating_integrated_cell" in body}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        depth = 0
        start = match.end() - 1
        for index in range(start, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        pin_body = body[start:index + 1]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
        cell["pins"][pin] = direction.group(1) if direction else "input"
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if function and cell["pins"][pin] == "output":
            cell["functions"][pin] = function.group(1)
    for match in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{([^{}]*)", body):
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", match.group(2))
        cell["buses"][match.group(1)] = direction.group(1) if direction else "input"
    state = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
    if state:
        kind, state_name, state_inverse, group = state.groups()
        next_state = re.search(r"\b(next_state|data_in)\s*:\s*\"([^\"]*)\"", group)
        cell["state"] = (kind, state_name, state_inverse, next_state.group(2) if next_state else "D")
    return cell


def pin_direction(cell, pin):
    if cell is None:
        return None
    if pin in cell["pins"]:
        return cell["pins"][pin]
    match = re.match(r"^(\w+)\[\d+\]$", pin)
    if match and match.group(1) in cell["buses"]:
        return cell["buses"][match.group(1)]
    return None


def compile_cells(library):
    for name, cell in library.items():
        cell["compiled"] = {pin: eval("lambda v: " + python_expression(text), {"MASK": MASK})
                            for pin, text in cell["functions"].items()}
        cell["table"] = {pin: eval("lambda v: " + python_expression(text), {"MASK": TABLE_MASK})
                         for pin, text in cell["functions"].items()}
        cell["macro"] = bool(cell["buses"])
        cell["sequential"] = cell["state"] is not None or cell["gating"] or cell["macro"]
        if cell["state"] is not None and not cell["gating"]:
            # Output polarity against the captured data value, test pins at 0
            kind, state_name, state_inverse, next_state = cell["state"]
            inputs = {pin: 0 for pin, direction in cell["pins"].items() if direction == "input"}
            data_pin = "D" if "D" in inputs else None
            polarity = {}
            for pin, function in cell["compiled"].items():
                values = []
                for data in (0, MASK):
                    inputs_now = dict(inputs)
                    if data_pin:
                        inputs_now[data_pin] = data
                    state_value = eval("lambda v: " + python_expression(next_state), {"MASK": MASK})(inputs_now)
                    values.append(function({state_name: state_value, state_inverse: ~state_value & MASK}))
                if values == [0, MASK]:
                    polarity[pin] = 0
                elif values == [MASK, 0]:
                    polarity[pin] = 1
                else:
                    polarity[pin] = None
            cell["polarity"] = polarity


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.cells = {}       # name -> (master, {pin: net})
        self.ports = {}       # port bit -> direction
        self.port_net = {}    # port bit -> net
        self.location = {}    # name -> (x, y), database only
        self.status = {}

    def index(self, library):
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.cell_of = {}
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            if cell is None:
                fail(f"{name}: no Liberty view of {master}")
            for pin, net in pins.items():
                direction = pin_direction(cell, pin)
                if direction is None:
                    fail(f"{name}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                    if not cell["sequential"] and pin in cell["functions"]:
                        self.cell_of[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            net = self.port_net[port]
            if direction == "input":
                self.driver[net] = ("<port>", port)
            else:
                self.loads[net].append(("<port>", port))


def read_database_dump(path):
    netlist = Netlist()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                _, name, master, x, y, status = fields
                netlist.cells[name] = (master, {})
                netlist.location[name] = (int(x), int(y))
                netlist.status[name] = status
            elif fields[0] == "P":
                _, name, pin, net = fields
                netlist.cells[name][1][pin] = net
            elif fields[0] == "B":
                _, port, direction, net = fields
                netlist.ports[port] = "input" if direction == "INPUT" else "output"
                netlist.port_net[port] = net
            else:
                fail(f"unread line in {path}: {line.strip()}")
    return netlist


def verilog_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_verilog(path):
    """A flat Yosys netlist: port widths, cells and named pin connections."""
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    widths = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        name = verilog_name(name)
        if high is None:
            netlist.ports[name] = direction
            netlist.port_net[name] = name
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                netlist.ports[f"{name}[{bit}]"] = direction
                netlist.port_net[f"{name}[{bit}]"] = f"{name}[{bit}]"
        widths[name] = (high, low)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} holds assign statements, which this reader does not take")
    instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
    for match in instance.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "reg"):
            continue
        name = verilog_name(name)
        connections = {}
        for pin_match in connection.finditer(pins.strip()):
            pin, net = pin_match.groups()
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [verilog_name(part) for part in net.strip("{} \n").split(",")]
                width = len(bits)
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{width - 1 - offset}]"] = bit
            else:
                connections[pin] = verilog_name(net)
        netlist.cells[name] = (master, connections)
    return netlist


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------

def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERNS:
        digest += hashlib.blake2b(f"{key}:{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERNS // 8], "little") & MASK


def leaf_keys(netlist, library, aliases=None, classes=None):
    """(key, inverted) of every net that a port, register, gate or macro drives."""
    aliases = aliases or {}
    classes = classes or {}
    leaves = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            leaves[netlist.port_net[port]] = ("port:" + port, 0)
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if not cell["sequential"]:
            continue
        for pin, net in pins.items():
            if pin_direction(cell, pin) != "output":
                continue
            if cell["macro"]:
                leaves[net] = (f"macro:{norm(name)}/{pin}", 0)
            elif cell["gating"]:
                leaves[net] = (f"gated:{norm(name)}", 0)
            else:
                polarity = cell["polarity"].get(pin)
                if polarity is None:
                    fail(f"{master}/{pin}: output is not the captured value or its complement")
                key = "class:" + classes[name] if name in classes else "state:" + norm(aliases.get(name, name))
                leaves[net] = (key, polarity)
    return leaves


def evaluate(netlist, library, values, roots, table=False):
    """Values of the roots' cones, from the leaf values already in values."""
    functions = "table" if table else "compiled"
    for root in roots:
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            source = netlist.cell_of.get(net)
            if source is None:
                if table:
                    fail(f"net {net} has no driver")
                values[net] = random_word("floating:" + net)
                stack.pop()
                continue
            master, pins = netlist.cells[source[0]]
            cell = library[master]
            missing = [pins[pin] for pin, direction in cell["pins"].items()
                       if direction == "input" and pin in pins and pins[pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: values[pins[pin]] for pin, direction in cell["pins"].items()
                      if direction == "input" and pin in pins}
            for pin, function in cell[functions].items():
                if pin in pins:
                    values[pins[pin]] = function(inputs)
            stack.pop()
    return values


def simulate(netlist, library, aliases=None, classes=None):
    """Signature of every net, with ports, registers, gates and macros as free values."""
    netlist.leaves = leaf_keys(netlist, library, aliases, classes)
    values = {net: random_word(key) ^ (MASK if inverted else 0) for net, (key, inverted) in netlist.leaves.items()}
    return evaluate(netlist, library, values, list(netlist.cell_of) + list(netlist.loads))


def support(netlist, net, limit):
    """Leaf keys of a net's cone, or None beyond the limit."""
    keys = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.leaves:
            keys.add(netlist.leaves[current][0])
        elif current in netlist.cell_of:
            master, pins = netlist.cells[netlist.cell_of[current][0]]
            cell = netlist.library[master]
            stack.extend(pins[pin] for pin, direction in cell["pins"].items()
                         if direction == "input" and pin in pins)
        else:
            keys.add("floating:" + current)
        if len(keys) > limit:
            return None
    return frozenset(keys)


def truth_table(netlist, net, order):
    """The net's value for every assignment of its support, in the given order."""
    values = {}
    for leaf, (key, inverted) in netlist.leaves.items():
        if key in order:
            values[leaf] = TABLE_INPUTS[order.index(key)] ^ (TABLE_MASK if inverted else 0)
    return evaluate(netlist, netlist.library, values, [net], table=True)[net]


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

def endpoints(netlist, library):
    """Data pins of registers, gates and macros, and output ports."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell["macro"]:
            for pin, net in pins.items():
                if pin_direction(cell, pin) == "input":
                    points[(norm(name), pin)] = net
        elif cell["gating"]:
            for pin in ("ENA", "SE"):
                if pin in pins:
                    points[(norm(name), pin)] = pins[pin]
        elif cell["sequential"]:
            if "D" in pins:
                points[(norm(name), "D")] = pins["D"]
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("<port>", port)] = netlist.port_net[port]
    return points


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def base_name(name):
    """Register name without escapes and without the synthesis type suffix."""
    return norm(name).split("$")[0]


def match_registers(old, new, library):
    """Netlist instance -> layout instance for registers, gates and macros.

    By name first, ignoring the type suffix that synthesis appends. Yosys's
    memory passes can pack a register array into other words in another
    run, which renames its bits; those registers are then paired where the
    function at their data pin is the same and occurs once on each side,
    in rounds until no pair is added. Clock gate copies that the clock tree
    made (name_1, name_2, ...) stand for the netlist's gate.
    """
    def kind(netlist, name):
        cell = library[netlist.cells[name][0]]
        if cell["macro"]:
            return "macro"
        if cell["gating"]:
            return "gate"
        return "flop" if cell["sequential"] else None

    old_by_base = defaultdict(list)
    for name in old.cells:
        if kind(old, name):
            old_by_base[(kind(old, name), base_name(name))].append(name)
    aliases = {}
    for name in new.cells:
        key = (kind(new, name), base_name(name))
        if key[0] and len(old_by_base.get(key, [])) == 1 and not re.match(r"^_\d+_$", key[1]):
            aliases[name] = old_by_base[key][0]
    taken = set(aliases.values())

    clones = set()
    for name in old.cells:
        if kind(old, name) == "gate" and name not in taken:
            match = re.match(r"^(.*)_\d+$", norm(name))
            if match and match.group(1) in {norm(partner) for partner in taken}:
                clones.add(norm(name))

    def clock_class(netlist, name):
        """The port or gate, copies folded, behind a flop's clock pin."""
        net = netlist.cells[name][1].get("CLK")
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "<port>":
                return pin
            cell = library[netlist.cells[source][0]]
            if cell["gating"]:
                gate = norm(source)
                return gate.rsplit("_", 1)[0] if gate in clones else base_name(gate)
            inputs = [p for p, d in cell["pins"].items() if d == "input"]
            if cell["sequential"] or len(inputs) != 1:
                return None
            net = netlist.cells[source][1][inputs[0]]
        return None

    # Unpaired flops are told apart by colour refinement: each starts in one
    # class, and a class splits by the function at the data pin and by the
    # clock, with the classes as the flops' values, until no class splits.
    # Flops of one final class on each side are paired in name order.
    # A flop matched by name whose data function differs is either changed
    # by the patch or a bit that the packing renamed: it joins the pool,
    # and keeps its name match only if no partner by function turns up
    old_values = simulate(old, library)
    new_values = simulate(new, library, aliases)
    suspects = {name: partner for name, partner in aliases.items() if kind(new, name) == "flop"
                and old_values[old.cells[partner][1]["D"]] != new_values[new.cells[name][1]["D"]]}
    for name, partner in suspects.items():
        del aliases[name]
        taken.discard(partner)
    old_free = [name for name in old.cells if kind(old, name) == "flop" and name not in taken]
    new_free = [name for name in new.cells if kind(new, name) == "flop" and name not in aliases]
    old_class = {name: "start" for name in old_free}
    new_class = {name: "start" for name in new_free}
    count = 1
    for _ in range(12):
        old_values = simulate(old, library, classes=old_class)
        new_values = simulate(new, library, aliases, classes=new_class)

        def colour(values, netlist, name):
            text = f"{values[netlist.cells[name][1]['D']]:x}:{clock_class(netlist, name)}"
            return hashlib.blake2b(text.encode(), digest_size=16).hexdigest()

        old_class = {name: colour(old_values, old, name) for name in old_free}
        new_class = {name: colour(new_values, new, name) for name in new_free}
        classes = len(set(old_class.values()) | set(new_class.values()))
        if classes == count:
            break
        count = classes
    groups_old = defaultdict(list)
    for name, value in old_class.items():
        groups_old[value].append(name)
    groups_new = defaultdict(list)
    for name, value in new_class.items():
        groups_new[value].append(name)
    for value, names in groups_new.items():
        if len(names) == len(groups_old.get(value, [])):
            for new_name, old_name in zip(sorted(names), sorted(groups_old[value])):
                aliases[new_name] = old_name
                taken.add(old_name)
    for name, partner in suspects.items():
        if name not in aliases and partner not in taken:
            aliases[name] = partner
            taken.add(partner)
    return aliases, clones


def mean(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="database dump of the released layout")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--chains", required=True, help="released scan chain map")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-flop", default="SDFHx{drive}_ASAP7_75t_{flavour}")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--reach", type=float, default=25.0,
                        help="farthest existing gate output, in um, that new logic reuses")
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"],
                        help="output ports that the layout's test logic drives")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    old = read_database_dump(args.layout)
    new = read_verilog(args.netlist)
    masters = {master for master, _ in old.cells.values()} | {master for master, _ in new.cells.values()}
    library = read_liberty(args.liberty, masters)
    missing = sorted(masters - set(library))
    if missing:
        fail(f"no Liberty view of {', '.join(missing)}")
    compile_cells(library)

    old.index(library)
    new.index(library)
    aliases, clones = match_registers(old, new, library)

    def old_cell(name):
        """The layout instance of a netlist instance name, or None."""
        return aliases.get(name)

    report = [f"released layout: {len(old.cells)} cells; resynthesized netlist: {len(new.cells)} cells"]
    renamed = sum(1 for new_name, old_name in aliases.items() if base_name(new_name) != base_name(old_name))
    report.append(f"registers matched: {len(aliases)}, {renamed} of them by function; "
                  f"clock gate copies in the layout: {len(clones)}")

    old_values = simulate(old, library)
    new_values = simulate(new, library, aliases)

    # ------------------------------------------------------------------------
    # Changed and new endpoints
    # ------------------------------------------------------------------------

    old_points = endpoints(old, library)
    new_points = endpoints(new, library)
    changed = []
    added = []
    for point, net in sorted(new_points.items()):
        name, pin = point
        if name == "<port>":
            if any(fnmatch.fnmatch(pin, pattern) for pattern in args.inserted_ports):
                continue
            layout_point = point
        elif old_cell(name) is None:
            added.append(point)
            continue
        else:
            layout_point = (norm(old_cell(name)), pin)
        if layout_point not in old_points:
            fail(f"{name}/{pin} of the netlist has no pin in the layout")
        if old_values[old_points[layout_point]] != new_values[net]:
            changed.append(point)
    partners = {norm(name) for name in aliases.values()}
    gone = sorted({name for name, _ in old_points if name != "<port>" and name not in partners
                   and name not in clones})
    if gone:
        fail(f"{len(gone)} registers, gates or macros of the layout are not in the netlist, {gone[0]} first")
    new_registers = sorted({name for name, _ in added})
    report.append(f"endpoints compared: {len(new_points)}; changed: {len(changed)}; "
                  f"on new registers and gates: {len(added)}")
    for name, pin in changed:
        report.append(f"  changed  {name}/{pin}")
    for name in new_registers:
        report.append(f"  new      {name} ({new.cells[name][0]})")
    if any(name == "<port>" for name, _ in changed):
        fail("an output port changed; the patch reconnects register, gate and macro pins only")

    # ------------------------------------------------------------------------
    # Existing nets by function
    # ------------------------------------------------------------------------

    # A net of the netlist is taken for a layout net of equal signature only
    # once the two are proved equal: both cones have the same leaves, at
    # most TABLE_LEAVES of them, and the same exhaustive truth table. A
    # match by random patterns alone can be false where a function is
    # nearly constant.
    by_value = defaultdict(list)
    for net, value in old_values.items():
        driver = old.driver.get(net)
        if driver is None:
            continue
        if driver[0] != "<port>" and library[old.cells[driver[0]][0]]["gating"]:
            continue
        by_value[value].append(net)

    proofs = {"proved": 0, "refuted": 0, "too wide": 0}

    def proven(net):
        candidates = by_value.get(new_values[net], [])
        if not candidates:
            return []
        leaves = support(new, net, TABLE_LEAVES)
        if leaves is None or any(key.startswith("floating:") for key in leaves):
            proofs["too wide"] += 1
            return []
        order = sorted(leaves)
        table = truth_table(new, net, order)
        equal = []
        for candidate in candidates:
            if support(old, candidate, TABLE_LEAVES) == leaves and truth_table(old, candidate, order) == table:
                equal.append(candidate)
                proofs["proved"] += 1
            else:
                proofs["refuted"] += 1
        return equal

    def net_location(net):
        places = []
        driver = old.driver.get(net)
        if driver and driver[0] != "<port>":
            places.append(old.location[driver[0]])
        for name, _ in old.loads.get(net, [])[:8]:
            if name != "<port>":
                places.append(old.location[name])
        return mean(places) if places else None

    def nearest(nets, anchor):
        if anchor is None or len(nets) == 1:
            return nets[0]
        return min((distance(net_location(net) or anchor, anchor), net) for net in nets)[1]

    # ------------------------------------------------------------------------
    # Cone copy
    # ------------------------------------------------------------------------

    new_cells = {}          # layout name -> [master, {pin: net}, anchor]
    new_nets = set()
    copied = {}             # netlist net -> layout net
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    # New registers and gates keep their netlist names
    register_output = {}
    for name in new_registers:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if pin_direction(library[master], pin) == "output":
                register_output[net] = fresh("net")
                new_nets.add(register_output[net])

    # An existing net is reused near the new logic only: reusing a far one
    # loads its released paths with a long wire (a trial that did so slowed
    # the threshold and norm gate enables by 120 ps). Beyond the reach the
    # driver is copied, down to register, port and macro outputs, whose
    # nearest equal copy is always taken.
    reach = args.reach * 1000

    def copy_net(net, anchor):
        if net in copied:
            return copied[net]
        if net in register_output:
            copied[net] = register_output[net]
            return copied[net]
        equal = proven(net)
        leaf = net in new.leaves
        if equal:
            chosen = nearest(equal, anchor)
            place_of = net_location(chosen)
            if leaf or anchor is None or place_of is None or distance(place_of, anchor) <= reach:
                copied[net] = chosen
                return chosen
        if leaf:
            fail(f"netlist net {net} ({new.leaves[net][0]}) has no proved counterpart in the layout")
        driver = new.driver.get(net)
        if driver is None:
            fail(f"netlist net {net} has no driver")
        name, pin = driver
        master, pins = new.cells[name]
        cell = library[master]
        output = fresh("net")
        new_nets.add(output)
        copied[net] = output
        connections = {pin: output}
        for input_pin, direction in cell["pins"].items():
            if direction == "input" and input_pin in pins:
                connections[input_pin] = copy_net(pins[input_pin], anchor)
        new_cells[fresh("cell")] = [master, connections, anchor]
        return output

    # Changed endpoints: the layout pin moves to the copied cone
    reconnect = []
    for name, pin in changed:
        layout_name = old_cell(name)
        layout_net = copy_net(new_points[(name, pin)], old.location[layout_name])
        reconnect.append((layout_name, pin, layout_net))

    # A new register's anchor is where the existing nets of its data cone lie
    register_anchor = {}
    for name in new_registers:
        master, pins = new.cells[name]
        places = []
        for pin, net in pins.items():
            if pin_direction(library[master], pin) == "input" and pin != "CLK":
                candidates = by_value.get(new_values[net])
                if candidates and net_location(candidates[0]):
                    places.append(net_location(candidates[0]))
        register_anchor[name] = mean(places) if places else None
    known = [anchor for anchor in register_anchor.values() if anchor is not None]
    for name in new_registers:
        if register_anchor[name] is None:
            register_anchor[name] = mean(known)

    clocked_by = {}
    for name in new_registers:
        master, pins = new.cells[name]
        cell = library[master]
        connections = {}
        for pin, net in pins.items():
            if pin == "CLK":
                clocked_by[name] = new.driver.get(net)
            else:
                connections[pin] = copy_net(net, register_anchor[name])
        new_cells[database_name(name)] = [master, connections, register_anchor[name]]

    # ------------------------------------------------------------------------
    # Places of the new cells
    # ------------------------------------------------------------------------

    # Each new cell goes to the mean place of the cells on its nets, the
    # existing ones fixed, in rounds of averaging. Clock, scan enable and
    # scan input nets are left out, since they reach far.
    skipped = {"CLK", "SE", "SI"}
    users = defaultdict(list)
    for name, (master, connections, _) in new_cells.items():
        for pin, net in connections.items():
            if pin not in skipped:
                users[net].append(name)
    pulled = defaultdict(list)
    for name, pin, net in reconnect:
        pulled[net].append(old.location[name])
    # A new gate also follows the flops that it clocks
    members = defaultdict(list)
    for name, source in clocked_by.items():
        if source and source[0] in new_registers:
            members[database_name(source[0])].append(database_name(name))
    place = {name: entry[2] for name, entry in new_cells.items()}
    for _ in range(30):
        for name, (master, connections, anchor) in new_cells.items():
            points = []
            for pin, net in connections.items():
                if pin in skipped:
                    continue
                if net not in new_nets and net_location(net):
                    points.append(net_location(net))
                points.extend(pulled.get(net, []))
                points.extend(place[other] for other in users[net] if other != name)
            points.extend(place[member] for member in members.get(name, []))
            if points:
                place[name] = mean(points)

    for name in new_registers:
        register_anchor[name] = place[database_name(name)]

    # ------------------------------------------------------------------------
    # Clock connections
    # ------------------------------------------------------------------------

    def clock_source(net):
        """The port or gate behind a layout clock net, through buffers."""
        for _ in range(64):
            driver = old.driver.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "<port>":
                return ("port", pin)
            cell = library[old.cells[name][0]]
            if cell["gating"]:
                return ("gate", norm(name))
            inputs = [p for p, d in cell["pins"].items() if d == "input"]
            if cell["sequential"] or len(inputs) != 1:
                return None
            net = old.cells[name][1][inputs[0]]
        return None

    # Leaves are the nets that clock flops. A new gate is fed like the
    # released ones, from a net that feeds the clock input of a gate, so
    # that its branch has their insertion delay.
    leaf_source = {}
    gate_source = {}
    for name, (master, pins) in old.cells.items():
        cell = library[master]
        if "CLK" not in pins:
            continue
        if cell["gating"]:
            gate_source.setdefault(pins["CLK"], clock_source(pins["CLK"]))
        elif cell["state"] is not None:
            leaf_source.setdefault(pins["CLK"], clock_source(pins["CLK"]))

    def nearest_leaf(source, anchor, sources=leaf_source):
        candidates = sorted(net for net, origin in sources.items() if origin == source)
        if not candidates:
            fail(f"no clock leaf behind {source}")
        return nearest(candidates, anchor)

    for name in new_registers:
        layout_name = database_name(name)
        source = clocked_by.get(name)
        if source is None:
            fail(f"{name} has no clock")
        source_name, source_pin = source
        anchor = register_anchor[name]
        if source_name == "<port>" and library[new.cells[name][0]]["gating"]:
            clock = nearest_leaf(("port", source_pin), anchor, gate_source)
        elif source_name == "<port>":
            clock = nearest_leaf(("port", source_pin), anchor)
        elif old_cell(source_name) is not None:
            clock = nearest_leaf(("gate", source_name), anchor)
        elif source_name in new_registers:
            clock = register_output[new.cells[source_name][1][source_pin]]
        else:
            fail(f"{name} is clocked from {source_name}, which is neither kept nor new")
        new_cells[layout_name][1]["CLK"] = clock

    # ------------------------------------------------------------------------
    # Scan flops and stitching
    # ------------------------------------------------------------------------

    chains = defaultdict(list)
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, clock, _, flop = line.split()
            chains[int(chain)].append((int(position), clock, flop))
    for chain in chains:
        chains[chain] = [(clock, flop) for _, clock, flop in sorted(chains[chain])]
    for chain, members in chains.items():
        for clock, flop in members:
            if flop not in old.cells:
                fail(f"chain {chain} names {flop}, which is not in the layout")

    scan_enable = [net for net in by_value.get(random_word("port:scan_en"), [])
                   if support(old, net, 1) == frozenset({"port:scan_en"})
                   and truth_table(old, net, ["port:scan_en"]) == TABLE_INPUTS[0]]
    if not scan_enable:
        fail("no layout net carries scan_en")

    flop_pattern = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
    scan_flops = []
    for name in new_registers:
        master = new.cells[name][0]
        if flop_pattern.match(master):
            scan_flops.append(name)
        elif not library[master]["gating"]:
            fail(f"{name} is a {master}, which has no scan twin here")

    def synchronizer(flop):
        return fnmatch.fnmatch(norm(flop).rsplit(".", 1)[0], "*u_*sync")

    inserted = []
    for name in scan_flops:
        layout_name = database_name(name)
        drive, flavour = flop_pattern.match(new_cells[layout_name][0]).groups()
        new_cells[layout_name][0] = args.scan_flop.format(drive=drive, flavour=flavour)
        anchor = register_anchor[name]

        # The nearest core-chain flop that no synchronizer stage precedes
        best = None
        for chain, members in chains.items():
            for index, (clock, flop) in enumerate(members):
                if clock != "clk" or index == 0 or synchronizer(members[index - 1][1]):
                    continue
                spot = old.location[flop] if flop in old.cells else place[flop]
                score = distance(spot, anchor)
                if best is None or score < best[0]:
                    best = (score, chain, index, flop)
        _, chain, index, following = best

        # The new flop takes over the following flop's scan input
        output = new_cells[layout_name][1]["QN"]
        if following in new_cells:
            incoming = new_cells[following][1]["SI"]
            new_cells[following][1]["SI"] = output
        else:
            incoming = old.cells[following][1]["SI"]
            for entry in reconnect:
                if entry[0] == following and entry[1] == "SI":
                    incoming = entry[2]
                    reconnect.remove(entry)
                    break
            reconnect.append((following, "SI", output))
        new_cells[layout_name][1]["SI"] = incoming
        new_cells[layout_name][1]["SE"] = nearest(scan_enable, anchor)
        chains[chain].insert(index, ("clk", layout_name))
        inserted.append((layout_name, chain, following))

    with open(args.chains_out, "w") as handle:
        handle.write(f"{'#chain':<6} {'position':<9} {'clock':<8} {'inverted':<9} flop\n")
        for chain in sorted(chains):
            for position, (clock, flop) in enumerate(chains[chain], start=1):
                handle.write(f"{chain:<6d} {position:<9d} {clock:<8} {position % 2:<9d} {flop}\n")
    positions = {flop: (chain, position) for chain in chains
                 for position, (_, flop) in enumerate(chains[chain], start=1)}
    for name in new_registers:
        report.append(f"  clock    {database_name(name)} from {new_cells[database_name(name)][1]['CLK']}")
    for layout_name, chain, following in inserted:
        report.append(f"  scan     {layout_name} in chain {chain} at position "
                      f"{positions[layout_name][1]}, ahead of {following}")

    # ------------------------------------------------------------------------
    # Dead cells
    # ------------------------------------------------------------------------

    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for name, pin, net in reconnect:
        load_count[old.cells[name][1][pin]] -= 1
    for master, connections, _ in new_cells.values():
        for pin, net in connections.items():
            if net not in new_nets and pin_direction(library[master], pin) == "input":
                load_count[net] = load_count.get(net, 0) + 1
    dead = set()
    queue = [net for net, count in load_count.items() if count == 0]
    while queue:
        net = queue.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] == "<port>" or driver[0] in dead:
            continue
        name = driver[0]
        master, pins = old.cells[name]
        cell = library[master]
        if cell["sequential"]:
            continue
        if any(load_count.get(pins[p], 0) > 0 for p in cell["functions"] if p in pins):
            continue
        dead.add(name)
        for input_pin, direction in cell["pins"].items():
            if direction == "input" and input_pin in pins:
                load_count[pins[input_pin]] -= 1
                if load_count[pins[input_pin]] == 0:
                    queue.append(pins[input_pin])

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    with open(args.patch, "w") as handle:
        for net in sorted(new_nets):
            handle.write(f"net\t{net}\n")
        for name, (master, connections, _) in sorted(new_cells.items()):
            x, y = place[name]
            handle.write(f"inst\t{name}\t{master}\t{x}\t{y}\n")
        for name, (master, connections, _) in sorted(new_cells.items()):
            for pin, net in sorted(connections.items()):
                handle.write(f"connect\t{name}\t{pin}\t{net}\n")
        for name, pin, net in reconnect:
            handle.write(f"connect\t{name}\t{pin}\t{net}\n")
        for name in sorted(dead):
            handle.write(f"remove\t{name}\n")

    gates = sum(1 for name in new_registers if library[new.cells[name][0]]["gating"])
    reused = {net for master, connections, _ in new_cells.values() for net in connections.values()
              if net not in new_nets} | {net for _, _, net in reconnect if net not in new_nets}
    report.append(f"cells added: {len(new_cells)} ({len(scan_flops)} scan flops, {gates} clock gates, "
                  f"{len(new_cells) - len(new_registers)} logic cells)")
    report.append(f"cells removed: {len(dead)}")
    report.append(f"existing nets the new cells read: {len(reused)}")
    report.append(f"proofs of equal nets: {proofs['proved']} proved, {proofs['refuted']} refuted, "
                  f"{proofs['too wide']} cones over {TABLE_LEAVES} leaves")
    report.append(f"existing pins reconnected: {len(reconnect)}")
    for name, (master, connections, _) in sorted(new_cells.items()):
        report.append(f"  add      {name} {master} at {place[name][0] / 1000:.3f} {place[name][1] / 1000:.3f}")
    for name in sorted(dead):
        report.append(f"  remove   {name} {old.cells[name][0]}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  add") and not line.startswith("  remove")))


if __name__ == "__main__":
    main()
