# ------------------------------------------------------------------
# palmas_rtr_eco2.frozen.toml
# ECO exceptions to the frozen 1.1 layout (generated)
# ------------------------------------------------------------------

# Written by eco/frozen_list.py from the layout ECO's change report;
# make eco2-frozen writes it anew.

[frozen]
start  = "build/eco1/final/palmas_rtr.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "868 spare cells in 62 islands (spare_*), each island's tie cell among them, are new logic that drives nothing, placed on sites that the removed fill left free. The ECO's Vt swaps, 25 of them, are size changes that keep their footprint, so they move no cell. No cell is moved."
except = [
    "spare_*",
]
