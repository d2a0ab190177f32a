#!/usr/bin/env python3
# Damage one wire of a DEF file

import re
import sys

# One manufacturing grid step of the kit (5 nm) in database units of 1 nm
STEP = 5

WIRE = re.compile(r"^(\s+NEW \S+ (?:\d+ \+ SHAPE \S+ )?\( )(-?\d+)( \S+ \) \()")
VIA = re.compile(r"^\s+NEW \S+ \( -?\d+ -?\d+ \) [A-Za-z]\S*\s*$")

if len(sys.argv) != 5 or sys.argv[3] not in ("wire", "via", "stripe"):
    print("usage: damage.py SOURCE.def TARGET.def wire|via|stripe CHANGE_NETS")
    sys.exit(2)
source, target, kind, change_path = sys.argv[1:]

# Read the change list
change = set()
with open(change_path) as stream:
    for text in stream:
        words = text.split("#", 1)[0].split()
        change.update(words)

# Copy the file, damaging the first line that fits outside the change
# wire: a signal wire segment moves by one grid step. via: a via of a clock net is removed. stripe: one end of a
# power stripe moves by one grid step.
section = None
name = None
use = None
done = None
with open(source) as reader, open(target, "w") as writer:
    for number, text in enumerate(reader, 1):
        words = text.split(None, 2)
        if words and words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
        elif words and words[0] == "END":
            section = None
        elif section and words and words[0] == "-":
            name = words[1]
            use = None
        if section and "+ USE " in text:
            use = text.split("+ USE ", 1)[1].split()[0]

        if done is None and section and name not in change:
            if kind == "wire" and section == "NETS" and use == "SIGNAL":
                match = WIRE.match(text)
                if match and "SHAPE" not in text:
                    moved = int(match.group(2)) + STEP
                    text = f"{match.group(1)}{moved}{match.group(3)}{text[match.end():]}"
                    done = f"net {name}: x of line {number} moved from {match.group(2)} to {moved}"
            elif kind == "via" and section == "NETS" and use == "CLOCK" and VIA.match(text):
                done = f"net {name}: via of line {number} removed ({' '.join(text.split())})"
                continue
            elif kind == "stripe" and section == "SPECIALNETS" and " + SHAPE STRIPE ( " in text:
                match = WIRE.match(text)
                if match:
                    moved = int(match.group(2)) + STEP
                    text = f"{match.group(1)}{moved}{match.group(3)}{text[match.end():]}"
                    done = f"special net {name}: x of line {number} moved from {match.group(2)} to {moved}"
        writer.write(text)

if done is None:
    print(f"damage: no {kind} to damage in {source}")
    sys.exit(1)
print(f"damage: {done}")
