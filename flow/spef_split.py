#!/usr/bin/env python3
"""Split nets in a SPEF"""

import argparse
import sys


def fail(message):
    print(f"spef_split.py: FAIL {message}")
    sys.exit(2)


class Pieces:
    """Union-find over node names."""

    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def read_spef(path, names):
    """Yield each net's name, pins (name, direction, port) and resistors, filling names"""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = None
    net = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and key[1:].isdigit():
                if len(words) != 2:
                    fail(f"{path}:{number}: name map line without one name")
                names[key] = words[1]
                continue
            if key == "*D_NET":
                if net is not None:
                    fail(f"{path}:{number}: *D_NET inside the net {net[0]}")
                if len(words) != 3:
                    fail(f"{path}:{number}: *D_NET line without a name and a capacitance")
                net = (names.get(words[1], words[1]), [], [])
                section = "net"
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                yield net
                net = None
                section = None
                continue
            if section == "*CONN":
                if key not in ("*I", "*P") or len(words) < 3:
                    fail(f"{path}:{number}: *CONN line not of the form *I or *P, pin, direction")
                net[1].append((words[1], words[2], key == "*P"))
            elif section == "*RES":
                if len(words) != 4:
                    fail(f"{path}:{number}: *RES line without an id, two nodes and a value")
                net[2].append((words[1], words[2]))
    if net is not None:
        fail(f"{path}: the file ends inside the net {net[0]}")


def mapped(node, names):
    """A pin or node name with its name-map index replaced by the name"""
    head, colon, tail = node.partition(":")
    return names.get(head, head) + colon + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("spef")
    args = parser.parse_args()

    nets = 0
    split = []
    names = {}
    # Join each net's nodes by its resistors
    for name, pins, resistors in read_spef(args.spef, names):
        nets += 1
        if len(pins) < 2:
            continue
        pieces = Pieces()
        for a, b in resistors:
            pieces.join(a, b)
        # Find the pins outside the driver's piece
        drivers = [pin for pin, direction, port in pins if (direction == "O") != port]
        root = pieces.find(drivers[0] if drivers else pins[0][0])
        apart = [pin for pin, _, _ in pins if pieces.find(pin) != root]
        if apart:
            driver = drivers[0] if drivers else "none"
            split.append((name, mapped(driver, names), [mapped(pin, names) for pin in apart]))
    if nets == 0:
        fail(f"{args.spef} has no *D_NET")
    for name, driver, apart in split:
        print(f"spef_split.py: split {name} driver {driver}, apart {' '.join(apart)}")
    print(f"spef_split.py: {len(split)} of {nets} nets split in {args.spef}")


if __name__ == "__main__":
    main()
