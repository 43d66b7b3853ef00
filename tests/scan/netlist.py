import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|[(){},.;]|'[^\s,)]*|\d+")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_output_pins(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declared in re.finditer(r"\boutput\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\])?\s*([\w\s,]+)", match.group(2)):
                names.update(word for word in re.split(r"[\s,]+", declared.group(1)) if word and word not in KEYWORDS)
            outputs[match.group(1)] = names
    return outputs


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}

    def port_bits(self, port):
        width = self.widths[port]
        return [port] if width == 0 else [f"{port}[{bit}]" for bit in range(width)]

    def is_input(self, net):
        return net in self.input_bits

    def link(self, output_pins):
        self.input_bits = {bit for port in self.inputs for bit in self.port_bits(port)}
        self.output_bits = {bit for port in self.outputs for bit in self.port_bits(port)}
        for instance in self.instances.values():
            if instance.cell not in output_pins:
                raise KeyError(f"no model of {instance.cell} ({instance.name})")
            driving = output_pins[instance.cell]
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                if base in driving:
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


def read_netlist(path):
    # bus pins are split into bits
    tokens = TOKEN.findall(open(path).read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(plain(tokens[position + 1]))
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            statement = tokens[position:tokens.index(";", position)]
            position += len(statement) + 1
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                width = 0
                names = statement[1:]
                if names and names[0].startswith("["):
                    width = int(names[0][1:].split(":")[0]) + 1
                    names = names[1:]
                for name in names:
                    if name == ",":
                        continue
                    if head == "input":
                        module.inputs.append(plain(name))
                    elif head == "output":
                        module.outputs.append(plain(name))
                    if head != "wire":
                        module.widths[plain(name)] = width
                continue
            instance = Instance(head, plain(statement[1]))
            module.instances[instance.name] = instance
            index = 3
            while index < len(statement):
                if statement[index] != ".":
                    index += 1
                    continue
                pin = statement[index + 1]
                close = index + 3
                depth = 1
                while depth:
                    if statement[close] == "(":
                        depth += 1
                    elif statement[close] == ")":
                        depth -= 1
                    close += 1
                nets = [plain(token) for token in statement[index + 3:close - 1] if token not in "{},"]
                if len(nets) == 1:
                    instance.pins[pin] = nets[0]
                else:
                    # a concatenation lists the most significant bit first
                    for bit, net in enumerate(reversed(nets)):
                        instance.pins[f"{pin}[{bit}]"] = net
                index = close
    return modules


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return f"\\{name} "


def rewire(text, instance, pin, net):
    start = text.index(f" {instance.cell} {verilog_name(instance.name)} (")
    end = text.index(";", start)
    old = verilog_name(instance.pins[pin]).strip()
    statement, count = re.subn(r"\." + re.escape(pin) + r"\(\s*" + re.escape(old) + r"\s*\)",
                               f".{pin}({verilog_name(net)})", text[start:end])
    if count != 1:
        raise ValueError(f"pin {pin} of {instance.name} not found")
    return text[:start] + statement + text[end:]


def add_instance(text, module, declarations):
    start = text.index(f"module {module} ")
    end = text.index("endmodule", start)
    last = None
    for last in re.finditer(r"^\s*(input|output|wire)\b[^;]*;", text[start:end], re.M):
        pass
    position = start + last.end()
    return text[:position] + "".join(f"\n {line}" for line in declarations) + text[position:]
