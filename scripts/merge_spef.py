#!/usr/bin/env python3
"""Merge a top's SPEF with copies of a partition's SPEF into one flat file.

usage: merge_spef.py TOP.spef PARTITION.spef OUT.spef INSTANCE...

OpenSTA keeps one SPEF per corner, and read_spef -path replaces what an
earlier read gave, so flat timing reads this merge instead. Each copy's names
get the instance as a prefix and its name-map indices move past the top's.

A net that crosses a partition pin is one net in the flat netlist but two in
the SPEF files: the top's part ends at the pin and the partition's part
starts at its port. OpenSTA keeps one parasitic network for the flat net, so
the parts are joined here into one D_NET under the top net's name: the pin
becomes an internal node of that net, the partition's nodes are renumbered
into it and the totals are added. The script fails when a top net names a
partition pin whose port has no net in the partition's SPEF, or when a
partition net is joined twice.
"""
import re
import sys

SECTION = re.compile(r"^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET|R_NET)\b")
INDEX = re.compile(r"\*(\d+)")
# Node numbers of each joined part start at a multiple of this
PART_STRIDE = 1_000_000
# Node numbers given to the partition pins of a joined net
PIN_BASE = 900_000_000


def fail(message):
    raise SystemExit(f"merge_spef: FAIL {message}")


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


def blocks(lines):
    """Split net lines into D_NET blocks, each a list of field lists."""
    result, current = [], None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            if current is not None:
                fail(f"D_NET {current[0][1]} has no *END")
            current = [fields]
        elif current is None:
            fail(f"line outside a D_NET: {line.strip()}")
        elif fields[0] == "*END":
            result.append(current)
            current = None
        else:
            current.append(fields)
    if current is not None:
        fail(f"D_NET {current[0][1]} has no *END")
    return result


def sections(block):
    """Return the CONN, CAP and RES entries of a D_NET block."""
    conn, cap, res, part = [], [], [], None
    for fields in block[1:]:
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            part = fields[0]
        elif part == "*CONN":
            conn.append(fields)
        elif part == "*CAP" and fields[0][0].isdigit():
            cap.append(fields[1:])
        elif part == "*RES" and fields[0][0].isdigit():
            res.append(fields[1:])
        else:
            fail(f"unparsed line in D_NET {block[0][1]}: {' '.join(fields)}")
    return conn, cap, res


def unit(header, key):
    for line in header:
        if line.startswith(key):
            return line.split()[1:]
    fail(f"no {key} line")


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    top_path, part_path, out_path, instances = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    top_header, top_names, top_ports, top_nets = split(top_path)
    part_header, part_names, part_ports, part_nets = split(part_path)
    for key in ("*C_UNIT", "*R_UNIT", "*T_UNIT", "*DIVIDER", "*DELIMITER"):
        if unit(top_header, key) != unit(part_header, key):
            fail(f"{key} differs between {top_path} and {part_path}")
    print(f"merge_spef: top {len(top_names)} names, partition {len(part_names)} names, "
          f"{len(part_ports)} ports, {len(instances)} copies")

    # Give each copy name-map entries of its own
    # A copy's pins take the index that the top already gives its instance.
    top_index = {name: index for index, name in top_names.items()}
    next_index = max(top_names) + 1
    names = dict(top_names)
    copies = []
    for instance in instances:
        if instance not in top_index:
            fail(f"the top SPEF names no instance {instance}")
        offset = next_index
        for index, name in part_names.items():
            names[index + offset] = f"{instance}/{name}"
        next_index = offset + max(part_names) + 1
        copies.append((instance, offset, top_index[instance]))

    def renamer(offset, pin_index):
        def rename(token):
            if token.startswith("*") and token[1:2].isdigit():
                return INDEX.sub(lambda m: f"*{int(m.group(1)) + offset}", token, count=1)
            if token.split(":")[0] in part_ports:
                return f"*{pin_index}:{token}"
            return token
        return rename

    # Renumber each copy of the partition's nets
    # A net is kept as (name, total, conn, cap, res) with tokens renamed.
    part_blocks = blocks(part_nets)
    nets = []
    for block in blocks(top_nets):
        conn, cap, res = sections(block)
        nets.append(["top", block[0][1], float(block[0][2]), conn, cap, res])
    top_count = len(nets)
    for instance, offset, pin_index in copies:
        rename = renamer(offset, pin_index)
        for block in part_blocks:
            conn, cap, res = sections(block)
            name = block[0][1]
            name = rename(name) if name.startswith("*") else f"{instance}/{name}"
            conn = [[fields[0], rename(fields[1])] + fields[2:] for fields in conn]
            cap = [[rename(token) for token in entry[:-1]] + entry[-1:] for entry in cap]
            res = [[rename(token) for token in entry[:-1]] + entry[-1:] for entry in res]
            nets.append([instance, name, float(block[0][2]), conn, cap, res])

    # Find which nets meet at each partition pin
    copy_pins = {f"*{pin_index}:" for _, _, pin_index in copies}

    def is_pin(token):
        return any(token.startswith(prefix) for prefix in copy_pins)

    top_side, part_side = {}, {}
    for number, net in enumerate(nets):
        for fields in net[3]:
            if not is_pin(fields[1]):
                continue
            side = top_side if number < top_count else part_side
            if fields[0] == "*P" or (side is top_side and fields[0] == "*I"):
                if fields[1] in side:
                    fail(f"pin {fields[1]} stands in two nets of one level")
                side[fields[1]] = number

    # Join the nets at each pin
    parent = list(range(len(nets)))

    def find(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    unmatched = [pin for pin in top_side if pin not in part_side]
    if unmatched:
        fail(f"{len(unmatched)} partition pins on top nets have no partition net, first {unmatched[0]}")
    for pin, number in top_side.items():
        a, b = find(number), find(part_side[pin])
        if a != b:
            parent[max(a, b)] = min(a, b)
    groups = {}
    for number in range(len(nets)):
        groups.setdefault(find(number), []).append(number)

    # Map every node of a joined net to the first net's name
    # Pin nodes that join the parts become internal nodes.
    node_map = {}
    joined = 0
    for root, members in groups.items():
        if len(members) == 1:
            continue
        joined += 1
        head = nets[root][1]
        pins = sorted({fields[1] for number in members for fields in nets[number][3] if is_pin(fields[1])})
        for position, pin in enumerate(pins):
            node_map[pin] = f"{head}:{PIN_BASE + position}"
        for position, number in enumerate(members):
            if number == root:
                continue
            prefix = nets[number][1] + ":"
            for entry in nets[number][4] + nets[number][5]:
                for token in entry[:-1]:
                    if token.startswith(prefix) and token not in node_map:
                        suffix = token[len(prefix):]
                        if not suffix.isdigit():
                            fail(f"node {token} of net {nets[number][1]} has no number")
                        node_map[token] = f"{head}:{position * PART_STRIDE + int(suffix)}"

    def number_is_copy(members):
        return all(number >= top_count for number in members)

    def mapped(entry):
        return [node_map.get(token, token) for token in entry[:-1]] + entry[-1:]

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
        for root in sorted(groups):
            members = groups[root]
            total = sum(nets[number][2] for number in members)
            conn = [fields for number in members for fields in nets[number][3]
                    if not (len(members) > 1 and is_pin(fields[1]))]
            cap = [mapped(entry) for number in members for entry in nets[number][4]]
            res = [mapped(entry) for number in members for entry in nets[number][5]]
            out.write(f"\n*D_NET {nets[root][1]} {total:.6g}\n*CONN\n")
            for fields in conn:
                kind = "*I" if fields[0] == "*P" and number_is_copy(members) else fields[0]
                out.write(" ".join([kind] + fields[1:]) + "\n")
            out.write("*CAP\n")
            for number, entry in enumerate(cap, 1):
                out.write(f"{number} " + " ".join(entry) + "\n")
            out.write("*RES\n")
            for number, entry in enumerate(res, 1):
                out.write(f"{number} " + " ".join(entry) + "\n")
            out.write("*END\n")
    print(f"merge_spef: joined {joined} nets across {len(top_side)} partition pins")
    print(f"merge_spef: wrote {out_path}")


main()
