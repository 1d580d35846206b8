"""Structural Verilog reader for the gate-level checks."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")
TYPES = ("wire", "logic", "reg", "tri", "signed", "unsigned")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.variables = {}
        self.arrays = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expand_macros(text):
    """Expand the one-argument macros that a model file defines for itself."""
    text = text.replace("\\\n", " ")
    macros = {}
    for name, argument, body in re.findall(r"`define\s+(\w+)\((\w+)\)([^\n]*)", text):
        macros[name] = (argument, body)
    text = re.sub(r"`(define|undef|timescale|celldefine|endcelldefine|default_nettype|resetall)"
                  r"[^\n]*", " ", text)
    for name, (argument, body) in macros.items():
        text = re.sub(r"`" + name + r"\((\w+)\)",
                      lambda match: re.sub(r"\b" + argument + r"\b", match.group(1), body), text)
    return text


def tokens(text):
    text = expand_macros(text)
    result = []
    for match in TOKEN.finditer(strip_comments(text)):
        word = match.group(0)
        if word.startswith("`"):
            continue
        result.append(word)
    return result


def split_statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif word in ("endmodule", "endcelldefine", "celldefine"):
            if statement:
                yield statement
            statement = []
            if word == "endmodule":
                yield ["endmodule"]
        else:
            statement.append(word)
    if statement:
        yield statement


def read_range(words, index):
    """Width of a [a:b] range at index, and the index after it."""
    if index < len(words) and words[index] == "[":
        close = words.index("]", index)
        inside = words[index + 1:close]
        if ":" in inside:
            colon = inside.index(":")
            high = int("".join(inside[:colon]))
            low = int("".join(inside[colon + 1:]))
            return abs(high - low) + 1, close + 1
        return int("".join(inside)), close + 1
    return 1, index


def terms(words):
    """Split a connection expression into net terms, leaving constants out."""
    result = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d*'", word) or word.isdigit():
            index += 1
            continue
        term = word
        index += 1
        if index < len(words) and words[index] == "[":
            close = words.index("]", index)
            term += " " if word.startswith("\\") else ""
            term += "".join(words[index:close + 1])
            index = close + 1
        result.append(term)
    return result


def parse_declaration(module, words):
    direction = None
    kind = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in DIRECTIONS:
            direction = word
            kind = None
            index += 1
            continue
        if word in TYPES:
            if word in ("logic", "reg"):
                kind = "variable"
            index += 1
            continue
        if word == ",":
            index += 1
            continue
        width, index = read_range(words, index)
        if index >= len(words):
            break
        name = words[index]
        index += 1
        size = None
        if index < len(words) and words[index] == "[":
            size, index = read_range(words, index)
        module.width[name] = width
        if direction:
            module.direction[name] = direction
            if name not in module.ports:
                module.ports.append(name)
        if kind == "variable" and direction != "input":
            if size is None:
                module.variables[name] = width
            else:
                module.arrays[name] = size
        while index < len(words) and words[index] not in (",",) + DIRECTIONS:
            index += 1


def parse_instance(words):
    cell = words[0]
    index = 1
    if words[index] == "#":
        depth = 0
        index += 1
        while True:
            if words[index] == "(":
                depth += 1
            elif words[index] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
            index += 1
    name = words[index]
    pins = {}
    index += 2
    while index < len(words):
        if words[index] == ".":
            pin = words[index + 1]
            depth = 0
            start = index + 3
            index = start
            while True:
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            pins[pin] = words[start:index]
        index += 1
    return Instance(cell, name, pins)


def read(paths):
    """Every module of the files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = tokens(handle.read())
        module = None
        for statement in split_statements(words):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
                header = statement[2:]
                if header and header[0] == "(" and any(word in DIRECTIONS for word in header):
                    parse_declaration(module, header[1:-1])
                continue
            if module is None:
                continue
            if head == "endmodule":
                module = None
            elif head in DIRECTIONS or head in TYPES:
                parse_declaration(module, statement)
            elif head == "assign":
                equals = statement.index("=")
                module.assigns.append((terms(statement[1:equals]), terms(statement[equals + 1:])))
            elif head in ("always", "always_ff", "always_comb", "always_latch", "initial",
                          "if", "else", "begin", "end", "timescale", "specify", "endspecify",
                          "localparam", "parameter", "supply0", "supply1"):
                continue
            elif len(statement) > 2 and re.match(r"[A-Za-z_\\]", head) and "(" in statement[:4]:
                module.instances.append(parse_instance(statement))
    return modules


def reference(prefix, term):
    """Hierarchical reference to a term, with the space that ends an escaped name."""
    if term.startswith("\\") and not term.endswith(" ") and " " not in term:
        return f"{prefix}.{term} "
    return f"{prefix}.{term}"


def output_pins(models, cell):
    model = models.get(cell)
    if model is None:
        return []
    return [port for port in model.ports if model.direction.get(port) == "output"]


def connection_width(module, words):
    """Bits of a connection expression, or None where a term is not declared."""
    width = 0
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        constant = re.match(r"(\d*)'", word)
        if constant or word.isdigit():
            width += int(constant.group(1)) if constant and constant.group(1) else 32
            index += 1
            continue
        index += 1
        if index < len(words) and words[index] == "[":
            close = words.index("]", index)
            inside = words[index + 1:close]
            if ":" in inside:
                colon = inside.index(":")
                width += abs(int("".join(inside[:colon])) - int("".join(inside[colon + 1:]))) + 1
            else:
                width += 1
            index = close + 1
        elif word in module.width:
            width += module.width[word]
        else:
            return None
    return width


def port_mismatches(parent, child, cell):
    """Connections of every instance of cell whose width differs from its port."""
    found = []
    for instance in parent.instances:
        if instance.cell != cell:
            continue
        for pin, words in instance.pins.items():
            if pin not in child.direction:
                found.append(f"{instance.name}.{pin}: no such port")
                continue
            width = connection_width(parent, words)
            if width is not None and width != child.width[pin]:
                found.append(f"{instance.name}.{pin}: {width} bits, port has {child.width[pin]}")
        for pin in child.ports:
            if pin not in instance.pins:
                found.append(f"{instance.name}.{pin}: not connected")
    return found
