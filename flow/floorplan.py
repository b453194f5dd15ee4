#!/usr/bin/env python3
# ==============================================================================
# floorplan.py  L outline, macros, pins and power grid of wds
# ==============================================================================

import argparse
import json
import math
import pathlib
import sys

# ------------------------------------------------------------------------------
# Kit and targets
# ------------------------------------------------------------------------------

SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.270
M4_PITCH     = 0.048
M5_PITCH     = 0.048
MARGIN       = 2.16          # die edge to core edge, 8 rows
UTILIZATION  = 0.435         # standard cells over the L core less macros
DBU          = 1000          # database units per um

BANK_MASTER = "fakeram_256x128"
BANK_SIZE   = (16.72, 84.0)
FIFO_MASTER = "fakeregfile_128x64"
FIFO_SIZE   = (8.36, 33.6)
MACRO_AREA  = 8 * BANK_SIZE[0] * BANK_SIZE[1] + 4 * FIFO_SIZE[0] * FIFO_SIZE[1]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Arm heights are set by the upright banks (84 um): the west arm keeps six rows
# of channel mouth below them, the south arm eleven um of read output registers.
WEST_ARM_HEIGHT  = 334 * ROW_HEIGHT     # 90.18, the notch height
SOUTH_ARM_HEIGHT = 352 * ROW_HEIGHT     # 95.04

# A channel between the pin edges of a column's two banks holds the column
# write registers and the hold buffers of both banks.
BACK_GAP  = 2.16             # between the backs of two columns
ARM_END   = 2.16             # between the last column and the arm's open end

# The standard-cell area of the scan netlist as synthesized at two lanes
# (61,499 cells, 8,907 scan flops, run 13), as the floorplan check measures
# it from the cells' footprints, sets the outline at the utilization target. The corner then needs no more width than an arm, so the
# corner is made as wide as an arm, core = A * (2 * SOUTH + WEST) for an arm
# width A, and the channel takes what A leaves beside the banks.
SCAN_CELL_AREA = 8147.0


def channel_width(cell_area):
    core = cell_area / UTILIZATION + MACRO_AREA
    arm = core / (2 * SOUTH_ARM_HEIGHT + WEST_ARM_HEIGHT)
    channel = (arm - BACK_GAP - ARM_END) / 2 - 2 * BANK_SIZE[0]
    return math.floor(channel / (2 * SITE_WIDTH)) * 2 * SITE_WIDTH


def column_span(channel):
    return 2 * BANK_SIZE[0] + snap(channel, SITE_WIDTH)


def arm_width(channel):
    width = 2 * column_span(channel) + BACK_GAP + ARM_END
    return math.ceil(width / (2 * SITE_WIDTH)) * 2 * SITE_WIDTH


def corner_width(cell_area, channel):
    core = cell_area / UTILIZATION + MACRO_AREA
    width = (core - arm_width(channel) * SOUTH_ARM_HEIGHT) / (SOUTH_ARM_HEIGHT + WEST_ARM_HEIGHT)
    width = max(width, arm_width(channel))
    return math.ceil(width / (2 * SITE_WIDTH)) * 2 * SITE_WIDTH


NOTCH_CORNER = 20.0          # half size of the square around the inner corner


class Outline:
    def __init__(self, cell_area=SCAN_CELL_AREA):
        self.channel = channel_width(cell_area)
        self.corner_width = corner_width(cell_area, self.channel)
        self.notch_width = arm_width(self.channel)
        self.core_x0 = MARGIN
        self.core_y0 = MARGIN
        self.core_x1 = MARGIN + self.corner_width + self.notch_width
        self.core_y1 = MARGIN + SOUTH_ARM_HEIGHT + WEST_ARM_HEIGHT
        self.notch_x = MARGIN + self.corner_width
        self.notch_y = MARGIN + SOUTH_ARM_HEIGHT
        self.die_x1 = self.core_x1 + MARGIN
        self.die_y1 = self.core_y1 + MARGIN
        self.die_notch_x = self.notch_x + MARGIN
        self.die_notch_y = self.notch_y + MARGIN

    def core_polygon(self):
        return [(self.core_x0, self.core_y0), (self.core_x1, self.core_y0),
                (self.core_x1, self.notch_y), (self.notch_x, self.notch_y),
                (self.notch_x, self.core_y1), (self.core_x0, self.core_y1)]

    def die_polygon(self):
        return [(0.0, 0.0), (self.die_x1, 0.0), (self.die_x1, self.die_notch_y),
                (self.die_notch_x, self.die_notch_y), (self.die_notch_x, self.die_y1),
                (0.0, self.die_y1)]

    def core_area(self):
        return polygon_area(self.core_polygon())

    def notch(self):
        return (self.die_notch_x, self.die_notch_y, self.die_x1, self.die_y1)

    def regions(self):
        return {
            "corner":       (self.core_x0, self.core_y0, self.notch_x, self.notch_y),
            "west_arm":     (self.core_x0, self.notch_y, self.notch_x, self.core_y1),
            "south_arm":    (self.notch_x, self.core_y0, self.core_x1, self.notch_y),
            "notch_corner": (self.notch_x - NOTCH_CORNER, self.notch_y - NOTCH_CORNER,
                             self.notch_x + NOTCH_CORNER, self.notch_y + NOTCH_CORNER),
        }


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def snap(value, pitch, offset=0.0):
    return round(round((value - offset) / pitch) * pitch + offset, 4)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# A soft blockage along each macro's pin edge keeps placement out and leaves
# room for repair buffers, hold buffers above all. At 3 um the strips left
# global placement too little room and the corner went to 51.6% of its free
# area; 2 um brought it to 49.8% (run 13). The rows themselves stop
# MACRO_ROWS_HALO short of every macro (config.mk).
PIN_HALO    = 2.0
FIFO_SET_IN = 10.0           # DMA port registers between the west edge and the FIFO
FIFO_GAP    = 4.0


# Block b goes to lane b mod 2 and to column b mod 4, so lane 0 feeds
# columns 0 and 2 and lane 1 columns 1 and 3. Each lane's two columns share
# an arm, so that a lane's expansion stages sit at the foot of its arm and
# only the extractor outputs leave the corner. Slot 0 of the west arm is at
# its west edge, slot 0 of the south arm next to the corner.
ARM_SLOTS = {0: ("west", 0), 2: ("west", 1), 1: ("south", 0), 3: ("south", 1)}


def bank_layout(outline):
    """Lower-left corner, orientation and span of each column's two banks, in column order."""
    width, height = BANK_SIZE
    span = column_span(outline.channel)
    channel = span - 2 * width
    places = []
    for column in range(4):
        arm, slot = ARM_SLOTS[column]
        if arm == "west":
            x = outline.core_x0 + slot * (span + BACK_GAP)
            top = outline.core_y1
        else:
            x = outline.core_x1 - (2 - slot) * span - (1 - slot) * BACK_GAP
            top = outline.notch_y
        y = snap(top - height, M4_PITCH)
        while y + height > top:
            y = round(y - M4_PITCH, 4)
        west = (snap(x, SITE_WIDTH), y, "MY")
        east = (snap(x + width + channel, SITE_WIDTH), y, "R0")
        places.append({"column": column, "arm": arm, "west": west, "east": east,
                       "channel": (west[0] + width, east[0]), "span": (west[0], east[0] + width)})
    return channel, places


def arm_gap(places):
    """Free stretch of the south edge between the west arm's columns and the south arm's."""
    west_end = max(place["span"][1] for place in places if place["arm"] == "west")
    south_start = min(place["span"][0] for place in places if place["arm"] == "south")
    return west_end, south_start


def fifo_layout(outline):
    """Lower-left corner of each FIFO slice (64 bits), in a 2 x 2 block with pins east."""
    width, height = FIFO_SIZE
    block_height = 2 * height + FIFO_GAP
    y0 = outline.core_y0 + (SOUTH_ARM_HEIGHT - block_height) / 2
    x0 = outline.core_x0 + FIFO_SET_IN
    places = []
    for slice_index in range(4):
        row, col = divmod(slice_index, 2)
        x = snap(x0 + col * (width + FIFO_GAP), SITE_WIDTH)
        y = snap(y0 + row * (height + FIFO_GAP), M4_PITCH)
        places.append((x, y, "MY"))
    return places

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def spread(names, start, stop, pitch, offset):
    """Evenly spaced track positions from start towards stop."""
    count = len(names)
    step = (stop - start) / count
    return [(name, snap(start + (index + 0.5) * step, pitch, offset)) for index, name in enumerate(names)]


def pin_plan(outline, places):
    pins = []

    # West edge of the corner: DMA ingress in bit order, controls in the middle
    west = bus("dma_data", 128) + ["dma_valid", "dma_sot", "dma_eot", "dma_last", "dma_credit"] \
        + [f"dma_data[{bit}]" for bit in range(128, 256)]
    for name, y in spread(west, outline.core_y0, outline.notch_y, M4_PITCH, 0.012):
        pins.append((name, "M4", 0.0, y, "west"))

    # South edge: read data under its column in bit order, so that from west to
    # east come columns 0, 2, 1 and 3; address and enable between the arms
    for place in places:
        lo, hi = place["span"]
        column = place["column"]
        for name, x in spread(bus("rd_data", 512)[128 * column:128 * (column + 1)], lo, hi, M5_PITCH, 0.012):
            pins.append((name, "M5", x, 0.0, "south"))
    gap_lo, gap_hi = arm_gap(places)
    middle = (gap_lo + gap_hi) / 2
    read_controls = ["rd_en"] + bus("rd_addr", 9)
    for name, x in spread(read_controls, middle - 2.0, middle + 2.0, M5_PITCH, 0.012):
        pins.append((name, "M5", x, 0.0, "south"))

    # Notch edges: clocks and resets at the inner corner, control port and
    # handshakes next to them, test controls and scan further out
    vertical = [(0.48, ["cfg_clk", "cfg_rst_n", "ctrl_req", "ctrl_we", "ctrl_ack"] + bus("ctrl_addr", 12)
                 + bus("ctrl_wdata", 32) + bus("ctrl_rdata", 32)),
                (2.4, ["test_mode"] + bus("scan_in", 16))]
    horizontal = [(0.96, ["core_clk", "core_rst_n"] + bus("seq_fill_valid", 2) + bus("seq_fill_ready", 2)
                   + bus("seq_release_valid", 2) + bus("seq_release_ready", 2)),
                  (3.0, ["scan_en"] + bus("scan_out", 16))]
    y = outline.die_notch_y + 1.0
    for pitch, names in vertical:
        for name in names:
            pins.append((name, "M4", outline.die_notch_x, snap(y, M4_PITCH, 0.012), "notch"))
            y += pitch
    x = outline.die_notch_x + 1.0
    for pitch, names in horizontal:
        for name in names:
            pins.append((name, "M5", snap(x, M5_PITCH, 0.012), outline.die_notch_y, "notch"))
            x += pitch
    return pins

# ------------------------------------------------------------------------------
# Tcl writers
# ------------------------------------------------------------------------------

def tcl_points(points):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


PIN_DEPTH = 84               # database units, as the kit's pin placer draws them
PIN_WIDTH = 24

FOOTPRINT_TCL = r"""# Generated by flow/floorplan.py; edit the generator, not this file.

# The pin placer moves pins on the notch edges out to the bounding box, so
# each pin is drawn on its edge directly, on a track of its layer.
proc wds_pin {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "floorplan: the design has no port $name" }
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

# Ports by interface and edge
"""


def pin_box(x, y, side, outline):
    """Pin rectangle in database units, inside the die at its edge."""
    xc, yc = round(x * DBU), round(y * DBU)
    half = PIN_WIDTH // 2
    if side == "west":
        return (0, yc - half, PIN_DEPTH, yc + half)
    if side == "south":
        return (xc - half, 0, xc + half, PIN_DEPTH)
    if x == outline.die_notch_x:
        return (xc - PIN_DEPTH, yc - half, xc, yc + half)
    return (xc - half, yc - PIN_DEPTH, xc + half, yc)


def write_footprint(path, pins, outline):
    lines = [FOOTPRINT_TCL.rstrip()]
    for name, layer, x, y, side in pins:
        box = " ".join(str(value) for value in pin_box(x, y, side, outline))
        lines.append(f"wds_pin {{{name}}} {layer} {box}")
    notch = " ".join(str(round(value * DBU)) for value in outline.notch())
    lines += [
        "",
        "# The notch holds no rows, but global placement and routing work in the",
        "# bounding box: a placement blockage and an obstruction on every routing",
        "# layer keep cells and wires out of it.",
        "set block [ord::get_db_block]",
        f"odb::dbBlockage_create $block {notch}",
        "foreach layer [[ord::get_db_tech] getLayers] {",
        "  if {[$layer getType] eq \"ROUTING\"} {",
        f"    odb::dbObstruction_create $block $layer {notch}",
        "  }",
        "}",
    ]
    path.write_text("\n".join(lines) + "\n")


MACRO_TCL = r"""# Generated by flow/floorplan.py; edit the generator, not this file.

# Macros are found by master and told apart by what they connect to: a bank
# by the read data port bit that its output reaches, a FIFO slice by the DMA
# data bit that its write data comes from.
proc wds_trace_port {iterm forward pattern} {
  set seen [dict create]
  set front [list $iterm]
  for {set depth 0} {$depth < 12} {incr depth} {
    set next {}
    foreach term $front {
      set net [$term getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {[$net getSigType] ne "SIGNAL"} continue
      foreach bterm [$net getBTerms] {
        if {[regexp $pattern [$bterm getName] -> bit]} { return $bit }
      }
      foreach other [$net getITerms] {
        if {$other eq $term || [$other isOutputSignal] == $forward} continue
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} continue
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] ne "SIGNAL"} continue
          if {$forward ? [$pin isOutputSignal] : [$pin isInputSignal]} { lappend next $pin }
        }
      }
    }
    set front $next
  }
  error "no port matching $pattern within 12 cells of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc wds_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc wds_place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "wds macro [$inst getName] [[$inst getMaster] getName] $x $y $orientation"
}

# ------------------------------------------------------------------------------
# Weight banks: column from the read data bit, west macro first by name
# ------------------------------------------------------------------------------

set banks [wds_macros BANK_MASTER]
if {[llength $banks] != 8} { error "expected 8 BANK_MASTER macros, found [llength $banks]" }
set columns [dict create]
foreach bank $banks {
  set bit [wds_trace_port [$bank findITerm {rd_out[0]}] 1 {^rd_data\[(\d+)\]$}]
  dict lappend columns [expr {$bit / 128}] $bank
}
BANK_PLACES

# ------------------------------------------------------------------------------
# FIFO slices: slice from the DMA data bit, in a 2 x 2 block with pins east
# ------------------------------------------------------------------------------

set slices [wds_macros FIFO_MASTER]
if {[llength $slices] != 4} { error "expected 4 FIFO_MASTER macros, found [llength $slices]" }
set fifo [dict create]
foreach slice $slices {
  set bit [wds_trace_port [$slice findITerm {wdata_in[0]}] 0 {^dma_data\[(\d+)\]$}]
  dict set fifo [expr {$bit / 64}] $slice
}
FIFO_PLACES
"""


def write_macros(path, places, fifo):
    bank_lines = []
    for place in places:
        column = place["column"]
        wx, wy, wo = place["west"]
        ex, ey, eo = place["east"]
        bank_lines += [
            f"if {{![dict exists $columns {column}] || [llength [dict get $columns {column}]] != 2}} {{",
            f"  error \"bank column {column} does not have two macros\"",
            "}",
            f"lassign [dict get $columns {column}] west east",
            f"wds_place $west {wx:.3f} {wy:.3f} {wo}",
            f"wds_place $east {ex:.3f} {ey:.3f} {eo}",
        ]
    fifo_lines = []
    for index, (x, y, orientation) in enumerate(fifo):
        fifo_lines += [
            f"if {{![dict exists $fifo {index}]}} {{ error \"no FIFO slice holds DMA bits {64 * index} to {64 * index + 63}\" }}",
            f"wds_place [dict get $fifo {index}] {x:.3f} {y:.3f} {orientation}",
        ]
    text = MACRO_TCL.replace("BANK_MASTER", BANK_MASTER).replace("FIFO_MASTER", FIFO_MASTER)
    text = text.replace("BANK_PLACES", "\n".join(bank_lines)).replace("FIFO_PLACES", "\n".join(fifo_lines))
    path.write_text(text + "\n".join(blockage_lines(places, fifo)) + "\n")


def blockage_lines(places, fifo):
    """Hold-buffer strips at the macros' pin edges, kept sparse during placement."""
    lines = ["", "# Pin-edge strips of the macros are soft blockages: placement leaves them",
             "# free, and the buffers of later repair, hold buffers above all, land there."]
    for place in places:
        for key, facing in (("west", "east"), ("east", "west")):
            x, y, _ = place[key]
            if facing == "east":
                box = (x + BANK_SIZE[0], y, x + BANK_SIZE[0] + PIN_HALO, y + BANK_SIZE[1])
            else:
                box = (x - PIN_HALO, y, x, y + BANK_SIZE[1])
            lines.append("create_blockage -region {%.3f %.3f %.3f %.3f} -soft" % box)
    for x, y, _ in fifo:
        box = (x + FIFO_SIZE[0], y, x + FIFO_SIZE[0] + PIN_HALO, y + FIFO_SIZE[1])
        lines.append("create_blockage -region {%.3f %.3f %.3f %.3f} -soft" % box)
    return lines


GRID_TCL = r"""# Generated by flow/floorplan.py; edit the generator, not this file.

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid: rails, M5 and M6 mesh, M7 and M8 straps, pins on M8
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants V6 cuts 45 nm apart, wider than the LEF's 34 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}

# ------------------------------------------------------------------------------
# Macro grids: the M5 mesh lands on the macros' M4 supply bars
# ------------------------------------------------------------------------------

define_pdn_grid -name macros_upright -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros_upright -layers {M4 M5}
"""

# ------------------------------------------------------------------------------
# Outline from a netlist
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="folder for the generated Tcl")
    parser.add_argument("--derive", type=float, help="scan netlist cell area in um2: print the outline that it gives")
    args = parser.parse_args()

    if args.derive:
        area = args.derive
        outline = Outline(area)
        print(f"scan cell area {area:.1f} um2, channel {outline.channel:.3f} um, corner width {outline.corner_width:.3f} um, "
              f"die {outline.die_x1:.3f} x {outline.die_y1:.3f} um, "
              f"notch {outline.die_x1 - outline.die_notch_x:.3f} x {outline.die_y1 - outline.die_notch_y:.3f} um")
        return 0

    if not args.out:
        parser.error("--out or --derive is needed")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    outline = Outline()
    channel, places = bank_layout(outline)
    fifo = fifo_layout(outline)
    pins = pin_plan(outline, places)

    (out / "die_area.txt").write_text(tcl_points(outline.die_polygon()) + "\n")
    (out / "core_area.txt").write_text(tcl_points(outline.core_polygon()) + "\n")
    write_footprint(out / "footprint.tcl", pins, outline)
    write_macros(out / "macros.tcl", places, fifo)
    (out / "grid.tcl").write_text(GRID_TCL)
    summary = {
        "die": outline.die_polygon(), "core": outline.core_polygon(), "notch": outline.notch(),
        "core_area_um2": outline.core_area(), "macro_area_um2": MACRO_AREA, "channel_um": channel,
        "regions": outline.regions(), "banks": places, "fifo": fifo,
        "pins": {name: side for name, _, _, _, side in pins},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"outline: die {outline.die_x1:.3f} x {outline.die_y1:.3f} um, notch "
          f"{outline.die_x1 - outline.die_notch_x:.3f} x {outline.die_y1 - outline.die_notch_y:.3f} um, "
          f"core {outline.core_area():.0f} um2, channel {channel:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
