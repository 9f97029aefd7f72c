#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

from netlist import read_modules

# A speed grade sets its own periods in the environment
PERIODS_NS = {
    "clk_core": float(os.environ.get("CHECK_CORE_PERIOD_NS", "0.891")),
    "rx_clk": float(os.environ.get("CHECK_RX_PERIOD_NS", "2.495")),
    "hclk": 4.0,
}
RESET_PORTS = re.compile(r"^(core_rst_n|rx_rst_n(_\d+)?|hresetn)$")
IDLE_HIGH = {"hready"}

# CONTROL OUTPUTS
PARTITION_CONTROLS = ["word_valid", "realign_ack", "reg_ack"] + \
    [f"link_words[{bit}]" for bit in range(28)] + \
    [f"link_status[{32 * link + bit}]" for link in range(4) for bit in range(28, 32)]
TOP_CONTROLS = ["ring_valid", "ring_last", "hreadyout", "hresp", "irq"] + \
    [f"u_partition_{index}.{pin}" for index in range(4) for pin in ("read_issue", "realign_req")]


def clock_period(port):
    base = re.sub(r"_\d+$", "", port)
    return PERIODS_NS.get(base)


def generate(args):
    modules = {}
    for path in args.netlist:
        modules.update(read_modules(path))
    top = modules[args.top]
    controls = list(PARTITION_CONTROLS if args.top == "link_partition" else TOP_CONTROLS)
    if args.top != "link_partition" and "link_partition" in modules:
        controls += [f"u_partition_{index}.{name}" for index in range(4) for name in PARTITION_CONTROLS]

    lines = ["`timescale 1ns/1ps", "module reset_state_tb;", "  reg resets_n = 1'b0;", "  integer unknown = 0;"]
    connections = []
    clocks = []
    for port in top.ports:
        width = top.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if top.directions[port] == "output":
            lines.append(f"  wire {declared}{port};")
        elif clock_period(port):
            lines.append(f"  reg {port} = 1'b0;")
            clocks.append(port)
        elif RESET_PORTS.match(port):
            lines.append(f"  wire {port} = resets_n;")
        else:
            lines.append(f"  reg {declared}{port} = {'1' if port in IDLE_HIGH else '0'};")
        connections.append(f".{port}({port})")
    lines.append(f"  {args.top} dut ({', '.join(connections)});")
    for port in clocks:
        lines.append(f"  always #{clock_period(port) / 2:.4f} {port} = ~{port};")

    # Resets are held over several cycles of the slowest clock, then released
    # together, and the outputs are judged after the synchronizers and flags.
    lines += ["  initial begin",
              f"    #{args.reset_ns};",
              "    resets_n = 1'b1;",
              f"    #{args.after_ns};"]
    for signal in controls:
        lines += [f"    if (^dut.{signal} === 1'bx) begin",
                  "      unknown = unknown + 1;",
                  f"      $display(\"RESET UNKNOWN {signal} %b\", dut.{signal});",
                  "    end"]
    lines += [f"    $display(\"RESET RESULT checked {len(controls)} unknown %0d\", unknown);",
              "    if (unknown != 0) $error(\"control outputs unknown after reset\");",
              "    $finish;", "  end", "endmodule", ""]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_state_tb.v").write_text("\n".join(lines))
    (out / "controls.json").write_text(json.dumps({"top": args.top, "controls": controls}, indent=1))
    print(f"{len(controls)} control outputs, resets released at {args.reset_ns} ns, judged {args.after_ns} ns later")


def judge(args):
    level = json.loads(Path(args.out, "controls.json").read_text())["top"]
    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    result = re.search(r"RESET RESULT checked (\d+) unknown (\d+)", log)
    failures = []
    if result is None:
        failures.append(f"no reset result in {args.log}")
        checked, unknown = 0, "none"
    else:
        checked, unknown = int(result.group(1)), int(result.group(2))
        if unknown:
            failures.append(f"{unknown} control outputs X or Z")
            for line in log.splitlines():
                if line.startswith("RESET UNKNOWN"):
                    print(line)
    text = f"FIGURE reset_controls_checked_{level} {checked}\nFIGURE reset_controls_unknown_{level} {unknown}\n"
    verdict = "RESET STATE " + ("FAIL: " + "; ".join(failures) if failures else "PASS")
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
    parser.add_argument("--reset-ns", type=float, default=40.0)
    parser.add_argument("--after-ns", type=float, default=60.0)
    parser.add_argument("--log")
    parser.add_argument("--record")
    args = parser.parse_args()
    if args.step == "generate":
        generate(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
