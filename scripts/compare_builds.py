#!/usr/bin/env python3
"""Compare the final results of two builds.

usage: compare_builds.py BUILD_A BUILD_B

Netlists must match byte for byte. DEF files are compared without their DATE
line, GDS files without the dates in their library and structure headers, and
Liberty views pin by pin with each pin's timing groups in any order, because
the view writer orders them differently from run to run.
"""
import hashlib
import re
import sys
from pathlib import Path

CHAIN = "agc_chain/results/ihp-sg13g2/agc_chain"
TOP = "agc_top/results/ihp-sg13g2/agc_top"
FILES = [
    f"{CHAIN}/eco/6_final.v", f"{CHAIN}/eco/6_final.def", f"{CHAIN}/eco/6_final.gds",
    f"{CHAIN}/eco/agc_chain.lef", f"{CHAIN}/eco/agc_chain_slow.lib", f"{CHAIN}/eco/agc_chain_typ.lib",
    f"{CHAIN}/eco/agc_chain_fast.lib",
    f"{TOP}/base/6_final.v", f"{TOP}/eco/6_final.v",
    f"{TOP}/antenna/6_final.v", f"{TOP}/antenna/6_final.def", f"{TOP}/antenna/6_final.gds",
]


def digest_text(path, skip):
    h = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not skip(line):
                h.update(line)
    return h.hexdigest()


def digest_gds(path):
    data = Path(path).read_bytes()
    h = hashlib.sha256()
    i = 0
    while i < len(data):
        length = int.from_bytes(data[i:i + 2], "big")
        if length < 4:
            break
        # BGNLIB and BGNSTR hold modification and access dates
        if data[i + 2] not in (0x01, 0x05):
            h.update(data[i:i + length])
        i += length
    return h.hexdigest()


def liberty_pins(path):
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}\n', text, re.S):
        body = match.group(2)
        groups = sorted(re.findall(r"timing\(\) \{.*?\n      \}", body, re.S))
        pins[match.group(1)] = (body.split("timing()")[0], groups)
    if not pins:
        raise SystemExit(f"compare_builds: FAIL, no pins in {path}")
    header = text.split('pin("')[0]
    return header, pins


def fingerprint(path):
    name = path.name
    if name.endswith(".gds"):
        return digest_gds(path)
    if name.endswith(".def"):
        return digest_text(path, lambda line: line.startswith(b"# ") or line.startswith(b"DATE"))
    if name.endswith(".lib"):
        return liberty_pins(path)
    return digest_text(path, lambda line: False)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    first, second = Path(sys.argv[1]), Path(sys.argv[2])
    differ = 0
    for relative in FILES:
        a, b = first / relative, second / relative
        for path in (a, b):
            if not path.is_file():
                raise SystemExit(f"compare_builds: FAIL, {path} is missing")
        same = fingerprint(a) == fingerprint(b)
        differ += not same
        print(f"compare_builds: {'same' if same else 'DIFFERS'} {relative}")
    if differ:
        print(f"compare_builds: FAIL, {differ} of {len(FILES)} results differ")
        sys.exit(1)
    print(f"compare_builds: PASS, {len(FILES)} results alike")


main()
