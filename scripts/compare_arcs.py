#!/usr/bin/env python3
"""Timing arcs of two Liberty views of one corner, side by side.

Usage: compare_arcs.py REFERENCE.lib OTHER.lib [--strict]

Every pin of the cell is listed with each of its timing arcs (related pin, timing type, timing sense), and each
arc with the worst value of its delay or constraint tables and of its transition tables in both views, and the
difference (other minus reference). The worst value is the largest, but for the early arcs (the groups that
the views write with an sdf_cond, and min_clock_tree_path) it is the smallest. Pins and arcs found in one view only are listed after the table.
The exit code is 2 when a view cannot be read or the two are of different corners, and with --strict it is 1
when the pin or arc sets differ.
"""
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
CORNER_ATTRIBUTES = ("nom_process", "nom_temperature", "nom_voltage", "time_unit")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []


def fail(message):
    print(f"compare arcs: {message}", file=sys.stderr)
    sys.exit(2)


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            fail(f"{path}: cannot read {text[position:match.start()].strip()[:40]!r}")
        position = match.end()
        if not match.group().startswith(("/*", "\\")):
            tokens.append(match.group())
    if text[position:].strip():
        fail(f"{path}: cannot read its end")

    def expect(index, token):
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "the end"
            fail(f"{path}: expected {token!r}, found {found!r} near token {index}")

    # statements up to the closing brace of the group
    def statements(index, group):
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            if index + 1 >= len(tokens):
                fail(f"{path}: ends inside {group.kind}")
            if tokens[index + 1] == ":":
                end = index + 2
                while end < len(tokens) and tokens[end] != ";":
                    end += 1
                expect(end, ";")
                group.attributes[name] = " ".join(unquote(token) for token in tokens[index + 2:end])
                index = end + 1
                continue
            expect(index + 1, "(")
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            expect(end, ")")
            arguments = [unquote(token) for token in tokens[index + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                child = Group(name, arguments)
                group.children.append(child)
                index = statements(end + 2, child)
                expect(index, "}")
                index += 1
            else:
                expect(end + 1, ";")
                group.attributes[name] = arguments
                index = end + 2
        return index

    top = Group("file", [])
    end = statements(0, top)
    if end != len(tokens):
        fail(f"{path}: unbalanced braces")
    libraries = [group for group in top.children if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def table_values(path, table):
    values = table.attributes.get("values")
    if not isinstance(values, list) or not values:
        fail(f"{path}: table {table.kind} without values")
    try:
        return [float(number) for row in values for number in row.split(",")]
    except ValueError:
        fail(f"{path}: table {table.kind} holds a value that is no number")


def arcs(path, library):
    cells = [group for group in library.children if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
    pins = []
    found = {}

    def collect(group):
        for child in group.children:
            if child.kind in ("pin", "bus"):
                name = child.arguments[0]
                if child.kind == "pin":
                    pins.append(name)
                for timing in (item for item in child.children if item.kind == "timing"):
                    early = ("sdf_cond" in timing.attributes
                             or timing.attributes.get("timing_type") == "min_clock_tree_path")
                    key = (name, timing.attributes.get("related_pin", "-"),
                           timing.attributes.get("timing_type", "combinational"),
                           timing.attributes.get("timing_sense", "-"), "early" if early else "late")
                    copy = 2
                    unique = key
                    while unique in found:
                        unique = key[:4] + (f"{key[4]} #{copy}",)
                        copy += 1
                    worst = {}
                    for table in timing.children:
                        if table.kind.startswith("cell_"):
                            kind = "delay"
                        elif table.kind.endswith("_transition"):
                            kind = "transition"
                        elif table.kind.endswith("_constraint"):
                            kind = "constraint"
                        else:
                            fail(f"{path}: pin {name} has a table {table.kind} that is no delay, transition "
                                 f"or constraint")
                        pick = min if early else max
                        value = pick(table_values(path, table))
                        worst[kind] = pick(worst[kind], value) if kind in worst else value
                    if not worst:
                        fail(f"{path}: an arc of pin {name} has no table")
                    found[unique] = worst
                collect(child)

    collect(cells[0])
    if not pins:
        fail(f"{path}: the cell has no pin")
    return cells[0].arguments[0], pins, found


def number(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    arguments = sys.argv[1:]
    strict = "--strict" in arguments
    arguments = [argument for argument in arguments if argument != "--strict"]
    if len(arguments) != 2 or any(argument.startswith("-") for argument in arguments):
        fail("usage: compare_arcs.py REFERENCE.lib OTHER.lib [--strict]")
    reference_path, other_path = arguments
    reference_library = parse(reference_path)
    other_library = parse(other_path)
    for attribute in CORNER_ATTRIBUTES:
        first = reference_library.attributes.get(attribute)
        second = other_library.attributes.get(attribute)
        if first is None or first != second:
            fail(f"{attribute} is {first} in {reference_path} and {second} in {other_path}, not one corner")
    reference_cell, reference_pins, reference_arcs = arcs(reference_path, reference_library)
    other_cell, other_pins, other_arcs = arcs(other_path, other_library)
    if reference_cell != other_cell:
        fail(f"the cells differ: {reference_cell} and {other_cell}")

    print(f"cell {reference_cell}, {reference_library.attributes['time_unit']}, reference {reference_path}, "
          f"other {other_path}")
    header = ["pin", "related", "type", "sense", "set", "table", "reference", "other", "difference"]
    rows = []
    largest = None
    for key in list(reference_arcs) + [key for key in other_arcs if key not in reference_arcs]:
        first = reference_arcs.get(key, {})
        second = other_arcs.get(key, {})
        for kind in ("delay", "constraint", "transition"):
            if kind not in first and kind not in second:
                continue
            difference = None
            if kind in first and kind in second:
                difference = second[kind] - first[kind]
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, key, kind)
            rows.append(list(key) + [kind, number(first.get(kind)), number(second.get(kind)), number(difference)])
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(f"{cell:<{width}}" if column < 6 else f"{cell:>{width}}"
                        for column, (cell, width) in enumerate(zip(row, widths))))

    pins_only = [("reference", pin) for pin in reference_pins if pin not in set(other_pins)]
    pins_only += [("other", pin) for pin in other_pins if pin not in set(reference_pins)]
    arcs_only = [("reference", key) for key in reference_arcs if key not in other_arcs]
    arcs_only += [("other", key) for key in other_arcs if key not in reference_arcs]
    tables_differ = [key for key in reference_arcs if key in other_arcs
                     and set(reference_arcs[key]) != set(other_arcs[key])]
    print(f"pins: {len(reference_pins)} in the reference, {len(other_pins)} in the other; arcs: "
          f"{len(reference_arcs)} and {len(other_arcs)}, {len(set(reference_arcs) & set(other_arcs))} in both")
    if largest:
        difference, key, kind = largest
        print(f"largest difference: {difference:+.2f} in the {kind} of {' '.join(key)}")
    for side, pin in pins_only:
        print(f"pin only in the {side}: {pin}")
    for side, key in arcs_only:
        print(f"arc only in the {side}: {' '.join(key)}")
    for key in tables_differ:
        print(f"tables differ: {' '.join(key)}")
    if pins_only or arcs_only or tables_differ:
        if strict:
            print("FAIL the pin or arc sets differ")
            sys.exit(1)
        print("the pin or arc sets differ")
    else:
        print("the pin and arc sets match")


main()
