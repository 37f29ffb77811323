"""The GDS antenna check (scripts/antenna_gds.py) on small layouts written here.

Each layout holds one gate of 0.5 x 0.5 um (0.25 um2) whose poly runs to a
contact under a Metal1 plate. A plate of 10 x 10 um gives a ratio of 400
against the kit's 200 and fails. A plate of 4 x 4 um (64) passes. The big
plate also passes where a diffusion of 1 um2 sits under it through a
contact, and fails again where that diffusion is joined only by a Metal2
strap above, which the kit's deck counts as protection and this check does
not.
"""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "antenna_gds.py"
sys.path.insert(0, str(ROOT / "scripts"))
import antenna_gds  # noqa: E402

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def write(path, plate, diode=None):
    """A gate under a Metal1 plate of PLATE um; DIODE 'metal1' or 'metal2' joins a diffusion on that layer."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # transistor: active 0.5 wide, poly 0.5 long across it, then out to a contact
    box(ACTIV, 0.0, 0.0, 2.0, 0.5)
    box(GATPOLY, 0.75, -0.3, 1.25, 1.2)
    box(CONT, 0.92, 0.9, 1.08, 1.06)
    box(METAL1, 0.8, 0.8, 0.8 + plate, 0.8 + plate)
    if diode == "metal1":
        box(ACTIV, 3.0, 3.0, 4.0, 4.0)
        box(CONT, 3.42, 3.42, 3.58, 3.58)
    elif diode == "metal2":
        # diffusion far from the plate, with its own Metal1, joined by Metal2
        box(ACTIV, 20.0, 0.0, 21.0, 1.0)
        box(CONT, 20.42, 0.42, 20.58, 0.58)
        box(METAL1, 20.2, 0.2, 20.8, 0.8)
        box(VIA1, 20.4, 0.4, 20.6, 0.6)
        box(VIA1, 1.4, 1.4, 1.6, 1.6)
        box(METAL2, 1.2, 0.2, 20.8, 1.8)
    layout.write(str(path))


def run(path, out):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--top", "antenna_case", "--out", str(out),
                             "--threads", "1", "--timeout", "600"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Deck(unittest.TestCase):
    def test_changes_found_once(self):
        text = (antenna_gds.DECKS / "antenna.drc").read_text()
        strict = antenna_gds.strict_deck(text, antenna_gds.DECKS)
        self.assertIn('"d" => diode', strict)
        self.assertNotIn("area(d) > 0.16 ? 1 : 0", strict)

    def test_changed_deck_refused(self):
        text = (antenna_gds.DECKS / "antenna.drc").read_text().replace("{ var =>", "{ v =>")
        with self.assertRaises(ValueError):
            antenna_gds.strict_deck(text, antenna_gds.DECKS)


class Layouts(unittest.TestCase):
    def check(self, plate, diode, passes):
        with tempfile.TemporaryDirectory() as folder:
            gds = Path(folder) / "case.gds"
            write(gds, plate, diode)
            status, output = run(gds, Path(folder) / "out")
            verdict = "PASS" if passes else "FAIL"
            self.assertIn(f"antenna: {verdict} antenna_case", output, output)
            self.assertEqual(status, 0 if passes else 1, output)
            return output

    def test_big_plate_fails(self):
        output = self.check(10.0, None, False)
        self.assertIn("gate at (1.000, 0.250) um: Ant.b_Metal1 400", output)

    def test_small_plate_passes(self):
        self.check(4.0, None, True)

    def test_diode_on_metal1_passes(self):
        self.check(10.0, "metal1", True)

    def test_diode_only_on_metal2_fails(self):
        output = self.check(10.0, "metal2", False)
        self.assertIn("Ant.b_Metal1", output)

    def test_missing_gds_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            status, output = run(Path(folder) / "none.gds", Path(folder) / "out")
            self.assertEqual(status, 1)
            self.assertIn("no GDS", output)


if __name__ == "__main__":
    unittest.main()
