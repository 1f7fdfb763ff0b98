"""Routed signal wire per layer inside the top's spine, read from a routed DEF.

    python3 scripts/spine_wire.py DEF
"""

import collections
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # The spine lies between the lower and upper slice rows
    places = {}
    for name, x, y, orient in re.findall(r"- (u_slice[0-5]) ulc_slice \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text):
        places[name] = int(y)
    if len(places) != 6:
        sys.exit(f"FAIL spine_wire: {len(places)} slice placements found, 6 expected")
    lower_row = min(places.values())
    upper_row = max(places.values())
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    slice_height = 113.4 * unit
    bottom = lower_row + slice_height
    top = upper_row
    print(f"spine: y {bottom / unit:.3f} to {top / unit:.3f} um")

    nets = text[text.index("\nNETS "):text.index("END NETS")]
    length = collections.Counter()
    for segment in re.finditer(r"(?:ROUTED|NEW) (M\d)\s+((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \)\s*(?:\w+\s*)?)+)", nets):
        layer = segment.group(1)
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment.group(2))
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                low_y, high_y = sorted((previous[1], y))
                if previous[1] == y:
                    if bottom <= y <= top:
                        length[layer] += abs(x - previous[0]) / unit
                else:
                    overlap = min(high_y, top) - max(low_y, bottom)
                    if overlap > 0:
                        length[layer] += overlap / unit
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    area = (die[2] - die[0]) * (top - bottom) / unit / unit
    for layer in sorted(length):
        print(f"{layer}: {length[layer]:10.0f} um, {length[layer] / area:5.2f} um per um2")
    print(f"all: {sum(length.values()):10.0f} um over {area:.0f} um2")


main()
