#!/usr/bin/env python3
# ============================================================================
# make_cases.py  -  small corr_part DEFs for the floorplan rule tests
# ============================================================================
"""Write good.def, a reduced corr_part that keeps every floorplan rule, and
the faulty copies next to it."""

import re
from pathlib import Path

HERE = Path(__file__).resolve().parent

PORTS = [
    [("bc_valid", 1, "INPUT"), ("bc_addr", 9, "INPUT"), ("bc_first", 1, "INPUT"),
     ("bc_ref_wr", 1, "INPUT"), ("bc_data", 64, "INPUT"), ("part_shift", 4, "INPUT")],
    [("rb_req", 1, "INPUT"), ("rb_addr", 9, "INPUT"), ("rb_valid", 1, "OUTPUT"), ("rb_data", 64, "OUTPUT")],
    [("bist_en", 1, "INPUT"), ("bist_addr", 9, "INPUT"), ("bist_op", 3, "INPUT"),
     ("bist_pattern", 2, "INPUT"), ("bist_compare", 1, "INPUT"), ("bist_fail", 3, "OUTPUT")],
    [("core_rst_n", 1, "INPUT"), ("part_clk_en", 1, "INPUT"), ("scan_en", 1, "INPUT"),
     ("test_mode", 1, "INPUT"), ("scan_in", 4, "INPUT"), ("scan_out", 4, "OUTPUT"), ("core_clk", 1, "INPUT")],
]


def port_bits():
    for group in PORTS:
        bits = []
        for name, width, direction in group:
            if width == 1:
                bits.append((name, direction))
            else:
                bits += [(f"{name}[{index}]", direction) for index in range(width)]
        yield bits


SPARE_CELLS = [("flop", "sg13g2_sdfrbpq_1", {"D": "low0", "SCD": "low0", "SCE": "low0", "RESET_B": "high"}),
               ("inv0", "sg13g2_inv_1", {"A": "low0"}), ("inv1", "sg13g2_inv_1", {"A": "low0"}),
               ("nand2", "sg13g2_nand2_1", {"A": "high", "B": "high"}),
               ("nor2", "sg13g2_nor2_1", {"A": "low0", "B": "low0"}),
               ("aoi21", "sg13g2_a21oi_1", {"A1": "low1", "A2": "low1", "B1": "low1"}),
               ("oai21", "sg13g2_o21ai_1", {"A1": "low1", "A2": "low1", "B1": "low1"}),
               ("mux2", "sg13g2_mux2_1", {"A0": "low1", "A1": "low1", "S": "high"}),
               ("buf", "sg13g2_buf_1", {"A": "low0"}),
               ("tiehi", "sg13g2_tiehi", {"L_HI": "high"}),
               ("tielo0", "sg13g2_tielo", {"L_LO": "low0"}), ("tielo1", "sg13g2_tielo", {"L_LO": "low1"})]
SPARE_WIDTHS = {"sg13g2_sdfrbpq_1": 16800, "sg13g2_inv_1": 1440, "sg13g2_nand2_1": 1920, "sg13g2_nor2_1": 1920,
                "sg13g2_a21oi_1": 2400, "sg13g2_o21ai_1": 2400, "sg13g2_mux2_1": 4800, "sg13g2_buf_1": 1920,
                "sg13g2_tiehi": 1920, "sg13g2_tielo": 1920}
# Beside lane 0, lane 1 and the control cells
SPARE_PLACES = [(300000, 423360), (1160160, 423360), (1300320, 60480)]


def spare_group(index, x, y, components, nets):
    prefix = f"spare_{index:02d}"
    for kind, master, pins in SPARE_CELLS:
        name = f"{prefix}_{kind}"
        components.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
        x += SPARE_WIDTHS[master]
        for pin, tie in pins.items():
            nets.setdefault(f"{prefix}_{tie}", []).append(f"( {name} {pin} )")
    nets["gated_clk"].append(f"( {prefix}_flop CLK )")


def case(first_stage_last=False, spares=SPARE_PLACES):
    components = [
        "    - u_reference.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;",
        "    - u_bank0.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 574560 ) N ;",
        "    - u_bank1.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 897600 574560 ) N ;",
        "    - u_root_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1300320 30240 ) N ;",
        "    - tie_high sg13g2_tiehi + PLACED ( 1300320 34020 ) N ;",
        "    - scan_en_buffer sg13g2_buf_4 + PLACED ( 1300320 37800 ) N ;",
        "    - u_reset_sync.first_stage sg13g2_sdfrbpq_1 + PLACED ( 1310400 30240 ) N ;",
    ]
    nets = {
        "core_clk": ["( PIN core_clk )", "( u_root_gate.u_cell CLK )", "( u_reset_sync.first_stage CLK )"],
        "gated_clk": ["( u_root_gate.u_cell GCLK )"],
        "scan_en": ["( PIN scan_en )", "( u_reset_sync.first_stage SCE )", "( scan_en_buffer A )"],
        "scan_en_branch": ["( scan_en_buffer X )"],
        "tie_one": ["( tie_high L_HI )", "( u_reset_sync.first_stage D )"],
    }
    # Two flops a chain, lane 0 flops under bank 0 and lane 1 under bank 1.
    # The synchronizer's first stage opens chain 3, or closes it in the
    # faulty case.
    for chain in range(4):
        lane = chain // 2
        x = 300000 + 860000 * lane + 20160 * (chain % 2)
        previous = f"scan_in[{chain}]"
        nets[previous] = [f"( PIN scan_in[{chain}] )"]
        flops = []
        for step in range(2):
            flop = f"g_lane\\[{lane}\\].u_lane.sum\\[{2 * (chain % 2) + step}\\]$_DFF_PP0_"
            components.append(f"    - {flop} sg13g2_sdfrbpq_1 + PLACED ( {x} {400680 + 3780 * step} ) N ;")
            nets["gated_clk"].append(f"( {flop} CLK )")
            nets["scan_en_branch"].append(f"( {flop} SCE )")
            flops.append(flop)
        if chain == 3:
            flops = flops + ["u_reset_sync.first_stage"] if first_stage_last else ["u_reset_sync.first_stage"] + flops
        for step, flop in enumerate(flops):
            nets[previous].append(f"( {flop} SCD )")
            previous = f"chain{chain}_q{step}"
            nets[previous] = [f"( {flop} Q )"]
        buffer = f"scan_out_buffer_{chain}"
        components.append(f"    - {buffer} sg13g2_buf_2 + PLACED ( {x} {408240} ) N ;")
        nets[previous].append(f"( {buffer} A )")
        nets[f"scan_out[{chain}]"] = [f"( {buffer} X )", f"( PIN scan_out[{chain}] )"]

    for index, (x, y) in enumerate(spares):
        spare_group(index, x, y, components, nets)

    pins = []
    x = 816960
    for bits in port_bits():
        for name, direction in bits:
            nets.setdefault(name, [f"( PIN {name} )"])
            pins += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                     "      + PORT",
                     "        + LAYER Metal4 ( -150 -400 ) ( 150 400 )",
                     f"        + FIXED ( {x} 400 ) N ;"]
            x += 3840
        x += 4 * 3840
    for supply, use, offset in (("VDD", "POWER", 0), ("VSS", "GROUND", 37800)):
        pins += [f"    - {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use}",
                 "      + PORT",
                 "        + LAYER TopMetal1 ( -1100 -393340 ) ( 1100 393340 )",
                 f"        + FIXED ( {23680 + offset} 404460 ) N ;"]

    special = []
    for supply, offset in (("VDD", 0), ("VSS", 37800)):
        special += [f"    - {supply} ( * {supply} )",
                    f"      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 {15120 + offset} ) ( 1583520 {15120 + offset} )",
                    f"      NEW Metal5 2000 + SHAPE STRIPE ( 10705 {30000 + offset} ) ( 794000 {30000 + offset} )",
                    f"      NEW TopMetal1 2200 + SHAPE STRIPE ( {23680 + offset} 11120 ) ( {23680 + offset} 797800 )",
                    f"      + USE {'POWER' if supply == 'VDD' else 'GROUND'} ;"]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN corr_part ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1593600 808920 ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins) // 4} ;", *pins, "END PINS",
             f"SPECIALNETS {len(special) // 5} ;", *special, "END SPECIALNETS",
             f"NETS {len(nets)} ;"]
    lines += [f"    - {name} {' '.join(ends)} + USE SIGNAL ;" for name, ends in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def start(text, cells):
    """Floorplan DEF of the same outline, with placed logic of the given count."""
    extra = [f"    - logic_{index} sg13g2_sdfrbpq_1 + PLACED ( 400000 400000 ) N ;" for index in range(cells)]
    head, tail = text.split("END COMPONENTS\n", 1)
    count = int(re.search(r"COMPONENTS (\d+) ;", head).group(1))
    head = head.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + cells} ;")
    return head + "\n".join(extra) + "\nEND COMPONENTS\n" + tail


def main():
    text = case()
    # sg13g2_sdfrbpq_1 is 63.5 um2, so 3,020 of them bring the outline to 52%.
    (HERE / "start_good.def").write_text(start(text, 3020))
    (HERE / "start_sparse.def").write_text(start(text, 1000))
    (HERE / "good.def").write_text(text)
    (HERE / "first_stage_last.def").write_text(case(first_stage_last=True))

    moved = text.replace("u_reference.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS",
                         "u_reference.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 600000 11340 ) FS")
    (HERE / "macro_moved.def").write_text(moved)

    west = text.replace("+ FIXED ( 816960 400 ) N", "+ FIXED ( 120000 400 ) N", 1)
    (HERE / "pin_west.def").write_text(west)

    (HERE / "unstitched.def").write_text(re.sub(r" \( \S+ SCD \)", "", text))

    (HERE / "spare_far.def").write_text(case(spares=SPARE_PLACES[:2]))

    broken = text.replace("END COMPONENTS\n", "END COMPONENTS\nSHAPES 1 ;\n", 1)
    (HERE / "unparsed.def").write_text(broken)


if __name__ == "__main__":
    main()
