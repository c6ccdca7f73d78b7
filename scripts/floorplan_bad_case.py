#!/usr/bin/env python3
import argparse
import os
import re
import sys


class Failure(Exception):
    pass


def substitute(text, pattern, change, what):
    result, count = re.subn(pattern, change, text, count=1, flags=re.M | re.S)
    if count != 1:
        raise Failure(f"no {what} in the floorplan")
    return result


def pin_place(name):
    return rf"(^    - {re.escape(name)} \+ NET [^;]*?\+ FIXED \( )(-?\d+) (-?\d+)( \))"


def move_pin(text, name, step):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        raise Failure("no DIEAREA from the origin in the floorplan")
    width = int(die.group(1))

    # Along its edge, so that it stays a boundary pin.
    def along(match):
        x, y = int(match.group(2)), int(match.group(3))
        if x < step or x > width - step:
            y += step
        else:
            x += step
        return f"{match.group(1)}{x} {y}{match.group(4)}"
    return substitute(text, pin_place(name), along, f"pin {name}")


def swap_pins(text, first, second):
    places = []
    for name in (first, second):
        match = re.search(pin_place(name), text, re.M | re.S)
        if not match:
            raise Failure(f"no pin {name} in the floorplan")
        places.append(f"{match.group(2)} {match.group(3)}")
    text = substitute(text, pin_place(first), rf"\g<1>{places[1]}\g<4>", f"pin {first}")
    return substitute(text, pin_place(second), rf"\g<1>{places[0]}\g<4>", f"pin {second}")


def shift_keepout(text, step):
    match = re.search(r"^BLOCKAGES \d+ ;\n.*?^END BLOCKAGES", text, re.M | re.S)
    if not match or "RECT" not in match.group(0):
        raise Failure("no blockages in the floorplan")
    shifted = re.sub(r"RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                     lambda rect: f"RECT ( {int(rect.group(1)) + step} {rect.group(2)} ) "
                                  f"( {int(rect.group(3)) + step} {rect.group(4)} )", match.group(0))
    return text[:match.start()] + shifted + text[match.end():]


def move_macro(text, name, step):
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return substitute(text, rf"(^    - {re.escape(escaped)} fakeram\w+ \+ FIXED \( -?\d+ )(-?\d+)",
                      lambda match: f"{match.group(1)}{int(match.group(2)) + step}", f"macro {name}")


def move_strap(text, layer, step):
    return substitute(text, rf"(\+ ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                      lambda match: f"{match.group(1)} {layer} {match.group(2)} + SHAPE STRIPE "
                                    f"( {int(match.group(3)) + step} {match.group(4)} ) "
                                    f"( {int(match.group(5)) + step} {match.group(6)} )",
                      f"{layer} strap")


def grow_die(text, step):
    return substitute(text, r"^(DIEAREA \( 0 0 \) \( )(\d+)",
                      lambda match: f"{match.group(1)}{int(match.group(2)) + step}", "DIEAREA")


def main():
    parser = argparse.ArgumentParser(description="Bad floorplans for the check against a reference floorplan")
    parser.add_argument("--floorplan", required=True, help="the derivative's floorplan DEF")
    parser.add_argument("--out", required=True, help="folder for the bad DEFs and their list")
    parser.add_argument("--pin", required=True, help="pin moved along its edge")
    parser.add_argument("--swap", nargs=2, required=True, help="two neighbouring pins that change places")
    parser.add_argument("--macro", required=True, help="macro moved up")
    parser.add_argument("--strap-layer", default="M5")
    parser.add_argument("--step", type=float, default=0.27, help="every move, um")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.floorplan):
            raise Failure(f"missing input {arguments.floorplan}")
        with open(arguments.floorplan) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise Failure("no UNITS in the floorplan")
        step = round(arguments.step * int(units.group(1)))

        # Each case changes one item, named as the check reports it.
        cases = [
            ("pin_moved", "pin names, layers, shapes and places as the reference",
             move_pin(text, arguments.pin, step)),
            ("pins_swapped", "pin order along each side as the reference",
             swap_pins(text, *arguments.swap)),
            ("keepout_shifted", "keep-out and its M1 to M7 obstructions as the reference",
             shift_keepout(text, step)),
            ("macro_moved", "macro places and orientations as the reference",
             move_macro(text, arguments.macro, step)),
            ("strap_moved", "supply grid as the reference",
             move_strap(text, arguments.strap_layer, step)),
            ("die_grown", "die and core as the reference",
             grow_die(text, step)),
        ]
    except Failure as failure:
        print(f"floorplan_bad_case: {failure}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for case, item, bad in cases:
        with open(os.path.join(arguments.out, f"{case}.def"), "w") as handle:
            handle.write(bad)
    with open(os.path.join(arguments.out, "cases.txt"), "w") as handle:
        handle.writelines(f"{case}|{item}\n" for case, item, bad in cases)
    print(f"floorplan_bad_case: {len(cases)} bad floorplans in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
