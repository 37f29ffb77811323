"""make signoff's results pass passed and listed steps, and fail on a miss outside signoff/pending, a failed part that
no listed row names, a script that could not judge, a step that left no status and a level that is not signed off."""
import json
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "signoff_results.py"
PENDING = ("flat_timing              shift hold -0.009 ns at slow\n"
           "insertion_delay          clk_tdc skew 0.772 ns at slow\n"
           "hze_top:drc              tool: part 4 does not end\n")
CLOCKS = "crossing-skew:insertion_delay=^func slow clk_tdc skew$;crossing_skew=^func slow clk_tdc to clk_rd crossing skew$"
FLAT = "flat-timing:flat_timing=^shift slow hold slack$"


class Results(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.base = pathlib.Path(self.folder.name)
        self.steps = self.base / "steps"
        self.steps.mkdir()
        self.pending = self.base / "pending"
        self.pending.write_text(PENDING)

    def tearDown(self):
        self.folder.cleanup()

    def status(self, name, code, log=""):
        (self.steps / f"{name}.rc").write_text(f"{code}\n")
        (self.steps / f"{name}.log").write_text(log)

    def level(self, name, verdict):
        run = self.base / name
        run.mkdir()
        (run / "report.json").write_text(json.dumps({"verdict": verdict}))
        return run

    def run_steps(self, *steps):
        table = self.base / "results.tsv"
        command = [sys.executable, str(SCRIPT), "--steps", str(self.steps), "--pending", str(self.pending),
                   "--out", str(table)] + [word for step in steps for word in ("--step", step)]
        result = subprocess.run(command, capture_output=True, text=True)
        rows = [line.split("\t") for line in table.read_text().splitlines()[1:]] if table.exists() else []
        return result, {row[0]: row[1] for row in rows}

    def test_passed_open_and_listed_steps_pass(self):
        self.status("quadrant-signoff", 0)
        self.status("four-state", 0)
        self.status("flat-timing", 1, "failed part: shift slow hold slack\nflat timing hze_top: FAIL\n")
        self.status("crossing-skew", 1, "failed part: func slow clk_tdc skew\nclock report hze_top: FAIL\n")
        run = self.level("hze_quadrant", "OPEN")
        result, rows = self.run_steps(f"quadrant-signoff={run}", "four-state", FLAT,
                                      CLOCKS)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(rows, {"quadrant-signoff": "open", "four-state": "pass", "flat-timing": "listed",
                                "crossing-skew": "listed"})

    def test_failed_part_without_a_row_fails(self):
        self.status("crossing-skew", 1, "failed part: func slow clk_tdc skew\n"
                                        "failed part: func slow clk_tdc to clk_rd crossing skew\n")
        result, rows = self.run_steps(CLOCKS)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(rows, {"crossing-skew": "fail"})
        self.assertIn("'func slow clk_tdc to clk_rd crossing skew' is not listed in signoff/pending", result.stdout)

    def test_listed_part_in_another_mode_or_corner_fails(self):
        for part in ("func slow hold slack", "shift fast hold slack"):
            with self.subTest(part=part):
                self.status("flat-timing", 1, f"failed part: shift slow hold slack\nfailed part: {part}\n")
                result, rows = self.run_steps(FLAT)
                self.assertEqual(result.returncode, 1, result.stdout)
                self.assertEqual(rows, {"flat-timing": "fail"})
                self.assertIn(f"'{part}' is not listed in signoff/pending", result.stdout)
        self.status("crossing-skew", 1, "failed part: func fast clk_tdc skew\n")
        result, rows = self.run_steps(CLOCKS)
        self.assertEqual(rows, {"crossing-skew": "fail"})

    def test_verdict_line_alone_names_no_part(self):
        self.status("flat-timing", 1, "  flat timing: FAIL (hold slack)\nflat timing hze_top: FAIL\n")
        result, rows = self.run_steps(FLAT)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(rows, {"flat-timing": "fail"})

    def test_miss_with_no_named_part_fails(self):
        self.status("flat-timing", 1, "flat timing hze_top: FAIL\n")
        result, rows = self.run_steps(FLAT)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(rows, {"flat-timing": "fail"})

    def test_miss_outside_pending_fails(self):
        self.status("idle-power", 1)
        self.status("flat-timing", 1, "failed part: func slow setup slack\n")
        result, rows = self.run_steps("idle-power", FLAT)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(rows, {"idle-power": "fail", "flat-timing": "fail"})
        self.assertIn("make signoff: FAIL (idle-power, flat-timing)", result.stdout)

    def test_script_that_could_not_judge_fails(self):
        self.status("flat-timing", 2, "failed part: shift slow hold slack\n")
        result, rows = self.run_steps(FLAT)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(rows, {"flat-timing": "fail"})

    def test_step_without_status_fails(self):
        result, rows = self.run_steps("latchup-top")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(rows, {"latchup-top": "not run"})

    def test_level_not_signed_off_fails(self):
        self.status("top-signoff", 1)
        self.status("quadrant-signoff", 0)
        failed = self.level("hze_top", "FAIL")
        empty = self.base / "hze_quadrant"
        empty.mkdir()
        result, rows = self.run_steps(f"top-signoff={failed}", f"quadrant-signoff={empty}")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(rows, {"top-signoff": "fail", "quadrant-signoff": "fail"})


if __name__ == "__main__":
    unittest.main()
