#!/usr/bin/env python3
# Scan chain tracer

import json
import sys

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb")
INVERTERS = ("sg13g2_inv_",)
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
LATCHES = ("sg13g2_dllrq_", "sg13g2_dllr_", "sg13g2_dlhq_", "sg13g2_dlhrq_")


def fail(message):
    print(f"trace_chains: FAIL {message}")
    sys.exit(1)


def port_bits(module, name):
    port = module["ports"].get(name)
    if port is None:
        fail(f"the netlist has no port {name}")
    return port["bits"]


def build_drivers(module, cell_ports):
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, index)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions") or cell_ports.get(cell["type"], {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if bit in drivers and isinstance(bit, int):
                        fail(f"net bit {bit} has two drivers, {drivers[bit][1]} and {name}")
                    drivers[bit] = ("cell", name, pin)
    return drivers


def clock_root(module, drivers, bit):
    # Walk back through buffers, inverters and clock gates to a port
    for _ in range(256):
        driver = drivers.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        cell = module["cells"][driver[1]]
        kind = cell["type"]
        if kind.startswith(CLOCK_GATES):
            bit = cell["connections"]["CLK"][0]
        elif kind.startswith(BUFFERS + INVERTERS):
            bit = cell["connections"]["A"][0]
        else:
            return None
    return None


def trace(module, drivers, chain):
    # Walk back from scan_out through each flop's scan input
    bit = port_bits(module, "scan_out")[chain]
    flops = 0
    latches = 0
    inverted = False
    clocks = {}
    seen = set()
    while True:
        if isinstance(bit, str):
            fail(f"chain {chain} reaches the constant {bit}")
        driver = drivers.get(bit)
        if driver is None:
            fail(f"chain {chain} reaches an undriven net after {flops} flops")
        if driver[0] == "port":
            if driver[1] != "scan_in" or driver[2] != chain:
                fail(f"chain {chain} starts at {driver[1]}[{driver[2]}], not scan_in[{chain}]")
            break
        name = driver[1]
        if name in seen:
            fail(f"chain {chain} loops at {name}")
        seen.add(name)
        cell = module["cells"][name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind.startswith("sg13g2_sdf") and driver[2] == "Q":
            flops += 1
            root = clock_root(module, drivers, connections["CLK"][0])
            clocks[root] = clocks.get(root, 0) + 1
            bit = connections["SCD"][0]
        elif kind.startswith(BUFFERS):
            bit = connections["A"][0]
        elif kind.startswith(INVERTERS):
            inverted = not inverted
            bit = connections["A"][0]
        elif kind.startswith(LATCHES):
            latches += 1
            bit = connections["D"][0]
        else:
            fail(f"chain {chain} passes {kind} {name} on pin {driver[2]}")
    return flops, latches, inverted, clocks


def main():
    if len(sys.argv) != 5:
        print("usage: trace_chains.py NETLIST.json TOP CLOCKS PLUSARGS", file=sys.stderr)
        sys.exit(2)
    json_path, top, clock_list, plusargs_path = sys.argv[1:]
    expected_clocks = clock_list.split()

    with open(json_path) as file:
        design = json.load(file)
    modules = design["modules"]
    if top not in modules:
        fail(f"{json_path} has no module {top}")
    module = modules[top]

    # Take pin directions of library cells from their blackboxes
    cell_ports = {}
    for name, body in modules.items():
        cell_ports[name] = {pin: port["direction"] for pin, port in body["ports"].items()}

    drivers = build_drivers(module, cell_ports)
    chains = len(port_bits(module, "scan_out"))
    if chains != len(expected_clocks) or len(port_bits(module, "scan_in")) != chains:
        fail(f"{top} has {chains} scan outputs, and {len(expected_clocks)} chains are expected")

    # Trace every chain and check its clock
    lengths = []
    rings = []
    inverts = []
    failed = False
    for chain in range(chains):
        flops, latches, inverted, clocks = trace(module, drivers, chain)
        names = ", ".join(f"{root} {count}" for root, count in sorted(clocks.items(), key=str))
        print(f"trace_chains: chain {chain}, {flops} scan flops ({names}), "
              f"{latches} lockup latches{', inverted' if inverted else ''}")
        if flops == 0 or list(clocks) != [expected_clocks[chain]]:
            print(f"trace_chains: FAIL chain {chain} must be clocked by {expected_clocks[chain]} alone")
            failed = True
        lengths.append(flops)
        rings.append(1 if expected_clocks[chain] == "ring_clk" else 0)
        inverts.append(int(inverted))

    # Every scan flop must sit on some chain
    total = sum(1 for cell in module["cells"].values() if cell["type"].startswith("sg13g2_sdf"))
    traced = sum(lengths)
    print(f"trace_chains: {traced} of {total} scan flops on the chains")
    if traced != total:
        print(f"trace_chains: FAIL {total - traced} scan flops are on no chain")
        failed = True
    if failed:
        sys.exit(1)

    with open(plusargs_path, "w") as file:
        for name, values in (("lengths", lengths), ("rings", rings), ("inverts", inverts)):
            file.write(f"+{name}={','.join(str(value) for value in values)}\n")


if __name__ == "__main__":
    main()
