"""The floorplan checker passes a sound quadrant, catches each planted fault, and lets a utilization miss stand only
while signoff/pending lists it."""
import json
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECKER = ROOT / "scripts" / "check_floorplan.py"
CONFIG = ROOT / "flow" / "hze_quadrant" / "config.mk"


def run(case, pending):
    return subprocess.run([sys.executable, str(CHECKER), str(case), str(CONFIG), f"--pending={pending}"],
                          capture_output=True, text=True)


class CheckFloorplan(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.base = pathlib.Path(self.folder.name)
        self.no_rows = self.base / "pending_empty"
        self.no_rows.write_text("")
        self.listed = self.base / "pending_listed"
        self.listed.write_text("starting_utilization     quadrant 55.8% in the frozen outline\n")

    def tearDown(self):
        self.folder.cleanup()

    def overfilled(self):
        facts = json.loads((ROOT / "tests" / "cases" / "floorplan_good.json").read_text())
        facts["logic_area"] *= 1.15
        facts["placed_area"] *= 1.15
        path = self.base / "floorplan_overfilled.json"
        path.write_text(json.dumps(facts))
        return path

    def test_sound_floorplan_passes(self):
        result = run(ROOT / "tests" / "cases" / "floorplan_good.json", self.no_rows)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("floorplan hze_quadrant: PASS", result.stdout)

    def test_listed_utilization_miss_stands(self):
        result = run(self.overfilled(), self.listed)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"LISTED: utilization \d+\.\d% is not 53% within 2 points "
                                        r"\(listed in signoff/pending as starting_utilization\)")
        self.assertIn("floorplan hze_quadrant: OPEN (1 listed)", result.stdout)

    def test_unlisted_utilization_miss_fails(self):
        result = run(self.overfilled(), self.no_rows)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"FAIL: utilization \d+\.\d% is not 53%")

    def test_row_without_a_miss_fails(self):
        result = run(ROOT / "tests" / "cases" / "floorplan_good.json", self.listed)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("signoff/pending lists starting_utilization, but utilization", result.stdout)

    def test_faults_are_caught(self):
        result = run(ROOT / "tests" / "cases" / "floorplan_bad.json", self.no_rows)
        self.assertEqual(result.returncode, 1, result.stdout)
        for symptom in ("utilization 63.5% is not 53%",
                        "south edge has its pins facing south, not north",
                        "lacks a keep-out",
                        "pins lie outside the north gap, first ['rst_n']",
                        "supply wires on ['TopMetal2']",
                        "1 flops without scan",
                        "ends on a synchronizer's first stage"):
            self.assertIn(symptom, result.stdout)


if __name__ == "__main__":
    unittest.main()
