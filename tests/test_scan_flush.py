"""The scan flush passes the placed quadrant and catches a swapped and a cut shift input."""
import pathlib
import re
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_flush.py"
PLACED = ROOT / "build" / "flow" / "hze_quadrant" / "placed.odb"
WORK = ROOT / "build" / "scan" / "test"


def placed_netlist():
    WORK.mkdir(parents=True, exist_ok=True)
    netlist = WORK / "hze_quadrant_placed.v"
    script = WORK / "write_netlist.tcl"
    script.write_text(f"read_db {PLACED}\nwrite_verilog {netlist}\n")
    subprocess.run(["openroad", "-no_splash", "-exit", str(script)], check=True, capture_output=True)
    return netlist.read_text()


class ScanFlush(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.netlist = placed_netlist()
        cls.shift_inputs = list(re.finditer(r"\.SCD\(([^()]*)\)", cls.netlist))

    def flush(self, name, text):
        path = WORK / f"{name}.v"
        path.write_text(text)
        return subprocess.run([sys.executable, str(SCRIPT), "hze_quadrant", str(path), "--build", str(WORK / name)],
                              capture_output=True, text=True)

    def test_sound_netlist_passes(self):
        result = self.flush("sound", self.netlist)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("scan_flush: PASS hze_quadrant, chains of", result.stdout)

    def test_swapped_shift_inputs_fail(self):
        first = self.shift_inputs[0]
        last = self.shift_inputs[-1]
        text = (self.netlist[:first.start()] + last.group(0) + self.netlist[first.end():last.start()]
                + first.group(0) + self.netlist[last.end():])
        result = self.flush("swapped", text)
        print(result.stdout)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"carries the stream of scan_in|scan flops\n|chains hold")
        self.assertIn("scan_flush: FAIL hze_quadrant", result.stdout)

    def test_cut_shift_input_fails(self):
        middle = self.shift_inputs[len(self.shift_inputs) // 2]
        text = self.netlist[:middle.start()] + ".SCD()" + self.netlist[middle.end():]
        result = self.flush("cut", text)
        print(result.stdout)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"chain \d: scan_out\[\d\] (stays unknown|never shows its stream)")
        self.assertIn("scan_flush: FAIL hze_quadrant", result.stdout)


if __name__ == "__main__":
    unittest.main()
