#!/usr/bin/env python3
# =========================================================================
#  cell_counts.py                    cell classes, area and SLVT share
# =========================================================================
"""Usage: scripts/cell_counts.py NETLIST LIB_DIR [OUT]

Counts the instances of a flat gate netlist by class and threshold, with
their area from the slow-corner Liberty files in LIB_DIR. Fails if a cell
has no Liberty area or the netlist holds no cell.
"""

import collections
import gzip
import pathlib
import re
import sys

SLVT_LIMIT = 0.25

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)", re.M)

CLASSES = [
    ("macro", re.compile(r"^fakeram")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("flop", re.compile(r"^(DFF|SDF)")),
    ("clock gate", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
    ("tie", re.compile(r"^TIE(HI|LO)")),
]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def liberty_areas(lib_dir):
    areas = {}
    for path in sorted(pathlib.Path(lib_dir).glob("*.lib*")):
        if "_SS_" not in path.name and not path.name.startswith("fakeram"):
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cells = list(CELL.finditer(text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            area = AREA.search(text, match.end(), end)
            if area:
                areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def classify(master):
    for name, pattern in CLASSES:
        if pattern.search(master):
            return name
    return "logic"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    netlist, lib_dir = sys.argv[1], sys.argv[2]
    areas = liberty_areas(lib_dir)
    text = pathlib.Path(netlist).read_text()

    counts, area, vt_counts = collections.Counter(), collections.Counter(), collections.Counter()
    missing = set()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        kind = classify(master)
        if master not in areas and kind != "physical":
            missing.add(master)
            continue
        counts[kind] += 1
        area[kind] += areas.get(master, 0.0)
        if kind not in ("macro", "physical"):
            suffix = master.rpartition("_ASAP7_75t_")[2]
            vt_counts[THRESHOLDS.get(suffix, "other")] += 1
    if missing:
        sys.exit(f"cell_counts: no Liberty area for {', '.join(sorted(missing))}")

    cells = sum(counts[kind] for kind in counts if kind not in ("macro", "physical"))
    if not cells:
        sys.exit(f"cell_counts: no standard cell in {netlist}")
    logic = cells - counts["buffer"] - counts["tie"]
    slvt = vt_counts["SLVT"] / cells

    rows = [("standard cells", cells, sum(area[k] for k in area if k not in ("macro", "physical")))]
    labels = {"flop": "flops", "clock gate": "clock gates", "logic": "other logic", "inverter": "inverters", "buffer": "buffers", "tie": "ties"}
    rows += [(f"  {label}", counts[kind], area[kind]) for kind, label in labels.items()]
    rows += [("logic cells (buffers, ties aside)", logic, None), ("macros", counts["macro"], area["macro"])]
    lines = [f"{'Class':<36}{'Cells':>9}{'Area um2':>12}"]
    lines += [f"{name:<36}{count:>9}{'' if value is None else f'{value:12.1f}'}" for name, count, value in rows]
    lines += ["", f"{'Threshold':<36}{'Cells':>9}{'Share':>12}"]
    lines += [f"{vt:<36}{vt_counts[vt]:>9}{vt_counts[vt] / cells:12.1%}" for vt in ("RVT", "LVT", "SLVT", "SRAM", "other") if vt_counts[vt]]
    verdict = "within" if slvt <= SLVT_LIMIT else "over"
    lines += ["", f"SLVT share {slvt:.1%} of standard cells, {verdict} the limit of {SLVT_LIMIT:.0%}"]
    report = "\n".join(lines) + "\n"
    if len(sys.argv) == 4:
        pathlib.Path(sys.argv[3]).write_text(report)
    print(report, end="")
    sys.exit(0 if slvt <= SLVT_LIMIT else 1)


if __name__ == "__main__":
    main()
