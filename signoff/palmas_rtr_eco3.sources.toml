# ------------------------------------------------------------------
# palmas_rtr.sources.toml
# Supply feed points under the bumps (generated)
# ------------------------------------------------------------------

# Written by flow/bump_sources.py from the routed DEF: 16 um pads on
# a 40 um pitch for each rail, centred on the die, VSS offset
# from VDD by 20 um in both directions, fed only where an M7 strap
# passes under a pad, at points 2 um apart over the pad's height.

[power]
sources.VDD = [
    ["M7", 4.720, 17.330],
    ["M7", 4.720, 19.330],
    ["M7", 4.720, 21.330],
    ["M7", 4.720, 23.330],
    ["M7", 4.720, 25.330],
    ["M7", 4.720, 27.330],
    ["M7", 4.720, 29.330],
    ["M7", 4.720, 31.330],
    ["M7", 4.720, 33.330],
    ["M7", 4.720, 57.330],
    ["M7", 4.720, 59.330],
    ["M7", 4.720, 61.330],
    ["M7", 4.720, 63.330],
    ["M7", 4.720, 65.330],
    ["M7", 4.720, 67.330],
    ["M7", 4.720, 69.330],
    ["M7", 4.720, 71.330],
    ["M7", 4.720, 73.330],
    ["M7", 4.720, 97.330],
    ["M7", 4.720, 99.330],
    ["M7", 4.720, 101.330],
    ["M7", 4.720, 103.330],
    ["M7", 4.720, 105.330],
    ["M7", 4.720, 107.330],
    ["M7", 4.720, 109.330],
    ["M7", 4.720, 111.330],
    ["M7", 4.720, 113.330],
    ["M7", 4.720, 137.330],
    ["M7", 4.720, 139.330],
    ["M7", 4.720, 141.330],
    ["M7", 4.720, 143.330],
    ["M7", 4.720, 145.330],
    ["M7", 4.720, 147.330],
    ["M7", 4.720, 149.330],
    ["M7", 10.120, 17.330],
    ["M7", 10.120, 19.330],
    ["M7", 10.120, 21.330],
    ["M7", 10.120, 23.330],
    ["M7", 10.120, 25.330],
    ["M7", 10.120, 27.330],
    ["M7", 10.120, 29.330],
    ["M7", 10.120, 31.330],
    ["M7", 10.120, 33.330],
    ["M7", 10.120, 57.330],
    ["M7", 10.120, 59.330],
    ["M7", 10.120, 61.330],
    ["M7", 10.120, 63.330],
    ["M7", 10.120, 65.330],
    ["M7", 10.120, 67.330],
    ["M7", 10.120, 69.330],
    ["M7", 10.120, 71.330],
    ["M7", 10.120, 73.330],
    ["M7", 10.120, 97.330],
    ["M7", 10.120, 99.330],
    ["M7", 10.120, 101.330],
    ["M7", 10.120, 103.330],
    ["M7", 10.120, 105.330],
    ["M7", 10.120, 107.330],
    ["M7", 10.120, 109.330],
    ["M7", 10.120, 111.330],
    ["M7", 10.120, 113.330],
    ["M7", 10.120, 137.330],
    ["M7", 10.120, 139.330],
    ["M7", 10.120, 141.330],
    ["M7", 10.120, 143.330],
    ["M7", 10.120, 145.330],
    ["M7", 10.120, 147.330],
    ["M7", 10.120, 149.330],
    ["M7", 37.120, 17.330],
    ["M7", 37.120, 19.330],
    ["M7", 37.120, 21.330],
    ["M7", 37.120, 23.330],
    ["M7", 37.120, 25.330],
    ["M7", 37.120, 27.330],
    ["M7", 37.120, 29.330],
    ["M7", 37.120, 31.330],
    ["M7", 37.120, 33.330],
    ["M7", 37.120, 57.330],
    ["M7", 37.120, 59.330],
    ["M7", 37.120, 61.330],
    ["M7", 37.120, 63.330],
    ["M7", 37.120, 65.330],
    ["M7", 37.120, 67.330],
    ["M7", 37.120, 69.330],
    ["M7", 37.120, 71.330],
    ["M7", 37.120, 73.330],
    ["M7", 37.120, 97.330],
    ["M7", 37.120, 99.330],
    ["M7", 37.120, 101.330],
    ["M7", 37.120, 103.330],
    ["M7", 37.120, 105.330],
    ["M7", 37.120, 107.330],
    ["M7", 37.120, 109.330],
    ["M7", 37.120, 111.330],
    ["M7", 37.120, 113.330],
    ["M7", 37.120, 137.330],
    ["M7", 37.120, 139.330],
    ["M7", 37.120, 141.330],
    ["M7", 37.120, 143.330],
    ["M7", 37.120, 145.330],
    ["M7", 37.120, 147.330],
    ["M7", 37.120, 149.330],
    ["M7", 42.520, 17.330],
    ["M7", 42.520, 19.330],
    ["M7", 42.520, 21.330],
    ["M7", 42.520, 23.330],
    ["M7", 42.520, 25.330],
    ["M7", 42.520, 27.330],
    ["M7", 42.520, 29.330],
    ["M7", 42.520, 31.330],
    ["M7", 42.520, 33.330],
    ["M7", 42.520, 57.330],
    ["M7", 42.520, 59.330],
    ["M7", 42.520, 61.330],
    ["M7", 42.520, 63.330],
    ["M7", 42.520, 65.330],
    ["M7", 42.520, 67.330],
    ["M7", 42.520, 69.330],
    ["M7", 42.520, 71.330],
    ["M7", 42.520, 73.330],
    ["M7", 42.520, 97.330],
    ["M7", 42.520, 99.330],
    ["M7", 42.520, 101.330],
    ["M7", 42.520, 103.330],
    ["M7", 42.520, 105.330],
    ["M7", 42.520, 107.330],
    ["M7", 42.520, 109.330],
    ["M7", 42.520, 111.330],
    ["M7", 42.520, 113.330],
    ["M7", 42.520, 137.330],
    ["M7", 42.520, 139.330],
    ["M7", 42.520, 141.330],
    ["M7", 42.520, 143.330],
    ["M7", 42.520, 145.330],
    ["M7", 42.520, 147.330],
    ["M7", 42.520, 149.330],
    ["M7", 47.920, 17.330],
    ["M7", 47.920, 19.330],
    ["M7", 47.920, 21.330],
    ["M7", 47.920, 23.330],
    ["M7", 47.920, 25.330],
    ["M7", 47.920, 27.330],
    ["M7", 47.920, 29.330],
    ["M7", 47.920, 31.330],
    ["M7", 47.920, 33.330],
    ["M7", 47.920, 57.330],
    ["M7", 47.920, 59.330],
    ["M7", 47.920, 61.330],
    ["M7", 47.920, 63.330],
    ["M7", 47.920, 65.330],
    ["M7", 47.920, 67.330],
    ["M7", 47.920, 69.330],
    ["M7", 47.920, 71.330],
    ["M7", 47.920, 73.330],
    ["M7", 47.920, 97.330],
    ["M7", 47.920, 99.330],
    ["M7", 47.920, 101.330],
    ["M7", 47.920, 103.330],
    ["M7", 47.920, 105.330],
    ["M7", 47.920, 107.330],
    ["M7", 47.920, 109.330],
    ["M7", 47.920, 111.330],
    ["M7", 47.920, 113.330],
    ["M7", 47.920, 137.330],
    ["M7", 47.920, 139.330],
    ["M7", 47.920, 141.330],
    ["M7", 47.920, 143.330],
    ["M7", 47.920, 145.330],
    ["M7", 47.920, 147.330],
    ["M7", 47.920, 149.330],
    ["M7", 80.320, 17.330],
    ["M7", 80.320, 19.330],
    ["M7", 80.320, 21.330],
    ["M7", 80.320, 23.330],
    ["M7", 80.320, 25.330],
    ["M7", 80.320, 27.330],
    ["M7", 80.320, 29.330],
    ["M7", 80.320, 31.330],
    ["M7", 80.320, 33.330],
    ["M7", 80.320, 57.330],
    ["M7", 80.320, 59.330],
    ["M7", 80.320, 61.330],
    ["M7", 80.320, 63.330],
    ["M7", 80.320, 65.330],
    ["M7", 80.320, 67.330],
    ["M7", 80.320, 69.330],
    ["M7", 80.320, 71.330],
    ["M7", 80.320, 73.330],
    ["M7", 80.320, 97.330],
    ["M7", 80.320, 99.330],
    ["M7", 80.320, 101.330],
    ["M7", 80.320, 103.330],
    ["M7", 80.320, 105.330],
    ["M7", 80.320, 107.330],
    ["M7", 80.320, 109.330],
    ["M7", 80.320, 111.330],
    ["M7", 80.320, 113.330],
    ["M7", 80.320, 137.330],
    ["M7", 80.320, 139.330],
    ["M7", 80.320, 141.330],
    ["M7", 80.320, 143.330],
    ["M7", 80.320, 145.330],
    ["M7", 80.320, 147.330],
    ["M7", 80.320, 149.330],
    ["M7", 85.720, 17.330],
    ["M7", 85.720, 19.330],
    ["M7", 85.720, 21.330],
    ["M7", 85.720, 23.330],
    ["M7", 85.720, 25.330],
    ["M7", 85.720, 27.330],
    ["M7", 85.720, 29.330],
    ["M7", 85.720, 31.330],
    ["M7", 85.720, 33.330],
    ["M7", 85.720, 57.330],
    ["M7", 85.720, 59.330],
    ["M7", 85.720, 61.330],
    ["M7", 85.720, 63.330],
    ["M7", 85.720, 65.330],
    ["M7", 85.720, 67.330],
    ["M7", 85.720, 69.330],
    ["M7", 85.720, 71.330],
    ["M7", 85.720, 73.330],
    ["M7", 85.720, 97.330],
    ["M7", 85.720, 99.330],
    ["M7", 85.720, 101.330],
    ["M7", 85.720, 103.330],
    ["M7", 85.720, 105.330],
    ["M7", 85.720, 107.330],
    ["M7", 85.720, 109.330],
    ["M7", 85.720, 111.330],
    ["M7", 85.720, 113.330],
    ["M7", 85.720, 137.330],
    ["M7", 85.720, 139.330],
    ["M7", 85.720, 141.330],
    ["M7", 85.720, 143.330],
    ["M7", 85.720, 145.330],
    ["M7", 85.720, 147.330],
    ["M7", 85.720, 149.330],
    ["M7", 91.120, 17.330],
    ["M7", 91.120, 19.330],
    ["M7", 91.120, 21.330],
    ["M7", 91.120, 23.330],
    ["M7", 91.120, 25.330],
    ["M7", 91.120, 27.330],
    ["M7", 91.120, 29.330],
    ["M7", 91.120, 31.330],
    ["M7", 91.120, 33.330],
    ["M7", 91.120, 57.330],
    ["M7", 91.120, 59.330],
    ["M7", 91.120, 61.330],
    ["M7", 91.120, 63.330],
    ["M7", 91.120, 65.330],
    ["M7", 91.120, 67.330],
    ["M7", 91.120, 69.330],
    ["M7", 91.120, 71.330],
    ["M7", 91.120, 73.330],
    ["M7", 91.120, 97.330],
    ["M7", 91.120, 99.330],
    ["M7", 91.120, 101.330],
    ["M7", 91.120, 103.330],
    ["M7", 91.120, 105.330],
    ["M7", 91.120, 107.330],
    ["M7", 91.120, 109.330],
    ["M7", 91.120, 111.330],
    ["M7", 91.120, 113.330],
    ["M7", 91.120, 137.330],
    ["M7", 91.120, 139.330],
    ["M7", 91.120, 141.330],
    ["M7", 91.120, 143.330],
    ["M7", 91.120, 145.330],
    ["M7", 91.120, 147.330],
    ["M7", 91.120, 149.330],
    ["M7", 118.120, 17.330],
    ["M7", 118.120, 19.330],
    ["M7", 118.120, 21.330],
    ["M7", 118.120, 23.330],
    ["M7", 118.120, 25.330],
    ["M7", 118.120, 27.330],
    ["M7", 118.120, 29.330],
    ["M7", 118.120, 31.330],
    ["M7", 118.120, 33.330],
    ["M7", 118.120, 57.330],
    ["M7", 118.120, 59.330],
    ["M7", 118.120, 61.330],
    ["M7", 118.120, 63.330],
    ["M7", 118.120, 65.330],
    ["M7", 118.120, 67.330],
    ["M7", 118.120, 69.330],
    ["M7", 118.120, 71.330],
    ["M7", 118.120, 73.330],
    ["M7", 118.120, 97.330],
    ["M7", 118.120, 99.330],
    ["M7", 118.120, 101.330],
    ["M7", 118.120, 103.330],
    ["M7", 118.120, 105.330],
    ["M7", 118.120, 107.330],
    ["M7", 118.120, 109.330],
    ["M7", 118.120, 111.330],
    ["M7", 118.120, 113.330],
    ["M7", 118.120, 137.330],
    ["M7", 118.120, 139.330],
    ["M7", 118.120, 141.330],
    ["M7", 118.120, 143.330],
    ["M7", 118.120, 145.330],
    ["M7", 118.120, 147.330],
    ["M7", 118.120, 149.330],
    ["M7", 123.520, 17.330],
    ["M7", 123.520, 19.330],
    ["M7", 123.520, 21.330],
    ["M7", 123.520, 23.330],
    ["M7", 123.520, 25.330],
    ["M7", 123.520, 27.330],
    ["M7", 123.520, 29.330],
    ["M7", 123.520, 31.330],
    ["M7", 123.520, 33.330],
    ["M7", 123.520, 57.330],
    ["M7", 123.520, 59.330],
    ["M7", 123.520, 61.330],
    ["M7", 123.520, 63.330],
    ["M7", 123.520, 65.330],
    ["M7", 123.520, 67.330],
    ["M7", 123.520, 69.330],
    ["M7", 123.520, 71.330],
    ["M7", 123.520, 73.330],
    ["M7", 123.520, 97.330],
    ["M7", 123.520, 99.330],
    ["M7", 123.520, 101.330],
    ["M7", 123.520, 103.330],
    ["M7", 123.520, 105.330],
    ["M7", 123.520, 107.330],
    ["M7", 123.520, 109.330],
    ["M7", 123.520, 111.330],
    ["M7", 123.520, 113.330],
    ["M7", 123.520, 137.330],
    ["M7", 123.520, 139.330],
    ["M7", 123.520, 141.330],
    ["M7", 123.520, 143.330],
    ["M7", 123.520, 145.330],
    ["M7", 123.520, 147.330],
    ["M7", 123.520, 149.330],
    ["M7", 128.920, 17.330],
    ["M7", 128.920, 19.330],
    ["M7", 128.920, 21.330],
    ["M7", 128.920, 23.330],
    ["M7", 128.920, 25.330],
    ["M7", 128.920, 27.330],
    ["M7", 128.920, 29.330],
    ["M7", 128.920, 31.330],
    ["M7", 128.920, 33.330],
    ["M7", 128.920, 57.330],
    ["M7", 128.920, 59.330],
    ["M7", 128.920, 61.330],
    ["M7", 128.920, 63.330],
    ["M7", 128.920, 65.330],
    ["M7", 128.920, 67.330],
    ["M7", 128.920, 69.330],
    ["M7", 128.920, 71.330],
    ["M7", 128.920, 73.330],
    ["M7", 128.920, 97.330],
    ["M7", 128.920, 99.330],
    ["M7", 128.920, 101.330],
    ["M7", 128.920, 103.330],
    ["M7", 128.920, 105.330],
    ["M7", 128.920, 107.330],
    ["M7", 128.920, 109.330],
    ["M7", 128.920, 111.330],
    ["M7", 128.920, 113.330],
    ["M7", 128.920, 137.330],
    ["M7", 128.920, 139.330],
    ["M7", 128.920, 141.330],
    ["M7", 128.920, 143.330],
    ["M7", 128.920, 145.330],
    ["M7", 128.920, 147.330],
    ["M7", 128.920, 149.330],
    ["M7", 161.320, 17.330],
    ["M7", 161.320, 19.330],
    ["M7", 161.320, 21.330],
    ["M7", 161.320, 23.330],
    ["M7", 161.320, 25.330],
    ["M7", 161.320, 27.330],
    ["M7", 161.320, 29.330],
    ["M7", 161.320, 31.330],
    ["M7", 161.320, 33.330],
    ["M7", 161.320, 57.330],
    ["M7", 161.320, 59.330],
    ["M7", 161.320, 61.330],
    ["M7", 161.320, 63.330],
    ["M7", 161.320, 65.330],
    ["M7", 161.320, 67.330],
    ["M7", 161.320, 69.330],
    ["M7", 161.320, 71.330],
    ["M7", 161.320, 73.330],
    ["M7", 161.320, 97.330],
    ["M7", 161.320, 99.330],
    ["M7", 161.320, 101.330],
    ["M7", 161.320, 103.330],
    ["M7", 161.320, 105.330],
    ["M7", 161.320, 107.330],
    ["M7", 161.320, 109.330],
    ["M7", 161.320, 111.330],
    ["M7", 161.320, 113.330],
    ["M7", 161.320, 137.330],
    ["M7", 161.320, 139.330],
    ["M7", 161.320, 141.330],
    ["M7", 161.320, 143.330],
    ["M7", 161.320, 145.330],
    ["M7", 161.320, 147.330],
    ["M7", 161.320, 149.330],
    ["M7", 166.720, 17.330],
    ["M7", 166.720, 19.330],
    ["M7", 166.720, 21.330],
    ["M7", 166.720, 23.330],
    ["M7", 166.720, 25.330],
    ["M7", 166.720, 27.330],
    ["M7", 166.720, 29.330],
    ["M7", 166.720, 31.330],
    ["M7", 166.720, 33.330],
    ["M7", 166.720, 57.330],
    ["M7", 166.720, 59.330],
    ["M7", 166.720, 61.330],
    ["M7", 166.720, 63.330],
    ["M7", 166.720, 65.330],
    ["M7", 166.720, 67.330],
    ["M7", 166.720, 69.330],
    ["M7", 166.720, 71.330],
    ["M7", 166.720, 73.330],
    ["M7", 166.720, 97.330],
    ["M7", 166.720, 99.330],
    ["M7", 166.720, 101.330],
    ["M7", 166.720, 103.330],
    ["M7", 166.720, 105.330],
    ["M7", 166.720, 107.330],
    ["M7", 166.720, 109.330],
    ["M7", 166.720, 111.330],
    ["M7", 166.720, 113.330],
    ["M7", 166.720, 137.330],
    ["M7", 166.720, 139.330],
    ["M7", 166.720, 141.330],
    ["M7", 166.720, 143.330],
    ["M7", 166.720, 145.330],
    ["M7", 166.720, 147.330],
    ["M7", 166.720, 149.330],
    ["M7", 172.120, 17.330],
    ["M7", 172.120, 19.330],
    ["M7", 172.120, 21.330],
    ["M7", 172.120, 23.330],
    ["M7", 172.120, 25.330],
    ["M7", 172.120, 27.330],
    ["M7", 172.120, 29.330],
    ["M7", 172.120, 31.330],
    ["M7", 172.120, 33.330],
    ["M7", 172.120, 57.330],
    ["M7", 172.120, 59.330],
    ["M7", 172.120, 61.330],
    ["M7", 172.120, 63.330],
    ["M7", 172.120, 65.330],
    ["M7", 172.120, 67.330],
    ["M7", 172.120, 69.330],
    ["M7", 172.120, 71.330],
    ["M7", 172.120, 73.330],
    ["M7", 172.120, 97.330],
    ["M7", 172.120, 99.330],
    ["M7", 172.120, 101.330],
    ["M7", 172.120, 103.330],
    ["M7", 172.120, 105.330],
    ["M7", 172.120, 107.330],
    ["M7", 172.120, 109.330],
    ["M7", 172.120, 111.330],
    ["M7", 172.120, 113.330],
    ["M7", 172.120, 137.330],
    ["M7", 172.120, 139.330],
    ["M7", 172.120, 141.330],
    ["M7", 172.120, 143.330],
    ["M7", 172.120, 145.330],
    ["M7", 172.120, 147.330],
    ["M7", 172.120, 149.330],
    ["M7", 199.120, 17.330],
    ["M7", 199.120, 19.330],
    ["M7", 199.120, 21.330],
    ["M7", 199.120, 23.330],
    ["M7", 199.120, 25.330],
    ["M7", 199.120, 27.330],
    ["M7", 199.120, 29.330],
    ["M7", 199.120, 31.330],
    ["M7", 199.120, 33.330],
    ["M7", 199.120, 57.330],
    ["M7", 199.120, 59.330],
    ["M7", 199.120, 61.330],
    ["M7", 199.120, 63.330],
    ["M7", 199.120, 65.330],
    ["M7", 199.120, 67.330],
    ["M7", 199.120, 69.330],
    ["M7", 199.120, 71.330],
    ["M7", 199.120, 73.330],
    ["M7", 199.120, 97.330],
    ["M7", 199.120, 99.330],
    ["M7", 199.120, 101.330],
    ["M7", 199.120, 103.330],
    ["M7", 199.120, 105.330],
    ["M7", 199.120, 107.330],
    ["M7", 199.120, 109.330],
    ["M7", 199.120, 111.330],
    ["M7", 199.120, 113.330],
    ["M7", 199.120, 137.330],
    ["M7", 199.120, 139.330],
    ["M7", 199.120, 141.330],
    ["M7", 199.120, 143.330],
    ["M7", 199.120, 145.330],
    ["M7", 199.120, 147.330],
    ["M7", 199.120, 149.330],
    ["M7", 204.520, 17.330],
    ["M7", 204.520, 19.330],
    ["M7", 204.520, 21.330],
    ["M7", 204.520, 23.330],
    ["M7", 204.520, 25.330],
    ["M7", 204.520, 27.330],
    ["M7", 204.520, 29.330],
    ["M7", 204.520, 31.330],
    ["M7", 204.520, 33.330],
    ["M7", 204.520, 57.330],
    ["M7", 204.520, 59.330],
    ["M7", 204.520, 61.330],
    ["M7", 204.520, 63.330],
    ["M7", 204.520, 65.330],
    ["M7", 204.520, 67.330],
    ["M7", 204.520, 69.330],
    ["M7", 204.520, 71.330],
    ["M7", 204.520, 73.330],
    ["M7", 204.520, 97.330],
    ["M7", 204.520, 99.330],
    ["M7", 204.520, 101.330],
    ["M7", 204.520, 103.330],
    ["M7", 204.520, 105.330],
    ["M7", 204.520, 107.330],
    ["M7", 204.520, 109.330],
    ["M7", 204.520, 111.330],
    ["M7", 204.520, 113.330],
    ["M7", 204.520, 137.330],
    ["M7", 204.520, 139.330],
    ["M7", 204.520, 141.330],
    ["M7", 204.520, 143.330],
    ["M7", 204.520, 145.330],
    ["M7", 204.520, 147.330],
    ["M7", 204.520, 149.330],
    ["M7", 209.920, 17.330],
    ["M7", 209.920, 19.330],
    ["M7", 209.920, 21.330],
    ["M7", 209.920, 23.330],
    ["M7", 209.920, 25.330],
    ["M7", 209.920, 27.330],
    ["M7", 209.920, 29.330],
    ["M7", 209.920, 31.330],
    ["M7", 209.920, 33.330],
    ["M7", 209.920, 57.330],
    ["M7", 209.920, 59.330],
    ["M7", 209.920, 61.330],
    ["M7", 209.920, 63.330],
    ["M7", 209.920, 65.330],
    ["M7", 209.920, 67.330],
    ["M7", 209.920, 69.330],
    ["M7", 209.920, 71.330],
    ["M7", 209.920, 73.330],
    ["M7", 209.920, 97.330],
    ["M7", 209.920, 99.330],
    ["M7", 209.920, 101.330],
    ["M7", 209.920, 103.330],
    ["M7", 209.920, 105.330],
    ["M7", 209.920, 107.330],
    ["M7", 209.920, 109.330],
    ["M7", 209.920, 111.330],
    ["M7", 209.920, 113.330],
    ["M7", 209.920, 137.330],
    ["M7", 209.920, 139.330],
    ["M7", 209.920, 141.330],
    ["M7", 209.920, 143.330],
    ["M7", 209.920, 145.330],
    ["M7", 209.920, 147.330],
    ["M7", 209.920, 149.330],
    ["M7", 236.920, 17.330],
    ["M7", 236.920, 19.330],
    ["M7", 236.920, 21.330],
    ["M7", 236.920, 23.330],
    ["M7", 236.920, 25.330],
    ["M7", 236.920, 27.330],
    ["M7", 236.920, 29.330],
    ["M7", 236.920, 31.330],
    ["M7", 236.920, 33.330],
    ["M7", 236.920, 57.330],
    ["M7", 236.920, 59.330],
    ["M7", 236.920, 61.330],
    ["M7", 236.920, 63.330],
    ["M7", 236.920, 65.330],
    ["M7", 236.920, 67.330],
    ["M7", 236.920, 69.330],
    ["M7", 236.920, 71.330],
    ["M7", 236.920, 73.330],
    ["M7", 236.920, 97.330],
    ["M7", 236.920, 99.330],
    ["M7", 236.920, 101.330],
    ["M7", 236.920, 103.330],
    ["M7", 236.920, 105.330],
    ["M7", 236.920, 107.330],
    ["M7", 236.920, 109.330],
    ["M7", 236.920, 111.330],
    ["M7", 236.920, 113.330],
    ["M7", 236.920, 137.330],
    ["M7", 236.920, 139.330],
    ["M7", 236.920, 141.330],
    ["M7", 236.920, 143.330],
    ["M7", 236.920, 145.330],
    ["M7", 236.920, 147.330],
    ["M7", 236.920, 149.330],
    ["M7", 242.320, 17.330],
    ["M7", 242.320, 19.330],
    ["M7", 242.320, 21.330],
    ["M7", 242.320, 23.330],
    ["M7", 242.320, 25.330],
    ["M7", 242.320, 27.330],
    ["M7", 242.320, 29.330],
    ["M7", 242.320, 31.330],
    ["M7", 242.320, 33.330],
    ["M7", 242.320, 57.330],
    ["M7", 242.320, 59.330],
    ["M7", 242.320, 61.330],
    ["M7", 242.320, 63.330],
    ["M7", 242.320, 65.330],
    ["M7", 242.320, 67.330],
    ["M7", 242.320, 69.330],
    ["M7", 242.320, 71.330],
    ["M7", 242.320, 73.330],
    ["M7", 242.320, 97.330],
    ["M7", 242.320, 99.330],
    ["M7", 242.320, 101.330],
    ["M7", 242.320, 103.330],
    ["M7", 242.320, 105.330],
    ["M7", 242.320, 107.330],
    ["M7", 242.320, 109.330],
    ["M7", 242.320, 111.330],
    ["M7", 242.320, 113.330],
    ["M7", 242.320, 137.330],
    ["M7", 242.320, 139.330],
    ["M7", 242.320, 141.330],
    ["M7", 242.320, 143.330],
    ["M7", 242.320, 145.330],
    ["M7", 242.320, 147.330],
    ["M7", 242.320, 149.330],
    ["M7", 247.720, 17.330],
    ["M7", 247.720, 19.330],
    ["M7", 247.720, 21.330],
    ["M7", 247.720, 23.330],
    ["M7", 247.720, 25.330],
    ["M7", 247.720, 27.330],
    ["M7", 247.720, 29.330],
    ["M7", 247.720, 31.330],
    ["M7", 247.720, 33.330],
    ["M7", 247.720, 57.330],
    ["M7", 247.720, 59.330],
    ["M7", 247.720, 61.330],
    ["M7", 247.720, 63.330],
    ["M7", 247.720, 65.330],
    ["M7", 247.720, 67.330],
    ["M7", 247.720, 69.330],
    ["M7", 247.720, 71.330],
    ["M7", 247.720, 73.330],
    ["M7", 247.720, 97.330],
    ["M7", 247.720, 99.330],
    ["M7", 247.720, 101.330],
    ["M7", 247.720, 103.330],
    ["M7", 247.720, 105.330],
    ["M7", 247.720, 107.330],
    ["M7", 247.720, 109.330],
    ["M7", 247.720, 111.330],
    ["M7", 247.720, 113.330],
    ["M7", 247.720, 137.330],
    ["M7", 247.720, 139.330],
    ["M7", 247.720, 141.330],
    ["M7", 247.720, 143.330],
    ["M7", 247.720, 145.330],
    ["M7", 247.720, 147.330],
    ["M7", 247.720, 149.330],
]
sources.VSS = [
    ["M7", 20.280, 1.330],
    ["M7", 20.280, 3.330],
    ["M7", 20.280, 5.330],
    ["M7", 20.280, 7.330],
    ["M7", 20.280, 9.330],
    ["M7", 20.280, 11.330],
    ["M7", 20.280, 13.330],
    ["M7", 20.280, 37.330],
    ["M7", 20.280, 39.330],
    ["M7", 20.280, 41.330],
    ["M7", 20.280, 43.330],
    ["M7", 20.280, 45.330],
    ["M7", 20.280, 47.330],
    ["M7", 20.280, 49.330],
    ["M7", 20.280, 51.330],
    ["M7", 20.280, 53.330],
    ["M7", 20.280, 77.330],
    ["M7", 20.280, 79.330],
    ["M7", 20.280, 81.330],
    ["M7", 20.280, 83.330],
    ["M7", 20.280, 85.330],
    ["M7", 20.280, 87.330],
    ["M7", 20.280, 89.330],
    ["M7", 20.280, 91.330],
    ["M7", 20.280, 93.330],
    ["M7", 20.280, 117.330],
    ["M7", 20.280, 119.330],
    ["M7", 20.280, 121.330],
    ["M7", 20.280, 123.330],
    ["M7", 20.280, 125.330],
    ["M7", 20.280, 127.330],
    ["M7", 20.280, 129.330],
    ["M7", 20.280, 131.330],
    ["M7", 20.280, 133.330],
    ["M7", 25.680, 1.330],
    ["M7", 25.680, 3.330],
    ["M7", 25.680, 5.330],
    ["M7", 25.680, 7.330],
    ["M7", 25.680, 9.330],
    ["M7", 25.680, 11.330],
    ["M7", 25.680, 13.330],
    ["M7", 25.680, 37.330],
    ["M7", 25.680, 39.330],
    ["M7", 25.680, 41.330],
    ["M7", 25.680, 43.330],
    ["M7", 25.680, 45.330],
    ["M7", 25.680, 47.330],
    ["M7", 25.680, 49.330],
    ["M7", 25.680, 51.330],
    ["M7", 25.680, 53.330],
    ["M7", 25.680, 77.330],
    ["M7", 25.680, 79.330],
    ["M7", 25.680, 81.330],
    ["M7", 25.680, 83.330],
    ["M7", 25.680, 85.330],
    ["M7", 25.680, 87.330],
    ["M7", 25.680, 89.330],
    ["M7", 25.680, 91.330],
    ["M7", 25.680, 93.330],
    ["M7", 25.680, 117.330],
    ["M7", 25.680, 119.330],
    ["M7", 25.680, 121.330],
    ["M7", 25.680, 123.330],
    ["M7", 25.680, 125.330],
    ["M7", 25.680, 127.330],
    ["M7", 25.680, 129.330],
    ["M7", 25.680, 131.330],
    ["M7", 25.680, 133.330],
    ["M7", 31.080, 1.330],
    ["M7", 31.080, 3.330],
    ["M7", 31.080, 5.330],
    ["M7", 31.080, 7.330],
    ["M7", 31.080, 9.330],
    ["M7", 31.080, 11.330],
    ["M7", 31.080, 13.330],
    ["M7", 31.080, 37.330],
    ["M7", 31.080, 39.330],
    ["M7", 31.080, 41.330],
    ["M7", 31.080, 43.330],
    ["M7", 31.080, 45.330],
    ["M7", 31.080, 47.330],
    ["M7", 31.080, 49.330],
    ["M7", 31.080, 51.330],
    ["M7", 31.080, 53.330],
    ["M7", 31.080, 77.330],
    ["M7", 31.080, 79.330],
    ["M7", 31.080, 81.330],
    ["M7", 31.080, 83.330],
    ["M7", 31.080, 85.330],
    ["M7", 31.080, 87.330],
    ["M7", 31.080, 89.330],
    ["M7", 31.080, 91.330],
    ["M7", 31.080, 93.330],
    ["M7", 31.080, 117.330],
    ["M7", 31.080, 119.330],
    ["M7", 31.080, 121.330],
    ["M7", 31.080, 123.330],
    ["M7", 31.080, 125.330],
    ["M7", 31.080, 127.330],
    ["M7", 31.080, 129.330],
    ["M7", 31.080, 131.330],
    ["M7", 31.080, 133.330],
    ["M7", 58.080, 1.330],
    ["M7", 58.080, 3.330],
    ["M7", 58.080, 5.330],
    ["M7", 58.080, 7.330],
    ["M7", 58.080, 9.330],
    ["M7", 58.080, 11.330],
    ["M7", 58.080, 13.330],
    ["M7", 58.080, 37.330],
    ["M7", 58.080, 39.330],
    ["M7", 58.080, 41.330],
    ["M7", 58.080, 43.330],
    ["M7", 58.080, 45.330],
    ["M7", 58.080, 47.330],
    ["M7", 58.080, 49.330],
    ["M7", 58.080, 51.330],
    ["M7", 58.080, 53.330],
    ["M7", 58.080, 77.330],
    ["M7", 58.080, 79.330],
    ["M7", 58.080, 81.330],
    ["M7", 58.080, 83.330],
    ["M7", 58.080, 85.330],
    ["M7", 58.080, 87.330],
    ["M7", 58.080, 89.330],
    ["M7", 58.080, 91.330],
    ["M7", 58.080, 93.330],
    ["M7", 58.080, 117.330],
    ["M7", 58.080, 119.330],
    ["M7", 58.080, 121.330],
    ["M7", 58.080, 123.330],
    ["M7", 58.080, 125.330],
    ["M7", 58.080, 127.330],
    ["M7", 58.080, 129.330],
    ["M7", 58.080, 131.330],
    ["M7", 58.080, 133.330],
    ["M7", 63.480, 1.330],
    ["M7", 63.480, 3.330],
    ["M7", 63.480, 5.330],
    ["M7", 63.480, 7.330],
    ["M7", 63.480, 9.330],
    ["M7", 63.480, 11.330],
    ["M7", 63.480, 13.330],
    ["M7", 63.480, 37.330],
    ["M7", 63.480, 39.330],
    ["M7", 63.480, 41.330],
    ["M7", 63.480, 43.330],
    ["M7", 63.480, 45.330],
    ["M7", 63.480, 47.330],
    ["M7", 63.480, 49.330],
    ["M7", 63.480, 51.330],
    ["M7", 63.480, 53.330],
    ["M7", 63.480, 77.330],
    ["M7", 63.480, 79.330],
    ["M7", 63.480, 81.330],
    ["M7", 63.480, 83.330],
    ["M7", 63.480, 85.330],
    ["M7", 63.480, 87.330],
    ["M7", 63.480, 89.330],
    ["M7", 63.480, 91.330],
    ["M7", 63.480, 93.330],
    ["M7", 63.480, 117.330],
    ["M7", 63.480, 119.330],
    ["M7", 63.480, 121.330],
    ["M7", 63.480, 123.330],
    ["M7", 63.480, 125.330],
    ["M7", 63.480, 127.330],
    ["M7", 63.480, 129.330],
    ["M7", 63.480, 131.330],
    ["M7", 63.480, 133.330],
    ["M7", 68.880, 1.330],
    ["M7", 68.880, 3.330],
    ["M7", 68.880, 5.330],
    ["M7", 68.880, 7.330],
    ["M7", 68.880, 9.330],
    ["M7", 68.880, 11.330],
    ["M7", 68.880, 13.330],
    ["M7", 68.880, 37.330],
    ["M7", 68.880, 39.330],
    ["M7", 68.880, 41.330],
    ["M7", 68.880, 43.330],
    ["M7", 68.880, 45.330],
    ["M7", 68.880, 47.330],
    ["M7", 68.880, 49.330],
    ["M7", 68.880, 51.330],
    ["M7", 68.880, 53.330],
    ["M7", 68.880, 77.330],
    ["M7", 68.880, 79.330],
    ["M7", 68.880, 81.330],
    ["M7", 68.880, 83.330],
    ["M7", 68.880, 85.330],
    ["M7", 68.880, 87.330],
    ["M7", 68.880, 89.330],
    ["M7", 68.880, 91.330],
    ["M7", 68.880, 93.330],
    ["M7", 68.880, 117.330],
    ["M7", 68.880, 119.330],
    ["M7", 68.880, 121.330],
    ["M7", 68.880, 123.330],
    ["M7", 68.880, 125.330],
    ["M7", 68.880, 127.330],
    ["M7", 68.880, 129.330],
    ["M7", 68.880, 131.330],
    ["M7", 68.880, 133.330],
    ["M7", 101.280, 1.330],
    ["M7", 101.280, 3.330],
    ["M7", 101.280, 5.330],
    ["M7", 101.280, 7.330],
    ["M7", 101.280, 9.330],
    ["M7", 101.280, 11.330],
    ["M7", 101.280, 13.330],
    ["M7", 101.280, 37.330],
    ["M7", 101.280, 39.330],
    ["M7", 101.280, 41.330],
    ["M7", 101.280, 43.330],
    ["M7", 101.280, 45.330],
    ["M7", 101.280, 47.330],
    ["M7", 101.280, 49.330],
    ["M7", 101.280, 51.330],
    ["M7", 101.280, 53.330],
    ["M7", 101.280, 77.330],
    ["M7", 101.280, 79.330],
    ["M7", 101.280, 81.330],
    ["M7", 101.280, 83.330],
    ["M7", 101.280, 85.330],
    ["M7", 101.280, 87.330],
    ["M7", 101.280, 89.330],
    ["M7", 101.280, 91.330],
    ["M7", 101.280, 93.330],
    ["M7", 101.280, 117.330],
    ["M7", 101.280, 119.330],
    ["M7", 101.280, 121.330],
    ["M7", 101.280, 123.330],
    ["M7", 101.280, 125.330],
    ["M7", 101.280, 127.330],
    ["M7", 101.280, 129.330],
    ["M7", 101.280, 131.330],
    ["M7", 101.280, 133.330],
    ["M7", 106.680, 1.330],
    ["M7", 106.680, 3.330],
    ["M7", 106.680, 5.330],
    ["M7", 106.680, 7.330],
    ["M7", 106.680, 9.330],
    ["M7", 106.680, 11.330],
    ["M7", 106.680, 13.330],
    ["M7", 106.680, 37.330],
    ["M7", 106.680, 39.330],
    ["M7", 106.680, 41.330],
    ["M7", 106.680, 43.330],
    ["M7", 106.680, 45.330],
    ["M7", 106.680, 47.330],
    ["M7", 106.680, 49.330],
    ["M7", 106.680, 51.330],
    ["M7", 106.680, 53.330],
    ["M7", 106.680, 77.330],
    ["M7", 106.680, 79.330],
    ["M7", 106.680, 81.330],
    ["M7", 106.680, 83.330],
    ["M7", 106.680, 85.330],
    ["M7", 106.680, 87.330],
    ["M7", 106.680, 89.330],
    ["M7", 106.680, 91.330],
    ["M7", 106.680, 93.330],
    ["M7", 106.680, 117.330],
    ["M7", 106.680, 119.330],
    ["M7", 106.680, 121.330],
    ["M7", 106.680, 123.330],
    ["M7", 106.680, 125.330],
    ["M7", 106.680, 127.330],
    ["M7", 106.680, 129.330],
    ["M7", 106.680, 131.330],
    ["M7", 106.680, 133.330],
    ["M7", 112.080, 1.330],
    ["M7", 112.080, 3.330],
    ["M7", 112.080, 5.330],
    ["M7", 112.080, 7.330],
    ["M7", 112.080, 9.330],
    ["M7", 112.080, 11.330],
    ["M7", 112.080, 13.330],
    ["M7", 112.080, 37.330],
    ["M7", 112.080, 39.330],
    ["M7", 112.080, 41.330],
    ["M7", 112.080, 43.330],
    ["M7", 112.080, 45.330],
    ["M7", 112.080, 47.330],
    ["M7", 112.080, 49.330],
    ["M7", 112.080, 51.330],
    ["M7", 112.080, 53.330],
    ["M7", 112.080, 77.330],
    ["M7", 112.080, 79.330],
    ["M7", 112.080, 81.330],
    ["M7", 112.080, 83.330],
    ["M7", 112.080, 85.330],
    ["M7", 112.080, 87.330],
    ["M7", 112.080, 89.330],
    ["M7", 112.080, 91.330],
    ["M7", 112.080, 93.330],
    ["M7", 112.080, 117.330],
    ["M7", 112.080, 119.330],
    ["M7", 112.080, 121.330],
    ["M7", 112.080, 123.330],
    ["M7", 112.080, 125.330],
    ["M7", 112.080, 127.330],
    ["M7", 112.080, 129.330],
    ["M7", 112.080, 131.330],
    ["M7", 112.080, 133.330],
    ["M7", 139.080, 1.330],
    ["M7", 139.080, 3.330],
    ["M7", 139.080, 5.330],
    ["M7", 139.080, 7.330],
    ["M7", 139.080, 9.330],
    ["M7", 139.080, 11.330],
    ["M7", 139.080, 13.330],
    ["M7", 139.080, 37.330],
    ["M7", 139.080, 39.330],
    ["M7", 139.080, 41.330],
    ["M7", 139.080, 43.330],
    ["M7", 139.080, 45.330],
    ["M7", 139.080, 47.330],
    ["M7", 139.080, 49.330],
    ["M7", 139.080, 51.330],
    ["M7", 139.080, 53.330],
    ["M7", 139.080, 77.330],
    ["M7", 139.080, 79.330],
    ["M7", 139.080, 81.330],
    ["M7", 139.080, 83.330],
    ["M7", 139.080, 85.330],
    ["M7", 139.080, 87.330],
    ["M7", 139.080, 89.330],
    ["M7", 139.080, 91.330],
    ["M7", 139.080, 93.330],
    ["M7", 139.080, 117.330],
    ["M7", 139.080, 119.330],
    ["M7", 139.080, 121.330],
    ["M7", 139.080, 123.330],
    ["M7", 139.080, 125.330],
    ["M7", 139.080, 127.330],
    ["M7", 139.080, 129.330],
    ["M7", 139.080, 131.330],
    ["M7", 139.080, 133.330],
    ["M7", 144.480, 1.330],
    ["M7", 144.480, 3.330],
    ["M7", 144.480, 5.330],
    ["M7", 144.480, 7.330],
    ["M7", 144.480, 9.330],
    ["M7", 144.480, 11.330],
    ["M7", 144.480, 13.330],
    ["M7", 144.480, 37.330],
    ["M7", 144.480, 39.330],
    ["M7", 144.480, 41.330],
    ["M7", 144.480, 43.330],
    ["M7", 144.480, 45.330],
    ["M7", 144.480, 47.330],
    ["M7", 144.480, 49.330],
    ["M7", 144.480, 51.330],
    ["M7", 144.480, 53.330],
    ["M7", 144.480, 77.330],
    ["M7", 144.480, 79.330],
    ["M7", 144.480, 81.330],
    ["M7", 144.480, 83.330],
    ["M7", 144.480, 85.330],
    ["M7", 144.480, 87.330],
    ["M7", 144.480, 89.330],
    ["M7", 144.480, 91.330],
    ["M7", 144.480, 93.330],
    ["M7", 144.480, 117.330],
    ["M7", 144.480, 119.330],
    ["M7", 144.480, 121.330],
    ["M7", 144.480, 123.330],
    ["M7", 144.480, 125.330],
    ["M7", 144.480, 127.330],
    ["M7", 144.480, 129.330],
    ["M7", 144.480, 131.330],
    ["M7", 144.480, 133.330],
    ["M7", 149.880, 1.330],
    ["M7", 149.880, 3.330],
    ["M7", 149.880, 5.330],
    ["M7", 149.880, 7.330],
    ["M7", 149.880, 9.330],
    ["M7", 149.880, 11.330],
    ["M7", 149.880, 13.330],
    ["M7", 149.880, 37.330],
    ["M7", 149.880, 39.330],
    ["M7", 149.880, 41.330],
    ["M7", 149.880, 43.330],
    ["M7", 149.880, 45.330],
    ["M7", 149.880, 47.330],
    ["M7", 149.880, 49.330],
    ["M7", 149.880, 51.330],
    ["M7", 149.880, 53.330],
    ["M7", 149.880, 77.330],
    ["M7", 149.880, 79.330],
    ["M7", 149.880, 81.330],
    ["M7", 149.880, 83.330],
    ["M7", 149.880, 85.330],
    ["M7", 149.880, 87.330],
    ["M7", 149.880, 89.330],
    ["M7", 149.880, 91.330],
    ["M7", 149.880, 93.330],
    ["M7", 149.880, 117.330],
    ["M7", 149.880, 119.330],
    ["M7", 149.880, 121.330],
    ["M7", 149.880, 123.330],
    ["M7", 149.880, 125.330],
    ["M7", 149.880, 127.330],
    ["M7", 149.880, 129.330],
    ["M7", 149.880, 131.330],
    ["M7", 149.880, 133.330],
    ["M7", 176.880, 1.330],
    ["M7", 176.880, 3.330],
    ["M7", 176.880, 5.330],
    ["M7", 176.880, 7.330],
    ["M7", 176.880, 9.330],
    ["M7", 176.880, 11.330],
    ["M7", 176.880, 13.330],
    ["M7", 176.880, 37.330],
    ["M7", 176.880, 39.330],
    ["M7", 176.880, 41.330],
    ["M7", 176.880, 43.330],
    ["M7", 176.880, 45.330],
    ["M7", 176.880, 47.330],
    ["M7", 176.880, 49.330],
    ["M7", 176.880, 51.330],
    ["M7", 176.880, 53.330],
    ["M7", 176.880, 77.330],
    ["M7", 176.880, 79.330],
    ["M7", 176.880, 81.330],
    ["M7", 176.880, 83.330],
    ["M7", 176.880, 85.330],
    ["M7", 176.880, 87.330],
    ["M7", 176.880, 89.330],
    ["M7", 176.880, 91.330],
    ["M7", 176.880, 93.330],
    ["M7", 176.880, 117.330],
    ["M7", 176.880, 119.330],
    ["M7", 176.880, 121.330],
    ["M7", 176.880, 123.330],
    ["M7", 176.880, 125.330],
    ["M7", 176.880, 127.330],
    ["M7", 176.880, 129.330],
    ["M7", 176.880, 131.330],
    ["M7", 176.880, 133.330],
    ["M7", 182.280, 1.330],
    ["M7", 182.280, 3.330],
    ["M7", 182.280, 5.330],
    ["M7", 182.280, 7.330],
    ["M7", 182.280, 9.330],
    ["M7", 182.280, 11.330],
    ["M7", 182.280, 13.330],
    ["M7", 182.280, 37.330],
    ["M7", 182.280, 39.330],
    ["M7", 182.280, 41.330],
    ["M7", 182.280, 43.330],
    ["M7", 182.280, 45.330],
    ["M7", 182.280, 47.330],
    ["M7", 182.280, 49.330],
    ["M7", 182.280, 51.330],
    ["M7", 182.280, 53.330],
    ["M7", 182.280, 77.330],
    ["M7", 182.280, 79.330],
    ["M7", 182.280, 81.330],
    ["M7", 182.280, 83.330],
    ["M7", 182.280, 85.330],
    ["M7", 182.280, 87.330],
    ["M7", 182.280, 89.330],
    ["M7", 182.280, 91.330],
    ["M7", 182.280, 93.330],
    ["M7", 182.280, 117.330],
    ["M7", 182.280, 119.330],
    ["M7", 182.280, 121.330],
    ["M7", 182.280, 123.330],
    ["M7", 182.280, 125.330],
    ["M7", 182.280, 127.330],
    ["M7", 182.280, 129.330],
    ["M7", 182.280, 131.330],
    ["M7", 182.280, 133.330],
    ["M7", 187.680, 1.330],
    ["M7", 187.680, 3.330],
    ["M7", 187.680, 5.330],
    ["M7", 187.680, 7.330],
    ["M7", 187.680, 9.330],
    ["M7", 187.680, 11.330],
    ["M7", 187.680, 13.330],
    ["M7", 187.680, 37.330],
    ["M7", 187.680, 39.330],
    ["M7", 187.680, 41.330],
    ["M7", 187.680, 43.330],
    ["M7", 187.680, 45.330],
    ["M7", 187.680, 47.330],
    ["M7", 187.680, 49.330],
    ["M7", 187.680, 51.330],
    ["M7", 187.680, 53.330],
    ["M7", 187.680, 77.330],
    ["M7", 187.680, 79.330],
    ["M7", 187.680, 81.330],
    ["M7", 187.680, 83.330],
    ["M7", 187.680, 85.330],
    ["M7", 187.680, 87.330],
    ["M7", 187.680, 89.330],
    ["M7", 187.680, 91.330],
    ["M7", 187.680, 93.330],
    ["M7", 187.680, 117.330],
    ["M7", 187.680, 119.330],
    ["M7", 187.680, 121.330],
    ["M7", 187.680, 123.330],
    ["M7", 187.680, 125.330],
    ["M7", 187.680, 127.330],
    ["M7", 187.680, 129.330],
    ["M7", 187.680, 131.330],
    ["M7", 187.680, 133.330],
    ["M7", 220.080, 1.330],
    ["M7", 220.080, 3.330],
    ["M7", 220.080, 5.330],
    ["M7", 220.080, 7.330],
    ["M7", 220.080, 9.330],
    ["M7", 220.080, 11.330],
    ["M7", 220.080, 13.330],
    ["M7", 220.080, 37.330],
    ["M7", 220.080, 39.330],
    ["M7", 220.080, 41.330],
    ["M7", 220.080, 43.330],
    ["M7", 220.080, 45.330],
    ["M7", 220.080, 47.330],
    ["M7", 220.080, 49.330],
    ["M7", 220.080, 51.330],
    ["M7", 220.080, 53.330],
    ["M7", 220.080, 77.330],
    ["M7", 220.080, 79.330],
    ["M7", 220.080, 81.330],
    ["M7", 220.080, 83.330],
    ["M7", 220.080, 85.330],
    ["M7", 220.080, 87.330],
    ["M7", 220.080, 89.330],
    ["M7", 220.080, 91.330],
    ["M7", 220.080, 93.330],
    ["M7", 220.080, 117.330],
    ["M7", 220.080, 119.330],
    ["M7", 220.080, 121.330],
    ["M7", 220.080, 123.330],
    ["M7", 220.080, 125.330],
    ["M7", 220.080, 127.330],
    ["M7", 220.080, 129.330],
    ["M7", 220.080, 131.330],
    ["M7", 220.080, 133.330],
    ["M7", 225.480, 1.330],
    ["M7", 225.480, 3.330],
    ["M7", 225.480, 5.330],
    ["M7", 225.480, 7.330],
    ["M7", 225.480, 9.330],
    ["M7", 225.480, 11.330],
    ["M7", 225.480, 13.330],
    ["M7", 225.480, 37.330],
    ["M7", 225.480, 39.330],
    ["M7", 225.480, 41.330],
    ["M7", 225.480, 43.330],
    ["M7", 225.480, 45.330],
    ["M7", 225.480, 47.330],
    ["M7", 225.480, 49.330],
    ["M7", 225.480, 51.330],
    ["M7", 225.480, 53.330],
    ["M7", 225.480, 77.330],
    ["M7", 225.480, 79.330],
    ["M7", 225.480, 81.330],
    ["M7", 225.480, 83.330],
    ["M7", 225.480, 85.330],
    ["M7", 225.480, 87.330],
    ["M7", 225.480, 89.330],
    ["M7", 225.480, 91.330],
    ["M7", 225.480, 93.330],
    ["M7", 225.480, 117.330],
    ["M7", 225.480, 119.330],
    ["M7", 225.480, 121.330],
    ["M7", 225.480, 123.330],
    ["M7", 225.480, 125.330],
    ["M7", 225.480, 127.330],
    ["M7", 225.480, 129.330],
    ["M7", 225.480, 131.330],
    ["M7", 225.480, 133.330],
    ["M7", 230.880, 1.330],
    ["M7", 230.880, 3.330],
    ["M7", 230.880, 5.330],
    ["M7", 230.880, 7.330],
    ["M7", 230.880, 9.330],
    ["M7", 230.880, 11.330],
    ["M7", 230.880, 13.330],
    ["M7", 230.880, 37.330],
    ["M7", 230.880, 39.330],
    ["M7", 230.880, 41.330],
    ["M7", 230.880, 43.330],
    ["M7", 230.880, 45.330],
    ["M7", 230.880, 47.330],
    ["M7", 230.880, 49.330],
    ["M7", 230.880, 51.330],
    ["M7", 230.880, 53.330],
    ["M7", 230.880, 77.330],
    ["M7", 230.880, 79.330],
    ["M7", 230.880, 81.330],
    ["M7", 230.880, 83.330],
    ["M7", 230.880, 85.330],
    ["M7", 230.880, 87.330],
    ["M7", 230.880, 89.330],
    ["M7", 230.880, 91.330],
    ["M7", 230.880, 93.330],
    ["M7", 230.880, 117.330],
    ["M7", 230.880, 119.330],
    ["M7", 230.880, 121.330],
    ["M7", 230.880, 123.330],
    ["M7", 230.880, 125.330],
    ["M7", 230.880, 127.330],
    ["M7", 230.880, 129.330],
    ["M7", 230.880, 131.330],
    ["M7", 230.880, 133.330],
    ["M7", 257.880, 1.330],
    ["M7", 257.880, 3.330],
    ["M7", 257.880, 5.330],
    ["M7", 257.880, 7.330],
    ["M7", 257.880, 9.330],
    ["M7", 257.880, 11.330],
    ["M7", 257.880, 13.330],
    ["M7", 257.880, 37.330],
    ["M7", 257.880, 39.330],
    ["M7", 257.880, 41.330],
    ["M7", 257.880, 43.330],
    ["M7", 257.880, 45.330],
    ["M7", 257.880, 47.330],
    ["M7", 257.880, 49.330],
    ["M7", 257.880, 51.330],
    ["M7", 257.880, 53.330],
    ["M7", 257.880, 77.330],
    ["M7", 257.880, 79.330],
    ["M7", 257.880, 81.330],
    ["M7", 257.880, 83.330],
    ["M7", 257.880, 85.330],
    ["M7", 257.880, 87.330],
    ["M7", 257.880, 89.330],
    ["M7", 257.880, 91.330],
    ["M7", 257.880, 93.330],
    ["M7", 257.880, 117.330],
    ["M7", 257.880, 119.330],
    ["M7", 257.880, 121.330],
    ["M7", 257.880, 123.330],
    ["M7", 257.880, 125.330],
    ["M7", 257.880, 127.330],
    ["M7", 257.880, 129.330],
    ["M7", 257.880, 131.330],
    ["M7", 257.880, 133.330],
    ["M7", 263.280, 1.330],
    ["M7", 263.280, 3.330],
    ["M7", 263.280, 5.330],
    ["M7", 263.280, 7.330],
    ["M7", 263.280, 9.330],
    ["M7", 263.280, 11.330],
    ["M7", 263.280, 13.330],
    ["M7", 263.280, 37.330],
    ["M7", 263.280, 39.330],
    ["M7", 263.280, 41.330],
    ["M7", 263.280, 43.330],
    ["M7", 263.280, 45.330],
    ["M7", 263.280, 47.330],
    ["M7", 263.280, 49.330],
    ["M7", 263.280, 51.330],
    ["M7", 263.280, 53.330],
    ["M7", 263.280, 77.330],
    ["M7", 263.280, 79.330],
    ["M7", 263.280, 81.330],
    ["M7", 263.280, 83.330],
    ["M7", 263.280, 85.330],
    ["M7", 263.280, 87.330],
    ["M7", 263.280, 89.330],
    ["M7", 263.280, 91.330],
    ["M7", 263.280, 93.330],
    ["M7", 263.280, 117.330],
    ["M7", 263.280, 119.330],
    ["M7", 263.280, 121.330],
    ["M7", 263.280, 123.330],
    ["M7", 263.280, 125.330],
    ["M7", 263.280, 127.330],
    ["M7", 263.280, 129.330],
    ["M7", 263.280, 131.330],
    ["M7", 263.280, 133.330],
]
