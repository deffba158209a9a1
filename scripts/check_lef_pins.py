#!/usr/bin/env python3
# ============================================================================
# check_lef_pins.py : outline, pins and pin order of a LEF against a release's
# ============================================================================

# Usage: check_lef_pins.py [--name NAME] REFERENCE.lef BUILT.lef
#
# Compares the macro's class, origin, size, symmetry and site, and each pin
# in order with its direction, use and port shapes (layer and rectangle).
# Obstructions are left out, since they follow the cells under them. Prints
# one CHECK line; a file that cannot be read or holds no pin fails.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", default="lef_pins")
parser.add_argument("reference")
parser.add_argument("built")
args = parser.parse_args()
limit = "equal"


def result(passed, figure, reason=""):
    print(f"CHECK {args.name} {'PASS' if passed else 'FAIL'} {figure} {limit}" + (f" ({reason})" if reason else ""))
    sys.exit(0 if passed else 1)


def read_macro(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        result(False, "-", f"cannot read {path}: {error}")
    header = []
    pins = []
    macros = 0
    pin = None
    port = False
    layer = None
    in_obs = False
    for line in lines:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
            continue
        if macros == 0:
            continue
        if words[0] == "OBS":
            in_obs = True
            continue
        if in_obs:
            if words[0] == "END" and len(words) == 1:
                in_obs = False
            continue
        if pin is None:
            if words[0] == "PIN":
                pin = {"name": words[1], "lines": []}
                continue
            if words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "FOREIGN"):
                header.append(" ".join(words))
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            pins.append(pin)
            pin = None
            continue
        if words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin["lines"].append(" ".join(words))
        elif words[0] == "PORT":
            port = True
        elif words[0] == "END" and port:
            port = False
        elif words[0] == "LAYER" and port:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and port:
            pin["lines"].append(f"{layer} {' '.join(words)}")
    if macros != 1:
        result(False, "-", f"{path} holds {macros} macros, not one")
    if pin is not None:
        result(False, "-", f"pin {pin['name']} of {path} has no END")
    if not pins:
        result(False, "-", f"{path} holds no pin")
    return header, pins


reference_header, reference_pins = read_macro(args.reference)
built_header, built_pins = read_macro(args.built)

misses = []
if reference_header != built_header:
    misses.append(f"outline differs: {reference_header} against {built_header}")
reference_names = [pin["name"] for pin in reference_pins]
built_names = [pin["name"] for pin in built_pins]
if reference_names != built_names:
    missing = sorted(set(reference_names) - set(built_names))
    extra = sorted(set(built_names) - set(reference_names))
    if missing or extra:
        misses.append(f"pins missing {missing[:5]}, pins added {extra[:5]}")
    else:
        first = next(index for index, (a, b) in enumerate(zip(reference_names, built_names)) if a != b)
        misses.append(f"pin order differs from position {first}: {reference_names[first]} against {built_names[first]}")
else:
    for reference, built in zip(reference_pins, built_pins):
        if reference["lines"] != built["lines"]:
            misses.append(f"pin {reference['name']} differs")

for miss in misses[:10]:
    print(f"MISS: {miss}")
figure = f"{len(built_pins)}/{len(reference_pins)}" if not misses else f"{len(misses)}_differences"
result(not misses, figure)
