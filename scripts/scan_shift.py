#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 4
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[().;]")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_netlist(path):
    with open(path) as file:
        tokens = TOKEN.findall(file.read())
    masters = {}
    pins = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("module", "input", "output", "inout", "wire", "assign"):
            while tokens[index] != ";":
                index += 1
            index += 1
            continue
        if word == "endmodule":
            index += 1
            continue

        name = tokens[index + 1].lstrip("\\")
        masters[name] = word
        connections = {}
        index += 3
        while tokens[index] != ")":
            if tokens[index] == ".":
                pin = tokens[index + 1]
                if tokens[index + 3] == ")":
                    index += 4
                else:
                    connections[pin] = tokens[index + 3].lstrip("\\")
                    index += 5
            else:
                index += 1
        pins[name] = connections
        index += 2
    return masters, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    masters, pins = read_netlist(arguments.netlist)
    if "u_core.gen_scan[0].u_scan_out.u_cell" not in masters:
        fail(f"{arguments.netlist} has no scan output gates")

    loads = {}
    driver = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    scan_flops = {name for name, connections in pins.items() if "SCD" in connections}

    # ends of a scan path behind buffers and inverters, with their polarity
    def follow(net, inverted):
        ends = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master = masters[name]
                if BUFFER.match(master):
                    pending.append((pins[name].get("X"), inverted))
                elif INVERTER.match(master):
                    pending.append((pins[name].get("Y"), not inverted))
                elif pin == "SCD" and name in scan_flops:
                    ends.append((name, inverted))
                elif name.endswith(".u_scan_out.u_cell") and pin == "A":
                    ends.append((name, inverted))
        return ends

    def source(net):
        while net in driver and BUFFER.match(masters[driver[net][0]]):
            net = pins[driver[net][0]].get("A")
        return driver.get(net, ("", ""))[0]

    # chains from the pads
    chain_of = {}
    chains = []
    problems = []
    for chain in range(CHAINS):
        pad = f"gen_scan_in[{chain}].u_pad"
        tail = f"u_core.gen_scan[{chain}].u_scan_out.u_cell"
        if pad not in pins or tail not in pins:
            fail(f"chain {chain}: no {pad} or {tail} in the netlist")
        if source(pins[tail].get("B")) != "u_pad_test_mode":
            problems.append(f"chain {chain}: {tail}/B is not driven by test_mode")

        members = []
        inverted = False
        outputs = [(pins[pad]["p2c"], False)]
        while True:
            ends = []
            for net, polarity in outputs:
                ends += follow(net, inverted ^ polarity)
            if len(ends) != 1:
                last = members[-1] if members else pad
                found = ", ".join(name for name, _ in ends[:4]) or "nothing"
                problems.append(f"chain {chain}: after {last} the scan path reaches {found}")
                break
            name, inverted = ends[0]
            if name == tail:
                break
            if name.endswith(".u_scan_out.u_cell"):
                problems.append(f"chain {chain}: the scan path ends at {name}")
                break
            if name in chain_of:
                problems.append(f"chain {chain}: {name} is already on chain {chain_of[name]}")
                break
            chain_of[name] = chain
            members.append(name)
            outputs = [(pins[name]["Q"], False)] if "Q" in pins[name] else []
            if "Q_N" in pins[name]:
                outputs.append((pins[name]["Q_N"], True))
        chains.append((members, inverted))

    unchained = sorted(scan_flops - set(chain_of))
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, such as {', '.join(unchained[:3])}")
    lengths = [len(members) for members, _ in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {lengths} differ by more than one")
    traced = time.time()

    # simulation of the whole netlist
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sources = [
        arguments.cells,
        os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        "tests/scan_shift_tb.sv",
        arguments.netlist,
    ]
    objects = os.path.join(arguments.work, "obj")
    build_log = os.path.join(arguments.work, "verilator.log")
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL", "--x-initial", "unique",
        "--output-split", "20000", "--output-split-cfuncs", "1000", "-CFLAGS", "-O1",
        "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "sim",
    ] + sources
    with open(build_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f"verilator stopped with code {built.returncode}, see {build_log}")
    compiled = time.time()

    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+invert{chain}" for chain in range(CHAINS) if chains[chain][1]]
    plusargs += ["+verilator+rand+reset+2", "+verilator+seed+7"]
    run_log = os.path.join(arguments.work, "sim.log")
    with open(run_log, "w") as log:
        run = subprocess.run([os.path.join(objects, "sim")] + plusargs, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=600)
        log.write(run.stdout)
    simulated = time.time()

    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+)  length (\d+)  (PASS|FAIL)(.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(3), match.group(4).strip())

    passed = not problems and run.returncode == 0
    for chain, (members, inverted) in enumerate(chains):
        verdict, detail = results.get(chain, ("FAIL", "no result from the simulation"))
        passed = passed and verdict == "PASS"
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        polarity = "  inverted" if inverted else ""
        print(f"chain {chain}  length {len(members):5d}  {verdict}  {detail}{polarity}  first {first}  last {last}")
    for problem in problems:
        print(f"FAIL  {problem}")
    if run.returncode != 0:
        print(f"FAIL  simulation exited with code {run.returncode}, see {run_log}")
    print(f"{len(scan_flops)} scan flops, trace {traced - started:.0f} s, "
          f"build {compiled - traced:.0f} s, simulation {simulated - compiled:.0f} s")
    print("scan shift PASS" if passed else "scan shift FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
