#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE"]
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
LANES = 8
LANE_CHAINS = 8
TOP_FIRST_CHAIN = 64
TOP_CHAINS = 4
BINARY_ZERO = "'b0"


def log(message):
    print(f"scan-shift: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def read_chains(path, first, count):
    if not os.path.isfile(path):
        fail(f"no chain list {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            header = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)$", text)
            if header:
                current = int(header.group(1))
                if current in chains:
                    fail(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {"root": header.group(2), "length": int(header.group(3)), "flops": []}
            elif current is not None and re.match(r"^\S+$", text):
                # The database escapes bus brackets in instance names, the netlist does not
                chains[current]["flops"].append(re.sub(r"\\(.)", r"\1", text))
            else:
                fail(f"{path}:{number}: cannot parse '{text}'")

    # Check the list against itself
    expected = set(range(first, first + count))
    if set(chains) != expected:
        fail(f"{path}: chains {sorted(chains)}, expected {first} to {first + count - 1}")
    seen = {}
    for bit, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {bit} header gives {chain['length']} flops, {len(chain['flops'])} are listed")
        for flop in chain["flops"]:
            if flop in seen:
                fail(f"{path}: {flop} is in chains {seen[flop]} and {bit}")
            seen[flop] = bit
    return chains


def parse_netlist(path):
    """Modules of a flat structural netlist: ports, instances with pin nets, and assigns."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "order": [], "instances": [], "assigns": []}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                direction, high, low, port = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                module["ports"][port] = (direction, width, int(low) if low is not None else None)
                module["order"].append(port)
                continue
            if re.match(r"^(wire|reg|supply0|supply1)\b", statement):
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if assign:
                module["assigns"].append((normal_net(assign.group(1)), normal_net(assign.group(2))))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                fail(f"{path}: cannot parse a statement of {name}: {statement[:120]}")
            cell, instance_name, connections = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\\\S+\s|\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, flags=re.S):
                pins[pin.group(1).strip().lstrip("\\")] = pin.group(2)
            module["instances"].append((cell, instance_name.lstrip("\\"), pins))
        modules[name] = module
    return modules


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return re.sub(r"\s+", "", net)


def bus_bits(connection, width):
    """Nets of a bus pin, index 0 first."""
    connection = connection.strip()
    if connection.startswith("{"):
        parts = [normal_net(part) for part in connection.strip("{}").split(",")]
        parts.reverse()
        return parts
    bus = re.match(r"^(\S+?)\[(\d+):(\d+)\]$", connection)
    if bus:
        name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]
    return [f"{normal_net(connection)}[{index}]" for index in range(width)]


class Connectivity:
    """Loads of every net in one module, for the walk along a chain."""

    def __init__(self, module, macro_pins):
        self.flops = {}
        self.loads = {}
        self.buffers = {}
        for cell, name, pins in module["instances"]:
            base = cell_base(cell)
            if base.startswith("SDF"):
                self.flops[name] = pins
                self.add_load(pins.get("SI"), ("si", name))
            elif re.match(r"^(BUF|HB|CKBUF)", base):
                self.buffers[name] = (pins.get("Y"), 0)
                self.add_load(pins.get("A"), ("buffer", name))
            elif re.match(r"^(INV|CKINV)", base):
                self.buffers[name] = (pins.get("Y"), 1)
                self.add_load(pins.get("A"), ("buffer", name))
            elif cell in macro_pins:
                for pin, width in macro_pins[cell]:
                    if pin in pins:
                        for index, net in enumerate(bus_bits(pins[pin], width)):
                            self.add_load(net, ("macro", f"{name}/{pin}[{index}]"))
        for target, source in module["assigns"]:
            self.add_load(source, ("alias", target))

    def add_load(self, net, load):
        if net:
            self.loads.setdefault(normal_net(net), []).append(load)

    def walk(self, net, ports):
        """Scan inputs and scan ports that a net reaches through buffers, with the inversions on the way."""
        sinks = []
        stack = [(normal_net(net), 0)]
        visited = set()
        while stack:
            current, parity = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in ports:
                sinks.append(("port", current, parity))
            for kind, name in self.loads.get(current, []):
                if kind == "si":
                    sinks.append(("si", name, parity))
                elif kind == "macro":
                    sinks.append(("macro", name, parity))
                elif kind == "alias":
                    stack.append((name, parity))
                else:
                    output, inverts = self.buffers[name]
                    if output:
                        stack.append((normal_net(output), parity ^ inverts))
        return sinks


def cell_base(cell):
    match = CELL_SUFFIX.match(cell)
    return match.group(1) if match else cell


def multiple_drivers(module):
    """Nets that more than one cell output, assign or input port drives."""
    drivers = {}
    for port, (direction, width, low) in module["ports"].items():
        if direction == "input":
            for index in range(width):
                drivers.setdefault(port if low is None else f"{port}[{low + index}]", []).append(f"port {port}")
    for cell, name, pins in module["instances"]:
        if CELL_SUFFIX.match(cell):
            for pin, net in pins.items():
                if pin in CELL_OUTPUTS and net:
                    drivers.setdefault(normal_net(net), []).append(f"{name}/{pin}")
    for target, _ in module["assigns"]:
        drivers.setdefault(target, []).append("assign")
    return {net: sources for net, sources in drivers.items() if len(sources) > 1}


def check_structure(level, module, chains, ports, macro_pins, lane_chain_ports):
    """Follow each chain from scan_in to scan_out through the netlist, flop by flop."""
    connectivity = Connectivity(module, macro_pins)
    errors = []

    # Reject nets with two drivers, which each simulator resolves in its own way
    shorted = multiple_drivers(module)
    for net, sources in sorted(shorted.items())[:20]:
        errors.append(f"{level} net {net} has {len(sources)} drivers: {', '.join(sources)}")
    if shorted:
        log(f"{level}: {len(shorted)} nets with more than one driver")
    for bit, chain in sorted(chains.items()):
        before = len(errors)
        net = f"scan_in[{bit}]"
        inversions = 0
        position = 0
        for flop in chain["flops"] + [None]:
            sinks = connectivity.walk(net, ports)
            wanted = ("si", flop) if flop else ("port", f"scan_out[{bit}]")
            found = [sink for sink in sinks if sink[0] != "port" or sink[1].startswith("scan_out[")]
            if len(found) != 1 or (found[0][0], found[0][1]) != wanted:
                reached = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                where = f"scan_in[{bit}]" if position == 0 else f"{chain['flops'][position - 1]}/QN"
                errors.append(f"chain {bit}: {where} reaches {reached}, expected {wanted[0]} {wanted[1]}")
                break
            inversions += found[0][2]
            if flop:
                if flop not in connectivity.flops:
                    errors.append(f"chain {bit}: {flop} is not a scan flop of {level}")
                    break
                net = connectivity.flops[flop].get("QN")
                position += 1
        if inversions:
            errors.append(f"chain {bit}: {inversions} inverters between its flops")
        if len(errors) == before:
            log(f"{level} chain {bit}: {chain['length']} flops joined in the listed order")
        else:
            log(f"{level} chain {bit}: {errors[-1]}")

    # Check that the lane chains pass the top straight through
    for bit, (instance, pin) in sorted(lane_chain_ports.items()):
        sinks = [sink for sink in connectivity.walk(f"scan_in[{bit}]", ports) if sink[0] != "port"]
        if [(kind, name) for kind, name, _ in sinks] != [("macro", f"{instance}/scan_in[{pin}]")]:
            errors.append(f"scan_in[{bit}] reaches {sinks}, expected {instance}/scan_in[{pin}]")
        out_net = None
        for cell, name, pins in module["instances"]:
            if name == instance and "scan_out" in pins:
                out_net = bus_bits(pins["scan_out"], LANE_CHAINS)[pin]
        sinks = [sink for sink in connectivity.walk(out_net, ports) if sink[0] == "port" and
                 sink[1].startswith("scan_out[")] if out_net else []
        if [(kind, name) for kind, name, _ in sinks] != [("port", f"scan_out[{bit}]")]:
            errors.append(f"{instance}/scan_out[{pin}] reaches {sinks}, expected scan_out[{bit}]")
    return errors


def write_cell_models(path, used_cells):
    """Kit models of the combinational cells in each threshold flavour, and models of the sequential cells."""
    kit = {}
    for family in KIT_FAMILIES:
        matches = [name for name in os.listdir(KIT_MODELS) if name.startswith(f"asap7sc7p5t_{family}_RVT_")]
        if len(matches) != 1:
            fail(f"no single kit model file for {family} in {KIT_MODELS}")
        with open(os.path.join(KIT_MODELS, matches[0])) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            kit[match.group(1)] = match.group(0)

    lines = ["// Cell models for the scan shift simulation, written by scripts/scan_shift.py", "`timescale 1ns/1ps"]
    missing = []
    for cell in sorted(used_cells):
        match = CELL_SUFFIX.match(cell)
        if not match:
            continue
        base = match.group(1)
        sequential = sequential_model(cell, base)
        if sequential:
            lines.append(sequential)
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", base):
            lines.append(f"module {cell};\nendmodule")
        elif base in kit:
            lines.append(kit[base].replace(f"{base}_ASAP7_75t_R", cell, 1))
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for cells {' '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")


def sequential_model(cell, base):
    # Model the flops with nonblocking updates, so that a zero-delay clock tree cannot race the data.
    # The kit's own models rest on tables and on the delayed signals of their timing checks.
    if re.match(r"^SDFH", base):
        return (f"module {cell} (output reg QN, input D, input SE, input SI, input CLK);\n"
                "  always @(posedge CLK) QN <= SE ? ~SI : ~D;\nendmodule")
    if re.match(r"^SDFL", base):
        return (f"module {cell} (output reg QN, input D, input SE, input SI, input CLK);\n"
                "  always @(negedge CLK) QN <= SE ? ~SI : ~D;\nendmodule")
    if re.match(r"^DFFHQN", base):
        return f"module {cell} (output reg QN, input D, input CLK);\n  always @(posedge CLK) QN <= ~D;\nendmodule"
    if re.match(r"^DFFLQN", base):
        return f"module {cell} (output reg QN, input D, input CLK);\n  always @(negedge CLK) QN <= ~D;\nendmodule"
    if re.match(r"^DFFHQ", base):
        return f"module {cell} (output reg Q, input D, input CLK);\n  always @(posedge CLK) Q <= D;\nendmodule"
    if re.match(r"^DFFLQ", base):
        return f"module {cell} (output reg Q, input D, input CLK);\n  always @(negedge CLK) Q <= D;\nendmodule"
    if re.match(r"^DHL", base):
        return f"module {cell} (output reg Q, input D, input CLK);\n  always @* if (CLK) Q = D;\nendmodule"
    if re.match(r"^DLL", base):
        return f"module {cell} (output reg Q, input D, input CLK);\n  always @* if (!CLK) Q = D;\nendmodule"
    if re.match(r"^ICG", base):
        # Update the latch with a blocking assignment, so the gated edge comes in the same step as the others
        return (f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                "  reg enable_latch;\n"
                "  always @* if (!CLK) enable_latch = ENA | SE;\n"
                "  assign GCLK = CLK & enable_latch;\nendmodule")
    return None


def write_testbench(path, level, module, cycles, width, pattern_file, observed_file):
    if level == "vault_lane":
        driven = {"clk_core": "scan_clock", "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_value",
                  "core_rst_n": "1'b1", "vrst_n": "1'b1"}
    else:
        driven = {"scan_clk": "scan_clock", "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_value",
                  "core_rst_n": "1'b1", "prst_n": "1'b1"}
        driven.update({f"vrst{lane}_n": "1'b1" for lane in range(LANES)})
    connections = []
    wires = []
    for port in module["order"]:
        direction, port_width, _ = module["ports"][port]
        if direction == "input":
            connections.append(f"    .{port}({driven.get(port, str(port_width) + BINARY_ZERO)})")
        else:
            wires.append(f"  wire [{port_width - 1}:0] {port}_unused;")
            connections.append(f"    .{port}({'scan_observed' if port == 'scan_out' else port + '_unused'})")
    text = f"""// Scan shift testbench, written by scripts/scan_shift.py
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic scan_clock = 1'b0;
  logic [{width - 1}:0] scan_value = '0;
  logic [{width - 1}:0] pattern [CYCLES];
  wire [{width - 1}:0] scan_observed;
{chr(10).join(wires)}

  {level} dut (
{("," + chr(10)).join(connections)}
  );

  // Shift one bit a cycle, recording scan_out before each rising edge
  initial begin
    int observed;
    $readmemb("{pattern_file}", pattern);
    observed = $fopen("{observed_file}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      $fdisplay(observed, "%b", scan_observed);
      scan_value = pattern[cycle];
      #5;
      scan_clock = 1'b1;
      #5;
      scan_clock = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan-shift: %0d of %0d cycles shifted", cycle + 1, CYCLES);
        $fflush();
      end
    end
    $fclose(observed);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def run(command, log_path, cwd, timeout):
    if shutil.which(command[0]) is None:
        fail(f"{command[0]} is not installed")
    log(f"running {' '.join(command[:3])} ... (log {log_path})")
    start = time.time()

    # Pass the testbench's own progress lines through to the console
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan-shift:"):
                print(line, end="", flush=True)
        process.wait()
        watchdog.cancel()
    if time.time() - start >= timeout:
        fail(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if process.returncode != 0:
        with open(log_path) as handle:
            tail = handle.read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {process.returncode}, see {log_path}")
    return time.time() - start


def netlist_from_database(database, out_dir, name):
    if not os.path.isfile(database):
        fail(f"no database {database}")
    script = os.path.join(out_dir, f"{name}_netlist.tcl")
    netlist = os.path.join(out_dir, f"{name}.v")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "1", script], os.path.join(out_dir, f"{name}_netlist.log"),
        out_dir, 600)
    return netlist


def find_delay(observed, pattern, extra):
    """Every shift delay and inversion under which the known tail of scan_out repeats scan_in."""
    cycles = len(observed)
    known_from = max((cycle + 1 for cycle, value in enumerate(observed) if value not in "01"), default=0)
    versions = (pattern, pattern.translate(str.maketrans("01", "10")))
    matches = []
    for delay in range(1, cycles - extra + 1):
        start = max(delay, known_from)
        if cycles - start < extra:
            break
        for inverted in (0, 1):
            if observed[start:] == versions[inverted][start - delay:cycles - delay]:
                matches.append((delay, inverted))
    return matches


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of one level")
    parser.add_argument("level", choices=["vault_lane", "elver_dre"])
    parser.add_argument("--netlist", help="netlist or .odb of the level (default build/LEVEL/6_final.v)")
    parser.add_argument("--chains", help="chain list (default build/LEVEL/reports/scan_chains.txt)")
    parser.add_argument("--lane-netlist", help="lane netlist or .odb for the top (default build/vault_lane/6_final.v)")
    parser.add_argument("--lane-chains", help="lane chain list for the top")
    parser.add_argument("--out", help="output folder (default build/checks/scan_shift/LEVEL)")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool run")
    parser.add_argument("--cell-models", metavar="FILE", help="only write the cell models of the netlists to FILE")
    args = parser.parse_args()
    if args.extra < 32:
        fail("--extra below 32 cycles leaves too few bits to tell one shift delay from another")

    started = time.time()
    build = os.path.join(ROOT, "build")
    level = args.level
    netlist = os.path.abspath(args.netlist or os.path.join(build, level, "6_final.v"))

    # Write the cell models alone, for other gate-level simulations
    if args.cell_models:
        used = set()
        for path in [netlist] + ([args.lane_netlist] if args.lane_netlist else []):
            if not os.path.isfile(path):
                fail(f"no netlist {path}")
            for module in parse_netlist(path).values():
                used.update(cell for cell, _, _ in module["instances"])
        write_cell_models(args.cell_models, used)
        log(f"wrote models of {len(used)} cell types to {args.cell_models}")
        return
    chain_file = args.chains or os.path.join(build, level, "reports", "scan_chains.txt")
    out_dir = os.path.abspath(args.out or os.path.join(build, "checks", "scan_shift", level))
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)
    log(f"{level}: netlist {netlist}, chains {chain_file}, output {out_dir}")

    # Read the chain lists
    if level == "vault_lane":
        chains = read_chains(chain_file, 0, LANE_CHAINS)
        lane_chains = None
    else:
        chains = read_chains(chain_file, TOP_FIRST_CHAIN, TOP_CHAINS)
        lane_chain_file = args.lane_chains or os.path.join(build, "vault_lane", "reports", "scan_chains.txt")
        lane_chains = read_chains(lane_chain_file, 0, LANE_CHAINS)
        log(f"vault_lane chains from {lane_chain_file}")
    for bit, chain in sorted(chains.items()):
        log(f"{level} chain {bit}: {chain['length']} flops of {chain['root']}")

    # Read the netlists
    sources = []
    if netlist.endswith(".odb"):
        netlist = netlist_from_database(netlist, out_dir, level)
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    modules = parse_netlist(netlist)
    if level not in modules:
        fail(f"{netlist} has no module {level}")
    for port in ("scan_in", "scan_out", "test_mode", "scan_en"):
        if port not in modules[level]["ports"]:
            fail(f"{netlist} has no port {port} on {level}")
    sources.append(netlist)
    macro_pins = {}
    lane_chain_ports = {}
    if level == "elver_dre":
        lane_netlist = os.path.abspath(args.lane_netlist or os.path.join(build, "vault_lane", "6_final.v"))
        if lane_netlist.endswith(".odb"):
            lane_netlist = netlist_from_database(lane_netlist, out_dir, "vault_lane")
        if not os.path.isfile(lane_netlist):
            fail(f"no lane netlist {lane_netlist}")
        lane_modules = parse_netlist(lane_netlist)
        if "vault_lane" not in lane_modules:
            fail(f"{lane_netlist} has no module vault_lane")
        modules.update({name: body for name, body in lane_modules.items() if name not in modules})
        sources.append(lane_netlist)
        macro_pins["vault_lane"] = [("scan_in", LANE_CHAINS)]
        lanes = [name for cell, name, _ in modules[level]["instances"] if cell == "vault_lane"]
        if len(lanes) != LANES or not all(re.search(r"\d+$", name) for name in lanes):
            fail(f"{netlist} has vault_lane instances {lanes}, expected {LANES} numbered ones")
        lanes.sort(key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
        for lane, instance in enumerate(lanes):
            for pin in range(LANE_CHAINS):
                lane_chain_ports[lane * LANE_CHAINS + pin] = (instance, pin)
        log(f"lanes {' '.join(lanes)} hold chains 0 to {LANES * LANE_CHAINS - 1}")
    log(f"read {len(modules[level]['instances'])} instances of {level}")

    # Follow every chain through the netlists
    ports = {f"scan_out[{bit}]" for bit in range(modules[level]["ports"]["scan_out"][1])}
    errors = check_structure(level, modules[level], chains, ports, macro_pins, lane_chain_ports)
    if lane_chains:
        lane_ports = {f"scan_out[{bit}]" for bit in range(LANE_CHAINS)}
        errors += check_structure("vault_lane", modules["vault_lane"], lane_chains, lane_ports, {}, {})

    # Expect each port bit to repeat its chain's length and inversion
    expected = {}
    for bit, chain in chains.items():
        expected[bit] = (chain["length"], f"{level} chain {bit}")
    if lane_chains:
        for bit, (instance, pin) in lane_chain_ports.items():
            expected[bit] = (lane_chains[pin]["length"], f"{instance} chain {pin}")
    width = modules[level]["ports"]["scan_in"][1]
    if set(expected) != set(range(width)) or modules[level]["ports"]["scan_out"][1] != width:
        fail(f"chains {sorted(expected)} do not cover scan_in and scan_out of {width} bits")
    longest = max(length for length, _ in expected.values())
    cycles = longest + args.extra
    log(f"{len(expected)} chains, longest {longest} flops, shifting {cycles} cycles")

    # Write the pattern, one scan_in word a cycle
    generator = random.Random(args.seed)
    patterns = {bit: "".join(generator.choice("01") for _ in range(cycles)) for bit in range(width)}
    pattern_file = os.path.join(out_dir, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[bit][cycle] for bit in reversed(range(width))) + "\n")

    # Build and run the simulation
    models = os.path.join(out_dir, "cells.v")
    used = set()
    for module in modules.values():
        used.update(cell for cell, _, _ in module["instances"])
    write_cell_models(models, used)
    observed_file = os.path.join(out_dir, "observed.txt")
    testbench = os.path.join(out_dir, "scan_shift_tb.sv")
    write_testbench(testbench, level, modules[level], cycles, width, pattern_file, observed_file)
    macros = [os.path.join(ROOT, "macros", name) for name in sorted(os.listdir(os.path.join(ROOT, "macros")))]
    files = [testbench, models] + sources + macros
    if args.simulator == "verilator":
        build_time = run(["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
                          "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint",
                          "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--build-jobs", str(args.jobs),
                          "-CFLAGS", "-O1", "-Mdir", os.path.join(out_dir, "obj_dir")] + files,
                         os.path.join(out_dir, "build.log"), out_dir, args.timeout)
        command = [os.path.join(out_dir, "obj_dir", "Vscan_shift_tb"), "+verilator+rand+reset+2",
                   f"+verilator+seed+{args.seed}"]
    else:
        build_time = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", os.path.join(out_dir, "scan_shift.vvp")] +
                         files, os.path.join(out_dir, "build.log"), out_dir, args.timeout)
        command = ["vvp", "-n", os.path.join(out_dir, "scan_shift.vvp")]
    log(f"built in {build_time:.0f} s")
    run_time = run(command, os.path.join(out_dir, "simulation.log"), out_dir, args.timeout)
    log(f"simulated {cycles} cycles in {run_time:.0f} s")

    # Compare every scan_out bit with its scan_in bit
    if not os.path.isfile(observed_file):
        fail(f"the simulation wrote no {observed_file}")
    with open(observed_file) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles or any(len(word) != width for word in words):
        fail(f"{observed_file} holds {len(words)} words, expected {cycles} of {width} bits")
    passed = 0
    for bit in sorted(expected):
        length, name = expected[bit]
        seen = "".join(word[width - 1 - bit] for word in words)
        unknown = [cycle for cycle in range(length, cycles) if seen[cycle] not in "01"]
        matches = find_delay(seen, patterns[bit], args.extra)
        shown = ", ".join(f"{delay} cycles{' inverted' if inverted else ''}" for delay, inverted in matches)
        parity = length % 2
        if unknown:
            errors.append(f"scan_out[{bit}] ({name}): '{seen[unknown[0]]}' at cycle {unknown[0]}, "
                          f"{len(unknown)} unknown cycles after the fill of {length}, seen {shown or 'no shift'}")
            log(f"scan_out[{bit}] ({name}): unknown after the fill, seen {shown or 'no shift'}")
        elif matches != [(length, parity)]:
            errors.append(f"scan_out[{bit}] ({name}): expected {length} cycles{' inverted' if parity else ''}, "
                          f"seen {shown or 'no shift of the pattern'}")
            log(f"scan_out[{bit}] ({name}): seen {shown or 'no shift of the pattern'}, expected {length}")
        else:
            passed += 1
            log(f"scan_out[{bit}] ({name}): pattern after {length} cycles{', inverted' if parity else ''}")

    # Report the verdict
    for error in errors:
        log(f"error: {error}")
    elapsed = time.time() - started
    if errors:
        fail(f"{len(errors)} {'error' if len(errors) == 1 else 'errors'}, {passed} of {len(expected)} chains shift "
             f"correctly, {elapsed:.0f} s")
    log(f"PASS, {passed} of {len(expected)} chains shift correctly, longest {longest} flops, "
        f"{cycles} cycles, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
