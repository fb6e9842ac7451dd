# Structural Verilog netlist reader

import re

KEYWORDS = {"wire", "reg", "supply0", "supply1", "tri", "wand", "wor"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class NetlistError(Exception):
    pass


def plain(name):
    """A net name without the escape of an escaped identifier."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator=","):
    """Split on separators outside braces and parentheses."""
    parts, depth, current = [], 0, []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = []
        self.assigns = []
        self.wires = {}

    def bits(self, expression):
        """The single-bit nets of a connection, most significant first; constants stay as written."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{") and expression.endswith("}"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        if re.match(r"^\d*'[bhdo]", expression, re.I):
            return [expression]
        name = plain(expression)
        if expression.startswith("\\"):
            return [name]
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{i}]" for i in range(high, low + step, step)]
        width = self.ports[name][1] if name in self.ports else self.wires.get(name)
        if width is not None:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def read(path):
    """Modules of a structural netlist, by name."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        module = Module(plain(match.group(1)))
        body = match.group(2)
        header_end = body.find(";")
        header = body[:header_end]
        ansi = re.search(r"\b(input|output|inout)\b", header)
        statements = body[header_end + 1:].split(";")
        if ansi:
            statements = split_top(header.strip().lstrip("(").rstrip(")")) + statements
        else:
            module.order = [plain(name) for name in split_top(header.strip().lstrip("(").rstrip(")"))]
        direction = None
        for statement in statements:
            statement = " ".join(statement.split())
            if not statement:
                continue
            first = statement.split()[0]
            declaration = re.match(r"^(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$",
                                   statement)
            if declaration or (ansi and direction and re.match(rf"^{IDENTIFIER}$", statement)):
                if declaration:
                    direction = declaration.group(1)
                    width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                    names = declaration.group(5)
                else:
                    names = statement
                for name in split_top(names):
                    module.ports[plain(name)] = (direction, width)
                    if ansi:
                        module.order.append(plain(name))
                continue
            if first in KEYWORDS:
                wire = re.match(r"^\w+\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", statement)
                if wire:
                    for name in split_top(wire.group(3)):
                        module.wires[plain(name)] = (int(wire.group(1)), int(wire.group(2)))
                continue
            if first == "assign":
                assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
                if not assign:
                    raise NetlistError(f"unparsed assign in {module.name}: {statement[:80]}")
                module.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER}(?:\[\d+\])?)\s*\((.*)\)$", statement)
            if not instance:
                raise NetlistError(f"unparsed statement in {module.name}: {statement[:80]}")
            pins = {}
            for connection in split_top(instance.group(3)):
                pin = re.match(r"^\.\s*(\w+)\s*\((.*)\)$", connection, re.S)
                if not pin:
                    raise NetlistError(f"instance {plain(instance.group(2))} has a connection by order: {connection[:60]}")
                pins[pin.group(1)] = pin.group(2).strip()
            module.instances.append((plain(instance.group(1)), plain(instance.group(2)), pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} has no module")
    return modules


def top_module(modules):
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"the netlist has {len(tops)} top modules: {', '.join(tops[:4])}")
    return modules[tops[0]]
