#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_proof_names.py : spare flops named after their registers
# ---------------------------------------------------------------------------

import re
import sys

# The equivalence tool pairs registers by name, so each spare flop that a
# patch list's register row names takes the name of the register it holds
netlist, out = sys.argv[1], sys.argv[2]
registers = {}
for path in sys.argv[3:]:
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("# register\t") and len(fields) == 3:
            registers[fields[1]] = fields[2]
if not registers:
    sys.exit("eco_proof_names: no register row in %s" % " ".join(sys.argv[3:]))

text = open(netlist).read()
for spare, register in sorted(registers.items()):
    text, count = re.subn(r"(\n\s*\S+\s+)%s(\s*\()" % re.escape(spare),
                          lambda match: match.group(1) + "\\" + register + " " + match.group(2), text, count=1)
    if count != 1:
        sys.exit("eco_proof_names: spare flop %s not found in %s" % (spare, netlist))
with open(out, "w") as channel:
    channel.write(text)
print("eco_proof_names: %d spare flops renamed in %s" % (len(registers), out))
