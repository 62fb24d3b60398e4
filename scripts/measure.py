"""Targets of the specification that the sign-off command does not judge, measured on the built levels.

Run inside OpenROAD: openroad -no_init -exit -python scripts/measure.py [--databases PATTERN] [--signoff DIR] [--flat-timing DIR]
"""

import argparse
import contextlib
import io
import json
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402

PARTITIONS = ("mce_slice", "mce_combiner")
LEVELS = PARTITIONS + ("mce_top",)
PERIOD_PS = 943.0

UTILIZATION_PCT = {"mce_slice": 44.0, "mce_combiner": 52.0}
TOP_ASPECT = 2.0
CHANNEL_UM = 12.0
SLVT_PCT = 32.0
SRAMS = {"mce_slice": 5, "mce_combiner": 4, "mce_top": 0}
SRAMS_TOTAL = 24
IR_DROP_PCT = {"mce_slice": 0.8, "mce_combiner": 0.8, "mce_top": 2.2}

# "About 106,000 cells": we read "about" as within 10%
CELLS_TOTAL = 106000
CELLS_TOLERANCE = 0.10

# Placement adds buffers after the floorplan has sized the core, so the
# measured utilization may lie up to check_floorplan's growth allowance
# above the target and one point below it
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = check_floorplan.PLACED_GROWTH_POINTS

# Every level's mean clock arrival at its registers within 5% of the period
# of the others, as the port budgets assume at each level
LEVEL_SKEW_PS = 0.05 * PERIOD_PS

SRAM_MASTERS = re.compile(r"^(fakeram7_|fakeregfile_)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
SLVT = re.compile(r"_ASAP7_75t_SL$")


class Results:
    def __init__(self):
        self.rows = []

    def add(self, verdict, name, value, target):
        self.rows.append((verdict, name, value, target))
        print(f"{verdict:<6} {name:<44} {value:<22} {target}")

    def judge(self, name, value, passed, target, unit=""):
        self.add("PASS" if passed else "MISS", name, f"{value}{unit}", target)

    def error(self, name, reason):
        self.add("ERROR", name, "-", reason)

    def info(self, name, value, note=""):
        self.add("INFO", name, value, note)

    def count(self, verdict):
        return sum(1 for row in self.rows if row[0] == verdict)


def is_physical(master):
    """Fill, taps, end caps and decap: no logic, and not cells as placed."""
    kind = master.getType()
    return kind in PHYSICAL_TYPES or kind.startswith("ENDCAP") or master.getName().startswith(("DECAP", "FILLER"))


def load_block(path):
    if not path.is_file():
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        raise ValueError(f"cannot read {path}")
    return db, db.getChip().getBlock()


def level_figures(block):
    """Cell counts and areas of one level's own instances."""
    dbu = block.getDbUnitsPerMicron()
    figures = {"cells": 0, "slvt": 0, "taps": 0, "cell_area": 0.0, "macro_area": 0.0, "srams": 0, "blocks": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            raise ValueError(f"{inst.getName()} is not placed")
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            figures["macro_area"] += area
            if SRAM_MASTERS.match(master.getName()):
                figures["srams"] += 1
            else:
                figures["blocks"].setdefault(master.getName(), []).append(inst.getName())
            continue
        if master.getType() == "CORE_WELLTAP":
            figures["taps"] += 1
            figures["cell_area"] += area
            continue
        if is_physical(master):
            continue
        figures["cells"] += 1
        figures["cell_area"] += area
        if SLVT.search(master.getName()):
            figures["slvt"] += 1
    core = block.getCoreArea()
    figures["core_area"] = core.dx() * core.dy() / dbu / dbu
    return figures


def top_channels(block):
    """Channels between the top's partitions, as check_floorplan measures them."""
    check = check_floorplan.Check()
    level_settings = check_floorplan.settings(ROOT / "flow" / "mce_top.tcl")
    floorplan_settings = check_floorplan.settings(ROOT / "flow" / "floorplan" / "mce_top.tcl")
    printed = io.StringIO()
    with contextlib.redirect_stdout(printed):
        check_floorplan.check_layout(check, block, check_floorplan.TARGETS["mce_top"], level_settings, floorplan_settings)
    channels = re.findall(r"^channel (\S+) to (\S+): ([0-9.]+) um$", printed.getvalue(), re.M)
    return [(first, second, float(gap)) for first, second, gap in channels]


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def unreadable(path, error):
    if isinstance(error, FileNotFoundError):
        return f"no file {shown(path)}"
    return f"cannot read {shown(path)}: {error}"


def signoff_figure(report, name):
    if name in report.get("figures", {}):
        return report["figures"][name]
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            return check["figures"][name]
    return None


def flat_figures(path):
    """The figure lines and the verdict line of one flat_timing report."""
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("flat_timing "):
        raise ValueError(f"{path} has no summary line")
    verdict = "NOT A CHECK" if "NOT A CHECK" in lines[0] else lines[0].rsplit(": ", 1)[-1]
    figures = {}
    for line in lines[1:]:
        match = re.match(r"^figure (\S+) (-?[0-9.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return verdict, figures


def measure_layout(results, pattern):
    blocks = {}
    figures = {}
    for level in LEVELS:
        path = ROOT / pattern.format(level=level)
        try:
            db, block = load_block(path)
            blocks[level] = (db, block)
            figures[level] = level_figures(block)
        except Exception as error:  # a database that can't be read is an error, never a pass
            results.error(f"database {level}", unreadable(path, error))

    # Utilization of each partition
    for level in PARTITIONS:
        if level not in figures:
            results.error(f"utilization {level}", "no database")
            continue
        level_figure = figures[level]
        used = level_figure["cell_area"] + level_figure["macro_area"]
        utilization = 100 * used / level_figure["core_area"]
        target = UTILIZATION_PCT[level]
        low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
        results.judge(f"utilization {level}", f"{utilization:.1f}", low <= utilization <= high,
                      f"{target:.0f}% ({low:.0f} to {high:.0f}% as placed)", "%")

    # Top outline and channels
    if "mce_top" in blocks:
        block = blocks["mce_top"][1]
        core = block.getCoreArea()
        die = block.getDieArea()
        aspect = die.dx() / die.dy()
        dbu = block.getDbUnitsPerMicron()
        results.judge("outline mce_top", f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.3f}:1",
                      abs(aspect / TOP_ASPECT - 1) < 0.01, "2:1 within 1%")
        core_aspect = core.dx() / core.dy()
        results.judge("core outline mce_top", f"{core_aspect:.3f}:1", abs(core_aspect / TOP_ASPECT - 1) < 0.01,
                      "2:1 within 1%")
        try:
            channels = top_channels(block)
        except Exception as error:
            channels = []
            results.error("channels mce_top", f"check_floorplan failed: {type(error).__name__}: {error}")
        if channels:
            widest = max(channels, key=lambda channel: channel[2])
            results.judge("widest channel mce_top", f"{widest[2]:.2f} um ({widest[0]} to {widest[1]})",
                          widest[2] <= CHANNEL_UM + 1e-3, f"at most {CHANNEL_UM:.0f} um over {len(channels)} channels")
        elif "channels mce_top" not in [row[1] for row in results.rows]:
            results.error("channels mce_top", "check_floorplan printed no channel")
    else:
        results.error("outline mce_top", "no database")

    if not all(level in figures for level in LEVELS):
        results.error("whole design", "a level's database is missing, so totals are not formed")
        return

    # Copies of each partition as placed at the top
    copies = {}
    for master in PARTITIONS:
        copies[master] = len(figures["mce_top"]["blocks"].get(master, []))
    unknown = set(figures["mce_top"]["blocks"]) - set(PARTITIONS)
    if unknown:
        results.error("partitions at the top", f"unknown blocks {sorted(unknown)}")
    results.info("partition copies at the top", ", ".join(f"{copies[master]} x {master}" for master in PARTITIONS))

    # SLVT share of cells at each level and over the whole design
    for level in LEVELS:
        level_figure = figures[level]
        share = 100 * level_figure["slvt"] / level_figure["cells"]
        results.judge(f"SLVT share {level}", f"{share:.1f}% of {level_figure['cells']}",
                      share <= SLVT_PCT, f"at most {SLVT_PCT:.0f}%")
    weight = {"mce_slice": copies["mce_slice"], "mce_combiner": copies["mce_combiner"], "mce_top": 1}
    cells = sum(weight[level] * figures[level]["cells"] for level in LEVELS)
    slvt = sum(weight[level] * figures[level]["slvt"] for level in LEVELS)
    results.judge("SLVT share, whole design", f"{100 * slvt / cells:.1f}% of {cells}", 100 * slvt / cells <= SLVT_PCT,
                  f"at most {SLVT_PCT:.0f}%")

    # SRAMs and cells as placed
    for level in LEVELS:
        results.judge(f"SRAMs {level}", figures[level]["srams"], figures[level]["srams"] == SRAMS[level],
                      f"{SRAMS[level]}")
    srams = sum(weight[level] * figures[level]["srams"] for level in LEVELS)
    results.judge("SRAMs, whole design", srams, srams == SRAMS_TOTAL, f"{SRAMS_TOTAL}")
    terms = " + ".join(f"{weight[level]} x {figures[level]['cells']}" for level in LEVELS)
    low, high = CELLS_TOTAL * (1 - CELLS_TOLERANCE), CELLS_TOTAL * (1 + CELLS_TOLERANCE)
    results.judge("cells, whole design", f"{cells} ({terms})", low <= cells <= high,
                  f"about {CELLS_TOTAL} ({low:.0f} to {high:.0f})")


def measure_signoff(results, signoff_dir):
    for level in LEVELS:
        path = signoff_dir / level / "report.json"
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            results.error(f"IR drop {level}", unreadable(path, error))
            continue
        drop = signoff_figure(report, "ir_drop_pct")
        if drop is None:
            results.error(f"IR drop {level}", f"{path} has no ir_drop_pct")
        else:
            results.judge(f"IR drop {level}", f"{drop:.2f}", drop <= IR_DROP_PCT[level],
                          f"at most {IR_DROP_PCT[level]}% of the supply", "%")
        for name in ("clock_latency_ns", "clock_skew_ns"):
            value = signoff_figure(report, name)
            if value is None:
                results.error(f"{name} {level}", f"{path} has no {name}")
            else:
                results.info(f"{name} {level}", f"{value:.3f} ns", "level's own registers; signoff judges clocks")


def measure_flat(results, flat_dir):
    for corner in ("SS", "FF"):
        path = flat_dir / f"func_{corner}.rpt"
        try:
            verdict, figures = flat_figures(path)
        except (OSError, ValueError) as error:
            results.error(f"clock across levels, func {corner}", unreadable(path, error))
            continue
        if verdict.startswith("ERROR"):
            results.error(f"clock across levels, func {corner}", f"{shown(path)} ends in ERROR")
            continue
        where = " (development run)" if verdict.startswith("NOT A CHECK") else ""
        means = {name[len("clk_mean_ps_"):]: value for name, value in figures.items() if name.startswith("clk_mean_ps_")}
        if "clk_level_skew_ps" not in figures or not means:
            results.error(f"clock across levels, func {corner}", f"{path} has no clk figures")
            continue
        insertion = ", ".join(f"{level} {value:.0f}" for level, value in sorted(means.items()))
        results.info(f"clk insertion by level, func {corner}{where}", f"{insertion} ps")
        skew = figures["clk_level_skew_ps"]
        results.judge(f"clk skew across levels, func {corner}{where}", f"{skew:.1f} ps", skew <= LEVEL_SKEW_PS,
                      f"at most {LEVEL_SKEW_PS:.1f} ps (5% of the period)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--databases", default="build/{level}/6_final.odb", help="database of each level")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--flat-timing", default="build/flat_timing", help="folder of the flat_timing reports")
    args = parser.parse_args()

    results = Results()
    print(f"measure: databases {args.databases}, sign-off reports {args.signoff}, flat timing {args.flat_timing}")
    print("utilization = (standard cells and taps + macros) / core area; cells exclude fill, decap and taps")
    measure_layout(results, args.databases)
    measure_signoff(results, ROOT / args.signoff)
    measure_flat(results, ROOT / args.flat_timing)
    passed, missed, errors = results.count("PASS"), results.count("MISS"), results.count("ERROR")
    print(f"measure: {passed} PASS, {missed} MISS, {errors} ERROR")
    return 2 if errors else 1 if missed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # anything unexpected is an error, never a pass
        print(f"ERROR  measure: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
