# ------------------------------------------------------------------
# palmas_rtr.sources.toml
# Supply feed points under the bumps (generated)
# ------------------------------------------------------------------

# Written by flow/bump_sources.py from the routed DEF: 16 um pads on
# a 40 um pitch for each rail, VSS offset from VDD by 20 um in both
# directions, fed only where an M7 strap passes under a pad.

[power]
sources.VDD = [
    ["M7", 15.520, 20.000],
    ["M7", 15.520, 60.000],
    ["M7", 15.520, 100.000],
    ["M7", 15.520, 140.000],
    ["M7", 26.320, 20.000],
    ["M7", 26.320, 60.000],
    ["M7", 26.320, 100.000],
    ["M7", 26.320, 140.000],
    ["M7", 58.720, 20.000],
    ["M7", 58.720, 60.000],
    ["M7", 58.720, 100.000],
    ["M7", 58.720, 140.000],
    ["M7", 101.920, 20.000],
    ["M7", 101.920, 60.000],
    ["M7", 101.920, 100.000],
    ["M7", 101.920, 140.000],
    ["M7", 134.320, 20.000],
    ["M7", 134.320, 60.000],
    ["M7", 134.320, 100.000],
    ["M7", 134.320, 140.000],
    ["M7", 145.120, 20.000],
    ["M7", 145.120, 60.000],
    ["M7", 145.120, 100.000],
    ["M7", 145.120, 140.000],
    ["M7", 177.520, 20.000],
    ["M7", 177.520, 60.000],
    ["M7", 177.520, 100.000],
    ["M7", 177.520, 140.000],
    ["M7", 220.720, 20.000],
    ["M7", 220.720, 60.000],
    ["M7", 220.720, 100.000],
    ["M7", 220.720, 140.000],
    ["M7", 253.120, 20.000],
    ["M7", 253.120, 60.000],
    ["M7", 253.120, 100.000],
    ["M7", 253.120, 140.000],
    ["M7", 263.920, 20.000],
    ["M7", 263.920, 60.000],
    ["M7", 263.920, 100.000],
    ["M7", 263.920, 140.000],
]
sources.VSS = [
    ["M7", 36.480, 40.000],
    ["M7", 36.480, 80.000],
    ["M7", 36.480, 120.000],
    ["M7", 47.280, 40.000],
    ["M7", 47.280, 80.000],
    ["M7", 47.280, 120.000],
    ["M7", 79.680, 40.000],
    ["M7", 79.680, 80.000],
    ["M7", 79.680, 120.000],
    ["M7", 112.080, 40.000],
    ["M7", 112.080, 80.000],
    ["M7", 112.080, 120.000],
    ["M7", 122.880, 40.000],
    ["M7", 122.880, 80.000],
    ["M7", 122.880, 120.000],
    ["M7", 155.280, 40.000],
    ["M7", 155.280, 80.000],
    ["M7", 155.280, 120.000],
    ["M7", 166.080, 40.000],
    ["M7", 166.080, 80.000],
    ["M7", 166.080, 120.000],
    ["M7", 198.480, 40.000],
    ["M7", 198.480, 80.000],
    ["M7", 198.480, 120.000],
    ["M7", 241.680, 40.000],
    ["M7", 241.680, 80.000],
    ["M7", 241.680, 120.000],
]
