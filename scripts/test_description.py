#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "top" / "xtc_top_pkg.sv"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram" / "lib"
DEFAULT = ROOT / "doc" / "test" / "xtc_test_description.json"

PARTITIONS = 4
TOP_GROUP = 4
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
CHAIN_LOG = re.compile(r"\[INFO FLW-09(12|62)\] scan chain (\d+): (\d+) flops")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                   re.S)

# shift protocol, as constrained in constraints/xtc_top
SCAN_PERIOD_NS = 20
SHIFT_STEP_NS = 4
CORE_CLOCK_MHZ = 117.76
RESET_CYCLES = 4
PORT_BUDGET_NS = 8.0

# status reply fields, as in the interface document, section Status words
STATUS_WORDS = 3
BIST_STATE = {"word": 2, "msb": 3, "lsb": 2}
BIST_FAIL = {"word": 3, "msb": 11, "lsb": 0}
POLL_CYCLES = 256


class DescriptionError(Exception):
    pass


def word(value):
    return f"0x{value:08x}"


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def shown(path):
    path = Path(path).absolute()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


# liberty pin directions

def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', body).group(1)
            pins = re.findall(r'\b(?:pin|bus)\s*\(\s*"?(\w+)[^)]*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body)
            outputs[name] = {pin for pin, direction in pins if direction == "output"}
    return outputs


# structural netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.drivers = {}

    def port_bits(self, port):
        direction, width = self.ports[port]
        return [port] if width is None else [f"{port}[{bit}]" for bit in range(width)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, other = match.groups()
        if comment:
            continue
        if escaped:
            yield "\\" + escaped
        else:
            yield name or number or other


def read_netlist(path, name):
    path = Path(path)
    if not path.exists():
        raise DescriptionError(f"netlist {path} does not exist")
    stream = list(tokens(path.read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise DescriptionError(f"{path}: unexpected end of file")
        token = stream[position]
        if expected is not None and token != expected:
            raise DescriptionError(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def peek():
        return stream[position] if position < len(stream) else None

    def net():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += net()
                if take() == "}":
                    return bits
        if "'" in token:
            return [token]
        if peek() == "[":
            take("[")
            index = take()
            if peek() == ":":
                raise DescriptionError(f"{path}: part select {token}[{index}:...] is not read")
            take("]")
            return [f"{token}[{index}]"]
        return [token]

    def name_list():
        names = []
        while True:
            names.append(take())
            if take() == ";":
                return names

    found = None
    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        take("(")
        while take() != ")":
            pass
        take(";")
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    if lsb != 0:
                        raise DescriptionError(f"{path}: range [{msb}:{lsb}] is not read")
                    width = msb + 1
                for port in name_list():
                    if keyword != "wire":
                        module.ports[port] = (keyword, width)
            elif keyword == "assign":
                target = net()
                take("=")
                source = net()
                take(";")
                if len(target) != len(source):
                    raise DescriptionError(f"{path}: assign of {len(source)} bits to {len(target)}")
                for bit, driver in zip(target, source):
                    module.drivers[bit] = ("assign", driver, None)
            else:
                instance = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = net() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (keyword, pins)
        if module.name == name:
            found = module
    if found is None:
        raise DescriptionError(f"{path} holds no module {name}")
    return found


def connect(module, outputs, submodules):
    for port, (direction, width) in module.ports.items():
        if direction == "input":
            for bit in module.port_bits(port):
                module.drivers[bit] = ("port", bit, None)
    for instance, (cell, pins) in module.instances.items():
        if cell in submodules:
            sub = submodules[cell]
            for pin, bits in pins.items():
                if sub.ports[pin][0] != "output":
                    continue
                width = sub.ports[pin][1]
                # a concatenation lists its bits from the most significant down
                names = [pin] if width is None else [f"{pin}[{bit}]" for bit in reversed(range(width))]
                for bit, name in zip(bits, names):
                    module.drivers[bit] = (instance, name, cell)
            continue
        if cell not in outputs:
            raise DescriptionError(f"{module.name}: no pin directions for cell {cell} ({instance})")
        for pin, bits in pins.items():
            if pin in outputs[cell] and len(bits) == 1:
                module.drivers[bits[0]] = (instance, pin, cell)
            elif pin in outputs[cell]:
                for index, bit in enumerate(bits):
                    module.drivers[bit] = (instance, f"{pin}[{len(bits) - 1 - index}]", cell)


def pin_net(module, instance, pin):
    bits = module.instances[instance][1].get(pin)
    if not bits or len(bits) != 1:
        raise DescriptionError(f"{module.name}: {instance}.{pin} is not connected to one net")
    return bits[0]


def instance_pin_net(module, instance, pin):
    # a bus pin of a submodule, e.g. scan_in[3], within its concatenation
    cell, pins = module.instances[instance]
    match = re.match(r"(\w+)\[(\d+)\]$", pin)
    if not match:
        return pin_net(module, instance, pin)
    bits = pins.get(match.group(1), [])
    index = len(bits) - 1 - int(match.group(2))
    if index < 0:
        raise DescriptionError(f"{module.name}: {instance}.{pin} is not connected")
    return bits[index]


def bare(name):
    return name[1:] if name.startswith("\\") else name


# backward tracing

def follow(module, net, clock=False):
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise DescriptionError(f"{module.name}: loop through {bare(net)}")
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            raise DescriptionError(f"{module.name}: net {bare(net)} has no driver")
        instance, pin, cell = driver
        if instance == "assign":
            net = pin
        elif cell and (BUFFER.match(cell) or INVERTER.match(cell)):
            inversions += 1 if INVERTER.match(cell) else 0
            net = pin_net(module, instance, "A")
        elif clock and cell and CLOCK_GATE.match(cell) and pin == "GCLK":
            net = pin_net(module, instance, "CLK")
        else:
            return driver, inversions


# each chain from scan_out[c] back to scan_in[c], its flops listed from scan_in on
def trace_chains(module, submodule_chains=None):
    chains = {}
    on_chain = {}
    width = module.ports["scan_out"][1]
    for chain in range(width):
        flops = []
        latches = 0
        inversions = 0
        net = f"scan_out[{chain}]"
        while True:
            (instance, pin, cell), inverted = follow(module, net)
            inversions += inverted
            if instance == "port":
                if pin != f"scan_in[{chain}]":
                    raise DescriptionError(f"{module.name}: scan_out[{chain}] traces back to {pin}")
                break
            if cell and SCAN_FLOP.match(cell):
                if pin not in ("Q", "Q_N"):
                    raise DescriptionError(f"{module.name}: chain {chain} leaves {bare(instance)} at {pin}")
                inversions += pin == "Q_N"
                if instance in on_chain:
                    raise DescriptionError(f"{module.name}: {bare(instance)} is on chains {on_chain[instance]} "
                                           f"and {chain}")
                on_chain[instance] = chain
                flops.append(("", instance))
                net = pin_net(module, instance, "SCD")
            elif cell and LATCH.match(cell) and pin == "Q":
                latches += 1
                net = pin_net(module, instance, "D")
            elif submodule_chains and cell in submodule_chains:
                match = re.match(r"scan_out\[(\d+)\]$", pin)
                if not match:
                    raise DescriptionError(f"{module.name}: chain {chain} runs into {bare(instance)}.{pin}")
                inner = submodule_chains[cell][int(match.group(1))]
                flops += [(f"{bare(instance)}/", flop) for _, flop in reversed(inner["flops"])]
                latches += inner["latches"]
                net = instance_pin_net(module, instance, f"scan_in[{match.group(1)}]")
            else:
                raise DescriptionError(f"{module.name}: chain {chain} reaches {cell or instance} "
                                       f"{bare(instance)}.{pin}, which is neither a scan flop nor a buffer")
        if inversions % 2:
            raise DescriptionError(f"{module.name}: chain {chain} inverts its data")
        chains[chain] = {"flops": list(reversed(flops)), "latches": latches}
    return chains, on_chain


def scan_flops(module):
    return [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]


def flop_roots(module, flops, pin):
    roots = {}
    for flop in flops:
        (instance, root, cell), inversions = follow(module, pin_net(module, flop, pin), clock=pin == "CLK")
        if inversions % 2:
            raise DescriptionError(f"{module.name}: {pin} of {bare(flop)} is inverted")
        roots[flop] = (instance, root, cell)
    return roots


def port_root(module, net, expected):
    (instance, pin, cell), inversions = follow(module, net)
    if instance != "port" or pin != expected or inversions % 2:
        raise DescriptionError(f"{module.name}: {bare(net)} comes from {bare(pin)}, not from {expected}")


def clock_source(top, net):
    (instance, pin, cell), inversions = follow(top, net, clock=True)
    if inversions % 2 or not (cell and CLOCK_MUX.match(cell) and pin == "X"):
        raise DescriptionError(f"{top.name}: clock net {bare(net)} is not driven by a clock mux")
    port_root(top, pin_net(top, instance, "S"), "test_mode")
    port_root(top, pin_net(top, instance, "A0"), "clk")
    (source, scan_clock, _), inversions = follow(top, pin_net(top, instance, "A1"), clock=True)
    if source != "port" or not re.match(r"scan_clk\d$", scan_clock) or inversions % 2:
        raise DescriptionError(f"{top.name}: clock mux {bare(instance)} has no scan clock on A1")
    return scan_clock, bare(instance)


def logged_lengths(folder, message):
    found = {}
    logs = sorted(Path(folder).glob("*.log"))
    if not logs:
        raise DescriptionError(f"no flow logs in {folder}")
    for log in logs:
        for kind, chain, flops in CHAIN_LOG.findall(log.read_text(errors="replace")):
            if kind != message:
                continue
            if found.setdefault(int(chain), int(flops)) != int(flops):
                raise DescriptionError(f"the logs in {folder} give chain {chain} two lengths")
    if not found:
        raise DescriptionError(f"no message FLW-09{message} in the logs of {folder}")
    return found


def package_codes():
    text = PACKAGE.read_text()
    codes = {}
    for name in ("OP_BIST_START", "OP_STATUS_READ", "STATUS_DONE", "STATUS_BUSY",
                 "BIST_IDLE", "BIST_DRAINING", "BIST_RUNNING", "BIST_DONE"):
        match = re.search(rf"localparam logic \[\d+:0\] {name} = \d+'d(\d+);", text)
        if not match:
            raise DescriptionError(f"{shown(PACKAGE)} defines no {name}")
        codes[name] = int(match.group(1))
    return codes


def bist_time(path, top_netlist, part_netlist):
    if not Path(path).exists():
        raise DescriptionError(f"BIST result {path} does not exist: run the BIST simulation first, "
                               "or give --without-bist-time")
    result = json.loads(Path(path).read_text())
    if result.get("top_sha256") != sha256(top_netlist) or result.get("part_sha256") != sha256(part_netlist):
        raise DescriptionError(f"BIST result {path} was simulated on other netlists")
    if not result.get("passed"):
        raise DescriptionError(f"BIST result {path} is not a pass")
    cycles = max(result["cycles"].values())
    return {
        "max_cycles": cycles,
        "source": f"BIST simulation of the netlists above, {len(result['cycles'])} runs (one without a fault, "
                  f"one with a fault in each SRAM) with a status read every {result['poll']} cycles. In every "
                  f"run the first status read that found bist_state done came at most {cycles} cycles of clk "
                  "after the start request was offered, with no tone inside. Tones still inside add their "
                  "drain time.",
    }


# description

def describe(args):
    outputs = liberty_outputs([STDCELL_LIBERTY] + sorted(SRAM_LIBERTY.glob("RM_IHPSG13_*_typ_1p20V_25C.lib")))
    part = read_netlist(args.part_netlist, "xtc_part")
    top = read_netlist(args.top_netlist, "xtc_top")
    connect(part, outputs, {})
    connect(top, outputs, {"xtc_part": part})

    partitions = sorted(name for name, (cell, _) in top.instances.items() if cell == "xtc_part")
    if partitions != [f"u_part_{p}" for p in range(PARTITIONS)]:
        raise DescriptionError(f"{shown(args.top_netlist)} holds the partitions {partitions}")

    # chains and the flow's own count
    part_chains, part_on_chain = trace_chains(part)
    top_chains, top_on_chain = trace_chains(top, {"xtc_part": part_chains})
    part_flops = scan_flops(part)
    top_flops = scan_flops(top)
    for module, flops, on_chain in ((part, part_flops, part_on_chain), (top, top_flops, top_on_chain)):
        loose = sorted(set(flops) - set(on_chain))
        if loose:
            raise DescriptionError(f"{module.name}: {len(loose)} scan flops on no chain, e.g. {bare(loose[0])}")

    per_partition = len(part_chains)
    own = len(top_chains) - PARTITIONS * per_partition
    logged = {}
    for chain, flops in logged_lengths(args.part_logs, "12").items():
        for p in range(PARTITIONS):
            logged[p * per_partition + chain] = flops
    logged.update(logged_lengths(args.top_logs, "62"))
    errors = []
    for chain in range(len(top_chains)):
        traced = len(top_chains[chain]["flops"])
        if logged.get(chain) != traced:
            errors.append(f"chain {chain}: {traced} flops traced, the flow logged {logged.get(chain)}")
    extra = sorted(set(logged) - set(top_chains))
    if extra:
        errors.append(f"the flow logged chains {extra}, which the netlists do not have")
    if errors:
        raise DescriptionError("\n".join(errors))

    # scan clock of every flop
    part_clocks = {root for root in flop_roots(part, part_flops, "CLK").values()}
    if part_clocks != {("port", "clk", None)}:
        raise DescriptionError(f"xtc_part: scan flops clocked from {sorted(map(str, part_clocks))}")
    for root in flop_roots(part, part_flops, "SCE").values():
        if root != ("port", "scan_en", None):
            raise DescriptionError(f"xtc_part: a scan enable comes from {bare(root[1])}")
    clocks = {}
    for instance in partitions:
        clocks[instance] = clock_source(top, instance_pin_net(top, instance, "clk"))
        port_root(top, instance_pin_net(top, instance, "scan_en"), "scan_en")
    mux_of = {}
    for flop, root in flop_roots(top, top_flops, "CLK").items():
        if root not in mux_of:
            mux_of[root] = clock_source(top, pin_net(top, flop, "CLK"))
        clocks[flop] = mux_of[root]
    for root in flop_roots(top, top_flops, "SCE").values():
        if root != ("port", "scan_en", None):
            raise DescriptionError(f"xtc_top: a scan enable comes from {bare(root[1])}")

    chains = []
    group_of = {}
    for index, chain in top_chains.items():
        owners = {prefix.rstrip("/") or "xtc_top" for prefix, _ in chain["flops"]}
        sources = {clocks[prefix.rstrip("/")] if prefix else clocks[flop] for prefix, flop in chain["flops"]}
        if len(owners) != 1 or len(sources) != 1:
            raise DescriptionError(f"chain {index} runs through {sorted(owners)} on clocks {sorted(sources)}")
        (scan_clock, mux), = sources
        group = int(scan_clock[-1])
        owner, = owners
        expected = f"u_part_{group}" if group < TOP_GROUP else "xtc_top"
        if owner != expected or (group < TOP_GROUP) != (index < PARTITIONS * per_partition) or \
                (group < TOP_GROUP and index // per_partition != group):
            raise DescriptionError(f"chain {index} of {owner} is clocked by {scan_clock}")
        group_of[index] = (group, scan_clock, mux, owner)
        first = chain["flops"][0]
        last = chain["flops"][-1]
        chains.append({
            "index": index,
            "group": group,
            "scan_clock": scan_clock,
            "length": len(chain["flops"]),
            "first_flop": first[0] + bare(first[1]),
            "last_flop": last[0] + bare(last[1]),
        })
        if chain["latches"]:
            chains[-1]["lockup_latches"] = chain["latches"]

    groups = []
    for group in range(TOP_GROUP + 1):
        members = [index for index, entry in group_of.items() if entry[0] == group]
        if not members:
            raise DescriptionError(f"no chain is clocked by scan_clk{group}")
        owner = group_of[members[0]][3]
        groups.append({
            "group": group,
            "logic": owner,
            "scan_clock": f"scan_clk{group}",
            "clock_mux": group_of[members[0]][2],
            "chains": [min(members), max(members)],
            "flops": len(part_flops) if group < TOP_GROUP else len(top_flops),
        })

    codes = package_codes()
    start = codes["OP_BIST_START"] << 28
    status = codes["OP_STATUS_READ"] << 28
    mask = [0xFFFFFFFF, 0, field_mask(BIST_STATE), field_mask(BIST_FAIL)]
    done = codes["BIST_DONE"] << BIST_STATE["lsb"]
    passing = [status | codes["STATUS_DONE"] << 24, 0, done, 0]

    srams = []
    for instance in sorted(part.instances):
        match = re.match(r"\\?u_sram_([ab])\.", instance)
        if match and part.instances[instance][0].startswith("RM_IHPSG13"):
            for p in range(PARTITIONS):
                srams.append((2 * p + "ab".index(match.group(1)), f"partition {p} SRAM {match.group(1).upper()}",
                              f"u_part_{p}/{bare(instance)}", part.instances[instance][0]))
    for instance in sorted(top.instances):
        match = re.match(r"\\?u_capture\.g_sram\[(\d)\]\.", instance)
        if match and top.instances[instance][0].startswith("RM_IHPSG13"):
            srams.append((8 + int(match.group(1)), f"capture SRAM {match.group(1)}", bare(instance),
                          top.instances[instance][0]))
    srams.sort()
    if [bit for bit, *_ in srams] != list(range(12)):
        raise DescriptionError(f"the netlists hold SRAMs for bist_fail bits {[bit for bit, *_ in srams]}")

    run_time = None if args.without_bist_time else bist_time(args.bist_result, args.top_netlist, args.part_netlist)

    return {
        "generated": f"Generated by scripts/test_description.py from the netlists {shown(args.top_netlist)} "
                     f"(xtc_top) and {shown(args.part_netlist)} (xtc_part), the flow logs in "
                     f"{shown(args.top_logs)} and {shown(args.part_logs)}, and {shown(PACKAGE)}. "
                     "Regenerate it with make test-description rather than editing it.",
        "netlists": {
            "xtc_top": {"path": shown(args.top_netlist), "sha256": sha256(args.top_netlist)},
            "xtc_part": {"path": shown(args.part_netlist), "sha256": sha256(args.part_netlist)},
        },
        "scan": {
            "chain_count": len(chains),
            "chains_per_partition": per_partition,
            "top_chains": own,
            "partition_instances": partitions,
            "flop_cells": sorted({cell for module in (part, top) for cell, _ in module.instances.values()
                                  if SCAN_FLOP.match(cell)}),
            "first_flop": "the flop whose SCD is fed from scan_in",
            "last_flop": "the flop that drives scan_out",
            "groups": groups,
            "chains": chains,
        },
        "protocol": {
            "scan_clocks": {
                "frequency_mhz": 1000 / SCAN_PERIOD_NS,
                "period_ns": SCAN_PERIOD_NS,
                "high_ns": SCAN_PERIOD_NS // 2,
                "ports": [f"scan_clk{group}" for group in range(TOP_GROUP + 1)],
            },
            "modes": [
                {"mode": "shift", "test_mode": 1, "scan_en": 1, "rst_n": 1, "clk": "stopped",
                 "scan_clocks": "running", "rise_ns": [group * SHIFT_STEP_NS for group in range(TOP_GROUP + 1)]},
                {"mode": "capture", "test_mode": 1, "scan_en": 0, "rst_n": 1, "clk": "stopped",
                 "scan_clocks": "running", "rise_ns": [0] * (TOP_GROUP + 1)},
                {"mode": "functional", "test_mode": 0, "scan_en": 0, "rst_n": 1,
                 "clk": f"running at {CORE_CLOCK_MHZ} MHz", "scan_clocks": "stopped"},
            ],
            "rules": [
                "clk must be stopped while test_mode is high, and the scan clocks while it is low.",
                f"rise_ns is the rising edge of each group's scan clock within the {SCAN_PERIOD_NS} ns period, "
                "group 0 first.",
                f"The capture pulse comes at least one scan period ({SCAN_PERIOD_NS} ns) after the last shift edge "
                "of every group, with scan_en low and settled, and the next shift period starts at least one "
                "scan period after the capture pulse.",
                "In test mode the reset synchronizers are bypassed, so rst_n resets every flop directly.",
                f"rst_n must be low for at least {RESET_CYCLES} cycles of clk, and in test mode of every "
                "scan clock.",
                f"scan_in and scan_out of a chain are timed against its group's scan clock with "
                f"{PORT_BUDGET_NS} ns outside the chip.",
            ],
        },
        "memory_bist": {
            "mode": "functional",
            "start_request": [word(start)],
            "start_reply": [word(start | codes["STATUS_DONE"] << 24)],
            "status_request": [word(status)],
            "status_reply_words": 1 + STATUS_WORDS,
            "poll_interval_cycles": POLL_CYCLES,
            "bist_state": dict(BIST_STATE, idle=codes["BIST_IDLE"], draining=codes["BIST_DRAINING"],
                               running=codes["BIST_RUNNING"], done=codes["BIST_DONE"]),
            "bist_fail": dict(BIST_FAIL),
            "busy_status": codes["STATUS_BUSY"],
            "run_time": run_time,
            "reply_mask": [word(value) for value in mask],
            "pass_reply": [word(value) for value in passing],
            "srams": [{
                "bist_fail_bit": bit,
                "sram": name,
                "instance": instance,
                "macro": macro,
                "fail_reply": [word(value) for value in passing[:3] + [1 << bit]],
            } for bit, name, instance, macro in srams],
            "rules": [
                "Word 0 of a reply is its header, words 1 to 3 are status words 1 to 3.",
                "Reply words are those after a reset followed by this sequence alone, and are compared "
                "under reply_mask.",
                "While bist_state is draining or running, a request other than a status read is answered "
                "with busy_status if it passes the opcode, length and range checks.",
                "The test overwrites every SRAM word, so the coefficients must be written again before "
                "tones are sent.",
            ],
        },
    }


def field_mask(field):
    return ((1 << (field["msb"] - field["lsb"] + 1)) - 1) << field["lsb"]


# reading a description, shared with the netlist simulations

def need(condition, message):
    if not condition:
        raise DescriptionError(message)


def hex_words(value, name, length=None):
    need(isinstance(value, list) and all(isinstance(item, str) and re.fullmatch(r"0x[0-9a-f]{8}", item)
                                         for item in value), f"{name} is not a list of 32-bit words")
    need(length is None or len(value) == length, f"{name} has {len(value)} words, not {length}")
    return [int(item, 16) for item in value]


def load(path):
    path = Path(path)
    need(path.exists(), f"test description {path} does not exist")
    try:
        description = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise DescriptionError(f"{path} is not JSON: {error}")
    need(isinstance(description, dict) and next(iter(description), None) == "generated",
         f"{path} does not begin with its 'generated' key")
    try:
        scan = description["scan"]
        chains = scan["chains"]
        count = scan["chain_count"]
        per_partition = scan["chains_per_partition"]
        need([chain["index"] for chain in chains] == list(range(count)), "chains are not numbered 0 to chain_count-1")
        for chain in chains:
            need(chain["group"] in range(TOP_GROUP + 1), f"chain {chain['index']} has group {chain['group']}")
            need(chain["scan_clock"] == f"scan_clk{chain['group']}", f"chain {chain['index']} has clock "
                 f"{chain['scan_clock']}")
            need(isinstance(chain["length"], int) and chain["length"] > 0, f"chain {chain['index']} has length "
                 f"{chain['length']}")
        need(count == PARTITIONS * per_partition + scan["top_chains"], "chain_count does not add up")
        need([group["group"] for group in scan["groups"]] == list(range(TOP_GROUP + 1)),
             f"groups are not numbered 0 to {TOP_GROUP}")
        for group in scan["groups"]:
            need(group["logic"] == ("xtc_top" if group["group"] == TOP_GROUP else f"u_part_{group['group']}"),
                 f"group {group['group']} holds {group['logic']}")
            members = [chain for chain in chains if chain["group"] == group["group"]]
            need(members and [members[0]["index"], members[-1]["index"]] == group["chains"],
                 f"group {group['group']} does not hold chains {group['chains']}")
            need(sum(chain["length"] for chain in members) == group["flops"],
                 f"the chains of group {group['group']} do not hold its {group['flops']} flops")

        clocks = description["protocol"]["scan_clocks"]
        need(clocks["period_ns"] * clocks["frequency_mhz"] == 1000, "scan clock period and frequency disagree")
        modes = {mode["mode"]: mode for mode in description["protocol"]["modes"]}
        need(set(modes) == {"shift", "capture", "functional"}, f"modes {sorted(modes)}")
        for mode in modes.values():
            need(all(mode[signal] in (0, 1) for signal in ("test_mode", "scan_en", "rst_n")),
                 f"mode {mode['mode']} has a level other than 0 or 1")
        need(len(modes["shift"]["rise_ns"]) == TOP_GROUP + 1, "shift mode needs one rise_ns a group")

        bist = description["memory_bist"]
        for name in ("start_request", "start_reply", "status_request"):
            hex_words(bist[name], name, 1)
        replies = bist["status_reply_words"]
        hex_words(bist["reply_mask"], "reply_mask", replies)
        hex_words(bist["pass_reply"], "pass_reply", replies)
        need(isinstance(bist["poll_interval_cycles"], int) and bist["poll_interval_cycles"] > 0,
             "poll_interval_cycles is not a positive count")
        for field in ("bist_state", "bist_fail"):
            need(1 <= bist[field]["word"] < replies and 0 <= bist[field]["lsb"] <= bist[field]["msb"] < 32,
                 f"{field} is not a field of the status reply")
        need(bist["bist_state"]["done"] < 1 << (bist["bist_state"]["msb"] - bist["bist_state"]["lsb"] + 1),
             "bist_state done does not fit its field")
        bits = [sram["bist_fail_bit"] for sram in bist["srams"]]
        width = bist["bist_fail"]["msb"] - bist["bist_fail"]["lsb"] + 1
        need(sorted(bits) == sorted(set(bits)) and all(bit in range(width) for bit in bits),
             f"bist_fail bits {bits}")
        for sram in bist["srams"]:
            hex_words(sram["fail_reply"], f"fail_reply of {sram['sram']}", replies)
            need(isinstance(sram["instance"], str) and sram["instance"], f"{sram['sram']} has no instance")
        need(bist["run_time"] is None or isinstance(bist["run_time"]["max_cycles"], int),
             "run_time has no max_cycles")
    except (KeyError, TypeError, IndexError) as error:
        raise DescriptionError(f"{path} is malformed: {type(error).__name__} {error}")
    except DescriptionError as error:
        raise DescriptionError(f"{path}: {error}")
    return description


def main():
    parser = argparse.ArgumentParser(description="Writes the test description of xtc_top from its final netlists.")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--part-netlist", type=Path, required=True)
    parser.add_argument("--top-logs", type=Path, required=True, help="flow log folder of xtc_top")
    parser.add_argument("--part-logs", type=Path, required=True, help="flow log folder of xtc_part")
    parser.add_argument("--bist-result", type=Path, help="bist_result.json of a BIST simulation of the same netlists")
    parser.add_argument("--without-bist-time", action="store_true",
                        help="leave the BIST run time empty, for a first description of new netlists")
    parser.add_argument("--output", type=Path, default=DEFAULT)
    args = parser.parse_args()
    if not args.without_bist_time and not args.bist_result:
        parser.error("give --bist-result or --without-bist-time")

    try:
        description = describe(args)
        text = json.dumps(description, indent=2) + "\n"
        args.output.parent.mkdir(parents=True, exist_ok=True)
        scratch = args.output.with_suffix(".tmp")
        scratch.write_text(text)
        load(scratch)
        scratch.replace(args.output)
    except DescriptionError as error:
        print(f"test description: ERROR {error}")
        return 1
    scan = description["scan"]
    print(f"test description: {scan['chain_count']} chains of "
          f"{min(c['length'] for c in scan['chains'])} to {max(c['length'] for c in scan['chains'])} flops, "
          f"each as the flow stitched it, {len(description['memory_bist']['srams'])} SRAMs, written to {args.output}")
    if description["memory_bist"]["run_time"] is None:
        print("test description: no BIST run time yet, run the BIST simulation and generate it again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
