#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of the tile and of the top, in the simulator with the kit's cell
models, and checks that each chain gives it back after exactly its length and with its polarity, both taken from the
netlist. Seen to fail once on build/checks/bad/scan_se_low.v, a tile netlist with one flop's SE tied low: "tile
chain 0 gave no copy of its input, expected after 1545 cycles, inverting".
"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

from design_files import CheckError, Connectivity, Netlist, ParseError, Result, need, run_check

TILE = "pia_tile"
TOP = "pia_top"
TILE_CHAINS = 4
TOP_CHAINS = 20
STRIP_CHAINS = range(16, 20)
TILE_COLUMNS = 4
EXTRA_SAMPLES = 128
REPEATER_DEPTH = 64


def role(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith(("DFF", "ASYNC_DFF")):
        return "plain_flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("DLL"):
        return "latch"
    return None


# CHAIN STRUCTURE
class Chains:
    """Scan chains of a module, traced from each scan_in bit through buffers, inverters, scan flops, lockup latches and
    hardened blocks to a scan_out bit."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.connectivity = {}
        self.traced = {}

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.netlist, self.netlist.modules[name])
        return self.connectivity[name]

    def terminals(self, module, net):
        """Chain pins that a net reaches directly or through buffers and inverters, with the inversions on the way."""
        connectivity = self.of(module.name)
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, inversions, depth = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in connectivity.net_ports.get(net, []):
                if port.startswith("scan_out[") and module.direction.get("scan_out") == "output":
                    found.append(("port", port, inversions))
            for index, pin in connectivity.pins.get(net, []):
                master = module.instances[index][0]
                if master in self.netlist.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", (index, pin), inversions))
                    continue
                kind = role(master)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", index, inversions))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", index, inversions))
                elif kind in ("buffer", "inverter") and pin == "A" and depth < REPEATER_DEPTH:
                    output = connectivity.pin_net.get((index, "Y"))
                    if output is not None:
                        pending.append((output, inversions + (kind == "inverter"), depth + 1))
        return found

    def trace(self, module_name, port):
        """Follows the chain that enters at a scan_in bit to its scan_out bit: (out port, flops, inversions, route)."""
        key = (module_name, port)
        if key in self.traced:
            return self.traced[key]
        module = self.netlist.modules[module_name]
        connectivity = self.of(module_name)
        if port not in connectivity.port_net:
            raise CheckError(f"{module_name} has no port {port}")
        net = connectivity.port_net[port]
        flops = 0
        inversions = 0
        route = []
        members = set()
        while True:
            found = self.terminals(module, net)
            if len(found) != 1:
                kinds = ", ".join(sorted(kind for kind, _, _ in found)) or "nothing"
                raise CheckError(f"{module_name} chain from {port} stops after {flops} flops at net {net}: "
                                 f"it reaches {kinds}")
            kind, where, passed = found[0]
            inversions += passed
            if kind == "flop":
                if where in members:
                    raise CheckError(f"{module_name} chain from {port} runs into {module.instances[where][1]} again")
                members.add(where)
                flops += 1
                inversions += 1
                net = connectivity.pin_net.get((where, "QN"))
            elif kind == "latch":
                net = connectivity.pin_net.get((where, "Q"))
            elif kind == "block":
                index, pin = where
                master, name, _ = module.instances[index]
                out_port, block_flops, block_inversions, _, _ = self.trace(master, pin)
                route.append((name, pin, out_port))
                flops += block_flops
                inversions += block_inversions
                net = connectivity.pin_net.get((index, out_port))
            else:
                result = (where, flops, inversions % 2, route, members)
                self.traced[key] = result
                return result
            if net is None:
                raise CheckError(f"{module_name} chain from {port} ends at an open output after {flops} flops")

    def registers(self, module_name):
        counts = {"flop": 0, "plain_flop": 0}
        for master, _, _ in self.netlist.modules[module_name].instances:
            kind = role(master)
            if kind in counts:
                counts[kind] += 1
        return counts


# SIMULATION
def flavour_free_copy(source, target):
    """The kit's models exist for RVT only, and the flavours differ in timing alone, so the simulated copy names every
    cell in RVT."""
    with open(source) as text:
        body = re.sub(r"(_ASAP7_75t)_(SL|L)\b", r"\1_R", text.read())
    with open(target, "w") as out:
        out.write(body)


def bench_text(module, chains, samples, pattern_path):
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    joined = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{samples - 1}];
  integer sample;

  {module.name} dut (
    {joined}
  );

  // scan_in changes early in the low phase, and scan_out is read just before the rising edge, while the lockup
  // latches are open.
  initial begin
    $readmemb("{pattern_path}", pattern);
    for (sample = 0; sample < {samples}; sample = sample + 1) begin
      #1 scan_in = pattern[sample];
      #3 $display("S %0d %b", sample, scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $finish;
  end
endmodule
"""


def simulate(arguments, level, module, netlists, chains, samples, folder):
    os.makedirs(folder, exist_ok=True)
    generator = random.Random(f"{level}-{samples}")
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(samples)]
    pattern_path = os.path.abspath(os.path.join(folder, "pattern.mem"))
    with open(pattern_path, "w") as out:
        for word in pattern:
            out.write("".join(str(bit) for bit in reversed(word)) + "\n")
    bench = os.path.join(folder, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(bench_text(module, chains, samples, pattern_path))

    copies = []
    for number, path in enumerate(netlists):
        copy = os.path.join(folder, f"netlist{number}.rvt.v")
        flavour_free_copy(path, copy)
        copies.append(os.path.abspath(copy))
    command = shlex.split(arguments.simulator) + [os.path.abspath(bench)] + copies
    command += [os.path.abspath(model) for model in arguments.models] + ["--top", "scan_shift_tb"]
    log_path = os.path.join(folder, "sim.log")
    with open(os.path.join(folder, "sim.cmd"), "w") as out:
        out.write(shlex.join(command) + "\n")
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        raise CheckError(f"{level}: the simulator stopped with exit {status}; see {log_path}")

    outputs = {}
    with open(log_path) as log:
        for line in log:
            match = re.fullmatch(r"S (\d+) ([01xXzZ]+)\s*", line)
            if match:
                bits = match.group(2).lower()
                if len(bits) != chains:
                    raise ParseError(f"{log_path}: sample {match.group(1)} has {len(bits)} bits")
                outputs[int(match.group(1))] = bits
    if sorted(outputs) != list(range(samples)):
        raise ParseError(f"{log_path}: {len(outputs)} of {samples} samples were printed")
    return pattern, outputs


def judge(result, level, chain, expected_length, expected_inversion, pattern, outputs, samples, chains):
    sent = "".join(str(pattern[sample][chain]) for sample in range(samples))
    seen = "".join(outputs[sample][chains - 1 - chain] for sample in range(samples))
    flipped = sent.translate(str.maketrans("01", "10"))
    expected = flipped if expected_inversion else sent
    polarity = "inverting" if expected_inversion else "not inverting"
    if seen[expected_length:] == expected[:samples - expected_length]:
        return True
    for delay in range(samples - 32):
        for inverted, copy in ((False, sent), (True, flipped)):
            if seen[delay:] == copy[:samples - delay]:
                result.fail(f"{level} chain {chain} gave its input back after {delay} cycles "
                            f"{'inverted' if inverted else 'as sent'}, expected after {expected_length}, {polarity}")
                return False
    result.fail(f"{level} chain {chain} gave no copy of its input, expected after {expected_length} cycles, {polarity}")
    return False


# LEVELS
def check_level(result, arguments, level, top, netlists, chains):
    print(f"scan_shift: {level}: reading {', '.join(netlists)}")
    netlist = Netlist(netlists)
    if top not in netlist.modules:
        raise CheckError(f"{level}: no module {top} in {', '.join(netlists)}")
    module = netlist.modules[top]
    width = module.ranges.get("scan_in")
    if width is None or abs(width[0] - width[1]) + 1 != chains or module.ranges.get("scan_out") != width:
        raise CheckError(f"{level}: {top} has no scan_in and scan_out of {chains} bits")

    tracer = Chains(netlist)
    lengths = {}
    polarity = {}
    chained = set()
    for chain in range(chains):
        out_port, flops, inversion, route, members = tracer.trace(top, f"scan_in[{chain}]")
        chained |= members
        if out_port != f"scan_out[{chain}]":
            result.fail(f"{level} chain {chain} leaves at {out_port}")
        if level == "top":
            expected_route = []
            if chain not in STRIP_CHAINS:
                row, tile_chain = divmod(chain, TILE_CHAINS)
                expected_route = [(f"u_tile_r{row}_c{column}", f"scan_in[{tile_chain}]", f"scan_out[{tile_chain}]")
                                  for column in range(TILE_COLUMNS)]
            if route != expected_route:
                passed = " ".join(name for name, _, _ in route) or "no tile"
                result.fail(f"top chain {chain} passes {passed}, not the tiles that the interface gives it")
        lengths[chain] = flops
        polarity[chain] = inversion

    registers = tracer.registers(top)
    unchained = registers["flop"] - len(chained)
    if registers["plain_flop"]:
        result.fail(f"{level}: {registers['plain_flop']} flops of {top} have no scan input")
    if unchained:
        result.fail(f"{level}: {unchained} scan flops of {top} are on no chain")
    low, high = min(lengths.values()), max(lengths.values())
    print(f"scan_shift: {level}: {chains} chains of {low} to {high} flops, "
          f"{sum(polarity.values())} of them inverting; {registers['flop']} scan flops in {top} itself")

    samples = high + EXTRA_SAMPLES
    folder = os.path.join(arguments.out, level)
    pattern, outputs = simulate(arguments, level, module, netlists, chains, samples, folder)
    good = 0
    for chain in range(chains):
        good += judge(result, level, chain, lengths[chain], polarity[chain], pattern, outputs, samples, chains)
    print(f"scan_shift: {level}: {good} of {chains} chains shifted {samples} cycles and gave the pattern back "
          f"after exactly their length")
    result.figures[f"{level}_chains"] = chains
    result.figures[f"{level}_chains_passed"] = good
    result.figures[f"{level}_chain_flops_min"] = low
    result.figures[f"{level}_chain_flops_max"] = high
    result.figures[f"{level}_netlists"] = netlists


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the tile and the top netlists.")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--simulator", required=True, help="simulator command line, without files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def body(result):
        need(arguments.tile_netlist, *arguments.models)
        levels = [("tile", TILE, [arguments.tile_netlist], TILE_CHAINS),
                  ("top", TOP, [arguments.top_netlist, arguments.tile_netlist], TOP_CHAINS)]
        for level, top, netlists, chains in levels:
            try:
                need(*netlists)
                check_level(result, arguments, level, top, netlists, chains)
            except (CheckError, ParseError, OSError) as error:
                message = str(error)
                result.fail(message if message.startswith(level) else f"{level}: {message}")

    return run_check(Result("scan_shift", arguments.out), body)


if __name__ == "__main__":
    sys.exit(main())
