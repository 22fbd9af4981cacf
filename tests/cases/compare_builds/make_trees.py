#!/usr/bin/env python3
"""Write two small build trees for compare_builds.py that differ in one netlist.

usage: make_trees.py DIR
"""
import sys
from pathlib import Path

root = Path(sys.argv[1])
CHAIN = "agc_chain/results/ihp-sg13g2/agc_chain"
TOP = "agc_top/results/ihp-sg13g2/agc_top"
LIB = 'library(x) {\n  cell(x) {\n    pin("a") {\n      direction : input;\n    }\n  }\n}\n'
GDS = bytes.fromhex("000600020258") + bytes.fromhex("001c0102") + bytes(24) + bytes.fromhex("00040400")

for tree in ("first", "second"):
    for name in ("eco/6_final.v", "eco/6_final.def", "eco/6_final.gds", "eco/agc_chain.lef",
                 "eco/agc_chain_slow.lib", "eco/agc_chain_typ.lib", "eco/agc_chain_fast.lib"):
        path = root / tree / CHAIN / name
        path.parent.mkdir(parents=True, exist_ok=True)
        if name.endswith(".gds"):
            path.write_bytes(GDS)
        else:
            path.write_text(LIB if name.endswith(".lib") else "module agc_chain;\nendmodule\n")
    for name in ("base/6_final.v", "eco/6_final.v", "antenna/6_final.v", "antenna/6_final.def",
                 "antenna/6_final.gds"):
        path = root / tree / TOP / name
        path.parent.mkdir(parents=True, exist_ok=True)
        if name.endswith(".gds"):
            path.write_bytes(GDS)
        else:
            body = "module agc_top;\nendmodule\n"
            if tree == "second" and name == "antenna/6_final.v":
                body = "module agc_top;\n  wire spare;\nendmodule\n"
            path.write_text(body)
print(f"make_trees: wrote {root}/first and {root}/second")
