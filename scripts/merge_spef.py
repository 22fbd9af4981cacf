#!/usr/bin/env python3
"""Merge a top's SPEF with copies of a partition's SPEF into one flat file.

usage: merge_spef.py TOP.spef PARTITION.spef OUT.spef INSTANCE...

OpenSTA keeps one SPEF per corner, and read_spef -path replaces what an
earlier read gave, so flat timing reads this merge instead. Each copy's names
get the instance as a prefix, its name-map indices move past the top's, and
its ports become the instance's pins.
"""
import re
import sys

SECTION = re.compile(r"^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET|R_NET)\b")
INDEX = re.compile(r"\*(\d+)")


def split(path):
    """Return header lines, name map, port names and net lines."""
    header, names, ports, nets = [], {}, set(), []
    part = "header"
    with open(path) as handle:
        for line in handle:
            match = SECTION.match(line)
            if match:
                part = {"NAME_MAP": "names", "PORTS": "ports"}.get(match.group(1), "nets")
                if part != "nets":
                    continue
            if part == "header":
                header.append(line)
            elif part == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[int(fields[0][1:])] = fields[1]
            elif part == "ports":
                fields = line.split()
                if fields:
                    ports.add(fields[0])
            else:
                nets.append(line)
    return header, names, ports, nets


def unit(header, key):
    for line in header:
        if line.startswith(key):
            return line.split()[1:]
    raise SystemExit(f"merge_spef: no {key} line")


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    top_path, part_path, out_path, instances = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    top_header, top_names, top_ports, top_nets = split(top_path)
    part_header, part_names, part_ports, part_nets = split(part_path)
    for key in ("*C_UNIT", "*R_UNIT", "*T_UNIT", "*DIVIDER", "*DELIMITER"):
        if unit(top_header, key) != unit(part_header, key):
            raise SystemExit(f"merge_spef: {key} differs between {top_path} and {part_path}")
    print(f"merge_spef: top {len(top_names)} names, partition {len(part_names)} names, "
          f"{len(part_ports)} ports, {len(instances)} copies")

    # Give each instance a name-map entry of its own for its pins
    next_index = max(top_names) + 1
    names = dict(top_names)
    copies = []
    for instance in instances:
        offset = next_index
        for index, name in part_names.items():
            names[index + offset] = f"{instance}/{name}"
        next_index = offset + max(part_names) + 1
        names[next_index] = instance
        copies.append((instance, offset, next_index))
        next_index += 1

    with open(out_path, "w") as out:
        out.writelines(line for line in top_header if line.strip())
        out.write("\n*NAME_MAP\n")
        for index in sorted(names):
            out.write(f"*{index} {names[index]}\n")
        out.write("\n*PORTS\n")
        with open(top_path) as handle:
            keep = False
            for line in handle:
                if line.startswith("*PORTS"):
                    keep = True
                    continue
                if keep and SECTION.match(line):
                    break
                if keep and line.strip():
                    out.write(line)
        out.write("\n")
        out.writelines(top_nets)
        for instance, offset, pin_index in copies:
            def rename(token):
                if token.startswith("*") and token[1:2].isdigit():
                    return INDEX.sub(lambda m: f"*{int(m.group(1)) + offset}", token, count=1)
                head = token.split(":")[0]
                if head in part_ports:
                    return f"*{pin_index}:{token}"
                return token
            for line in part_nets:
                fields = line.split()
                if not fields:
                    out.write(line)
                    continue
                if fields[0] == "*I":
                    out.write(f"*I {rename(fields[1])} " + " ".join(fields[2:]) + "\n")
                elif fields[0] == "*P":
                    out.write(f"*I {rename(fields[1])} " + " ".join(fields[2:]) + "\n")
                elif fields[0] == "*D_NET":
                    name = fields[1]
                    name = rename(name) if name.startswith("*") else f"{instance}/{name}"
                    out.write(f"*D_NET {name} " + " ".join(fields[2:]) + "\n")
                elif fields[0][0].isdigit():
                    out.write(" ".join([fields[0]] + [rename(f) for f in fields[1:]]) + "\n")
                else:
                    out.write(line)
    print(f"merge_spef: wrote {out_path}")


main()
