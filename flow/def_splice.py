#!/usr/bin/env python3
"""Splices the wiring of some nets from one DEF into another.

    def_splice.py EDITED.def ROUTED.def REPORT OUT.def

EDITED is the edited layout, whose other nets keep their wires. ROUTED is the
scratch route of the nets that REPORT lists as 'rerouted NAME'; their entries
and the via definitions (a superset of EDITED's) come from it.
"""
import re
import sys


def sections(text):
    """Start and end of the VIAS and NETS sections, and each net's entry."""
    vias = re.search(r"^VIAS \d+ ;\n.*?^END VIAS\n", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    entries = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\n", nets.group(1), re.S | re.M):
        entries[match.group(1)] = match.group(0)
    return vias, nets, entries


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: def_splice.py EDITED.def ROUTED.def REPORT OUT.def")
    edited = open(sys.argv[1]).read()
    routed = open(sys.argv[2]).read()
    names = [line.split()[1] for line in open(sys.argv[3]) if line.startswith("rerouted ")]
    edited_vias, edited_nets, edited_entries = sections(edited)
    routed_vias, routed_nets, routed_entries = sections(routed)
    if edited_vias is None or routed_vias is None:
        sys.exit("def_splice: a DEF has no VIAS section")

    body = edited_nets.group(1)
    spliced = 0
    for name in names:
        if name not in edited_entries or name not in routed_entries:
            sys.exit(f"def_splice: net {name} is missing from a DEF")
        old = edited_entries[name]
        new = routed_entries[name]
        connections = lambda entry: re.sub(r"\s+", " ", entry.split("+ ROUTED")[0])
        if connections(old) != connections(new):
            sys.exit(f"def_splice: net {name} connects differently in the two DEFs")
        if "+ ROUTED" not in new:
            sys.exit(f"def_splice: net {name} has no wiring in the routed DEF")
        body = body.replace(old, new, 1)
        spliced += 1
    out = edited[:edited_nets.start(1)] + body + edited[edited_nets.end(1):]
    out = out.replace(edited_vias.group(0), routed_vias.group(0), 1)
    with open(sys.argv[4], "w") as handle:
        handle.write(out)
    print(f"def_splice: {spliced} nets spliced into {sys.argv[4]}")


if __name__ == "__main__":
    main()
