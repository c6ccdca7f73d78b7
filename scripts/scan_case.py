#!/usr/bin/env python3
import argparse
import re
import sys

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Failure(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
            member = re.fullmatch(r"  (\S+)", line)
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif member and current is not None:
                chains[current].append(member.group(1).replace("\\", ""))
            else:
                raise Failure(f"{path}:{number}: unread line: {line[:60]}")
    return chains


def read_case(path, chains):
    swaps = []
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"swap (\d+) (\d+) (\d+) (\d+)", line.strip())
            if not match:
                raise Failure(f"{path}:{number}: unread line: {line}")
            pair = []
            for chain, position in ((int(match.group(1)), int(match.group(2))),
                                    (int(match.group(3)), int(match.group(4)))):
                if chain not in chains or not 1 <= position <= len(chains[chain]):
                    raise Failure(f"{path}:{number}: no flop {position} in chain {chain}")
                pair.append(chains[chain][position - 1])
            swaps.append(pair)
    if not swaps:
        raise Failure(f"{path}: no edit")
    return swaps


# The scan input net of one instance, as a span of the netlist text.
def scan_input(text, name):
    token = name if SIMPLE_NAME.fullmatch(name) else "\\" + name
    matches = list(re.finditer(r"^\s*\S+\s+" + re.escape(token) + r"\s+\((.*?)\);", text, re.M | re.S))
    if len(matches) != 1:
        raise Failure(f"{len(matches)} instances named {name}")
    ports = matches[0]
    pins = list(re.finditer(r"\.SI\((\\\S+ |[^\s()]+)\s*\)", ports.group(1)))
    if len(pins) != 1:
        raise Failure(f"{name} has {len(pins)} SI pins")
    start = ports.start(1) + pins[0].start(1)
    return start, start + len(pins[0].group(1))


def main():
    parser = argparse.ArgumentParser(description="Netlist with scan links traded between chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
        swaps = read_case(arguments.case, read_chains(arguments.chains))
        for first, second in swaps:
            spans = sorted([scan_input(text, first), scan_input(text, second)])
            nets = [text[start:end] for start, end in spans]
            text = (text[:spans[0][0]] + nets[1] + text[spans[0][1]:spans[1][0]] + nets[0]
                    + text[spans[1][1]:])
            print(f"SI of {first} and {second} traded ({nets[0].strip()}, {nets[1].strip()})")
        with open(arguments.out, "w") as handle:
            handle.write(text)
    except (Failure, OSError) as failure:
        print(f"scan case: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
