#!/usr/bin/env python3
# Wires held outside a metal-only change

import bisect
import collections
import os
import sys
import time

ROUTING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ATTRIBUTES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "SHIELDNET", "VOLTAGE", "FIXEDBUMP",
              "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "WIDTH", "SPACING"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KEYWORDS = {"NEW", "+", "(", ")", ";", "*", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "DO"}


class DefError(Exception):
    pass


Net = collections.namedtuple("Net", "line connections attributes wiring")


def is_integer(token):
    return token.lstrip("-").isdigit()


class Record:
    def __init__(self, path, line, tokens, starts, numbers):
        self.path = path
        self.line = line
        self.tokens = tokens
        self.starts = starts
        self.numbers = numbers
        self.index = 0

    # Name the line of the token last read
    def fail(self, message):
        name = self.tokens[1] if len(self.tokens) > 1 else "?"
        line = self.numbers[max(bisect.bisect_right(self.starts, self.index - 1) - 1, 0)]
        raise DefError(f"{self.path}:{line}: {message} in {name}")

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, what="a token"):
        token = self.peek()
        if token is None:
            self.fail(f"record ends where {what} is expected")
        self.index += 1
        return token

    def expect(self, expected):
        token = self.take(expected)
        if token != expected:
            self.fail(f"'{expected}' expected, found '{token}'")

    def integer(self):
        token = self.take("a number")
        if not is_integer(token):
            self.fail(f"number expected, found '{token}'")
        return token

    def name(self, what):
        token = self.take(what)
        if token in KEYWORDS:
            self.fail(f"{what} expected, found '{token}'")
        return token

    # Read ( x y [ext] ), where x or y may be * for the previous point
    def point(self, words):
        self.expect("(")
        words.append("(")
        for _ in range(2):
            token = self.take("a coordinate")
            if token != "*" and not is_integer(token):
                self.fail(f"coordinate expected, found '{token}'")
            words.append(token)
        if self.peek() != ")":
            words.append(self.integer())
        self.expect(")")
        words.append(")")

    # Read the points, vias and patches of one wiring statement
    def route_points(self, words):
        if self.peek() != "(":
            self.fail(f"point expected, found '{self.peek()}'")
        while True:
            token = self.peek()
            if token == "(":
                self.point(words)
            elif token == "MASK":
                words.append(self.take())
                words.append(self.integer())
            elif token == "RECT":
                words.append(self.take())
                self.expect("(")
                words.append("(")
                for _ in range(4):
                    words.append(self.integer())
                self.expect(")")
                words.append(")")
            elif token == "VIRTUAL":
                words.append(self.take())
                self.point(words)
            elif token is None or token in ("NEW", "+"):
                return
            elif token in KEYWORDS:
                self.fail(f"unexpected '{token}' in a wire")
            else:
                words.append(self.take())
                if self.peek() in ORIENTS:
                    words.append(self.take())
                if self.peek() == "DO":
                    for expected in ("DO", None, "BY", None, "STEP", None, None):
                        words.append(self.integer() if expected is None else self.take())
                        if expected is not None and words[-1] != expected:
                            self.fail(f"'{expected}' expected in a via array")

    # Read one statement: layer, width of a special wire, options, then its points
    def statement(self, special, words):
        words.append(self.name("a layer"))
        if special:
            words.append(self.integer())
        while True:
            token = self.peek()
            if token == "TAPER":
                words.append(self.take())
            elif token in ("TAPERRULE", "STYLE"):
                words.append(self.take())
                words.append(self.take(f"the value of {token}"))
            elif token == "+" and self.peek(1) in ("SHAPE", "STYLE", "MASK"):
                words.append(self.take())
                words.append(self.take())
                words.append(self.take("a shape or style"))
            else:
                break
        self.route_points(words)

    # Read + RECT, + POLYGON or + VIA of a special net, with its leading + SHAPE and + MASK
    def special_shape(self, words):
        while self.peek() == "+" and self.peek(1) in ("SHAPE", "MASK"):
            words.extend([self.take(), self.take(), self.take("a shape or mask")])
        if self.peek() != "+" or self.peek(1) not in SPECIAL_SHAPES:
            self.fail("RECT, POLYGON or VIA expected after SHAPE or MASK")
        words.append(self.take())
        kind = self.take()
        words.append(kind)
        words.append(self.name("a layer or via"))
        if kind == "VIA" and self.peek() in ORIENTS:
            words.append(self.take())
        count = 0
        while self.peek() == "(":
            self.point(words)
            count += 1
        if count < (1 if kind == "VIA" else 2 if kind == "RECT" else 3):
            self.fail(f"too few points in {kind}")

    # Read the statements under one routing status, each statement one entry
    def wiring(self, special, status, statements):
        first = True
        while True:
            words = [status]
            if first and self.peek() == "+":
                if not special:
                    self.fail(f"wire expected after {status}")
                self.special_shape(words)
            elif first or self.peek() == "NEW":
                if not first:
                    self.take()
                self.statement(special, words)
            elif special and self.peek() == "+" and (self.peek(1) in SPECIAL_SHAPES
                                                       or self.peek(1) in ("SHAPE", "MASK")):
                self.special_shape(words)
            else:
                return
            statements.append(" ".join(words))
            first = False

    def net(self, special):
        self.expect("-")
        self.name("a net name")
        connections = []
        attributes = []
        statements = []

        # Connections
        while self.peek() in ("(", "MUSTJOIN"):
            words = []
            if self.peek() == "MUSTJOIN":
                words.append(self.take())
            self.expect("(")
            while self.peek() != ")":
                words.append(self.take("')'"))
            self.expect(")")
            if len(words) < 2:
                self.fail("connection without a pin")
            connections.append(" ".join(words))

        # Options and wiring
        while self.peek() is not None:
            self.expect("+")
            keyword = self.take("a net option")
            if keyword in ROUTING_STATUS:
                self.wiring(special, keyword, statements)
            elif keyword == "SHIELD" and special:
                self.wiring(special, f"SHIELD {self.name('a shield net')}", statements)
            elif keyword in SPECIAL_SHAPES or keyword in ("SHAPE", "MASK"):
                if not special:
                    self.fail(f"'{keyword}' outside SPECIALNETS")
                self.index -= 2
                words = ["ROUTED"]
                self.special_shape(words)
                statements.append(" ".join(words))
            elif keyword in ATTRIBUTES:
                words = [keyword]
                while self.peek() not in (None, "+"):
                    words.append(self.take())
                attributes.append(" ".join(words))
            else:
                self.fail(f"net option '{keyword}' is not read by this check")
        return Net(self.line, connections, attributes, statements)


# Read the records of one section, each up to its ';'
def records(path, lines, section):
    tokens = []
    starts = []
    numbers = []
    start = 0
    for number, text in lines:
        words = text.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:] != [section]:
                raise DefError(f"{path}:{number}: 'END {section}' expected, found '{text.strip()}'")
            return
        if not tokens:
            start = number
            if words[0] != "-":
                raise DefError(f"{path}:{number}: record of {section} expected, found '{text.strip()[:60]}'")
        if words[-1].endswith(";") and words[-1] != ";":
            words[-1] = words[-1][:-1]
            words.append(";")
        while ";" in words:
            end = words.index(";")
            starts.append(len(tokens))
            numbers.append(number)
            tokens.extend(words[:end])
            yield Record(path, start, tokens, starts, numbers)
            tokens = []
            starts = []
            numbers = []
            start = number
            words = words[end + 1:]
        if words:
            starts.append(len(tokens))
            numbers.append(number)
            tokens.extend(words)
    raise DefError(f"{path}: file ends inside {section}")


def read_def(path):
    if not os.path.isfile(path):
        raise DefError(f"{path} not found")
    design = {"UNITS": None, "VIAS": {}, "SPECIALNETS": None, "NETS": None}
    with open(path, encoding="ascii", errors="replace") as stream:
        lines = enumerate(stream, 1)
        for number, text in lines:
            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["UNITS"] = " ".join(words)
            elif words[0] in ("VIAS", "SPECIALNETS", "NETS") and len(words) == 3 and words[2] == ";":
                section = words[0]
                if not is_integer(words[1]):
                    raise DefError(f"{path}:{number}: count expected in '{text.strip()}'")
                declared = int(words[1])
                found = {}
                for record in records(path, lines, section):
                    if section == "VIAS":
                        found[record.tokens[1]] = " ".join(record.tokens)
                        continue
                    net = record.net(section == "SPECIALNETS")
                    if record.tokens[1] in found:
                        raise DefError(f"{path}:{record.line}: net {record.tokens[1]} written twice in {section}")
                    found[record.tokens[1]] = net
                if len(found) != declared:
                    raise DefError(f"{path}: {section} declares {declared} entries and holds {len(found)}")
                design[section] = found
    for section in ("SPECIALNETS", "NETS"):
        if design[section] is None:
            raise DefError(f"{path} has no {section} section")
    return design


def read_change(path):
    if not os.path.isfile(path):
        raise DefError(f"change list {path} not found")
    names = set()
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            words = text.split()
            for index, word in enumerate(words):
                if word.startswith("#"):
                    words = words[:index]
                    break
            if len(words) > 1:
                raise DefError(f"{path}:{number}: one net name per line expected, found '{text.strip()}'")
            names.update(words)
    return names


# Tell how two nets differ, or return None
# Pins are compared as a multiset, since their order carries no meaning and changes between builds.
def compare_net(before, after):
    reasons = []
    if sorted(before.connections) != sorted(after.connections):
        lost = collections.Counter(before.connections) - collections.Counter(after.connections)
        gained = collections.Counter(after.connections) - collections.Counter(before.connections)
        reasons.append(f"connections {sum(lost.values())} only before, {sum(gained.values())} only after")
    if sorted(before.attributes) != sorted(after.attributes):
        reasons.append(f"options '{' + '.join(before.attributes)}' before, '{' + '.join(after.attributes)}' after")

    # Compare the statements as a multiset
    # The detailed router writes every routed net back, and two routings of one net with the same geometry have been
    # seen to list its vias in another order, so the order of statements is not held.
    if before.wiring != after.wiring:
        lost = collections.Counter(before.wiring) - collections.Counter(after.wiring)
        gained = collections.Counter(after.wiring) - collections.Counter(before.wiring)
        if lost or gained:
            sample = next(iter(lost or gained))
            reasons.append(f"wiring {len(before.wiring)} statements before, {len(after.wiring)} after, "
                           f"{sum(lost.values())} only before, {sum(gained.values())} only after "
                           f"('{sample}' only {'before' if lost else 'after'})")
    return "; ".join(reasons) or None


def main():
    if len(sys.argv) != 4:
        print("usage: wire_hold.py BEFORE.def AFTER.def CHANGE_NETS")
        return 2
    before_path, after_path, change_path = sys.argv[1:]
    change = read_change(change_path)
    print(f"wire_hold: {len(change)} nets in the change list {change_path}")

    # Read both files
    designs = []
    for path in (before_path, after_path):
        start = time.time()
        design = read_def(path)
        print(f"wire_hold: read {path}: {len(design['NETS'])} nets, {len(design['SPECIALNETS'])} special nets, "
              f"{len(design['VIAS'])} vias in {time.time() - start:.0f} s")
        designs.append(design)
    before, after = designs
    failures = []
    counts = collections.Counter()

    # Compare units and via definitions
    if before["UNITS"] != after["UNITS"]:
        failures.append(f"units differ: '{before['UNITS']}' before, '{after['UNITS']}' after")
        counts["definitions"] += 1
    for name in sorted(before["VIAS"].keys() & after["VIAS"].keys()):
        if before["VIAS"][name] != after["VIAS"][name]:
            failures.append(f"via definition {name} differs")
            counts["definitions"] += 1

    # Compare every net of both sections
    compared = 0
    listed = set()
    for section in ("SPECIALNETS", "NETS"):
        kind = "special net" if section == "SPECIALNETS" else "net"
        old = before[section]
        new = after[section]
        for name in sorted(old.keys() | new.keys()):
            compared += 1
            if name in change:
                listed.add(name)
                continue
            if name not in new:
                failures.append(f"{kind} {name} removed (line {old[name].line} before)")
                counts["removed"] += 1
            elif name not in old:
                failures.append(f"{kind} {name} added (line {new[name].line} after)")
                counts["added"] += 1
            else:
                reason = compare_net(old[name], new[name])
                if reason:
                    failures.append(f"{kind} {name} differs (line {old[name].line} before, "
                                    f"{new[name].line} after): {reason}")
                    counts["differ"] += 1
                elif old[name].wiring != new[name].wiring:
                    counts["reordered"] += 1
    for name in sorted(change - listed):
        print(f"wire_hold: note: {name} of the change list is in neither file")

    # Report
    for line in failures:
        print(f"wire_hold: {line}")
    outside = counts["differ"] + counts["added"] + counts["removed"]
    print(f"wire_hold: {counts['reordered']} nets outside the change hold their statements in another order")
    print(f"wire_hold: {compared} nets compared, {len(listed)} in the change, {outside} outside it differ "
          f"({counts['differ']} changed, {counts['added']} added, {counts['removed']} removed)"
          + (f", {counts['definitions']} unit or via definitions differ" if counts["definitions"] else ""))
    print(f"wire_hold: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"wire_hold: ERROR {error}")
        print("wire_hold: FAIL")
        sys.exit(2)
