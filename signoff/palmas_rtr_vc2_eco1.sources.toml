# ------------------------------------------------------------------
# palmas_rtr_vc2.sources.toml
# Supply feed points under the bumps (generated)
# ------------------------------------------------------------------

# Written by flow/bump_sources.py from the routed DEF: 16 um pads on
# a 40 um pitch for each rail, centred on the die, VSS offset
# from VDD by 20 um in both directions, fed only where an M7 strap
# passes under a pad, at points 2 um apart over the pad's height.

[power]
sources.VDD = [
    ["M7", 4.720, 15.305],
    ["M7", 4.720, 17.305],
    ["M7", 4.720, 19.305],
    ["M7", 4.720, 21.305],
    ["M7", 4.720, 23.305],
    ["M7", 4.720, 25.305],
    ["M7", 4.720, 27.305],
    ["M7", 4.720, 29.305],
    ["M7", 4.720, 31.305],
    ["M7", 4.720, 55.305],
    ["M7", 4.720, 57.305],
    ["M7", 4.720, 59.305],
    ["M7", 4.720, 61.305],
    ["M7", 4.720, 63.305],
    ["M7", 4.720, 65.305],
    ["M7", 4.720, 67.305],
    ["M7", 4.720, 69.305],
    ["M7", 4.720, 71.305],
    ["M7", 4.720, 95.305],
    ["M7", 4.720, 97.305],
    ["M7", 4.720, 99.305],
    ["M7", 4.720, 101.305],
    ["M7", 4.720, 103.305],
    ["M7", 4.720, 105.305],
    ["M7", 4.720, 107.305],
    ["M7", 4.720, 109.305],
    ["M7", 4.720, 111.305],
    ["M7", 4.720, 135.305],
    ["M7", 4.720, 137.305],
    ["M7", 4.720, 139.305],
    ["M7", 4.720, 141.305],
    ["M7", 4.720, 143.305],
    ["M7", 4.720, 145.305],
    ["M7", 37.120, 15.305],
    ["M7", 37.120, 17.305],
    ["M7", 37.120, 19.305],
    ["M7", 37.120, 21.305],
    ["M7", 37.120, 23.305],
    ["M7", 37.120, 25.305],
    ["M7", 37.120, 27.305],
    ["M7", 37.120, 29.305],
    ["M7", 37.120, 31.305],
    ["M7", 37.120, 55.305],
    ["M7", 37.120, 57.305],
    ["M7", 37.120, 59.305],
    ["M7", 37.120, 61.305],
    ["M7", 37.120, 63.305],
    ["M7", 37.120, 65.305],
    ["M7", 37.120, 67.305],
    ["M7", 37.120, 69.305],
    ["M7", 37.120, 71.305],
    ["M7", 37.120, 95.305],
    ["M7", 37.120, 97.305],
    ["M7", 37.120, 99.305],
    ["M7", 37.120, 101.305],
    ["M7", 37.120, 103.305],
    ["M7", 37.120, 105.305],
    ["M7", 37.120, 107.305],
    ["M7", 37.120, 109.305],
    ["M7", 37.120, 111.305],
    ["M7", 37.120, 135.305],
    ["M7", 37.120, 137.305],
    ["M7", 37.120, 139.305],
    ["M7", 37.120, 141.305],
    ["M7", 37.120, 143.305],
    ["M7", 37.120, 145.305],
    ["M7", 42.520, 15.305],
    ["M7", 42.520, 17.305],
    ["M7", 42.520, 19.305],
    ["M7", 42.520, 21.305],
    ["M7", 42.520, 23.305],
    ["M7", 42.520, 25.305],
    ["M7", 42.520, 27.305],
    ["M7", 42.520, 29.305],
    ["M7", 42.520, 31.305],
    ["M7", 42.520, 55.305],
    ["M7", 42.520, 57.305],
    ["M7", 42.520, 59.305],
    ["M7", 42.520, 61.305],
    ["M7", 42.520, 63.305],
    ["M7", 42.520, 65.305],
    ["M7", 42.520, 67.305],
    ["M7", 42.520, 69.305],
    ["M7", 42.520, 71.305],
    ["M7", 42.520, 95.305],
    ["M7", 42.520, 97.305],
    ["M7", 42.520, 99.305],
    ["M7", 42.520, 101.305],
    ["M7", 42.520, 103.305],
    ["M7", 42.520, 105.305],
    ["M7", 42.520, 107.305],
    ["M7", 42.520, 109.305],
    ["M7", 42.520, 111.305],
    ["M7", 42.520, 135.305],
    ["M7", 42.520, 137.305],
    ["M7", 42.520, 139.305],
    ["M7", 42.520, 141.305],
    ["M7", 42.520, 143.305],
    ["M7", 42.520, 145.305],
    ["M7", 47.920, 15.305],
    ["M7", 47.920, 17.305],
    ["M7", 47.920, 19.305],
    ["M7", 47.920, 21.305],
    ["M7", 47.920, 23.305],
    ["M7", 47.920, 25.305],
    ["M7", 47.920, 27.305],
    ["M7", 47.920, 29.305],
    ["M7", 47.920, 31.305],
    ["M7", 47.920, 55.305],
    ["M7", 47.920, 57.305],
    ["M7", 47.920, 59.305],
    ["M7", 47.920, 61.305],
    ["M7", 47.920, 63.305],
    ["M7", 47.920, 65.305],
    ["M7", 47.920, 67.305],
    ["M7", 47.920, 69.305],
    ["M7", 47.920, 71.305],
    ["M7", 47.920, 95.305],
    ["M7", 47.920, 97.305],
    ["M7", 47.920, 99.305],
    ["M7", 47.920, 101.305],
    ["M7", 47.920, 103.305],
    ["M7", 47.920, 105.305],
    ["M7", 47.920, 107.305],
    ["M7", 47.920, 109.305],
    ["M7", 47.920, 111.305],
    ["M7", 47.920, 135.305],
    ["M7", 47.920, 137.305],
    ["M7", 47.920, 139.305],
    ["M7", 47.920, 141.305],
    ["M7", 47.920, 143.305],
    ["M7", 47.920, 145.305],
    ["M7", 74.920, 15.305],
    ["M7", 74.920, 17.305],
    ["M7", 74.920, 19.305],
    ["M7", 74.920, 21.305],
    ["M7", 74.920, 23.305],
    ["M7", 74.920, 25.305],
    ["M7", 74.920, 27.305],
    ["M7", 74.920, 29.305],
    ["M7", 74.920, 31.305],
    ["M7", 74.920, 55.305],
    ["M7", 74.920, 57.305],
    ["M7", 74.920, 59.305],
    ["M7", 74.920, 61.305],
    ["M7", 74.920, 63.305],
    ["M7", 74.920, 65.305],
    ["M7", 74.920, 67.305],
    ["M7", 74.920, 69.305],
    ["M7", 74.920, 71.305],
    ["M7", 74.920, 95.305],
    ["M7", 74.920, 97.305],
    ["M7", 74.920, 99.305],
    ["M7", 74.920, 101.305],
    ["M7", 74.920, 103.305],
    ["M7", 74.920, 105.305],
    ["M7", 74.920, 107.305],
    ["M7", 74.920, 109.305],
    ["M7", 74.920, 111.305],
    ["M7", 74.920, 135.305],
    ["M7", 74.920, 137.305],
    ["M7", 74.920, 139.305],
    ["M7", 74.920, 141.305],
    ["M7", 74.920, 143.305],
    ["M7", 74.920, 145.305],
    ["M7", 80.320, 15.305],
    ["M7", 80.320, 17.305],
    ["M7", 80.320, 19.305],
    ["M7", 80.320, 21.305],
    ["M7", 80.320, 23.305],
    ["M7", 80.320, 25.305],
    ["M7", 80.320, 27.305],
    ["M7", 80.320, 29.305],
    ["M7", 80.320, 31.305],
    ["M7", 80.320, 55.305],
    ["M7", 80.320, 57.305],
    ["M7", 80.320, 59.305],
    ["M7", 80.320, 61.305],
    ["M7", 80.320, 63.305],
    ["M7", 80.320, 65.305],
    ["M7", 80.320, 67.305],
    ["M7", 80.320, 69.305],
    ["M7", 80.320, 71.305],
    ["M7", 80.320, 95.305],
    ["M7", 80.320, 97.305],
    ["M7", 80.320, 99.305],
    ["M7", 80.320, 101.305],
    ["M7", 80.320, 103.305],
    ["M7", 80.320, 105.305],
    ["M7", 80.320, 107.305],
    ["M7", 80.320, 109.305],
    ["M7", 80.320, 111.305],
    ["M7", 80.320, 135.305],
    ["M7", 80.320, 137.305],
    ["M7", 80.320, 139.305],
    ["M7", 80.320, 141.305],
    ["M7", 80.320, 143.305],
    ["M7", 80.320, 145.305],
    ["M7", 85.720, 15.305],
    ["M7", 85.720, 17.305],
    ["M7", 85.720, 19.305],
    ["M7", 85.720, 21.305],
    ["M7", 85.720, 23.305],
    ["M7", 85.720, 25.305],
    ["M7", 85.720, 27.305],
    ["M7", 85.720, 29.305],
    ["M7", 85.720, 31.305],
    ["M7", 85.720, 55.305],
    ["M7", 85.720, 57.305],
    ["M7", 85.720, 59.305],
    ["M7", 85.720, 61.305],
    ["M7", 85.720, 63.305],
    ["M7", 85.720, 65.305],
    ["M7", 85.720, 67.305],
    ["M7", 85.720, 69.305],
    ["M7", 85.720, 71.305],
    ["M7", 85.720, 95.305],
    ["M7", 85.720, 97.305],
    ["M7", 85.720, 99.305],
    ["M7", 85.720, 101.305],
    ["M7", 85.720, 103.305],
    ["M7", 85.720, 105.305],
    ["M7", 85.720, 107.305],
    ["M7", 85.720, 109.305],
    ["M7", 85.720, 111.305],
    ["M7", 85.720, 135.305],
    ["M7", 85.720, 137.305],
    ["M7", 85.720, 139.305],
    ["M7", 85.720, 141.305],
    ["M7", 85.720, 143.305],
    ["M7", 85.720, 145.305],
    ["M7", 118.120, 15.305],
    ["M7", 118.120, 17.305],
    ["M7", 118.120, 19.305],
    ["M7", 118.120, 21.305],
    ["M7", 118.120, 23.305],
    ["M7", 118.120, 25.305],
    ["M7", 118.120, 27.305],
    ["M7", 118.120, 29.305],
    ["M7", 118.120, 31.305],
    ["M7", 118.120, 55.305],
    ["M7", 118.120, 57.305],
    ["M7", 118.120, 59.305],
    ["M7", 118.120, 61.305],
    ["M7", 118.120, 63.305],
    ["M7", 118.120, 65.305],
    ["M7", 118.120, 67.305],
    ["M7", 118.120, 69.305],
    ["M7", 118.120, 71.305],
    ["M7", 118.120, 95.305],
    ["M7", 118.120, 97.305],
    ["M7", 118.120, 99.305],
    ["M7", 118.120, 101.305],
    ["M7", 118.120, 103.305],
    ["M7", 118.120, 105.305],
    ["M7", 118.120, 107.305],
    ["M7", 118.120, 109.305],
    ["M7", 118.120, 111.305],
    ["M7", 118.120, 135.305],
    ["M7", 118.120, 137.305],
    ["M7", 118.120, 139.305],
    ["M7", 118.120, 141.305],
    ["M7", 118.120, 143.305],
    ["M7", 118.120, 145.305],
    ["M7", 123.520, 15.305],
    ["M7", 123.520, 17.305],
    ["M7", 123.520, 19.305],
    ["M7", 123.520, 21.305],
    ["M7", 123.520, 23.305],
    ["M7", 123.520, 25.305],
    ["M7", 123.520, 27.305],
    ["M7", 123.520, 29.305],
    ["M7", 123.520, 31.305],
    ["M7", 123.520, 55.305],
    ["M7", 123.520, 57.305],
    ["M7", 123.520, 59.305],
    ["M7", 123.520, 61.305],
    ["M7", 123.520, 63.305],
    ["M7", 123.520, 65.305],
    ["M7", 123.520, 67.305],
    ["M7", 123.520, 69.305],
    ["M7", 123.520, 71.305],
    ["M7", 123.520, 95.305],
    ["M7", 123.520, 97.305],
    ["M7", 123.520, 99.305],
    ["M7", 123.520, 101.305],
    ["M7", 123.520, 103.305],
    ["M7", 123.520, 105.305],
    ["M7", 123.520, 107.305],
    ["M7", 123.520, 109.305],
    ["M7", 123.520, 111.305],
    ["M7", 123.520, 135.305],
    ["M7", 123.520, 137.305],
    ["M7", 123.520, 139.305],
    ["M7", 123.520, 141.305],
    ["M7", 123.520, 143.305],
    ["M7", 123.520, 145.305],
    ["M7", 128.920, 15.305],
    ["M7", 128.920, 17.305],
    ["M7", 128.920, 19.305],
    ["M7", 128.920, 21.305],
    ["M7", 128.920, 23.305],
    ["M7", 128.920, 25.305],
    ["M7", 128.920, 27.305],
    ["M7", 128.920, 29.305],
    ["M7", 128.920, 31.305],
    ["M7", 128.920, 55.305],
    ["M7", 128.920, 57.305],
    ["M7", 128.920, 59.305],
    ["M7", 128.920, 61.305],
    ["M7", 128.920, 63.305],
    ["M7", 128.920, 65.305],
    ["M7", 128.920, 67.305],
    ["M7", 128.920, 69.305],
    ["M7", 128.920, 71.305],
    ["M7", 128.920, 95.305],
    ["M7", 128.920, 97.305],
    ["M7", 128.920, 99.305],
    ["M7", 128.920, 101.305],
    ["M7", 128.920, 103.305],
    ["M7", 128.920, 105.305],
    ["M7", 128.920, 107.305],
    ["M7", 128.920, 109.305],
    ["M7", 128.920, 111.305],
    ["M7", 128.920, 135.305],
    ["M7", 128.920, 137.305],
    ["M7", 128.920, 139.305],
    ["M7", 128.920, 141.305],
    ["M7", 128.920, 143.305],
    ["M7", 128.920, 145.305],
    ["M7", 155.920, 15.305],
    ["M7", 155.920, 17.305],
    ["M7", 155.920, 19.305],
    ["M7", 155.920, 21.305],
    ["M7", 155.920, 23.305],
    ["M7", 155.920, 25.305],
    ["M7", 155.920, 27.305],
    ["M7", 155.920, 29.305],
    ["M7", 155.920, 31.305],
    ["M7", 155.920, 55.305],
    ["M7", 155.920, 57.305],
    ["M7", 155.920, 59.305],
    ["M7", 155.920, 61.305],
    ["M7", 155.920, 63.305],
    ["M7", 155.920, 65.305],
    ["M7", 155.920, 67.305],
    ["M7", 155.920, 69.305],
    ["M7", 155.920, 71.305],
    ["M7", 155.920, 95.305],
    ["M7", 155.920, 97.305],
    ["M7", 155.920, 99.305],
    ["M7", 155.920, 101.305],
    ["M7", 155.920, 103.305],
    ["M7", 155.920, 105.305],
    ["M7", 155.920, 107.305],
    ["M7", 155.920, 109.305],
    ["M7", 155.920, 111.305],
    ["M7", 155.920, 135.305],
    ["M7", 155.920, 137.305],
    ["M7", 155.920, 139.305],
    ["M7", 155.920, 141.305],
    ["M7", 155.920, 143.305],
    ["M7", 155.920, 145.305],
    ["M7", 161.320, 15.305],
    ["M7", 161.320, 17.305],
    ["M7", 161.320, 19.305],
    ["M7", 161.320, 21.305],
    ["M7", 161.320, 23.305],
    ["M7", 161.320, 25.305],
    ["M7", 161.320, 27.305],
    ["M7", 161.320, 29.305],
    ["M7", 161.320, 31.305],
    ["M7", 161.320, 55.305],
    ["M7", 161.320, 57.305],
    ["M7", 161.320, 59.305],
    ["M7", 161.320, 61.305],
    ["M7", 161.320, 63.305],
    ["M7", 161.320, 65.305],
    ["M7", 161.320, 67.305],
    ["M7", 161.320, 69.305],
    ["M7", 161.320, 71.305],
    ["M7", 161.320, 95.305],
    ["M7", 161.320, 97.305],
    ["M7", 161.320, 99.305],
    ["M7", 161.320, 101.305],
    ["M7", 161.320, 103.305],
    ["M7", 161.320, 105.305],
    ["M7", 161.320, 107.305],
    ["M7", 161.320, 109.305],
    ["M7", 161.320, 111.305],
    ["M7", 161.320, 135.305],
    ["M7", 161.320, 137.305],
    ["M7", 161.320, 139.305],
    ["M7", 161.320, 141.305],
    ["M7", 161.320, 143.305],
    ["M7", 161.320, 145.305],
    ["M7", 166.720, 15.305],
    ["M7", 166.720, 17.305],
    ["M7", 166.720, 19.305],
    ["M7", 166.720, 21.305],
    ["M7", 166.720, 23.305],
    ["M7", 166.720, 25.305],
    ["M7", 166.720, 27.305],
    ["M7", 166.720, 29.305],
    ["M7", 166.720, 31.305],
    ["M7", 166.720, 55.305],
    ["M7", 166.720, 57.305],
    ["M7", 166.720, 59.305],
    ["M7", 166.720, 61.305],
    ["M7", 166.720, 63.305],
    ["M7", 166.720, 65.305],
    ["M7", 166.720, 67.305],
    ["M7", 166.720, 69.305],
    ["M7", 166.720, 71.305],
    ["M7", 166.720, 95.305],
    ["M7", 166.720, 97.305],
    ["M7", 166.720, 99.305],
    ["M7", 166.720, 101.305],
    ["M7", 166.720, 103.305],
    ["M7", 166.720, 105.305],
    ["M7", 166.720, 107.305],
    ["M7", 166.720, 109.305],
    ["M7", 166.720, 111.305],
    ["M7", 166.720, 135.305],
    ["M7", 166.720, 137.305],
    ["M7", 166.720, 139.305],
    ["M7", 166.720, 141.305],
    ["M7", 166.720, 143.305],
    ["M7", 166.720, 145.305],
    ["M7", 193.720, 15.305],
    ["M7", 193.720, 17.305],
    ["M7", 193.720, 19.305],
    ["M7", 193.720, 21.305],
    ["M7", 193.720, 23.305],
    ["M7", 193.720, 25.305],
    ["M7", 193.720, 27.305],
    ["M7", 193.720, 29.305],
    ["M7", 193.720, 31.305],
    ["M7", 193.720, 55.305],
    ["M7", 193.720, 57.305],
    ["M7", 193.720, 59.305],
    ["M7", 193.720, 61.305],
    ["M7", 193.720, 63.305],
    ["M7", 193.720, 65.305],
    ["M7", 193.720, 67.305],
    ["M7", 193.720, 69.305],
    ["M7", 193.720, 71.305],
    ["M7", 193.720, 95.305],
    ["M7", 193.720, 97.305],
    ["M7", 193.720, 99.305],
    ["M7", 193.720, 101.305],
    ["M7", 193.720, 103.305],
    ["M7", 193.720, 105.305],
    ["M7", 193.720, 107.305],
    ["M7", 193.720, 109.305],
    ["M7", 193.720, 111.305],
    ["M7", 193.720, 135.305],
    ["M7", 193.720, 137.305],
    ["M7", 193.720, 139.305],
    ["M7", 193.720, 141.305],
    ["M7", 193.720, 143.305],
    ["M7", 193.720, 145.305],
    ["M7", 199.120, 15.305],
    ["M7", 199.120, 17.305],
    ["M7", 199.120, 19.305],
    ["M7", 199.120, 21.305],
    ["M7", 199.120, 23.305],
    ["M7", 199.120, 25.305],
    ["M7", 199.120, 27.305],
    ["M7", 199.120, 29.305],
    ["M7", 199.120, 31.305],
    ["M7", 199.120, 55.305],
    ["M7", 199.120, 57.305],
    ["M7", 199.120, 59.305],
    ["M7", 199.120, 61.305],
    ["M7", 199.120, 63.305],
    ["M7", 199.120, 65.305],
    ["M7", 199.120, 67.305],
    ["M7", 199.120, 69.305],
    ["M7", 199.120, 71.305],
    ["M7", 199.120, 95.305],
    ["M7", 199.120, 97.305],
    ["M7", 199.120, 99.305],
    ["M7", 199.120, 101.305],
    ["M7", 199.120, 103.305],
    ["M7", 199.120, 105.305],
    ["M7", 199.120, 107.305],
    ["M7", 199.120, 109.305],
    ["M7", 199.120, 111.305],
    ["M7", 199.120, 135.305],
    ["M7", 199.120, 137.305],
    ["M7", 199.120, 139.305],
    ["M7", 199.120, 141.305],
    ["M7", 199.120, 143.305],
    ["M7", 199.120, 145.305],
    ["M7", 204.520, 15.305],
    ["M7", 204.520, 17.305],
    ["M7", 204.520, 19.305],
    ["M7", 204.520, 21.305],
    ["M7", 204.520, 23.305],
    ["M7", 204.520, 25.305],
    ["M7", 204.520, 27.305],
    ["M7", 204.520, 29.305],
    ["M7", 204.520, 31.305],
    ["M7", 204.520, 55.305],
    ["M7", 204.520, 57.305],
    ["M7", 204.520, 59.305],
    ["M7", 204.520, 61.305],
    ["M7", 204.520, 63.305],
    ["M7", 204.520, 65.305],
    ["M7", 204.520, 67.305],
    ["M7", 204.520, 69.305],
    ["M7", 204.520, 71.305],
    ["M7", 204.520, 95.305],
    ["M7", 204.520, 97.305],
    ["M7", 204.520, 99.305],
    ["M7", 204.520, 101.305],
    ["M7", 204.520, 103.305],
    ["M7", 204.520, 105.305],
    ["M7", 204.520, 107.305],
    ["M7", 204.520, 109.305],
    ["M7", 204.520, 111.305],
    ["M7", 204.520, 135.305],
    ["M7", 204.520, 137.305],
    ["M7", 204.520, 139.305],
    ["M7", 204.520, 141.305],
    ["M7", 204.520, 143.305],
    ["M7", 204.520, 145.305],
    ["M7", 236.920, 15.305],
    ["M7", 236.920, 17.305],
    ["M7", 236.920, 19.305],
    ["M7", 236.920, 21.305],
    ["M7", 236.920, 23.305],
    ["M7", 236.920, 25.305],
    ["M7", 236.920, 27.305],
    ["M7", 236.920, 29.305],
    ["M7", 236.920, 31.305],
    ["M7", 236.920, 55.305],
    ["M7", 236.920, 57.305],
    ["M7", 236.920, 59.305],
    ["M7", 236.920, 61.305],
    ["M7", 236.920, 63.305],
    ["M7", 236.920, 65.305],
    ["M7", 236.920, 67.305],
    ["M7", 236.920, 69.305],
    ["M7", 236.920, 71.305],
    ["M7", 236.920, 95.305],
    ["M7", 236.920, 97.305],
    ["M7", 236.920, 99.305],
    ["M7", 236.920, 101.305],
    ["M7", 236.920, 103.305],
    ["M7", 236.920, 105.305],
    ["M7", 236.920, 107.305],
    ["M7", 236.920, 109.305],
    ["M7", 236.920, 111.305],
    ["M7", 236.920, 135.305],
    ["M7", 236.920, 137.305],
    ["M7", 236.920, 139.305],
    ["M7", 236.920, 141.305],
    ["M7", 236.920, 143.305],
    ["M7", 236.920, 145.305],
    ["M7", 242.320, 15.305],
    ["M7", 242.320, 17.305],
    ["M7", 242.320, 19.305],
    ["M7", 242.320, 21.305],
    ["M7", 242.320, 23.305],
    ["M7", 242.320, 25.305],
    ["M7", 242.320, 27.305],
    ["M7", 242.320, 29.305],
    ["M7", 242.320, 31.305],
    ["M7", 242.320, 55.305],
    ["M7", 242.320, 57.305],
    ["M7", 242.320, 59.305],
    ["M7", 242.320, 61.305],
    ["M7", 242.320, 63.305],
    ["M7", 242.320, 65.305],
    ["M7", 242.320, 67.305],
    ["M7", 242.320, 69.305],
    ["M7", 242.320, 71.305],
    ["M7", 242.320, 95.305],
    ["M7", 242.320, 97.305],
    ["M7", 242.320, 99.305],
    ["M7", 242.320, 101.305],
    ["M7", 242.320, 103.305],
    ["M7", 242.320, 105.305],
    ["M7", 242.320, 107.305],
    ["M7", 242.320, 109.305],
    ["M7", 242.320, 111.305],
    ["M7", 242.320, 135.305],
    ["M7", 242.320, 137.305],
    ["M7", 242.320, 139.305],
    ["M7", 242.320, 141.305],
    ["M7", 242.320, 143.305],
    ["M7", 242.320, 145.305],
    ["M7", 247.720, 15.305],
    ["M7", 247.720, 17.305],
    ["M7", 247.720, 19.305],
    ["M7", 247.720, 21.305],
    ["M7", 247.720, 23.305],
    ["M7", 247.720, 25.305],
    ["M7", 247.720, 27.305],
    ["M7", 247.720, 29.305],
    ["M7", 247.720, 31.305],
    ["M7", 247.720, 55.305],
    ["M7", 247.720, 57.305],
    ["M7", 247.720, 59.305],
    ["M7", 247.720, 61.305],
    ["M7", 247.720, 63.305],
    ["M7", 247.720, 65.305],
    ["M7", 247.720, 67.305],
    ["M7", 247.720, 69.305],
    ["M7", 247.720, 71.305],
    ["M7", 247.720, 95.305],
    ["M7", 247.720, 97.305],
    ["M7", 247.720, 99.305],
    ["M7", 247.720, 101.305],
    ["M7", 247.720, 103.305],
    ["M7", 247.720, 105.305],
    ["M7", 247.720, 107.305],
    ["M7", 247.720, 109.305],
    ["M7", 247.720, 111.305],
    ["M7", 247.720, 135.305],
    ["M7", 247.720, 137.305],
    ["M7", 247.720, 139.305],
    ["M7", 247.720, 141.305],
    ["M7", 247.720, 143.305],
    ["M7", 247.720, 145.305],
]
sources.VSS = [
    ["M7", 14.880, 1.305],
    ["M7", 14.880, 3.305],
    ["M7", 14.880, 5.305],
    ["M7", 14.880, 7.305],
    ["M7", 14.880, 9.305],
    ["M7", 14.880, 11.305],
    ["M7", 14.880, 35.305],
    ["M7", 14.880, 37.305],
    ["M7", 14.880, 39.305],
    ["M7", 14.880, 41.305],
    ["M7", 14.880, 43.305],
    ["M7", 14.880, 45.305],
    ["M7", 14.880, 47.305],
    ["M7", 14.880, 49.305],
    ["M7", 14.880, 51.305],
    ["M7", 14.880, 75.305],
    ["M7", 14.880, 77.305],
    ["M7", 14.880, 79.305],
    ["M7", 14.880, 81.305],
    ["M7", 14.880, 83.305],
    ["M7", 14.880, 85.305],
    ["M7", 14.880, 87.305],
    ["M7", 14.880, 89.305],
    ["M7", 14.880, 91.305],
    ["M7", 14.880, 115.305],
    ["M7", 14.880, 117.305],
    ["M7", 14.880, 119.305],
    ["M7", 14.880, 121.305],
    ["M7", 14.880, 123.305],
    ["M7", 14.880, 125.305],
    ["M7", 14.880, 127.305],
    ["M7", 14.880, 129.305],
    ["M7", 14.880, 131.305],
    ["M7", 20.280, 1.305],
    ["M7", 20.280, 3.305],
    ["M7", 20.280, 5.305],
    ["M7", 20.280, 7.305],
    ["M7", 20.280, 9.305],
    ["M7", 20.280, 11.305],
    ["M7", 20.280, 35.305],
    ["M7", 20.280, 37.305],
    ["M7", 20.280, 39.305],
    ["M7", 20.280, 41.305],
    ["M7", 20.280, 43.305],
    ["M7", 20.280, 45.305],
    ["M7", 20.280, 47.305],
    ["M7", 20.280, 49.305],
    ["M7", 20.280, 51.305],
    ["M7", 20.280, 75.305],
    ["M7", 20.280, 77.305],
    ["M7", 20.280, 79.305],
    ["M7", 20.280, 81.305],
    ["M7", 20.280, 83.305],
    ["M7", 20.280, 85.305],
    ["M7", 20.280, 87.305],
    ["M7", 20.280, 89.305],
    ["M7", 20.280, 91.305],
    ["M7", 20.280, 115.305],
    ["M7", 20.280, 117.305],
    ["M7", 20.280, 119.305],
    ["M7", 20.280, 121.305],
    ["M7", 20.280, 123.305],
    ["M7", 20.280, 125.305],
    ["M7", 20.280, 127.305],
    ["M7", 20.280, 129.305],
    ["M7", 20.280, 131.305],
    ["M7", 25.680, 1.305],
    ["M7", 25.680, 3.305],
    ["M7", 25.680, 5.305],
    ["M7", 25.680, 7.305],
    ["M7", 25.680, 9.305],
    ["M7", 25.680, 11.305],
    ["M7", 25.680, 35.305],
    ["M7", 25.680, 37.305],
    ["M7", 25.680, 39.305],
    ["M7", 25.680, 41.305],
    ["M7", 25.680, 43.305],
    ["M7", 25.680, 45.305],
    ["M7", 25.680, 47.305],
    ["M7", 25.680, 49.305],
    ["M7", 25.680, 51.305],
    ["M7", 25.680, 75.305],
    ["M7", 25.680, 77.305],
    ["M7", 25.680, 79.305],
    ["M7", 25.680, 81.305],
    ["M7", 25.680, 83.305],
    ["M7", 25.680, 85.305],
    ["M7", 25.680, 87.305],
    ["M7", 25.680, 89.305],
    ["M7", 25.680, 91.305],
    ["M7", 25.680, 115.305],
    ["M7", 25.680, 117.305],
    ["M7", 25.680, 119.305],
    ["M7", 25.680, 121.305],
    ["M7", 25.680, 123.305],
    ["M7", 25.680, 125.305],
    ["M7", 25.680, 127.305],
    ["M7", 25.680, 129.305],
    ["M7", 25.680, 131.305],
    ["M7", 58.080, 1.305],
    ["M7", 58.080, 3.305],
    ["M7", 58.080, 5.305],
    ["M7", 58.080, 7.305],
    ["M7", 58.080, 9.305],
    ["M7", 58.080, 11.305],
    ["M7", 58.080, 35.305],
    ["M7", 58.080, 37.305],
    ["M7", 58.080, 39.305],
    ["M7", 58.080, 41.305],
    ["M7", 58.080, 43.305],
    ["M7", 58.080, 45.305],
    ["M7", 58.080, 47.305],
    ["M7", 58.080, 49.305],
    ["M7", 58.080, 51.305],
    ["M7", 58.080, 75.305],
    ["M7", 58.080, 77.305],
    ["M7", 58.080, 79.305],
    ["M7", 58.080, 81.305],
    ["M7", 58.080, 83.305],
    ["M7", 58.080, 85.305],
    ["M7", 58.080, 87.305],
    ["M7", 58.080, 89.305],
    ["M7", 58.080, 91.305],
    ["M7", 58.080, 115.305],
    ["M7", 58.080, 117.305],
    ["M7", 58.080, 119.305],
    ["M7", 58.080, 121.305],
    ["M7", 58.080, 123.305],
    ["M7", 58.080, 125.305],
    ["M7", 58.080, 127.305],
    ["M7", 58.080, 129.305],
    ["M7", 58.080, 131.305],
    ["M7", 63.480, 1.305],
    ["M7", 63.480, 3.305],
    ["M7", 63.480, 5.305],
    ["M7", 63.480, 7.305],
    ["M7", 63.480, 9.305],
    ["M7", 63.480, 11.305],
    ["M7", 63.480, 35.305],
    ["M7", 63.480, 37.305],
    ["M7", 63.480, 39.305],
    ["M7", 63.480, 41.305],
    ["M7", 63.480, 43.305],
    ["M7", 63.480, 45.305],
    ["M7", 63.480, 47.305],
    ["M7", 63.480, 49.305],
    ["M7", 63.480, 51.305],
    ["M7", 63.480, 75.305],
    ["M7", 63.480, 77.305],
    ["M7", 63.480, 79.305],
    ["M7", 63.480, 81.305],
    ["M7", 63.480, 83.305],
    ["M7", 63.480, 85.305],
    ["M7", 63.480, 87.305],
    ["M7", 63.480, 89.305],
    ["M7", 63.480, 91.305],
    ["M7", 63.480, 115.305],
    ["M7", 63.480, 117.305],
    ["M7", 63.480, 119.305],
    ["M7", 63.480, 121.305],
    ["M7", 63.480, 123.305],
    ["M7", 63.480, 125.305],
    ["M7", 63.480, 127.305],
    ["M7", 63.480, 129.305],
    ["M7", 63.480, 131.305],
    ["M7", 68.880, 1.305],
    ["M7", 68.880, 3.305],
    ["M7", 68.880, 5.305],
    ["M7", 68.880, 7.305],
    ["M7", 68.880, 9.305],
    ["M7", 68.880, 11.305],
    ["M7", 68.880, 35.305],
    ["M7", 68.880, 37.305],
    ["M7", 68.880, 39.305],
    ["M7", 68.880, 41.305],
    ["M7", 68.880, 43.305],
    ["M7", 68.880, 45.305],
    ["M7", 68.880, 47.305],
    ["M7", 68.880, 49.305],
    ["M7", 68.880, 51.305],
    ["M7", 68.880, 75.305],
    ["M7", 68.880, 77.305],
    ["M7", 68.880, 79.305],
    ["M7", 68.880, 81.305],
    ["M7", 68.880, 83.305],
    ["M7", 68.880, 85.305],
    ["M7", 68.880, 87.305],
    ["M7", 68.880, 89.305],
    ["M7", 68.880, 91.305],
    ["M7", 68.880, 115.305],
    ["M7", 68.880, 117.305],
    ["M7", 68.880, 119.305],
    ["M7", 68.880, 121.305],
    ["M7", 68.880, 123.305],
    ["M7", 68.880, 125.305],
    ["M7", 68.880, 127.305],
    ["M7", 68.880, 129.305],
    ["M7", 68.880, 131.305],
    ["M7", 95.880, 1.305],
    ["M7", 95.880, 3.305],
    ["M7", 95.880, 5.305],
    ["M7", 95.880, 7.305],
    ["M7", 95.880, 9.305],
    ["M7", 95.880, 11.305],
    ["M7", 95.880, 35.305],
    ["M7", 95.880, 37.305],
    ["M7", 95.880, 39.305],
    ["M7", 95.880, 41.305],
    ["M7", 95.880, 43.305],
    ["M7", 95.880, 45.305],
    ["M7", 95.880, 47.305],
    ["M7", 95.880, 49.305],
    ["M7", 95.880, 51.305],
    ["M7", 95.880, 75.305],
    ["M7", 95.880, 77.305],
    ["M7", 95.880, 79.305],
    ["M7", 95.880, 81.305],
    ["M7", 95.880, 83.305],
    ["M7", 95.880, 85.305],
    ["M7", 95.880, 87.305],
    ["M7", 95.880, 89.305],
    ["M7", 95.880, 91.305],
    ["M7", 95.880, 115.305],
    ["M7", 95.880, 117.305],
    ["M7", 95.880, 119.305],
    ["M7", 95.880, 121.305],
    ["M7", 95.880, 123.305],
    ["M7", 95.880, 125.305],
    ["M7", 95.880, 127.305],
    ["M7", 95.880, 129.305],
    ["M7", 95.880, 131.305],
    ["M7", 101.280, 1.305],
    ["M7", 101.280, 3.305],
    ["M7", 101.280, 5.305],
    ["M7", 101.280, 7.305],
    ["M7", 101.280, 9.305],
    ["M7", 101.280, 11.305],
    ["M7", 101.280, 35.305],
    ["M7", 101.280, 37.305],
    ["M7", 101.280, 39.305],
    ["M7", 101.280, 41.305],
    ["M7", 101.280, 43.305],
    ["M7", 101.280, 45.305],
    ["M7", 101.280, 47.305],
    ["M7", 101.280, 49.305],
    ["M7", 101.280, 51.305],
    ["M7", 101.280, 75.305],
    ["M7", 101.280, 77.305],
    ["M7", 101.280, 79.305],
    ["M7", 101.280, 81.305],
    ["M7", 101.280, 83.305],
    ["M7", 101.280, 85.305],
    ["M7", 101.280, 87.305],
    ["M7", 101.280, 89.305],
    ["M7", 101.280, 91.305],
    ["M7", 101.280, 115.305],
    ["M7", 101.280, 117.305],
    ["M7", 101.280, 119.305],
    ["M7", 101.280, 121.305],
    ["M7", 101.280, 123.305],
    ["M7", 101.280, 125.305],
    ["M7", 101.280, 127.305],
    ["M7", 101.280, 129.305],
    ["M7", 101.280, 131.305],
    ["M7", 106.680, 1.305],
    ["M7", 106.680, 3.305],
    ["M7", 106.680, 5.305],
    ["M7", 106.680, 7.305],
    ["M7", 106.680, 9.305],
    ["M7", 106.680, 11.305],
    ["M7", 106.680, 35.305],
    ["M7", 106.680, 37.305],
    ["M7", 106.680, 39.305],
    ["M7", 106.680, 41.305],
    ["M7", 106.680, 43.305],
    ["M7", 106.680, 45.305],
    ["M7", 106.680, 47.305],
    ["M7", 106.680, 49.305],
    ["M7", 106.680, 51.305],
    ["M7", 106.680, 75.305],
    ["M7", 106.680, 77.305],
    ["M7", 106.680, 79.305],
    ["M7", 106.680, 81.305],
    ["M7", 106.680, 83.305],
    ["M7", 106.680, 85.305],
    ["M7", 106.680, 87.305],
    ["M7", 106.680, 89.305],
    ["M7", 106.680, 91.305],
    ["M7", 106.680, 115.305],
    ["M7", 106.680, 117.305],
    ["M7", 106.680, 119.305],
    ["M7", 106.680, 121.305],
    ["M7", 106.680, 123.305],
    ["M7", 106.680, 125.305],
    ["M7", 106.680, 127.305],
    ["M7", 106.680, 129.305],
    ["M7", 106.680, 131.305],
    ["M7", 133.680, 1.305],
    ["M7", 133.680, 3.305],
    ["M7", 133.680, 5.305],
    ["M7", 133.680, 7.305],
    ["M7", 133.680, 9.305],
    ["M7", 133.680, 11.305],
    ["M7", 133.680, 35.305],
    ["M7", 133.680, 37.305],
    ["M7", 133.680, 39.305],
    ["M7", 133.680, 41.305],
    ["M7", 133.680, 43.305],
    ["M7", 133.680, 45.305],
    ["M7", 133.680, 47.305],
    ["M7", 133.680, 49.305],
    ["M7", 133.680, 51.305],
    ["M7", 133.680, 75.305],
    ["M7", 133.680, 77.305],
    ["M7", 133.680, 79.305],
    ["M7", 133.680, 81.305],
    ["M7", 133.680, 83.305],
    ["M7", 133.680, 85.305],
    ["M7", 133.680, 87.305],
    ["M7", 133.680, 89.305],
    ["M7", 133.680, 91.305],
    ["M7", 133.680, 115.305],
    ["M7", 133.680, 117.305],
    ["M7", 133.680, 119.305],
    ["M7", 133.680, 121.305],
    ["M7", 133.680, 123.305],
    ["M7", 133.680, 125.305],
    ["M7", 133.680, 127.305],
    ["M7", 133.680, 129.305],
    ["M7", 133.680, 131.305],
    ["M7", 139.080, 1.305],
    ["M7", 139.080, 3.305],
    ["M7", 139.080, 5.305],
    ["M7", 139.080, 7.305],
    ["M7", 139.080, 9.305],
    ["M7", 139.080, 11.305],
    ["M7", 139.080, 35.305],
    ["M7", 139.080, 37.305],
    ["M7", 139.080, 39.305],
    ["M7", 139.080, 41.305],
    ["M7", 139.080, 43.305],
    ["M7", 139.080, 45.305],
    ["M7", 139.080, 47.305],
    ["M7", 139.080, 49.305],
    ["M7", 139.080, 51.305],
    ["M7", 139.080, 75.305],
    ["M7", 139.080, 77.305],
    ["M7", 139.080, 79.305],
    ["M7", 139.080, 81.305],
    ["M7", 139.080, 83.305],
    ["M7", 139.080, 85.305],
    ["M7", 139.080, 87.305],
    ["M7", 139.080, 89.305],
    ["M7", 139.080, 91.305],
    ["M7", 139.080, 115.305],
    ["M7", 139.080, 117.305],
    ["M7", 139.080, 119.305],
    ["M7", 139.080, 121.305],
    ["M7", 139.080, 123.305],
    ["M7", 139.080, 125.305],
    ["M7", 139.080, 127.305],
    ["M7", 139.080, 129.305],
    ["M7", 139.080, 131.305],
    ["M7", 144.480, 1.305],
    ["M7", 144.480, 3.305],
    ["M7", 144.480, 5.305],
    ["M7", 144.480, 7.305],
    ["M7", 144.480, 9.305],
    ["M7", 144.480, 11.305],
    ["M7", 144.480, 35.305],
    ["M7", 144.480, 37.305],
    ["M7", 144.480, 39.305],
    ["M7", 144.480, 41.305],
    ["M7", 144.480, 43.305],
    ["M7", 144.480, 45.305],
    ["M7", 144.480, 47.305],
    ["M7", 144.480, 49.305],
    ["M7", 144.480, 51.305],
    ["M7", 144.480, 75.305],
    ["M7", 144.480, 77.305],
    ["M7", 144.480, 79.305],
    ["M7", 144.480, 81.305],
    ["M7", 144.480, 83.305],
    ["M7", 144.480, 85.305],
    ["M7", 144.480, 87.305],
    ["M7", 144.480, 89.305],
    ["M7", 144.480, 91.305],
    ["M7", 144.480, 115.305],
    ["M7", 144.480, 117.305],
    ["M7", 144.480, 119.305],
    ["M7", 144.480, 121.305],
    ["M7", 144.480, 123.305],
    ["M7", 144.480, 125.305],
    ["M7", 144.480, 127.305],
    ["M7", 144.480, 129.305],
    ["M7", 144.480, 131.305],
    ["M7", 176.880, 1.305],
    ["M7", 176.880, 3.305],
    ["M7", 176.880, 5.305],
    ["M7", 176.880, 7.305],
    ["M7", 176.880, 9.305],
    ["M7", 176.880, 11.305],
    ["M7", 176.880, 35.305],
    ["M7", 176.880, 37.305],
    ["M7", 176.880, 39.305],
    ["M7", 176.880, 41.305],
    ["M7", 176.880, 43.305],
    ["M7", 176.880, 45.305],
    ["M7", 176.880, 47.305],
    ["M7", 176.880, 49.305],
    ["M7", 176.880, 51.305],
    ["M7", 176.880, 75.305],
    ["M7", 176.880, 77.305],
    ["M7", 176.880, 79.305],
    ["M7", 176.880, 81.305],
    ["M7", 176.880, 83.305],
    ["M7", 176.880, 85.305],
    ["M7", 176.880, 87.305],
    ["M7", 176.880, 89.305],
    ["M7", 176.880, 91.305],
    ["M7", 176.880, 115.305],
    ["M7", 176.880, 117.305],
    ["M7", 176.880, 119.305],
    ["M7", 176.880, 121.305],
    ["M7", 176.880, 123.305],
    ["M7", 176.880, 125.305],
    ["M7", 176.880, 127.305],
    ["M7", 176.880, 129.305],
    ["M7", 176.880, 131.305],
    ["M7", 182.280, 1.305],
    ["M7", 182.280, 3.305],
    ["M7", 182.280, 5.305],
    ["M7", 182.280, 7.305],
    ["M7", 182.280, 9.305],
    ["M7", 182.280, 11.305],
    ["M7", 182.280, 35.305],
    ["M7", 182.280, 37.305],
    ["M7", 182.280, 39.305],
    ["M7", 182.280, 41.305],
    ["M7", 182.280, 43.305],
    ["M7", 182.280, 45.305],
    ["M7", 182.280, 47.305],
    ["M7", 182.280, 49.305],
    ["M7", 182.280, 51.305],
    ["M7", 182.280, 75.305],
    ["M7", 182.280, 77.305],
    ["M7", 182.280, 79.305],
    ["M7", 182.280, 81.305],
    ["M7", 182.280, 83.305],
    ["M7", 182.280, 85.305],
    ["M7", 182.280, 87.305],
    ["M7", 182.280, 89.305],
    ["M7", 182.280, 91.305],
    ["M7", 182.280, 115.305],
    ["M7", 182.280, 117.305],
    ["M7", 182.280, 119.305],
    ["M7", 182.280, 121.305],
    ["M7", 182.280, 123.305],
    ["M7", 182.280, 125.305],
    ["M7", 182.280, 127.305],
    ["M7", 182.280, 129.305],
    ["M7", 182.280, 131.305],
    ["M7", 187.680, 1.305],
    ["M7", 187.680, 3.305],
    ["M7", 187.680, 5.305],
    ["M7", 187.680, 7.305],
    ["M7", 187.680, 9.305],
    ["M7", 187.680, 11.305],
    ["M7", 187.680, 35.305],
    ["M7", 187.680, 37.305],
    ["M7", 187.680, 39.305],
    ["M7", 187.680, 41.305],
    ["M7", 187.680, 43.305],
    ["M7", 187.680, 45.305],
    ["M7", 187.680, 47.305],
    ["M7", 187.680, 49.305],
    ["M7", 187.680, 51.305],
    ["M7", 187.680, 75.305],
    ["M7", 187.680, 77.305],
    ["M7", 187.680, 79.305],
    ["M7", 187.680, 81.305],
    ["M7", 187.680, 83.305],
    ["M7", 187.680, 85.305],
    ["M7", 187.680, 87.305],
    ["M7", 187.680, 89.305],
    ["M7", 187.680, 91.305],
    ["M7", 187.680, 115.305],
    ["M7", 187.680, 117.305],
    ["M7", 187.680, 119.305],
    ["M7", 187.680, 121.305],
    ["M7", 187.680, 123.305],
    ["M7", 187.680, 125.305],
    ["M7", 187.680, 127.305],
    ["M7", 187.680, 129.305],
    ["M7", 187.680, 131.305],
    ["M7", 214.680, 1.305],
    ["M7", 214.680, 3.305],
    ["M7", 214.680, 5.305],
    ["M7", 214.680, 7.305],
    ["M7", 214.680, 9.305],
    ["M7", 214.680, 11.305],
    ["M7", 214.680, 35.305],
    ["M7", 214.680, 37.305],
    ["M7", 214.680, 39.305],
    ["M7", 214.680, 41.305],
    ["M7", 214.680, 43.305],
    ["M7", 214.680, 45.305],
    ["M7", 214.680, 47.305],
    ["M7", 214.680, 49.305],
    ["M7", 214.680, 51.305],
    ["M7", 214.680, 75.305],
    ["M7", 214.680, 77.305],
    ["M7", 214.680, 79.305],
    ["M7", 214.680, 81.305],
    ["M7", 214.680, 83.305],
    ["M7", 214.680, 85.305],
    ["M7", 214.680, 87.305],
    ["M7", 214.680, 89.305],
    ["M7", 214.680, 91.305],
    ["M7", 214.680, 115.305],
    ["M7", 214.680, 117.305],
    ["M7", 214.680, 119.305],
    ["M7", 214.680, 121.305],
    ["M7", 214.680, 123.305],
    ["M7", 214.680, 125.305],
    ["M7", 214.680, 127.305],
    ["M7", 214.680, 129.305],
    ["M7", 214.680, 131.305],
    ["M7", 220.080, 1.305],
    ["M7", 220.080, 3.305],
    ["M7", 220.080, 5.305],
    ["M7", 220.080, 7.305],
    ["M7", 220.080, 9.305],
    ["M7", 220.080, 11.305],
    ["M7", 220.080, 35.305],
    ["M7", 220.080, 37.305],
    ["M7", 220.080, 39.305],
    ["M7", 220.080, 41.305],
    ["M7", 220.080, 43.305],
    ["M7", 220.080, 45.305],
    ["M7", 220.080, 47.305],
    ["M7", 220.080, 49.305],
    ["M7", 220.080, 51.305],
    ["M7", 220.080, 75.305],
    ["M7", 220.080, 77.305],
    ["M7", 220.080, 79.305],
    ["M7", 220.080, 81.305],
    ["M7", 220.080, 83.305],
    ["M7", 220.080, 85.305],
    ["M7", 220.080, 87.305],
    ["M7", 220.080, 89.305],
    ["M7", 220.080, 91.305],
    ["M7", 220.080, 115.305],
    ["M7", 220.080, 117.305],
    ["M7", 220.080, 119.305],
    ["M7", 220.080, 121.305],
    ["M7", 220.080, 123.305],
    ["M7", 220.080, 125.305],
    ["M7", 220.080, 127.305],
    ["M7", 220.080, 129.305],
    ["M7", 220.080, 131.305],
    ["M7", 225.480, 1.305],
    ["M7", 225.480, 3.305],
    ["M7", 225.480, 5.305],
    ["M7", 225.480, 7.305],
    ["M7", 225.480, 9.305],
    ["M7", 225.480, 11.305],
    ["M7", 225.480, 35.305],
    ["M7", 225.480, 37.305],
    ["M7", 225.480, 39.305],
    ["M7", 225.480, 41.305],
    ["M7", 225.480, 43.305],
    ["M7", 225.480, 45.305],
    ["M7", 225.480, 47.305],
    ["M7", 225.480, 49.305],
    ["M7", 225.480, 51.305],
    ["M7", 225.480, 75.305],
    ["M7", 225.480, 77.305],
    ["M7", 225.480, 79.305],
    ["M7", 225.480, 81.305],
    ["M7", 225.480, 83.305],
    ["M7", 225.480, 85.305],
    ["M7", 225.480, 87.305],
    ["M7", 225.480, 89.305],
    ["M7", 225.480, 91.305],
    ["M7", 225.480, 115.305],
    ["M7", 225.480, 117.305],
    ["M7", 225.480, 119.305],
    ["M7", 225.480, 121.305],
    ["M7", 225.480, 123.305],
    ["M7", 225.480, 125.305],
    ["M7", 225.480, 127.305],
    ["M7", 225.480, 129.305],
    ["M7", 225.480, 131.305],
    ["M7", 257.880, 1.305],
    ["M7", 257.880, 3.305],
    ["M7", 257.880, 5.305],
    ["M7", 257.880, 7.305],
    ["M7", 257.880, 9.305],
    ["M7", 257.880, 11.305],
    ["M7", 257.880, 35.305],
    ["M7", 257.880, 37.305],
    ["M7", 257.880, 39.305],
    ["M7", 257.880, 41.305],
    ["M7", 257.880, 43.305],
    ["M7", 257.880, 45.305],
    ["M7", 257.880, 47.305],
    ["M7", 257.880, 49.305],
    ["M7", 257.880, 51.305],
    ["M7", 257.880, 75.305],
    ["M7", 257.880, 77.305],
    ["M7", 257.880, 79.305],
    ["M7", 257.880, 81.305],
    ["M7", 257.880, 83.305],
    ["M7", 257.880, 85.305],
    ["M7", 257.880, 87.305],
    ["M7", 257.880, 89.305],
    ["M7", 257.880, 91.305],
    ["M7", 257.880, 115.305],
    ["M7", 257.880, 117.305],
    ["M7", 257.880, 119.305],
    ["M7", 257.880, 121.305],
    ["M7", 257.880, 123.305],
    ["M7", 257.880, 125.305],
    ["M7", 257.880, 127.305],
    ["M7", 257.880, 129.305],
    ["M7", 257.880, 131.305],
]
