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
