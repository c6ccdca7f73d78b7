"""Writes a chain list with the flops that an ECO removed taken out, order kept."""

import re
import sys

chains, report = sys.argv[1], sys.argv[2]
removed = {line.split()[1] for line in open(report) if line.startswith("removed ")}
if not removed:
    sys.exit(f"{report}: no removed cells listed")

chain_lines = []
for line in open(chains):
    if line.startswith("chain "):
        chain_lines.append([line.split(), []])
    elif line.strip():
        chain_lines[-1][1].append(line.strip())

dropped = 0
for header, flops in chain_lines:
    kept = [flop for flop in flops if re.sub(r"\\(.)", r"\1", flop) not in removed and flop not in removed]
    dropped += len(flops) - len(kept)
    header[3] = str(len(kept))
    print(" ".join(header))
    for flop in kept:
        print(f"  {flop}")
print(f"scan_chains_after: {dropped} flops taken out", file=sys.stderr)
