#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_miter.py : induction proof of a mutated unit against the RTL
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

STUB = """module {name} (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] word;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word;
    end
  end

endmodule
"""

REGISTER_CELLS = re.compile(r"^\$(a|s|al)?dff(e|ce|sr|sre)?$")


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="unit files in reading order, the top last")
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--relax", help="registers that may differ, and while what holds")
    parser.add_argument("--depth", type=int, default=6, help="frames of the induction step")
    parser.add_argument("--base", type=int, default=6, help="frames of the base case, at least --depth")
    parser.add_argument("--start", choices=["zeros", "any"], default="zeros",
                        help="base case from all zeros, or from any state common to both sides")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--work", required=True)
    return parser.parse_args()


def read_relax(path):
    relax, names = {}, []
    if not path:
        return relax, names
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        named = re.match(r"^let\s+(\w+)\s*=\s*(.+)$", line)
        match = re.match(r"^(\S+)\s+while\s+(.+)$", line)
        if named:
            names.append((named.group(1), named.group(2)))
        elif match:
            relax[match.group(1)] = match.group(2)
        else:
            sys.exit("%s:%d: expected 'let NAME = EXPRESSION' or 'REGISTER while CONDITION'" % (path, number))
    return relax, names


def main():
    args = parse_args()
    files = args.files.split()
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # ----- sources ------------------------------------------------------------
    # The mutant's modules take a prefix, so both units stand in one design.
    # The package is read once, and must be the same on both sides.
    golden = [os.path.realpath(os.path.join(args.golden, name)) for name in files]
    candidate = [os.path.realpath(os.path.join(args.candidate, name)) for name in files]
    modules = []
    for path in golden:
        modules += re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)
    pattern = re.compile(r"\b(%s)\b" % "|".join(modules))
    mutant_files = []
    for source, target in zip(files, candidate):
        text = open(target).read()
        if re.search(r"^\s*package\b", text, re.M):
            if text != open(os.path.join(args.golden, source)).read():
                sys.exit("package %s differs between the sides" % source)
            continue
        renamed = os.path.join(work, "mutant_" + os.path.basename(source))
        open(renamed, "w").write(pattern.sub(r"mutant_\1", text))
        mutant_files.append(renamed)
    stub = os.path.join(work, "macro_stub.sv")
    open(stub, "w").write(STUB.format(name=args.macro))

    # ----- registers and ports of the golden ----------------------------------
    params = " ".join("-G %s" % pair for pair in args.param)
    listing = "; ".join([
        "read_slang %s %s --top %s %s" % (" ".join(golden), stub, args.top, params),
        "hierarchy -top %s" % args.top,
        "proc", "flatten", "write_json golden.json"])
    if run(["yosys", "-p", listing], os.path.join(work, "list.log"), work):
        sys.exit("the golden unit was not read (see %s/list.log)" % work)
    design = json.load(open(os.path.join(work, "golden.json")))["modules"][args.top]
    names = {}
    for name, net in design["netnames"].items():
        if not net.get("hide_name"):
            for index, bit in enumerate(net["bits"]):
                names.setdefault(bit, (name, index, len(net["bits"])))
    registers = set()
    for cell in design["cells"].values():
        if REGISTER_CELLS.match(cell["type"]):
            for bit in cell["connections"]["Q"]:
                if bit in names:
                    registers.add(names[bit][0])
    registers = sorted(registers)
    macros = sorted(name[:-len(".ren_in")] for name in design["netnames"] if name.endswith(".ren_in"))
    ports = design["ports"]

    relax, conditions = read_relax(args.relax)
    for name in relax:
        if name not in registers:
            sys.exit("relaxed register %s is no register of %s" % (name, args.top))

    # ----- miter --------------------------------------------------------------
    def width(bits):
        return "[%d:0] " % (len(bits) - 1) if len(bits) > 1 else ""

    parameters = ", ".join(".%s (%s)" % tuple(pair.split("=", 1)) for pair in args.param)
    lines = ["module mutant_miter ("]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    lines.append(",\n".join("  input logic %s%s" % (width(ports[name]["bits"]), name) for name in inputs))
    lines.append(");")
    lines.append("")
    for name in outputs:
        lines.append("  logic %sgolden_%s, mutant_%s;" % (width(ports[name]["bits"]), name, name))
    for name, expression in conditions:
        lines.append("  logic %s;" % name)
    lines.append("")
    for side, module in (("golden", args.top), ("mutant", "mutant_" + args.top)):
        lines.append("  %s %s%s (" % (module, "#(%s) " % parameters if parameters else "", side))
        connections = ["    .%s (%s)" % (name, name) for name in inputs]
        connections += ["    .%s (%s_%s)" % (name, side, name) for name in outputs]
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    def same(name):
        return "golden.%s == mutant.%s" % (name, name)

    for name, expression in conditions:
        lines.append("  assign %s = %s;" % (name, expression))
    lines.append("")
    # One assumption and one property, as the induction takes a single output
    assumed = ["(%s)" % same(macro + ".word") for macro in macros]
    if args.start == "any":
        assumed += ["(!first || %s)" % same(name) for name in registers]
    checked = ["(golden_%s == mutant_%s)" % (name, name) for name in outputs]
    for name in registers:
        if name in relax:
            checked.append("((%s) || %s)" % (relax[name], same(name)))
        else:
            checked.append("(%s)" % same(name))
    for macro in macros:
        checked.append("(%s)" % same(macro + ".wen_in"))
        checked.append("(!golden.%s.wen_in || (%s && %s && (golden.%s.wdata_in & golden.%s.wmask_in) == (mutant.%s.wdata_in & mutant.%s.wmask_in)))"
                       % (macro, same(macro + ".waddr_in"), same(macro + ".wmask_in"), macro, macro, macro, macro))
        checked.append("(!(golden.%s.ren_in && mutant.%s.ren_in) || %s)" % (macro, macro, same(macro + ".raddr_in")))
    lines.append("  logic assumed, checked;")
    if args.start == "any":
        lines.append("  logic first = 1'b1;")
        lines.append("")
        lines.append("  always_ff @(posedge clk) first <= 1'b0;")
    lines.append("")
    lines.append("  assign assumed = %s;" % "\n               && ".join(assumed))
    lines.append("  assign checked = %s;" % "\n               && ".join(checked))
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    assume (assumed);")
    lines.append("    assert (checked);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    miter = os.path.join(work, "mutant_miter.sv")
    open(miter, "w").write("\n".join(lines) + "\n")

    # ----- proof --------------------------------------------------------------
    # The base case is a bounded check from a common start; the step is
    # k-induction on the same property with the assumptions folded in.
    sources = golden + mutant_files + [stub, miter]
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as out:
        out.write("read_slang %s --top mutant_miter\n" % " ".join(sources))
        out.write("hierarchy -top mutant_miter\nproc\nflatten\n")
        # The macros' words are free in each tick, tied between the sides by
        # an assumption, and must be freed before any folding sees them.
        out.write("setundef -undriven -anyseq\nopt_clean\n")
        # From zeros the two sides fold into one but for the change, which
        # keeps the base case short; from any state each register starts
        # free, tied to its twin by an assumption. The step starts anywhere.
        if args.start == "zeros":
            out.write("setundef -init -zero\nasync2sync\nchformal -assume -early\nformalff -clk2ff\n")
        else:
            out.write("async2sync\nchformal -assume -early\nformalff -clk2ff -ff2anyinit\n")
        out.write("setundef -undriven -anyseq\nopt -fast\ntechmap\nopt -fast\n")
        out.write("simplemap\ndffunmap\naigmap\nopt_clean\nstat\n")
        out.write("write_aiger -I -B -zinit -no-startoffset miter.aig\n")
    start = time.time()
    if run(["yosys", "-q", "-l", "miter.log", script], os.path.join(work, "yosys.out"), work):
        print("the miter was not built (see %s/miter.log)" % work)
        return 3
    base = max(args.base, args.depth)
    checks = (("base", "read_aiger miter.aig; fold; strash; bmc3 -F %d -v" % base),
              ("step", "read_aiger miter.aig; fold; strash; dc2; ind -F %d -v" % args.depth))
    results = {}
    for name, command in checks:
        if results.get("base") == "fails":
            break
        log = os.path.join(work, name + ".log")
        try:
            with open(log, "w") as out:
                subprocess.run(["yosys-abc", "-c", command], cwd=work, stdout=out, stderr=subprocess.STDOUT,
                               timeout=max(1, args.wall - (time.time() - start)))
        except subprocess.TimeoutExpired:
            results[name] = "time-out"
            continue
        text = open(log).read()
        if name == "base":
            results[name] = "fails" if "was asserted in frame" in text else \
                            "holds" if "No output asserted in %d frames" % base in text else "unknown"
        else:
            results[name] = "holds" if "Networks are equivalent" in text else \
                            "undecided" if "UNDECIDED" in text else "unknown"
    seconds = time.time() - start
    print("registers %d (%d relaxed), outputs %d, macros %d: base case from %s %s over %d frames, step %s over %d, %.0f s"
          % (len(registers), len(relax), len(outputs), len(macros), args.start, results.get("base", "not run"), base,
             results.get("step", "not run"), args.depth, seconds))
    return verdict(results)


def verdict(results):
    if results.get("base") == "holds" and results.get("step") == "holds":
        return 0
    if results.get("base") == "fails":
        return 1
    return 2


if __name__ == "__main__":
    sys.exit(main())
