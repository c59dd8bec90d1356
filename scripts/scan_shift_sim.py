#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
MARGIN = 16                 # cycles beyond the longest chain in each pattern
THREADS = 2
KIT_LIBS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
KIT_LIB_FILES = [
    f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}{extension}"
    for vt in ("LVT", "RVT", "SLVT")
    for group, date, extension in (
        ("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
        ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz"),
    )
]
OWN_MODELS = [os.path.join(ROOT, "tb/scan/cells/ICGx2_ASAP7_75t_L.v"),
              os.path.join(ROOT, "tb/cells/fakeram7_256x32.sv")]
BENCH = os.path.join(ROOT, "tb/scan/bht_scan_shift_tb.sv")

# Every ASAP7 scan flop has QN alone, so each one inverts the shifted bit.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")


class Failed(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env).returncode
        except FileNotFoundError:
            raise Failed(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failed(f"{command[0]} ran past {timeout} s, see {log}")
    if status != 0:
        with open(log, errors="replace") as lines:
            cause = next((line.strip() for line in lines if re.match(r"^(%Error|ERROR|Error)", line.strip())), "")
        raise Failed(f"{command[0]} ended with status {status}, see {log}" + (f": {cause}" if cause else ""))


# The flow may be rewriting its files, so every input is read from a copy
# in the work folder. A database is written out as a netlist first.
def take_netlist(source, work, stem):
    netlist = os.path.join(work, stem + ".v")
    if os.path.exists(netlist):
        os.remove(netlist)
    if not source.endswith(".odb"):
        shutil.copyfile(source, netlist)
        return netlist
    local = os.path.join(work, stem + ".odb")
    shutil.copyfile(source, local)
    env = dict(os.environ, SCAN_DB=local, SCAN_NETLIST=netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS),
         os.path.join(ROOT, "scripts/scan_shift_sim.tcl")],
        os.path.join(work, stem + "_netlist.log"), 600, env)
    if not os.path.isfile(netlist):
        raise Failed(f"openroad wrote no netlist for {source}")
    return netlist


def take_file(source, work, name, edit=None):
    target = os.path.join(work, name)
    if edit is None:
        shutil.copyfile(source, target)
        return target
    with open(target, "w") as out:
        status = subprocess.run(["sed", "-f", edit, source], stdout=out).returncode
    if status != 0:
        raise Failed(f"sed -f {edit} failed on {source}")
    return target


# The kit's own Verilog models cover the RVT cells alone, so the models come
# from its SS Liberty, read where it lies. Cells without a Liberty function
# (the clock gates) are left out here and come from the project's models.
def cell_models(work):
    files = []
    for name in KIT_LIB_FILES:
        source = os.path.join(KIT_LIBS, name)
        if not os.path.isfile(source):
            raise Failed(f"kit Liberty {source} is missing")
        files.append(source)
    models = os.path.join(work, "asap7_ss_cells.v")
    script = "read_liberty -ignore_miss_func " + " ".join(files) + f"; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), 300, dict(os.environ, TMPDIR="/tmp"))
    return models


def read_netlist(path):
    module = None
    masters = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if module is None:
                found = re.match(r"^module\s+(\S+)\s*\(", line)
                if found:
                    module = found.group(1)
                continue
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters[found.group(2).lstrip("\\")] = found.group(1)
    if module is None:
        raise Failed(f"{path} holds no module")
    return module, masters


# Lines of "chain position instance", with brackets escaped as the database
# names them.
def read_chains(path, masters):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Failed(f"{path}:{number} is not 'chain position instance'")
            chain, name = int(fields[0]), fields[2].replace("\\", "")
            master = masters.get(name)
            if master is None:
                raise Failed(f"{path}:{number} names {name}, which is not in the netlist")
            if not SCAN_FLOP.match(master):
                raise Failed(f"{path}:{number} names {name}, a {master}, which is no scan flop")
            chains[chain] = chains.get(chain, 0) + 1
    if sorted(chains) != list(range(CHAINS)):
        raise Failed(f"{path} lists chains {sorted(chains)}, 0 to {CHAINS - 1} wanted")
    return chains


# Lines of "chain position length instance", one for each block instance that
# a chain of the level passes through. Every chain must pass through every
# instance of every block once, with that block's chain of the same number.
def read_segments(path, masters, blocks):
    instances = {name: module for name, module in masters.items() if module in blocks}
    passes = {chain: [] for chain in range(CHAINS)}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not all(field.isdigit() for field in fields[:3]):
                raise Failed(f"{path}:{number} is not 'chain position length instance'")
            chain, length, name = int(fields[0]), int(fields[2]), fields[3]
            if chain not in passes:
                raise Failed(f"{path}:{number} names chain {chain}")
            if name not in instances:
                raise Failed(f"{path}:{number} names {name}, which places no hardened block")
            wanted = blocks[instances[name]][chain]
            if length != wanted:
                raise Failed(f"{path}:{number} gives {name} {length} flops, its chain {chain} has {wanted}")
            passes[chain].append(name)
    added = {}
    for chain, names in passes.items():
        if sorted(names) != sorted(instances):
            missing = sorted(set(instances) - set(names))
            raise Failed(f"{path}: chain {chain} passes {len(names)} block instances of {len(instances)}"
                         + (f", not {', '.join(missing)}" if missing else ""))
        added[chain] = sum(blocks[instances[name]][chain] for name in names)
    return added


def simulate(simulator, module, sources, work, stimulus, cycles, seed):
    log = os.path.join(work, "shift.log")
    arguments = [f"+stimulus={stimulus}", f"+cycles={cycles}"]
    if simulator == "icarus":
        simulation = os.path.join(work, "shift.vvp")
        run(["iverilog", "-g2012", f"-DLEVEL={module}", "-s", "bht_scan_shift_tb", "-o", simulation] + sources,
            os.path.join(work, "compile.log"), 900)
        run(["vvp", "-n", simulation] + arguments, log, 7200)
    else:
        # Verilator keeps two states, so the open functional inputs and the
        # initial state take random values from the seed rather than X.
        objects = os.path.join(work, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--top-module", "bht_scan_shift_tb", f"-DLEVEL={module}",
             "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2", "-Mdir", objects, "-o", "shift"] + sources,
            os.path.join(work, "compile.log"), 3600)
        run([os.path.join(objects, "shift"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + arguments,
            log, 3600)
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist", help="the level's netlist, or a database to write it from")
    parser.add_argument("chains")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "CHAINS"),
                        help="a hardened block placed in the level, with its own chains")
    parser.add_argument("--segments", help="where the level's chains pass through the blocks")
    parser.add_argument("--netlist-edit", metavar="SED", help="sed script applied to a copy of the level's netlist")
    parser.add_argument("--chains-edit", metavar="SED", help="sed script applied to a copy of the level's chains")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", help="work folder, build/sim/scan_LEVEL unless given")
    options = parser.parse_args()

    work = options.work or os.path.join(ROOT, "build/sim", "scan_" + options.level)
    results = []

    def report():
        for line in results:
            print(line)
        passed = sum(line.startswith("PASS") for line in results)
        failed = len(results) - passed
        print(f"{passed} passed, {failed} failed")
        return 0 if failed == 0 and passed > 0 else 1

    try:
        inputs = [options.netlist, options.chains, BENCH] + OWN_MODELS
        inputs += [name for pair in options.block for name in pair]
        inputs += [name for name in (options.segments, options.netlist_edit, options.chains_edit) if name]
        for path in inputs:
            if not os.path.isfile(path) or not os.access(path, os.R_OK):
                raise Failed(f"{path} is missing or unreadable")
        if options.block and not options.segments:
            raise Failed("a level with hardened blocks needs their segments (--segments)")
        os.makedirs(work, exist_ok=True)
        start = time.time()

        # NETLISTS AND CHAINS
        netlist = take_netlist(options.netlist, work, options.level)
        if options.netlist_edit:
            netlist = take_file(netlist, work, options.level + "_edited.v", options.netlist_edit)
        chains = take_file(options.chains, work, options.level + "_chains.txt", options.chains_edit)
        module, masters = read_netlist(netlist)
        expected = read_chains(chains, masters)
        netlists = [netlist]
        blocks = {}
        for index, (block_netlist, block_chains) in enumerate(options.block):
            block_netlist = take_netlist(block_netlist, work, f"block_{index}")
            block_chains = take_file(block_chains, work, f"block_{index}_chains.txt")
            block_module, block_masters = read_netlist(block_netlist)
            if block_module not in masters.values():
                raise Failed(f"{module} places no {block_module}")
            blocks[block_module] = read_chains(block_chains, block_masters)
            netlists.append(block_netlist)
        if blocks:
            segments = take_file(options.segments, work, options.level + "_segments.txt")
            for chain, flops in read_segments(segments, masters, blocks).items():
                expected[chain] += flops
        models = cell_models(work)

        # STIMULUS
        # Zeros, ones and a pseudo-random stream on every chain, each longer
        # than the longest chain, then zeros to bring the random bits out.
        span = max(expected.values()) + MARGIN
        generator = random.Random(options.seed)
        patterns = [("zeros", [0] * span), ("ones", [1] * span),
                    ("random", None), ("flush", [0] * span)]
        streams = {}
        for chain in range(CHAINS):
            stream = []
            for _, bits in patterns:
                stream += bits if bits is not None else [generator.randint(0, 1) for _ in range(span)]
            streams[chain] = stream
        cycles = len(streams[0])
        stimulus = os.path.join(work, "stimulus.txt")
        with open(stimulus, "w") as out:
            for t in range(cycles):
                out.write("".join(str(streams[chain][t]) for chain in reversed(range(CHAINS))) + "\n")

        # SIMULATION
        log = simulate(options.simulator, module, [BENCH] + netlists + [models] + OWN_MODELS,
                       work, stimulus, cycles, options.seed)
        observed = {chain: [] for chain in range(CHAINS)}
        done = False
        with open(log) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) == 3 and fields[0] == "OUT":
                    bits = fields[2].lower()
                    for chain in range(CHAINS):
                        observed[chain].append(bits[CHAINS - 1 - chain])
                elif fields[:1] == ["DONE"]:
                    done = True
        if not done or len(observed[0]) != cycles:
            raise Failed(f"the simulation stopped early, see {log}")

        # CHECKS
        # A bit driven in cycle t leaves scan_out in cycle t + length, inverted
        # once per flop.
        for chain in range(CHAINS):
            length = expected[chain]
            invert = length % 2
            wanted = "".join(str(bit ^ invert) for bit in streams[chain])
            seen = "".join(observed[chain])
            measured = None
            for polarity in (invert, 1 - invert):
                stream = "".join(str(bit ^ polarity) for bit in streams[chain])
                lag = next((lag for lag in range(cycles) if seen[lag:] == stream[:cycles - lag]), None)
                if lag is not None:
                    measured = (lag, polarity)
                    break
            broken = []
            for index, (name, _) in enumerate(patterns[:3]):
                first = index * span
                window = range(first + length, first + span + length)
                bad = next((t for t in window if seen[t] != wanted[t - length]), None)
                if bad is not None:
                    broken.append(f"{name} wrong from cycle {bad} ({seen[bad]})")
            detail = f"{length} flops in the chain files"
            if measured is None:
                detail += ", no shift of the input reproduces the output"
            else:
                lag, polarity = measured
                detail += f", bits emerge after {lag} cycles"
                detail += ", inverted" if polarity else ", not inverted"
            if broken:
                detail += ", " + ", ".join(broken)
            else:
                detail += ", zeros, ones and random patterns intact"
            verdict = "PASS" if measured == (length, invert) and not broken else "FAIL"
            results.append(f"{verdict} chain {chain}: {detail}")
        print(f"{module}: {cycles} shift cycles in {options.simulator}, {time.time() - start:.0f} s in all")
    except Failed as failure:
        results.append(f"FAIL {options.level}: {failure}")
    return report()


if __name__ == "__main__":
    sys.exit(main())
