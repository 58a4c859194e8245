#!/usr/bin/env python3
import re
import sys


def ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit("model wrapper: no module %s in %s" % (module, netlist))
    end = text.find(";", text.find(")", start.end()))
    body = text[end + 1:]
    found = []
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;", line)
        if not match:
            break
        found.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not found:
        sys.exit("model wrapper: no port declarations after the header of %s" % module)
    names = re.findall(r"[A-Za-z_]\w*", text[start.end():end])
    if sorted(names) != sorted(name for _, _, name in found):
        sys.exit("model wrapper: the header and the declarations of %s list different ports" % module)
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: model_wrapper.py NETLIST MODULE OUTPUT")
    netlist, module, output = sys.argv[1:]
    declared = ports(netlist, module)

    lines = ["module %s_model (" % module]
    lines.append(",\n".join("    %s" % name for _, _, name in declared) + ");")
    for direction, width, name in declared:
        lines.append(" %s %s%s;" % (direction, width + " " if width else "", name))
    lines.append("")
    lines.append(" %s u_model (" % module)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for _, _, name in declared) + ");")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("model wrapper: %s_model with %d ports" % (module, len(declared)))


if __name__ == "__main__":
    main()
