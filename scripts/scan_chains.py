#!/usr/bin/env python3

import argparse
import random
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
PATTERN_BITS = 64

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class TraceError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # port names in header order
        self.directions = {}      # port name -> input or output
        self.ranges = {}          # bus name -> (msb, lsb)
        self.instances = {}       # instance name -> (master, {pin: [bit nets]})
        self.assigns = []         # (lhs bit, rhs bit)

    def bits(self, name):
        """Bit nets of a declared name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def statements(text):
    statement = []
    for token in tokens_of(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
            if token in ("endmodule",) and len(statement) == 1:
                yield statement
                statement = []
    if statement:
        raise TraceError(f"netlist ends inside a statement: {' '.join(statement[:8])}")


def net_name(token):
    return token if token.startswith("\\") else token


def parse_expression(tokens, position, module):
    """One connection expression; returns (bit nets MSB first, next position)."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"^\d+'", token):
        base = token.split("'")[1][0].lower()
        digits = token.split("'")[1][1:].replace("_", "")
        width = int(token.split("'")[0])
        if base == "b":
            value = digits.rjust(width, "0")
        elif base == "h":
            value = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
            value = value[-width:].rjust(width, "0")
        else:
            value = f"{int(digits):0{width}b}"
        return [f"1'b{v}" for v in value], position + 1
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def parse_netlist(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        module = None
        for statement in statements(text):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(statement[1])
                module.ports = [t for t in statement[2:] if t not in "(),"]
                modules[module.name] = module
            elif keyword == "endmodule":
                module = None
            elif module is None:
                raise TraceError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
            elif keyword in ("input", "output", "inout", "wire"):
                names = statement[1:]
                if names[0] == "[":
                    module_range = (int(names[1]), int(names[3]))
                    names = names[5:]
                else:
                    module_range = None
                for name in (n for n in names if n != ","):
                    if module_range:
                        module.ranges[name] = module_range
                    if keyword != "wire":
                        module.directions[name] = keyword
            elif keyword == "assign":
                equal = statement.index("=")
                left, _ = parse_expression(statement, 1, module)
                right, _ = parse_expression(statement, equal + 1, module)
                if len(left) != len(right):
                    raise TraceError(f"{path}: assign of unequal widths: {' '.join(statement)}")
                module.assigns.extend(zip(left, right))
            else:
                master, instance = keyword, net_name(statement[1])
                if statement[2] != "(":
                    raise TraceError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
                pins = {}
                position = 3
                while statement[position] != ")":
                    if statement[position] == ",":
                        position += 1
                        continue
                    if statement[position] != ".":
                        raise TraceError(f"{path}: instance {instance} has a positional connection")
                    pin = statement[position + 1]
                    position += 3
                    if statement[position] == ")":
                        bits = []
                    else:
                        bits, position = parse_expression(statement, position, module)
                    if statement[position] != ")":
                        raise TraceError(f"{path}: unparsed connection {pin} of {instance}")
                    pins[pin] = bits
                    position += 1
                module.instances[instance] = (master, pins)
    return modules


# CONNECTIVITY
class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}     # net -> [(instance, pin, bit)]
        self.drivers = {}   # net -> (instance, pin)
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    if net.startswith("1'b"):
                        continue
                    if master in modules:
                        child = modules[master]
                        bit = child.bits(pin)[index] if index < len(child.bits(pin)) else None
                        if child.directions.get(pin) == "output":
                            self.drivers[net] = (name, bit)
                        else:
                            self.loads.setdefault(net, []).append((name, bit, None))
                    elif pin in OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, None))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, None))
            self.drivers[left] = ("assign", right)

    def master(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        master, pins = self.module.instances[instance]
        if master in self.modules:
            child = self.modules[master]
            base = pin.split("[")[0]
            names = child.bits(base)
            bits = pins.get(base, [])
            if pin in names and len(bits) == len(names):
                return bits[names.index(pin)]
            return None
        bits = pins.get(pin, [])
        return bits[0] if bits else None

    def scan_ends(self, net):
        """Chain elements reached from a net through buffers and inverters: (kind, where, inversions)."""
        ends = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin, _ in self.loads.get(current, []):
                if instance == "assign":
                    stack.append((pin, inversions))
                    continue
                master = self.master(instance)
                if master in self.modules:
                    if pin and pin.startswith("scan_in["):
                        ends.append(("block", (instance, pin), inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    ends.append(("flop", instance, inversions))
                elif LATCH.match(master) and pin == "D":
                    ends.append(("latch", instance, inversions))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((self.pin_net(instance, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.pin_net(instance, "Y"), inversions + 1))
            if current.startswith("scan_out[") and self.module.directions.get("scan_out") == "output":
                ends.append(("port", current, inversions))
        return ends

    def clock_root(self, instance, pin="CLK"):
        """Where a clock pin's net starts, through buffers, inverters and clock gates."""
        net = self.pin_net(instance, pin)
        for _ in range(200):
            if net is None:
                return "unconnected"
            driver = self.drivers.get(net)
            if driver is None:
                return net
            name, out_pin = driver
            if name == "assign":
                net = out_pin
                continue
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(name, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin_net(name, "CLK")
            else:
                return name
        return "loop"


# CHAINS
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.latches = 0
        self.inversions = 0
        self.clocks = []          # (clock root, flops) runs in chain order
        self.unlatched = 0        # clock changes with no lockup latch between the flops
        self.latched = True
        self.error = None

    def add_clock(self, root, count=1):
        if self.clocks and self.clocks[-1][0] == root:
            self.clocks[-1] = (root, self.clocks[-1][1] + count)
        else:
            if self.clocks and not self.latched:
                self.unlatched += 1
            self.clocks.append((root, count))
        self.latched = False


def trace_chain(graph, index, block_chains):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    visited = set()
    while True:
        ends = graph.scan_ends(net)
        if not ends:
            raise TraceError(f"net {net} reaches no scan flop, latch or scan_out port")
        if len(ends) > 1:
            names = ", ".join(str(end[1]) for end in ends[:4])
            raise TraceError(f"net {net} forks to {len(ends)} chain elements ({names})")
        kind, where, inversions = ends[0]
        chain.inversions += inversions
        if kind == "port":
            if where != f"scan_out[{index}]":
                raise TraceError(f"chain ends at {where}")
            return chain
        if where in visited:
            raise TraceError(f"chain loops at {where}")
        visited.add(where if kind != "block" else where[0] + where[1])
        if kind == "flop":
            chain.flops += 1
            chain.inversions += 1
            chain.add_clock(graph.clock_root(where))
            net = graph.pin_net(where, "QN")
        elif kind == "latch":
            chain.latches += 1
            chain.latched = True
            net = graph.pin_net(where, "Q")
        else:
            instance, pin = where
            inner_index = int(pin[len("scan_in["):-1])
            inner = block_chains[graph.master(instance)][inner_index]
            if inner.error:
                raise TraceError(f"through {instance}: {inner.error}")
            chain.flops += inner.flops
            chain.latches += inner.latches
            chain.inversions += inner.inversions
            chain.add_clock(graph.clock_root(instance, "clk_core"), inner.flops)
            net = graph.pin_net(instance, f"scan_out[{inner_index}]")
        if net is None:
            raise TraceError(f"output of {where} is unconnected")


def trace_module(module, modules, block_chains):
    graph = Graph(module, modules)
    width = len(module.bits("scan_in"))
    if width != len(module.bits("scan_out")) or "scan_in" not in module.ranges:
        raise TraceError(f"{module.name}: scan_in and scan_out are missing or of unequal width")
    chains = []
    for index in range(width):
        try:
            chains.append(trace_chain(graph, index, block_chains))
        except TraceError as error:
            chain = Chain(index)
            chain.error = str(error)
            chains.append(chain)
    return chains


def shift_clock(chain):
    roots = {root for root, _ in chain.clocks}
    if roots == {"pclk"}:
        return "pclk"
    if "pclk" in roots:
        chain.error = "chain mixes pclk with the clk_core family, which shift asynchronously"
    return "clk_core"


# REPORT AND TESTBENCH
def write_report(path, top, chains):
    lines = [f"{'chain':>5} {'flops':>6} {'lockups':>7} {'unlatched':>9} {'inverted':>8}  "
             f"clocks (flops)  result of the trace"]
    for chain in chains:
        clocks = ", ".join(f"{root} ({count})" for root, count in chain.clocks) or "-"
        result = chain.error or "reaches its port"
        lines.append(f"{chain.index:>5} {chain.flops:>6} {chain.latches:>7} {chain.unlatched:>9} "
                     f"{chain.inversions % 2:>8}  {clocks}  {result}")
    lines.append("")
    lines.append("unlatched: clock changes along the chain without a lockup latch between the two flops")
    path.write_text(f"Scan chains of {top}\n\n" + "\n".join(lines) + "\n")


def printable(text):
    """Text for a Verilog string literal, without the netlist's escape characters."""
    return text.replace("\\", "").replace('"', "'")


def port_connections(module):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("clk_core", "pclk", "scan_in", "scan_out", "scan_enable", "scan_mode"):
            connections.append(f"    .{port} ({port})")
        elif port in ("rst_core_n", "presetn"):
            connections.append(f"    .{port} (1'b1)")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    return ",\n".join(connections)


def write_bench(path, module, chains):
    count = len(chains)
    lengths = [chain.flops if not chain.error else -1 for chain in chains]
    cycles = max([length for length in lengths if length > 0] + [0]) + PATTERN_BITS + 2
    rng = random.Random(20261224)
    table = []
    for chain in chains:
        pattern = rng.getrandbits(PATTERN_BITS)
        table.append(f"    length[{chain.index}] = {lengths[chain.index]};\n"
                     f"    inverted[{chain.index}] = {chain.inversions % 2};\n"
                     f"    on_pclk[{chain.index}] = {int(shift_clock(chain) == 'pclk')};\n"
                     f"    pattern[{chain.index}] = {PATTERN_BITS}'h{pattern:016x};")
    any_pclk = any(shift_clock(chain) == "pclk" for chain in chains if not chain.error)
    ports = "  logic clk_core = 0;\n"
    if "pclk" in module.ports:
        ports += "  logic pclk = 0;\n"
    if "scan_mode" in module.ports:
        ports += "  logic scan_mode = 1;\n"
    pclk_clock = ""
    if "pclk" in module.ports:
        pclk_clock = ("  initial begin\n    #(PCLK_PHASE_NS);\n    forever begin\n      pclk = 1;\n"
                      "      #(PERIOD_NS / 2.0);\n      pclk = 0;\n      #(PERIOD_NS / 2.0);\n    end\n  end\n\n")
    pclk_shift = ""
    if any_pclk:
        pclk_shift = ("  always @(negedge pclk) begin\n    pclk_edges++;\n    shift(1, pclk_edges);\n"
                      "  end\n\n")
    errors = "".join(f'    $display("chain {chain.index}: FAIL, {printable(chain.error)}");\n'
                     f"    failures++;\n" for chain in chains if chain.error)
    text = f"""// Scan shift of every chain of {module.name}, written by scripts/scan_chains.py from the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int PATTERN_BITS = {PATTERN_BITS};
  localparam int CYCLES = {cycles};
  localparam real PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  bit on_pclk [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] scan_in;

  initial begin
{chr(10).join(table)}
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end
  end

  // PORTS
{ports}  logic scan_enable = 1;
  wire  [CHAINS-1:0] scan_out;

  {module.name} dut (
{port_connections(module)}
  );

  // CLOCKS
  initial begin
    #(PERIOD_NS / 2.0);
    forever begin
      clk_core = 1;
      #(PERIOD_NS / 2.0);
      clk_core = 0;
      #(PERIOD_NS / 2.0);
    end
  end

{pclk_clock}
  // SHIFT
  // Each chain is driven and sampled at the falling edge of its own clock. After k rising
  // edges a chain of length L shows the bit that went in at edge k - L + 1.
  int failures = 0;
  int core_edges = 0;
  int pclk_edges = 0;

  task automatic shift(input bit pclk_domain, input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bit_index;
      logic expected;
      if (on_pclk[chain] != pclk_domain)
        continue;
      bit_index = edges - length[chain];
      if (length[chain] > 0 && bit_index >= 0 && bit_index < PATTERN_BITS) begin
        expected = pattern[chain][bit_index] ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4)
            $display("chain %0d: after %0d clocks scan_out is %b, expected %b", chain, edges,
                     scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
      scan_in[chain] = pattern[chain][edges < PATTERN_BITS ? edges : PATTERN_BITS - 1];
    end
  endtask

  always @(negedge clk_core) begin
    core_edges++;
    shift(0, core_edges);
  end

{pclk_shift}  // RESULT
  initial begin
    #(PERIOD_NS * (CYCLES + 1));
{errors}    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0)
        continue;
      if (mismatches[chain] == 0)
        $display("chain %0d: PASS, %0d flops, %0s", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted");
      else begin
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong", chain, length[chain],
                 mismatches[chain], PATTERN_BITS);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
"""
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    for netlist in arguments.netlists:
        if not Path(netlist).is_file() or Path(netlist).stat().st_size == 0:
            sys.exit(f"missing netlist {netlist}")
    try:
        modules = parse_netlist(arguments.netlists)
    except (TraceError, IndexError, ValueError) as error:
        sys.exit(f"netlist not parsed: {error}")
    if arguments.top not in modules:
        sys.exit(f"module {arguments.top} is not in {' '.join(arguments.netlists)}")

    # Blocks first, so that the top's chains can run through them.
    block_chains = {}
    top = modules[arguments.top]
    try:
        for name, module in modules.items():
            if name != arguments.top and "scan_in" in module.ranges:
                block_chains[name] = trace_module(module, modules, block_chains)
        chains = trace_module(top, modules, block_chains)
    except TraceError as error:
        sys.exit(f"trace failed: {error}")
    for chain in chains:
        if not chain.error:
            shift_clock(chain)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_report(out / "chains.txt", arguments.top, chains)
    write_bench(out / "scan_shift_tb.sv", top, chains)
    print((out / "chains.txt").read_text(), end="")


if __name__ == "__main__":
    main()
