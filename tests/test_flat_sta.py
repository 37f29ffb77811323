"""Flat timing and the clock report pass a sound two-level design, fail on each bad input, and end with status 2
where a session could not judge its inputs."""
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
WRAPPER = ROOT / "scripts" / "flat_sta.py"
CASES = ROOT / "tests" / "cases" / "flat"


def run(out, top_spef=CASES / "skew_top.spef", block_spef=CASES / "skew_block.spef", sdc=CASES / "skew_top.sdc"):
    command = [sys.executable, str(WRAPPER), "--design", "skew_top",
               "--netlist", str(CASES / "skew_top.v"), "--netlist", str(CASES / "skew_block.v"),
               "--spef", str(top_spef), "--spef", f"u_quad*={block_spef}",
               "--sdc", str(sdc), "--modes", "func", "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True)


class FlatSta(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.out = pathlib.Path(self.scratch.name)

    def tearDown(self):
        self.scratch.cleanup()

    def test_sound_design_passes(self):
        result = run(self.out)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("flat timing skew_top: PASS", result.stdout)
        self.assertIn("clock report skew_top: PASS", result.stdout)
        self.assertIn("setup into   blocks", result.stdout)
        self.assertIn("hold  out of blocks", result.stdout)
        self.assertIn("clk_tdc to clk_rd       1 pairs", result.stdout)
        self.assertIn("clk_rd to clk_tdc       1 pairs", result.stdout)

    def test_late_block_clock_fails(self):
        result = run(self.out, block_spef=CASES / "skew_block_late.spef")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("clock report skew_top: FAIL", result.stdout)
        self.assertIn("failed part: func slow clk_tdc skew\n", result.stdout)
        self.assertIn("failed part: func slow clk_tdc to clk_rd crossing skew\n", result.stdout)

    def test_sdc_error_fails(self):
        result = run(self.out, sdc=CASES / "skew_top_missing_port.sdc")
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("port 'in_valid' not found", result.stdout)
        self.assertIn("flat timing skew_top: FAIL", result.stdout)
        self.assertIn("clock report skew_top: FAIL", result.stdout)

    def test_missing_spef_fails(self):
        result = run(self.out, block_spef=CASES / "skew_block_routed.spef")
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("missing file", result.stdout)
        self.assertIn("not judged in full: func slow, func fast", result.stdout)
        self.assertIn("flat timing skew_top: FAIL", result.stdout)

    def test_unannotated_net_fails(self):
        spef = (CASES / "skew_top.spef").read_text()
        start = spef.index("*D_NET block_d")
        partial = self.out / "skew_top_partial.spef"
        partial.write_text(spef[:start] + spef[spef.index("*END", start) + len("*END"):])
        result = run(self.out, top_spef=partial)
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("parasitics: 1 loaded nets not annotated", result.stdout)
        self.assertIn("flat timing skew_top: FAIL", result.stdout)
        self.assertIn("clock report skew_top: FAIL", result.stdout)


if __name__ == "__main__":
    unittest.main()
