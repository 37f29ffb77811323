"""The four-state reset simulation passes the RTL and catches a missing reset."""
import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "four_state.py"
WORK = ROOT / "build" / "scan" / "four_state_test"


def four_state(name, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--build", str(WORK / name), *options],
                          capture_output=True, text=True)


class FourState(unittest.TestCase):
    def test_rtl_passes(self):
        result = four_state("sound")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("four_state: PASS hze_top", result.stdout)

    def test_reset_never_asserted_fails(self):
        result = four_state("no_reset", "--plusarg", "no_reset")
        print(result.stdout)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FOUR_STATE unknown win_valid", result.stdout)
        self.assertIn("four_state: FAIL hze_top", result.stdout)

    def test_ring_data_without_reset_fails(self):
        original = ROOT / "rtl" / "hze_ring_node.sv"
        reset = "      ring_out_valid <= 1'b0;\n      ring_out_data <= '0;\n"
        text = original.read_text()
        self.assertEqual(text.count(reset), 1, "the reset of ring_out_data was not found in the ring node")
        WORK.mkdir(parents=True, exist_ok=True)
        copy = WORK / "hze_ring_node.sv"
        copy.write_text(text.replace(reset, "      ring_out_valid <= 1'b0;\n"))
        result = four_state("no_ring_data_reset", "--substitute", f"rtl/hze_ring_node.sv={copy}")
        print(result.stdout)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FOUR_STATE unknown ring_out_data", result.stdout)
        self.assertIn("four_state: FAIL hze_top", result.stdout)

if __name__ == "__main__":
    unittest.main()
