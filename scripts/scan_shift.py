#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

from netlist import pin_bits, read_modules

CLOCK_PORTS = re.compile(r"^(clk_core|rx_clk(_\d+)?|hclk)$")
RESET_PORTS = re.compile(r"^(core_rst_n|rx_rst_n(_\d+)?|hresetn)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
REPEATER = re.compile(r"^(BUF|HB\d|INV)")


class Level:
    """Loads and aliases of one module, for following scan nets."""

    def __init__(self, module, modules):
        self.module = module
        self.alias = {}
        for left, right in module.aliases:
            self.alias[left] = right
        self.loads = {}
        self.connections = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    bit = self.net(bit)
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        self.loads.setdefault(bit, []).append(("flop", name, cell))
                    elif REPEATER.match(cell) and pin == "A":
                        self.loads.setdefault(bit, []).append(("repeater", name, cell))
                    elif cell in modules and pin == "scan_in":
                        self.loads.setdefault(bit, []).append(("block", name, cell, index))
                    self.connections[(name, pin, index)] = bit
        self.scan_outputs = {}
        for port in module.ports:
            if port == "scan_out":
                for bit in pin_bits(module, port):
                    self.scan_outputs[self.net(bit)] = bit

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    # Repair puts more than 12 repeaters between some flops of the top, so
    # the search goes 100 deep.
    def next_stop(self, net, depth=100):
        """Next scan flop, block or scan_out behind net, through repeaters."""
        frontier = [(net, 0)]
        for _ in range(depth + 1):
            following = []
            for bit, inversions in frontier:
                for load in self.loads.get(bit, []):
                    if load[0] == "flop":
                        return load, inversions
                for load in self.loads.get(bit, []):
                    if load[0] == "block":
                        return load, inversions
                if bit in self.scan_outputs:
                    return ("port", self.scan_outputs[bit]), inversions
                for load in self.loads.get(bit, []):
                    if load[0] == "repeater":
                        output = self.connections.get((load[1], "Y", 0))
                        if output is not None:
                            following.append((output, inversions + load[2].startswith("INV")))
            frontier = following
        return None, 0


def trace(levels, module_name, start, prefix, parity, visited):
    """Flops from start to a scan_out bit, each with the parity of its QN."""
    level = levels[module_name]
    flops = []
    net = level.net(start)
    while True:
        stop, inversions = level.next_stop(net)
        parity ^= inversions & 1
        if stop is None:
            return flops, None, parity
        if stop[0] == "port":
            return flops, stop[1], parity
        if stop[0] == "flop":
            name = stop[1]
            if (tuple(prefix), name) in visited:
                return flops, "loop", parity
            visited.add((tuple(prefix), name))
            parity ^= 1
            flops.append((prefix + [name], parity))
            net = level.connections[(name, "QN", 0)]
            continue
        _, instance, cell, index = stop
        inner = levels[cell].module
        inner_flops, end, parity = trace(levels, cell, pin_bits(inner, "scan_in")[index],
                                         prefix + [instance], parity, visited)
        flops += inner_flops
        if end in (None, "loop"):
            return flops, end, parity
        out_index = pin_bits(inner, "scan_out").index(end)
        net = level.connections[(instance, "scan_out", out_index)]


# Spare flops (instances named spare_*) stay off the chains by design and are
# counted apart.
def count_scan_flops(modules, name, spares=False):
    total = 0
    for cell, instance, _ in modules[name].instances:
        if SCAN_FLOP.match(cell):
            total += 1 if instance.lstrip("\\").startswith("spare_") == spares else 0
        elif cell in modules:
            total += count_scan_flops(modules, cell, spares)
    return total


def reference(path):
    return ".".join(f"\\{part} " if re.search(r"[^\w]", part) else part for part in path)


def generate(args):
    modules = {}
    for path in args.netlist:
        modules.update(read_modules(path))
    levels = {name: Level(module, modules) for name, module in modules.items()}
    top = modules[args.top]

    # CHAINS
    chains = []
    visited = set()
    for bit in pin_bits(top, "scan_in"):
        flops, end, parity = trace(levels, args.top, bit, [], 0, visited)
        chains.append({"scan_in": bit, "scan_out": end, "parity": parity,
                       "flops": [".".join(path) for path, _ in flops],
                       "paths": [path for path, _ in flops], "parities": [p for _, p in flops]})

    # TESTBENCH
    random.seed(args.seed)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + 16
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg test_clock = 1'b0;", "  integer cycle;",
             "  integer errors = 0;", "  integer flop_errors = 0;"]
    connections = []
    for port in top.ports:
        width = top.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if top.directions[port] == "output":
            lines.append(f"  wire {declared}{port};")
        elif CLOCK_PORTS.match(port):
            lines.append(f"  wire {port} = test_clock;")
        else:
            value = "{%d{1'b1}}" % (abs(width[0] - width[1]) + 1 if width else 1) \
                if RESET_PORTS.match(port) or port in ("scan_en", "test_mode") else "0"
            lines.append(f"  reg {declared}{port} = {value};")
        connections.append(f".{port}({port})")
    lines.append(f"  {args.top} dut ({', '.join(connections)});")

    patterns = []
    for number, chain in enumerate(chains):
        bits = [random.randint(0, 1) for _ in range(cycles)]
        patterns.append(bits)
        lines.append(f"  reg [{cycles - 1}:0] pattern_{number} = {cycles}'b{''.join(map(str, reversed(bits)))};")

    lines += ["  initial begin",
              "    repeat (4) begin #5 test_clock = 1'b1; #5 test_clock = 1'b0; end",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for number, chain in enumerate(chains):
        lines.append(f"      {chain['scan_in']} = pattern_{number}[cycle];")
    # Rising edge first, so falling-edge flops at the head of a chain take
    # the bit in the same cycle and every flop adds exactly one cycle.
    lines.append("      #2 test_clock = 1'b1; #5 test_clock = 1'b0; #2;")
    for number, chain in enumerate(chains):
        length = len(chain["flops"])
        if length == 0 or chain["scan_out"] in (None, "loop"):
            continue
        expected = f"(pattern_{number}[cycle - {length - 1}] ^ 1'b{chain['parity']})"
        lines += [f"      if (cycle >= {length - 1} && {chain['scan_out']} !== {expected}) begin",
                  "        errors = errors + 1;",
                  f"        if (errors <= 20) $display(\"SCAN MISMATCH {chain['scan_in']} cycle %0d out %b expected %b\", "
                  f"cycle, {chain['scan_out']}, {expected});",
                  "      end"]
    lines += ["      #1;", "    end"]

    # Flop k of a chain holds the bit shifted in k - 1 cycles before the last
    for number, chain in enumerate(chains):
        for position, (path, parity) in enumerate(zip(chain["paths"], chain["parities"]), 1):
            expected = patterns[number][cycles - position] ^ parity
            lines += [f"    if (dut.{reference(path)}.QN !== 1'b{expected}) begin",
                      "      flop_errors = flop_errors + 1;",
                      f"      if (flop_errors <= 20) $display(\"SCAN FLOP {chain['scan_in']} position {position} "
                      f"{'.'.join(path)} holds %b, expected {expected}\", dut.{reference(path)}.QN);",
                      "    end"]
    lines += ["    $display(\"SHIFT RESULT mismatches %0d flops %0d\", errors, flop_errors);",
              "    if (errors != 0 || flop_errors != 0) $error(\"scan shift mismatches\");",
              "    $finish;", "  end", "endmodule", ""]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.v").write_text("\n".join(lines))
    summary = {"top": args.top, "scan_flops": count_scan_flops(modules, args.top),
               "spare_flops": count_scan_flops(modules, args.top, spares=True), "cycles": cycles,
               "chains": [{key: chain[key] for key in ("scan_in", "scan_out", "parity", "flops")} for chain in chains]}
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    print(f"{len(chains)} chains, {sum(len(c['flops']) for c in chains)} flops traced, {cycles} shift cycles")


def judge(args):
    summary = json.loads(Path(args.out, "chains.json").read_text())
    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    limit = args.chain_limit
    failures = []

    chains = summary["chains"]
    traced = sum(len(chain["flops"]) for chain in chains)
    broken = [chain["scan_in"] for chain in chains if chain["flops"] and chain["scan_out"] in (None, "loop")]
    unused = [chain["scan_in"] for chain in chains if not chain["flops"]]
    longest = max(len(chain["flops"]) for chain in chains)
    if broken:
        failures.append(f"chains not reaching scan_out: {' '.join(broken)}")
    if traced != summary["scan_flops"]:
        failures.append(f"{summary['scan_flops'] - traced} scan flops on no chain")
    on_chains = [flop for chain in chains for flop in chain["flops"] if re.search(r"(^|\.)\\?spare_", flop)]
    if on_chains:
        failures.append(f"{len(on_chains)} spare flops on a chain, first {on_chains[0]}")
    if longest > limit:
        failures.append(f"longest chain {longest} over {limit}")

    result = re.search(r"SHIFT RESULT mismatches (\d+) flops (\d+)", log)
    if result is None:
        failures.append(f"no shift result in {args.log}")
        mismatches = "none"
    else:
        mismatches = int(result.group(1)) + int(result.group(2))
        if mismatches:
            failures.append(f"{result.group(1)} scan_out and {result.group(2)} flop mismatches")
            for line in log.splitlines():
                if line.startswith("SCAN "):
                    print(line)

    figures = [("scan_chains", len(chains) - len(unused)), ("scan_ports_unused", len(unused)), ("scan_flops", summary["scan_flops"]),
               ("scan_flops_shifted", traced if result and not mismatches else 0),
               ("longest_scan_chain", longest), ("scan_shift_mismatches", mismatches)]
    if summary.get("spare_flops"):
        figures.insert(3, ("spare_flops_off_chains", summary["spare_flops"]))
    text = "".join(f"FIGURE {name}_{summary['top']} {value}\n" for name, value in figures)
    verdict = "SCAN SHIFT " + ("FAIL: " + "; ".join(failures) if failures else "PASS")
    print(text + verdict)
    if args.record:
        Path(args.record).parent.mkdir(parents=True, exist_ok=True)
        Path(args.record).write_text(text + verdict + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["generate", "judge"])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log")
    parser.add_argument("--record")
    parser.add_argument("--chain-limit", type=int, default=500)
    args = parser.parse_args()
    if args.step == "generate":
        generate(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
