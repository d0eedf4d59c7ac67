#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

from gate_netlist import NetlistError, cell_wrappers, model_for, read_models, read_netlists, used_cells

# TRACING

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.traced = {}
        self.by_name = {}

    def pin_directions(self, cell):
        if cell in self.modules:
            return {name: port[0] for name, port in self.modules[cell].ports.items()}
        model, _ = model_for(cell, self.cells)
        if model is None:
            raise NetlistError(f"no model for cell {cell}")
        return model.ports

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(bit, driver):
            if bit.startswith("const:"):
                return
            if bit in drivers:
                raise NetlistError(f"{module.name}: net {bit} has two drivers")
            drivers[bit] = driver

        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    add(bit, ("port", name))
        for left, right in module.assigns:
            for lhs, rhs in zip(left, right):
                add(lhs, ("assign", rhs))
        for cell, name, pins in module.instances:
            directions = self.pin_directions(cell)
            for pin, bits in pins.items():
                if directions.get(pin) != "output" or bits == ["const:open"]:
                    continue
                if cell in self.modules:
                    inner = self.modules[cell].bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{module.name}.{name}: pin {pin} has {len(bits)} bits, not {len(inner)}")
                    for bit, inner_bit in zip(bits, inner):
                        add(bit, ("instance", cell, name, pin, inner_bit))
                else:
                    for bit in bits:
                        add(bit, ("cell", cell, name, pin))
        self.drivers[module.name] = drivers
        return drivers

    def instance_pins(self, module, instance):
        if module.name not in self.by_name:
            self.by_name[module.name] = {name: (cell, pins) for cell, name, pins in module.instances}
        if instance not in self.by_name[module.name]:
            raise NetlistError(f"{module.name}: no instance {instance}")
        return self.by_name[module.name][instance]

    def trace(self, module_name, start, scan_enable):
        """Walk back from a net to an input port; returns (port bit, elements)."""
        key = (module_name, start)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        elements = []
        seen = set()
        net = start
        while True:
            if net in seen:
                raise NetlistError(f"{module_name}: chain from {start} loops at {net}")
            seen.add(net)
            if net.startswith("const:"):
                raise NetlistError(f"{module_name}: chain from {start} is tied to {net[6:]} after "
                                   f"{sum(1 for e in elements if e[0] == 'flop')} flops")
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{module_name}: net {net} on the chain from {start} has no driver")
            if driver[0] == "port":
                result = (net, elements)
                self.traced[key] = result
                return result
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "instance":
                _, cell, instance, pin, inner_bit = driver
                port_bit, inner = self.trace(cell, inner_bit, scan_enable)
                elements += [(kind, f"{instance}/{name}", inverting) for kind, name, inverting in inner]
                _, pins = self.instance_pins(module, instance)
                port_name = port_bit.split("[")[0]
                position = self.modules[cell].bits(port_name).index(port_bit)
                connection = pins.get(port_name, ["const:open"])
                net = "const:open" if connection == ["const:open"] else connection[position]
                continue

            _, cell, instance, pin = driver
            model, _ = model_for(cell, self.cells)
            kind, output, inverting = model.kind()
            if kind is None or pin != output:
                raise NetlistError(f"{module_name}: chain from {start} passes through {instance} ({cell}), "
                                   "which is neither a scan flop, a buffer nor an inverter")
            _, pins = self.instance_pins(module, instance)
            elements.append((kind, instance, inverting))
            if kind == "flop":
                self.check_enable(module, instance, pins["SE"], scan_enable)
                net = pins["SI"][0]
            else:
                inputs = [p for p in pins if p != output]
                net = pins[inputs[0]][0]

    def check_enable(self, module, instance, bits, scan_enable):
        """SE must come from the scan enable port through buffers alone."""
        drivers = self.driver_map(module)
        net = bits[0] if bits else "const:open"
        inversions = 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                if driver[1] == scan_enable and inversions % 2 == 0:
                    return
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell":
                break
            model, _ = model_for(driver[1], self.cells)
            kind, output, inverting = model.kind()
            if kind not in ("buffer", "inverter"):
                break
            inversions += int(inverting)
            _, pins = self.instance_pins(module, driver[2])
            net = pins[[p for p in pins if p != output][0]][0]
        raise NetlistError(f"{module.name}: SE of {instance} does not come from {scan_enable}")

    def scan_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        result = []
        for cell, name, _ in module.instances:
            if cell in self.modules:
                result += self.scan_flops(cell, f"{prefix}{name}/")
                continue
            model, _ = model_for(cell, self.cells)
            if model is not None and model.kind()[0] == "flop":
                result.append(prefix + name)
        return result


# BENCH

def bench_text(top, module, chains, clocks, scan_in, scan_out, scan_enable, test_mode, patterns, edges,
               period_ns):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    count = len(chains)
    lines += [f"  localparam int CHAINS = {count};", f"  localparam int EDGES = {edges};", ""]

    lines.append("  // PORTS")
    connections = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  logic{width} {name};")
        connections.append(f"    .{name} ({name})")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines.append("  // CHAINS")
    lines.append("  int length [CHAINS];")
    lines.append("  bit inverted [CHAINS];")
    lines.append("  bit [EDGES-1:0] pattern [CHAINS];")
    lines.append("  int mismatches [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines += ["", "  initial begin"]
    for chain in chains:
        index = chain["index"]
        lines.append(f"    length[{index}] = {chain['flops']};")
        lines.append(f"    inverted[{index}] = 1'b{chain['inversions'] % 2};")
        lines.append(f"    pattern[{index}] = {edges}'h{patterns[index]:x};")
    lines += ["  end", ""]

    lines.append("  function automatic logic expected_bit(input int chain, input int edge_count);")
    lines.append("    if (edge_count < length[chain])")
    lines.append("      return 1'bx;")
    lines.append("    return pattern[chain][edge_count - length[chain]] ^ inverted[chain];")
    lines.append("  endfunction")
    lines.append("")

    lines.append("  task automatic check_outputs(input int edge_count);")
    lines.append("    logic wanted;")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      wanted = expected_bit(c, edge_count);")
    lines.append(f"      if ({scan_out}[c] !== wanted) begin")
    lines.append("        mismatches[c]++;")
    lines.append("        if (mismatches[c] <= 4)")
    lines.append(f"          $display(\"chain %0d after edge %0d: {scan_out} is %b, %b expected\", c, edge_count, "
                 f"{scan_out}[c], wanted);")
    lines.append("      end")
    lines.append("      if (wanted !== 1'bx)")
    lines.append("        checked[c]++;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    half = period_ns / 2.0
    others = [name for name in module.port_order
              if module.ports[name][0] == "input" and name not in clocks + [scan_in, scan_enable, test_mode]]
    lines.append("  // SHIFT")
    lines.append("  initial begin")
    lines.append("    int failed;")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append(f"    {scan_enable} = 1'b1;")
    if test_mode:
        lines.append(f"    {test_mode} = 1'b1;")
    lines.append("    // Every other input is unknown, so that the shift is seen not to depend on it.")
    for name in others:
        lines.append(f"    {name} = 'x;")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      mismatches[c] = 0;")
    lines.append("      checked[c] = 0;")
    lines.append(f"      {scan_in}[c] = pattern[c][0];")
    lines.append("    end")
    lines.append(f"    #({half / 2.0});")
    lines.append("    check_outputs(0);")
    lines.append("")
    lines.append("    for (int e = 1; e <= EDGES; e++) begin")
    lines.append(f"      #({half / 2.0});")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #({half / 2.0});")
    lines.append("      check_outputs(e);")
    lines.append(f"      #({half / 2.0});")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      for (int c = 0; c < CHAINS; c++)")
    lines.append(f"        {scan_in}[c] = e < EDGES ? pattern[c][e] : 1'b0;")
    lines.append(f"      #({half / 2.0});")
    lines.append("    end")
    lines.append("")
    lines.append("    failed = 0;")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      $display(\"CHAIN %0d length %0d inverted %0d checked %0d mismatches %0d\", c, length[c], "
                 "inverted[c], checked[c], mismatches[c]);")
    lines.append("      if (mismatches[c] > 0 || checked[c] != EDGES + 1 - length[c])")
    lines.append("        failed++;")
    lines.append("    end")
    lines.append("    if (failed > 0)")
    lines.append("      $error(\"SCAN FAIL %0d of %0d chains\", failed, CHAINS);")
    lines.append("    else")
    lines.append("      $display(\"SCAN PASS %0d chains\", CHAINS);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# COMMANDS

def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.tsv", "files.f", "scan_shift_tb.sv", "cells.v"):
        (out / stale).unlink(missing_ok=True)

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    design = Design(modules, read_models(arguments.models))
    top = modules[arguments.top]

    for name in [arguments.scan_in, arguments.scan_out, arguments.scan_enable] + arguments.clock:
        if name not in top.ports:
            raise NetlistError(f"{arguments.top} has no port {name}")
    if arguments.test_mode and arguments.test_mode not in top.ports:
        raise NetlistError(f"{arguments.top} has no port {arguments.test_mode}")
    ins = top.bits(arguments.scan_in)[::-1]
    outs = top.bits(arguments.scan_out)[::-1]
    if len(ins) != arguments.chains or len(outs) != arguments.chains:
        raise NetlistError(f"{len(ins)} scan inputs and {len(outs)} scan outputs, {arguments.chains} chains expected")

    # Chains
    chains = []
    on_chain = {}
    for index, out_bit in enumerate(outs):
        port_bit, elements = design.trace(arguments.top, out_bit, arguments.scan_enable)
        if port_bit != ins[index]:
            raise NetlistError(f"{out_bit} traces back to {port_bit}, not to {ins[index]}")
        flops = [name for kind, name, _ in elements if kind == "flop"]
        if not flops:
            raise NetlistError(f"{out_bit} reaches {port_bit} through no flop")
        for name in flops:
            if name in on_chain:
                raise NetlistError(f"{name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
        chains.append({
            "index": index,
            "flops": len(flops),
            "inversions": sum(1 for _, _, inverting in elements if inverting),
            "buffers": sum(1 for kind, _, _ in elements if kind in ("buffer", "inverter")),
            "first": flops[-1],
            "last": flops[0],
        })
    unchained = [name for name in design.scan_flops(arguments.top) if name not in on_chain]
    if unchained:
        raise NetlistError(f"{len(unchained)} scan flops on no chain, such as {', '.join(unchained[:3])}")

    with open(out / "chains.tsv", "w") as table:
        table.write("chain\tflops\tinversions\tbuffers\tfirst\tlast\n")
        for chain in chains:
            table.write(f"{chain['index']}\t{chain['flops']}\t{chain['inversions']}\t{chain['buffers']}\t"
                        f"{chain['first']}\t{chain['last']}\n")
    for chain in chains:
        print(f"chain {chain['index']}: {chain['flops']} flops, {chain['inversions']} inversions, "
              f"{chain['buffers']} buffers and inverters, {chain['first']} to {chain['last']}")
    print(f"{len(on_chain)} scan flops on {len(chains)} chains")

    # Bench
    generator = random.Random(arguments.seed)
    longest = max(chain["flops"] for chain in chains)
    edges = longest + arguments.extra
    patterns = [generator.getrandbits(edges) for _ in chains]
    (out / "scan_shift_tb.sv").write_text(bench_text(
        arguments.top, top, chains, arguments.clock, arguments.scan_in, arguments.scan_out,
        arguments.scan_enable, arguments.test_mode, patterns, edges, arguments.period_ns))
    (out / "cells.v").write_text(cell_wrappers(modules, design.cells, used_cells(modules, arguments.top)))
    files = [str(Path(path).resolve()) for path in arguments.models]
    files += [str((out / "cells.v").resolve())]
    files += [str(Path(path).resolve()) for path in arguments.netlist]
    files += [str((out / "scan_shift_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    return 0


def verdict(arguments):
    out = Path(arguments.out)
    table = out / "chains.tsv"
    log = out / "sim.log"
    if not table.exists() or not log.exists():
        print(f"scan shift: {table if not table.exists() else log} is missing")
        return 1
    chains = {}
    for row in table.read_text().splitlines()[1:]:
        fields = row.split("\t")
        chains[int(fields[0])] = int(fields[1])
    reported = {}
    passed = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.search(r"CHAIN (\d+) length (\d+) inverted \d+ checked (\d+) mismatches (\d+)", line)
        if match:
            reported[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
        if re.search(rf"SCAN PASS {len(chains)} chains", line):
            passed = True
    failures = []
    for index, length in chains.items():
        if index not in reported:
            failures.append(f"chain {index} not reported")
            continue
        simulated, checked, mismatches = reported[index]
        if simulated != length or mismatches or checked == 0:
            failures.append(f"chain {index}: length {simulated} of {length}, {checked} bits, {mismatches} wrong")
    if not passed:
        failures.append("no pass line")
    for failure in failures:
        print(f"scan shift: {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL {out}")
        return 1
    total = sum(chains.values())
    print(f"SCAN SHIFT PASS {len(chains)} chains, {total} flops, {min(chains.values())} to "
          f"{max(chains.values())} long")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("prepare")
    first.add_argument("--netlist", action="append", required=True, help="netlist, repeated for hard blocks")
    first.add_argument("--top", required=True)
    first.add_argument("--chains", type=int, required=True)
    first.add_argument("--models", nargs="+", required=True, help="cell models")
    first.add_argument("--out", required=True)
    first.add_argument("--clock", action="append", default=[])
    first.add_argument("--scan-in", default="scan_in")
    first.add_argument("--scan-out", default="scan_out")
    first.add_argument("--scan-enable", default="scan_en")
    first.add_argument("--test-mode", default="test_mode")
    first.add_argument("--period-ns", type=float, default=10.0)
    first.add_argument("--extra", type=int, default=200, help="edges after the longest chain is full")
    first.add_argument("--seed", type=int, default=1)

    second = commands.add_parser("verdict")
    second.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        if not arguments.clock:
            arguments.clock = ["clk"]
        try:
            return prepare(arguments)
        except NetlistError as error:
            print(f"scan shift: {error}")
            print("SCAN SHIFT FAIL")
            return 1
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
