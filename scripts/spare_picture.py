"""Draw the spare islands of a final DEF over its macros and cells, as SVG."""

import re
import sys

SCALE = 2.5
SPARE = re.compile(r"^spare\d+_")


def main(def_path, svg_path):
    units = 1000
    die = None
    macros, cells, spares = [], [], []
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if not match:
                    continue
                name, master, x, y = match.groups()
                point = (int(x) / units, int(y) / units)
                if master.startswith("fakeram"):
                    macros.append((master, point))
                elif SPARE.match(name):
                    spares.append(point)
                elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
                    cells.append(point)
    if die is None:
        sys.exit(f"{def_path}: no DIEAREA")
    # macro sizes of the kit's SRAMs, as drawn upright
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0)}
    width, height = die
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * SCALE:.0f}" height="{height * SCALE:.0f}">',
           f'<rect width="100%" height="100%" fill="white" stroke="black"/>']

    def box(x, y, w, h, colour, opacity=1.0):
        top = (height - y - h) * SCALE
        out.append(f'<rect x="{x * SCALE:.1f}" y="{top:.1f}" width="{w * SCALE:.1f}" height="{h * SCALE:.1f}" '
                   f'fill="{colour}" fill-opacity="{opacity}"/>')

    for x, y in cells:
        box(x, y, 0.4, 0.27, "#7a9cc6", 0.5)
    for master, (x, y) in macros:
        w, h = sizes.get(master, (16.72, 84.0))
        box(x, y, w, h, "#b0b0b0")
    for x, y in spares:
        box(x - 0.6, y - 0.6, 1.5, 1.5, "#d62020")
    out.append("</svg>")
    with open(svg_path, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
