# ============================================================================
# make_reports.py -- crafted signoff reports for the report targets check
# ============================================================================

import copy
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = "tests/cases/targets/make_reports.py"

# The figures are made up. The layout is that of a report.json from signoff
# 1.6d with the power and ir checks, cut down to what the check reads.
FULL_WINDOW = (2431.5, 3431.5, 4102.5)
IDLE_WINDOW = (961.5, 2961.5, 3114.0)
PARTIAL_WINDOW = (2118.5, 3118.5, 3790.5)


def power_check(run, window, groups):
    total = sum(groups.values())
    start, end, length = window
    figures = {"power_mw": total}
    figures.update(("%s_power_mw" % name, value) for name, value in groups.items())
    figures["workload_ns"] = end - start
    return {
        "status": "pass",
        "seconds": 912.4,
        "items": [
            {"name": "annotated", "status": "pass", "text": "99 % (at least 95), of 389112 pins"},
            {"name": "total", "status": "pass",
             "text": "%.4f mW on the run %s, mode func, corner TT" % (total, run)},
            {"name": "period/exch_clk", "status": "pass",
             "text": "the workload %s runs exch_clk at 1 ns, and the mode func signs it off at 1 ns" % run},
        ],
        "figures": {name: {"value": value, "recorded": False, "scale": None}
                    for name, value in figures.items()},
        "notes": [
            "activity comes from a run without cell delays, so glitch power is left out",
            "activity is counted from %g to %g ns of the run's %g" % window,
        ],
    }


def ir_check(drops, limit):
    worst = max(drops.values())
    return {
        "status": "pass" if worst <= limit else "fail",
        "seconds": 301.7,
        "items": [
            {"name": "drop/%s" % rail, "status": "pass" if drop <= limit else "fail",
             "text": "%g %% (at most %g), %.3g mV at u_cell (10.2, 20.4)" % (drop, limit, drop * 7.0)}
            for rail, drop in drops.items()
        ],
        "figures": {
            "ir_drop_pct": {"value": worst, "recorded": False, "scale": None},
            "ir_drop_mv": {"value": worst * 7.0, "recorded": False, "scale": None},
        },
        "notes": ["static, with ideal supplies"],
    }


def inputs(top, odb_hash="4f1c"):
    return {
        "build/%s/final.odb" % top: odb_hash * 16,
        "constraints/%s.func.sdc" % top: "9a07" * 16,
        "tb/xrf_top_tb.sv": "c3e2" * 16,
    }


def report(top, checks, odb_hash="4f1c"):
    figures = {}
    for check in checks.values():
        figures.update((name, entry["value"]) for name, entry in check["figures"].items())
    return {
        "generated_by": SCRIPT,
        "version": "1.6d",
        "name": top,
        "top": top,
        "verdict": "PARTIAL",
        "release": False,
        "figures": figures,
        "checks": checks,
        "inputs": inputs(top, odb_hash),
    }


# ----------------------------------------------------------------------------
# Reports that pass
# ----------------------------------------------------------------------------

FULL_GROUPS         = {"clock": 6.1, "sequential": 9.3, "combinational": 12.4, "macro": 70.0, "pad": 0.0}
IDLE_GROUPS         = {"clock": 1.0, "sequential": 0.9, "combinational": 0.4, "macro": 70.0, "pad": 0.0}
PARTIAL_GROUPS      = {"clock": 3.0, "sequential": 3.1, "combinational": 3.3, "macro": 70.0, "pad": 0.0}

TILE_FULL_GROUPS    = {"clock": 0.8, "sequential": 1.2, "combinational": 1.6, "macro": 0.0, "pad": 0.0}
TILE_IDLE_GROUPS    = {"clock": 0.15, "sequential": 0.12, "combinational": 0.05, "macro": 0.0, "pad": 0.0}
TILE_PARTIAL_GROUPS = {"clock": 0.6, "sequential": 0.8, "combinational": 1.0, "macro": 0.0, "pad": 0.0}


def good_reports():
    return {
        "top_full": report("xrf_top", {
            "power": power_check("test=workload", FULL_WINDOW, FULL_GROUPS),
            "ir": ir_check({"VDD": 1.52, "VSS": 1.41}, 1.9)}),
        "tile_full": report("xrf_tile", {
            "power": power_check("test=workload", FULL_WINDOW, TILE_FULL_GROUPS),
            "ir": ir_check({"VDD": 0.44, "VSS": 0.40}, 0.5)}),
        "top_idle": report("xrf_top", {"power": power_check("test=idle", IDLE_WINDOW, IDLE_GROUPS)}),
        "top_partial": report("xrf_top", {"power": power_check("test=partial", PARTIAL_WINDOW, PARTIAL_GROUPS)}),
        "tile_idle": report("xrf_tile", {"power": power_check("test=idle", IDLE_WINDOW, TILE_IDLE_GROUPS)}),
        "tile_partial": report("xrf_tile", {
            "power": power_check("test=partial", PARTIAL_WINDOW, TILE_PARTIAL_GROUPS)}),
        "parts": parts_report(),
    }


# The workload power report: each part of the top from the flat run. Its
# top and tile 0 match the signoff reports above. At full load the other
# copies carry other data, and at partial load copy 5 is the other kept one
# and the rest see only their bus pins toggle.
TILES = ["u_tile%d" % index for index in range(8)]
FULL_TILES    = [3.6, 3.58, 3.62, 3.59, 3.61, 3.6, 3.6, 3.6]
IDLE_TILES    = [0.32] * 8
PARTIAL_TILES = [2.4, 0.33, 0.33, 0.33, 0.33, 2.41, 0.33, 0.33]
FULL_UNLIKE    = [0, 2210, 2305, 2187, 2264, 2231, 2290, 2248]
IDLE_UNLIKE    = [0] * 8
PARTIAL_UNLIKE = [0, 14820, 14820, 14820, 14820, 2219, 14820, 14820]
BANKS_MW = {"full": 23.3, "idle": 1.0, "partial": 8.1}


def parts_load(run, window, groups, tiles, unlike, banks):
    parts = {"top": {"power_mw": sum(value for name, value in groups.items() if name not in ("macro", "pad"))}}
    for name, power, count in zip(TILES, tiles, unlike):
        parts[name] = {"power_mw": power, "nets_unlike_u_tile0": count}
    parts["banks"] = {"power_mw": banks}
    return {"run": run, "window_ns": [window[0], window[1]], "parts": parts}


def parts_report(odb_hash="4f1c"):
    loads = {
        "full": parts_load("test=workload", FULL_WINDOW, FULL_GROUPS, FULL_TILES, FULL_UNLIKE, BANKS_MW["full"]),
        "idle": parts_load("test=idle", IDLE_WINDOW, IDLE_GROUPS, IDLE_TILES, IDLE_UNLIKE, BANKS_MW["idle"]),
        "partial": parts_load("test=partial", PARTIAL_WINDOW, PARTIAL_GROUPS, PARTIAL_TILES, PARTIAL_UNLIKE,
                              BANKS_MW["partial"]),
    }
    return {
        "report": "workload_power",
        "generated_by": SCRIPT,
        "corner": "TT",
        "inputs": {"build/xrf_top/final.odb": odb_hash * 16, "build/xrf_tile/final.odb": odb_hash * 16},
        "loads": loads,
    }


# ----------------------------------------------------------------------------
# Damaged reports
# ----------------------------------------------------------------------------

def damaged_reports(good):
    damaged = {}

    # VDD at 2.0% on the top: 1.25 x (2.0 + 0.44) = 3.05%
    damaged["top_full_ir_high"] = report("xrf_top", {
        "power": power_check("test=workload", FULL_WINDOW, FULL_GROUPS),
        "ir": ir_check({"VDD": 2.0, "VSS": 1.41}, 1.9)})

    # A drop item that does not read as a number
    unreadable = copy.deepcopy(good["tile_full"])
    unreadable["checks"]["ir"]["items"][1]["text"] = "n/a % (at most 0.5)"
    damaged["tile_full_ir_unreadable"] = unreadable

    # The top's idle cells bring the block to 20% of full load, with
    # 8.76 + 8 x 0.32 = 11.32 mW of 27.8 + 8 x 3.6 = 56.6 mW
    damaged["top_idle_high"] = report("xrf_top", {"power": power_check(
        "test=idle", IDLE_WINDOW,
        {"clock": 3.4, "sequential": 3.3, "combinational": 2.06, "macro": 70.0, "pad": 0.0})})

    # The tile's idle cells bring the block to 17.9% of full load, with
    # 2.3 + 8 x 0.98 = 10.14 mW of 56.6 mW. Partial load stays at 35.5%.
    damaged["tile_idle_high"] = report("xrf_tile", {"power": power_check(
        "test=idle", IDLE_WINDOW,
        {"clock": 0.4, "sequential": 0.38, "combinational": 0.2, "macro": 0.0, "pad": 0.0})})

    # Idle figures that came from the full-load run
    damaged["top_idle_wrong_run"] = report("xrf_top", {
        "power": power_check("test=workload", FULL_WINDOW, IDLE_GROUPS)})

    # Partial load without its macro power
    missing = copy.deepcopy(good["top_partial"])
    del missing["checks"]["power"]["figures"]["macro_power_mw"]
    del missing["figures"]["macro_power_mw"]
    damaged["top_partial_missing"] = missing

    # Partial load measured on another database
    damaged["top_partial_other_database"] = report("xrf_top", {
        "power": power_check("test=partial", PARTIAL_WINDOW, PARTIAL_GROUPS)}, odb_hash="77d0")

    # Six unkept copies that burn 3.0 mW each at partial load bring the block
    # to 9.4 + 2.4 + 2.41 + 6 x 3.0 = 32.21 mW of 56.6 mW, 56.9%
    busy = copy.deepcopy(good["parts"])
    for name in TILES:
        if name not in ("u_tile0", "u_tile5"):
            busy["loads"]["partial"]["parts"][name]["power_mw"] = 3.0
    damaged["parts_partial_high"] = busy

    # Tile 0 measured flat at 4.0 mW at full load, 11% above the tile run
    apart = copy.deepcopy(good["parts"])
    apart["loads"]["full"]["parts"]["u_tile0"]["power_mw"] = 4.0
    damaged["parts_tile_apart"] = apart

    # The flat run read another database, and counted idle from another time
    damaged["parts_other_database"] = parts_report(odb_hash="77d0")
    shifted = copy.deepcopy(good["parts"])
    shifted["loads"]["idle"]["window_ns"] = [IDLE_WINDOW[0] + 100.0, IDLE_WINDOW[1] + 100.0]
    damaged["parts_idle_window"] = shifted
    return damaged


def main():
    good = good_reports()
    for name, content in {**good, **damaged_reports(good)}.items():
        with open(os.path.join(HERE, name + ".json"), "w") as handle:
            json.dump(content, handle, indent=2)
            handle.write("\n")
        print(name)


if __name__ == "__main__":
    main()
