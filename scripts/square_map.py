#!/usr/bin/env python3
"""Print cell, pin and global-route density of a placed database in squares."""

import argparse
import os
import subprocess
import sys
import tempfile

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_LAYERS = {"M2", "M3", "M4"}  # the SRAMs block M1 to M4

# The dump runs in OpenROAD and prints one record a line. Gcell records come
# only from a database saved after global routing.
DUMP_TCL = r"""
read_db $::env(MAP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
puts "core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set coordinates "[expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  if {[$master isBlock]} {
    puts "macro $coordinates"
    continue
  }
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr pins
    }
  }
  puts "cell $coordinates $pins"
}

set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set half [expr {([lindex $xs 1] - [lindex $xs 0]) / 2.0}]
  foreach name $::env(MAP_LAYERS) {
    set layer [[[$block getDb] getTech] findLayer $name]
    set i 0
    foreach x $xs {
      set j 0
      foreach y $ys {
        set capacity [$grid getCapacity $layer $i $j]
        if {$capacity > 0} {
          puts "gcell $name [expr {($x + $half) / $dbu}] [expr {($y + $half) / $dbu}] $capacity [$grid getUsage $layer $i $j]"
        }
        incr j
      }
      incr i
    }
  }
}
"""


def run_dump(odb):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    environment = dict(os.environ, MAP_ODB=odb, MAP_LAYERS=" ".join(LAYERS))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script.name],
                                capture_output=True, text=True, env=environment)
    except OSError as error:
        raise SystemExit(f"square_map: can't run openroad: {error}")
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        raise SystemExit(f"square_map: openroad failed on {odb}:\n{result.stderr}{result.stdout}")
    return result.stdout.splitlines()


class Squares:
    def __init__(self, core, size):
        self.size = size
        self.columns = int(core[2] // size) + 1
        self.rows = int(core[3] // size) + 1

    def index(self, x, y):
        return min(int(y // self.size), self.rows - 1), min(int(x // self.size), self.columns - 1)

    def new(self):
        return [[0.0] * self.columns for _ in range(self.rows)]

    def overlap(self, box, row, column):
        left, bottom, right, top = box
        width = min(right, (column + 1) * self.size) - max(left, column * self.size)
        height = min(top, (row + 1) * self.size) - max(bottom, row * self.size)
        return max(width, 0.0) * max(height, 0.0)


def read_records(lines):
    core = None
    macros = []
    cells = []
    gcells = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "core":
            core = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[1:5]])
        elif fields[0] == "cell":
            cells.append([float(value) for value in fields[1:5]] + [int(fields[5])])
        elif fields[0] == "gcell":
            gcells.append((fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5])))
    if core is None:
        raise SystemExit("square_map: the dump has no core box")
    return core, macros, cells, gcells


def print_grid(title, squares, values, text):
    print(f"\n{title}, {squares.size:g} um squares, x across and y down")
    print("     y" + "".join(f"{round(column * squares.size):>6}" for column in range(squares.columns)))
    for row in reversed(range(squares.rows)):
        print(f"{round(row * squares.size):>6}" + "".join(text(values[row][column], row, column)
                                                        for column in range(squares.columns)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed database, or one saved after global routing for the layer maps")
    parser.add_argument("--square", type=float, default=20.0, help="side of a square in um")
    parser.add_argument("--focus", action="append", default=[],
                        help="x0,y0,x1,y1 in um, summed into one line of the focus table")
    args = parser.parse_args()

    core, macros, cells, gcells = read_records(run_dump(args.odb))
    squares = Squares(core, args.square)

    # Gcells under an SRAM have no free track on the layers it blocks, so they
    # are left out there.
    def under_macro(x, y):
        return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in macros)

    gcells = [gcell for gcell in gcells if gcell[0] not in MACRO_LAYERS or not under_macro(gcell[1], gcell[2])]

    free = squares.new()
    for row in range(squares.rows):
        for column in range(squares.columns):
            box = (column * squares.size, row * squares.size, (column + 1) * squares.size, (row + 1) * squares.size)
            clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
            area = max(clipped[2] - clipped[0], 0.0) * max(clipped[3] - clipped[1], 0.0)
            free[row][column] = area - sum(squares.overlap(macro, row, column) for macro in macros)

    area = squares.new()
    pins = squares.new()
    for left, bottom, right, top, count in cells:
        row, column = squares.index((left + right) / 2, (bottom + top) / 2)
        area[row][column] += (right - left) * (top - bottom)
        pins[row][column] += count

    # Squares that are mostly macro are left blank.
    def share(values, scale):
        def text(value, row, column):
            if free[row][column] < 0.1 * squares.size ** 2:
                return "     ."
            return f"{scale * value / free[row][column]:6.0f}"
        return text

    print_grid("Cell area in % of the area outside macros", squares, area, share(area, 100.0))
    print_grid("Signal pins per 100 um2 outside macros", squares, pins, share(pins, 100.0))

    # A gcell's usage counts the tracks that the layer adjustments and blockages
    # take, so an empty square already shows about half of M2 taken.
    usage = {layer: (squares.new(), squares.new(), squares.new(), squares.new()) for layer in LAYERS}
    for layer, x, y, capacity, used in gcells:
        row, column = squares.index(x, y)
        total, demand, full, number = usage[layer]
        total[row][column] += capacity
        demand[row][column] += used
        full[row][column] += used >= capacity
        number[row][column] += 1
    for layer in LAYERS if gcells else []:
        total, demand, full, number = usage[layer]
        print_grid(f"{layer} tracks taken in %", squares, demand,
                   lambda value, row, column, total=total:
                   "     ." if total[row][column] == 0 else f"{100.0 * value / total[row][column]:6.0f}")
        print_grid(f"{layer} full gcells in %", squares, full,
                   lambda value, row, column, number=number:
                   "     ." if number[row][column] == 0 else f"{100.0 * value / number[row][column]:6.0f}")

    if not args.focus:
        return
    print("\nFocus areas: cell area in %, pins per 100 um2, tracks taken in % and full gcells in % (in parentheses)")
    header = f"{'square (um)':<22}{'cells':>7}{'area':>6}{'pins':>6}" + "".join(f"{layer:>12}" for layer in LAYERS if gcells)
    print(header)
    for focus in args.focus:
        left, bottom, right, top = [float(value) for value in focus.split(",")]
        inside = [cell for cell in cells if left <= (cell[0] + cell[2]) / 2 < right and bottom <= (cell[1] + cell[3]) / 2 < top]
        space = (right - left) * (top - bottom) - sum(
            max(min(right, macro[2]) - max(left, macro[0]), 0.0) * max(min(top, macro[3]) - max(bottom, macro[1]), 0.0)
            for macro in macros)
        cell_share = 100.0 * sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in inside) / space
        pin_density = 100.0 * sum(cell[4] for cell in inside) / space
        line = f"x {left:g}-{right:g}, y {bottom:g}-{top:g}".ljust(22) + f"{len(inside):7d}{cell_share:6.0f}{pin_density:6.0f}"
        for layer in LAYERS if gcells else []:
            chosen = [gcell for gcell in gcells if gcell[0] == layer and left <= gcell[1] < right and bottom <= gcell[2] < top]
            capacity = sum(gcell[3] for gcell in chosen)
            used = sum(gcell[4] for gcell in chosen)
            full = sum(gcell[4] >= gcell[3] for gcell in chosen)
            share = 100.0 * full / len(chosen) if chosen else 0.0
            line += f"{100.0 * used / capacity if capacity else 0.0:7.0f} ({share:2.0f})"
        print(line)


if __name__ == "__main__":
    sys.exit(main())
