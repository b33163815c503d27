#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import test_description

ROOT = Path(__file__).resolve().parent.parent
BENCHES = ROOT / "tb" / "netlist"
HAND_MODELS = [BENCHES / "sg13g2_slgcp_1.v"]
SRAM_MODELS = sorted((ROOT / "tb" / "models").glob("RM_IHPSG13_*.v"))
LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[hl]")


class CheckError(Exception):
    pass


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def run(command, log):
    Path(str(log) + ".cmd").write_text(" ".join(shlex.quote(str(word)) for word in command) + "\n")
    with open(log, "w") as out:
        status = subprocess.call([str(word) for word in command], stdout=out, stderr=subprocess.STDOUT)
    return status, Path(log).read_text(errors="replace")


def fresh(path, stamp):
    return path.exists() and path.read_text() == stamp


def cell_library(build):
    out = build / "cells" / "sg13g2_cells.v"
    stamp = digest([LIBERTY] + HAND_MODELS, "cells")
    if out.exists() and fresh(Path(str(out) + ".stamp"), stamp):
        return out
    out.parent.mkdir(parents=True, exist_ok=True)
    raw = out.parent / "liberty.v"
    status, text = run(["yosys", "-q", "-p",
                        f"read_liberty -ignore_miss_func -ignore_miss_dir {LIBERTY}; write_verilog -noattr {raw}"],
                       out.parent / "yosys.log")
    if status != 0:
        raise CheckError(f"yosys could not read {LIBERTY}:\n{text}")

    replaced = {path.stem for path in HAND_MODELS}
    kept = []
    for body, name in re.findall(r"(module (\w+)\(.*?endmodule\n)", raw.read_text(), re.S):
        # a flop clocked on the edge that opens a read_liberty latch takes the latch's new value,
        # where silicon gives the old one, so latches are left out and a netlist holding one
        # stops at elaboration until the latch has a hand model
        if name in replaced or LATCH.match(name) or "always @*" in body:
            continue
        kept.append(body)
    out.write_text("`timescale 1ns/1ps\n\n" + "\n".join(kept))
    Path(str(out) + ".stamp").write_text(stamp)
    return out


def icarus_sram_models(build):
    # Icarus 13 crashes on the cast string'(path[start]) in the models' fault matching, so the
    # Icarus runs read copies that take a one-character substring instead
    folder = build / "models"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for model in SRAM_MODELS:
        copy = folder / model.name
        copy.write_text(model.read_text().replace("string'(path[start])", "path.substr(start, start)"))
        copies.append(copy)
    return copies


def netlist_cells(path, module):
    if not path.exists():
        raise CheckError(f"netlist {path} does not exist")
    text = path.read_text()
    if not re.search(rf"^module {module}\b", text, re.M):
        raise CheckError(f"{path} holds no module {module}")
    cells = {}
    for master, _ in CELL.findall(text):
        if master not in ("module", "input", "output", "wire", "assign", "inout"):
            cells[master] = cells.get(master, 0) + 1
    return text, cells


def check_netlists(args, library):
    part_text, part_cells = netlist_cells(args.part_netlist, "xtc_part")
    top_text, top_cells = netlist_cells(args.top_netlist, "xtc_top")
    if top_cells.get("xtc_part") != 4:
        raise CheckError(f"{args.top_netlist} holds {top_cells.get('xtc_part', 0)} xtc_part instances, not 4")

    modelled = set(re.findall(r"^module (\w+)", library.read_text(), re.M))
    modelled |= {path.stem for path in HAND_MODELS + SRAM_MODELS} | {"xtc_part"}
    missing = sorted((set(part_cells) | set(top_cells)) - modelled)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))

    width = int(re.search(r"^\s*output \[(\d+):0\] scan_out;", top_text, re.M).group(1)) + 1
    part_chains = int(re.search(r"^\s*output \[(\d+):0\] scan_out;", part_text, re.M).group(1)) + 1
    flops = [sum(n for master, n in cells.items() if FLOP.match(master)) for cells in (part_cells, top_cells)]
    print(f"netlists: {args.part_netlist} ({sum(part_cells.values())} cells, {flops[0]} flops), "
          f"{args.top_netlist} ({sum(top_cells.values())} cells, {flops[1]} flops), {width} scan chains")
    return width, part_chains, flops


def verilate(name, top, sources, parameters, build, threads):
    folder = build / name
    binary = folder / top
    command = ["verilator", "--binary", "--timing", "-j", threads, "--threads", 1, "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "-Mdir", folder, "-o", top]
    command += [f"-G{key}={value}" for key, value in parameters.items()] + sources
    stamp = digest(sources, " ".join(map(str, command)))
    if binary.exists() and fresh(folder / "build.stamp", stamp):
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()
    status, text = run(command, build / f"{name}_build.log")
    if status != 0:
        raise CheckError(f"verilator failed, see {build / f'{name}_build.log'}")
    (folder / "build.stamp").write_text(stamp)
    print(f"{name}: built in {time.time() - started:.0f} s")
    return binary


def bench_errors(text):
    return [re.sub(r"^(BIST|RESET) FAIL:? ", "", line) for line in text.splitlines()
            if re.search(r"%Error|^ERROR|Assertion failed|Segmentation|BIST FAIL|RESET FAIL", line)]


def description_of(args, netlists=False):
    description = test_description.load(args.description)
    if netlists:
        for module, path in (("xtc_top", args.top_netlist), ("xtc_part", args.part_netlist)):
            if description["netlists"][module]["sha256"] != test_description.sha256(path):
                raise CheckError(f"{args.description} describes {description['netlists'][module]['path']}, "
                                 f"not {path}: generate it again with make test-description")
    return description


def shift_settings(description):
    clocks = description["protocol"]["scan_clocks"]
    shift = next(mode for mode in description["protocol"]["modes"] if mode["mode"] == "shift")
    period, high, rise = clocks["period_ns"], clocks["high_ns"], shift["rise_ns"]
    # the bench moves its clocks on whole nanoseconds
    if not all(isinstance(value, int) for value in [period, high] + rise) or \
            not (0 < high < period and all(0 <= value < period for value in rise)):
        raise CheckError(f"shift clocks of {period} ns, high for {high} ns, rising at {rise} ns, "
                         "are not whole nanoseconds inside the period")
    settings = [f"+period={period}", f"+high={high}"] + [f"+rise{group}={value}" for group, value in enumerate(rise)]
    return settings + [f"+{signal}={shift[signal]}" for signal in ("test_mode", "scan_en", "rst_n")]


def scan_check(args):
    description = description_of(args, netlists=True)
    scan = description["scan"]
    library = cell_library(args.build)
    width, part_chains, flops = check_netlists(args, library)
    if (scan["chain_count"], scan["chains_per_partition"]) != (width, part_chains):
        raise CheckError(f"the description gives {scan['chain_count']} chains, {scan['chains_per_partition']} a "
                         f"partition, the netlists {width} and {part_chains}")
    expected = {chain["index"]: chain["length"] for chain in scan["chains"]}
    group_of = {chain["index"]: chain["group"] for chain in scan["chains"]}
    settings = shift_settings(description)

    sources = [library] + SRAM_MODELS + HAND_MODELS + [BENCHES / "xtc_scan_tb.sv", args.part_netlist, args.top_netlist]
    parameters = {"CHAINS": width, "MAX_LENGTH": 2 * max(expected.values())}
    binary = verilate("scan", "xtc_scan_tb", sources, parameters, args.build, args.threads)
    groups = args.build / "scan" / "chain_groups.hex"
    groups.write_text("".join(f"{group_of[chain]:x}\n" for chain in range(width)))

    # scan data reaches the SRAMs' BIST enables, so the models' guard on A_BIST_EN fires while
    # shifting. It is counted, not judged, and must not stop the run.
    started = time.time()
    command = [binary, "+verilator+error+limit+1000000", f"+groups={groups}"] + settings
    status, text = run(command, args.build / "scan.log")
    print(f"scan: simulated in {time.time() - started:.0f} s")
    guard = [line for line in text.splitlines() if "A_BIST_EN changed to" in line]
    print(f"scan: {len(guard)} messages of the SRAM models' BIST enable guard while shifting, not judged")
    text = "\n".join(line for line in text.splitlines() if "A_BIST_EN changed to" not in line)

    measured = {}
    reported = set()
    faults = bench_errors(text) + ([] if status == 0 else [f"simulation exit status {status}"])
    for line in text.splitlines():
        match = re.match(r"chain (\d+) group (\d+) (.*)", line)
        if not match:
            continue
        chain, verdict = int(match.group(1)), match.group(3)
        reported.add(chain)
        if int(match.group(2)) != group_of[chain]:
            faults.append(f"chain {chain}: the bench shifted it in group {match.group(2)}, not {group_of[chain]}")
        if not verdict.startswith("length "):
            faults.append(f"chain {chain}: {verdict}")
            continue
        measured[chain] = int(verdict.split()[1])
        if measured[chain] != expected[chain]:
            faults.append(f"chain {chain}: {measured[chain]} flops shifted, the description gives {expected[chain]}")
    if reported != set(range(width)):
        faults.append(f"the bench reported {len(reported)} of {width} chains")
    noise = re.search(r"^noise: (\d+) new patterns", text, re.M)
    if not noise or int(noise.group(1)) == 0:
        faults.append("the bench drove no pattern on the partitions' ring and control ports")
    else:
        print(f"scan: the partitions' ring and control ports took {noise.group(1)} patterns of their own")

    # every flop of each level lies on exactly one of its chains
    for entry in scan["groups"]:
        group = entry["group"]
        lengths = [measured.get(c, 0) for c in range(width) if group_of[c] == group]
        level_flops = flops[1] if entry["logic"] == "xtc_top" else flops[0]
        print(f"group {group}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{sum(lengths)} in all, {level_flops} flops in the netlist")
        if sum(lengths) != level_flops:
            faults.append(f"group {group}: chains hold {sum(lengths)} flops, the netlist {level_flops}")
    return report("SCAN", faults, f"{width} chains shift their own scan_in pattern with the lengths of the test "
                  "description, and no flop samples the D inputs that the shift constraints cut")


def reset_check(args):
    library = cell_library(args.build)
    width, _, _ = check_netlists(args, library)
    folder = args.build / "reset"
    folder.mkdir(parents=True, exist_ok=True)

    image = folder / "xtc_reset_tb.vvp"
    sources = [library] + icarus_sram_models(args.build) + HAND_MODELS + \
        [BENCHES / "xtc_reset_tb.sv", args.part_netlist, args.top_netlist]
    started = time.time()
    status, text = run(["iverilog", "-g2012", "-o", image, "-s", "xtc_reset_tb", f"-Pxtc_reset_tb.CHAINS={width}"]
                       + sources, args.build / "reset_build.log")
    if status != 0:
        raise CheckError(f"iverilog failed, see {args.build / 'reset_build.log'}")
    print(f"reset: compiled in {time.time() - started:.0f} s")

    started = time.time()
    status, text = run(["vvp", "-n", image], args.build / "reset.log")
    print(f"reset: simulated in {time.time() - started:.0f} s")
    for line in text.splitlines():
        if line.startswith(("before reset:", "unknown:", "scan_out:")):
            print(line)
    faults = bench_errors(text) + ([] if status == 0 else [f"simulation exit status {status}"])
    if not faults and not any(line.startswith("RESET PASS") for line in text.splitlines()):
        faults.append("no RESET PASS line")
    return report("RESET", faults, next((line[len("RESET PASS: "):] for line in text.splitlines()
                                         if line.startswith("RESET PASS")), ""))


def bist_runs(bist):
    words = {name: test_description.hex_words(bist[name], name) for name in ("reply_mask", "pass_reply")}
    runs = [("none", None, 0, words["pass_reply"])]
    for sram in bist["srams"]:
        name = re.sub(r"\W+", "_", sram["sram"].lower())
        runs.append((name, sram["instance"].replace("/", "."), 1 << sram["bist_fail_bit"],
                     test_description.hex_words(sram["fail_reply"], "fail_reply")))
    return runs, words["reply_mask"]


def bist_settings(bist):
    def field(name):
        entry = bist[name]
        return entry["word"], entry["lsb"], (1 << (entry["msb"] - entry["lsb"] + 1)) - 1

    state_word, state_lsb, state_mask = field("bist_state")
    fail_word, fail_lsb, fail_mask = field("bist_fail")
    first = {name: test_description.hex_words(bist[name], name, 1)[0]
             for name in ("start_request", "start_reply", "status_request")}
    return [f"+bist_start={first['start_request']:08x}", f"+start_reply={first['start_reply']:08x}",
            f"+status_read={first['status_request']:08x}",
            f"+status_reply={test_description.hex_words(bist['pass_reply'], 'pass_reply')[0]:08x}",
            f"+status_words={bist['status_reply_words']}", f"+poll={bist['poll_interval_cycles']}",
            f"+state_word={state_word}", f"+state_lsb={state_lsb}", f"+state_mask={state_mask:x}",
            f"+state_done={bist['bist_state']['done']:x}",
            f"+fail_word={fail_word}", f"+fail_lsb={fail_lsb}", f"+fail_mask={fail_mask:x}"]


def bist_check(args):
    result = args.build / "bist_result.json"
    result.unlink(missing_ok=True)
    bist = description_of(args)["memory_bist"]
    runs, mask = bist_runs(bist)
    settings = bist_settings(bist)
    library = cell_library(args.build)
    width, _, _ = check_netlists(args, library)
    sources = [library] + SRAM_MODELS + HAND_MODELS + [BENCHES / "xtc_bist_tb.sv", args.part_netlist, args.top_netlist]
    binary = verilate("bist", "xtc_bist_tb", sources, {"CHAINS": width}, args.build, args.threads)

    def one(entry):
        name, pattern, expected, reply = entry
        command = [binary, f"+expect_fail={expected:03x}"] + settings
        if pattern:
            command += [f"+sram_fault={pattern}", "+sram_fault_from=448"]
        started = time.time()
        status, text = run(command, args.build / f"bist_{name}.log")
        faults = bench_errors(text) + ([] if status == 0 else [f"exit status {status}"])
        injected = [line for line in text.splitlines() if line.startswith("sram fault:")]
        if len(injected) != (1 if pattern else 0):
            faults.append(f"{len(injected)} SRAMs took the fault")
        if not faults and "BIST PASS" not in text:
            faults.append("no BIST PASS line")
        done = re.search(r"done within (\d+) cycles of bist start, bist_fail (\w+)", text)
        words = re.search(r"^bist: status reply((?: [0-9a-f]{8})+)$", text, re.M)
        if words:
            got = [int(word, 16) for word in words.group(1).split()]
            if len(got) != len(reply) or any((a ^ b) & m for a, b, m in zip(got, reply, mask)):
                faults.append("status reply " + " ".join(f"{word:08x}" for word in got) + ", expected " +
                              " ".join(f"{word:08x}" for word in reply) + " under the reply mask")
        elif not faults:
            faults.append("no status reply line")
        return name, expected, done, time.time() - started, faults

    started = time.time()
    faults = []
    cycles = {}
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        for name, expected, done, seconds, run_faults in pool.map(one, runs):
            got_cycles, got = (done.group(1), done.group(2)) if done else ("-", "-")
            print(f"bist {name:18} expected {expected:03x} got {got:>3} in {got_cycles:>5} cycles, {seconds:5.1f} s  "
                  + ("pass" if not run_faults else "FAIL: " + "; ".join(run_faults)))
            faults += [f"{name}: {fault}" for fault in run_faults]
            if done:
                cycles[name] = int(got_cycles)
    print(f"bist: {len(runs)} runs in {time.time() - started:.0f} s on {args.threads} threads")

    # the measured run time goes into the test description
    result.write_text(json.dumps({
        "top_sha256": test_description.sha256(args.top_netlist),
        "part_sha256": test_description.sha256(args.part_netlist),
        "poll": bist["poll_interval_cycles"],
        "passed": not faults,
        "cycles": cycles,
    }, indent=1) + "\n")
    return report("BIST", faults, f"{len(runs)} runs, bist_fail exactly the injected SRAM's bit and the status "
                  "reply as described in each")


def report(check, faults, summary):
    for fault in faults:
        print(f"{check} FAIL {fault}")
    print(f"{check} PASS {summary}" if not faults else f"{check} FAIL")
    return 0 if not faults else 1


def main():
    parser = argparse.ArgumentParser(description="Netlist simulations of xtc_top with its four xtc_part.")
    parser.add_argument("check", choices=["scan", "reset", "bist"])
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--part-netlist", type=Path, required=True)
    parser.add_argument("--description", type=Path, default=test_description.DEFAULT,
                        help="test description to take the chains and the BIST packets from")
    parser.add_argument("--build", type=Path, default=Path("build/netlist_sim"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.build = args.build.absolute()
    args.top_netlist = args.top_netlist.absolute()
    args.part_netlist = args.part_netlist.absolute()
    args.build.mkdir(parents=True, exist_ok=True)

    try:
        return {"scan": scan_check, "reset": reset_check, "bist": bist_check}[args.check](args)
    except (CheckError, test_description.DescriptionError) as error:
        print(f"{args.check.upper()} FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
