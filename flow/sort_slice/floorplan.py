# ---------------------------------------------------------------------------
# floorplan.py : sort slice outline and SRAM placement
# ---------------------------------------------------------------------------
import argparse
import math
from pathlib import Path

import odb

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
UTILIZATION  = 0.54   # (standard cells + SRAMs) over the core

# The outline is frozen from the routed slice of the frozen RTL: standard
# cells after the clock tree, hold repair and routing, taps included. The
# figure is that of the routed slice after the state-table rewrite (r15).
ROUTED_CELL_AREA = 3407.6   # um2
PLAN_SIDE_UM = 112.0  # the plan's first estimate, printed for comparison
MARGIN_ROWS  = 4      # die edge to core edge, for the pins and the grid ends
CHANNEL      = 0.40   # share of the free width in each pin channel


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def write_if_changed(path, text):
    if path.is_file() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="sort slice outline and SRAM placement")
    parser.add_argument("odb", help="synthesized database (1_synth.odb)")
    parser.add_argument("out", help="folder for floorplan.mk, macros.tcl and floorplan.txt")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # Cells and SRAMs
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: inst.getName())
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    if len(srams) != 4:
        raise SystemExit(f"floorplan.py: expected four SRAMs, found {len(srams)}")
    masters = {inst.getMaster().getName() for inst in srams}
    if len(masters) != 1:
        raise SystemExit(f"floorplan.py: SRAMs of several masters: {sorted(masters)}")

    def area(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / micron ** 2

    cell_area = sum(area(inst) for inst in cells)
    sram_area = sum(area(inst) for inst in srams)

    # Site grid
    sites = [s for lib in db.getLibs() for s in lib.getSites() if s.getClass() == "CORE"]
    if not sites:
        raise SystemExit("floorplan.py: no core site in the libraries")
    site = min(sites, key=lambda s: s.getHeight())
    site_width = site.getWidth() / micron
    row_height = site.getHeight() / micron

    # Outline
    core_area = (ROUTED_CELL_AREA + sram_area) / UTILIZATION
    core_side = snap_up(math.sqrt(core_area), row_height)
    margin = MARGIN_ROWS * row_height
    die_side = core_side + 2 * margin

    # SRAM row along the north edge, pin edges of each pair facing
    sram_width = srams[0].getMaster().getWidth() / micron
    sram_height = srams[0].getMaster().getHeight() / micron
    free = core_side - 4 * sram_width
    if free <= 0:
        raise SystemExit("floorplan.py: the SRAMs do not fit side by side")
    channel = snap_down(CHANNEL * free, site_width)
    core_left = margin
    core_right = margin + core_side
    top = margin + snap_down(core_side - sram_height, row_height)
    left_pair = core_left
    right_pair = snap_down(core_right - sram_width, site_width)
    placement = [
        (srams[0], left_pair,                                                        "MY"),
        (srams[1], snap_up(left_pair + sram_width + channel, site_width),            "R0"),
        (srams[2], snap_down(right_pair - channel - sram_width, site_width),         "MY"),
        (srams[3], right_pair,                                                       "R0"),
    ]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_if_changed(out / "floorplan.mk", (
        f"export DIE_AREA  = 0 0 {die_side:.3f} {die_side:.3f}\n"
        f"export CORE_AREA = {margin:.3f} {margin:.3f} {core_right:.3f} {core_right:.3f}\n"))
    write_if_changed(out / "macros.tcl", "".join(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {top:.3f}}} -orientation {orient}\n"
        for inst, x, orient in placement))
    report = [
        f"standard cells      {len(cells):8d}   {cell_area:10.1f} um2",
        f"SRAMs               {len(srams):8d}   {sram_area:10.1f} um2",
        f"routed cells                   {ROUTED_CELL_AREA:10.1f} um2",
        f"growth to routing   {ROUTED_CELL_AREA / cell_area:8.2f}",
        f"utilization         {UTILIZATION:8.2f}",
        f"core side           {core_side:8.3f} um (plan {PLAN_SIDE_UM:.0f} um)",
        f"die side            {die_side:8.3f} um",
        f"pin channel         {channel:8.3f} um",
        f"middle gap          {free - 2 * channel:8.3f} um",
    ]
    report += [f"{inst.getName()}  {orient}  {x:.3f} {top:.3f}" for inst, x, orient in placement]
    write_if_changed(out / "floorplan.txt", "\n".join(report) + "\n")
    print("\n".join(report))


main()
