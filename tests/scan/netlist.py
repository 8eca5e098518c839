# Flat gate netlist reader

import re

STATEMENT_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|;|[^;\\/]+|/", re.S)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_$][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

# Output pins of the sky130_fd_sc_hd cells
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

# Single-input cells that pass a signal on, with their polarity
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|probe_p|bufbuf)\w*$")
INVERTER_CELL = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)\w*$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path, top):
        self.text = open(path).read()
        self.top = top
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.parent = {}
        self.modules = []
        self._parse()
        self._index()

    # Split the text into statements
    def _statements(self):
        start = None
        for match in STATEMENT_TOKEN.finditer(self.text):
            token = match.group(0)
            if token.startswith("//") or token.startswith("/*"):
                continue
            if start is None:
                if token.isspace():
                    continue
                start = match.start()
            if token == ";":
                yield start, match.end()
                start = None

    def _parse(self):
        inside = False
        for start, end in self._statements():
            tokens = [(m, m.start()) for m in TOKEN.finditer(self.text, start, end)]
            words = [self._word(m) for m, _ in tokens]

            # Close a module that ends before this statement
            while "endmodule" in words[:1]:
                inside = False
                tokens = tokens[1:]
                words = words[1:]
            if not words:
                continue

            # Open a module
            if words[0] == "module":
                self.modules.append(words[1])
                inside = words[1] == self.top
                continue
            if not inside:
                continue

            # Record a declaration
            if words[0] in DECLARATIONS:
                self._declare(words)
                continue

            # Record an assignment
            if words[0] == "assign":
                equal = words.index("=")
                left = self._expand(words[1:equal])
                right = self._expand(words[equal + 1:-1])
                if len(left) != len(right):
                    raise NetlistError("assignment widths differ: %s" % " ".join(words))
                for a, b in zip(left, right):
                    self._join(a, b)
                continue

            # Record an instance
            self._instance(tokens, words)

        if self.top not in self.modules:
            raise NetlistError("module %s not found" % self.top)
        others = [name for name in self.modules if name != self.top and not name.startswith("sky130_")]
        if others:
            raise NetlistError("netlist is hierarchical (%s); write it flat" % ", ".join(others[:3]))

    @staticmethod
    def _word(match):
        if match.group(1) is not None:
            return match.group(1)
        return match.group(0)

    def _declare(self, words):
        kind = words[0]
        words = [w for w in words[1:-1] if w not in ("wire", "reg", "signed")]
        msb = lsb = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
            words = words[close + 1:]
        for name in [w for w in words if w != ","]:
            if msb is not None:
                self.vectors[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def _bits(self, name, msb=None, lsb=None):
        if name not in self.vectors:
            return [name]
        if msb is None:
            msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]

    # Turn an expression into a list of bit names, most significant first
    def _expand(self, words):
        bits = []
        i = 0
        while i < len(words):
            word = words[i]
            if word in ("{", "}", ","):
                i += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                base = value[0].lower() if value[0] not in "sS" else value[1].lower()
                digits = value.lstrip("sS")[1:].replace("_", "")
                width = int(size) if size else 32
                radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
                if re.search(r"[xXzZ?]", digits):
                    bits.extend(["1'bx"] * width)
                else:
                    number = int(digits, radix)
                    bits.extend("1'b%d" % ((number >> k) & 1) for k in range(width - 1, -1, -1))
                i += 1
                continue
            if i + 1 < len(words) and words[i + 1] == "[":
                close = words.index("]", i)
                inner = words[i + 2:close]
                if ":" in inner:
                    bits.extend(self._bits(word, int(inner[0]), int(inner[2])))
                else:
                    bits.append("%s[%s]" % (word, inner[0]))
                i = close + 1
                continue
            bits.extend(self._bits(word))
            i += 1
        return bits

    def _instance(self, tokens, words):
        if len(words) < 3 or words[2] != "(":
            raise NetlistError("cannot read statement: %s" % " ".join(words[:8]))
        instance = Instance(words[0], words[1])
        instance.start = tokens[0][1]
        i = 3
        while i < len(words):
            if words[i] == "." and i + 2 < len(words) and words[i + 2] == "(":
                pin = words[i + 1]
                depth = 0
                j = i + 2
                while True:
                    if words[j] == "(":
                        depth += 1
                    elif words[j] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                expression = words[i + 3:j]
                bits = self._expand(expression)
                instance.pins[pin] = bits[0] if len(bits) == 1 else bits if bits else None
                first = tokens[i + 2][1] + 1
                last = tokens[j][1]
                instance.spans[pin] = (first, last)
                i = j + 1
            else:
                i += 1
        self.instances.append(instance)

    # Join nets that an assignment connects
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    # Index drivers and loads of every net
    def _index(self):
        self.driver = {}
        self.loads = {}
        self.by_name = {}
        for instance in self.instances:
            self.by_name[instance.name] = instance
            for pin, net in instance.pins.items():
                if not isinstance(net, str):
                    continue
                root = self.find(net)
                if pin in OUTPUT_PINS:
                    self.driver[root] = (instance, pin)
                else:
                    self.loads.setdefault(root, []).append((instance, pin))

        self.port_bits = {}
        for port, direction in self.ports.items():
            for bit in self._bits(port):
                self.port_bits.setdefault(self.find(bit), []).append((bit, direction))

    def ports_on(self, net):
        return self.port_bits.get(self.find(net), [])

    # Follow a net back through buffers and inverters to the cell that makes it
    def source(self, net):
        inverted = False
        net = self.find(net)
        while net in self.driver:
            instance, pin = self.driver[net]
            if BUFFER_CELL.match(instance.cell) and "A" in instance.pins:
                net = self.find(instance.pins["A"])
            elif INVERTER_CELL.match(instance.cell) and "A" in instance.pins:
                net = self.find(instance.pins["A"])
                inverted = not inverted
            else:
                return instance, pin, inverted, net
        return None, None, inverted, net
