#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_scan.py : scan-shift bench for every chain of a netlist
# ---------------------------------------------------------------------------
import argparse
import random
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
BENCH_TOP = "scan_shift_tb"


def fail(message):
    print(f"scan FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split(maxsplit=2)
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"length": int(words[2].split()[0]), "out_parity": int(line.split()[3]), "flops": []})
        elif words[0] == "flop" and chains:
            chains[-1]["flops"].append((words[2], int(words[1])))
        else:
            fail(f"unparsed line in {path}: {line}")
    if not chains:
        fail(f"no chain in {path}")
    for number, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            fail(f"chain {number} in {path} lists {len(chain['flops'])} of {chain['length']} flops")
    return chains


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {top} in {netlist}")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (kind, width or "")
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+", match.group(2), re.M))
    if not ports or not cells:
        fail(f"no ports or cells read from {netlist}")
    return ports, cells


def split_blocks(text, keyword):
    return {m.group(1): m.group(0) for m in re.finditer(
        rf"^\s*{keyword}\s+(\w+)\s*\(.*?^\s*end{keyword}\b", text, re.M | re.S)}


def write_cell_models(model_dir, cells, out):
    # The kit models one flavour (R); the others are the same logic under
    # their own names. Each primitive is kept once.
    modules = {}
    primitives = {}
    for path in sorted(Path(model_dir).glob("*.v")):
        text = path.read_text()
        for name, body in split_blocks(text, "primitive").items():
            primitives.setdefault(name, body)
        for name, body in split_blocks(text, "module").items():
            modules.setdefault(name, body)
    if not modules:
        fail(f"no cell models in {model_dir}")
    parts = ["`timescale 1ns/1ps"] + list(primitives.values())
    missing = []
    for cell in sorted(cells):
        base = CELL_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        parts.append(re.sub(rf"\b{base}\b", cell, modules[base], count=1))
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")
    out.write_text("\n\n".join(parts) + "\n")


def escaped(name):
    return "\\" + name + " "


def expected_states(chain, pattern):
    # Value at each flop's QN after the pattern is shifted in, from the
    # polarity from scan_in to that QN
    edges = len(pattern)
    values = []
    for index, (name, parity) in enumerate(chain["flops"]):
        bit = pattern[edges - 1 - index]
        values.append(bit ^ parity)
    return values


def write_bench(chains, ports, seed, out):
    rng = random.Random(seed)
    count = len(chains)
    edges = max(len(c["flops"]) for c in chains)
    # The second load flips every other bit of the first, so that any two
    # neighbours that trade places differ in one of the two loads
    first = [[rng.randint(0, 1) for _ in range(edges)] for _ in chains]
    second = [[bit ^ (index % 2) for index, bit in enumerate(bits)] for bits in first]
    loads = [first, second]
    unload = [[rng.randint(0, 1) for _ in range(edges)] for _ in chains]
    lines = ["`timescale 1ns/1ps", f"module {BENCH_TOP};", "",
             "  logic clk = 1'b0;", "  always #5 clk = ~clk;", "",
             f"  logic [{count - 1}:0] scan_in = '0;", f"  wire  [{count - 1}:0] scan_out;",
             "  int errors = 0;", "  int compared = 0;", ""]
    connections = []
    for name, (kind, width) in sorted(ports.items()):
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f".{name}(1'b1)")
        elif kind == "input":
            connections.append(f".{name}('0)")
        else:
            lines.append(f"  wire {width} open_{name};")
            connections.append(f".{name}(open_{name})")
    for needed in ("clk", "scan_in", "scan_out", "scan_en", "scan_mode"):
        if needed not in ports:
            fail(f"the netlist has no port {needed}")
    lines.append("")
    lines.append("  louise_aqm dut (" + ",\n    ".join(connections) + ");")
    lines.append("")
    for number in range(count):
        for round_index, load in enumerate(loads):
            bits = "".join(str(b) for b in reversed(load[number]))
            lines.append(f"  localparam bit [{edges - 1}:0] LOAD_{round_index}_{number} = {edges}'b{bits};")
        bits = "".join(str(b) for b in reversed(unload[number]))
        lines.append(f"  localparam bit [{edges - 1}:0] UNLOAD_{number} = {edges}'b{bits};")
    lines.append("")
    lines.append("  task automatic expect_bit(input logic seen, input bit want, input string what);")
    lines.append("    compared++;")
    lines.append("    if (seen !== want) begin")
    lines.append("      errors++;")
    lines.append("      if (errors <= 20) $display(\"scan mismatch: %s is %b, not %b\", what, seen, want);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    # After each load every flop, in chain order, holds the bit that reached it
    for round_index, load in enumerate(loads):
        lines.append(f"    for (int edge_index = 0; edge_index < {edges}; edge_index++) begin")
        lines.append("      @(negedge clk);")
        lines.append("      scan_in = {" + ", ".join(f"LOAD_{round_index}_{n}[edge_index]"
                                                      for n in reversed(range(count))) + "};")
        lines.append("    end")
        lines.append("    @(negedge clk);")
        for number, chain in enumerate(chains):
            values = expected_states(chain, load[number])
            for (name, parity), value in zip(chain["flops"], values):
                lines.append(f"    expect_bit(dut.{escaped(name)}.QN, 1'b{value}, "
                             f"\"load {round_index} chain {number} {name}\");")
        lines.append("    scan_in = {" + ", ".join(f"LOAD_{round_index}_{n}[{edges - 1}]"
                                                  for n in reversed(range(count))) + "};")
    load = loads[-1]
    # Unload: the first bits at scan_out are the last flops' contents
    lines.append(f"    for (int edge_index = 0; edge_index < {edges}; edge_index++) begin")
    for number, chain in enumerate(chains):
        length = len(chain["flops"])
        loaded = expected_states(chain, load[number])
        stream = []
        for step in range(edges):
            if step < length:
                flop_parity = chain["flops"][length - 1 - step][1]
                stored = loaded[length - 1 - step] ^ flop_parity
                # A stored bit keeps its polarity from scan_in to the output
                stream.append(stored ^ chain["out_parity"])
            else:
                bit = unload[number][step - length]
                stream.append(bit ^ chain["out_parity"])
        bits = "".join(str(b) for b in reversed(stream))
        lines.append(f"      expect_bit(scan_out[{number}], {edges}'b{bits} >> edge_index, "
                     f"$sformatf(\"chain {number} scan_out, edge %0d\", edge_index));")
    lines.append("      scan_in = {" + ", ".join(f"UNLOAD_{n}[edge_index]" for n in reversed(range(count))) + "};")
    lines.append("      @(negedge clk);")
    lines.append("    end")
    lines.append("    if (errors == 0 && compared > 0)")
    lines.append(f"      $display(\"scan pass: %0d compares over {count} chains, two loads and an unload of {edges} edges\", compared);")
    lines.append("    else")
    lines.append("      $error(\"scan FAIL: %0d of %0d compares wrong\", errors, compared);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    out.write_text("\n".join(lines) + "\n")


def prepare(args):
    chains = read_chains(args.chains)
    ports, cells = read_ports(args.netlist, args.top)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_cell_models(args.models, cells, out / "cells.v")
    write_bench(chains, ports, args.seed, out / "scan_tb.sv")
    files = [str((out / "cells.v").resolve()), str(Path(args.macro_model).resolve()),
             str(Path(args.netlist).resolve()), str((out / "scan_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan bench: {len(chains)} chains, {sum(len(c['flops']) for c in chains)} flops, "
          f"{len(cells)} cell kinds, in {out}")


def judge(args):
    path = Path(args.log)
    if not path.is_file():
        fail(f"no simulation log {path}")
    text = path.read_text()
    passed = re.findall(r"^scan pass: .*$", text, re.M)
    if "scan FAIL" in text or "scan mismatch" in text or len(passed) != 1:
        for line in re.findall(r"^.*scan (?:FAIL|mismatch).*$", text, re.M)[:20]:
            print(line)
        fail(f"the shift test did not pass ({path})")
    print(passed[0])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("prepare")
    build.add_argument("--chains", required=True)
    build.add_argument("--netlist", required=True)
    build.add_argument("--top", default="louise_aqm")
    build.add_argument("--models", required=True)
    build.add_argument("--macro-model", required=True)
    build.add_argument("--seed", type=int, default=1)
    build.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("log")
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    main()
