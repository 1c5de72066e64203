import json
import os
import re

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
]
SRAM_MODEL_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
ENDINGS = ("endmodule", "endprimitive", "endspecify", "endtable")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"\(\*(?!\)).*?\*\)", " ", text, flags=re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def statements(text):
    current = []
    for token in tokens(strip_comments(text)):
        if token == ("sym", ";"):
            yield current
            current = []
        elif token[0] == "id" and token[1] in ENDINGS:
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)
    if current:
        yield current


def sram_models(macros):
    files = []
    for macro in macros:
        files.append(f"{SRAM_MODEL_DIR}/{macro}.v")
    if any("_1P_" in macro for macro in macros):
        files.append(f"{SRAM_MODEL_DIR}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in macro for macro in macros):
        files.append(f"{SRAM_MODEL_DIR}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return files


def output_pins(model_files):
    """output pin names of every module in the models"""
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"`[a-z_]+[^\n]*", " ", text)
        for statement in statements(text):
            if not statement:
                continue
            head = statement[0]
            if head == ("id", "module"):
                module = statement[1][1]
                outputs[module] = set()
            elif head == ("id", "endmodule"):
                module = None
            elif head == ("id", "output") and module is not None:
                for kind, value in statement[1:]:
                    if kind == "id" and value not in ("wire", "reg", "logic", "signed"):
                        outputs[module].add(value)
    return outputs


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.bus_range = {}
        self.instances = {}
        self.alias = {}
        with open(path) as handle:
            text = handle.read()
        modules = re.findall(r"^\s*module\s", text, flags=re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        for statement in statements(text):
            self._statement(statement)
        if self.module is None:
            raise NetlistError(f"{path}: no module")

    def _statement(self, statement):
        if not statement:
            return
        kind, word = statement[0]
        if kind != "id":
            raise NetlistError(f"{self.path}: cannot read statement starting with '{word}'")
        if word == "module":
            self.module = statement[1][1]
        elif word == "endmodule":
            pass
        elif word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            self._declaration(word, statement[1:])
        elif word == "assign":
            self._assign(statement[1:])
        else:
            self._instance(statement)

    def _declaration(self, direction, rest):
        index = 0
        width = None
        while index < len(rest) and rest[index][0] == "id" and rest[index][1] in ("wire", "reg", "logic", "signed"):
            index += 1
        if index < len(rest) and rest[index] == ("sym", "["):
            msb = int(rest[index + 1][1])
            lsb = int(rest[index + 3][1])
            width = (msb, lsb)
            index += 5
        for kind, name in rest[index:]:
            if kind != "id":
                continue
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
                self.port_order.append(name)
            if width is not None:
                self.bus_range[name] = width

    def bits(self, name):
        if name in self.bus_range:
            msb, lsb = self.bus_range[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, parts):
        """list of bit nets, most significant first; constants as '1'b0' and '1'b1'"""
        result = []
        index = 0
        while index < len(parts):
            kind, value = parts[index]
            if kind == "sym" and value in "{},":
                index += 1
            elif kind == "num":
                result.extend(constant_bits(value))
                index += 1
            elif kind == "id":
                if index + 1 < len(parts) and parts[index + 1] == ("sym", "["):
                    if parts[index + 3] == ("sym", ":"):
                        msb = int(parts[index + 2][1])
                        lsb = int(parts[index + 4][1])
                        step = -1 if msb >= lsb else 1
                        result.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                        index += 6
                    else:
                        result.append(f"{value}[{parts[index + 2][1]}]")
                        index += 4
                else:
                    result.extend(self.bits(value))
                    index += 1
            else:
                raise NetlistError(f"{self.path}: cannot read expression near '{value}'")
        return result

    def _assign(self, rest):
        equal = rest.index(("sym", "="))
        left = self._expression(rest[:equal])
        right = self._expression(rest[equal + 1:])
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.alias[target] = source

    def _instance(self, statement):
        cell = statement[0][1]
        index = 1
        if statement[index] == ("sym", "#"):
            depth = 0
            index += 1
            while True:
                if statement[index] == ("sym", "("):
                    depth += 1
                elif statement[index] == ("sym", ")"):
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
        name = statement[index][1]
        body = statement[index + 2:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ("sym", "."):
                pin = body[position + 1][1]
                depth = 0
                start = position + 3
                position = start
                while True:
                    token = body[position]
                    if token == ("sym", "("):
                        depth += 1
                    elif token == ("sym", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                pins[pin] = self._expression(body[start:position])
            position += 1
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def connectivity(self, outputs):
        """net drivers and loads, by resolved net name"""
        drivers = {}
        loads = {}
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                net = self.resolve(bit)
                if direction == "input":
                    drivers.setdefault(net, []).append(("port", bit))
                else:
                    loads.setdefault(net, []).append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                raise NetlistError(f"{self.path}: no model for cell {cell} of {name}")
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    entry = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                    net = self.resolve(net)
                    if pin in outputs[cell]:
                        drivers.setdefault(net, []).append(entry)
                    else:
                        loads.setdefault(net, []).append(entry)
        return drivers, loads


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if base == 2:
        binary = digits
    else:
        binary = format(int(digits, base), "b")
    binary = binary.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in binary]


def default_top():
    """the top that make exports, or else the base's"""
    if os.environ.get("TOP"):
        return os.environ["TOP"]
    with open(os.path.join(REPOSITORY, "design.json")) as handle:
        return json.load(handle)["top"]


def design_description(top=None):
    """design.json for the base, designs/TOP.json for a derivative"""
    top = top or default_top()
    for path in (os.path.join(REPOSITORY, "design.json"), os.path.join(REPOSITORY, "designs", f"{top}.json")):
        if os.path.isfile(path):
            with open(path) as handle:
                design = json.load(handle)
            if design.get("top") == top:
                return design
    raise NetlistError(f"no design description names the top {top}")


def settings_text(top=None):
    """the flow's settings, followed by the top's own, which override them"""
    path = os.path.join(REPOSITORY, "flow", "settings.tcl")
    with open(path) as handle:
        text = handle.read()
    own = os.path.join(REPOSITORY, "flow", f"{top or default_top()}.tcl")
    if os.path.isfile(own):
        with open(own) as handle:
            text += "\n" + handle.read()
    return path, text


def setting(text, name, pattern):
    found = re.findall(rf"^set {name} {pattern}", text, flags=re.M)
    return found[-1] if found else None


def flow_settings(top=None):
    """chain count, ingress chains and SRAM masters from the flow's settings"""
    path, text = settings_text(top)
    chains = setting(text, "scan_chains", r"(\d+)")
    ingress = setting(text, "ingress_chains", r"\{([\d ]*)\}")
    macros = setting(text, "macro_masters", r"\{([^}]*)\}")
    if chains is None or ingress is None or macros is None:
        raise NetlistError(f"{path} lacks scan_chains, ingress_chains or macro_masters")
    return int(chains), [int(word) for word in ingress.split()], macros.split()


def instance_prefix(top=None):
    """what the top puts before the canceller's instance names in its flat netlist, empty for the base"""
    _, text = settings_text(top)
    return (setting(text, "instance_prefix", r"(\S*)") or "").strip('"{}')


def clock_periods(top=None):
    """clock periods in ps by port, from the top's design description"""
    return {clock["port"]: round(clock["period_ns"] * 1000) for clock in design_description(top)["clocks"]}


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers, _ = netlist.connectivity(outputs)
        self.domain_memo = {}

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None
        return found[0]

    def describe(self, net):
        found = self.drivers.get(net, [])
        if net.startswith("1'b"):
            return f"tied to {net}"
        if not found:
            return f"net {net} has no driver"
        if len(found) > 1:
            return f"net {net} has {len(found)} drivers"
        kind, pin = found[0]
        if kind == "port":
            return f"net {net} comes from port {pin}"
        return f"net {net} comes from {kind} ({self.netlist.instances[kind][0]}) pin {pin}"

    def input_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        if not nets:
            return None
        return self.netlist.resolve(nets[0])

    def through_buffers(self, net):
        """the net behind buffers and inverters, and the count of inversions"""
        inverted = 0
        for _ in range(64):
            found = self.driver(net)
            if found is None or found[0] == "port":
                return net, inverted
            cell = self.netlist.instances[found[0]][0]
            if not PASS_THROUGH.match(cell):
                return net, inverted
            inverted ^= cell.startswith("sg13g2_inv")
            net = self.input_net(found[0], "A")
        return net, inverted

    def domain(self, net):
        """the clock port behind buffers, inverters and clock gates, with 'inverted' before it where the edge flips"""
        if net in self.domain_memo:
            return self.domain_memo[net]
        start = net
        result = None
        inverted = 0
        for _ in range(64):
            net, flips = self.through_buffers(net)
            inverted ^= flips
            found = self.driver(net)
            if found is None:
                break
            if found[0] == "port":
                result = f"inverted {found[1]}" if inverted else found[1]
                break
            cell = self.netlist.instances[found[0]][0]
            if not cell.startswith("sg13g2_slgcp") and not cell.startswith("sg13g2_lgcp"):
                break
            net = self.input_net(found[0], "CLK")
        self.domain_memo[start] = result
        return result

    def chain(self, index):
        """flops from scan_in to scan_out, the count of inversions, and the first problem"""
        net = self.netlist.resolve(f"scan_out[{index}]")
        flops = []
        inverted = 0
        seen = set()
        while True:
            net, flips = self.through_buffers(net)
            inverted ^= flips
            found = self.driver(net)
            if found is None:
                return flops, inverted, self.describe(net)
            instance, pin = found
            if instance == "port":
                if pin == f"scan_in[{index}]":
                    flops.reverse()
                    return flops, inverted, None
                return flops, inverted, f"reaches port {pin} instead of scan_in[{index}]"
            cell = self.netlist.instances[instance][0]
            if not SCAN_FLOP.match(cell) or pin not in ("Q", "Q_N"):
                return flops, inverted, self.describe(net)
            if instance in seen:
                return flops, inverted, f"loops at {instance}"
            seen.add(instance)
            flops.append(instance)
            inverted ^= pin == "Q_N"
            net = self.input_net(instance, "SCD")
            if net is None:
                return flops, inverted, f"scan input of {instance} is open"
