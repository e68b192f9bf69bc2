#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
LIBERTY = [
    os.path.join(PLATFORM, "lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(SRAM_DIR, "lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
]


def cell_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    name = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and name and name not in areas:
                    areas[name] = float(found.group(1))
    return areas


def instances(netlist):
    counts = Counter()
    with open(netlist) as text:
        for line in text:
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                counts[found.group(1)] += 1
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: netlist_stats.py NETLIST")
    areas = cell_areas(LIBERTY)
    counts = instances(sys.argv[1])
    if not counts:
        sys.exit(f"netlist_stats: no instances read from {sys.argv[1]}")
    unknown = sorted(cell for cell in counts if cell not in areas and cell != "jtr_path")
    if unknown:
        sys.exit(f"netlist_stats: cells without a Liberty area: {', '.join(unknown)}")
    buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_buf_", cell))
    ties = sum(n for cell, n in counts.items() if cell in ("sg13g2_tiehi", "sg13g2_tielo"))
    macros = {cell: n for cell, n in counts.items() if cell.startswith("RM_IHPSG13") or cell == "jtr_path"}
    cells = sum(n for cell, n in counts.items() if cell not in macros)
    registers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?dfr", cell))
    gates = counts.get("sg13g2_slgcp_1", 0)
    cell_area = sum(areas[cell] * n for cell, n in counts.items() if cell not in macros)
    buffer_area = sum(areas[cell] * n for cell, n in counts.items() if re.match(r"sg13g2_buf_|sg13g2_tie", cell))
    sram_area = sum(areas.get(cell, 0.0) * n for cell, n in macros.items())
    rows = [
        ("cells", cells),
        ("cells without buffers and ties", cells - buffers - ties),
        ("buffers", buffers),
        ("ties", ties),
        ("registers", registers),
        ("clock gates", gates),
        ("cell area um2", f"{cell_area:.0f}"),
        ("cell area without buffers and ties um2", f"{cell_area - buffer_area:.0f}"),
        ("SRAM area um2", f"{sram_area:.0f}"),
    ] + [(f"macro {cell}", n) for cell, n in sorted(macros.items())]
    for label, value in rows:
        print(f"{label:40s} {value}")


if __name__ == "__main__":
    main()
