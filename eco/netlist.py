import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\d+'[bh][0-9a-fA-FxzXZ]+)|([(),.;:{}=])|(\S)")


class Cell:
    __slots__ = ("name", "type", "pins")

    def __init__(self, name, type_):
        self.name = name
        self.type = type_
        self.pins = {}


class Netlist:
    """A flat gate-level netlist as Yosys writes it with -noattr -noexpr."""

    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self._read(path)

    def _tokens(self, text):
        for match in TOKEN.finditer(text):
            escaped, word, index, constant, punct, other = match.groups()
            if escaped is not None:
                # brackets inside an escaped name are escaped in OpenDB's names, so that they differ from bus bits
                yield "id", escaped.replace("[", "\\[").replace("]", "\\]")
            elif word is not None:
                yield "id", word
            elif index is not None:
                yield "index", index.replace(" ", "")
            elif constant is not None:
                yield "const", constant
            elif punct is not None:
                yield "punct", punct
            else:
                raise ValueError(f"netlist: unexpected character {other!r}")

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = list(self._tokens(text))
        position = 0

        def take():
            nonlocal position
            token = tokens[position]
            position += 1
            return token

        def signal():
            kind, value = take()
            if kind == "const":
                raise ValueError(f"netlist: constant {value} on a pin, expected tie cells")
            if kind != "id":
                raise ValueError(f"netlist: expected a net, found {value!r}")
            if position < len(tokens) and tokens[position][0] == "index":
                value += take()[1]
            return value

        while position < len(tokens):
            kind, value = take()
            if kind != "id":
                continue
            if value in ("module", "endmodule"):
                if value == "module":
                    while take() != ("punct", ";"):
                        pass
                continue
            if value in ("input", "output", "wire"):
                width = None
                if tokens[position][0] == "index":
                    width = take()[1]
                names = []
                while True:
                    kind, name = take()
                    if kind == "id":
                        names.append(name)
                    elif name == ";":
                        break
                if value == "wire":
                    continue
                for name in names:
                    if width is None:
                        bits = [name]
                    else:
                        high, low = (int(number) for number in re.findall(r"\d+", width))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if value == "input" else self.outputs).update(bits)
                continue
            if value == "assign":
                raise ValueError("netlist: assign statements are not expected")
            cell_type = value
            kind, name = take()
            cell = Cell(name, cell_type)
            if take() != ("punct", "("):
                raise ValueError(f"netlist: expected ( after {name}")
            while True:
                kind, punct = take()
                if punct == ")":
                    break
                if punct == ",":
                    continue
                if punct != ".":
                    raise ValueError(f"netlist: expected a named pin in {name}, found {punct!r}")
                pin = take()[1]
                take()
                if tokens[position] == ("punct", ")"):
                    take()
                    continue
                if tokens[position] == ("punct", "{"):
                    take()
                    nets = []
                    while True:
                        nets.append(signal())
                        if take() == ("punct", "}"):
                            break
                    for bit, net in enumerate(reversed(nets)):
                        cell.pins[f"{pin}[{bit}]"] = net
                else:
                    cell.pins[pin] = signal()
                if take() != ("punct", ")"):
                    raise ValueError(f"netlist: expected ) after {name}.{pin}")
            if take() != ("punct", ";"):
                raise ValueError(f"netlist: expected ; after {name}")
            self.cells[name] = cell
