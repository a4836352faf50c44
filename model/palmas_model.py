#!/usr/bin/env python3
# ------------------------------------------------------------------
# palmas_model.py
# Reference model of route table entries and routes
# ------------------------------------------------------------------

import argparse
import filecmp
import os
import sys
import tempfile
from dataclasses import dataclass

# ------------------------------------------------------------------
# Ports and entry fields
# ------------------------------------------------------------------

PORT_XP     = 0
PORT_XM     = 1
PORT_YP     = 2
PORT_YM     = 3
PORT_ZP     = 4
PORT_ZM     = 5
PORT_LOCAL0 = 6
PORT_LOCAL1 = 7

GROUPS           = 256
HEADER_WORDS     = 16
GENERATE_COMMAND = "python3 model/palmas_model.py generate tests/cases"


@dataclass(frozen=True)
class Config:
    dim: tuple          # log2 ring sizes (bx, by, bz)
    coord: tuple        # own coordinates (mx, my, mz)
    twist: tuple        # (Y shift on an X wrap, Z shift on a Y wrap)
    patch: tuple        # ring rotations (px, py, pz)
    dateline: int       # enable bits for X, Y, Z

    def sizes(self):
        return tuple(1 << b for b in self.dim)

    def registers(self):
        bx, by, bz = self.dim
        mx, my, mz = self.coord
        ty, tz = self.twist
        px, py, pz = self.patch
        return {
            "DIM": bx | (by << 4) | (bz << 8),
            "COORD": mx | (my << 4) | (mz << 8),
            "TWIST": ty | (tz << 4),
            "PATCH": px | (py << 4) | (pz << 8),
            "DATELINE": self.dateline & 0x7,
        }


@dataclass(frozen=True)
class Entry:
    x: int
    y: int
    z: int
    twist_y: int
    twist_z: int
    dateline: int
    valid: int

    def word(self):
        return (self.x
                | (self.y << 4)
                | (self.z << 8)
                | (self.twist_y << 12)
                | (self.twist_z << 16)
                | (self.dateline << 20)
                | (self.valid << 23))

    @staticmethod
    def from_word(word):
        return Entry(x=word & 0xF,
                     y=(word >> 4) & 0xF,
                     z=(word >> 8) & 0xF,
                     twist_y=(word >> 12) & 0xF,
                     twist_z=(word >> 16) & 0xF,
                     dateline=(word >> 20) & 0x7,
                     valid=(word >> 23) & 1)


# ------------------------------------------------------------------
# Table entry of a rebuild
# ------------------------------------------------------------------

def bits(value, low, count):
    return (value >> low) & ((1 << count) - 1)


def table_entry(group, config):
    bx, by, bz = config.dim
    kx, ky, kz = config.sizes()
    px, py, pz = config.patch
    ty, tz = config.twist

    group &= 0xFF
    lx = bits(group, 0, bx)
    ly = bits(group, bx, by)
    lz = bits(group, bx + by, bz)

    dateline = 0
    for d, k in enumerate((kx, ky, kz)):
        if k > 1 and (config.dateline >> d) & 1:
            dateline |= 1 << d

    return Entry(x=(lx + px) % kx,
                 y=(ly + py) % ky,
                 z=(lz + pz) % kz,
                 twist_y=ty % ky,
                 twist_z=tz % kz,
                 dateline=dateline,
                 valid=1 if group < (1 << (bx + by + bz)) else 0)


# ------------------------------------------------------------------
# Route compute
# ------------------------------------------------------------------

def ring(a, k):
    a %= k
    return min(a, k - a)


def step_with_twist(target, own, k, twist, next_target, next_own, next_k):
    hops = abs(target - own)
    direct_plus = target > own
    shift = twist if not direct_plus else -twist
    direct_cost = hops + ring(next_target - next_own, next_k)
    wrap_cost = (k - hops) + ring(next_target - next_own - shift, next_k)
    if wrap_cost < direct_cost:
        return (not direct_plus), True
    return direct_plus, False


def route(entry, config, local):
    kx, ky, kz = config.sizes()
    mx, my, mz = config.coord

    if not entry.valid:
        return PORT_LOCAL0, 0, 1

    if entry.x != mx:
        plus, wrap = step_with_twist(entry.x, mx, kx, entry.twist_y, entry.y, my, ky)
        port = PORT_XP if plus else PORT_XM
        return port, (entry.dateline & 1) if wrap else 0, 0

    if entry.y != my:
        plus, wrap = step_with_twist(entry.y, my, ky, entry.twist_z, entry.z, mz, kz)
        port = PORT_YP if plus else PORT_YM
        return port, ((entry.dateline >> 1) & 1) if wrap else 0, 0

    if entry.z != mz:
        hops = abs(entry.z - mz)
        direct_plus = entry.z > mz
        wrap = (kz - hops) < hops
        plus = (not direct_plus) if wrap else direct_plus
        port = PORT_ZP if plus else PORT_ZM
        return port, ((entry.dateline >> 2) & 1) if wrap else 0, 0

    return (PORT_LOCAL1 if local else PORT_LOCAL0), 0, 0


def route_word(group, local, config):
    entry = table_entry(group, config)
    port, dateline_class, invalid = route(entry, config, local)
    return (port
            | (dateline_class << 3)
            | (invalid << 4)
            | ((entry.word() & 0xFFFFFF) << 8))


# ------------------------------------------------------------------
# Table configurations of the testbench
# ------------------------------------------------------------------

# Cases of one family share DIM, COORD and TWIST, so that both
# tables of a run can be routed with one set of registers.
CASES = {
    # 4 x 4 x 4, 64 groups
    "a": Config(dim=(2, 2, 2), coord=(1, 2, 3), twist=(1, 3), patch=(1, 0, 3), dateline=0b101),
    "b": Config(dim=(2, 2, 2), coord=(1, 2, 3), twist=(1, 3), patch=(3, 2, 1), dateline=0b011),
    "c": Config(dim=(2, 2, 2), coord=(1, 2, 3), twist=(1, 3), patch=(2, 3, 0), dateline=0b110),
    # 16 x 4 x 4, every group valid
    "d0": Config(dim=(4, 2, 2), coord=(9, 1, 2), twist=(3, 1), patch=(5, 1, 2), dateline=0b111),
    "d1": Config(dim=(4, 2, 2), coord=(9, 1, 2), twist=(3, 1), patch=(12, 3, 0), dateline=0b010),
    # 8 x 1 x 16, 128 groups, a ring of one chip
    "e0": Config(dim=(3, 0, 4), coord=(5, 0, 11), twist=(7, 9), patch=(6, 3, 13), dateline=0b111),
    "e1": Config(dim=(3, 0, 4), coord=(5, 0, 11), twist=(7, 9), patch=(1, 0, 4), dateline=0b101),
    # 16 x 16 x 16, group bits above bit 7 read as 0
    "f0": Config(dim=(4, 4, 4), coord=(15, 0, 7), twist=(9, 14), patch=(2, 11, 5), dateline=0b111),
    "f1": Config(dim=(4, 4, 4), coord=(15, 0, 7), twist=(9, 14), patch=(8, 4, 15), dateline=0b011),
    # 2 x 2 x 2, every ring ties
    "g0": Config(dim=(1, 1, 1), coord=(1, 0, 1), twist=(1, 1), patch=(1, 1, 0), dateline=0b111),
    "g1": Config(dim=(1, 1, 1), coord=(1, 0, 1), twist=(1, 1), patch=(0, 1, 1), dateline=0b001),
}


# ------------------------------------------------------------------
# Generated files
# ------------------------------------------------------------------

def case_text(name, config):
    registers = config.registers()
    lines = [
        "// ------------------------------------------------------------------",
        f"// route_{name}.hex",
        f"// Generated expected routes of table configuration {name}",
        "// ------------------------------------------------------------------",
        f'// Written by "{GENERATE_COMMAND}", do not edit.',
        "// Words 0 to 4 hold DIM, COORD, TWIST, PATCH and DATELINE.",
        "// Word 16 + 256 * local + group holds [2:0] port, [3] class,",
        "// [4] invalid entry and [31:8] table entry bits 23 to 0.",
    ]
    header = [registers[key] for key in ("DIM", "COORD", "TWIST", "PATCH", "DATELINE")]
    header += [0] * (HEADER_WORDS - len(header))
    lines += [f"{word:08x}" for word in header]
    for local in (0, 1):
        for group in range(GROUPS):
            lines.append(f"{route_word(group, local, config):08x}")
    return "\n".join(lines) + "\n"


def generate(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    for name, config in CASES.items():
        with open(os.path.join(out_dir, f"route_{name}.hex"), "w") as handle:
            handle.write(case_text(name, config))


def check(out_dir):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        stale = [name for name in sorted(os.listdir(scratch))
                 if not os.path.exists(os.path.join(out_dir, name))
                 or not filecmp.cmp(os.path.join(scratch, name), os.path.join(out_dir, name), shallow=False)]
    for name in stale:
        print(f"stale or missing: {os.path.join(out_dir, name)}")
    return 1 if stale else 0


def main():
    parser = argparse.ArgumentParser(description="Palmas-RTR route model")
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("out_dir", nargs="?", default="tests/cases")
    arguments = parser.parse_args()
    if arguments.action == "generate":
        generate(arguments.out_dir)
        return 0
    return check(arguments.out_dir)


if __name__ == "__main__":
    sys.exit(main())
