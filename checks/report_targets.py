# ============================================================================
# report_targets.py -- summed IR drop and load power ratios
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

IR_SCALE = 1.25
IR_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 40.0
RUNS = {"full": "test=workload", "idle": "test=idle", "partial": "test=partial"}

TOTAL_TEXT = re.compile(r"^\S+ mW on the run (.+), mode (\S+), corner (\S+)$")
WINDOW_NOTE = re.compile(r"^activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)$")
DROP_TEXT = re.compile(r"^([0-9.]+(?:[eE][-+]?[0-9]+)?) % ")


class Unreadable(Exception):
    pass


class Results:
    def __init__(self):
        self.rules = 0
        self.failures = 0

    def add(self, rule, ok, text):
        self.rules += 1
        if not ok:
            self.failures += 1
        print("%s  %-24s %s" % ("PASS" if ok else "FAIL", rule, text))

    def finish(self):
        print("%d rules, %d failed" % (self.rules, self.failures))
        return 1 if self.failures or not self.rules else 0


# ----------------------------------------------------------------------------
# Report reading
# ----------------------------------------------------------------------------

def load_report(path, top):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable("%s: %s" % (path, error))
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Unreadable("%s: no checks" % path)
    if report.get("top") != top:
        raise Unreadable("%s: top is %r, expected %s" % (path, report.get("top"), top))
    return report


def check_of(report, path, name, statuses):
    check = report["checks"].get(name)
    if not isinstance(check, dict):
        raise Unreadable("%s: the %s check was not run" % (path, name))
    if check.get("status") not in statuses:
        raise Unreadable("%s: the %s check says %r" % (path, name, check.get("status")))
    return check


def figure(check, path, name):
    entry = check.get("figures", {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unreadable("%s: no figure %s" % (path, name))
    return float(value)


def item_text(check, path, name):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise Unreadable("%s: no item %s" % (path, name))


# The run that the power figures come from, and its window
def power_run(report, path):
    check = check_of(report, path, "power", ("pass",))
    match = TOTAL_TEXT.match(item_text(check, path, "total"))
    if not match:
        raise Unreadable("%s: power item total does not name its run" % path)
    windows = [WINDOW_NOTE.match(note) for note in check.get("notes", [])]
    windows = [window for window in windows if window]
    if len(windows) != 1:
        raise Unreadable("%s: no single note on the activity window" % path)
    start, end = float(windows[0].group(1)), float(windows[0].group(2))
    if abs((end - start) - figure(check, path, "workload_ns")) > 1.0:
        raise Unreadable("%s: workload_ns does not match the window %g to %g ns" % (path, start, end))
    return check, match.group(1), "%s, %g to %g ns, corner %s" % (match.group(1), start, end, match.group(3)), (start, end)


# ----------------------------------------------------------------------------
# Summed static IR drop
# ----------------------------------------------------------------------------

def level_drops(path, top):
    report = load_report(path, top)
    _, run, window, _ = power_run(report, path)
    if run != RUNS["full"]:
        raise Unreadable("%s: power comes from the run %s, not %s" % (path, run, RUNS["full"]))
    # A level's drop over its own share reads 'open' where signoff/pending
    # lists it; its figures are the same, and the sum is judged here.
    check = check_of(report, path, "ir", ("pass", "fail", "open"))
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Unreadable("%s: ir item %s does not read as a drop" % (path, name))
        drops[name[len("drop/"):]] = float(match.group(1))
    if sorted(drops) != sorted(RAILS):
        raise Unreadable("%s: ir items cover %s, expected %s" % (path, sorted(drops), list(RAILS)))

    # The item texts are rounded, so their largest must only come near the figure
    worst = figure(check, path, "ir_drop_pct")
    if abs(max(drops.values()) - worst) > max(0.001, 0.005 * worst):
        raise Unreadable("%s: ir items %s disagree with ir_drop_pct %g" % (path, drops, worst))
    return drops, "ir %s, power on %s" % (check["status"], window)


def summed_ir(arguments, results):
    levels = {}
    for top, path in (("xrf_top", arguments.top), ("xrf_tile", arguments.tile)):
        try:
            levels[top], origin = level_drops(path, top)
            print("INFO  %-24s %s: %s" % ("ir/" + top, path, origin))
        except Unreadable as error:
            results.add("ir/" + top, False, str(error))
    if len(levels) != 2:
        return

    # Static drop scales with current, so each level's drop at full load is
    # scaled by 1.25. The top's drop rests on the banks at the specification's
    # fixed power, from the SRAM's abstract model, so the sum is an estimate.
    for rail in RAILS:
        top, tile = levels["xrf_top"][rail], levels["xrf_tile"][rail]
        total = IR_SCALE * (top + tile)
        results.add("ir/" + rail, total <= IR_LIMIT_PCT,
                    "%g x (%.3f%% top + %.3f%% tile) = %.3f%% of the supply, at most %g%% (estimate, SRAM abstract model)"
                    % (IR_SCALE, top, tile, total, IR_LIMIT_PCT))


# ----------------------------------------------------------------------------
# Idle and partial-load power
# ----------------------------------------------------------------------------

# Standard-cell power is the total less macros and pads. The groups must add
# up to the total, or the figures mean something else than assumed here.
def cell_power(path, load, top):
    report = load_report(path, top)
    check, run, window, bounds = power_run(report, path)
    if run != RUNS[load]:
        raise Unreadable("%s: power comes from the run %s, not %s" % (path, run, RUNS[load]))
    values = {name: figure(check, path, name + "_power_mw")
              for name in ("clock", "sequential", "combinational", "macro", "pad")}
    total = figure(check, path, "power_mw")
    if abs(sum(values.values()) - total) > 0.001 * max(total, 1e-9):
        raise Unreadable("%s: power groups add up to %g mW, power_mw is %g mW" % (path, sum(values.values()), total))
    cells = total - values["macro"] - values["pad"]
    print("INFO  %-24s %s: %.4f mW cells of %.4f mW, %s" % ("power/" + top + "/" + load, path, cells, total, window))
    return cells, report.get("inputs", {}), bounds


# Signoff counts each tile copy at the tile run's full-load power, whatever
# the top's run, and measures the tile as tile 0 of the top's bench. The
# workload power report measures every copy from its own activity in each
# run, with the final netlists linked flat. A copy whose every net has tile
# 0's toggle count and high time counts at the tile run's power of that load,
# and any other copy at its own measured power.
TILES = ["u_tile%d" % index for index in range(8)]
PARTS = ["top"] + TILES + ["banks"]
PARTS_REPORT = "workload_power"

# The flat measurement and signoff must agree on the top's cells and on
# tile 0 within this share of the part's full-load power. The tile run loads
# each tile output with the 10 fF of its port budget, more than the top's
# wires, which in run R16 puts tile 0 about 2% above its flat figure.
AGREEMENT_PCT = 3.0


def load_parts(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable("%s: %s" % (path, error))
    if not isinstance(report, dict) or report.get("report") != PARTS_REPORT:
        raise Unreadable("%s: not a %s report" % (path, PARTS_REPORT))
    loads = report.get("loads")
    if not isinstance(loads, dict) or sorted(loads) != sorted(RUNS):
        raise Unreadable("%s: loads are %s, expected %s" % (path, sorted(loads or {}), sorted(RUNS)))
    parts = {}
    for load, entry in loads.items():
        if entry.get("run") != RUNS[load]:
            raise Unreadable("%s: %s comes from the run %s, not %s" % (path, load, entry.get("run"), RUNS[load]))
        window = entry.get("window_ns")
        if not isinstance(window, list) or len(window) != 2:
            raise Unreadable("%s: %s has no window" % (path, load))
        figures = entry.get("parts", {})
        if sorted(figures) != sorted(PARTS):
            raise Unreadable("%s: %s holds parts %s, expected %s" % (path, load, sorted(figures), PARTS))
        parts[load] = {"window": tuple(float(value) for value in window), "power": {}, "unlike": {}}
        for name in PARTS:
            value = figures[name].get("power_mw")
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
                raise Unreadable("%s: %s has no power_mw for %s" % (path, load, name))
            parts[load]["power"][name] = float(value)
        for name in TILES:
            unlike = figures[name].get("nets_unlike_u_tile0")
            if isinstance(unlike, bool) or not isinstance(unlike, int) or unlike < 0:
                raise Unreadable("%s: %s has no count nets_unlike_u_tile0 for %s" % (path, load, name))
            parts[load]["unlike"][name] = unlike
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise Unreadable("%s: no inputs" % path)
    return parts, inputs


def block_cells(top_cells, tile_cells, parts):
    block = {}
    counted = {}
    for load in RUNS:
        alike = [name for name in TILES if parts[load]["unlike"][name] == 0]
        block[load] = top_cells[load] + len(alike) * tile_cells[load] \
            + sum(parts[load]["power"][name] for name in TILES if name not in alike)
        counted[load] = alike
    return block, counted


# The flat measurement against the signoff runs: the same windows and
# databases, and the same power where both measure a part
def parts_agree(parts, inputs, windows, level_inputs, top_cells, tile_cells, results):
    problems = []
    for load in RUNS:
        for top, window in windows[load].items():
            if any(abs(a - b) > 0.01 for a, b in zip(parts[load]["window"], window)):
                problems.append("%s window %g to %g ns, the %s run's %g to %g ns"
                                % (load, parts[load]["window"][0], parts[load]["window"][1], top, *window))
    for top, files in level_inputs.items():
        for name, digest in files.items():
            if name.endswith(".odb") and inputs.get(name) != digest:
                problems.append("%s is not the one that the %s full-load run read" % (name, top))
    if problems:
        results.add("power/parts", False, "; ".join(problems))
        return False

    for part, signed, measured in (("top", top_cells, "top"), ("xrf_tile", tile_cells, "u_tile0")):
        worst = max(abs(parts[load]["power"][measured] - signed[load]) for load in RUNS)
        limit = AGREEMENT_PCT / 100.0 * signed["full"]
        results.add("power/parts/" + part, worst <= limit,
                    "%s measured flat against signoff: %s, largest difference %.4f mW, at most %.4f mW (%g%% of full load)"
                    % (measured, ", ".join("%s %.4f/%.4f mW" % (load, parts[load]["power"][measured], signed[load])
                                           for load in RUNS), worst, limit, AGREEMENT_PCT))
    return True


# The three runs must have read the same database and sources
def same_inputs(inputs, results):
    differ = []
    databases = []
    for load in ("idle", "partial"):
        common = set(inputs["full"]) & set(inputs[load])
        databases.append(any(name.endswith(".odb") for name in common))
        differ += ["%s in %s" % (name, load) for name in sorted(common) if inputs["full"][name] != inputs[load][name]]
    if not all(databases):
        results.add("power/inputs", False, "a run shares no database with the full-load run")
    elif differ:
        results.add("power/inputs", False, "files that differ from the full-load run: %s" % ", ".join(differ))
    else:
        results.add("power/inputs", True, "the three runs read the same database and sources")


def power_ratios(arguments, results):
    cells = {"xrf_top": {}, "xrf_tile": {}}
    inputs = {}
    windows = {load: {} for load in RUNS}
    full_inputs = {}
    for top, prefix in (("xrf_top", ""), ("xrf_tile", "tile_")):
        for load in ("full", "idle", "partial"):
            try:
                cells[top][load], level_inputs, window = cell_power(getattr(arguments, prefix + load), load, top)
                windows[load][top] = window
                if top == "xrf_top":
                    inputs[load] = level_inputs
                if load == "full":
                    full_inputs[top] = level_inputs
            except Unreadable as error:
                results.add("power/%s/%s" % (top, load), False, str(error))
    if len(inputs) == 3:
        same_inputs(inputs, results)

    parts = None
    if not arguments.parts:
        results.add("power/parts", False, "no workload power report: give --parts or TARGETS_POWER_PARTS")
    else:
        try:
            parts, parts_inputs = load_parts(arguments.parts)
            print("INFO  %-24s %s" % ("power/parts", arguments.parts))
        except Unreadable as error:
            results.add("power/parts", False, str(error))
    if parts is None or any(len(loads) != 3 for loads in cells.values()):
        return
    if not parts_agree(parts, parts_inputs, windows, full_inputs, cells["xrf_top"], cells["xrf_tile"], results):
        return

    block, counted = block_cells(cells["xrf_top"], cells["xrf_tile"], parts)
    for load in RUNS:
        own = [name for name in TILES if name not in counted[load]]
        print("INFO  %-24s %s at the tile run's %.4f mW; %s" % (
            "power/tiles/" + load, " ".join(counted[load]), cells["xrf_tile"][load],
            ", ".join("%s %.4f mW measured" % (name, parts[load]["power"][name]) for name in own) or "no other copy"))
    print("INFO  %-24s %s" % ("power/block", ", ".join("%s %.4f mW" % item for item in sorted(block.items()))))
    print("INFO  %-24s %s, Liberty only and outside the ratios (estimate, SRAM abstract model)" % (
        "power/banks", ", ".join("%s %.4f mW" % (load, parts[load]["power"]["banks"]) for load in RUNS)))
    if block["full"] <= 0.0:
        results.add("power/full", False, "full-load standard-cell power is %g mW" % block["full"])
        return

    for load, limit in (("idle", IDLE_LIMIT_PCT), ("partial", PARTIAL_LIMIT_PCT)):
        share = 100.0 * block[load] / block["full"]
        results.add("power/" + load, share <= limit,
                    "%.4f of %.4f mW standard-cell power of the block, %.1f%% of full load, at most %g%%"
                    % (block[load], block["full"], share, limit))


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    ir = commands.add_parser("ir")
    ir.add_argument("--top", default="build/signoff/xrf_top/report.json")
    ir.add_argument("--tile", default="build/signoff/xrf_tile/report.json")
    power = commands.add_parser("power")
    power.add_argument("--full", default="build/signoff/xrf_top/report.json")
    power.add_argument("--idle", default="build/signoff/xrf_top.idle/report.json")
    power.add_argument("--partial", default="build/signoff/xrf_top.partial/report.json")
    power.add_argument("--tile-full", default="build/signoff/xrf_tile/report.json")
    power.add_argument("--tile-idle", default="build/signoff/xrf_tile.idle/report.json")
    power.add_argument("--tile-partial", default="build/signoff/xrf_tile.partial/report.json")
    power.add_argument("--parts", default=os.environ.get("TARGETS_POWER_PARTS"),
                       help="workload power report of checks/workload_power.py")
    arguments = parser.parse_args()

    results = Results()
    try:
        if arguments.command == "ir":
            summed_ir(arguments, results)
        else:
            power_ratios(arguments, results)
    except Exception as error:
        results.add("run", False, "the check stopped: %r" % error)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
