# Rule checker test layouts

import argparse
import pathlib

# Distances are in DEF units of 1 nm.
DIE = 20000
ROW_Y = 2160
ROW_HEIGHT = 270
SITE = 54

# M6 tracks run at 16 + 64k in y and M7 tracks at 16 + 64k in x, so tracks 0, 4, 8 and so on are reserved.
TRACK_OFFSET = 16
TRACK_PITCH = 64


def track(index):
    return TRACK_OFFSET + TRACK_PITCH * index


def place(name, master, x, row):
    return f"- {name} {master} + PLACED ( {x} {ROW_Y + ROW_HEIGHT * row} ) {'N' if row % 2 == 0 else 'FS'} ;"


def via_stack(layer_from, x, y, vias):
    return [f"NEW {layer} ( {x} {y} ) {via}" for layer, via in vias]


STACK_DOWN = [("M6", "VIA56"), ("M5", "VIA45"), ("M4", "VIA34"), ("M3", "VIA23"), ("M2", "VIA12")]


def layout(bad):
    components = []
    nets = []
    special = []

    # a pin-dense cell with one free site on each side, a filler in the left one
    dense_x = ROW_Y + 20 * SITE
    components.append(place("u_dense", "AO22x1_ASAP7_75t_R", dense_x, 0))
    components.append(place("u_left", "INVx2_ASAP7_75t_R", dense_x - SITE - 216, 0))
    components.append(place("u_left_fill", "FILLERxp5_ASAP7_75t_R", dense_x - SITE, 0))
    right_x = dense_x + 486 if bad else dense_x + 486 + SITE
    components.append(place("u_right", "INVx2_ASAP7_75t_R", right_x, 0))

    # clock root, one buffer, one gate and one register
    buffer_x = ROW_Y + 60 * SITE
    gate_x = ROW_Y + 120 * SITE
    flop_x = ROW_Y + 160 * SITE
    components.append(place("u_clock_buffer", "BUFx4_ASAP7_75t_R", buffer_x, 4))
    components.append(place("u_gate", "ICGx1_ASAP7_75t_R", gate_x, 4))
    components.append(place("u_flop", "DFFHQNx1_ASAP7_75t_R", flop_x, 4))
    row4_y = ROW_Y + 4 * ROW_HEIGHT

    # trunk on the middle track of a group of three unreserved M6 tracks
    trunk_y = track(4 * 13 + 2)
    pin_y = trunk_y
    buffer_pin = (buffer_x + 40, row4_y + 135)
    gate_pin = (gate_x + 243, row4_y + 153)
    root = [f"- core_clk ( PIN core_clk ) ( u_clock_buffer A )",
            f"  + ROUTED M4 ( 0 {pin_y} ) ( 200 * ) VIA45",
            f"  NEW M5 ( 200 {pin_y} ) VIA56",
            f"  NEW M6 ( 200 {trunk_y} ) ( {buffer_pin[0]} * )"]
    root += ["  " + line for line in via_stack("M6", buffer_pin[0], trunk_y, STACK_DOWN[:1])]
    root.append(f"  NEW M5 ( {buffer_pin[0]} {trunk_y} ) ( * {buffer_pin[1]} )")
    root += ["  " + line for line in via_stack("M5", buffer_pin[0], buffer_pin[1], STACK_DOWN[1:])]
    root.append("  + USE CLOCK ;")
    nets.append("\n".join(root))

    trunk = ["- clock_trunk ( u_clock_buffer Y ) ( u_gate CLK )"]
    output_pin = (buffer_x + 250, row4_y + 234)
    trunk += [f"  + ROUTED M6 ( {output_pin[0]} {trunk_y} ) ( {gate_pin[0]} * )"]
    trunk += ["  " + line for line in via_stack("M6", output_pin[0], trunk_y, STACK_DOWN[:1])]
    trunk.append(f"  NEW M5 ( {output_pin[0]} {trunk_y} ) ( * {output_pin[1]} )")
    trunk += ["  " + line for line in via_stack("M5", output_pin[0], output_pin[1], STACK_DOWN[1:])]
    trunk += ["  " + line for line in via_stack("M6", gate_pin[0], trunk_y, STACK_DOWN[:1])]
    trunk.append(f"  NEW M5 ( {gate_pin[0]} {trunk_y} ) ( * {gate_pin[1]} )")
    trunk += ["  " + line for line in via_stack("M5", gate_pin[0], gate_pin[1], STACK_DOWN[1:])]
    if bad:
        # a detour of the trunk on M3, two microns from any pin
        detour_x = (output_pin[0] + gate_pin[0]) // 2
        trunk.append(f"  NEW M3 ( {detour_x} {row4_y - 2000} ) ( * {row4_y - 1000} )")
    trunk.append("  + USE CLOCK ;")
    nets.append("\n".join(trunk))

    # leaf net below the gate on M2 and M3, which the rule allows
    leaf = ["- gated_clock ( u_gate GCLK ) ( u_flop CLK )",
            f"  + ROUTED M2 ( {gate_x + 920} {row4_y + 234} ) ( {flop_x + 108} * ) ;"]
    nets.append("\n".join(leaf))

    # signal wires beside reserved tracks, at exactly the allowed distance
    signal = ["- data_wire ( u_left Y ) ( u_dense A1 )",
              f"  + ROUTED M6 ( 3000 {track(5)} ) ( 9000 * )",
              f"  NEW M7 ( {track(41)} 3000 ) ( * 9000 )"]
    if bad:
        signal.append(f"  NEW M6 ( 3000 {track(4)} ) ( 9000 * )")
        signal.append(f"  NEW M7 ( {track(40)} 3000 ) ( * 9000 )")
        signal.append(f"  NEW M6 ( {track(44)} {track(130)} ) VIA67")
    signal.append("  ;")
    nets.append("\n".join(signal))

    # supply straps, minimum width on an unreserved track, and in the bad case a wide one that crowds a reserved track
    special.append(f"- VDD ( * VDD ) + USE POWER\n  + ROUTED M6 32 + SHAPE STRIPE ( 0 {track(10)} ) ( {DIE} * )"
                   + (f"\n  NEW M6 160 + SHAPE STRIPE ( 0 {track(8) + 16 + 56 + 80} ) ( {DIE} * )" if bad else "")
                   + " ;")

    pins = [f"- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK\n"
            f"  + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 {pin_y} ) N ;"]

    text = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN rules_{'bad' if bad else 'good'} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;",
    ]
    for row in range(8):
        orient = "N" if row % 2 == 0 else "FS"
        text.append(f"ROW row_{row} asap7sc7p5t {ROW_Y} {ROW_Y + ROW_HEIGHT * row} {orient} DO 290 BY 1 STEP {SITE} 0 ;")
    count = (DIE - TRACK_OFFSET) // TRACK_PITCH + 1
    text.append(f"TRACKS Y {TRACK_OFFSET} DO {count} STEP {TRACK_PITCH} LAYER M6 ;")
    text.append(f"TRACKS X {TRACK_OFFSET} DO {count} STEP {TRACK_PITCH} LAYER M7 ;")
    text.append(f"COMPONENTS {len(components)} ;")
    text += components
    text.append("END COMPONENTS")
    text.append(f"PINS {len(pins)} ;")
    text += pins
    text.append("END PINS")
    text.append(f"SPECIALNETS {len(special)} ;")
    text += special
    text.append("END SPECIALNETS")
    text.append(f"NETS {len(nets)} ;")
    for net in nets:
        text.append(net if net.rstrip().endswith(";") else net + " ;")
    text.append("END NETS")
    text.append("END DESIGN")
    return "\n".join(text) + "\n"


def microns(value):
    return f"{value / 1000:.3f}"


def rect(x0, y0, x1, y1):
    return f"      RECT {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;"


# LEF abstract of the good layout, under its design's name. M6 shapes run along y, M7 shapes along x, and the
# minimum width is 32 with a spacing of 32, or 72 from a wider shape.
def abstract(bad):
    half = 16
    pin = ["  PIN core_clk", "    DIRECTION INPUT ;", "    USE CLOCK ;", "    PORT",
           "      LAYER M4 ;", rect(0, track(54) - 12, 200, track(54) + 12), "    END", "  END core_clk"]

    # a minimum wire beside a reserved track on each layer, at exactly the spacing, and a cell layer closed whole
    shapes = {"M1": [rect(0, 0, DIE, DIE)],
              "M6": [rect(3000, track(5) - half, 9000, track(5) + half)],
              "M7": [rect(track(41) - half, 3000, track(41) + half, 9000)]}
    if bad:
        # on a reserved M6 track, one unit too close beside a reserved M7 track, and a wide M6 shape whose edge keeps
        # only the minimum spacing from a reserved track
        shapes["M6"].append(rect(3000, track(8) - half, 9000, track(8) + half))
        shapes["M7"].append(rect(track(45) - half - 1, 3000, track(45) + half - 1, 9000))
        wide_low = track(12) + half + 32
        shapes["M6"].append(rect(3000, wide_low, 9000, wide_low + 160))
    text = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
            "END UNITS", "", "MACRO rules_good", "  FOREIGN rules_good 0 0 ;", "  CLASS BLOCK ;",
            f"  SIZE {microns(DIE)} BY {microns(DIE)} ;"]
    text += pin
    text.append("  OBS")
    for layer, rects in shapes.items():
        text.append(f"    LAYER {layer} ;")
        text += rects
    text += ["  END", "END rules_good", "", "END LIBRARY"]
    return "\n".join(text) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("folder")
arguments = parser.parse_args()
folder = pathlib.Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
for name, bad in (("rules_good.def", False), ("rules_bad.def", True)):
    (folder / name).write_text(layout(bad))
    print(f"wrote {folder / name}")
for name, bad in (("rules_good.lef", False), ("rules_bad.lef", True)):
    (folder / name).write_text(abstract(bad))
    print(f"wrote {folder / name}")
