#!/usr/bin/env python3
"""Give each spare flop that a metal-only change took the name of the register it holds

Reads a flat netlist written from the changed layout and the change's register list (register name
of the changed synthesis, then the spare flop, a pair a line), and writes a copy in which each listed
spare flop carries the register's instance name and its output net the register's net name, as
synthesis names them. Only names change; every cell and connection stays. The equivalence checker
pairs registers by name, and a register that it cannot pair is left to a search that did not end on
this design.
"""

import re
import sys


def escaped(name):
    """A Verilog identifier for a name: escaped, with its closing space, unless it is a plain one"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    if len(sys.argv) != 4:
        print("usage: name_registers.py NETLIST NAMES.tsv OUT", file=sys.stderr)
        return 2
    netlist_path, names_path, out_path = sys.argv[1:]
    text = open(netlist_path).read()

    pairs = []
    for line in open(names_path):
        line = line.split("#")[0].rstrip("\n")
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            print(f"name_registers: unparsed line in {names_path}: {line!r}", file=sys.stderr)
            return 1
        pairs.append((fields[0].strip(), fields[1].strip()))
    if not pairs:
        print(f"name_registers: {names_path} lists no register", file=sys.stderr)
        return 1

    for register, spare in pairs:
        # The spare's instance and the net on its Q pin
        instance = re.compile(r"(\n\s*\S+\s+)" + re.escape(spare) + r"(\s*\()(.*?)\);", re.S)
        found = instance.findall(text)
        if len(found) != 1:
            print(f"name_registers: spare flop {spare} is found {len(found)} times in {netlist_path}", file=sys.stderr)
            return 1
        q = re.search(r"\.Q\(\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\)", found[0][2])
        if not q:
            print(f"name_registers: spare flop {spare} drives no net from Q", file=sys.stderr)
            return 1
        old_net = q.group(1).strip()
        new_net = re.sub(r"\$_\w+_$", "", register)
        for name in (register, new_net):
            if escaped(name) in text or re.search(r"(?<![\w$.\\])" + re.escape(name) + r"(?![\w$\[])", text):
                print(f"name_registers: {name} is already a name in {netlist_path}", file=sys.stderr)
                return 1
        text = instance.sub(lambda m: m.group(1) + escaped(register) + m.group(2) + m.group(3) + ");", text, count=1)
        token = re.compile(r"(?<![\w$.\\])" + re.escape(old_net) + (r"(?=\s)" if old_net.startswith("\\") else r"(?![\w$])"))
        text, count = token.subn(lambda m: escaped(new_net), text)
        if count < 2:
            print(f"name_registers: net {old_net} of {spare} is named {count} times, a declaration and a pin at least were expected",
                  file=sys.stderr)
            return 1
        print(f"name_registers: {spare} named {register}, its net {old_net} named {new_net} ({count} places)")

    with open(out_path, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
