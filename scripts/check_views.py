#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the final DEF
# ============================================================================
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
failures = 0


def rule(name, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {text}")
    if not passed:
        failures += 1


def read_text(path):
    try:
        return path.read_text(errors="replace")
    except OSError as error:
        rule(path.name, False, f"unreadable: {error.strerror}")
        return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_views.py VIEW_DIR FINAL_DEF")
    view_dir, def_path = Path(sys.argv[1]), Path(sys.argv[2])

    # DEF ports and outline
    def_text = read_text(def_path)
    if def_text is None:
        sys.exit(1)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", def_text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    pins_block = re.search(r"^PINS (\d+) ;(.*?)^END PINS", def_text, re.M | re.S)
    if not (die and units and pins_block):
        rule("def", False, f"no DIEAREA, UNITS or PINS section in {def_path}")
        sys.exit(1)
    scale = int(units.group(1))
    die_size = ((int(die.group(3)) - int(die.group(1))) / scale,
                (int(die.group(4)) - int(die.group(2))) / scale)
    def_pins = {}
    for entry in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", pins_block.group(2), re.M | re.S):
        use = re.search(r"\+ USE (\w+)", entry.group(2))
        def_pins[entry.group(1).replace("\\", "")] = use.group(1) if use else "SIGNAL"
    if len(def_pins) != int(pins_block.group(1)):
        rule("def", False, f"read {len(def_pins)} pins, the DEF declares {pins_block.group(1)}")
        sys.exit(1)
    signal_pins = {name for name, use in def_pins.items() if use not in ("POWER", "GROUND")}

    # Files
    names = ["dpd.lef", "dpd.gds", "dpd.v", "dpd.spef", "dpd_func.sdc", "dpd_shift.sdc",
             "dpd_vt_mix.txt"] + [f"dpd_{corner}.lib" for corner in CORNERS]
    missing = [name for name in names if not (view_dir / name).is_file() or (view_dir / name).stat().st_size == 0]
    rule("files", not missing, f"missing or empty: {' '.join(missing)}" if missing else f"{len(names)} views")
    if missing:
        return

    # Abstract
    lef = read_text(view_dir / "dpd.lef")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
    lef_size = (float(size.group(1)), float(size.group(2))) if size else None
    rule("lef_macro", "MACRO dpd" in lef and "CLASS BLOCK" in lef, "MACRO dpd, CLASS BLOCK")
    rule("lef_size", lef_size is not None and all(abs(a - b) < 1e-3 for a, b in zip(lef_size, die_size)),
         f"{lef_size} um against the die {die_size}")
    lef_pins = set(re.findall(r"^\s*PIN (\S+)\s*$", lef, re.M))
    rule("lef_pins", lef_pins == set(def_pins),
         f"{len(lef_pins)} pins, {len(def_pins)} in the DEF; differing: "
         f"{sorted(lef_pins ^ set(def_pins))[:6]}")

    # Keep-out: nothing of the abstract may cover it, since the chip uses it
    keepout = None
    for box in re.finditer(r"- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text):
        x0, y0, x1, y1 = (int(value) / scale for value in box.groups())
        if abs(x1 - die_size[0]) < 1e-3 and y0 < 1e-3:
            keepout = (x0, y0, x1, y1)
    rects = [tuple(float(value) for value in found.groups()) for found in
             re.finditer(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", lef, re.M)]
    covering = [rect for rect in rects if keepout and
                min(rect[2], keepout[2]) - max(rect[0], keepout[0]) > 1e-3 and
                min(rect[3], keepout[3]) - max(rect[1], keepout[1]) > 1e-3]
    rule("lef_keepout", keepout is not None and rects and not covering,
         f"keep-out {keepout} um, {len(rects)} shapes, {len(covering)} over it" if keepout
         else "no keep-out blockage at the southeast corner of the DEF")

    # Timing models
    for corner in CORNERS:
        lib = read_text(view_dir / f"dpd_{corner}.lib")
        library = re.search(r"^library \((\w+)\)", lib, re.M)
        cell = re.search(r'^\s*cell \("?dpd"?\)', lib, re.M)
        lib_pins = set(re.findall(r'^\s*pin\("?([^")]+)"?\)', lib, re.M))
        arcs = len(re.findall(r"^\s*timing\(\)", lib, re.M))
        passed = bool(library and library.group(1) == f"dpd_{corner}" and cell and lib_pins == signal_pins and arcs)
        rule(f"lib_{corner}", passed,
             f"library {library.group(1) if library else None}, {len(lib_pins)} pins against "
             f"{len(signal_pins)} signal ports, {arcs} timing groups; differing: "
             f"{sorted(lib_pins ^ signal_pins)[:6]}")

    # Constraints, netlist, stream and Vt mix
    for mode in ("func", "shift"):
        sdc = read_text(view_dir / f"dpd_{mode}.sdc")
        clocks = set(re.findall(r"^create_clock -name (\w+)", sdc, re.M))
        helpers = re.findall(r"^\s*(source|at_mean_arrival)\b", sdc, re.M)
        rule(f"sdc_{mode}", clocks == {"clk", "pclk"} and not helpers,
             f"clocks {sorted(clocks)}, {len(helpers)} lines that need the sign-off helper")
    netlist = read_text(view_dir / "dpd.v")
    rule("netlist", re.search(r"^module dpd\s*\(", netlist, re.M) is not None, "module dpd")
    with open(view_dir / "dpd.gds", "rb") as stream:
        header = stream.read(4)
    rule("gds", header == b"\x00\x06\x00\x02", "GDSII header record")
    spef = read_text(view_dir / "dpd.spef")
    rule("spef", spef.startswith("*SPEF") and re.search(r'^\*DESIGN "?dpd"?', spef, re.M) is not None,
         "*SPEF header, design dpd")
    vt_mix = read_text(view_dir / "dpd_vt_mix.txt")
    rule("vt_mix", all(f"{vt} cells" in vt_mix for vt in ("SLVT", "LVT", "RVT")),
         "SLVT, LVT and RVT before and after recovery")


main()
print("VIEWS PASS" if not failures else f"VIEWS FAIL {failures}")
sys.exit(1 if failures else 0)
