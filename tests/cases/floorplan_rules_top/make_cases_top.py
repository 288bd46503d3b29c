#!/usr/bin/env python3
# ============================================================================
# make_cases_top.py  -  small corr_top DEFs for the top floorplan rule tests
# ============================================================================
"""Write good.def, a reduced corr_top that keeps every top floorplan rule,
the faulty copies next to it, and corr_part.lef, a stand-in abstract of the
partition with the real outline and a reduced set of ports."""

import argparse
import re
from pathlib import Path

HERE = Path(__file__).resolve().parent
DBU = 1000
DIE = (3337440, 2113020)
ROW_HEIGHT = 3780
SITE = 480
CELL_SITE = 1460
CELL_ROW = 258
STRAP_PITCH = 107950

# ----------------------------------------------------------------------------
# Partition stand-in
# ----------------------------------------------------------------------------
PART_SIZE = (1593.60, 808.92)
PART_GROUPS = [
    [("bc_valid", "INPUT"), ("bc_addr[0]", "INPUT"), ("bc_addr[1]", "INPUT"),
     ("bc_data[0]", "INPUT"), ("bc_data[1]", "INPUT")],
    [("rb_req", "INPUT"), ("rb_valid", "OUTPUT"), ("rb_data[0]", "OUTPUT"), ("rb_data[1]", "OUTPUT")],
    [("bist_en", "INPUT"), ("bist_fail[0]", "OUTPUT")],
    [("core_rst_n", "INPUT"), ("part_clk_en", "INPUT"), ("scan_en", "INPUT"), ("test_mode", "INPUT")]
    + [(f"scan_in[{i}]", "INPUT") for i in range(4)]
    + [(f"scan_out[{i}]", "OUTPUT") for i in range(4)]
    + [("core_clk", "INPUT")],
]
PART_GROUP_STARTS = [820.17, 1020.33, 1220.49, 1441.77]


def part_lef():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO corr_part", "  CLASS BLOCK ;", "  FOREIGN corr_part 0 0 ;",
             "  ORIGIN 0 0 ;", f"  SIZE {PART_SIZE[0]:.2f} BY {PART_SIZE[1]:.2f} ;"]

    # Ports on Metal4 along the south edge, eastern half
    for start, group in zip(PART_GROUP_STARTS, PART_GROUPS):
        x = start
        for name, direction in group:
            lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;",
                      "    PORT", "      LAYER Metal4 ;", f"        RECT {x:.2f} 0 {x + 0.30:.2f} 0.8 ;",
                      "    END", f"  END {name}"]
            x += 3.36

    # Supply straps on TopMetal1
    for net, use, first in (("VDD", "POWER", 60.38), ("VSS", "GROUND", 22.58)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER TopMetal1 ;"]
        lines += [f"        RECT {first + 75.6 * k:.2f} 11.12 {first + 75.6 * k + 2.2:.2f} 797.8 ;"
                  for k in range(4)]
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    lines += [f"    LAYER {layer} ;\n      RECT 0 0 {PART_SIZE[0]:.2f} {PART_SIZE[1]:.2f} ;"
              for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")]
    lines += ["  END", "END corr_part", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
PARTITIONS = {
    "u_part0": (60000, 1299880, "N"),
    "u_part1": (1683360, 1299880, "FN"),
    "u_part2": (60000, 3780, "FS"),
    "u_part3": (1683360, 3780, "S"),
}
SRAMS = [
    ("u_capture.u_buffer0.u_sram", "RM_IHPSG13_1P_512x32_c2_bm_bist", 159840, 1098540, "N"),
    ("u_capture.u_buffer1.u_sram", "RM_IHPSG13_1P_512x32_c2_bm_bist", 159840, 822700, "FS"),
    ("u_fft.u_bank0.u_sram", "RM_IHPSG13_2P_512x32_c2_bm_bist", 903360, 1020105, "N"),
    ("u_fft.u_bank1.u_sram", "RM_IHPSG13_2P_512x32_c2_bm_bist", 1748640, 872700, "FS"),
]

# ----------------------------------------------------------------------------
# Top flops: clock net and the source of D
# ----------------------------------------------------------------------------
RD22 = r"u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_"
GRAY = r"u_capture.u_fifo.read_gray\[0\]$_DFFE_PP0P_"
RD23 = r"u_capture.u_fifo.read_data\[23\]$_DFFE_PP0P_"
RI21 = r"u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_"
RI20 = r"u_fft.u_butterfly.rotated_imag\[20\]$_DFF_PP0_"
SAMPLED = r"u_fft.sampled\[29\]$_DFF_PP0_"
DONE = r"u_mbist.done$_DFFE_PP0P_"
ISSUE = r"u_fft.issue\[29\]$_DFFE_PP0P_"
PEAK = r"u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_"
RESET_FIRST = r"u_core_reset_sync.first_stage$_DFF_PN0_"
RESET_SECOND = r"u_core_reset_sync.second_stage$_DFF_PN0_"
INTEGRATOR = r"u_servo.integrator\[30\]$_DFFE_PP0P_"
INPUT_I = r"u_capture.input_i\[0\]$_DFF_P_"
DELAYED = r"u_capture.delayed_sample\[0\]$_DFF_P_"
POINTER_FIRST = r"u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\]$_DFF_PP0_"
POINTER_SECOND = r"u_capture.u_fifo.u_read_pointer_sync.q\[0\]$_DFF_PP0_"
STATE = r"u_mbist.u_tap.state\[0\]$_DFF_PP0_"
STATUS_FIRST = r"u_mbist.u_status_sync.first_stage\[0\]$_DFF_PP0_"
STATUS_SECOND = r"u_mbist.u_status_sync.q\[0\]$_DFF_PP0_"
SHIFT = r"u_mbist.u_tap.data_shift\[10\]$_DFFE_PP0P_"
RESET_TIE = r"u_core_reset_sync.first_stage$_DFF_PN0__522"

FLOPS = {
    RD22: ("clk_core_0", ("cell", "_30001_")),
    GRAY: ("clk_core_0", ("flop", RD22)),
    RD23: ("clk_core_0", ("flop", GRAY)),
    RI21: ("clk_core_0", ("cell", "_30001_")),
    RI20: ("clk_core_0", ("flop", RI21)),
    SAMPLED: ("clk_core_0", ("cell", "_30001_")),
    DONE: ("clk_core_0", ("flop", SAMPLED)),
    ISSUE: ("clk_core_0", ("flop", DONE)),
    PEAK: ("u_peak_gate.gated_clk", ("cell", "_30001_")),
    RESET_FIRST: ("clk_core_0", ("tie", RESET_TIE)),
    RESET_SECOND: ("clk_core_0", ("flop", RESET_FIRST)),
    INTEGRATOR: ("clk_core_0", ("flop", PEAK)),
    INPUT_I: ("sample_clk", ("port", "smp_i[0]")),
    DELAYED: ("sample_clk", ("flop", INPUT_I)),
    POINTER_FIRST: ("sample_clk", ("flop", GRAY)),
    POINTER_SECOND: ("sample_clk", ("flop", POINTER_FIRST)),
    STATE: ("clk_tck_0", ("cell", "_30002_")),
    STATUS_FIRST: ("clk_tck_0", ("flop", DONE)),
    STATUS_SECOND: ("clk_tck_0", ("flop", STATUS_FIRST)),
    SHIFT: ("clk_tck_0", ("flop", STATUS_SECOND)),
}

# Chains 0 to 3 start at u_part3, chains 4 and 5 at their scan_in port
CHAINS = [
    [RD22, GRAY, RD23],
    [RI21, RI20],
    [SAMPLED, DONE, ISSUE],
    [PEAK, RESET_FIRST, RESET_SECOND, INTEGRATOR],
    [INPUT_I, DELAYED, POINTER_FIRST, POINTER_SECOND],
    [STATE, STATUS_FIRST, STATUS_SECOND, SHIFT],
]

# Buffers between scan_in[i] and u_part0, and between u_part3 and the top's flops
ENTRY_CELLS = {0: ["sg13g2_buf_2"], 1: ["sg13g2_dlygate4sd3_1", "sg13g2_buf_2"], 2: [], 3: ["sg13g2_buf_2"]}
LINK_CELLS = {0: ["sg13g2_buf_2"]}

# ----------------------------------------------------------------------------
# Ports: name, direction, layer
# ----------------------------------------------------------------------------
WEST_PORTS = ([("sample_clk", "INPUT"), ("sample_rst_n", "INPUT"), ("smp_valid", "INPUT")]
              + [(f"smp_{part}[{i}]", "INPUT") for part in "iq" for i in range(2)]
              + [("tap_tck", "INPUT"), ("tap_tdi", "INPUT"), ("tap_tdo", "OUTPUT"), ("tap_tms", "INPUT"),
                 ("tap_trst_n", "INPUT"), ("scan_en", "INPUT"), ("test_mode", "INPUT")]
              + [(f"scan_in[{i}]", "INPUT") for i in range(6)]
              + [(f"scan_out[{i}]", "OUTPUT") for i in range(6)])
SOUTH_PORTS = [("core_clk", "INPUT"), ("core_rst_n", "INPUT"), ("pkt_in_valid", "INPUT"),
               ("pkt_in_ready", "OUTPUT"), ("pkt_in_last", "INPUT"), ("pkt_in_data[0]", "INPUT"),
               ("pkt_in_data[1]", "INPUT"), ("pkt_out_valid", "OUTPUT"), ("pkt_out_ready", "INPUT"),
               ("pkt_out_last", "OUTPUT"), ("pkt_out_data[0]", "OUTPUT"), ("pkt_out_data[1]", "OUTPUT")]
EAST_PORTS = [("synth_strobe", "OUTPUT"), ("synth_fcw[0]", "OUTPUT"), ("synth_fcw[1]", "OUTPUT"),
              ("synth_phase[0]", "OUTPUT"), ("synth_phase[1]", "OUTPUT")]


def q_net(flop):
    return flop.split("$")[0]


class Layout:
    """Connections and placements of one case."""

    def __init__(self):
        self.components = []
        self.nets = {}
        self.row = 0
        self.column = 0

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append(f"( {instance} {pin} )")

    def place(self, name, master):
        # Standard cells go in rows across the gap between the capture SRAMs
        # and bank 0, centred on the spine's middle, away from every macro.
        x = CELL_SITE * SITE + self.column
        row = CELL_ROW + self.row % 40
        y = ROW_HEIGHT * (row + 1)
        orient = "N" if row % 2 == 0 else "FS"
        self.components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
        self.row += 1
        if self.row % 40 == 0:
            self.column += 40 * SITE
        return name

    def place_at(self, name, master, x, y):
        self.components.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")


# One spare group, its kind, master and tie net of each pin
SPARE_CELLS = [("flop", "sg13g2_sdfrbpq_1", 16800, {"D": "low0", "SCD": "low0", "SCE": "low0", "RESET_B": "high"}),
               ("inv0", "sg13g2_inv_1", 1440, {"A": "low0"}), ("inv1", "sg13g2_inv_1", 1440, {"A": "low0"}),
               ("nand2", "sg13g2_nand2_1", 1920, {"A": "high", "B": "high"}),
               ("nor2", "sg13g2_nor2_1", 1920, {"A": "low0", "B": "low0"}),
               ("aoi21", "sg13g2_a21oi_1", 2400, {"A1": "low1", "A2": "low1", "B1": "low1"}),
               ("oai21", "sg13g2_o21ai_1", 2400, {"A1": "low1", "A2": "low1", "B1": "low1"}),
               ("mux2", "sg13g2_mux2_1", 4800, {"A0": "low1", "A1": "low1", "S": "high"}),
               ("buf", "sg13g2_buf_1", 1920, {"A": "low0"}),
               ("tiehi", "sg13g2_tiehi", 1920, {"L_HI": "high"}),
               ("tielo0", "sg13g2_tielo", 1920, {"L_LO": "low0"}), ("tielo1", "sg13g2_tielo", 1920, {"L_LO": "low1"})]
# West of the standard cells, in the middle of their rows
SPARE_PLACE = ((CELL_SITE - 100) * SITE, ROW_HEIGHT * (CELL_ROW + 21))


def spare_group(layout, x, y):
    for kind, master, width, pins in SPARE_CELLS:
        name = f"spare_00_{kind}"
        layout.place_at(name, master, x, y)
        x += width
        for pin, tie in pins.items():
            layout.connect(f"spare_00_{tie}", name, pin)
    layout.connect("clk_core_0", "spare_00_flop", "CLK")


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------
def case(moved=None, orients=None, renamed=None, entry_into=None, bypassed=None, chains=None,
         top_starts=None, unstitched=None, tied=None, srams_at=None, spare_at=SPARE_PLACE):
    """A corr_top layout. Each argument breaks one rule of the good case."""
    layout = Layout()
    orients = orients or {}
    chains = chains or CHAINS
    top_starts = top_starts or {}
    part_names = {name: (renamed or {}).get(name, name) for name in PARTITIONS}

    # Partitions and SRAMs
    for name, (x, y, orient) in PARTITIONS.items():
        dx, dy = (moved or {}).get(name, (0, 0))
        layout.components.append(f"    - {part_names[name]} corr_part + FIXED ( {x + dx} {y + dy} ) "
                                 f"{orients.get(name, orient)} ;")
    for name, master, x, y, orient in SRAMS:
        x, y = (srams_at or {}).get(name, (x, y))
        layout.components.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;")

    # Clocks, a clock gate in front of the peak unit
    layout.place("clkbuf_core_0", "sg13g2_buf_8")
    layout.place("u_peak_gate.u_cell", "sg13g2_slgcp_1")
    layout.place("clkbuf_tck_0", "sg13g2_buf_4")
    layout.connect("core_clk", "PIN", "core_clk")
    layout.connect("core_clk", "clkbuf_core_0", "A")
    layout.connect("core_clk", "u_peak_gate.u_cell", "CLK")
    layout.connect("clk_core_0", "clkbuf_core_0", "X")
    layout.connect("u_peak_gate.gated_clk", "u_peak_gate.u_cell", "GCLK")
    layout.connect(q_net(ISSUE), "u_peak_gate.u_cell", "GATE")
    layout.connect("tap_tck", "PIN", "tap_tck")
    layout.connect("tap_tck", "clkbuf_tck_0", "A")
    layout.connect("clk_tck_0", "clkbuf_tck_0", "X")
    layout.connect("sample_clk", "PIN", "sample_clk")

    # Test controls
    layout.place("scan_en_buffer", "sg13g2_buf_8")
    layout.connect("scan_en", "PIN", "scan_en")
    layout.connect("scan_en", "scan_en_buffer", "A")
    layout.connect("scan_en_tree", "scan_en_buffer", "X")
    layout.connect("test_mode", "PIN", "test_mode")
    layout.connect("test_mode", "u_peak_gate.u_cell", "SCE")
    layout.connect("core_rst_n", "PIN", "core_rst_n")
    for name in PARTITIONS:
        for pin, net in (("core_clk", "core_clk"), ("scan_en", "scan_en_tree"),
                         ("test_mode", "test_mode"), ("core_rst_n", "core_rst_n")):
            layout.connect(net, part_names[name], pin)

    # Logic and ties feeding the flops
    layout.place("_30001_", "sg13g2_nand2_1")
    layout.place("_30002_", "sg13g2_nand2_1")
    layout.place(RESET_TIE, "sg13g2_tiehi")
    layout.connect("_30001_", "_30001_", "Y")
    layout.connect(q_net(RD23), "_30001_", "A")
    layout.connect(q_net(INTEGRATOR), "_30001_", "B")
    layout.connect("_30002_", "_30002_", "Y")
    layout.connect(q_net(SHIFT), "_30002_", "A")
    layout.connect("tap_tms", "PIN", "tap_tms")
    layout.connect("tap_tms", "_30002_", "B")
    layout.connect("tie_high_522", RESET_TIE, "L_HI")
    layout.connect("smp_i[0]", "PIN", "smp_i[0]")

    # Flops and their functional wiring
    for flop, (clock, (kind, source)) in FLOPS.items():
        layout.place(flop, "sg13g2_sdfrbpq_1")
        layout.connect(q_net(flop), flop, "Q")
        layout.connect(clock, flop, "CLK")
        layout.connect("scan_en_tree", flop, "SCE")
        if kind == "flop":
            data = q_net(source)
        elif kind == "tie":
            data = "tie_high_522"
        else:
            data = source
        layout.connect(data, flop, "D")
        if flop in (RESET_FIRST, RESET_SECOND):
            layout.connect("core_rst_n", flop, "RESET_B")

    # Chains 0 to 3: scan_in[i], then u_part0 to u_part3 in turn
    for index in range(4):
        net = f"scan_in[{index}]"
        layout.connect(net, "PIN", net)
        for step, master in enumerate(ENTRY_CELLS[index]):
            cell = layout.place(f"scan_in_buffer_{index}_{step}", master)
            layout.connect(net, cell, "A")
            net = f"scan_in_{index}_{step}"
            layout.connect(net, cell, "X")
        first = (entry_into or {}).get(index, "u_part0")
        layout.connect(net, part_names[first], f"scan_in[{index}]")
        order = [name for name in PARTITIONS if name != (bypassed or {}).get(index)]
        for before, after in zip(order, order[1:]):
            link = f"part_scan_{before[-1]}_{after[-1]}_{index}"
            layout.connect(link, part_names[before], f"scan_out[{index}]")
            if after != first:
                layout.connect(link, part_names[after], f"scan_in[{index}]")

        # Top segment from u_part3, or from another scan output in a faulty case
        start, start_pin = top_starts.get(index, ("u_part3", index))
        net = f"top_scan_link_{index}"
        if start == "u_part3":
            layout.connect(net, part_names["u_part3"], f"scan_out[{start_pin}]")
        else:
            net = f"part_scan_{start[-1]}_{int(start[-1]) + 1}_{start_pin}"
            layout.connect(f"top_scan_link_{index}", part_names["u_part3"], f"scan_out[{index}]")
        for step, master in enumerate(LINK_CELLS.get(index, [])):
            cell = layout.place(f"load_slew_top_{index}_{step}", master)
            layout.connect(net, cell, "A")
            net = f"top_scan_link_{index}_{step}"
            layout.connect(net, cell, "X")
        stitch(layout, chains[index], net, index, unstitched, tied)

    # Chains 4 and 5 stay at the top
    for index in (4, 5):
        net = f"scan_in[{index}]"
        layout.connect(net, "PIN", net)
        stitch(layout, chains[index], net, index, unstitched, tied)

    spare_group(layout, *spare_at)
    return write(layout)


def stitch(layout, chain, net, index, unstitched, tied):
    for flop in chain:
        if flop == unstitched:
            continue
        if flop == tied:
            layout.place("tie_low_scan", "sg13g2_tielo")
            layout.connect("tie_low_scan", "tie_low_scan", "L_LO")
            layout.connect("tie_low_scan", flop, "SCD")
            continue
        layout.connect(net, flop, "SCD")
        net = q_net(flop)
    cell = layout.place(f"scan_out_buffer_{index}", "sg13g2_buf_2")
    layout.connect(net, cell, "A")
    layout.connect(f"scan_out[{index}]", cell, "X")
    layout.connect(f"scan_out[{index}]", "PIN", f"scan_out[{index}]")


# ----------------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------------
def pin_lines(name, direction, layer, rect, x, y):
    return [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
            "      + PORT",
            f"        + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )",
            f"        + PLACED ( {x} {y} ) N ;"]


def port_places():
    places = {}
    for step, (name, direction) in enumerate(WEST_PORTS):
        places[name] = (direction, "Metal3", (-360, -100, 360, 100), 360, 840000 + 16380 * step)
    for step, (name, direction) in enumerate(SOUTH_PORTS):
        layer = "Metal4" if step % 2 == 0 else "Metal2"
        places[name] = (direction, layer, (-100, -360, 100, 360), 1656000 + 960 * step, 360)
    for step, (name, direction) in enumerate(EAST_PORTS):
        places[name] = (direction, "Metal3", (-360, -100, 360, 100), DIE[0] - 360, 832860 + 21000 * step)
    return places


def supply_lines():
    pins, special = [], []
    taps = {"VDD": [(30000, 16780), (1668480, 16780), (3307200, 16780), (856800, 1987880), (2480160, 1987880)],
            "VSS": [(30000, 2095830), (1668480, 2095830), (3307200, 2095830), (856800, 124730), (2480160, 124730)]}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pins.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        for x, y in taps[net]:
            pins += ["      + PORT", "        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )",
                     f"        + FIXED ( {x} {y} ) N"]
        pins[-1] += " ;"

    # TopMetal2 pairs across the die, wide TopMetal1 in the margins and the
    # channel, narrow TopMetal1 over the spine, Metal5 over the FFT banks
    grids = {"VDD": (16780, 23000, 1662100, 3290960, 91800, (5780, 1998880), (815850, 1296730)),
             "VSS": (124730, 46000, 1674860, 3313960, 121800, (113730, 2106830), (819630, 1292950))}
    bank_spans = ((909505, 1596800, 1020105), (1754785, 2440160, 872700))
    for net, (first_y, west, channel, east, spine_x, full, spine) in grids.items():
        offset = 15000 if net == "VDD" else 35000
        wires = [f"TopMetal2 22000 + SHAPE STRIPE ( 0 {first_y + 2 * STRAP_PITCH * k + pair} ) ( {DIE[0]} * )"
                 for k in range(10) for pair in (0, 28000)]
        wires += [f"TopMetal1 {width} + SHAPE STRIPE ( {x} {full[0]} ) ( * {full[1]} )"
                  for width, x in ((20000, west), (9000, channel), (20000, east))]
        wires += [f"TopMetal1 10000 + SHAPE STRIPE ( {spine_x + 240000 * k} {spine[0]} ) ( * {spine[1]} )"
                  for k in range(14)]
        wires += [f"Metal5 3000 + SHAPE STRIPE ( {low} {bottom + offset + 40000 * k} ) ( {high} * )"
                  for low, high, bottom in bank_spans for k in range(5)]
        wires += [f"TopMetal1 0 + SHAPE STRIPE ( {spine_x} {first_y} ) top_via_10000"]
        special.append(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        special.append(f"      + ROUTED {wires[0]}")
        special += [f"      NEW {wire}" for wire in wires[1:]]
        special[-1] += " ;"
    return pins, special


def write(layout):
    places = port_places()
    pins = []
    for name, (direction, layer, rect, x, y) in places.items():
        pins += pin_lines(name, direction, layer, rect, x, y)
        layout.nets.setdefault(name, [f"( PIN {name} )"])
    supply_pins, special = supply_lines()
    pins += supply_pins

    header = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN corr_top ;",
              f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
              "ROW ROW_0 CoreSite 0 3780 N DO 6953 BY 1 STEP 480 0 ;",
              f"ROW ROW_{CELL_ROW} CoreSite 0 {ROW_HEIGHT * (CELL_ROW + 1)} N DO 6953 BY 1 STEP 480 0 ;",
              "TRACKS X 480 DO 6952 STEP 480 LAYER Metal1 ;",
              "TRACKS Y 420 DO 5030 STEP 420 LAYER Metal1 ;",
              "VIAS 1 ;",
              "    - top_via_10000 + RECT TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) "
              "+ RECT TopVia2 ( -1000 -1000 ) ( 1000 1000 ) + RECT TopMetal2 ( -5000 -5000 ) ( 5000 5000 ) ;",
              "END VIAS",
              "REGIONS 1 ;",
              "    - read_band_u_fft_u_bank0_u_sram ( 903360 999985 ) ( 1588850 1015105 ) ;",
              "END REGIONS"]
    unique = len({line.split()[1] for line in pins if line.startswith("    - ")})
    lines = header + [f"COMPONENTS {len(layout.components)} ;", *layout.components, "END COMPONENTS",
                      f"PINS {unique} ;", *pins, "END PINS",
                      "BLOCKAGES 1 ;", "    - PLACEMENT RECT ( 58000 1780 ) ( 1655600 814700 ) ;", "END BLOCKAGES",
                      "SPECIALNETS 2 ;", *special, "END SPECIALNETS",
                      f"NETS {len(layout.nets)} ;"]
    lines += [f"    - {name} {' '.join(ends)} + USE SIGNAL ;" for name, ends in layout.nets.items()]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def reordered(index, order):
    chains = [list(chain) for chain in CHAINS]
    chains[index] = order
    return chains


def faulty_cases(good):
    cases = {
        "part_moved.def": case(moved={"u_part1": (20000, 0)}),
        "part_mirrored.def": case(orients={"u_part1": "N"}),
        "part_missing.def": case(renamed={"u_part3": "u_part3_copy"}),
        "port_wrong_edge.def": good.replace(f"( {DIE[0] - 360} 832860 ) N", "( 360 832860 ) N"),
        "scan_entry.def": case(entry_into={3: "u_part1"}),
        "top_skips_part3.def": case(top_starts={2: ("u_part2", 2)}),
        "top_swapped.def": case(top_starts={0: ("u_part3", 1), 1: ("u_part3", 0)}),
        "first_stage_last.def": case(chains=reordered(5, [STATE, STATUS_SECOND, SHIFT, STATUS_FIRST])),
        "reset_stage_last.def": case(chains=reordered(3, [PEAK, RESET_SECOND, INTEGRATOR, RESET_FIRST])),
        "part_outside_die.def": case(moved={"u_part0": (0, 20000), "u_part1": (0, 20000)}),
        "part_bypassed.def": case(bypassed={1: "u_part1"}),
        "unstitched.def": case(unstitched=GRAY),
        "tied_off.def": case(tied=GRAY),
        "banks_swapped.def": case(srams_at={"u_fft.u_bank0.u_sram": (1748640, 1020105),
                                            "u_fft.u_bank1.u_sram": (903360, 872700)}),
        "spare_far.def": case(spare_at=(SPARE_PLACE[0] + 1000 * SITE, SPARE_PLACE[1])),
    }

    # Faults of the file, not of the layout
    cases["unparsed_statement.def"] = good.replace("END COMPONENTS\n", "END COMPONENTS\nSHAPES 1 ;\n", 1)
    cases["unparsed_component.def"] = re.sub(r"(- clkbuf_tck_0 sg13g2_buf_4 \+ PLACED \( \d+) \d+ \)",
                                             r"\1 )", good, count=1)
    cases["unparsed_keyword.def"] = good.replace("- clkbuf_tck_0 sg13g2_buf_4 + PLACED",
                                                 "- clkbuf_tck_0 sg13g2_buf_4 + PLACD", 1)
    cases["unknown_instance.def"] = good.replace("( scan_out_buffer_5 A )", "( scan_out_buffer_9 A )", 1)
    cases["truncated.def"] = good[:good.index("END DESIGN")]
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=HERE, help="folder to write into")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    (args.out / "corr_part.lef").write_text(part_lef())
    good = case()
    (args.out / "good.def").write_text(good)
    for name, text in faulty_cases(good).items():
        if text == good:
            raise SystemExit(f"{name} is the same as good.def")
        (args.out / name).write_text(text)


if __name__ == "__main__":
    main()
