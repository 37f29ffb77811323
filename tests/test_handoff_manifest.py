"""The hand-off manifest lists every file with its hash and run and every step's result of make signoff, and fails on
a missing, empty or unlisted file or a missing or unreadable results table."""
import hashlib
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "handoff_manifest.py"
RESULTS = ("step\tresult\tdetail\n"
           "quadrant-signoff\topen\tSIGNOFF OPEN, its misses in signoff/pending, build/signoff/hze_quadrant\n"
           "flat-timing\tlisted\texit 1, a miss listed in signoff/pending as flat_timing\n"
           "idle-power\tfail\texit 1\n")


class Manifest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.base = pathlib.Path(self.folder.name)
        self.runs = self.base / "build"
        (self.runs / "signoff" / "layout").mkdir(parents=True)
        self.netlist = self.runs / "signoff" / "layout" / "final.v"
        self.netlist.write_text("module hze_quadrant (clk);\n  input clk;\nendmodule\n")
        self.sdc = ROOT / "constraints" / "hze_quadrant.func.sdc"
        self.out = self.base / "handoff"

    def tearDown(self):
        self.folder.cleanup()

    def run_list(self, rows, results=RESULTS):
        listing = self.base / "list.tsv"
        listing.write_text("".join("\t".join(str(field) for field in row) + "\n" for row in rows))
        table = self.base / "results.tsv"
        if results is not None:
            table.write_text(results)
        return subprocess.run([sys.executable, str(SCRIPT), "--list", str(listing), "--results", str(table),
                               "--out", str(self.out)], capture_output=True, text=True)

    def test_files_are_listed_with_hash_and_run(self):
        result = self.run_list([("hze_quadrant/hze_quadrant.v", self.netlist, self.runs / "signoff"),
                                ("hze_quadrant/hze_quadrant.func.sdc", self.sdc, "checkout")])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        lines = (self.out / "manifest.tsv").read_text().splitlines()
        self.assertRegex(lines[0], r"^# commit [0-9a-f]{40} \((clean|dirty, \d+ tracked files changed)\)$")
        digest = hashlib.sha256(self.netlist.read_bytes()).hexdigest()
        size = self.netlist.stat().st_size
        self.assertIn(f"hze_quadrant/hze_quadrant.v\t{size}\t{digest}\t{self.runs / 'signoff'}", lines)
        self.assertTrue(any(line.startswith("hze_quadrant/hze_quadrant.func.sdc\t") and line.endswith("\tcheckout")
                            for line in lines))
        self.assertEqual((self.out / "hze_quadrant" / "hze_quadrant.v").read_bytes(), self.netlist.read_bytes())
        self.assertIn("# make signoff: FAIL (idle-power)", lines)
        self.assertIn("# step quadrant-signoff: open, SIGNOFF OPEN, its misses in signoff/pending, "
                      "build/signoff/hze_quadrant", lines)
        self.assertIn("# step flat-timing: listed, exit 1, a miss listed in signoff/pending as flat_timing", lines)
        self.assertIn("# step idle-power: fail, exit 1", lines)

    def test_missing_results_fail(self):
        result = self.run_list([("hze_quadrant/hze_quadrant.v", self.netlist, self.runs / "signoff")], results=None)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("handoff: no results of make signoff", result.stdout)
        self.assertFalse((self.out / "manifest.tsv").exists())

    def test_unknown_result_fails(self):
        result = self.run_list([("hze_quadrant/hze_quadrant.v", self.netlist, self.runs / "signoff")],
                               results="step\tresult\tdetail\nidle-power\tskipped\tnot wanted\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("results.tsv:2: expected a step, one of pass, open, listed, fail, not run", result.stdout)

    def test_missing_file_fails(self):
        absent = self.runs / "signoff" / "parasitics" / "slow_1p08V_125C.spef"
        result = self.run_list([("hze_quadrant/hze_quadrant.v", self.netlist, self.runs / "signoff"),
                                ("hze_quadrant/hze_quadrant_slow_1p08V_125C.spef", absent, self.runs / "signoff")])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(f"handoff: missing {absent} for hze_quadrant/hze_quadrant_slow_1p08V_125C.spef "
                      f"(made by {self.runs / 'signoff'})", result.stdout)
        self.assertIn("handoff: FAIL", result.stdout)
        self.assertFalse((self.out / "manifest.tsv").exists())
        self.assertFalse((self.out / "hze_quadrant" / "hze_quadrant.v").exists())

    def test_empty_file_fails(self):
        empty = self.runs / "views.log"
        empty.write_text("")
        result = self.run_list([("hze_quadrant/views.log", empty, self.runs)])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(f"handoff: empty {empty}", result.stdout)

    def test_unlisted_file_fails(self):
        (self.out / "hze_quadrant").mkdir(parents=True)
        (self.out / "hze_quadrant" / "old.lib").write_text("library (old) { }\n")
        result = self.run_list([("hze_quadrant/hze_quadrant.v", self.netlist, self.runs / "signoff")])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("1 files in the hand-off are not in the list, first hze_quadrant/old.lib", result.stdout)

    def test_destination_outside_the_folder_fails(self):
        result = self.run_list([("../hze_quadrant.v", self.netlist, self.runs / "signoff")])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("is not inside the hand-off folder", result.stdout)


if __name__ == "__main__":
    unittest.main()
