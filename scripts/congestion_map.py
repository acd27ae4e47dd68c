#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys

SRAM_SIZE = (784.48, 191.34)


def read_def(path):
    die, srams, keepout = None, [], None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / dbu, numbers[3] / dbu)
            elif re.match(r"(COMPONENTS|BLOCKAGES) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) RM_\S+ .*?(?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)", line)
                if match:
                    srams.append((int(match[2]) / dbu, int(match[3]) / dbu, match[4]))
            elif section == "BLOCKAGES" and "LAYER Metal1" in line:
                numbers = [int(n) / dbu for n in re.findall(r"-?\d+", line)]
                keepout = tuple(numbers[-4:])
    if die is None or not srams:
        sys.exit(f"congestion_map: no die or SRAM in {path}")
    return die, srams, keepout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="global route congestion report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    args = parser.parse_args()

    (width, height), srams, keepout = read_def(args.def_path)
    scale = args.scale

    def box(x0, y0, x1, y1):
        return f"rectangle {x0 * scale:.1f},{(height - y1) * scale:.1f} {x1 * scale:.1f},{(height - y0) * scale:.1f}"

    draw = []
    for x, y, orient in srams:
        draw += ["-fill", "#909090", "-draw", box(x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1])]
        pins = y if orient == "N" else y + SRAM_SIZE[1]
        draw += ["-fill", "#2040c0", "-draw", box(x, pins - 1.5, x + SRAM_SIZE[0], pins + 1.5)]
    if keepout:
        draw += ["-fill", "#604060", "-draw", box(*keepout)]

    text = open(args.report).read()
    edges = re.findall(r"comment: capacity:\d+ usage:\d+ congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                       r"\(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type") != len(edges):
        sys.exit(f"congestion_map: cannot read every entry of {args.report}")
    tracks = 0
    for over, x0, y0, x1, y1 in edges:
        tracks += int(over)
        colour = "#e00000" if int(over) >= 4 else "#ff8000" if int(over) >= 2 else "#e8c000"
        draw += ["-fill", colour, "-draw", box(float(x0) - 2, float(y0) - 2, float(x1) + 2, float(y1) + 2)]
    caption = f"{args.title}: {tracks} tracks over on {len(edges)} gcell edges"
    size = f"{int(width * scale)}x{int(height * scale)}"
    subprocess.run(["convert", "-size", size, "xc:white", *draw, "-colors", "16", "-strip", args.out], check=True)
    print(caption)


if __name__ == "__main__":
    main()
