# Structural netlist and scan chains

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.loads = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


BOUNDARIES = ("module", "endmodule", "primitive", "endprimitive", "specify", "endspecify", "table", "endtable")


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in BOUNDARIES or token.startswith("`"):
            if statement:
                yield statement
            statement = [token]
            if token != "module":
                yield statement
                statement = []
        else:
            statement.append(token)


def parse_range(words, at):
    if at < len(words) and words[at] == "[":
        close = words.index("]", at)
        high, low = words[at + 1], words[at + 3]
        return (int(high), int(low)), close + 1
    return None, at


def expression(module, words, at):
    """The bits of one connection, most significant first, and the position after it."""
    if words[at] == "{":
        bits = []
        at += 1
        while words[at] != "}":
            more, at = expression(module, words, at)
            bits += more
            if words[at] == ",":
                at += 1
        return bits, at + 1
    word = words[at]
    if re.match(r"\d+'", word):
        width = int(word.split("'")[0])
        return [f"const:{word}"] * width, at + 1
    if at + 1 < len(words) and words[at + 1] == "[":
        close = words.index("]", at + 1)
        inside = words[at + 2:close]
        if ":" in inside:
            high, low = int(inside[0]), int(inside[2])
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)], close + 1
        return [f"{word}[{inside[0]}]"], close + 1
    return module.bits(word), at + 1


def parse(text, modules):
    module = None
    skipping = False
    for words in statements(text):
        if not words or words[0].startswith("`"):
            continue
        head = words[0]
        if head in ("specify", "table", "primitive"):
            skipping = True
        elif head in ("endspecify", "endtable", "endprimitive"):
            skipping = False
        if skipping or head in ("endspecify", "endtable", "endprimitive"):
            continue
        if head == "module":
            module = Module(words[1])
            module.ports = [word for word in words[2:] if word not in "(),"]
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            span, at = parse_range(words, 1)
            for name in [word for word in words[at:] if word != ","]:
                if span:
                    module.ranges[name] = span
                if head in ("input", "output", "inout"):
                    module.direction[name] = head
        elif head == "assign":
            equal = words.index("=")
            left, _ = expression(module, words, 1)
            right, _ = expression(module, words, equal + 1)
            module.assigns += list(zip(left, right))
        elif len(words) > 2 and words[2] == "(" and words[1] not in ("(", ")", ",", "#"):
            instance = Instance(head, words[1])
            at = 3
            while at < len(words) and words[at] != ")":
                if words[at] == ".":
                    pin = words[at + 1]
                    at += 3
                    if words[at] == ")":
                        bits = []
                    else:
                        bits, at = expression(module, words, at)
                    instance.pins[pin] = bits
                at += 1
            module.instances[instance.name] = instance
    return modules


def read(paths, modules=None):
    modules = {} if modules is None else modules
    for path in paths:
        parse(Path(path).read_text(), modules)
    return modules


class Library:
    """Pin directions of leaf cells, other flavours taken from the RVT models."""

    def __init__(self, model_files):
        self.models = read(model_files)

    def model(self, master):
        if master in self.models:
            return self.models[master]
        match = FLAVOUR.match(master)
        if match:
            return self.models.get(f"{match.group(1)}_ASAP7_75t_R")
        return None


def cell_kind(master, model):
    base = FLAVOUR.match(master).group(1) if FLAVOUR.match(master) else master
    if model is not None and "SI" in model.direction and ("QN" in model.direction or "Q" in model.direction):
        return "scan"
    if re.match(r"^(BUF|HB\d|CKBUF)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    return "logic"


class Design:
    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.top = modules[top]
        for module in modules.values():
            self.index(module)

    def index(self, module):
        for instance in module.instances.values():
            sub = self.modules.get(instance.master)
            for pin, nets in instance.pins.items():
                pin_bits = sub.bits(pin) if sub is not None else [pin] if len(nets) == 1 else [
                    f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, nets):
                    module.loads.setdefault(net, []).append((instance, pin, pin_bit))

    def direction(self, instance, pin):
        sub = self.modules.get(instance.master)
        if sub is not None:
            return sub.direction.get(pin)
        model = self.library.model(instance.master)
        return model.direction.get(pin) if model is not None else None

    def kind(self, instance):
        if instance.master in self.modules:
            return "block"
        return cell_kind(instance.master, self.library.model(instance.master))

    def output_net(self, instance):
        outputs = [pin for pin in instance.pins if self.direction(instance, pin) == "output"]
        if len(outputs) != 1 or len(instance.pins[outputs[0]]) != 1:
            raise NetlistError(f"{instance.name} ({instance.master}) has no single output")
        return instance.pins[outputs[0]][0]

    def successors(self, stack, net, inversions, seen):
        """Scan inputs and scan_out ports that a net reaches through buffers, inverters and hierarchy."""
        module = self.modules[stack[-1][0]]
        key = (tuple(frame[1] for frame in stack), net)
        if key in seen or net.startswith("const:"):
            return []
        seen.add(key)
        found = []
        for instance, pin, pin_bit in module.loads.get(net, []):
            if self.direction(instance, pin) != "input":
                continue
            kind = self.kind(instance)
            if kind == "block":
                found += self.successors(stack + [(instance.master, instance.name)], pin_bit, inversions, seen)
            elif kind == "scan" and pin == "SI":
                found.append(("flop", stack, instance, inversions))
            elif kind == "buffer":
                found += self.successors(stack, self.output_net(instance), inversions, seen)
            elif kind == "inverter":
                found += self.successors(stack, self.output_net(instance), inversions + 1, seen)
        for left, right in module.assigns:
            if right == net:
                found += self.successors(stack, left, inversions, seen)
        if net in module.port_bits("output"):
            if len(stack) == 1:
                if re.match(r"^scan_out(\[\d+\])?$", net):
                    found.append(("port", stack, net, inversions))
            else:
                parent = self.modules[stack[-2][0]]
                instance = parent.instances[stack[-1][1]]
                sub = self.modules[instance.master]
                for pin, nets in instance.pins.items():
                    for pin_bit, outer in zip(sub.bits(pin), nets):
                        if pin_bit == net:
                            found += self.successors(stack[:-1], outer, inversions, seen)
        return found

    def trace(self, scan_in, scan_out):
        """Flops from a scan_in port to its scan_out port, and the inversions along the way."""
        stack = [(self.top.name, "")]
        net = scan_in
        members = []
        inversions = 0
        names = set()
        while True:
            reached = self.successors(stack, net, 0, set())
            if len(reached) != 1:
                where = members[-1] if members else scan_in
                what = "nothing" if not reached else ", ".join(self.label(item) for item in reached)
                raise NetlistError(f"after {where} the chain reaches {what}", members, inversions)
            kind, stack, target, count = reached[0]
            inversions += count
            if kind == "port":
                if target != scan_out:
                    raise NetlistError(f"{scan_in} ends at {target}", members, inversions)
                return members, inversions
            name = "/".join([frame[1] for frame in stack[1:]] + [target.name])
            if name in names:
                raise NetlistError(f"the chain loops at {name}", members, inversions)
            names.add(name)
            members.append(name)
            output = "QN" if "QN" in target.pins else "Q"
            if output == "QN":
                inversions += 1
            if not target.pins.get(output):
                raise NetlistError(f"{name} has no {output} net", members, inversions)
            net = target.pins[output][0]

    def label(self, item):
        kind, stack, target, _ = item
        if kind == "port":
            return target
        return "/".join([frame[1] for frame in stack[1:]] + [target.name])

    def scan_flops(self, module=None, prefix=""):
        module = module or self.top
        count = 0
        for instance in module.instances.values():
            kind = self.kind(instance)
            if kind == "block":
                count += self.scan_flops(self.modules[instance.master], f"{prefix}{instance.name}/")
            elif kind == "scan":
                count += 1
        return count
