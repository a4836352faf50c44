# ------------------------------------------------------------------
# gds_layers.py
# No GDS shape above M7
# ------------------------------------------------------------------

# Run as: klayout -b -r gds_layers.py -rd gds=FILE
import sys

import pya

# GDS layers of the kit's layer map
ABOVE_M7 = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}


def main():
    path = gds  # noqa: F821 (set by klayout's -rd)
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL GDS layers: {path} could not be read: {error}")
        sys.exit(1)
    top = layout.top_cell()
    used = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            used.add(layout.get_info(index).layer)
    high = sorted(ABOVE_M7[layer] for layer in used if layer in ABOVE_M7)
    metals = [METALS[layer] for layer in sorted(METALS) if layer in used]
    if high:
        print(f"FAIL GDS layers: {top.name} has shapes on {', '.join(high)}")
        sys.exit(1)
    if "M7" not in metals:
        print(f"FAIL GDS layers: {top.name} has no M7 shape, so the straps are missing")
        sys.exit(1)
    print(f"PASS GDS layers: {top.name} has no shape above M7 (metals {', '.join(metals)})")


main()
