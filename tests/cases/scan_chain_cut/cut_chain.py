#!/usr/bin/env python3

import argparse
import re
import sys

# Ties the scan input of the fifth flop of chain 0 low in a copy of the
# routed netlist, so that the chain no longer carries its pattern.


def fifth_flop(chains_path):
    in_chain = False
    flops = []
    for line in open(chains_path):
        if line.startswith("chain "):
            in_chain = line.split()[1] == "0"
        elif in_chain and line.strip():
            flops.append(line.strip())
    if len(flops) < 5:
        sys.exit(f"cut_chain: chain 0 has {len(flops)} flops in {chains_path}")
    return flops[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    name = fifth_flop(args.chains).replace("\\", "")
    text = open(args.netlist).read()
    instance = re.compile(r"(\s\\?" + re.escape(name) + r"\s+\(.*?\.SI\()([^)]*)(\))", re.S)
    cut, count = instance.subn(r"\g<1>1'b0\3", text, count=1)
    if count != 1:
        sys.exit(f"cut_chain: no SI pin of {name} in {args.netlist}")
    open(args.out, "w").write(cut)
    print(f"cut_chain: SI of {name} tied low")


if __name__ == "__main__":
    main()
