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
    ["M7", 4.720, 17.600],
    ["M7", 4.720, 19.600],
    ["M7", 4.720, 21.600],
    ["M7", 4.720, 23.600],
    ["M7", 4.720, 25.600],
    ["M7", 4.720, 27.600],
    ["M7", 4.720, 29.600],
    ["M7", 4.720, 31.600],
    ["M7", 4.720, 33.600],
    ["M7", 4.720, 57.600],
    ["M7", 4.720, 59.600],
    ["M7", 4.720, 61.600],
    ["M7", 4.720, 63.600],
    ["M7", 4.720, 65.600],
    ["M7", 4.720, 67.600],
    ["M7", 4.720, 69.600],
    ["M7", 4.720, 71.600],
    ["M7", 4.720, 73.600],
    ["M7", 4.720, 97.600],
    ["M7", 4.720, 99.600],
    ["M7", 4.720, 101.600],
    ["M7", 4.720, 103.600],
    ["M7", 4.720, 105.600],
    ["M7", 4.720, 107.600],
    ["M7", 4.720, 109.600],
    ["M7", 4.720, 111.600],
    ["M7", 4.720, 113.600],
    ["M7", 4.720, 137.600],
    ["M7", 4.720, 139.600],
    ["M7", 4.720, 141.600],
    ["M7", 4.720, 143.600],
    ["M7", 4.720, 145.600],
    ["M7", 4.720, 147.600],
    ["M7", 4.720, 149.600],
    ["M7", 10.120, 17.600],
    ["M7", 10.120, 19.600],
    ["M7", 10.120, 21.600],
    ["M7", 10.120, 23.600],
    ["M7", 10.120, 25.600],
    ["M7", 10.120, 27.600],
    ["M7", 10.120, 29.600],
    ["M7", 10.120, 31.600],
    ["M7", 10.120, 33.600],
    ["M7", 10.120, 57.600],
    ["M7", 10.120, 59.600],
    ["M7", 10.120, 61.600],
    ["M7", 10.120, 63.600],
    ["M7", 10.120, 65.600],
    ["M7", 10.120, 67.600],
    ["M7", 10.120, 69.600],
    ["M7", 10.120, 71.600],
    ["M7", 10.120, 73.600],
    ["M7", 10.120, 97.600],
    ["M7", 10.120, 99.600],
    ["M7", 10.120, 101.600],
    ["M7", 10.120, 103.600],
    ["M7", 10.120, 105.600],
    ["M7", 10.120, 107.600],
    ["M7", 10.120, 109.600],
    ["M7", 10.120, 111.600],
    ["M7", 10.120, 113.600],
    ["M7", 10.120, 137.600],
    ["M7", 10.120, 139.600],
    ["M7", 10.120, 141.600],
    ["M7", 10.120, 143.600],
    ["M7", 10.120, 145.600],
    ["M7", 10.120, 147.600],
    ["M7", 10.120, 149.600],
    ["M7", 42.520, 17.600],
    ["M7", 42.520, 19.600],
    ["M7", 42.520, 21.600],
    ["M7", 42.520, 23.600],
    ["M7", 42.520, 25.600],
    ["M7", 42.520, 27.600],
    ["M7", 42.520, 29.600],
    ["M7", 42.520, 31.600],
    ["M7", 42.520, 33.600],
    ["M7", 42.520, 57.600],
    ["M7", 42.520, 59.600],
    ["M7", 42.520, 61.600],
    ["M7", 42.520, 63.600],
    ["M7", 42.520, 65.600],
    ["M7", 42.520, 67.600],
    ["M7", 42.520, 69.600],
    ["M7", 42.520, 71.600],
    ["M7", 42.520, 73.600],
    ["M7", 42.520, 97.600],
    ["M7", 42.520, 99.600],
    ["M7", 42.520, 101.600],
    ["M7", 42.520, 103.600],
    ["M7", 42.520, 105.600],
    ["M7", 42.520, 107.600],
    ["M7", 42.520, 109.600],
    ["M7", 42.520, 111.600],
    ["M7", 42.520, 113.600],
    ["M7", 42.520, 137.600],
    ["M7", 42.520, 139.600],
    ["M7", 42.520, 141.600],
    ["M7", 42.520, 143.600],
    ["M7", 42.520, 145.600],
    ["M7", 42.520, 147.600],
    ["M7", 42.520, 149.600],
    ["M7", 47.920, 17.600],
    ["M7", 47.920, 19.600],
    ["M7", 47.920, 21.600],
    ["M7", 47.920, 23.600],
    ["M7", 47.920, 25.600],
    ["M7", 47.920, 27.600],
    ["M7", 47.920, 29.600],
    ["M7", 47.920, 31.600],
    ["M7", 47.920, 33.600],
    ["M7", 47.920, 57.600],
    ["M7", 47.920, 59.600],
    ["M7", 47.920, 61.600],
    ["M7", 47.920, 63.600],
    ["M7", 47.920, 65.600],
    ["M7", 47.920, 67.600],
    ["M7", 47.920, 69.600],
    ["M7", 47.920, 71.600],
    ["M7", 47.920, 73.600],
    ["M7", 47.920, 97.600],
    ["M7", 47.920, 99.600],
    ["M7", 47.920, 101.600],
    ["M7", 47.920, 103.600],
    ["M7", 47.920, 105.600],
    ["M7", 47.920, 107.600],
    ["M7", 47.920, 109.600],
    ["M7", 47.920, 111.600],
    ["M7", 47.920, 113.600],
    ["M7", 47.920, 137.600],
    ["M7", 47.920, 139.600],
    ["M7", 47.920, 141.600],
    ["M7", 47.920, 143.600],
    ["M7", 47.920, 145.600],
    ["M7", 47.920, 147.600],
    ["M7", 47.920, 149.600],
    ["M7", 80.320, 17.600],
    ["M7", 80.320, 19.600],
    ["M7", 80.320, 21.600],
    ["M7", 80.320, 23.600],
    ["M7", 80.320, 25.600],
    ["M7", 80.320, 27.600],
    ["M7", 80.320, 29.600],
    ["M7", 80.320, 31.600],
    ["M7", 80.320, 33.600],
    ["M7", 80.320, 57.600],
    ["M7", 80.320, 59.600],
    ["M7", 80.320, 61.600],
    ["M7", 80.320, 63.600],
    ["M7", 80.320, 65.600],
    ["M7", 80.320, 67.600],
    ["M7", 80.320, 69.600],
    ["M7", 80.320, 71.600],
    ["M7", 80.320, 73.600],
    ["M7", 80.320, 97.600],
    ["M7", 80.320, 99.600],
    ["M7", 80.320, 101.600],
    ["M7", 80.320, 103.600],
    ["M7", 80.320, 105.600],
    ["M7", 80.320, 107.600],
    ["M7", 80.320, 109.600],
    ["M7", 80.320, 111.600],
    ["M7", 80.320, 113.600],
    ["M7", 80.320, 137.600],
    ["M7", 80.320, 139.600],
    ["M7", 80.320, 141.600],
    ["M7", 80.320, 143.600],
    ["M7", 80.320, 145.600],
    ["M7", 80.320, 147.600],
    ["M7", 80.320, 149.600],
    ["M7", 85.720, 17.600],
    ["M7", 85.720, 19.600],
    ["M7", 85.720, 21.600],
    ["M7", 85.720, 23.600],
    ["M7", 85.720, 25.600],
    ["M7", 85.720, 27.600],
    ["M7", 85.720, 29.600],
    ["M7", 85.720, 31.600],
    ["M7", 85.720, 33.600],
    ["M7", 85.720, 57.600],
    ["M7", 85.720, 59.600],
    ["M7", 85.720, 61.600],
    ["M7", 85.720, 63.600],
    ["M7", 85.720, 65.600],
    ["M7", 85.720, 67.600],
    ["M7", 85.720, 69.600],
    ["M7", 85.720, 71.600],
    ["M7", 85.720, 73.600],
    ["M7", 85.720, 97.600],
    ["M7", 85.720, 99.600],
    ["M7", 85.720, 101.600],
    ["M7", 85.720, 103.600],
    ["M7", 85.720, 105.600],
    ["M7", 85.720, 107.600],
    ["M7", 85.720, 109.600],
    ["M7", 85.720, 111.600],
    ["M7", 85.720, 113.600],
    ["M7", 85.720, 137.600],
    ["M7", 85.720, 139.600],
    ["M7", 85.720, 141.600],
    ["M7", 85.720, 143.600],
    ["M7", 85.720, 145.600],
    ["M7", 85.720, 147.600],
    ["M7", 85.720, 149.600],
    ["M7", 91.120, 17.600],
    ["M7", 91.120, 19.600],
    ["M7", 91.120, 21.600],
    ["M7", 91.120, 23.600],
    ["M7", 91.120, 25.600],
    ["M7", 91.120, 27.600],
    ["M7", 91.120, 29.600],
    ["M7", 91.120, 31.600],
    ["M7", 91.120, 33.600],
    ["M7", 91.120, 57.600],
    ["M7", 91.120, 59.600],
    ["M7", 91.120, 61.600],
    ["M7", 91.120, 63.600],
    ["M7", 91.120, 65.600],
    ["M7", 91.120, 67.600],
    ["M7", 91.120, 69.600],
    ["M7", 91.120, 71.600],
    ["M7", 91.120, 73.600],
    ["M7", 91.120, 97.600],
    ["M7", 91.120, 99.600],
    ["M7", 91.120, 101.600],
    ["M7", 91.120, 103.600],
    ["M7", 91.120, 105.600],
    ["M7", 91.120, 107.600],
    ["M7", 91.120, 109.600],
    ["M7", 91.120, 111.600],
    ["M7", 91.120, 113.600],
    ["M7", 91.120, 137.600],
    ["M7", 91.120, 139.600],
    ["M7", 91.120, 141.600],
    ["M7", 91.120, 143.600],
    ["M7", 91.120, 145.600],
    ["M7", 91.120, 147.600],
    ["M7", 91.120, 149.600],
    ["M7", 118.120, 17.600],
    ["M7", 118.120, 19.600],
    ["M7", 118.120, 21.600],
    ["M7", 118.120, 23.600],
    ["M7", 118.120, 25.600],
    ["M7", 118.120, 27.600],
    ["M7", 118.120, 29.600],
    ["M7", 118.120, 31.600],
    ["M7", 118.120, 33.600],
    ["M7", 118.120, 57.600],
    ["M7", 118.120, 59.600],
    ["M7", 118.120, 61.600],
    ["M7", 118.120, 63.600],
    ["M7", 118.120, 65.600],
    ["M7", 118.120, 67.600],
    ["M7", 118.120, 69.600],
    ["M7", 118.120, 71.600],
    ["M7", 118.120, 73.600],
    ["M7", 118.120, 97.600],
    ["M7", 118.120, 99.600],
    ["M7", 118.120, 101.600],
    ["M7", 118.120, 103.600],
    ["M7", 118.120, 105.600],
    ["M7", 118.120, 107.600],
    ["M7", 118.120, 109.600],
    ["M7", 118.120, 111.600],
    ["M7", 118.120, 113.600],
    ["M7", 118.120, 137.600],
    ["M7", 118.120, 139.600],
    ["M7", 118.120, 141.600],
    ["M7", 118.120, 143.600],
    ["M7", 118.120, 145.600],
    ["M7", 118.120, 147.600],
    ["M7", 118.120, 149.600],
    ["M7", 123.520, 17.600],
    ["M7", 123.520, 19.600],
    ["M7", 123.520, 21.600],
    ["M7", 123.520, 23.600],
    ["M7", 123.520, 25.600],
    ["M7", 123.520, 27.600],
    ["M7", 123.520, 29.600],
    ["M7", 123.520, 31.600],
    ["M7", 123.520, 33.600],
    ["M7", 123.520, 57.600],
    ["M7", 123.520, 59.600],
    ["M7", 123.520, 61.600],
    ["M7", 123.520, 63.600],
    ["M7", 123.520, 65.600],
    ["M7", 123.520, 67.600],
    ["M7", 123.520, 69.600],
    ["M7", 123.520, 71.600],
    ["M7", 123.520, 73.600],
    ["M7", 123.520, 97.600],
    ["M7", 123.520, 99.600],
    ["M7", 123.520, 101.600],
    ["M7", 123.520, 103.600],
    ["M7", 123.520, 105.600],
    ["M7", 123.520, 107.600],
    ["M7", 123.520, 109.600],
    ["M7", 123.520, 111.600],
    ["M7", 123.520, 113.600],
    ["M7", 123.520, 137.600],
    ["M7", 123.520, 139.600],
    ["M7", 123.520, 141.600],
    ["M7", 123.520, 143.600],
    ["M7", 123.520, 145.600],
    ["M7", 123.520, 147.600],
    ["M7", 123.520, 149.600],
    ["M7", 128.920, 17.600],
    ["M7", 128.920, 19.600],
    ["M7", 128.920, 21.600],
    ["M7", 128.920, 23.600],
    ["M7", 128.920, 25.600],
    ["M7", 128.920, 27.600],
    ["M7", 128.920, 29.600],
    ["M7", 128.920, 31.600],
    ["M7", 128.920, 33.600],
    ["M7", 128.920, 57.600],
    ["M7", 128.920, 59.600],
    ["M7", 128.920, 61.600],
    ["M7", 128.920, 63.600],
    ["M7", 128.920, 65.600],
    ["M7", 128.920, 67.600],
    ["M7", 128.920, 69.600],
    ["M7", 128.920, 71.600],
    ["M7", 128.920, 73.600],
    ["M7", 128.920, 97.600],
    ["M7", 128.920, 99.600],
    ["M7", 128.920, 101.600],
    ["M7", 128.920, 103.600],
    ["M7", 128.920, 105.600],
    ["M7", 128.920, 107.600],
    ["M7", 128.920, 109.600],
    ["M7", 128.920, 111.600],
    ["M7", 128.920, 113.600],
    ["M7", 128.920, 137.600],
    ["M7", 128.920, 139.600],
    ["M7", 128.920, 141.600],
    ["M7", 128.920, 143.600],
    ["M7", 128.920, 145.600],
    ["M7", 128.920, 147.600],
    ["M7", 128.920, 149.600],
    ["M7", 161.320, 17.600],
    ["M7", 161.320, 19.600],
    ["M7", 161.320, 21.600],
    ["M7", 161.320, 23.600],
    ["M7", 161.320, 25.600],
    ["M7", 161.320, 27.600],
    ["M7", 161.320, 29.600],
    ["M7", 161.320, 31.600],
    ["M7", 161.320, 33.600],
    ["M7", 161.320, 57.600],
    ["M7", 161.320, 59.600],
    ["M7", 161.320, 61.600],
    ["M7", 161.320, 63.600],
    ["M7", 161.320, 65.600],
    ["M7", 161.320, 67.600],
    ["M7", 161.320, 69.600],
    ["M7", 161.320, 71.600],
    ["M7", 161.320, 73.600],
    ["M7", 161.320, 97.600],
    ["M7", 161.320, 99.600],
    ["M7", 161.320, 101.600],
    ["M7", 161.320, 103.600],
    ["M7", 161.320, 105.600],
    ["M7", 161.320, 107.600],
    ["M7", 161.320, 109.600],
    ["M7", 161.320, 111.600],
    ["M7", 161.320, 113.600],
    ["M7", 161.320, 137.600],
    ["M7", 161.320, 139.600],
    ["M7", 161.320, 141.600],
    ["M7", 161.320, 143.600],
    ["M7", 161.320, 145.600],
    ["M7", 161.320, 147.600],
    ["M7", 161.320, 149.600],
    ["M7", 166.720, 17.600],
    ["M7", 166.720, 19.600],
    ["M7", 166.720, 21.600],
    ["M7", 166.720, 23.600],
    ["M7", 166.720, 25.600],
    ["M7", 166.720, 27.600],
    ["M7", 166.720, 29.600],
    ["M7", 166.720, 31.600],
    ["M7", 166.720, 33.600],
    ["M7", 166.720, 57.600],
    ["M7", 166.720, 59.600],
    ["M7", 166.720, 61.600],
    ["M7", 166.720, 63.600],
    ["M7", 166.720, 65.600],
    ["M7", 166.720, 67.600],
    ["M7", 166.720, 69.600],
    ["M7", 166.720, 71.600],
    ["M7", 166.720, 73.600],
    ["M7", 166.720, 97.600],
    ["M7", 166.720, 99.600],
    ["M7", 166.720, 101.600],
    ["M7", 166.720, 103.600],
    ["M7", 166.720, 105.600],
    ["M7", 166.720, 107.600],
    ["M7", 166.720, 109.600],
    ["M7", 166.720, 111.600],
    ["M7", 166.720, 113.600],
    ["M7", 166.720, 137.600],
    ["M7", 166.720, 139.600],
    ["M7", 166.720, 141.600],
    ["M7", 166.720, 143.600],
    ["M7", 166.720, 145.600],
    ["M7", 166.720, 147.600],
    ["M7", 166.720, 149.600],
    ["M7", 172.120, 17.600],
    ["M7", 172.120, 19.600],
    ["M7", 172.120, 21.600],
    ["M7", 172.120, 23.600],
    ["M7", 172.120, 25.600],
    ["M7", 172.120, 27.600],
    ["M7", 172.120, 29.600],
    ["M7", 172.120, 31.600],
    ["M7", 172.120, 33.600],
    ["M7", 172.120, 57.600],
    ["M7", 172.120, 59.600],
    ["M7", 172.120, 61.600],
    ["M7", 172.120, 63.600],
    ["M7", 172.120, 65.600],
    ["M7", 172.120, 67.600],
    ["M7", 172.120, 69.600],
    ["M7", 172.120, 71.600],
    ["M7", 172.120, 73.600],
    ["M7", 172.120, 97.600],
    ["M7", 172.120, 99.600],
    ["M7", 172.120, 101.600],
    ["M7", 172.120, 103.600],
    ["M7", 172.120, 105.600],
    ["M7", 172.120, 107.600],
    ["M7", 172.120, 109.600],
    ["M7", 172.120, 111.600],
    ["M7", 172.120, 113.600],
    ["M7", 172.120, 137.600],
    ["M7", 172.120, 139.600],
    ["M7", 172.120, 141.600],
    ["M7", 172.120, 143.600],
    ["M7", 172.120, 145.600],
    ["M7", 172.120, 147.600],
    ["M7", 172.120, 149.600],
    ["M7", 199.120, 17.600],
    ["M7", 199.120, 19.600],
    ["M7", 199.120, 21.600],
    ["M7", 199.120, 23.600],
    ["M7", 199.120, 25.600],
    ["M7", 199.120, 27.600],
    ["M7", 199.120, 29.600],
    ["M7", 199.120, 31.600],
    ["M7", 199.120, 33.600],
    ["M7", 199.120, 57.600],
    ["M7", 199.120, 59.600],
    ["M7", 199.120, 61.600],
    ["M7", 199.120, 63.600],
    ["M7", 199.120, 65.600],
    ["M7", 199.120, 67.600],
    ["M7", 199.120, 69.600],
    ["M7", 199.120, 71.600],
    ["M7", 199.120, 73.600],
    ["M7", 199.120, 97.600],
    ["M7", 199.120, 99.600],
    ["M7", 199.120, 101.600],
    ["M7", 199.120, 103.600],
    ["M7", 199.120, 105.600],
    ["M7", 199.120, 107.600],
    ["M7", 199.120, 109.600],
    ["M7", 199.120, 111.600],
    ["M7", 199.120, 113.600],
    ["M7", 199.120, 137.600],
    ["M7", 199.120, 139.600],
    ["M7", 199.120, 141.600],
    ["M7", 199.120, 143.600],
    ["M7", 199.120, 145.600],
    ["M7", 199.120, 147.600],
    ["M7", 199.120, 149.600],
    ["M7", 204.520, 17.600],
    ["M7", 204.520, 19.600],
    ["M7", 204.520, 21.600],
    ["M7", 204.520, 23.600],
    ["M7", 204.520, 25.600],
    ["M7", 204.520, 27.600],
    ["M7", 204.520, 29.600],
    ["M7", 204.520, 31.600],
    ["M7", 204.520, 33.600],
    ["M7", 204.520, 57.600],
    ["M7", 204.520, 59.600],
    ["M7", 204.520, 61.600],
    ["M7", 204.520, 63.600],
    ["M7", 204.520, 65.600],
    ["M7", 204.520, 67.600],
    ["M7", 204.520, 69.600],
    ["M7", 204.520, 71.600],
    ["M7", 204.520, 73.600],
    ["M7", 204.520, 97.600],
    ["M7", 204.520, 99.600],
    ["M7", 204.520, 101.600],
    ["M7", 204.520, 103.600],
    ["M7", 204.520, 105.600],
    ["M7", 204.520, 107.600],
    ["M7", 204.520, 109.600],
    ["M7", 204.520, 111.600],
    ["M7", 204.520, 113.600],
    ["M7", 204.520, 137.600],
    ["M7", 204.520, 139.600],
    ["M7", 204.520, 141.600],
    ["M7", 204.520, 143.600],
    ["M7", 204.520, 145.600],
    ["M7", 204.520, 147.600],
    ["M7", 204.520, 149.600],
    ["M7", 209.920, 17.600],
    ["M7", 209.920, 19.600],
    ["M7", 209.920, 21.600],
    ["M7", 209.920, 23.600],
    ["M7", 209.920, 25.600],
    ["M7", 209.920, 27.600],
    ["M7", 209.920, 29.600],
    ["M7", 209.920, 31.600],
    ["M7", 209.920, 33.600],
    ["M7", 209.920, 57.600],
    ["M7", 209.920, 59.600],
    ["M7", 209.920, 61.600],
    ["M7", 209.920, 63.600],
    ["M7", 209.920, 65.600],
    ["M7", 209.920, 67.600],
    ["M7", 209.920, 69.600],
    ["M7", 209.920, 71.600],
    ["M7", 209.920, 73.600],
    ["M7", 209.920, 97.600],
    ["M7", 209.920, 99.600],
    ["M7", 209.920, 101.600],
    ["M7", 209.920, 103.600],
    ["M7", 209.920, 105.600],
    ["M7", 209.920, 107.600],
    ["M7", 209.920, 109.600],
    ["M7", 209.920, 111.600],
    ["M7", 209.920, 113.600],
    ["M7", 209.920, 137.600],
    ["M7", 209.920, 139.600],
    ["M7", 209.920, 141.600],
    ["M7", 209.920, 143.600],
    ["M7", 209.920, 145.600],
    ["M7", 209.920, 147.600],
    ["M7", 209.920, 149.600],
    ["M7", 242.320, 17.600],
    ["M7", 242.320, 19.600],
    ["M7", 242.320, 21.600],
    ["M7", 242.320, 23.600],
    ["M7", 242.320, 25.600],
    ["M7", 242.320, 27.600],
    ["M7", 242.320, 29.600],
    ["M7", 242.320, 31.600],
    ["M7", 242.320, 33.600],
    ["M7", 242.320, 57.600],
    ["M7", 242.320, 59.600],
    ["M7", 242.320, 61.600],
    ["M7", 242.320, 63.600],
    ["M7", 242.320, 65.600],
    ["M7", 242.320, 67.600],
    ["M7", 242.320, 69.600],
    ["M7", 242.320, 71.600],
    ["M7", 242.320, 73.600],
    ["M7", 242.320, 97.600],
    ["M7", 242.320, 99.600],
    ["M7", 242.320, 101.600],
    ["M7", 242.320, 103.600],
    ["M7", 242.320, 105.600],
    ["M7", 242.320, 107.600],
    ["M7", 242.320, 109.600],
    ["M7", 242.320, 111.600],
    ["M7", 242.320, 113.600],
    ["M7", 242.320, 137.600],
    ["M7", 242.320, 139.600],
    ["M7", 242.320, 141.600],
    ["M7", 242.320, 143.600],
    ["M7", 242.320, 145.600],
    ["M7", 242.320, 147.600],
    ["M7", 242.320, 149.600],
    ["M7", 247.720, 17.600],
    ["M7", 247.720, 19.600],
    ["M7", 247.720, 21.600],
    ["M7", 247.720, 23.600],
    ["M7", 247.720, 25.600],
    ["M7", 247.720, 27.600],
    ["M7", 247.720, 29.600],
    ["M7", 247.720, 31.600],
    ["M7", 247.720, 33.600],
    ["M7", 247.720, 57.600],
    ["M7", 247.720, 59.600],
    ["M7", 247.720, 61.600],
    ["M7", 247.720, 63.600],
    ["M7", 247.720, 65.600],
    ["M7", 247.720, 67.600],
    ["M7", 247.720, 69.600],
    ["M7", 247.720, 71.600],
    ["M7", 247.720, 73.600],
    ["M7", 247.720, 97.600],
    ["M7", 247.720, 99.600],
    ["M7", 247.720, 101.600],
    ["M7", 247.720, 103.600],
    ["M7", 247.720, 105.600],
    ["M7", 247.720, 107.600],
    ["M7", 247.720, 109.600],
    ["M7", 247.720, 111.600],
    ["M7", 247.720, 113.600],
    ["M7", 247.720, 137.600],
    ["M7", 247.720, 139.600],
    ["M7", 247.720, 141.600],
    ["M7", 247.720, 143.600],
    ["M7", 247.720, 145.600],
    ["M7", 247.720, 147.600],
    ["M7", 247.720, 149.600],
    ["M7", 253.120, 17.600],
    ["M7", 253.120, 19.600],
    ["M7", 253.120, 21.600],
    ["M7", 253.120, 23.600],
    ["M7", 253.120, 25.600],
    ["M7", 253.120, 27.600],
    ["M7", 253.120, 29.600],
    ["M7", 253.120, 31.600],
    ["M7", 253.120, 33.600],
    ["M7", 253.120, 57.600],
    ["M7", 253.120, 59.600],
    ["M7", 253.120, 61.600],
    ["M7", 253.120, 63.600],
    ["M7", 253.120, 65.600],
    ["M7", 253.120, 67.600],
    ["M7", 253.120, 69.600],
    ["M7", 253.120, 71.600],
    ["M7", 253.120, 73.600],
    ["M7", 253.120, 97.600],
    ["M7", 253.120, 99.600],
    ["M7", 253.120, 101.600],
    ["M7", 253.120, 103.600],
    ["M7", 253.120, 105.600],
    ["M7", 253.120, 107.600],
    ["M7", 253.120, 109.600],
    ["M7", 253.120, 111.600],
    ["M7", 253.120, 113.600],
    ["M7", 253.120, 137.600],
    ["M7", 253.120, 139.600],
    ["M7", 253.120, 141.600],
    ["M7", 253.120, 143.600],
    ["M7", 253.120, 145.600],
    ["M7", 253.120, 147.600],
    ["M7", 253.120, 149.600],
]
sources.VSS = [
    ["M7", 20.280, 1.600],
    ["M7", 20.280, 3.600],
    ["M7", 20.280, 5.600],
    ["M7", 20.280, 7.600],
    ["M7", 20.280, 9.600],
    ["M7", 20.280, 11.600],
    ["M7", 20.280, 13.600],
    ["M7", 20.280, 37.600],
    ["M7", 20.280, 39.600],
    ["M7", 20.280, 41.600],
    ["M7", 20.280, 43.600],
    ["M7", 20.280, 45.600],
    ["M7", 20.280, 47.600],
    ["M7", 20.280, 49.600],
    ["M7", 20.280, 51.600],
    ["M7", 20.280, 53.600],
    ["M7", 20.280, 77.600],
    ["M7", 20.280, 79.600],
    ["M7", 20.280, 81.600],
    ["M7", 20.280, 83.600],
    ["M7", 20.280, 85.600],
    ["M7", 20.280, 87.600],
    ["M7", 20.280, 89.600],
    ["M7", 20.280, 91.600],
    ["M7", 20.280, 93.600],
    ["M7", 20.280, 117.600],
    ["M7", 20.280, 119.600],
    ["M7", 20.280, 121.600],
    ["M7", 20.280, 123.600],
    ["M7", 20.280, 125.600],
    ["M7", 20.280, 127.600],
    ["M7", 20.280, 129.600],
    ["M7", 20.280, 131.600],
    ["M7", 20.280, 133.600],
    ["M7", 25.680, 1.600],
    ["M7", 25.680, 3.600],
    ["M7", 25.680, 5.600],
    ["M7", 25.680, 7.600],
    ["M7", 25.680, 9.600],
    ["M7", 25.680, 11.600],
    ["M7", 25.680, 13.600],
    ["M7", 25.680, 37.600],
    ["M7", 25.680, 39.600],
    ["M7", 25.680, 41.600],
    ["M7", 25.680, 43.600],
    ["M7", 25.680, 45.600],
    ["M7", 25.680, 47.600],
    ["M7", 25.680, 49.600],
    ["M7", 25.680, 51.600],
    ["M7", 25.680, 53.600],
    ["M7", 25.680, 77.600],
    ["M7", 25.680, 79.600],
    ["M7", 25.680, 81.600],
    ["M7", 25.680, 83.600],
    ["M7", 25.680, 85.600],
    ["M7", 25.680, 87.600],
    ["M7", 25.680, 89.600],
    ["M7", 25.680, 91.600],
    ["M7", 25.680, 93.600],
    ["M7", 25.680, 117.600],
    ["M7", 25.680, 119.600],
    ["M7", 25.680, 121.600],
    ["M7", 25.680, 123.600],
    ["M7", 25.680, 125.600],
    ["M7", 25.680, 127.600],
    ["M7", 25.680, 129.600],
    ["M7", 25.680, 131.600],
    ["M7", 25.680, 133.600],
    ["M7", 31.080, 1.600],
    ["M7", 31.080, 3.600],
    ["M7", 31.080, 5.600],
    ["M7", 31.080, 7.600],
    ["M7", 31.080, 9.600],
    ["M7", 31.080, 11.600],
    ["M7", 31.080, 13.600],
    ["M7", 31.080, 37.600],
    ["M7", 31.080, 39.600],
    ["M7", 31.080, 41.600],
    ["M7", 31.080, 43.600],
    ["M7", 31.080, 45.600],
    ["M7", 31.080, 47.600],
    ["M7", 31.080, 49.600],
    ["M7", 31.080, 51.600],
    ["M7", 31.080, 53.600],
    ["M7", 31.080, 77.600],
    ["M7", 31.080, 79.600],
    ["M7", 31.080, 81.600],
    ["M7", 31.080, 83.600],
    ["M7", 31.080, 85.600],
    ["M7", 31.080, 87.600],
    ["M7", 31.080, 89.600],
    ["M7", 31.080, 91.600],
    ["M7", 31.080, 93.600],
    ["M7", 31.080, 117.600],
    ["M7", 31.080, 119.600],
    ["M7", 31.080, 121.600],
    ["M7", 31.080, 123.600],
    ["M7", 31.080, 125.600],
    ["M7", 31.080, 127.600],
    ["M7", 31.080, 129.600],
    ["M7", 31.080, 131.600],
    ["M7", 31.080, 133.600],
    ["M7", 58.080, 1.600],
    ["M7", 58.080, 3.600],
    ["M7", 58.080, 5.600],
    ["M7", 58.080, 7.600],
    ["M7", 58.080, 9.600],
    ["M7", 58.080, 11.600],
    ["M7", 58.080, 13.600],
    ["M7", 58.080, 37.600],
    ["M7", 58.080, 39.600],
    ["M7", 58.080, 41.600],
    ["M7", 58.080, 43.600],
    ["M7", 58.080, 45.600],
    ["M7", 58.080, 47.600],
    ["M7", 58.080, 49.600],
    ["M7", 58.080, 51.600],
    ["M7", 58.080, 53.600],
    ["M7", 58.080, 77.600],
    ["M7", 58.080, 79.600],
    ["M7", 58.080, 81.600],
    ["M7", 58.080, 83.600],
    ["M7", 58.080, 85.600],
    ["M7", 58.080, 87.600],
    ["M7", 58.080, 89.600],
    ["M7", 58.080, 91.600],
    ["M7", 58.080, 93.600],
    ["M7", 58.080, 117.600],
    ["M7", 58.080, 119.600],
    ["M7", 58.080, 121.600],
    ["M7", 58.080, 123.600],
    ["M7", 58.080, 125.600],
    ["M7", 58.080, 127.600],
    ["M7", 58.080, 129.600],
    ["M7", 58.080, 131.600],
    ["M7", 58.080, 133.600],
    ["M7", 63.480, 1.600],
    ["M7", 63.480, 3.600],
    ["M7", 63.480, 5.600],
    ["M7", 63.480, 7.600],
    ["M7", 63.480, 9.600],
    ["M7", 63.480, 11.600],
    ["M7", 63.480, 13.600],
    ["M7", 63.480, 37.600],
    ["M7", 63.480, 39.600],
    ["M7", 63.480, 41.600],
    ["M7", 63.480, 43.600],
    ["M7", 63.480, 45.600],
    ["M7", 63.480, 47.600],
    ["M7", 63.480, 49.600],
    ["M7", 63.480, 51.600],
    ["M7", 63.480, 53.600],
    ["M7", 63.480, 77.600],
    ["M7", 63.480, 79.600],
    ["M7", 63.480, 81.600],
    ["M7", 63.480, 83.600],
    ["M7", 63.480, 85.600],
    ["M7", 63.480, 87.600],
    ["M7", 63.480, 89.600],
    ["M7", 63.480, 91.600],
    ["M7", 63.480, 93.600],
    ["M7", 63.480, 117.600],
    ["M7", 63.480, 119.600],
    ["M7", 63.480, 121.600],
    ["M7", 63.480, 123.600],
    ["M7", 63.480, 125.600],
    ["M7", 63.480, 127.600],
    ["M7", 63.480, 129.600],
    ["M7", 63.480, 131.600],
    ["M7", 63.480, 133.600],
    ["M7", 68.880, 1.600],
    ["M7", 68.880, 3.600],
    ["M7", 68.880, 5.600],
    ["M7", 68.880, 7.600],
    ["M7", 68.880, 9.600],
    ["M7", 68.880, 11.600],
    ["M7", 68.880, 13.600],
    ["M7", 68.880, 37.600],
    ["M7", 68.880, 39.600],
    ["M7", 68.880, 41.600],
    ["M7", 68.880, 43.600],
    ["M7", 68.880, 45.600],
    ["M7", 68.880, 47.600],
    ["M7", 68.880, 49.600],
    ["M7", 68.880, 51.600],
    ["M7", 68.880, 53.600],
    ["M7", 68.880, 77.600],
    ["M7", 68.880, 79.600],
    ["M7", 68.880, 81.600],
    ["M7", 68.880, 83.600],
    ["M7", 68.880, 85.600],
    ["M7", 68.880, 87.600],
    ["M7", 68.880, 89.600],
    ["M7", 68.880, 91.600],
    ["M7", 68.880, 93.600],
    ["M7", 68.880, 117.600],
    ["M7", 68.880, 119.600],
    ["M7", 68.880, 121.600],
    ["M7", 68.880, 123.600],
    ["M7", 68.880, 125.600],
    ["M7", 68.880, 127.600],
    ["M7", 68.880, 129.600],
    ["M7", 68.880, 131.600],
    ["M7", 68.880, 133.600],
    ["M7", 101.280, 1.600],
    ["M7", 101.280, 3.600],
    ["M7", 101.280, 5.600],
    ["M7", 101.280, 7.600],
    ["M7", 101.280, 9.600],
    ["M7", 101.280, 11.600],
    ["M7", 101.280, 13.600],
    ["M7", 101.280, 37.600],
    ["M7", 101.280, 39.600],
    ["M7", 101.280, 41.600],
    ["M7", 101.280, 43.600],
    ["M7", 101.280, 45.600],
    ["M7", 101.280, 47.600],
    ["M7", 101.280, 49.600],
    ["M7", 101.280, 51.600],
    ["M7", 101.280, 53.600],
    ["M7", 101.280, 77.600],
    ["M7", 101.280, 79.600],
    ["M7", 101.280, 81.600],
    ["M7", 101.280, 83.600],
    ["M7", 101.280, 85.600],
    ["M7", 101.280, 87.600],
    ["M7", 101.280, 89.600],
    ["M7", 101.280, 91.600],
    ["M7", 101.280, 93.600],
    ["M7", 101.280, 117.600],
    ["M7", 101.280, 119.600],
    ["M7", 101.280, 121.600],
    ["M7", 101.280, 123.600],
    ["M7", 101.280, 125.600],
    ["M7", 101.280, 127.600],
    ["M7", 101.280, 129.600],
    ["M7", 101.280, 131.600],
    ["M7", 101.280, 133.600],
    ["M7", 106.680, 1.600],
    ["M7", 106.680, 3.600],
    ["M7", 106.680, 5.600],
    ["M7", 106.680, 7.600],
    ["M7", 106.680, 9.600],
    ["M7", 106.680, 11.600],
    ["M7", 106.680, 13.600],
    ["M7", 106.680, 37.600],
    ["M7", 106.680, 39.600],
    ["M7", 106.680, 41.600],
    ["M7", 106.680, 43.600],
    ["M7", 106.680, 45.600],
    ["M7", 106.680, 47.600],
    ["M7", 106.680, 49.600],
    ["M7", 106.680, 51.600],
    ["M7", 106.680, 53.600],
    ["M7", 106.680, 77.600],
    ["M7", 106.680, 79.600],
    ["M7", 106.680, 81.600],
    ["M7", 106.680, 83.600],
    ["M7", 106.680, 85.600],
    ["M7", 106.680, 87.600],
    ["M7", 106.680, 89.600],
    ["M7", 106.680, 91.600],
    ["M7", 106.680, 93.600],
    ["M7", 106.680, 117.600],
    ["M7", 106.680, 119.600],
    ["M7", 106.680, 121.600],
    ["M7", 106.680, 123.600],
    ["M7", 106.680, 125.600],
    ["M7", 106.680, 127.600],
    ["M7", 106.680, 129.600],
    ["M7", 106.680, 131.600],
    ["M7", 106.680, 133.600],
    ["M7", 112.080, 1.600],
    ["M7", 112.080, 3.600],
    ["M7", 112.080, 5.600],
    ["M7", 112.080, 7.600],
    ["M7", 112.080, 9.600],
    ["M7", 112.080, 11.600],
    ["M7", 112.080, 13.600],
    ["M7", 112.080, 37.600],
    ["M7", 112.080, 39.600],
    ["M7", 112.080, 41.600],
    ["M7", 112.080, 43.600],
    ["M7", 112.080, 45.600],
    ["M7", 112.080, 47.600],
    ["M7", 112.080, 49.600],
    ["M7", 112.080, 51.600],
    ["M7", 112.080, 53.600],
    ["M7", 112.080, 77.600],
    ["M7", 112.080, 79.600],
    ["M7", 112.080, 81.600],
    ["M7", 112.080, 83.600],
    ["M7", 112.080, 85.600],
    ["M7", 112.080, 87.600],
    ["M7", 112.080, 89.600],
    ["M7", 112.080, 91.600],
    ["M7", 112.080, 93.600],
    ["M7", 112.080, 117.600],
    ["M7", 112.080, 119.600],
    ["M7", 112.080, 121.600],
    ["M7", 112.080, 123.600],
    ["M7", 112.080, 125.600],
    ["M7", 112.080, 127.600],
    ["M7", 112.080, 129.600],
    ["M7", 112.080, 131.600],
    ["M7", 112.080, 133.600],
    ["M7", 139.080, 1.600],
    ["M7", 139.080, 3.600],
    ["M7", 139.080, 5.600],
    ["M7", 139.080, 7.600],
    ["M7", 139.080, 9.600],
    ["M7", 139.080, 11.600],
    ["M7", 139.080, 13.600],
    ["M7", 139.080, 37.600],
    ["M7", 139.080, 39.600],
    ["M7", 139.080, 41.600],
    ["M7", 139.080, 43.600],
    ["M7", 139.080, 45.600],
    ["M7", 139.080, 47.600],
    ["M7", 139.080, 49.600],
    ["M7", 139.080, 51.600],
    ["M7", 139.080, 53.600],
    ["M7", 139.080, 77.600],
    ["M7", 139.080, 79.600],
    ["M7", 139.080, 81.600],
    ["M7", 139.080, 83.600],
    ["M7", 139.080, 85.600],
    ["M7", 139.080, 87.600],
    ["M7", 139.080, 89.600],
    ["M7", 139.080, 91.600],
    ["M7", 139.080, 93.600],
    ["M7", 139.080, 117.600],
    ["M7", 139.080, 119.600],
    ["M7", 139.080, 121.600],
    ["M7", 139.080, 123.600],
    ["M7", 139.080, 125.600],
    ["M7", 139.080, 127.600],
    ["M7", 139.080, 129.600],
    ["M7", 139.080, 131.600],
    ["M7", 139.080, 133.600],
    ["M7", 144.480, 1.600],
    ["M7", 144.480, 3.600],
    ["M7", 144.480, 5.600],
    ["M7", 144.480, 7.600],
    ["M7", 144.480, 9.600],
    ["M7", 144.480, 11.600],
    ["M7", 144.480, 13.600],
    ["M7", 144.480, 37.600],
    ["M7", 144.480, 39.600],
    ["M7", 144.480, 41.600],
    ["M7", 144.480, 43.600],
    ["M7", 144.480, 45.600],
    ["M7", 144.480, 47.600],
    ["M7", 144.480, 49.600],
    ["M7", 144.480, 51.600],
    ["M7", 144.480, 53.600],
    ["M7", 144.480, 77.600],
    ["M7", 144.480, 79.600],
    ["M7", 144.480, 81.600],
    ["M7", 144.480, 83.600],
    ["M7", 144.480, 85.600],
    ["M7", 144.480, 87.600],
    ["M7", 144.480, 89.600],
    ["M7", 144.480, 91.600],
    ["M7", 144.480, 93.600],
    ["M7", 144.480, 117.600],
    ["M7", 144.480, 119.600],
    ["M7", 144.480, 121.600],
    ["M7", 144.480, 123.600],
    ["M7", 144.480, 125.600],
    ["M7", 144.480, 127.600],
    ["M7", 144.480, 129.600],
    ["M7", 144.480, 131.600],
    ["M7", 144.480, 133.600],
    ["M7", 149.880, 1.600],
    ["M7", 149.880, 3.600],
    ["M7", 149.880, 5.600],
    ["M7", 149.880, 7.600],
    ["M7", 149.880, 9.600],
    ["M7", 149.880, 11.600],
    ["M7", 149.880, 13.600],
    ["M7", 149.880, 37.600],
    ["M7", 149.880, 39.600],
    ["M7", 149.880, 41.600],
    ["M7", 149.880, 43.600],
    ["M7", 149.880, 45.600],
    ["M7", 149.880, 47.600],
    ["M7", 149.880, 49.600],
    ["M7", 149.880, 51.600],
    ["M7", 149.880, 53.600],
    ["M7", 149.880, 77.600],
    ["M7", 149.880, 79.600],
    ["M7", 149.880, 81.600],
    ["M7", 149.880, 83.600],
    ["M7", 149.880, 85.600],
    ["M7", 149.880, 87.600],
    ["M7", 149.880, 89.600],
    ["M7", 149.880, 91.600],
    ["M7", 149.880, 93.600],
    ["M7", 149.880, 117.600],
    ["M7", 149.880, 119.600],
    ["M7", 149.880, 121.600],
    ["M7", 149.880, 123.600],
    ["M7", 149.880, 125.600],
    ["M7", 149.880, 127.600],
    ["M7", 149.880, 129.600],
    ["M7", 149.880, 131.600],
    ["M7", 149.880, 133.600],
    ["M7", 182.280, 1.600],
    ["M7", 182.280, 3.600],
    ["M7", 182.280, 5.600],
    ["M7", 182.280, 7.600],
    ["M7", 182.280, 9.600],
    ["M7", 182.280, 11.600],
    ["M7", 182.280, 13.600],
    ["M7", 182.280, 37.600],
    ["M7", 182.280, 39.600],
    ["M7", 182.280, 41.600],
    ["M7", 182.280, 43.600],
    ["M7", 182.280, 45.600],
    ["M7", 182.280, 47.600],
    ["M7", 182.280, 49.600],
    ["M7", 182.280, 51.600],
    ["M7", 182.280, 53.600],
    ["M7", 182.280, 77.600],
    ["M7", 182.280, 79.600],
    ["M7", 182.280, 81.600],
    ["M7", 182.280, 83.600],
    ["M7", 182.280, 85.600],
    ["M7", 182.280, 87.600],
    ["M7", 182.280, 89.600],
    ["M7", 182.280, 91.600],
    ["M7", 182.280, 93.600],
    ["M7", 182.280, 117.600],
    ["M7", 182.280, 119.600],
    ["M7", 182.280, 121.600],
    ["M7", 182.280, 123.600],
    ["M7", 182.280, 125.600],
    ["M7", 182.280, 127.600],
    ["M7", 182.280, 129.600],
    ["M7", 182.280, 131.600],
    ["M7", 182.280, 133.600],
    ["M7", 187.680, 1.600],
    ["M7", 187.680, 3.600],
    ["M7", 187.680, 5.600],
    ["M7", 187.680, 7.600],
    ["M7", 187.680, 9.600],
    ["M7", 187.680, 11.600],
    ["M7", 187.680, 13.600],
    ["M7", 187.680, 37.600],
    ["M7", 187.680, 39.600],
    ["M7", 187.680, 41.600],
    ["M7", 187.680, 43.600],
    ["M7", 187.680, 45.600],
    ["M7", 187.680, 47.600],
    ["M7", 187.680, 49.600],
    ["M7", 187.680, 51.600],
    ["M7", 187.680, 53.600],
    ["M7", 187.680, 77.600],
    ["M7", 187.680, 79.600],
    ["M7", 187.680, 81.600],
    ["M7", 187.680, 83.600],
    ["M7", 187.680, 85.600],
    ["M7", 187.680, 87.600],
    ["M7", 187.680, 89.600],
    ["M7", 187.680, 91.600],
    ["M7", 187.680, 93.600],
    ["M7", 187.680, 117.600],
    ["M7", 187.680, 119.600],
    ["M7", 187.680, 121.600],
    ["M7", 187.680, 123.600],
    ["M7", 187.680, 125.600],
    ["M7", 187.680, 127.600],
    ["M7", 187.680, 129.600],
    ["M7", 187.680, 131.600],
    ["M7", 187.680, 133.600],
    ["M7", 193.080, 1.600],
    ["M7", 193.080, 3.600],
    ["M7", 193.080, 5.600],
    ["M7", 193.080, 7.600],
    ["M7", 193.080, 9.600],
    ["M7", 193.080, 11.600],
    ["M7", 193.080, 13.600],
    ["M7", 193.080, 37.600],
    ["M7", 193.080, 39.600],
    ["M7", 193.080, 41.600],
    ["M7", 193.080, 43.600],
    ["M7", 193.080, 45.600],
    ["M7", 193.080, 47.600],
    ["M7", 193.080, 49.600],
    ["M7", 193.080, 51.600],
    ["M7", 193.080, 53.600],
    ["M7", 193.080, 77.600],
    ["M7", 193.080, 79.600],
    ["M7", 193.080, 81.600],
    ["M7", 193.080, 83.600],
    ["M7", 193.080, 85.600],
    ["M7", 193.080, 87.600],
    ["M7", 193.080, 89.600],
    ["M7", 193.080, 91.600],
    ["M7", 193.080, 93.600],
    ["M7", 193.080, 117.600],
    ["M7", 193.080, 119.600],
    ["M7", 193.080, 121.600],
    ["M7", 193.080, 123.600],
    ["M7", 193.080, 125.600],
    ["M7", 193.080, 127.600],
    ["M7", 193.080, 129.600],
    ["M7", 193.080, 131.600],
    ["M7", 193.080, 133.600],
    ["M7", 220.080, 1.600],
    ["M7", 220.080, 3.600],
    ["M7", 220.080, 5.600],
    ["M7", 220.080, 7.600],
    ["M7", 220.080, 9.600],
    ["M7", 220.080, 11.600],
    ["M7", 220.080, 13.600],
    ["M7", 220.080, 37.600],
    ["M7", 220.080, 39.600],
    ["M7", 220.080, 41.600],
    ["M7", 220.080, 43.600],
    ["M7", 220.080, 45.600],
    ["M7", 220.080, 47.600],
    ["M7", 220.080, 49.600],
    ["M7", 220.080, 51.600],
    ["M7", 220.080, 53.600],
    ["M7", 220.080, 77.600],
    ["M7", 220.080, 79.600],
    ["M7", 220.080, 81.600],
    ["M7", 220.080, 83.600],
    ["M7", 220.080, 85.600],
    ["M7", 220.080, 87.600],
    ["M7", 220.080, 89.600],
    ["M7", 220.080, 91.600],
    ["M7", 220.080, 93.600],
    ["M7", 220.080, 117.600],
    ["M7", 220.080, 119.600],
    ["M7", 220.080, 121.600],
    ["M7", 220.080, 123.600],
    ["M7", 220.080, 125.600],
    ["M7", 220.080, 127.600],
    ["M7", 220.080, 129.600],
    ["M7", 220.080, 131.600],
    ["M7", 220.080, 133.600],
    ["M7", 225.480, 1.600],
    ["M7", 225.480, 3.600],
    ["M7", 225.480, 5.600],
    ["M7", 225.480, 7.600],
    ["M7", 225.480, 9.600],
    ["M7", 225.480, 11.600],
    ["M7", 225.480, 13.600],
    ["M7", 225.480, 37.600],
    ["M7", 225.480, 39.600],
    ["M7", 225.480, 41.600],
    ["M7", 225.480, 43.600],
    ["M7", 225.480, 45.600],
    ["M7", 225.480, 47.600],
    ["M7", 225.480, 49.600],
    ["M7", 225.480, 51.600],
    ["M7", 225.480, 53.600],
    ["M7", 225.480, 77.600],
    ["M7", 225.480, 79.600],
    ["M7", 225.480, 81.600],
    ["M7", 225.480, 83.600],
    ["M7", 225.480, 85.600],
    ["M7", 225.480, 87.600],
    ["M7", 225.480, 89.600],
    ["M7", 225.480, 91.600],
    ["M7", 225.480, 93.600],
    ["M7", 225.480, 117.600],
    ["M7", 225.480, 119.600],
    ["M7", 225.480, 121.600],
    ["M7", 225.480, 123.600],
    ["M7", 225.480, 125.600],
    ["M7", 225.480, 127.600],
    ["M7", 225.480, 129.600],
    ["M7", 225.480, 131.600],
    ["M7", 225.480, 133.600],
    ["M7", 230.880, 1.600],
    ["M7", 230.880, 3.600],
    ["M7", 230.880, 5.600],
    ["M7", 230.880, 7.600],
    ["M7", 230.880, 9.600],
    ["M7", 230.880, 11.600],
    ["M7", 230.880, 13.600],
    ["M7", 230.880, 37.600],
    ["M7", 230.880, 39.600],
    ["M7", 230.880, 41.600],
    ["M7", 230.880, 43.600],
    ["M7", 230.880, 45.600],
    ["M7", 230.880, 47.600],
    ["M7", 230.880, 49.600],
    ["M7", 230.880, 51.600],
    ["M7", 230.880, 53.600],
    ["M7", 230.880, 77.600],
    ["M7", 230.880, 79.600],
    ["M7", 230.880, 81.600],
    ["M7", 230.880, 83.600],
    ["M7", 230.880, 85.600],
    ["M7", 230.880, 87.600],
    ["M7", 230.880, 89.600],
    ["M7", 230.880, 91.600],
    ["M7", 230.880, 93.600],
    ["M7", 230.880, 117.600],
    ["M7", 230.880, 119.600],
    ["M7", 230.880, 121.600],
    ["M7", 230.880, 123.600],
    ["M7", 230.880, 125.600],
    ["M7", 230.880, 127.600],
    ["M7", 230.880, 129.600],
    ["M7", 230.880, 131.600],
    ["M7", 230.880, 133.600],
    ["M7", 257.880, 1.600],
    ["M7", 257.880, 3.600],
    ["M7", 257.880, 5.600],
    ["M7", 257.880, 7.600],
    ["M7", 257.880, 9.600],
    ["M7", 257.880, 11.600],
    ["M7", 257.880, 13.600],
    ["M7", 257.880, 37.600],
    ["M7", 257.880, 39.600],
    ["M7", 257.880, 41.600],
    ["M7", 257.880, 43.600],
    ["M7", 257.880, 45.600],
    ["M7", 257.880, 47.600],
    ["M7", 257.880, 49.600],
    ["M7", 257.880, 51.600],
    ["M7", 257.880, 53.600],
    ["M7", 257.880, 77.600],
    ["M7", 257.880, 79.600],
    ["M7", 257.880, 81.600],
    ["M7", 257.880, 83.600],
    ["M7", 257.880, 85.600],
    ["M7", 257.880, 87.600],
    ["M7", 257.880, 89.600],
    ["M7", 257.880, 91.600],
    ["M7", 257.880, 93.600],
    ["M7", 257.880, 117.600],
    ["M7", 257.880, 119.600],
    ["M7", 257.880, 121.600],
    ["M7", 257.880, 123.600],
    ["M7", 257.880, 125.600],
    ["M7", 257.880, 127.600],
    ["M7", 257.880, 129.600],
    ["M7", 257.880, 131.600],
    ["M7", 257.880, 133.600],
    ["M7", 263.280, 1.600],
    ["M7", 263.280, 3.600],
    ["M7", 263.280, 5.600],
    ["M7", 263.280, 7.600],
    ["M7", 263.280, 9.600],
    ["M7", 263.280, 11.600],
    ["M7", 263.280, 13.600],
    ["M7", 263.280, 37.600],
    ["M7", 263.280, 39.600],
    ["M7", 263.280, 41.600],
    ["M7", 263.280, 43.600],
    ["M7", 263.280, 45.600],
    ["M7", 263.280, 47.600],
    ["M7", 263.280, 49.600],
    ["M7", 263.280, 51.600],
    ["M7", 263.280, 53.600],
    ["M7", 263.280, 77.600],
    ["M7", 263.280, 79.600],
    ["M7", 263.280, 81.600],
    ["M7", 263.280, 83.600],
    ["M7", 263.280, 85.600],
    ["M7", 263.280, 87.600],
    ["M7", 263.280, 89.600],
    ["M7", 263.280, 91.600],
    ["M7", 263.280, 93.600],
    ["M7", 263.280, 117.600],
    ["M7", 263.280, 119.600],
    ["M7", 263.280, 121.600],
    ["M7", 263.280, 123.600],
    ["M7", 263.280, 125.600],
    ["M7", 263.280, 127.600],
    ["M7", 263.280, 129.600],
    ["M7", 263.280, 131.600],
    ["M7", 263.280, 133.600],
    ["M7", 268.680, 1.600],
    ["M7", 268.680, 3.600],
    ["M7", 268.680, 5.600],
    ["M7", 268.680, 7.600],
    ["M7", 268.680, 9.600],
    ["M7", 268.680, 11.600],
    ["M7", 268.680, 13.600],
    ["M7", 268.680, 37.600],
    ["M7", 268.680, 39.600],
    ["M7", 268.680, 41.600],
    ["M7", 268.680, 43.600],
    ["M7", 268.680, 45.600],
    ["M7", 268.680, 47.600],
    ["M7", 268.680, 49.600],
    ["M7", 268.680, 51.600],
    ["M7", 268.680, 53.600],
    ["M7", 268.680, 77.600],
    ["M7", 268.680, 79.600],
    ["M7", 268.680, 81.600],
    ["M7", 268.680, 83.600],
    ["M7", 268.680, 85.600],
    ["M7", 268.680, 87.600],
    ["M7", 268.680, 89.600],
    ["M7", 268.680, 91.600],
    ["M7", 268.680, 93.600],
    ["M7", 268.680, 117.600],
    ["M7", 268.680, 119.600],
    ["M7", 268.680, 121.600],
    ["M7", 268.680, 123.600],
    ["M7", 268.680, 125.600],
    ["M7", 268.680, 127.600],
    ["M7", 268.680, 129.600],
    ["M7", 268.680, 131.600],
    ["M7", 268.680, 133.600],
]
