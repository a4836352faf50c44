#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_palmas_model.py
# Known-answer tests of the route model
# ------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from palmas_model import CASES, Config, Entry, check, route, route_word, table_entry  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ------------------------------------------------------------------
# Worked cases
# ------------------------------------------------------------------

ORIGIN = Config(dim=(2, 2, 2), coord=(0, 0, 0), twist=(1, 0), patch=(0, 0, 0), dateline=0b001)
TWIST_TWO = Config(dim=(2, 2, 2), coord=(0, 0, 0), twist=(2, 0), patch=(0, 0, 0), dateline=0b111)
Z_ONLY = Config(dim=(0, 0, 2), coord=(0, 0, 0), twist=(0, 0), patch=(0, 0, 0), dateline=0b100)
Y_TWIST = Config(dim=(0, 2, 2), coord=(0, 0, 0), twist=(0, 1), patch=(0, 0, 0), dateline=0b010)

# Each row: configuration, group, local bit, expected (port, class, invalid).
# The comment gives the hop costs worked by hand.
KNOWN_ROUTES = [
    # x 3: direct +X 3 hops + Y 1, wrap -X 1 hop + Y ring(1+1) 2
    (ORIGIN, 7, 0, (1, 1, 0)),
    # x 2: direct 2 hops + Y 0, wrap 2 hops + Y ring(1) 1
    (ORIGIN, 2, 0, (0, 0, 0)),
    # x 1: direct 1 hop
    (ORIGIN, 1, 1, (0, 0, 0)),
    # x 3, y 0, twist 2: direct 3 + 0, wrap 1 + ring(2) 2, tie goes direct
    (TWIST_TWO, 3, 0, (0, 0, 0)),
    # x 3, y 2, twist 2: direct 3 + 2, wrap -X 1 + ring(2+2) 0
    (TWIST_TWO, 3 | (2 << 2), 0, (1, 1, 0)),
    # own group goes to port 6 or 7 by the local bit
    (ORIGIN, 0, 0, (6, 0, 0)),
    (ORIGIN, 0, 1, (7, 0, 0)),
    # group 64 lies outside a 4 x 4 x 4 slice
    (ORIGIN, 64, 1, (6, 0, 1)),
    # z 2 of 4: tie goes direct +Z
    (Z_ONLY, 2, 0, (4, 0, 0)),
    # z 3 of 4: wrap -Z is 1 hop, class from dateline bit 2
    (Z_ONLY, 3, 0, (5, 1, 0)),
    # y 3, z 0, twist 1: direct +Y 3 + 0, wrap -Y 1 + ring(0+1) 1
    (Y_TWIST, 3, 0, (3, 1, 0)),
    # y 3, z 3, twist 1: direct 3 + ring(3) 1, wrap 1 + ring(3+1) 0
    (Y_TWIST, 3 | (3 << 2), 0, (3, 1, 0)),
    # y 1, z 3: direct +Y 1 + ring(3) 1, wrap 3 + ring(3+1) 0
    (Y_TWIST, 1 | (3 << 2), 0, (2, 0, 0)),
    # case a, group 0: entry (1, 0, 3), own (1, 2, 3), -Y direct 2 + 0, wrap 2 + ring(-3) 1
    (CASES["a"], 0, 0, (3, 0, 0)),
]

KNOWN_ENTRIES = [
    # patch rotates each ring, twists are taken mod the ring size
    (Config(dim=(2, 2, 2), coord=(0, 0, 0), twist=(7, 9), patch=(1, 2, 3), dateline=0b111),
     0x3F, Entry(x=0, y=1, z=2, twist_y=3, twist_z=1, dateline=0b111, valid=1)),
    # a ring of one chip drops its dateline bit
    (Config(dim=(3, 0, 4), coord=(0, 0, 0), twist=(7, 9), patch=(0, 0, 0), dateline=0b111),
     0x85, Entry(x=5, y=0, z=0, twist_y=0, twist_z=9, dateline=0b101, valid=0)),
    # group bits above bit 7 read as 0
    (Config(dim=(4, 4, 4), coord=(0, 0, 0), twist=(0, 0), patch=(0, 0, 1), dateline=0),
     0xFF, Entry(x=15, y=15, z=1, twist_y=0, twist_z=0, dateline=0, valid=1)),
]


def route_mismatches(rows):
    found = []
    for config, group, local, expected in rows:
        got = route(table_entry(group, config), config, local)
        if got != expected:
            found.append((group, local, expected, got))
    return found


class RouteModelTest(unittest.TestCase):

    def test_known_routes(self):
        self.assertEqual(route_mismatches(KNOWN_ROUTES), [])

    def test_wrong_expectation_is_caught(self):
        config, group, local, (port, dateline_class, invalid) = KNOWN_ROUTES[0]
        wrong = [(config, group, local, (port ^ 1, dateline_class, invalid))]
        self.assertEqual(len(route_mismatches(wrong)), 1)

    def test_known_entries(self):
        for config, group, expected in KNOWN_ENTRIES:
            self.assertEqual(table_entry(group, config), expected)

    def test_entry_word_round_trip(self):
        for config in CASES.values():
            for group in range(256):
                entry = table_entry(group, config)
                self.assertEqual(Entry.from_word(entry.word()), entry)
                self.assertEqual(entry.word() >> 24, 0)

    def test_route_word_packing(self):
        word = route_word(7, 0, ORIGIN)
        self.assertEqual(word & 0x7, 1)
        self.assertEqual((word >> 3) & 1, 1)
        self.assertEqual((word >> 4) & 1, 0)
        self.assertEqual(word >> 8, table_entry(7, ORIGIN).word())

    def test_routes_take_the_first_unmatched_dimension(self):
        for config in CASES.values():
            for group in range(256):
                entry = table_entry(group, config)
                port, _, invalid = route(entry, config, 0)
                if invalid:
                    continue
                if entry.x != config.coord[0]:
                    self.assertIn(port, (0, 1))
                elif entry.y != config.coord[1]:
                    self.assertIn(port, (2, 3))
                elif entry.z != config.coord[2]:
                    self.assertIn(port, (4, 5))
                else:
                    self.assertEqual(port, 6)

    def test_generated_files_are_current(self):
        self.assertEqual(check(CASES_DIR), 0)

    def test_case_families_share_lookup_registers(self):
        families = {}
        for name, config in CASES.items():
            key = name[0]
            shared = (config.dim, config.coord, config.twist)
            families.setdefault(key, shared)
            self.assertEqual(families[key], shared, name)


if __name__ == "__main__":
    unittest.main()
