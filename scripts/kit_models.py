#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells behave alike, so their models are the RVT text under their names.
# The sequential file defines its primitives twice, and each of them may
# appear once in a simulation, so they are written once, ahead of the cells.
# Flops and latches get 10 ps from clock to output (the time unit is 1 ns):
# without delays on the tree's buffers, a flop behind a shorter branch would
# otherwise hand its new value to the next flop of a chain in the same step.
FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(files) != 5:
        sys.exit(f"kit_models: found {len(files)} of 5 model files in {args.kit}")

    primitives = {}
    modules = []
    for path in files:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            body = match.group(0)
            if STORAGE.match(match.group(1)):
                body = OUTPUT.sub(r"\1buf #(0.01) (\2, ", body)
            modules.append(body)
    if not modules:
        sys.exit(f"kit_models: no cell models in {args.kit}")

    with open(args.out, "w") as out:
        out.write("// Copied at run time from the kit's models, with LVT and SLVT names added.\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for flavour in FLAVOURS:
            for text in modules:
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n\n")
    print(f"kit_models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
