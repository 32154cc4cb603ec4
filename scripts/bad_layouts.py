#!/usr/bin/env python3
"""Writes the small layouts that the layout and skew checks must refuse, one DEF for each case."""
import argparse
import pathlib

L_SHAPE = "( 0 0 ) ( 20000 0 ) ( 20000 10000 ) ( 10000 10000 ) ( 10000 20000 ) ( 0 20000 )"
TRACKS = [
    "TRACKS X 16 DO 312 STEP 64 LAYER M7 ;",
    "TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;",
    "TRACKS X 12 DO 416 STEP 48 LAYER M6 ;",
    "TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;",
]
CLOCK_PIN = "+ LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( {x} {y} ) N ;"


def rows(count):
    return [f"ROW row_{index} asap7sc7p5t 1080 {1080 + 270 * index} {'FS' if index % 2 == 0 else 'N'} "
            f"DO 330 BY 1 STEP 54 0 ;" for index in range(count)]


def section(name, lines):
    if not lines:
        return []
    return [f"{name} {len(lines)} ;"] + [line for entry in lines for line in entry.split("\n")] + [f"END {name}"]


def layout(design, die=L_SHAPE, row_count=2, tracks=True, components=(), pins=(), nets=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA {die} ;"]
    lines += rows(row_count)
    lines += TRACKS if tracks else []
    lines += section("COMPONENTS", list(components))
    lines += section("PINS", list(pins))
    lines += section("NETS", list(nets))
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def placed(name, master, x, y, orientation="FS", status="PLACED"):
    return f"- {name} {master} + {status} ( {x} {y} ) {orientation} ;"


CASES = {
    # A clock trunk on M3 and M4, far from any pin.
    "layout_clock_trunk_low": layout(
        "clock_trunk_low",
        components=[placed("clock_branch", "BUFx12f_ASAP7_75t_R", 7560, 1350, "N"),
                    placed("register", "DFFHQNx1_ASAP7_75t_R", 8640, 1350, "N")],
        pins=["- gen_clk + NET clock_trunk + DIRECTION INPUT + USE CLOCK\n  " + CLOCK_PIN.format(x=3000, y=1080)],
        nets=["- clock_trunk ( PIN gen_clk ) ( clock_branch A ) + USE CLOCK\n"
              "  + ROUTED M3 ( 3000 1200 ) ( * 5000 ) NEW M4 ( 3000 5000 ) ( 7700 * ) VIA34 ;",
              "- clock_leaf ( clock_branch Y ) ( register CLK ) + USE CLOCK ;"]),

    # A pin-dense cell with its neighbour one site away on the same row.
    "layout_padding_abutted": layout(
        "padding_abutted",
        components=[placed("dense", "AO222x2_ASAP7_75t_R", 2160, 1080),
                    placed("neighbour", "BUFx2_ASAP7_75t_R", 2808, 1080)]),

    # A signal wire on the first M7 track, which is reserved.
    "layout_reserved_track": layout(
        "reserved_track",
        components=[placed("driver", "BUFx4_ASAP7_75t_R", 2160, 1080),
                    placed("load", "BUFx4_ASAP7_75t_R", 2160, 6480)],
        nets=["- signal ( driver Y ) ( load A )\n  + ROUTED M7 ( 272 2000 ) ( * 6000 ) ;"]),

    # Two SLVT cells of three.
    "layout_slvt_heavy": layout(
        "slvt_heavy",
        components=[placed("first", "BUFx2_ASAP7_75t_SL", 2160, 1080),
                    placed("second", "BUFx2_ASAP7_75t_SL", 4320, 1080),
                    placed("third", "BUFx2_ASAP7_75t_R", 6480, 1080)]),

    # Two rule macros on a small die.
    "layout_utilization_full": layout(
        "utilization_full",
        die="( 0 0 ) ( 40000 0 ) ( 40000 45000 ) ( 35000 45000 ) ( 35000 50000 ) ( 0 50000 )",
        row_count=0, tracks=False,
        components=[placed("rules_low", "fakeram_256x64", 1080, 1080, "N", "FIXED"),
                    placed("rules_high", "fakeram_256x64", 20088, 1080, "N", "FIXED")]),

    # One gen_clk register behind eight extra buffers.
    "skew_late_register": layout(
        "skew_late_register", row_count=6, tracks=False,
        components=[placed("gen_early", "DFFHQNx1_ASAP7_75t_R", 2160, 1080),
                    placed("gen_near", "DFFHQNx1_ASAP7_75t_R", 3780, 1080),
                    placed("gen_late", "DFFHQNx1_ASAP7_75t_R", 2160, 1620),
                    placed("port_first", "DFFHQNx1_ASAP7_75t_R", 2160, 2160),
                    placed("port_second", "DFFHQNx1_ASAP7_75t_R", 3780, 2160)]
                   + [placed(f"detour_{index}", "BUFx2_ASAP7_75t_R", 5400 + 540 * index, 1350, "N")
                      for index in range(8)],
        pins=[f"- {clock} + NET {clock} + DIRECTION INPUT + USE CLOCK\n  " + CLOCK_PIN.format(x=x, y=0)
              for clock, x in (("gen_clk", 1500), ("port_clk", 2500))],
        nets=["- gen_clk ( PIN gen_clk ) ( gen_early CLK ) ( gen_near CLK ) ( detour_0 A ) + USE CLOCK ;",
              "- port_clk ( PIN port_clk ) ( port_first CLK ) ( port_second CLK ) + USE CLOCK ;"]
             + [f"- detour_net_{index} ( detour_{index} Y ) "
                f"( {f'detour_{index + 1} A' if index < 7 else 'gen_late CLK'} ) + USE CLOCK ;"
                for index in range(8)]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder that gets one DEF for each case")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in CASES.items():
        (out / f"{name}.def").write_text(text)


if __name__ == "__main__":
    main()
