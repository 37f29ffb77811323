"""The floorplan checker passes a sound quadrant and catches each planted fault."""
import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECKER = ROOT / "scripts" / "check_floorplan.py"
CONFIG = ROOT / "flow" / "hze_quadrant" / "config.mk"


def run(case):
    return subprocess.run([sys.executable, str(CHECKER), str(ROOT / "tests" / "cases" / case), str(CONFIG)],
                          capture_output=True, text=True)


class CheckFloorplan(unittest.TestCase):
    def test_sound_floorplan_passes(self):
        result = run("floorplan_good.json")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("floorplan hze_quadrant: PASS", result.stdout)

    def test_faults_are_caught(self):
        result = run("floorplan_bad.json")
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
