#!/usr/bin/env python3
# Scan chain probes

import sys
from collections import defaultdict

chain_file, include_file = sys.argv[1], sys.argv[2]
chains = defaultdict(list)
with open(chain_file) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"chain_probes: {chain_file}:{number}: expected 'CHAIN FLOP', got {line.strip()!r}")
        chains[int(fields[0])].append(fields[1])

if sorted(chains) != list(range(9)):
    sys.exit(f"chain_probes: {chain_file} lists chains {sorted(chains)}, expected 0 to 8")

# Write lengths and one probe per flop
with open(include_file, "w") as out:
    out.write("initial begin\n")
    for index in range(9):
        out.write(f"    chain_length[{index}] = {len(chains[index])};\n")
    out.write("end\n\n")
    out.write("task check_flops(input integer first, input integer last);\n    begin\n")
    for index in range(9):
        out.write(f"        if (first <= {index} && {index} <= last) begin\n")
        for position, name in enumerate(chains[index]):
            out.write(f"            check_flop({index}, {position}, dut.\\{name} .QN, \"{name}\");\n")
        out.write("        end\n")
    out.write("    end\nendtask\n")

print(f"chain_probes: {sum(len(flops) for flops in chains.values())} flops in 9 chains, "
      + " ".join(str(len(chains[index])) for index in range(9)))
