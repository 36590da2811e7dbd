#!/usr/bin/env python3
# ============================================================================
# functional_patch.py : netlist patch from the revised synthesis
# ============================================================================
"""usage: functional_patch.py --liberty LIB... --care FILE --target NETLIST
                           --reference NETLIST --revised NETLIST --out SCRIPT --report REPORT

The netlists are compared by simulation on shared register, macro and port
values, which finds equal functions but proves nothing: the equivalence check
of sign-off does.
"""

import argparse
import copy
import gzip
import random
import re
import sys

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(paths):
    """Cell name to (inputs, {output: function}, kind)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            kind = "comb"
            if re.search(r"\bff\s*\(|\blatch\s*\(|\bstatetable\s*\(", body):
                kind = "seq"
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            if "is_macro_cell" in body or name.startswith("fake"):
                kind = "macro"
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin_name)
                elif direction.group(1) == "output":
                    outputs[pin_name] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*(\w+)", body[bus.end():bus.end() + 4000])
                if direction and direction.group(1) == "output":
                    outputs[bus.group(1)] = None
                elif direction:
                    inputs.append(bus.group(1))
            cells[name] = (inputs, outputs, kind)
    return cells


def compile_function(function, inputs):
    """Python expression over the pin values of a Liberty function."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(pin), "v['%s']" % pin, expression)
    return compile("(%s) & MASK" % expression, function, "eval")


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01xXzZ]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|([(){},.;=:])|(\d+)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, index, punct, number = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif index is not None:
            yield ("index", index)
        elif punct is not None:
            yield ("p", punct)
        else:
            yield ("num", number)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.items = list(tokens(handle.read()))
        self.widths = {}
        self.ports = {}
        self.instances = {}  # name -> (master, {pin: [bits, MSB first]})
        self.assigns = []
        self.position = 0
        self.parse()

    def next(self):
        item = self.items[self.position]
        self.position += 1
        return item

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("p", "")

    def expand(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def reference(self):
        """Bits of one connection expression, MSB first."""
        kind, value = self.next()
        if kind == "p" and value == "{":
            bits = []
            while True:
                bits += self.reference()
                kind, value = self.next()
                if value == "}":
                    return bits
        if kind == "const":
            size, digits = value.split("'")
            digits = digits[1:]
            return ["1'b" + digit for digit in digits.rjust(int(size), digits[0] if digits[0] in "xz" else "0")]
        if kind == "id":
            if self.peek()[0] == "index":
                index = self.next()[1].strip("[] ")
                if ":" in index:
                    high, low = [int(part) for part in index.split(":")]
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
                return ["%s[%s]" % (value, index.strip())]
            return self.expand(value)
        raise ValueError("unexpected %s %s" % (kind, value))

    def parse(self):
        while self.position < len(self.items):
            kind, value = self.next()
            if kind == "id" and value in ("input", "output", "wire", "inout"):
                width = None
                if self.peek()[0] == "index":
                    high, low = [int(part) for part in self.next()[1].strip("[] ").split(":")]
                    width = (high, low)
                while True:
                    kind2, name = self.next()
                    if kind2 == "p" and name == ";":
                        break
                    if kind2 == "id":
                        if width:
                            self.widths[name] = width
                        if value in ("input", "output"):
                            self.ports[name] = value
            elif kind == "id" and value == "assign":
                left = self.reference()
                self.next()
                right = self.reference()
                self.next()
                self.assigns += list(zip(left, right))
            elif kind == "id" and value in ("module", "endmodule"):
                if value == "module":
                    while self.next() != ("p", ";"):
                        pass
            elif kind == "id" and self.peek()[0] == "id":
                master = value
                name = self.next()[1]
                pins = {}
                self.next()
                while True:
                    kind2, value2 = self.next()
                    if value2 == ")":
                        break
                    if value2 == ".":
                        pin = self.next()[1]
                        self.next()
                        if self.peek() == ("p", ")"):
                            bits = []
                        else:
                            bits = self.reference()
                        self.next()
                        pins[pin] = bits
                self.next()
                self.instances[name] = (master, pins)


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [("%s[%d]" % (pin, len(bits) - 1 - k), bit) for k, bit in enumerate(bits)]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def source_key(name):
    """Registers of the four groups share their random values, so that equal
    keys, the case that the change is about, occur in most patterns."""
    name = re.sub(r"group\[\d+\]", "group[*]", name)
    match = re.match(r"after_entry\[(\d+)\]", name)
    if match:
        name = "after_entry[*][%d]" % (int(match.group(1)) % 38)
    return re.sub(r"\$_\w+$", "", name)


class Stimulus:
    """Half the patterns are plain random. In the other half the registers
    of the four groups share their values, exactly or with a few bits
    flipped, and the registers named in the care file hold their given
    values, so that the rare cases of a change are reached."""

    def __init__(self, seed, care):
        self.seed = seed
        generator = random.Random(seed)
        classes = [generator.getrandbits(PATTERNS) for _ in range(3)]
        self.exact = classes[0] & classes[1]
        self.sparse = classes[0] & ~classes[1] & MASK
        self.dense = ~classes[0] & MASK
        self.forced = self.exact & classes[2]
        self.care = care
        self.cache = {}

    def value(self, name):
        if name not in self.cache:
            shared = random.Random("%d/%s" % (self.seed, source_key(name))).getrandbits(PATTERNS)
            own = random.Random("%d:%s" % (self.seed, name))
            words = [own.getrandbits(PATTERNS) for _ in range(6)]
            sparse = words[0] & words[1] & words[2] & words[3] & words[4]
            noise = (words[5] & self.dense) | (sparse & self.sparse)
            value = (shared ^ noise) & MASK
            for pattern, state in self.care:
                if not pattern.search(name):
                    continue
                if state == "x":
                    value ^= words[5] & self.forced
                else:
                    # Flops drive their QN pins, ports their own value
                    level = int(state) if "/" in name or "$" not in name else 1 - int(state)
                    value = (value & ~self.forced) | (self.forced if level else 0)
                break
            self.cache[name] = value & MASK
        return self.cache[name]


class Model:
    """A netlist cut at its registers, macros and ports."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}  # net -> (instance, pin)
        self.loads = {}  # net -> [(instance, pin)]
        self.sources = {}  # net -> source name
        self.endpoints = {}  # endpoint name -> net
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                raise SystemExit("functional_patch: no Liberty for %s (%s)" % (master, name))
            inputs, outputs, kind = cells[master]
            for pin, bits in pins.items():
                for bit_pin, net in pin_bits(pin, bits):
                    if bit_pin in outputs or pin in outputs:
                        self.driver[net] = (name, bit_pin)
                        if kind in ("seq", "macro"):
                            self.sources[net] = name if kind == "seq" else "%s/%s" % (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
                        if kind == "seq" and bit_pin == "D":
                            self.endpoints[name] = net
                        elif kind == "macro" and not bit_pin.startswith("clk"):
                            self.endpoints["%s/%s" % (name, bit_pin)] = net
                        elif kind == "gate" and bit_pin in ("ENA", "SE"):
                            self.endpoints["%s/%s" % (name, bit_pin)] = net
        for port, direction in netlist.ports.items():
            for bit in netlist.expand(port):
                if direction == "input":
                    self.sources[bit] = bit
                else:
                    self.endpoints[bit] = bit
        for left, right in netlist.assigns:
            self.driver[left] = ("=", right)
        self.values = {}

    def simulate(self, stimulus):
        values = {"1'b0": 0, "1'b1": MASK}
        for net, source in self.sources.items():
            values[net] = stimulus.value(source)
        programs = {}
        state = {}
        for net in self.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values or state.get(top) == 2:
                    stack.pop()
                    continue
                driver = self.driver.get(top)
                if driver is None:
                    values[top] = 0
                    stack.pop()
                    continue
                instance, pin = driver
                if instance == "=":
                    needed = [pin]
                else:
                    master, pins = self.netlist.instances[instance]
                    needed = [pins[p][0] for p in self.cells[master][0] if pins.get(p)]
                pending = [n for n in needed if n not in values and state.get(n) != 2]
                if pending and state.get(top) != 1:
                    state[top] = 1
                    stack += pending
                    continue
                if instance == "=":
                    values[top] = values.get(pin, 0)
                else:
                    master, pins = self.netlist.instances[instance]
                    inputs, outputs, kind = self.cells[master]
                    function = outputs.get(pin)
                    if function is None or kind != "comb":
                        values[top] = stimulus.value(instance)
                    else:
                        key = (master, pin)
                        if key not in programs:
                            programs[key] = compile_function(function, inputs)
                        v = {p: values.get(pins[p][0], 0) if pins.get(p) else 0 for p in inputs}
                        values[top] = eval(programs[key], {"MASK": MASK}, {"v": v})
                state[top] = 2
                stack.pop()
        self.values = values
        return values


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--out")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_patch")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--care", help="lines of REGEX VALUE: register or port states of the forced patterns")
    parser.add_argument("--no-rewire", action="store_true")
    parser.add_argument("--verify", help="a patch script to check instead of making one")
    parser.add_argument("--flop-map", default="DFFHQNx1_ASAP7_75t_L=SDFHx1_ASAP7_75t_L")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    log = open(arguments.report, "w")

    def say(text):
        print(text)
        log.write(text + "\n")

    models = {}
    for role in ("target", "reference", "revised"):
        models[role] = Model(Netlist(getattr(arguments, role)), cells)
        say("%-9s %6d instances, %5d endpoints" % (role, len(models[role].netlist.instances),
                                                     len(models[role].endpoints)))
    target, reference, revised = models["target"], models["reference"], models["revised"]

    care = []
    if arguments.care:
        for line in open(arguments.care):
            line = line.split("#")[0].split()
            if line:
                care.append((re.compile(line[0]), line[1]))
    stimulus = Stimulus(arguments.seed, care)
    for model in models.values():
        model.simulate(stimulus)

    # Changed endpoints, by the two syntheses
    changed = []
    for name, net in sorted(revised.endpoints.items()):
        new = revised.values.get(net, 0)
        if name not in reference.endpoints:
            if name in target.endpoints:
                raise SystemExit("functional_patch: %s is new but in the target" % name)
            continue
        if reference.values.get(reference.endpoints[name], 0) != new:
            changed.append(name)
    new_flops = sorted(name for name in revised.endpoints
                       if name not in reference.endpoints and name in revised.netlist.instances)
    say("changed endpoints %d, new flops %d" % (len(changed), len(new_flops)))
    missing = [name for name in changed if name not in target.endpoints]
    if missing:
        raise SystemExit("functional_patch: changed endpoints missing in the target: %s" % missing[:10])
    stale = [name for name in changed
             if target.values.get(target.endpoints[name], 0) != reference.values.get(reference.endpoints[name], 0)]
    say("changed endpoints where the target differs from the reference synthesis: %d" % len(stale))
    for name in stale[:20]:
        say("  stale %s" % name)

    def check_patch(patched_instances):
        """Endpoints of the patched target that differ from the revised
        synthesis on values that the patch was not built from."""
        check = Stimulus(arguments.seed + 1000, care)
        reference.simulate(check)
        revised.simulate(check)
        fresh = Model(Netlist(arguments.target), cells)
        fresh.simulate(check)
        patched_netlist = copy.copy(target.netlist)
        patched_netlist.instances = patched_instances
        patched = Model(patched_netlist, cells)
        patched.simulate(check)
        wrong = []
        compared = 0
        for name, net in revised.endpoints.items():
            if name not in patched.endpoints:
                continue
            expected = revised.values.get(net, 0)
            if name not in changed and name not in new_flops:
                if name not in reference.endpoints or name not in fresh.endpoints:
                    continue
                if fresh.values.get(fresh.endpoints[name], 0) != reference.values.get(reference.endpoints[name], 0):
                    continue
            compared += 1
            if patched.values.get(patched.endpoints[name], 0) != expected:
                wrong.append(name)
        say("check on new values: %d endpoints compared, %d differ from the revised synthesis" %
            (compared, len(wrong)))
        for name in wrong[:20]:
            say("  wrong %s" % name)
        return wrong

    # A patch script given with --verify is checked instead of made
    if arguments.verify:
        patched_instances = {name: (master, {p: list(bits) for p, bits in pins.items()})
                             for name, (master, pins) in target.netlist.instances.items()}
        section = None
        for line in open(arguments.verify):
            heading = re.match(r"set (eco_patch_\w+) \{\s*$", line)
            if heading:
                section = heading.group(1)
                continue
            if line.startswith("}"):
                section = None
                continue
            entry = line.strip()
            if section == "eco_patch_removed" and entry:
                del patched_instances[entry.strip("{}")]
            elif section == "eco_patch_added" and entry:
                name, master, body = re.match(r"^\{\{(.+?)\} (\S+) \{(.*)\}\}$", entry).groups()
                patched_instances[name] = (master, {p: [n] for p, n in re.findall(r"(\S+) \{([^}]*)\}", body)})
            elif section == "eco_patch_reconnect" and entry:
                name, pin, net = re.match(r"^\{\{(.+?)\} (\S+) \{([^}]*)\}\}$", entry).groups()
                pins = patched_instances[name][1]
                bus = re.match(r"(.*)\[(\d+)\]$", pin)
                if pin in pins:
                    pins[pin] = [net]
                else:
                    bits = pins[bus.group(1)]
                    bits[len(bits) - 1 - int(bus.group(2))] = net
        wrong = check_patch(patched_instances)
        log.close()
        sys.exit(1 if wrong else 0)

    # ------------------------------------------------------------------------
    # Target as a netlist to edit
    # ------------------------------------------------------------------------
    instances = target.netlist.instances
    values = target.values
    dense = stimulus.dense

    def usable(value, mask=MASK):
        ones = bin(value & mask).count("1")
        return 64 <= ones <= bin(mask).count("1") - 64

    revised_values = set(v for n, v in revised.values.items() if not n.startswith("1'b"))
    by_value = {}
    by_dense = {}

    def index(net):
        value = values.get(net)
        if value is None or net.startswith("1'b"):
            return
        if usable(value):
            by_value.setdefault(value, set()).add(net)
        if usable(value, dense):
            by_dense.setdefault(value & dense, set()).add(net)

    def unindex(net):
        value = values.get(net)
        if value is None:
            return
        by_value.get(value, set()).discard(net)
        by_dense.get(value & dense, set()).discard(net)

    for net in list(values):
        index(net)

    def evaluate(instance):
        master, pins = instances[instance]
        inputs, outputs, kind = cells[master]
        result = {}
        for pin, function in outputs.items():
            if not pins.get(pin):
                continue
            if kind != "comb" or function is None:
                continue
            v = {p: values.get(pins[p][0], 0) if pins.get(p) else 0 for p in inputs}
            result[pins[pin][0]] = eval(compile_function(function, inputs), {"MASK": MASK}, {"v": v})
        return result

    def propagate(nets):
        work = list(nets)
        while work:
            net = work.pop()
            for instance, pin in list(target.loads.get(net, [])):
                if instance not in instances:
                    continue
                for out, value in evaluate(instance).items():
                    if values.get(out) != value:
                        unindex(out)
                        values[out] = value
                        index(out)
                        work.append(out)

    added = []
    counter = [0]

    def add_gate(master, connections, output_pin):
        counter[0] += 1
        name = "%s_%d" % (arguments.prefix, counter[0])
        out = name + "_net"
        pins = {p: [net] for p, net in connections.items()}
        pins[output_pin] = [out]
        instances[name] = (master, pins)
        for p, net in connections.items():
            target.loads.setdefault(net, []).append((name, p))
        target.driver[out] = (name, output_pin)
        added.append(name)
        values[out] = evaluate(name)[out]
        index(out)
        return out

    def pin_slot(instance, pin):
        """The bit list and position of a pin, which may be one bit of a bus."""
        pins = instances[instance][1]
        if pin in pins:
            return pins[pin], 0
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        bits = pins[match.group(1)]
        return bits, len(bits) - 1 - int(match.group(2))

    def move_load(instance, pin, net):
        bits, position = pin_slot(instance, pin)
        target.loads[bits[position]].remove((instance, pin))
        bits[position] = net
        target.loads.setdefault(net, []).append((instance, pin))

    # The new flops, as scan flops, their QN nets named after them
    flop_from, flop_to = arguments.flop_map.split("=")
    flop_nets = {}
    for name in new_flops:
        master, pins = revised.netlist.instances[name]
        if master != flop_from:
            raise SystemExit("functional_patch: new flop %s is a %s" % (name, master))
        out = "%s_q%d" % (arguments.prefix, len(flop_nets))
        instances[name] = (flop_to, {"QN": [out]})
        target.driver[out] = (name, "QN")
        values[out] = stimulus.value(name)
        index(out)
        flop_nets[pins["QN"][0]] = out

    # A revised net is made from the target's nets where one carries its
    # function, or else copied from its gate
    made = {}

    def realize(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in flop_nets:
            return flop_nets[net]
        value = revised.values.get(net, 0)
        if usable(value):
            for candidate in sorted(by_value.get(value, ()), key=lambda n: (n in unstable, n)):
                return candidate
            inverse = value ^ MASK
            for candidate in sorted(by_value.get(inverse, ()), key=lambda n: (n in unstable, n)):
                return add_gate("INVx1_ASAP7_75t_L", {"A": candidate}, "Y")
        if net in made and made[net] in values and values[made[net]] == value:
            return made[net]
        driver = revised.driver.get(net)
        if driver is None or driver[0] == "=":
            raise SystemExit("functional_patch: cannot realize %s" % net)
        instance, pin = driver
        master, pins = revised.netlist.instances[instance]
        inputs, outputs, kind = cells[master]
        if kind != "comb":
            raise SystemExit("functional_patch: %s comes from %s %s, which has no match" % (net, master, instance))
        connections = {}
        for input_pin in inputs:
            if pins.get(input_pin):
                connections[input_pin] = realize(pins[input_pin][0])
        made[net] = add_gate(master, connections, pin)
        return made[net]

    def realize_cost(net, seen_cost=None):
        """Gates that realize would add for net."""
        seen_cost = set() if seen_cost is None else seen_cost
        if net in seen_cost or net in ("1'b0", "1'b1") or net in flop_nets:
            return 0
        seen_cost.add(net)
        value = revised.values.get(net, 0)
        if usable(value) and (by_value.get(value) or by_value.get(value ^ MASK)):
            return 0 if by_value.get(value) else 1
        if net in made and made[net] in values and values[made[net]] == value:
            return 0
        driver = revised.driver.get(net)
        if driver is None or driver[0] == "=":
            return 0
        master, pins = revised.netlist.instances[driver[0]]
        return 1 + sum(realize_cost(pins[p][0], seen_cost) for p in cells[master][0] if pins.get(p))

    # ------------------------------------------------------------------------
    # Rewiring of nets whose function only the change alters
    # ------------------------------------------------------------------------
    # A target net that agrees with a revised net on the plain random
    # patterns, where no tie arises, and whose own function is gone from the
    # revised netlist, is the old form of that net. Its loads move to the new
    # form, which is copied from the revised netlist.
    cone = []
    seen = set()
    for name in changed + new_flops:
        stack = [(revised.endpoints[name], 0)]
        while stack:
            net, done = stack.pop()
            if done:
                cone.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, 1))
            driver = revised.driver.get(net)
            if not driver or driver[0] == "=":
                continue
            master, pins = revised.netlist.instances[driver[0]]
            if cells[master][2] != "comb":
                continue
            for input_pin in cells[master][0]:
                if pins.get(input_pin):
                    stack.append((pins[input_pin][0], 0))

    # Nets downstream of a function that the revision drops may change when
    # that function is rewired, so a copy prefers the others as its inputs
    unstable = set()
    work = [net for net, value in values.items() if usable(value) and value not in revised_values]
    while work:
        net = work.pop()
        if net in unstable:
            continue
        unstable.add(net)
        for instance, pin in target.loads.get(net, []):
            master, pins = instances[instance]
            if cells[master][2] == "comb":
                work += [bits[0] for p, bits in pins.items() if p in cells[master][1] and bits]
    say("target nets downstream of dropped functions: %d" % len(unstable))

    # Functions of the new flops, for a local change of an old cone
    flop_q = [flop_nets[revised.netlist.instances[name][1]["QN"][0]] for name in new_flops]
    selects = []
    if len(flop_q) == 2:
        a, b = ("leaf", flop_q[0]), ("leaf", flop_q[1])
        trees = [a, b, ("not", a), ("not", b), ("and", a, b), ("or", a, b), ("not", ("and", a, b)),
                 ("not", ("or", a, b)), ("xor", a, b), ("not", ("xor", a, b)), ("and", a, ("not", b)),
                 ("and", ("not", a), b), ("or", a, ("not", b)), ("or", ("not", a), b)]

        def tree_value(tree):
            if tree[0] == "leaf":
                return values[tree[1]]
            if tree[0] == "not":
                return tree_value(tree[1]) ^ MASK
            x, y = tree_value(tree[1]), tree_value(tree[2])
            return x & y if tree[0] == "and" else x | y if tree[0] == "or" else x ^ y

        selects = [(tree, tree_value(tree)) for tree in trees]

    built = {}
    gate_of = {"and": ("AND2x2_ASAP7_75t_L", "Y"), "or": ("OR2x2_ASAP7_75t_L", "Y"),
               "xor": ("XOR2x1_ASAP7_75t_L", "Y"), "not": ("INVx1_ASAP7_75t_L", "Y")}

    def build(tree):
        if tree[0] == "leaf":
            return tree[1]
        if tree in built:
            return built[tree]
        master, out = gate_of[tree[0]]
        if tree[0] == "not":
            built[tree] = add_gate(master, {"A": build(tree[1])}, out)
        else:
            built[tree] = add_gate(master, {"A": build(tree[1]), "B": build(tree[2])}, out)
        return built[tree]

    def local_form(old, goal, limit):
        """A copy of the cone of old in which one net is combined with a
        function of the new flops, when that gives the goal value."""
        order = []
        seen_local = set()
        stack = [(old, 0)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen_local:
                continue
            seen_local.add(net)
            driver = target.driver.get(net)
            if not driver or driver[0] == "=" or driver[0] not in instances:
                continue
            master, pins = instances[driver[0]]
            if cells[master][2] != "comb" or len(seen_local) > 3000:
                continue
            stack.append((net, 1))
            for p in cells[master][0]:
                if pins.get(p):
                    stack.append((pins[p][0], 0))
        internal = set(order)
        position = {net: k for k, net in enumerate(order)}
        readers = {}
        for net in order:
            master, pins = instances[target.driver[net][0]]
            for p in cells[master][0]:
                if pins.get(p):
                    readers.setdefault(pins[p][0], []).append(net)
        candidates = []
        for root in seen_local:
            reach = set()
            work = [root]
            while work:
                net = work.pop()
                for reader in readers.get(net, []):
                    if reader not in reach:
                        reach.add(reader)
                        work.append(reader)
            if old in reach or root == old:
                candidates.append((len(reach), root, sorted(reach, key=position.get)))
        # A correction of the old net itself: old OR, AND NOT or XOR (net AND select)
        old_value = values[old]
        for root in sorted(seen_local, key=lambda n: (n in unstable, n)):
            for polarity in (0, 1):
                base_value = values.get(root, 0) ^ (MASK if polarity else 0)
                for tree, select in selects:
                    term = base_value & select
                    for operation in ("or", "andnot", "xor"):
                        if operation == "or":
                            result = old_value | term
                        elif operation == "andnot":
                            result = old_value & ~term & MASK
                        else:
                            result = old_value ^ term
                        if result != goal:
                            continue
                        before = len(added)
                        source = build(("not", ("leaf", root)) if polarity else ("leaf", root))
                        term_net = add_gate("AND2x2_ASAP7_75t_L", {"A": source, "B": build(tree)}, "Y")
                        if operation == "or":
                            new = add_gate("OR2x2_ASAP7_75t_L", {"A": old, "B": term_net}, "Y")
                        elif operation == "xor":
                            new = add_gate("XOR2x1_ASAP7_75t_L", {"A": old, "B": term_net}, "Y")
                        else:
                            inverted = add_gate("INVx1_ASAP7_75t_L", {"A": term_net}, "Y")
                            new = add_gate("AND2x2_ASAP7_75t_L", {"A": old, "B": inverted}, "Y")
                        say("    correction of %s by %s %s: %s, %d gates" %
                            (old, root, tree, operation, len(added) - before))
                        return new
        # Or a few such terms, each setting or clearing only bits that differ
        terms = []
        current = old_value
        roots = sorted(seen_local, key=lambda n: (n in unstable, n))
        while current != goal and 3 * (len(terms) + 1) < limit and len(terms) < 4:
            best = None
            for root in roots:
                for polarity in (0, 1):
                    base_value = values.get(root, 0) ^ (MASK if polarity else 0)
                    for tree, select in selects:
                        term = base_value & select
                        if not term & ~goal & MASK:
                            gain = bin(term & goal & ~current).count("1")
                            if gain and (best is None or gain > best[0]):
                                best = (gain, "or", root, polarity, tree, term)
                        if not term & goal:
                            gain = bin(term & current & ~goal).count("1")
                            if gain and (best is None or gain > best[0]):
                                best = (gain, "andnot", root, polarity, tree, term)
            if best is None:
                break
            gain, operation, root, polarity, tree, term = best
            terms.append((operation, root, polarity, tree))
            current = current | term if operation == "or" else current & ~term & MASK
        if current == goal and terms:
            before = len(added)
            new = old
            for operation, root, polarity, tree in terms:
                source = build(("not", ("leaf", root)) if polarity else ("leaf", root))
                term_net = add_gate("AND2x2_ASAP7_75t_L", {"A": source, "B": build(tree)}, "Y")
                if operation == "or":
                    new = add_gate("OR2x2_ASAP7_75t_L", {"A": new, "B": term_net}, "Y")
                else:
                    inverted = add_gate("INVx1_ASAP7_75t_L", {"A": term_net}, "Y")
                    new = add_gate("AND2x2_ASAP7_75t_L", {"A": new, "B": inverted}, "Y")
            say("    correction of %s by %d terms, %d gates" % (old, len(terms), len(added) - before))
            return new

        candidates.sort()
        programs = {}
        for cost, root, path in candidates:
            if cost + 2 >= limit:
                break
            for polarity in (0, 1):
                base_value = values[root] ^ (MASK if polarity else 0)
                for operation in ("and", "or"):
                    for tree, select in selects:
                        replaced = base_value & select if operation == "and" else base_value | select
                        local = {root: replaced}
                        for net in path:
                            instance, pin = target.driver[net]
                            master, pins = instances[instance]
                            inputs = cells[master][0]
                            key = (master, pin)
                            if key not in programs:
                                programs[key] = compile_function(cells[master][1][pin], inputs)
                            v = {p: local.get(pins[p][0], values.get(pins[p][0], 0)) if pins.get(p) else 0
                                 for p in inputs}
                            local[net] = eval(programs[key], {"MASK": MASK}, {"v": v})
                        if local[old] != goal:
                            continue
                        # Build it
                        before = len(added)
                        source = build(("not", ("leaf", root)) if polarity else ("leaf", root))
                        combined = add_gate(gate_of[operation][0], {"A": source, "B": build(tree)}, "Y")
                        copies = {root: combined}
                        for net in path:
                            instance, pin = target.driver[net]
                            master, pins = instances[instance]
                            connections = {p: copies.get(pins[p][0], pins[p][0])
                                           for p in cells[master][0] if pins.get(p)}
                            copies[net] = add_gate(master, connections, pin)
                        say("    local change of %s at %s: %s %s, %d gates" %
                            (old, root, operation, tree, len(added) - before))
                        return copies[old]
        return None

    def resynchronize():
        """Values of the edited target from a whole simulation."""
        fresh_values = Model(target.netlist, cells).simulate(stimulus)
        values.clear()
        values.update(fresh_values)
        by_value.clear()
        by_dense.clear()
        for net in list(values):
            index(net)

    rewired = 0
    for rewire_pass in range(0 if arguments.no_rewire else 3):
        if rewire_pass:
            resynchronize()
        before_pass = rewired
        for net in cone:
            value = revised.values.get(net, 0)
            if not usable(value) or value in by_value or not usable(value, dense):
                continue
            olds = []
            for polarity, key in ((0, value & dense), (1, (value ^ MASK) & dense)):
                for candidate in sorted(by_dense.get(key, ())):
                    if values[candidate] in revised_values or values[candidate] ^ MASK in revised_values \
                            or candidate in target.netlist.ports or candidate.startswith(arguments.prefix):
                        continue
                    if [load for load in target.loads.get(candidate, []) if not load[0].startswith(arguments.prefix)]:
                        olds.append((candidate, polarity))
            # A buffer or inverter of another old net stays, and is driven by the new form through it
            names = set(o for o, _ in olds)

            def copied(candidate):
                driver = target.driver.get(candidate)
                if not driver or driver[0] not in instances:
                    return False
                master, pins = instances[driver[0]]
                inputs = [pins[p][0] for p in cells[master][0] if pins.get(p)]
                return len(inputs) == 1 and inputs[0] in names

            olds = [(o, p) for o, p in olds if not copied(o)]
            if not olds:
                continue
            before = len(added)
            new = None
            if selects:
                first, polarity = olds[0]
                goal = value ^ (MASK if polarity else 0)
                new = local_form(first, goal, realize_cost(net))
                if new is not None and polarity:
                    new = add_gate("INVx1_ASAP7_75t_L", {"A": new}, "Y")
            if new is None:
                new = realize(net)
            inverted = None
            say("  rewire %s: %d gates, old %s" % (net, len(added) - before,
                " ".join("%s%s(%d)" % ("~" if p else "", o, len(target.loads.get(o, []))) for o, p in olds)))
            for old, polarity in olds:
                source = new
                if polarity:
                    if inverted is None:
                        inverted = add_gate("INVx1_ASAP7_75t_L", {"A": new}, "Y")
                    source = inverted
                loads = [(i, p) for i, p in target.loads.get(old, []) if not i.startswith(arguments.prefix)]
                for instance, pin in loads:
                    move_load(instance, pin, source)
                rewired += 1
                propagate([source])
        say("pass %d: old nets rewired to their new form: %d" % (rewire_pass, rewired - before_pass))
        if rewired == before_pass:
            break
    if not arguments.no_rewire:
        say("old nets rewired to their new form: %d" % rewired)

    # ------------------------------------------------------------------------
    # Endpoints still wrong take their whole cone
    # ------------------------------------------------------------------------
    for name in new_flops:
        source = realize(revised.endpoints[name])
        instances[name][1]["D"] = [source]
        target.loads.setdefault(source, []).append((name, "D"))

    reconnected = 0
    for attempt in range(4):
        resynchronize()
        wrong_now = 0
        for name in changed:
            net = revised.endpoints[name]
            if name in instances:
                instance, pin = name, "D"
            elif "/" in name:
                instance, pin = name.rsplit("/", 1)
            else:
                raise SystemExit("functional_patch: output port %s changed" % name)
            bits, position = pin_slot(instance, pin)
            if values.get(bits[position]) == revised.values.get(net):
                continue
            wrong_now += 1
            made.clear()
            source = local_form(bits[position], revised.values.get(net), realize_cost(net)) if selects else None
            if source is None:
                source = realize(net)
            move_load(instance, pin, source)
            reconnected += 1
        if not wrong_now:
            break
    say("endpoints reconnected to a copied cone: %d" % reconnected)

    # ------------------------------------------------------------------------
    # Gates left without loads
    # ------------------------------------------------------------------------
    ports = set()
    for port in target.netlist.ports:
        ports.update(target.netlist.expand(port))
    removed = []
    queue = [net for net in list(target.driver)]
    removable = set(n for n, (m, p) in instances.items() if cells[m][2] == "comb" and cells[m][0])
    while queue:
        net = queue.pop()
        driver = target.driver.get(net)
        if not driver or driver[0] == "=" or driver[0] not in removable:
            continue
        instance = driver[0]
        master, pins = instances[instance]
        outputs = [bits[0] for p, bits in pins.items() if p in cells[master][1] and bits]
        if any([l for l in target.loads.get(out, []) if l[0] in instances] or out in ports for out in outputs):
            continue
        removable.discard(instance)
        del instances[instance]
        removed.append(instance)
        for p, bits in pins.items():
            if p in cells[master][0] and bits:
                queue.append(bits[0])
    added_kept = [name for name in added if name in instances]
    removed_old = [name for name in removed if not name.startswith(arguments.prefix)]
    say("gates added %d, flops added %d, gates removed %d" % (len(added_kept), len(new_flops), len(removed_old)))

    # ------------------------------------------------------------------------
    # Check on new values
    # ------------------------------------------------------------------------
    wrong = check_patch(instances)

    # ------------------------------------------------------------------------
    # Database edits
    # ------------------------------------------------------------------------
    original = Netlist(arguments.target).instances
    with open(arguments.out, "w") as out:
        out.write("# Generated by eco/functional_patch.py from %s and %s\n" % (arguments.target, arguments.revised))
        out.write("set eco_patch_flops {%s}\n" % " ".join("{%s}" % f for f in new_flops))
        out.write("set eco_patch_removed {\n%s}\n" % "".join("    {%s}\n" % r for r in removed_old))
        out.write("set eco_patch_added {\n")
        for name in added_kept + new_flops:
            master, pins = instances[name]
            out.write("    {{%s} %s {%s}}\n" % (name, master,
                      " ".join("%s {%s}" % (p, bits[0]) for p, bits in sorted(pins.items()) if bits)))
        out.write("}\n")
        out.write("set eco_patch_reconnect {\n")
        for name, (master, pins) in sorted(instances.items()):
            if name in original and name not in new_flops:
                for p, bits in sorted(pins.items()):
                    for bit_pin, net in pin_bits(p, bits):
                        before = dict(pin_bits(p, original[name][1].get(p, [])))
                        if before.get(bit_pin) != net:
                            out.write("    {{%s} %s {%s}}\n" % (name, bit_pin, net))
        out.write("}\n")
    log.close()
    if wrong:
        sys.exit(1)


if __name__ == "__main__":
    main()
