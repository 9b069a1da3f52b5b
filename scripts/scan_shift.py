#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CELL_OUTPUTS, cell_models, read_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PATTERN = 64
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOPS = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
STATE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
STATE_OUTPUT = re.compile(r"^\tbuf (\(QN?, int_fwire_IQN?\);)$", re.M)

# Flops and latches drive their outputs 50 ps after the clock, and every other model keeps zero delay.
# A zero-delay flop behind a deeper clock tree (a clock gate's branch, useful-skew buffers) sees its edge
# a few delta cycles after its chain neighbour has already changed, and takes the new value. Clock gates
# get no delay, because a gated clock delayed by the same 50 ps would race its flops again.
CLOCK_TO_OUTPUT = "0.05"
VERDICT = {"folder": None, "line": None}


def say(message):
    print(f"scan: {message}", flush=True)
    if message.startswith(("PASS", "FAIL")):
        VERDICT["line"] = f"scan: {message}"


class ChainError(Exception):
    pass


class ModelError(Exception):
    pass


class Design:
    def __init__(self, modules, partition):
        self.modules = modules
        self.partition = partition
        self.drivers = {}

    def module(self, name):
        return self.modules[name]

    def pin_bits(self, instance):
        """Map each pin bit of a module instance to its net bit, for bus and bit-wise connections alike."""
        sub = self.modules[instance.cell]
        bits = {}
        for pin, nets in instance.pins.items():
            pin_bits = [pin] if "[" in pin else sub.bits(pin)
            bits.update(zip(pin_bits, nets))
        return bits

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances.values():
            if instance.cell in self.modules:
                sub = self.modules[instance.cell]
                outputs = set(sub.port_bits("output"))
                for pin_bit, net in self.pin_bits(instance).items():
                    if pin_bit in outputs:
                        drivers[net] = (instance, pin_bit)
                continue
            for pin, bits in instance.pins.items():
                if pin in CELL_OUTPUTS or pin == "rdata_out":
                    for bit in bits:
                        drivers[bit] = (instance, pin)
        self.drivers[module.name] = drivers
        return drivers

    def count_flops(self, module):
        count = 0
        for instance in module.instances.values():
            if SCAN_FLOPS.match(instance.cell):
                count += 1
            elif instance.cell in self.modules:
                count += self.count_flops(self.modules[instance.cell])
        return count

    def trace(self, module, bit):
        """Follow scan_out[bit] of a module back to its scan input; return the flops, inversions and input bit."""
        drivers = self.driver_map(module)
        inputs = set(module.port_bits("input"))
        net = f"scan_out[{bit}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"{module.name} scan_out[{bit}] loops at {net}")
            seen.add(net)
            if net in inputs:
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not match:
                    raise ChainError(f"{module.name} scan_out[{bit}] reaches the input {net}")
                return flops, inversions, int(match.group(1))
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in drivers:
                raise ChainError(f"{module.name} scan_out[{bit}]: net {net} has no driver")
            instance, pin = drivers[net]
            if BUFFERS.match(instance.cell):
                net = instance.pins["A"][0]
            elif INVERTERS.match(instance.cell):
                inversions += 1
                net = instance.pins["A"][0]
            elif SCAN_FLOPS.match(instance.cell) and pin == "QN":
                flops.append(instance)
                inversions += 1
                if "SI" not in instance.pins or not instance.pins["SI"]:
                    raise ChainError(f"{module.name} scan_out[{bit}]: {instance.name} has no scan input")
                net = instance.pins["SI"][0]
            elif instance.cell == self.partition and (match := re.fullmatch(r"scan_out\[(\d+)\]", pin)):
                inner, inner_inversions, inner_input = self.trace(self.modules[self.partition], int(match.group(1)))
                flops.extend(inner)
                inversions += inner_inversions
                net = self.pin_bits(instance).get(f"scan_in[{inner_input}]")
                if net is None:
                    raise ChainError(f"{module.name} scan_out[{bit}]: {instance.name} scan_in[{inner_input}] is open")
            else:
                raise ChainError(f"{module.name} scan_out[{bit}]: net {net} is driven by {instance.cell} {instance.name}")


def apply_fault(design, fault_file, netlist_path, out_path):
    """Write a copy of the partition netlist with one chain broken as the case file describes."""
    text = Path(netlist_path).read_text()
    module = design.module(design.partition)
    edits = []
    for line in Path(fault_file).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        kind, chain, position = line.split()
        chain = int(chain)
        position = int(position)
        flops, _, _ = design.trace(module, chain)
        flops = list(reversed(flops))
        flop = flops[position - 1]
        statement = text[flop.start:flop.end]
        if kind == "enable_low":
            new = re.sub(r"\.SE\s*\([^)]*\)", ".SE(1'b0)", statement)
            say(f"case: scan enable of {flop.name} (chain {chain}, flop {position}) tied low")
        elif kind == "bypass":
            following = flops[position]
            before = text[flop.start:flop.end]
            source = re.search(r"\.SI\s*\(([^)]*)\)", before).group(1)
            statement = text[following.start:following.end]
            new = re.sub(r"\.SI\s*\([^)]*\)", lambda _: f".SI({source})", statement)
            flop = following
            say(f"case: {flops[position - 1].name} (chain {chain}, flop {position}) taken out of the chain")
        elif kind == "falling_edge":
            new = re.sub(r"^SDFH", "SDFL", statement)
            say(f"case: {flop.name} (chain {chain}, flop {position}) clocked on the falling edge")
        else:
            raise SystemExit(f"scan: unknown fault '{kind}' in {fault_file}")
        if new == statement:
            raise SystemExit(f"scan: the fault in {fault_file} changed nothing")
        edits.append((flop.start, flop.end, new))
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    Path(out_path).write_text(text)
    return out_path


def shift_models(models, out_path):
    """Copy the cell models for shifting: no timing checks, and a delay on every flop and latch output."""
    text = models.read_text()
    if "#" in text:
        raise ModelError(f"{models} already carries delays, so the clock trees may no longer arrive at once")
    chunks = re.split(r"(?=^module )", text, flags=re.M)
    delayed = 0
    for index, chunk in enumerate(chunks):
        name = re.match(r"module (\w+) \(([^)]*)\)", chunk)
        if not name:
            continue
        cell = name.group(1)
        pins = {pin.strip() for pin in name.group(2).split(",")}

        # Drop the timing checks and the gates that only feed their conditions
        # iverilog ignores the specify block but still builds and runs those gates, which on the top cost
        # memory and time and check nothing. The checks' delayed pins are wired straight to the pins instead.
        if "// Timing" not in chunk or "endspecify" not in chunk:
            raise ModelError(f"{cell} has no timing section where one was expected")
        function, timing = chunk.split("// Timing", 1)
        tail = timing[timing.index("endspecify") + len("endspecify"):]
        header = function.split("// Function", 1)[0]
        links = []
        for pin in dict.fromkeys(re.findall(r"\bdelayed_(\w+)", header)):
            if pin not in pins:
                raise ModelError(f"{cell} delays {pin}, which is not one of its pins")
            links.append(f"\tassign delayed_{pin} = {pin};\n")
        chunk = function + "".join(links) + tail

        # Delay the output of each flop and latch
        if STATE_CELLS.match(cell):
            chunk, count = STATE_OUTPUT.subn(lambda match: f"\tbuf #({CLOCK_TO_OUTPUT}) {match.group(1)}", chunk)
            if count != 1:
                raise ModelError(f"{cell} has {count} output buffers where one was expected")
            delayed += 1
        chunks[index] = chunk
    if not delayed:
        raise ModelError(f"no flop or latch found in {models}")
    out_path.write_text("".join(chunks))
    return delayed


def dut_include(module, path):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = len(module.bits(port))
        if port == "core_clk" or port.startswith("mac_clk"):
            connections.append(f"    .{port}(clk)")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({width}'d0)")
    lines.append(",\n".join(connections))
    lines.append("  );")
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan:"):
                print(line, end="", flush=True)
        return process.wait()


def check():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=("ccm_group", "ccm"), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--group-netlist", help="partition netlist, for the top")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--fault", help="case file that breaks a partition chain in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "result.txt").unlink(missing_ok=True)
    VERDICT["folder"] = out
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    group_netlist = args.group_netlist if args.level == "ccm" else args.netlist
    for path in dict.fromkeys([args.netlist, group_netlist]):
        if not path or not Path(path).is_file():
            say(f"FAIL, netlist {path} not found")
            return 1

    # Read the netlists
    say(f"reading {args.netlist}" + (f" with {group_netlist}" if args.level == "ccm" else ""))
    modules = read_netlist(group_netlist)
    if args.level == "ccm":
        modules.update(read_netlist(args.netlist))
    design = Design(modules, "ccm_group")
    if args.level not in modules or "ccm_group" not in modules:
        say(f"FAIL, the netlists do not define both {args.level} and ccm_group")
        return 1

    # Break a chain in a copy, when a case asks for it
    sources = [args.netlist] if args.level == "ccm_group" else [args.netlist, group_netlist]
    if args.fault:
        broken = apply_fault(design, args.fault, group_netlist, out / "ccm_group_fault.v")
        sources = [broken if source == group_netlist else source for source in sources]
        modules = read_netlist(broken)
        if args.level == "ccm":
            modules.update(read_netlist(args.netlist))
        design = Design(modules, "ccm_group")

    top = design.module(args.level)
    chains = len(top.bits("scan_in"))
    flop_count = design.count_flops(top)
    say(f"{args.level}: {chains} chains, {flop_count} scan flops in the netlist")

    # Trace each chain through the netlist for its inversions
    structure = {}
    for bit in range(chains):
        try:
            flops, inversions, source = design.trace(top, bit)
            if source != bit:
                raise ChainError(f"scan_out[{bit}] starts at scan_in[{source}]")
            structure[bit] = (len(flops), inversions)
        except ChainError as error:
            structure[bit] = None
            say(f"chain {bit}: trace stops, {error}")

    # Write the stimulus and the DUT hookup
    rng = random.Random(args.seed)
    rows = ["1" * chains] + ["".join(rng.choice("01") for _ in range(chains)) for _ in range(PATTERN - 1)]
    (out / "pattern.mem").write_text("\n".join(rows) + "\n")
    dut_include(top, out / "scan_shift_dut.svh")
    models = out / "asap7_cells_shift.v"
    try:
        delayed = shift_models(cell_models(flow_home, out.parent / "cells"), models)
    except ModelError as error:
        say(f"FAIL, {error}")
        return 1
    say(f"{delayed} flop and latch models switch {float(CLOCK_TO_OUTPUT) * 1000:.0f} ps after their clock")

    # Compile
    binary = out / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", "-I", str(out),
               f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.PATTERN={PATTERN}",
               str(ROOT / "tb/scan_shift_tb.sv"), str(ROOT / "tb/fakeregfile_64x64.sv"), str(models), *sources]
    say("compiling with iverilog")
    if run(command, out / "compile.log") != 0:
        say(f"FAIL, iverilog stopped, see {out / 'compile.log'}")
        return 1
    compiled = time.time()

    # Simulate, capped at the longest traced chain, or at the flop count if a trace stopped
    traced = [entry[0] for entry in structure.values() if entry is not None]
    longest = max(traced) if len(traced) == chains else flop_count
    limit = longest + PATTERN + 8
    log = out / "shift.log"
    command = ["vvp", "-n", str(binary), f"+limit={limit}", f"+pattern={out / 'pattern.mem'}", f"+log={log}"]
    say(f"simulating, at most {limit} cycles in each phase")
    code = run(command, out / "vvp.log")
    binary.unlink()
    if code != 0:
        say(f"FAIL, vvp stopped, see {out / 'vvp.log'}")
        return 1
    simulated = time.time()

    # Read the shift log
    flush = []
    walk = []
    for line in log.read_text().splitlines():
        phase, _, applied, seen = line.split()
        (flush if phase == "flush" else walk).append((applied[::-1], seen[::-1]))
    if not flush or not walk:
        say("FAIL, the shift log is empty")
        return 1

    # Check each chain
    failures = 0
    total = 0
    print(f"{'chain':>5} {'length':>7} {'traced':>7} {'inversions':>10} {'known at':>8}  result", flush=True)
    for bit in range(chains):
        problems = []
        unknown_rows = [index for index, (_, seen) in enumerate(flush) if seen[bit] not in "01"]
        known = unknown_rows[-1] + 2 if unknown_rows else 1
        known = known if known <= len(flush) else None
        steady = flush[-1][1][bit]
        length = None
        if steady not in "01":
            problems.append("output unknown after the flush")
        else:
            first = next((index for index, (_, seen) in enumerate(walk) if seen[bit] != steady), None)
            if first is None:
                problems.append("no response to the walking one")
            else:
                length = first
                for index, (_, seen) in enumerate(walk):
                    expected = walk[index - length][0][bit] if index >= length else "0"
                    expected = expected if steady == "0" else "10"[int(expected)]
                    if seen[bit] != expected:
                        problems.append(f"cycle {index + 1} of the pattern reads {seen[bit]}, expected {expected}")
                        break
                if length == 0:
                    problems.append("length 0")
                if len(walk) < length + PATTERN:
                    problems.append("pattern cut short")
        traced = structure[bit]
        if traced is None:
            problems.append("no traced path")
        elif length is not None:
            if traced[0] != length:
                problems.append(f"simulated length {length} differs from the traced {traced[0]}")
            if (traced[1] % 2) != (steady == "1"):
                problems.append(f"{'inverted' if steady == '1' else 'true'} output, but {traced[1]} inversions")
        total += length or 0
        failures += bool(problems)
        print(f"{bit:>5} {length if length is not None else '-':>7} {traced[0] if traced else '-':>7} "
              f"{traced[1] if traced else '-':>10} {known if known else '-':>8}  "
              f"{'; '.join(problems) if problems else 'pass'}", flush=True)

    # Every scan flop must sit in exactly one chain
    if total != flop_count:
        say(f"chain lengths add up to {total}, the netlist has {flop_count} scan flops")
        failures += 1
    else:
        say(f"chain lengths add up to the {flop_count} scan flops of the netlist")
    say(f"{len(flush) + len(walk)} shift cycles, compile {compiled - started:.0f} s, "
        f"simulation {simulated - compiled:.0f} s")
    if failures:
        say(f"FAIL, {args.level}: {failures} problems")
        return 1
    say(f"PASS, {args.level}: {chains} chains shift")
    return 0


def main():
    code = check()
    if VERDICT["folder"] and VERDICT["line"]:
        (VERDICT["folder"] / "result.txt").write_text(VERDICT["line"] + "\n")
    return code


if __name__ == "__main__":
    sys.exit(main())
