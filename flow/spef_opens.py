#!/usr/bin/env python3
# ============================================================================
# spef_opens.py : nets whose extracted resistor network is not connected
# ============================================================================
#
# Usage: spef_opens.py SPEF OUT
#
# A routed net whose wires fall apart still gets a *D_NET from the
# extraction, but its *RES section then forms more than one piece. Every
# *CONN pin of a net must reach every other pin through the net's resistors;
# a net with two or more pins and no resistor is open as well. The names of
# the open nets go to OUT, one a line, and their count to standard output.
# Exit status: 0 when the file was read to its end (open nets or none), 1 on
# anything that can't be parsed, so that a broken or cut file never passes.
#
# Run r14's ECO left 8 trunk nets in two pieces each; sign-off saw them as
# partial parasitics, opens and lvs opens. The ECO stage runs this check on
# each extraction and repairs what it finds.

import sys


def fail(message):
    sys.stderr.write("spef_opens: " + message + "\n")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: spef_opens.py SPEF OUT")
    path, out_path = sys.argv[1], sys.argv[2]
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}

    def find(node):
        root = node
        while parent.setdefault(root, root) != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    def close_net(line_number):
        nonlocal net
        if net is None:
            fail("line %d: *END without *D_NET" % line_number)
        if len(pins) >= 2:
            roots = {find(pin) for pin in pins}
            if len(roots) > 1:
                opens.append(names.get(net, net))
        net = None

    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    ended = True
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head == "*D_NET":
                if net is not None:
                    fail("line %d: *D_NET inside *D_NET %s" % (number, net))
                if len(words) < 3:
                    fail("line %d: short *D_NET line" % number)
                net = words[1]
                pins = []
                parent = {}
                section = None
                nets += 1
                ended = False
                continue
            if head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    fail("line %d: %s outside a *D_NET" % (number, head))
                section = head
                continue
            if head == "*END":
                close_net(number)
                section = None
                ended = True
                continue
            if section == "map":
                if head.startswith("*") and len(words) == 2:
                    names[head] = words[1]
                    continue
                if head.startswith("*"):
                    section = None
                else:
                    fail("line %d: unparsed name map line" % number)
            if net is None:
                continue
            if section == "*CONN":
                if head in ("*I", "*P") and len(words) >= 3:
                    pins.append(words[1])
                    find(words[1])
                elif head in ("*C", "*L", "*D", "*S"):
                    continue
                else:
                    fail("line %d: unparsed *CONN line" % number)
            elif section == "*RES":
                if len(words) != 4:
                    fail("line %d: unparsed *RES line" % number)
                parent[find(words[1])] = find(words[2])
            elif section in ("*CAP", "*INDUC"):
                continue
            else:
                fail("line %d: line outside any section of net %s" % (number, net))
    if not ended or net is not None:
        fail("the file ends inside *D_NET %s" % net)
    if nets == 0:
        fail("no *D_NET in %s" % path)
    with open(out_path, "w") as out:
        for name in opens:
            out.write(name + "\n")
    print("spef_opens: %d of %d nets open%s" % (
        len(opens), nets, (": " + " ".join(opens[:5])) if opens else ""))


if __name__ == "__main__":
    main()
