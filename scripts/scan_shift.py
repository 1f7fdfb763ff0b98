#!/usr/bin/env python3
"""Scan shift simulation of a level's gate-level netlist."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"ICG\w+_ASAP7_75t_(L|R|SL)$")
PASS_THROUGH = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_(L|R|SL)$")

LEVELS = {
    "ulc_slice": {"chains": [0, 1, 2, 3], "clocks": ["core_clk"], "resets": ["rst_n"]},
    "nassau_ulc": {"chains": list(range(28)), "clocks": ["scan_clk", "core_clk", "axi_clk"],
                   "resets": ["core_rst_n", "axi_rst_n"]},
}
SLICES = ["u_slice%d" % index for index in range(6)]
SHIFT_PINS = {"test_mode": 1, "scan_en": 1, "mbist_mode": 0}

results = []


def report(passed, item, detail):
    results.append(passed)
    print("%s %s: %s" % ("PASS" if passed else "FAIL", item, detail), flush=True)


def finish():
    failed = results.count(False)
    if not results:
        print("FAIL scan_shift: nothing was checked")
        sys.exit(1)
    print("SUMMARY scan_shift: %s, %d passed, %d failed" % ("PASS" if failed == 0 else "FAIL", len(results) - failed, failed))
    sys.exit(0 if failed == 0 else 1)


def fail_and_stop(item, detail):
    report(False, item, detail)
    finish()


# Netlist reading (the structural Verilog that OpenROAD writes)

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def read_modules(path):
    """{module: {"ports": [(direction, name, width)], "instances": [(master, name, {pin: net})]}}"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = []
        for declaration in re.finditer(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(" + NAME + r")\s*;", body):
            direction, high, low, port = declaration.groups()
            width = int(high) - int(low) + 1 if high else 0
            ports.append((direction, port.strip(), width))
        instances = []
        for statement in body.split(";"):
            statement = re.match(r"\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((\s*\..*)\)\s*$", statement, re.S)
            if not statement:
                continue
            master, instance, connections = statement.groups()
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(\s*(" + NAME + r"|[^()]*?)\s*\)", connections):
                pins[connection.group(1)] = connection.group(2).strip()
            instances.append((master, instance.strip(), pins))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def read_chain_report(path):
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2 and fields[0].isdigit() and fields[1].isdigit():
            lengths[int(fields[0])] = int(fields[1])
    return lengths


def clock_gate_enables(module, ports):
    """Each clock gate's SE traced back through buffers and inverters to a port, with its inversion."""
    drivers = {}
    for master, name, pins in module["instances"]:
        if PASS_THROUGH.match(master) or INVERTER.match(master):
            output = pins.get("Y")
            if output:
                drivers[output] = (pins.get("A"), bool(INVERTER.match(master)))
    found = []
    for master, name, pins in module["instances"]:
        if not CLOCK_GATE.match(master):
            continue
        net = pins.get("SE")
        inverted = False
        for _ in range(64):
            if net in drivers:
                net, flip = drivers[net]
                inverted ^= flip
            else:
                break
        found.append((name, net, inverted))
    return found


# Harness

def write_harness(path, top, ports, chain_width, cycles, seed, period):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append("  reg clock = 1'b0;")
    lines.append("  reg [%d:0] scan_in_bits = 0;" % (chain_width - 1))
    lines.append("  wire [%d:0] scan_out_bits;" % (chain_width - 1))
    connections = []
    for direction, name, width in ports:
        if name == "scan_in":
            value = "scan_in_bits"
        elif name == "scan_out":
            value = "scan_out_bits"
        elif direction == "output":
            value = ""
        elif name in LEVELS[top]["clocks"]:
            value = "clock"
        elif name in LEVELS[top]["resets"]:
            value = "1'b1"
        elif name in SHIFT_PINS:
            value = "1'b%d" % SHIFT_PINS[name]
        else:
            value = "%d'b0" % max(width, 1)
        connections.append("    .%s(%s)" % (name if not name.startswith("\\") else name + " ", value))
    lines.append("  %s dut (\n%s\n  );" % (top, ",\n".join(connections)))
    half = period / 2
    lines.append("  always #%g clock = ~clock;" % half)
    lines.append("""
  integer log;
  integer cycle;
  integer seed;
  initial begin
    seed = %d;
    log = $fopen("shift.log", "w");
    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin
      @(negedge clock);
      scan_in_bits = {$random(seed), $random(seed)};
      #%g;
      $fdisplay(log, "%%0d %%b %%b", cycle, scan_in_bits, scan_out_bits);
    end
    $fclose(log);
    $display("harness done at cycle %%0d", cycle);
    $finish;
  end
endmodule""" % (seed, cycles, half - 0.5))
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, help="the level's netlist, for example build/ulc_slice/6_final.v")
    parser.add_argument("--chains", required=True, help="the level's chain report (scan_chains.txt)")
    parser.add_argument("--slice-netlist", help="the slice's netlist, linked into the top")
    parser.add_argument("--slice-chains", help="the slice's chain report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--margin", type=int, default=200, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="auto", choices=["auto", "iverilog", "verilator"],
                        help="auto takes Icarus for the slice and Verilator for the top")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each of build and run")
    arguments = parser.parse_args()
    # The simulation runs in the output folder
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    level = arguments.level

    # Inputs
    needed = [arguments.netlist, arguments.chains]
    if level == "nassau_ulc":
        if not arguments.slice_netlist or not arguments.slice_chains:
            fail_and_stop("inputs", "the top needs --slice-netlist and --slice-chains")
        needed += [arguments.slice_netlist, arguments.slice_chains]
    for path in needed + [arguments.lib_dir]:
        if not os.path.exists(path):
            fail_and_stop("inputs", "%s is missing" % path)

    # Expected chains
    own = read_chain_report(arguments.chains)
    expected = {}
    if level == "ulc_slice":
        expected = dict(own)
    else:
        slice_lengths = read_chain_report(arguments.slice_chains)
        for slice_index in range(6):
            for chain in range(4):
                if chain in slice_lengths:
                    expected[4 * slice_index + chain] = slice_lengths[chain]
        expected.update(own)
    missing = [chain for chain in LEVELS[level]["chains"] if chain not in expected]
    if missing:
        fail_and_stop("chain report", "no length for chains %s" % missing)

    # Structure: scan flops, and the clock gates' test enables
    netlists = [(arguments.netlist, level)]
    if level == "nassau_ulc":
        netlists.append((arguments.slice_netlist, "ulc_slice"))
    flop_total = 0
    top_ports = None
    for path, module_name in netlists:
        modules = read_modules(path)
        if module_name not in modules:
            fail_and_stop("netlist", "%s has no module %s" % (path, module_name))
        module = modules[module_name]
        if module_name == level:
            top_ports = module["ports"]
        flops = sum(1 for master, _, _ in module["instances"] if SCAN_FLOP.match(master))
        copies = 6 if (level == "nassau_ulc" and module_name == "ulc_slice") else 1
        if level == "nassau_ulc" and module_name == level:
            placed = [name for master, name, _ in module["instances"] if master == "ulc_slice"]
            report(sorted(placed) == SLICES, "slice instances", " ".join(sorted(placed)) or "none")
        flop_total += copies * flops
        port_names = {name for _, name, _ in module["ports"]}
        gates = clock_gate_enables(module, port_names)
        wrong = ["%s (SE from %s%s)" % (name, "inverted " if inverted else "", net)
                 for name, net, inverted in gates if net not in ("scan_en", "test_mode") or inverted]
        report(not wrong, "%s clock gates" % module_name,
               "%d of %d have SE on scan_en or test_mode%s" % (len(gates) - len(wrong), len(gates),
                                                               "" if not wrong else ", not " + ", ".join(wrong[:5])))
        print("  %s: %d scan flops%s" % (module_name, flops, " per copy" if copies > 1 else ""))
    if not top_ports:
        fail_and_stop("netlist", "no ports read from %s" % arguments.netlist)
    widths = {name: width for _, name, width in top_ports}
    chain_width = len(LEVELS[level]["chains"])
    if widths.get("scan_in") != chain_width or widths.get("scan_out") != chain_width:
        fail_and_stop("ports", "scan_in/scan_out are not %d bits wide" % chain_width)
    expected_total = sum(expected[chain] for chain in LEVELS[level]["chains"])
    report(flop_total == expected_total, "chain report against netlist",
           "%d scan flops in the netlist, %d in the chain reports" % (flop_total, expected_total))

    # Models and harness
    models = os.path.join(arguments.out, "cell_models.v")
    generator = os.path.join(HERE, "scan_shift", "cell_models.py")
    status = subprocess.run([sys.executable, generator, "--lib-dir", arguments.lib_dir, models])
    if status.returncode != 0:
        fail_and_stop("cell models", "the generator failed")
    cycles = max(expected.values()) + arguments.margin
    harness = os.path.join(arguments.out, "scan_shift_tb.v")
    write_harness(harness, level, top_ports, chain_width, cycles, arguments.seed, 10.0)

    sources = [models, os.path.join(HERE, "scan_shift", "hand_models.v"),
               os.path.join(ROOT, "tb", "models", "fakeram_256x64.v"), arguments.netlist]
    if level == "nassau_ulc":
        sources.append(arguments.slice_netlist)
    sources.append(harness)
    log_path = os.path.join(arguments.out, "shift.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    simulator = arguments.simulator
    if simulator == "auto":
        simulator = "iverilog" if level == "ulc_slice" else "verilator"
    tools = ["iverilog", "vvp"] if simulator == "iverilog" else ["verilator"]
    absent = [tool for tool in tools if not shutil.which(tool)]
    if absent:
        fail_and_stop("tools", "%s not on PATH" % " ".join(absent))
    started = time.time()
    if simulator == "iverilog":
        binary = os.path.join(arguments.out, "scan_shift.vvp")
        build = ["iverilog", "-g2005", "-o", binary, "-s", "scan_shift_tb"] + sources
        run = ["vvp", "-n", binary]
    else:
        # Verilator is two-state and its scheduler keeps a gated clock in step
        # with its root, so the flops need no clock-to-output delay
        # The slice stays one module for its six copies, and the C++ is built
        # with little optimization, because the run itself takes a second
        objects = os.path.join(arguments.out, "obj_dir")
        configuration = os.path.join(arguments.out, "scan_shift.vlt")
        open(configuration, "w").write('`verilator_config\nno_inline -module "ulc_slice"\n')
        build = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DULC_CLOCK_TO_Q=", "--Mdir", objects,
                 "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O0",
                 "--top-module", "scan_shift_tb", "-o", "scan_shift_sim", configuration] + sources
        run = [os.path.join(objects, "scan_shift_sim")]
    try:
        compile_run = subprocess.run(build, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail_and_stop("compile", "%s took more than %d s" % (simulator, arguments.timeout))
    if compile_run.returncode != 0:
        print(compile_run.stdout[-2000:], compile_run.stderr[-3000:])
        fail_and_stop("compile", "%s failed" % simulator)
    compiled = time.time() - started
    try:
        simulation = subprocess.run(run, cwd=arguments.out, capture_output=True, text=True,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail_and_stop("simulation", "no result within %d s" % arguments.timeout)
    simulated = time.time() - started - compiled
    if simulation.returncode != 0 or "harness done" not in simulation.stdout:
        print(simulation.stdout[-2000:], simulation.stderr[-2000:])
        fail_and_stop("simulation", "the simulation ended without finishing the shift")
    print("  %s: build %.0f s, run %.0f s for %d cycles" % (simulator, compiled, simulated, cycles))

    # Chains
    scan_in_rows = []
    scan_out_rows = []
    for line in open(log_path):
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != chain_width or len(fields[2]) != chain_width:
            fail_and_stop("simulation", "unreadable log line %r" % line.strip())
        scan_in_rows.append(fields[1][::-1])
        scan_out_rows.append(fields[2][::-1])
    if len(scan_in_rows) != cycles:
        fail_and_stop("simulation", "%d of %d cycles logged" % (len(scan_in_rows), cycles))
    measured_total = 0
    for chain in LEVELS[level]["chains"]:
        shifted_in = [row[chain] for row in scan_in_rows]
        shifted_out = [row[chain] for row in scan_out_rows]
        length = expected[chain]
        # Measured length: the lag at which scan_out repeats scan_in over the whole tail
        measured = None
        for lag in range(0, cycles - arguments.margin // 2 + 1):
            for parity in "01":
                if all(shifted_out[cycle] in "01" and (shifted_out[cycle] != shifted_in[cycle - lag]) == (parity == "1")
                       for cycle in range(lag, cycles)):
                    measured = (lag, int(parity))
                    break
            if measured:
                break
        if measured is None:
            unknown = sum(1 for bit in shifted_out[length:] if bit not in "01")
            report(False, "chain %d" % chain, "expected %d flops, scan_out never repeats scan_in (%d X or Z samples after cycle %d)"
                   % (length, unknown, length))
            continue
        lag, parity = measured
        measured_total += lag
        detail = "length %d (expected %d), %s (expected %s)" % (
            lag, length, "inverted" if parity else "not inverted", "inverted" if length % 2 else "not inverted")
        report(lag == length and parity == length % 2, "chain %d" % chain, detail)
    print("  %d flops shifted in all, %d in the netlist" % (measured_total, flop_total))
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail_and_stop("scan_shift", "stopped on %s: %s" % (type(error).__name__, error))
