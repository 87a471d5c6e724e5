# Netlist reader and scan chain tracer

import re
from pathlib import Path

from layout_reader import CannotRun

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|\S", re.DOTALL)

BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")


class Instance:
    __slots__ = ("master", "name", "pins", "start", "end")

    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start
        self.end = None


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.aliases = {}
        self.loads = None
        self.scan_outputs = {}

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def bits_of_port(self, name):
        return self.bits(name) if name in self.ports else []

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first == second:
            return
        # keep a port's own name as the net's name
        if first.split("[")[0] in self.ports:
            first, second = second, first
        self.aliases[first] = second

    def index_loads(self):
        self.loads = {}
        if self.ports.get("scan_out") == "output":
            self.scan_outputs = {self.net(bit): bit for bit in self.bits_of_port("scan_out")}
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    if bit is not None:
                        self.loads.setdefault(self.net(bit), []).append((instance, pin, position))


def read_netlist(path, modules):
    """Reads the modules of a structural Verilog netlist into modules."""
    text = Path(path).read_text()
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)
              if not match.group(0).startswith(("//", "/*"))]
    position = 0

    def fail(message):
        offset = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        line = text.count("\n", 0, offset) + 1
        raise CannotRun(f"{path}:{line}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        word = tokens[position][0]
        if expected is not None and word != expected:
            fail(f"expected '{expected}', found '{word}'")
        position += 1
        return word

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def name_of(word):
        return word[1:] if word.startswith("\\") else word

    def number():
        word = take()
        if not word.isdigit():
            fail(f"expected a number, found '{word}'")
        return int(word)

    def expression(module):
        word = peek()
        if word == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if "'" in word:
            take()
            width, value = word.split("'")
            digits = value[1:].replace("_", "")
            base = value[0].lower()
            count = int(width) if width else len(digits)
            if base == "b":
                text_bits = digits.rjust(count, "0")[-count:]
            elif all(digit.isdigit() for digit in digits) and base in "dh":
                text_bits = format(int(digits, 10 if base == "d" else 16), "b").rjust(count, "0")[-count:]
            else:
                fail(f"unparsed constant {word}")
            return [f"1'b{bit}" for bit in text_bits]
        name = name_of(take())
        if peek() == "[":
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(module, kind):
        bus = None
        if peek() == "[":
            take("[")
            msb = number()
            take(":")
            lsb = number()
            take("]")
            bus = (msb, lsb)
        while True:
            name = name_of(take())
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if bus is not None:
                module.buses[name] = bus
            word = take()
            if word == ";":
                return
            if word != ",":
                fail(f"unparsed declaration near '{word}'")

    while position < len(tokens):
        take("module")
        module = Module(name_of(take()))
        if module.name in modules:
            fail(f"module {module.name} is defined twice")
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                word = take()
                if word != ",":
                    module.port_order.append(name_of(word))
            take(")")
        take(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declaration(module, word)
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    fail("assign of unequal widths")
                # a tie to a constant joins nothing
                for target, source in zip(left, right):
                    if not source.startswith("1'b"):
                        module.join(target, source)
            else:
                start = tokens[position - 1][1]
                master = name_of(word)
                if peek() == "#":
                    fail(f"parameters on instance of {master} are not read")
                instance = Instance(master, name_of(take()), start)
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    if take() != ".":
                        fail(f"instance {instance.name} has a connection by position")
                    pin = name_of(take())
                    take("(")
                    instance.pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                take(")")
                take(";")
                instance.end = tokens[position - 1][1] + 1
                module.instances.append(instance)
    return modules


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.latches = []
        self.blocks = []
        self.flops = []
        self.end = None
        self.errors = []

    @property
    def inverted(self):
        return self.inversions % 2 == 1

    def summary(self):
        return {"chain": self.index, "length": self.length, "inverted": self.inverted,
                "latches": self.latches, "blocks": self.blocks, "end": self.end,
                "errors": self.errors}


class Tracer:
    """Follows scan chains from a module's scan inputs, through buffers,
    inverters, scan flops, lock-up latches and blocks, to its scan outputs."""

    def __init__(self, modules):
        self.modules = modules
        self.paths = {}

    def chain_sinks(self, module, start):
        """Chain elements reached from a net through buffers and inverters:
        scan inputs of flops, latch inputs, block scan inputs and scan outputs."""
        sinks = []
        seen = set()
        pending = [(module.net(start), 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in module.scan_outputs:
                sinks.append(("out", module.scan_outputs[net], None, inversions))
            for instance, pin, position in module.loads.get(net, []):
                master = instance.master
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = instance.pins.get("Y") or [None]
                    if output[0] is not None:
                        step = 1 if INVERTER.match(master) else 0
                        pending.append((module.net(output[0]), inversions + step))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    sinks.append(("flop", instance, None, inversions))
                elif pin == "D" and LATCH.match(master):
                    sinks.append(("latch", instance, None, inversions))
                elif pin == "scan_in" and master in self.modules:
                    block = self.modules[master]
                    bit = block.bits_of_port("scan_in")[position]
                    sinks.append(("block", instance, bit, inversions))
        return sinks

    def trace(self, module, index, start_net, chain=None, prefix=""):
        """Traces one chain from a net to the module's scan output."""
        if module.loads is None:
            module.index_loads()
        chain = chain or Chain(index)
        visited = set()
        net = start_net
        while True:
            sinks = self.chain_sinks(module, net)
            if not sinks:
                chain.errors.append(f"ends at net {prefix}{net} without reaching a scan output")
                return chain
            if len(sinks) > 1:
                names = ", ".join(self.describe(sink, prefix) for sink in sinks[:4])
                chain.errors.append(f"forks at net {prefix}{net} into {names}")
                return chain
            kind, element, bit, inversions = sinks[0]
            chain.inversions += inversions
            if kind == "out":
                chain.end = prefix + element
                return chain
            if id(element) in visited:
                chain.errors.append(f"loops back to {prefix}{element.name}")
                return chain
            visited.add(id(element))
            if kind == "flop":
                chain.length += 1
                chain.inversions += 1
                chain.flops.append(prefix + element.name)
                net = (element.pins.get("QN") or [None])[0]
            elif kind == "latch":
                chain.latches.append(prefix + element.name)
                net = (element.pins.get("Q") or [None])[0]
            else:
                block = self.modules[element.master]
                inner = self.block_path(block, bit)
                chain.blocks.append(f"{prefix}{element.name}/{bit}")
                chain.length += inner.length
                chain.inversions += inner.inversions
                chain.latches += [f"{prefix}{element.name}/{name}" for name in inner.latches]
                chain.flops += [f"{prefix}{element.name}/{name}" for name in inner.flops]
                chain.errors += [f"in {prefix}{element.name}: {error}" for error in inner.errors]
                if inner.errors or inner.end is None:
                    return chain
                out_bits = block.bits_of_port("scan_out")
                connection = element.pins.get("scan_out") or []
                if out_bits.index(inner.end) >= len(connection):
                    chain.errors.append(f"{prefix}{element.name} leaves {inner.end} open")
                    return chain
                net = connection[out_bits.index(inner.end)]
            if net is None:
                chain.errors.append(f"{prefix}{element.name} has no output net")
                return chain

    def block_path(self, block, bit):
        """The chain inside a block from one of its scan inputs, traced once."""
        key = (block.name, bit)
        if key not in self.paths:
            self.paths[key] = self.trace(block, bit, bit)
        return self.paths[key]

    @staticmethod
    def describe(sink, prefix):
        kind, element, bit, inversions = sink
        if kind == "out":
            return element
        if kind == "block":
            return f"{prefix}{element.name}/{bit}"
        return f"{prefix}{element.name}"


def scan_flops(modules, module, prefix=""):
    """Every scan flop under a module, by hierarchical name."""
    names = []
    for instance in module.instances:
        if SCAN_FLOP.match(instance.master):
            names.append(prefix + instance.name)
        elif instance.master in modules:
            names += scan_flops(modules, modules[instance.master], f"{prefix}{instance.name}/")
    return names


def sequential_cells(modules, module, prefix=""):
    """Flops and latches that are not scan flops, by master."""
    found = {}
    for instance in module.instances:
        if instance.master in modules:
            for master, names in sequential_cells(modules, modules[instance.master],
                                                  f"{prefix}{instance.name}/").items():
                found.setdefault(master, []).extend(names)
        elif re.match(r"^(DFF|DHL|DLL|SDF)", instance.master) and not SCAN_FLOP.match(instance.master):
            found.setdefault(instance.master, []).append(prefix + instance.name)
    return found
