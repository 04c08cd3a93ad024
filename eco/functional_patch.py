#!/usr/bin/env python3
# Functional ECO patch from two netlists
#
# Usage: functional_patch.py [--leave-out GROUP] START.v NEW.v PATCH.txt
#
# START.v is the routed database's netlist and NEW.v the synthesis of the
# patched RTL. Both are simulated with the same random values on ports,
# register outputs and SRAM outputs, so that every net carries a signature
# of its function. Each group of registers whose next state differs gets
# the cheaper of two patches: one net of its own cone replaced by a function
# of that net and one net of the new netlist, or the new netlist's cones,
# in which a net whose signature already exists is taken from the start
# netlist. Start cells that then drive nothing are removed, and the patched
# netlist is simulated against the new one on fresh patterns. The result is
# a list of edits for eco/patch.tcl. --leave-out skips one register group,
# so that the check must fail.

import glob
import gzip
import hashlib
import os
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def log(message):
    print(message, flush=True)


# Liberty functions

def liberty_files():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("LVT", "RVT", "SLVT"):
            files += glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")
    for macro in ("fakeregfile_128x64", "fakeram7_128x64", "fakeram_256x128"):
        files.append(f"{lib_dir}/{macro}.lib")
    return sorted(files)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body.split("\n    pin")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1) if function else None)
        for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 400])
            pins[bus.group(1)] = (direction.group(1) if direction else "", None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def tokenize(expression):
    return re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", expression)


def compile_function(expression):
    # Recursive descent: or (+ |) over xor (^) over and (* & juxtaposition) over not
    tokens = tokenize(expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = ("or", left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = ("xor", left, right)
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = parse_unary()
            left = ("and", left, right)
        return left

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression}")
        elif token == "0":
            node = ("const", 0)
        elif token == "1":
            node = ("const", MASK)
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function {expression}")
    return tree


COMPILED = {}


def function_of(master, pin, library):
    if (master, pin) not in COMPILED:
        COMPILED[(master, pin)] = compile_function(library[master]["pins"][pin][1])
    return COMPILED[(master, pin)]


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Verilog netlists, flat, one module

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    body = text[text.index("module"):text.rindex("endmodule")]
    statements = re.split(r";", body)
    inputs, outputs = set(), set()
    cells = {}
    assigns = []
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            declared = statement.split(None, 1)[1]
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declared, re.S)
            target = inputs if head == "input" else outputs
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in re.findall(identifier, names):
                    for bit in range(min(high, low), max(high, low) + 1):
                        target.add(f"{normal(name)}[{bit}]")
            else:
                for name in re.findall(identifier, declared):
                    target.add(normal(name))
            continue
        if head in ("wire", "reg", "endmodule"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            assigns.append((normal(match.group(1)), normal(match.group(2))))
            continue
        match = re.match(r"([\w$]+)\s+" + identifier + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement in {path}: {statement[:200]}")
        master, name, connections = match.group(1), normal(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = normal(bit)
            elif net:
                pins[pin] = normal(net)
        if pins:
            cells[name] = (master, pins)
    return inputs, outputs, cells, assigns


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].split()[0]
    name = re.sub(r"\s+", "", name)
    if re.fullmatch(r"1'[bh]0", name):
        return "1'b0"
    if re.fullmatch(r"1'[bh]1", name):
        return "1'b1"
    return name


def register_key(name):
    return name.split("$_")[0]


SALT = ["draw"]


def random_word(key):
    digest = hashlib.shake_256(f"{SALT[0]}:{key}".encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


# Patterns in five groups, with bits mostly low, low, even, high and mostly
# high, so that a wide AND or OR (a counter at 0xFFFF) still takes both values
GROUPS = 5
GROUP_MASKS = []
for group in range(GROUPS):
    mask = 0
    for bit in range(group, WIDTH, GROUPS):
        mask |= 1 << bit
    GROUP_MASKS.append(mask)


def seeded(key):
    words = [random_word(f"{key}#{draw}") for draw in range(5)]
    mostly_low = words[0] & words[1] & words[2] & words[3] & words[4]
    low = words[0] & words[1]
    high = words[0] | words[1]
    mostly_high = words[0] | words[1] | words[2] | words[3] | words[4]
    value = 0
    for mask, word in zip(GROUP_MASKS, (mostly_low, low, words[0], high, mostly_high)):
        value |= word & mask
    return value


class Netlist:
    def __init__(self, path, library, rename=None):
        self.inputs, self.outputs, self.cells, self.assigns = read_netlist(path)
        self.library = library
        rename = rename or {}
        self.key_of = {}
        for name, (master, pins) in self.cells.items():
            self.key_of[name] = rename.get(name, register_key(name))
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.assigns:
            self.driver[target] = ("=", source)
            self.loads.setdefault(source, []).append(("=", target))

    def direction(self, master, pin):
        if master not in self.library:
            raise ValueError(f"no Liberty view of {master}")
        return self.library[master]["pins"].get(pin.split("[")[0], ("input", None))[0]

    def is_sequential(self, master):
        # SRAMs have outputs without a function, and count as registers here
        cell = self.library[master]
        return cell["sequential"] or any(direction == "output" and function is None
                                         for direction, function in cell["pins"].values())

    def simulate(self, held):
        values = {"1'b0": 0, "1'b1": MASK}
        for port in self.inputs:
            values[port] = held.get(port, seeded("port:" + port))
        pending = {}
        ready = []
        for name, (master, pins) in self.cells.items():
            if self.is_sequential(master):
                for pin, net in pins.items():
                    if self.direction(master, pin) != "output":
                        continue
                    if pin == "QN":
                        values[net] = ~seeded("reg:" + self.key_of[name]) & MASK
                    elif pin == "Q":
                        values[net] = seeded("reg:" + self.key_of[name])
                    else:
                        values[net] = seeded("out:" + self.key_of[name] + "/" + pin)
        for name, (master, pins) in self.cells.items():
            if self.is_sequential(master):
                continue
            count = sum(1 for pin, net in pins.items()
                        if self.direction(master, pin) != "output" and net not in values)
            pending[name] = count
            if count == 0:
                ready.append(name)
        for target, source in self.assigns:
            pending["=" + target] = 0 if source in values else 1
            if source in values:
                ready.append("=" + target)
        waiting = {}
        for name, (master, pins) in self.cells.items():
            if self.is_sequential(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "output" and net not in values:
                    waiting.setdefault(net, []).append(name)
        for target, source in self.assigns:
            if source not in values:
                waiting.setdefault(source, []).append("=" + target)
        self.order = []
        while ready:
            name = ready.pop()
            if name.startswith("="):
                outputs = [(name[1:], None)]
            else:
                master, pins = self.cells[name]
                outputs = [(net, pin) for pin, net in pins.items() if self.direction(master, pin) == "output"]
            for net, pin in outputs:
                if name.startswith("="):
                    value = values[self.assign_source(net)]
                else:
                    function = self.library[master]["pins"][pin][1]
                    if function is None:
                        raise ValueError(f"{master}/{pin} has no function")
                    inputs = {p: values[n] for p, n in pins.items() if self.direction(master, p) != "output"}
                    for p, (direction, _) in self.library[master]["pins"].items():
                        if direction == "input" and p not in inputs:
                            raise ValueError(f"{name} leaves {p} open")
                    value = evaluate(function_of(master, pin, self.library), inputs)
                values[net] = value
                if not name.startswith("="):
                    self.order.append(name)
                for waiter in waiting.get(net, []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        ready.append(waiter)
        unevaluated = [name for name, count in pending.items() if count > 0]
        if unevaluated:
            raise ValueError(f"{len(unevaluated)} cells not evaluated (a loop or an undriven net), first {unevaluated[:5]}")
        self.values = values
        return values

    def assign_source(self, target):
        if not hasattr(self, "_assign_map"):
            self._assign_map = dict(self.assigns)
        return self._assign_map[target]


def numeric_registers(netlist):
    names = [name for name, (master, pins) in netlist.cells.items()
             if re.fullmatch(r"_\d+_", name) and netlist.is_sequential(master) and master in netlist.library]
    return sorted(names, key=lambda name: int(name.strip("_")))


def registers_of(netlist):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        cell = netlist.library[master]
        if cell["sequential"] and "D" in pins and ("QN" in pins or "Q" in pins):
            result[netlist.key_of[name]] = name
    return result


def outputs_of(netlist, master, pins):
    return [(pin, net) for pin, net in pins.items() if netlist.direction(master, pin) == "output"]


def inputs_of(netlist, master, pins):
    return [(pin, net) for pin, net in pins.items() if netlist.direction(master, pin) != "output"]


class Patch:
    # Edits on the start netlist: new cells from the new netlist's cones, pins moved to other nets
    def __init__(self, start, new, new_values, by_signature):
        self.start = start
        self.new = new
        self.new_values = new_values
        self.by_signature = by_signature
        self.cells = []
        self.nets = {}
        self.moves = []

    def existing(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        return self.by_signature.get(self.new_values[net])

    def cone(self, net, found=None, leaves=None):
        # New cells that bringing one net of the new netlist would add, and
        # the existing nets that they would read
        found = set() if found is None else found
        leaves = set() if leaves is None else leaves
        known = self.existing(net)
        if known is not None:
            leaves.add(known)
            return found
        if net in self.nets:
            return found
        cell, pin = self.new.driver[net]
        if cell == "=":
            return self.cone(pin, found, leaves)
        if cell in found:
            return found
        found.add(cell)
        master, pins = self.new.cells[cell]
        for _, input_net in inputs_of(self.new, master, pins):
            self.cone(input_net, found, leaves)
        return found

    def bring(self, net):
        known = self.existing(net)
        if known is not None:
            return known
        if net in self.nets:
            return self.nets[net]
        cell, pin = self.new.driver[net]
        if cell == "=":
            return self.bring(pin)
        master, pins = self.new.cells[cell]
        connections = {input_pin: self.bring(input_net) for input_pin, input_net in inputs_of(self.new, master, pins)}
        return self.add(master, connections, pin, net)

    def add(self, master, connections, output_pin, new_net=None):
        index = len(self.cells)
        output_net = f"eco_sat_net_{index}"
        connections = dict(connections)
        connections[output_pin] = output_net
        if new_net is not None:
            self.nets[new_net] = output_net
        self.cells.append((f"eco_sat_{index}", master, connections, output_pin))
        return output_net


def group_of(key):
    return re.sub(r"\[\d+\]$", "", key)


def exclusive_cone(start, register_cells):
    # Cells whose every load lies in the group: only these may change
    sinks = {(name, "D") for name in register_cells}
    cone = []
    seen = set()
    stack = [start.cells[name][1]["D"] for name in register_cells]
    while stack:
        net = stack.pop()
        driver = start.driver.get(net)
        if driver is None or driver[0] == "=" or driver[0] in seen:
            continue
        master, pins = start.cells[driver[0]]
        if start.is_sequential(master):
            continue
        seen.add(driver[0])
        cone.append(driver[0])
        stack += [input_net for _, input_net in inputs_of(start, master, pins)]
    position = {name: index for index, name in enumerate(start.order)}
    exclusive = set()
    for name in sorted(cone, key=lambda name: -position[name]):
        master, pins = start.cells[name]
        loads = [load for _, net in outputs_of(start, master, pins) for load in start.loads.get(net, [])]
        outputs = [net for _, net in outputs_of(start, master, pins)]
        if loads and all(load in sinks or load[0] in exclusive for load in loads) \
                and not any(net in start.outputs for net in outputs):
            exclusive.add(name)
    return sorted(exclusive, key=lambda name: position[name])


def simulate_cone(start, values, cone, register_cells, forced):
    # Evaluate the cone with some load pins forced to other values
    local = {}

    def value_at(cell, pin, net):
        if (cell, pin) in forced:
            return forced[(cell, pin)]
        return local.get(net, values[net])

    for name in cone:
        master, pins = start.cells[name]
        inputs = {pin: value_at(name, pin, net) for pin, net in inputs_of(start, master, pins)}
        for pin, net in outputs_of(start, master, pins):
            local[net] = evaluate(function_of(master, pin, start.library), inputs)
    return {name: value_at(name, "D", start.cells[name][1]["D"]) for name in register_cells}


def rectify(start, values, cone, register_cells, targets, patch, pool):
    # One net of the cone, replaced at its loads inside the cone by a function
    # of itself and one net of the new netlist, gives every target
    original = simulate_cone(start, values, cone, register_cells, {})
    ok_original = MASK
    for name in register_cells:
        ok_original &= ~(original[name] ^ targets[name]) & MASK
    cone_set = set(cone)
    candidates = {}
    for name in cone + list(register_cells):
        master, pins = start.cells[name]
        for pin, net in inputs_of(start, master, pins):
            if name in cone_set or pin == "D":
                candidates.setdefault(net, []).append((name, pin))
    best = None
    for net, loads in sorted(candidates.items()):
        flipped_value = ~values[net] & MASK
        flipped = simulate_cone(start, values, cone, register_cells, {load: flipped_value for load in loads})
        ok_flipped = MASK
        for name in register_cells:
            ok_flipped &= ~(flipped[name] ^ targets[name]) & MASK
        if ok_original | ok_flipped != MASK:
            continue
        must_flip = ok_flipped & ~ok_original & MASK
        must_keep = ok_original & ~ok_flipped & MASK
        value = values[net]

        # Nets behind the moved pins may not feed the replacement, or it loops
        behind = set()
        front = [load[0] for load in loads if load[0] in cone_set]
        while front:
            cell = front.pop()
            master, pins = start.cells[cell]
            for _, output_net in outputs_of(start, master, pins):
                if output_net in behind:
                    continue
                behind.add(output_net)
                front += [load[0] for load in start.loads.get(output_net, []) if load[0] in cone_set]
        for other in sorted(pool):
            leaves = set()
            other_cells = patch.cone(other, None, leaves)
            if leaves & behind:
                continue
            for operation in ("same", "or", "and"):
                for inverted in (False, True):
                    other_value = pool[other] if not inverted else ~pool[other] & MASK
                    if operation == "same":
                        change = value ^ other_value
                    elif operation == "or":
                        change = ~value & other_value & MASK
                    else:
                        change = value & ~other_value & MASK
                    if must_flip & ~change or must_keep & change:
                        continue
                    cost = len(other_cells) + (operation != "same") + inverted
                    if best is None or cost < best[0]:
                        best = (cost, net, loads, other, operation, inverted)
    return best


def main():
    arguments = sys.argv[1:]
    left_out = None
    if arguments[0] == "--leave-out":
        left_out = arguments[1]
        arguments = arguments[2:]
    start_path, new_path, patch_path = arguments
    library = {}
    for path in liberty_files():
        library.update(read_liberty(path))
    log(f"Read {len(library)} cells from Liberty")

    start = Netlist(start_path, library)
    log(f"Start netlist: {len(start.cells)} cells")

    # Registers without a name of their own are matched by their order
    probe = Netlist(new_path, library)
    start_numbers = numeric_registers(start)
    new_numbers = numeric_registers(probe)
    if len(start_numbers) != len(new_numbers):
        raise ValueError(f"{len(start_numbers)} unnamed registers in the start netlist, {len(new_numbers)} in the new one")
    rename = dict(zip(new_numbers, start_numbers))
    new = Netlist(new_path, library, rename)
    log(f"New netlist: {len(new.cells)} cells, {len(rename)} unnamed registers matched by order")

    # Scan shift off, as in functional mode
    held = {"scan_en": 0}
    start_values = start.simulate(held)
    new_values = new.simulate(held)
    start_registers = registers_of(start)
    new_registers = registers_of(new)
    missing = sorted(set(start_registers) ^ set(new_registers))
    if missing:
        raise ValueError(f"registers in one netlist only: {missing[:10]} ({len(missing)})")
    changed = [key for key in sorted(new_registers)
               if start_values[start.cells[start_registers[key]][1]["D"]] != new_values[new.cells[new_registers[key]][1]["D"]]]
    log(f"Registers: {len(new_registers)}, next state changed: {len(changed)}")
    check_other_sinks(start, new, start_values, new_values, new_registers)

    # Existing nets by signature
    by_signature = {}
    for net, value in start_values.items():
        if net in ("1'b0", "1'b1"):
            continue
        if start.driver.get(net) is None and net not in start.inputs:
            continue
        by_signature.setdefault(value, net)
    patch = Patch(start, new, new_values, by_signature)

    # Each register group: one rectified net where that is cheaper than the cones
    groups = {}
    for key in changed:
        groups.setdefault(group_of(key), []).append(key)
    for group, keys in sorted(groups.items()):
        if group == left_out:
            log(f"{group}: {len(keys)} registers, left out")
            continue
        register_cells = [start_registers[key] for key in keys]
        targets = {start_registers[key]: new_values[new.cells[new_registers[key]][1]["D"]] for key in keys}
        target_nets = [new.cells[new_registers[key]][1]["D"] for key in keys]
        transplant = set()
        for net in target_nets:
            patch.cone(net, transplant)
        cone = exclusive_cone(start, register_cells)
        pool = {}
        for cell in sorted(transplant):
            master, pins = new.cells[cell]
            for _, net in outputs_of(new, master, pins) + inputs_of(new, master, pins):
                if net not in ("1'b0", "1'b1"):
                    pool[net] = new_values[net]
        best = rectify(start, start_values, cone, register_cells, targets, patch, pool)
        if best is not None and best[0] < len(transplant):
            cost, net, loads, other, operation, inverted = best
            replacement = patch.bring(other)
            if inverted:
                replacement = patch.add("INVx1_ASAP7_75t_R", {"A": replacement}, "Y")
            if operation == "or":
                replacement = patch.add("OR2x2_ASAP7_75t_R", {"A": net, "B": replacement}, "Y")
            elif operation == "and":
                replacement = patch.add("AND2x2_ASAP7_75t_R", {"A": net, "B": replacement}, "Y")
            for cell, pin in loads:
                patch.moves.append((cell, pin, net, replacement))
            log(f"{group}: {len(keys)} registers, net {net} at {len(loads)} pins becomes "
                f"{operation}{' inverted' if inverted else ''} with a new net, {cost} cells (cones: {len(transplant)})")
        else:
            for key in keys:
                register = start_registers[key]
                old_net = start.cells[register][1]["D"]
                patch.moves.append((register, "D", old_net, patch.bring(new.cells[new_registers[key]][1]["D"])))
            log(f"{group}: {len(keys)} registers, cones brought in, {len(transplant)} cells")

    removed = dead_cells(start, patch)
    log(f"Cells added: {len(patch.cells)}, cells removed: {len(removed)}, pins moved: {len(patch.moves)}")
    removed_masters = {name: start.cells[name][0] for name in removed}
    validate(start, new, patch, removed, rename)

    with open(patch_path, "w") as handle:
        handle.write("# Functional patch, written by eco/functional_patch.py\n")
        for name, master, connections, output_pin in patch.cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            handle.write(f"add {{{name}}} {master} {pins}\n")
        for cell, pin, old_net, new_net in patch.moves:
            handle.write(f"move {{{cell}}} {pin} {{{old_net}}} {{{new_net}}}\n")
        for name in removed:
            handle.write(f"remove {{{name}}} {removed_masters[name]}\n")
    log(f"Wrote {patch_path}")


def check_other_sinks(start, new, start_values, new_values, new_registers):
    # Every other sink must be unchanged: outputs, SRAM and clock gate inputs
    for port in sorted(new.outputs):
        if port.startswith("scan_out"):
            continue
        if port in new_values and port in start_values and new_values[port] != start_values[port]:
            raise ValueError(f"output {port} changed, which this patch does not handle")
    register_names = set(new_registers.values())
    for name, (master, pins) in new.cells.items():
        if name in register_names or not new.is_sequential(master):
            continue
        for pin, net in inputs_of(new, master, pins):
            if pin in ("CLK", "clk", "rclk", "wclk"):
                continue
            start_cell = start.cells.get(name)
            if start_cell is None or pin not in start_cell[1]:
                raise ValueError(f"{name}/{pin} has no counterpart in the start netlist")
            if new_values[net] != start_values[start_cell[1][pin]]:
                raise ValueError(f"{name}/{pin} changed, which this patch does not handle")


def dead_cells(start, patch):
    # Cells of the start netlist that drive nothing once the pins have moved
    loads = {net: list(sinks) for net, sinks in start.loads.items()}
    for cell, pin, old_net, new_net in patch.moves:
        loads[old_net] = [sink for sink in loads[old_net] if sink != (cell, pin)]
        loads.setdefault(new_net, []).append((cell, pin))
    for name, master, connections, output_pin in patch.cells:
        for pin, net in connections.items():
            if pin != output_pin:
                loads.setdefault(net, []).append((name, pin))
    removed = []
    queue = [old_net for _, _, old_net, _ in patch.moves]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in start.outputs:
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] == "=" or driver[0] in removed:
            continue
        name = driver[0]
        master, pins = start.cells[name]
        if start.is_sequential(master):
            continue
        if any(loads.get(output_net) for _, output_net in outputs_of(start, master, pins)):
            continue
        removed.append(name)
        for pin, input_net in inputs_of(start, master, pins):
            loads[input_net] = [sink for sink in loads[input_net] if sink != (name, pin)]
            queue.append(input_net)
    return removed


def validate(start, new, patch, removed, rename):
    # Simulate the patched start netlist against the new one on fresh patterns
    SALT[0] = "check"
    for name, master, connections, output_pin in patch.cells:
        start.cells[name] = (master, dict(connections))
    for cell, pin, old_net, new_net in patch.moves:
        start.cells[cell][1][pin] = new_net
    for name in removed:
        del start.cells[name]
    patched = start
    patched.key_of.update({name: name for name, _, _, _ in patch.cells})
    patched.driver, patched.loads = {}, {}
    for name, (master, pins) in patched.cells.items():
        for pin, net in pins.items():
            if patched.direction(master, pin) == "output":
                patched.driver[net] = (name, pin)
            else:
                patched.loads.setdefault(net, []).append((name, pin))
    for target, source in patched.assigns:
        patched.driver[target] = ("=", source)
    held = {"scan_en": 0}
    patched_values = patched.simulate(held)
    new_values = new.simulate(held)
    start_registers = registers_of(patched)
    new_registers = registers_of(new)
    differ = [key for key in sorted(new_registers)
              if patched_values[patched.cells[start_registers[key]][1]["D"]] != new_values[new.cells[new_registers[key]][1]["D"]]]
    check_other_sinks(patched, new, patched_values, new_values, new_registers)
    if differ:
        raise ValueError(f"the patched netlist differs from the new one at {len(differ)} registers, first {differ[:5]}")
    log(f"Patched netlist equals the new one at all {len(new_registers)} registers on {WIDTH} fresh patterns")


if __name__ == "__main__":
    main()
