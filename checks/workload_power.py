# ============================================================================
# workload_power.py -- measured power of each part in each workload
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

TOP = "xrf_top"
TILE = "xrf_tile"
TILES = ["u_tile%d" % index for index in range(8)]
BANK_CELL = "fakeram_256x128"

# Bench run and the figures that bound its window, for each workload
LOADS = collections.OrderedDict([
    ("full", ("workload", "full_load_start_ns", "full_load_end_ns")),
    ("idle", ("idle", "idle_start_ns", "idle_end_ns")),
    ("partial", ("partial", "partial_start_ns", "partial_end_ns")),
])

FIGURE = re.compile(r"^FIGURE (\S+) ([-0-9.eE+]+)$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
SAIF_TIMESCALE = re.compile(r"^\(TIMESCALE (\d+) ?(s|ms|us|ns|ps|fs)\)$")
SECONDS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}

# Minimum share of the leaf pins that must take a simulated activity
ANNOTATED_MIN = 0.95


class Failure(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as handle:
        handle.write("# cd %s && %s\n" % (cwd, " ".join(command)))
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure("%s timed out after %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        raise Failure("%s failed with %d, see %s" % (command[0], result.returncode, log))


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(str(error))


# ----------------------------------------------------------------------------
# Gate-level bench
# ----------------------------------------------------------------------------

# Cell models come from the TT Liberty functions, and the clock gate from
# workload_power.sv. The kit's bank model ORs each write into the old word,
# so a copy is corrected to store the word as written.
def write_models(arguments, folder):
    commands = " ".join("read_liberty -ignore_miss_func -overwrite %s;" % lib for lib in arguments.cell_libs)
    run(["yosys", "-q", "-p", commands + " write_verilog -noattr %s/cells.raw.v" % folder],
        os.path.join(folder, "models.log"))
    with open(os.path.join(folder, "cells.v"), "w") as handle:
        handle.write("/* verilator tracing_off */\n")
        handle.write(read_text(os.path.join(folder, "cells.raw.v")))
    os.remove(os.path.join(folder, "cells.raw.v"))

    bank = read_text(arguments.bank_model)
    written = "mem[addr_in] <= (wd_in);"
    corrected = bank.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", written)
    if corrected.count(written) != 1:
        raise Failure("%s: the bank model's write is not the expected one" % arguments.bank_model)
    with open(os.path.join(folder, BANK_CELL + ".v"), "w") as handle:
        handle.write(corrected)


def build_bench(arguments, folder):
    write_models(arguments, folder)
    command = [
        "verilator", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
        "--Mdir", os.path.join(folder, "obj"), "--cc", "--main", "--exe", "--prefix", "Vbench",
        "--top-module", "workload_power_tb", "-o", "bench",
        "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(arguments.jobs),
        "-I" + os.path.join(ROOT, "tb"),
        os.path.join(HERE, "workload_power.vlt"),
        os.path.join(folder, "cells.v"), os.path.join(folder, BANK_CELL + ".v"),
        os.path.join(HERE, "workload_power.sv"),
        arguments.tile_netlist, arguments.top_netlist, os.path.join(ROOT, "tb", "xrf_top_tb.sv"),
    ]
    run(command, os.path.join(folder, "verilate.log"), timeout=3600)

    # Optimisation is kept low: the runs are short, and -O2 on these sources
    # takes far longer to compile than the runs take.
    run(["make", "-s", "-C", os.path.join(folder, "obj"), "-f", "Vbench.mk", "-j", str(arguments.jobs),
         "OPT_FAST=-O0", "OPT_GLOBAL=-O0", "OBJCACHE="], os.path.join(folder, "compile.log"), timeout=7200)


def bench_run(folder, name, test, extra):
    log = os.path.join(folder, name + ".log")
    command = [os.path.join(folder, "obj", "bench"), "+verilator+seed+1", "+test=" + test, "+period_ns=1"] + extra
    run(command, log, timeout=3600)
    return read_text(log)


# The plain run must pass and give the window. The two counted runs stop at
# the window's ends, and the window's counts are their difference, which
# also takes out the first sample at time 0.
def simulate(folder, load):
    test, start_figure, end_figure = LOADS[load]
    text = bench_run(folder, "run.%s" % load, test, [])
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise Failure("the gate-level run test=%s does not end in BENCH PASS, see %s/run.%s.log"
                      % (test, folder, load))
    figures = {}
    for line in text.splitlines():
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    if start_figure not in figures or end_figure not in figures:
        raise Failure("the run test=%s prints no %s and %s" % (test, start_figure, end_figure))
    window = (figures[start_figure], figures[end_figure])

    counts = []
    for edge, stop in zip(("from", "to"), window):
        saif = os.path.join(folder, "%s.%s.saif" % (load, edge))
        text = bench_run(folder, "run.%s.%s" % (load, edge), test,
                         ["+power_saif=" + saif, "+power_stop_ns=%g" % stop])
        if "POWER STOP %0.3f" % stop not in text:
            raise Failure("the counted run test=%s did not stop at %g ns" % (test, stop))
        counts.append(read_saif(saif))
        os.remove(saif)
    return window, counts


# Bits of the design under the bench, by net name below dut: (T1, TC), and
# the file's time unit in seconds
def read_saif(path):
    scopes = []
    nets = {}
    unit = None
    below = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scopes.append(text[len("(INSTANCE "):].strip())
                below = scopes.index("dut") if "dut" in scopes else None
                continue
            if text == "(NET":
                scopes.append(None)
                continue
            if text == ")":
                if scopes:
                    scopes.pop()
                    below = scopes.index("dut") if "dut" in scopes else None
                continue
            match = SAIF_NET.match(text)
            if match:
                if below is None:
                    continue
                path_names = [scope for scope in scopes[below + 1:] if scope is not None]
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\", "")
                nets["/".join(path_names + [name])] = (int(match.group(3)), int(match.group(4)))
                continue
            match = SAIF_TIMESCALE.match(text)
            if match:
                unit = int(match.group(1)) * SECONDS[match.group(2)]
    if unit is None or not nets:
        raise Failure("%s: no time scale or no nets under dut" % path)
    return unit, nets


def write_activity(path, window, counts):
    (unit_from, start), (unit_to, end) = counts
    if unit_from != unit_to:
        raise Failure("the counted runs differ in time scale")
    seconds = (window[1] - window[0]) * 1e-9
    ticks = seconds / unit_to
    lost = sorted(set(end) ^ set(start))
    if lost:
        raise Failure("the counted runs differ in their nets, such as %s" % lost[0])
    window_counts = {}
    with open(path, "w") as handle:
        for name in sorted(end):
            high = end[name][0] - start[name][0]
            toggles = end[name][1] - start[name][1]
            if toggles < 0 or high < 0 or high > ticks * 1.0001:
                raise Failure("net %s counts %d toggles and %d ticks high in a window of %d" % (name, toggles, high, ticks))
            window_counts[name] = (high, toggles)
            handle.write("%s\t%.6g\t%.6g\n" % (name, toggles / seconds, min(high / ticks, 1.0)))

    # Nets of each copy whose counts differ from tile 0's net of that name
    reference = {name[len(TILES[0]) + 1:]: counts for name, counts in window_counts.items()
                 if name.startswith(TILES[0] + "/")}
    unlike = {}
    for tile in TILES:
        own = {name[len(tile) + 1:]: counts for name, counts in window_counts.items() if name.startswith(tile + "/")}
        if sorted(own) != sorted(reference):
            raise Failure("%s and %s differ in their counted nets" % (tile, TILES[0]))
        unlike[tile] = sum(1 for name, counts in own.items() if counts != reference[name])
    return len(end), unlike


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def power(arguments, folder, load):
    environment = dict(os.environ,
                       POWER_OUT=folder, POWER_TOP=TOP, POWER_TILE_MODULE=TILE,
                       POWER_LIBS=" ".join(arguments.cell_libs + [arguments.bank_lib]),
                       POWER_TOP_NETLIST=arguments.top_netlist, POWER_TILE_NETLIST=arguments.tile_netlist,
                       POWER_TOP_SPEF=arguments.top_spef, POWER_TILE_SPEF=arguments.tile_spef,
                       POWER_SDC=arguments.sdc, POWER_ACTIVITY=os.path.join(folder, "activity.tsv"))
    log = os.path.join(folder, "power.log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(HERE, "workload_power.tcl")],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=7200)
    text = read_text(log)
    if result.returncode != 0 or "POWER FINISHED" not in text:
        raise Failure("the power session for %s failed, see %s" % (load, log))
    match = re.search(r"^ANNOTATED (\d+) of (\d+) pins$", text, re.M)
    if not match or int(match.group(2)) == 0:
        raise Failure("the power session for %s gives no annotation count" % load)
    annotated, pins = int(match.group(1)), int(match.group(2))
    if annotated < ANNOTATED_MIN * pins:
        raise Failure("%s: only %d of %d pins take a simulated activity" % (load, annotated, pins))

    parts = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0, 0.0]) for name in ["top"] + TILES + ["banks"])
    with open(os.path.join(folder, "instances.tsv")) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[2] not in parts:
                raise Failure("instance %s falls in no part" % fields[0])
            part = parts[fields[2]]
            part[0] += 1
            for index, value in enumerate(fields[3:7]):
                part[1 + index] += float(value) * 1e3
    return annotated, pins, parts


# The databases that the runs' netlists and parasitics were exported from,
# with their digests as the runs' reports give them
def databases(arguments):
    found = {}
    for level, folder in ((TOP, arguments.top_run), (TILE, arguments.tile_run)):
        name = "build/%s/final.odb" % level
        try:
            with open(os.path.join(folder, "report.json")) as handle:
                found[name] = json.load(handle)["inputs"][name]
        except (OSError, ValueError, KeyError, TypeError):
            raise Failure("%s/report.json names no digest of %s" % (folder, name))
    return found


# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

# Worst drop in each bin of the die from a signoff ir run's node voltages,
# blue at none and red at the largest, written as PPM for convert
def drop_map(arguments):
    import numpy

    rows = []
    with open(arguments.voltages) as handle:
        header = next(handle).strip().split(",")
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            raise Failure("%s: columns are %s" % (arguments.voltages, header))
        for line in handle:
            fields = line.rstrip("\n").split(",")
            rows.append((float(fields[3]), float(fields[4]), float(fields[5])))
    if not rows:
        raise Failure("%s holds no voltages" % arguments.voltages)
    points = numpy.array(rows)
    drop = arguments.supply - points[:, 2] if arguments.rail == "power" else points[:, 2]
    width = arguments.width
    extent_x, extent_y = points[:, 0].max(), points[:, 1].max()
    height = max(1, int(round(width * extent_y / extent_x)))
    column = numpy.minimum((points[:, 0] / extent_x * width).astype(int), width - 1)
    row = numpy.minimum(((1.0 - points[:, 1] / extent_y) * height).astype(int), height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (row, column), drop)

    scale = max(drop.max(), 1e-12)
    level = numpy.clip(worst / scale, 0.0, 1.0)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[..., 0] = (255 * numpy.clip(2 * level, 0, 1)).astype(numpy.uint8)
    image[..., 1] = (255 * (1 - numpy.abs(2 * level - 1))).astype(numpy.uint8)
    image[..., 2] = (255 * numpy.clip(1 - 2 * level, 0, 1)).astype(numpy.uint8)
    image[worst < 0] = 255
    with open(arguments.out, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        handle.write(image.tobytes())
    print("%s: %d nodes, worst drop %.3f mV (%.3f%% of %g V), %g x %g um"
          % (arguments.out, len(rows), 1e3 * drop.max(), 100.0 * drop.max() / arguments.supply, arguments.supply,
             extent_x, extent_y))


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) > 1 and sys.argv[1] == "map":
        parser = argparse.ArgumentParser(prog="workload_power.py map")
        parser.add_argument("--voltages", required=True, help="NET.voltage.csv of a signoff ir run")
        parser.add_argument("--rail", choices=["power", "ground"], required=True)
        parser.add_argument("--supply", type=float, default=0.7)
        parser.add_argument("--width", type=int, default=800)
        parser.add_argument("--out", required=True)
        arguments = parser.parse_args(sys.argv[2:])
        try:
            drop_map(arguments)
        except (Failure, OSError, ValueError, IndexError) as error:
            print("FAIL  drop map: %s" % error)
            return 1
        return 0

    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-run", required=True, help="signoff run folder of the top")
    parser.add_argument("--tile-run", required=True, help="signoff run folder of the tile")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "xrf_top.func.sdc"))
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("--bank-lib", required=True)
    parser.add_argument("--bank-model", required=True)
    parser.add_argument("--loads", nargs="+", default=list(LOADS), choices=list(LOADS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--reuse-bench", action="store_true", help="keep a bench built before in --out")
    arguments = parser.parse_args()

    arguments.out = os.path.abspath(arguments.out)
    arguments.top_netlist = os.path.join(arguments.top_run, "layout", "final.v")
    arguments.tile_netlist = os.path.join(arguments.tile_run, "layout", "final.v")
    arguments.top_spef = os.path.join(arguments.top_run, "parasitics", "TT.spef")
    arguments.tile_spef = os.path.join(arguments.tile_run, "parasitics", "TT.spef")

    try:
        for path in [arguments.top_netlist, arguments.tile_netlist, arguments.top_spef, arguments.tile_spef,
                     arguments.sdc, arguments.bank_lib, arguments.bank_model] + arguments.cell_libs:
            if not os.path.isfile(path):
                raise Failure("%s is missing" % path)
        bench = os.path.join(arguments.out, "bench")
        os.makedirs(bench, exist_ok=True)
        if not (arguments.reuse_bench and os.path.isfile(os.path.join(bench, "obj", "bench"))):
            build_bench(arguments, bench)

        report = {"report": "workload_power", "generated_by": "checks/workload_power.py", "corner": "TT",
                  "inputs": databases(arguments),
                  "files": {"top_netlist": arguments.top_netlist, "tile_netlist": arguments.tile_netlist,
                            "top_spef": arguments.top_spef, "tile_spef": arguments.tile_spef,
                            "sdc": arguments.sdc},
                  "loads": collections.OrderedDict()}
        for load in arguments.loads:
            folder = os.path.join(arguments.out, load)
            os.makedirs(folder, exist_ok=True)
            window, counts = simulate(bench, load)
            nets, unlike = write_activity(os.path.join(folder, "activity.tsv"), window, counts)
            annotated, pins, parts = power(arguments, folder, load)
            report["loads"][load] = {
                "run": "test=" + LOADS[load][0], "window_ns": list(window), "nets": nets,
                "annotated_pins": annotated, "pins": pins,
                "parts": collections.OrderedDict(
                    (name, {"cells": values[0], "internal_mw": values[1], "switching_mw": values[2],
                            "leakage_mw": values[3], "power_mw": values[4]})
                    for name, values in parts.items()),
            }
            for tile in TILES:
                report["loads"][load]["parts"][tile]["nets_unlike_u_tile0"] = unlike[tile]
            print("%-8s %s %g to %g ns, %d of %d pins annotated" % (load, "test=" + LOADS[load][0],
                                                                 window[0], window[1], annotated, pins))
            for name, values in parts.items():
                print("  %-8s %7d cells %10.4f mW%s" % (name, values[0], values[4],
                      ", %d nets unlike u_tile0" % unlike[name] if name in unlike else ""))
        with open(os.path.join(arguments.out, "power.json"), "w") as handle:
            json.dump(report, handle, indent=2)
            handle.write("\n")
    except (Failure, OSError, ValueError, IndexError) as error:
        print("FAIL  workload power: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
