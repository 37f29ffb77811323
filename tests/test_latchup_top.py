"""The LU.c stand-in check (scripts/latchup_top.py) on small layouts written here.

Each layout holds one p-channel device in an n-well whose n+ well tie abuts
its source, with one contact on the source side of the gate. The kit's rule
LU.c allows the abutted tie to reach 6 um beyond that contact: a 3 um tie
passes, and an 18 um tie without a contact of its own fails. The same holds
for LU.c1, with an n-channel device and its p+ substrate tie. A partition cell
named like the quadrant is left out however bad its contents, and a top
device that touches the partition's outline fails the split.
"""

import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "latchup_top.py"
DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"

ACTIV, GATPOLY, CONT, NSD, PSD, NWELL = (1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0)


def device(layout, cell, x, tie_length, tie_contact=False, substrate=False):
    """A PMOS in an n-well with an n+ tie abutting its source, or with substrate, an NMOS with a p+ tie."""
    import klayout.db as db

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x + x1, y1, x + x2, y2))

    tie_end = 2.0 + tie_length
    box(ACTIV, 0.0, 0.0, tie_end, 1.0)
    if substrate:
        box(NSD, -0.3, -0.3, 2.0, 1.3)
        box(PSD, 2.0, -0.3, tie_end + 0.3, 1.3)
    else:
        box(NWELL, -1.0, -1.0, tie_end + 1.0, 2.0)
        box(PSD, -0.3, -0.3, 2.0, 1.3)
        box(NSD, 2.0, -0.3, tie_end + 0.3, 1.3)
    box(GATPOLY, 0.8, -0.3, 0.93, 1.3)
    box(CONT, 0.2, 0.42, 0.36, 0.58)
    box(CONT, 1.5, 0.42, 1.66, 0.58)
    if tie_contact:
        box(CONT, tie_end - 0.5, 0.42, tie_end - 0.34, 0.58)


def write(path, tie_length, partition_at=None, partition_bad=True, tie_contact=False, substrate=False, good_at=(), bad_at=()):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hze_top")
    device(layout, top, 0.0, tie_length, tie_contact, substrate)
    for x in good_at:
        device(layout, top, x, 3.0)
    for x in bad_at:
        device(layout, top, x, 18.0)
    if partition_at is not None:
        partition = layout.create_cell("hze_quadrant")
        device(layout, partition, 0.0, 18.0 if partition_bad else 3.0)
        partition.shapes(layout.layer(235, 0)).insert(db.DBox(-2.0, -2.0, 40.0, 5.0))
        top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(partition_at, 0.0)))
    layout.write(str(path))


class LatchupTop(unittest.TestCase):
    def test_the_kit_deck_is_there(self):
        self.assertTrue(DECK.is_file(), f"the kit's maximal deck is missing: {DECK}")

    def run_check(self, options=(), **layout):
        with tempfile.TemporaryDirectory() as folder:
            gds = Path(folder) / "case.gds"
            write(gds, **layout)
            run = subprocess.run([sys.executable, str(SCRIPT), str(gds), "--out", str(Path(folder) / "out"), *options],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
            return run.returncode, run.stdout

    def test_short_tie_passes(self):
        code, text = self.run_check(tie_length=3.0)
        self.assertEqual(code, 0, text)
        self.assertIn("LU.c: 0 markers in window cores", text)
        self.assertIn("latchup: PASS", text)

    def test_long_tie_fails(self):
        code, text = self.run_check(tie_length=18.0)
        self.assertEqual(code, 1, text)
        self.assertRegex(text, r"LU\.c: [1-9]\d* markers")

    def test_long_substrate_tie_fails(self):
        code, text = self.run_check(tie_length=18.0, substrate=True)
        self.assertEqual(code, 1, text)
        self.assertRegex(text, r"LU\.c1: [1-9]\d* markers")

    def test_short_substrate_tie_passes(self):
        code, text = self.run_check(tie_length=3.0, substrate=True)
        self.assertEqual(code, 0, text)

    def test_long_tie_with_its_own_contact_passes(self):
        code, text = self.run_check(tie_length=18.0, tie_contact=True)
        self.assertEqual(code, 0, text)

    def test_long_tie_in_a_later_window_fails(self):
        # windows of 50 um with 10 um margins, from the layout's left edge at
        # -1 um; the long tie's uncovered part, from about 118 to 130 um,
        # lies in the third window's core
        code, text = self.run_check(options=["--window", "50", "--border", "10"], tie_length=3.0,
                                    good_at=(200.0,), bad_at=(110.0,))
        self.assertEqual(code, 1, text)
        self.assertIn("windows: 5 of 50 um", text)
        self.assertIn("LU.c: 1 markers in window cores", text)

    def test_short_ties_in_windows_pass(self):
        code, text = self.run_check(options=["--window", "50", "--border", "10"], tie_length=3.0, good_at=(48.0, 100.0, 200.0))
        self.assertEqual(code, 0, text)

    def test_partition_is_left_out(self):
        code, text = self.run_check(tie_length=3.0, partition_at=100.0)
        self.assertEqual(code, 0, text)
        self.assertIn("left out: 1 instances of hze_quadrant", text)

    def test_top_device_touching_a_partition_fails(self):
        code, text = self.run_check(tie_length=3.0, partition_at=3.0, partition_bad=False)
        self.assertEqual(code, 1, text)
        self.assertIn("the split does not hold", text)


if __name__ == "__main__":
    unittest.main()
