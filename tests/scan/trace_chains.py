import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
CONSTANT = re.compile(r"\d+'[bBhHdD]")


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = []
        self.drivers = {}


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_cell_outputs(models):
    outputs = {}
    name = None
    for line in Path(models).read_text().splitlines():
        words = line.replace(",", " ").replace(";", " ").split()
        if not words:
            continue
        if words[0] == "module":
            name = words[1].split("(")[0]
            outputs[name] = set()
        elif words[0] == "output" and name:
            outputs[name].update(w for w in words[1:] if not w.startswith("["))
    return outputs


def parse(path):
    tokens = TOKEN.findall(Path(path).read_text())
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position]

    def bits(module):
        # one net reference or a concatenation, most significant bit first
        if peek() == "{":
            take()
            result = []
            while peek() != "}":
                result += bits(module)
                if peek() == ",":
                    take()
            take()
            return result
        if peek() == ")":
            return []
        word = take()
        if CONSTANT.match(word):
            width, value = word.split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))[2:]
            return [f"1'b{d}" for d in digits.zfill(int(width))[-int(width):]]
        name = identifier(word)
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        width = module.widths.get(name)
        if width:
            high, low = width
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        return [name]

    while position < len(tokens):
        word = take()
        if word != "module":
            continue
        module = Module(identifier(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "wire"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                names = []
                while True:
                    names.append(identifier(take()))
                    if take() == ";":
                        break
                for name in names:
                    if width:
                        module.widths[name] = width
                    expanded = [f"{name}[{i}]" for i in range(width[0], width[1] - 1, -1)] if width else [name]
                    if word == "input":
                        module.inputs += expanded
                    elif word == "output":
                        module.outputs += expanded
            elif word == "assign":
                left = bits(module)
                take()
                right = bits(module)
                take()
                for target, source in zip(left, right):
                    module.drivers[target] = ("assign", source)
            else:
                cell = identifier(word)
                name = identifier(take())
                pins = {}
                take()
                while peek() != ")":
                    if peek() == ",":
                        take()
                        continue
                    take()
                    pin = take()
                    take()
                    pins[pin] = bits(module)
                    take()
                take()
                take()
                module.instances.append((cell, name, pins))
    return modules


def bind(modules, cell_outputs):
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in modules:
                outputs = {p.split("[")[0] for p in modules[cell].outputs}
            else:
                outputs = cell_outputs.get(cell, set())
            for pin, nets in pins.items():
                if pin in outputs:
                    for index, net in enumerate(nets):
                        module.drivers[net] = ("cell", cell, name, pin, len(nets) - 1 - index, pins)


class Chain:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.start = None
        self.fault = None
        self.through = []


def trace(modules, module, net, results):
    # walks from a scan output back to the scan input that feeds it
    chain = Chain()
    seen = set()
    while True:
        if net in seen:
            chain.fault = f"loop at {net}"
            return chain
        seen.add(net)
        if net in module.inputs:
            chain.start = net
            break
        if net.startswith("1'b"):
            chain.fault = f"tied to {net}"
            break
        driver = module.drivers.get(net)
        if driver is None:
            chain.fault = f"{net} has no driver"
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, cell, name, pin, bit, pins = driver
        if cell in modules:
            inner = results[cell][f"{pin}[{bit}]"]
            if inner.fault:
                chain.fault = f"{name}: {inner.fault}"
                break
            chain.flops = [f"{name}/{f}" for f in inner.flops] + chain.flops
            chain.inversions += inner.inversions
            chain.through.append(f"{name}.{pin}[{bit}]")
            source = inner.start
            nets = pins[source.split("[")[0]]
            net = nets[len(nets) - 1 - int(source.split("[")[1][:-1])]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"][0]
        elif cell.startswith("INV"):
            chain.inversions += 1
            net = pins["A"][0]
        elif cell.startswith("SDF") and pin == "QN":
            chain.flops.insert(0, name)
            chain.inversions += 1
            net = pins["SI"][0]
        else:
            chain.fault = f"{net} driven by {cell} {name}.{pin}"
            break
    return chain


def read_chain_file(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(" ", 5)
        if not words or words[0] != "chain":
            continue
        names = re.findall(r"\{([^{}]*)\}", words[5])
        chains[words[1]] = (words[2], int(words[4]), [n.replace("\\", "") for n in names])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", required=True, help="MODULE=FILE")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--harness", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(parse(path))
    bind(modules, read_cell_outputs(args.cells))
    files = dict(item.split("=", 1) for item in args.chains)

    # lower levels first, so a level can take its partitions' chains whole
    order = [name for name in modules if name != args.top] + [args.top]
    results = {}
    faults = 0
    for name in order:
        module = modules[name]
        results[name] = {net: trace(modules, module, net, results)
                         for net in module.outputs if net.startswith("scan_out[")}

    top = modules[args.top]
    expected = read_chain_file(files[args.top])
    lower = {name: read_chain_file(files[name]) for name in files if name != args.top}
    lines = []
    for net, chain in sorted(results[args.top].items(), key=lambda item: int(item[0][9:-1])):
        index = int(net[9:-1])
        source = f"scan_in[{index}]"
        length = None
        names = None
        if source in expected:
            _, length, names = expected[source]
        elif chain.through:
            instance, pin = chain.through[0].split(".", 1)
            cell = next(c for c, n, _ in top.instances if n == instance)
            lane_source = "scan_in" + pin[len("scan_out"):]
            if lane_source in lower.get(cell, {}):
                _, length, inner = lower[cell][lane_source]
                names = [f"{instance}/{n}" for n in inner]
        problem = chain.fault
        if not problem and length is None:
            problem = "no chain in the chain files"
        if not problem and chain.start != source:
            problem = f"fed from {chain.start}"
        if not problem and len(chain.flops) != length:
            problem = f"{len(chain.flops)} flops in the netlist, {length} in the chain file"
        if not problem and chain.flops != names:
            problem = "flop order differs from the chain file"
        status = "ok" if not problem else f"FAULT {problem}"
        print(f"chain {index:2d}  length {length}  inversions {chain.inversions:5d}  "
              f"{' '.join(chain.through) or '-'}  {status}")
        faults += bool(problem)
        lines.append(f"{index} {length or 0} {chain.inversions % 2}")
    Path(args.expect).write_text("\n".join(lines) + "\n")

    clocks = {"clk", "pclk"}
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1"}
    connections = []
    for port in dict.fromkeys(p.split("[")[0] for p in top.inputs + top.outputs):
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in held:
            connections.append(f".{port}({held[port]})")
        elif any(p.split("[")[0] == port for p in top.inputs):
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    width = top.widths["scan_in"][0] + 1
    Path(args.harness).write_text(
        f"module scan_harness (input logic clk, input logic [{width - 1}:0] scan_in,"
        f" output logic [{width - 1}:0] scan_out);\n"
        f"  {args.top} dut ({', '.join(connections)});\n"
        "endmodule\n")

    print(f"{len(lines)} chains traced, {faults} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
