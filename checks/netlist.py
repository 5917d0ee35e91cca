import os
import re
import subprocess

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _expression(tokens):
    """Joins the tokens of one pin connection into a net name, a constant or a list of bits."""
    if not tokens:
        return None
    if tokens[0] == "{":
        parts = []
        depth = 0
        current = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                parts.append(_expression(current))
                current = []
                continue
            depth += token == "["
            depth -= token == "]"
            current.append(token)
        parts.append(_expression(current))
        return parts
    name = _name(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    if len(tokens) == 1:
        return name
    raise NetlistError(f"unsupported connection {' '.join(tokens)}")


def _statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise NetlistError("the netlist ends inside a statement")


def _width(tokens):
    if len(tokens) >= 5 and tokens[0] == "[" and tokens[2] == ":" and tokens[4] == "]":
        high, low = int(tokens[1]), int(tokens[3])
        return list(range(low, high + 1)) if high >= low else list(range(high, low + 1)), tokens[5:]
    return None, tokens


def read(path):
    with open(path) as file:
        text = file.read()
    modules = {}
    module = None
    for statement in _statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(_name(statement[1]))
            modules[module.name] = module
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            if head.startswith("`") or head == "timescale":
                continue
            raise NetlistError(f"statement outside a module: {' '.join(statement[:6])}")
        if head in DECLARATIONS:
            bits, rest = _width(statement[1:])
            if head in ("input", "output", "inout"):
                for token in rest:
                    if token != ",":
                        module.ports[_name(token)] = (head, bits)
            continue
        if head == "assign":
            equal = statement.index("=")
            module.assigns.append((_expression(statement[1:equal]), _expression(statement[equal + 1:])))
            continue
        # MASTER [#(...)] NAME ( .PIN(net), ... )
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                depth += statement[position] == "("
                depth -= statement[position] == ")"
                if depth == 0:
                    break
            position += 1
        name = _name(statement[position])
        body = statement[position + 1:]
        if not body or body[0] != "(" or body[-1] != ")":
            raise NetlistError(f"cannot read the statement {' '.join(statement[:8])}")
        pins = {}
        index = 1
        while index < len(body) - 1:
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"instance {name} connects by position, which is not supported")
            pin = _name(body[index + 1])
            depth = 1
            end = index + 3
            while depth:
                depth += body[end] == "("
                depth -= body[end] == ")"
                end += 1
            pins[pin] = _expression(body[index + 3:end - 1])
            index = end
        module.instances.append(Instance(_name(head), name, pins))
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


class Nets:
    """Connectivity of a flat netlist, with the nets that assign statements join."""

    def __init__(self, module):
        self.parent = {}
        self.loads = {}
        self.driver = {}
        for left, right in module.assigns:
            if isinstance(left, str) and isinstance(right, str):
                self.join(left, right)
        for instance in module.instances:
            for pin, net in instance.pins.items():
                if not isinstance(net, str):
                    continue
                net = self.find(net)
                if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def leaf_counts(modules, top):
    """Counts leaf cells by master over the hierarchy under top."""
    counts = {}

    def walk(name, multiplier):
        for instance in modules[name].instances:
            if instance.master in modules:
                walk(instance.master, multiplier)
            else:
                counts[instance.master] = counts.get(instance.master, 0) + multiplier

    walk(top, 1)
    return counts


def from_database(database, out):
    """Writes a Verilog netlist of an OpenROAD database and returns its path."""
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, os.path.splitext(os.path.basename(database))[0] + ".v")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    if os.path.exists(netlist):
        os.remove(netlist)
    environment = dict(os.environ, CHECK_DB=database, CHECK_NETLIST=netlist)
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", script],
                            capture_output=True, text=True, env=environment, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise NetlistError(f"openroad could not write a netlist of {database}: {(result.stdout + result.stderr)[-400:]}")
    return netlist
