"""The idle-power report counts gated flops exactly and fails on a bad or pre-tree netlist, an idle window with
open gates or a stimulus whose div_sync pulse never loads the phase counter; its replay's cell models keep a flop behind
a deeper zero-delay clock path from racing its driver, and its activity windows keep nets and registers only."""
import importlib.util
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "idle_power.py"
CASES = ROOT / "tests" / "cases"

spec = importlib.util.spec_from_file_location("idle_power", SCRIPT)
idle_power = importlib.util.module_from_spec(spec)
spec.loader.exec_module(idle_power)


def report(netlist, *options):
    with tempfile.TemporaryDirectory() as out:
        return subprocess.run([sys.executable, str(SCRIPT), str(CASES / netlist), "--top", "small_top",
                               "--sdc", str(CASES / "small.sdc"), "--scope", "small_tb/dut", "--out", out,
                               *options],
                              capture_output=True, text=True)


class GatingCount(unittest.TestCase):
    def test_gated_design_passes(self):
        result = report("gating_good.v", "--gating-only")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"small_top\s+1\s+0\s+0\.0%")
        self.assertRegex(result.stdout, r"u_quad1\s+5\s+5\s+100\.0%")
        self.assertRegex(result.stdout, r"overall\s+11\s+10\s+90\.9%")

    def test_mostly_ungated_design_fails(self):
        result = report("gating_bad.v", "--gating-only")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"u_quad1\s+5\s+0\s+0\.0%")
        self.assertIn("ungated: 5 flops of u_quad1 clocked from port clk_tdc", result.stdout)
        self.assertIn("FAIL 45.5% of flops are behind a clock gate, below 90%", result.stdout)

    def test_unknown_cell_cannot_be_counted(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = pathlib.Path(folder) / "unknown.v"
            netlist.write_text((CASES / "gating_good.v").read_text().replace("sg13g2_buf_1", "clock_buffer"))
            result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--top", "small_top",
                                     "--gating-only", "--out", folder], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("can't compute: instance u_clk_buf in small_quad is of cell clock_buffer", result.stdout)

    def test_netlist_before_clock_tree_synthesis_fails(self):
        result = report("gating_no_tree.v", "--gating-only")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"small_top\s+40\s+40\s+100\.0%\s+0")
        self.assertIn("can't compute: u_root_gate clocks 40 flops directly, more than 32, so the netlists are "
                      "from before clock tree synthesis", result.stdout)

    def test_report_names_its_inputs(self):
        result = report("gating_good.v", "--gating-only")
        self.assertIn(f"  netlist {CASES / 'gating_good.v'}", result.stdout)
        self.assertIn(f"  constraints {CASES / 'small.sdc'}", result.stdout)
        self.assertIn("(typical corner, 1.20 V, 25 C)", result.stdout)
        self.assertIn("most flops on one clock driver: 6 (u_root_gate)", result.stdout)

    def test_missing_netlist_fails(self):
        result = report("no_such_netlist.v", "--gating-only")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(f"can't compute: input missing: {CASES / 'no_such_netlist.v'}", result.stdout)


class IdlePower(unittest.TestCase):
    def test_idle_window_with_closed_gates_passes(self):
        result = report("gating_good.v", "--full-vcd", str(CASES / "power_full.vcd"),
                        "--idle-vcd", str(CASES / "power_idle_closed.vcd"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"u_quad0\s+\d+\.\d+\s+0\.000\s+0\.0%")
        self.assertIn("idle power: PASS", result.stdout)

    def test_idle_window_with_open_gates_fails(self):
        result = report("gating_good.v", "--full-vcd", str(CASES / "power_full.vcd"),
                        "--idle-vcd", str(CASES / "power_idle_open.vcd"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("full window: 100.0% of pins annotated", result.stdout)
        self.assertRegex(result.stdout, r"FAIL idle standard-cell power is \d+\.\d+% of full load, above 15%")
        self.assertNotIn("behind a clock gate, below", result.stdout)


class PhaseLoad(unittest.TestCase):
    """rst_n is low from 150 ns to 850 ns, so the first clk_tdc edge of the reset is at 153.75 ns."""

    def load(self, pulse_edge):
        top = idle_power.Module("small_top")
        top.ports = ["clk_tdc", "rst_n", "div_sync"]
        top.direction = {port: "input" for port in top.ports}
        with tempfile.TemporaryDirectory() as folder:
            stimulus = pathlib.Path(folder) / "stimulus.txt"
            lines = []
            for at in range(0, 1_000_000, 3750):
                clock = (at // 3750) % 2
                reset_n = 0 if 150_000 <= at < 850_000 else 1
                pulse = int(pulse_edge is not None and at // 7500 == 20 + pulse_edge - 1)
                lines.append(f"I {at} {clock * 4 + reset_n * 2 + pulse:x}")
            stimulus.write_text("\n".join(lines) + "\n")
            return idle_power.phase_load(stimulus, top, 2_000_000)

    def test_pulse_on_second_edge_loads(self):
        self.assertEqual(self.load(2), (161_250, 2))

    def test_pulse_on_first_edge_is_missed(self):
        with self.assertRaisesRegex(idle_power.ReportError, "pulse at 153.8 ns is captured on clk_tdc edge 1 of the "
                                    "rst_n assertion, before the hub's reset synchronizer shows the reset"):
            self.load(1)

    def test_no_pulse_fails(self):
        with self.assertRaisesRegex(idle_power.ReportError, "no div_sync pulse in an rst_n assertion loads"):
            self.load(None)


class ReplayModels(unittest.TestCase):
    """The replay's models keep a flop whose clock passes more zero-delay buffers than its driver's from taking the
    value that the driver took at the same edge; the kit's models as they are let it."""

    def edge(self, models):
        with tempfile.TemporaryDirectory() as folder:
            image = pathlib.Path(folder) / "race.vvp"
            sources = [CASES / "replay_race_tb.v", CASES / "replay_race.v"] + list(models)
            compiled = subprocess.run(["iverilog", "-g2012", "-gno-specify", "-s", "replay_race_tb", "-o", str(image)]
                                      + [str(source) for source in sources], capture_output=True, text=True)
            self.assertEqual(compiled.returncode, 0, compiled.stderr[-2000:])
            run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith("EDGE ")]
        self.assertEqual(len(lines), 1, run.stdout)
        return lines[0]

    def test_kit_models_race(self):
        self.assertEqual(self.edge(idle_power.CELL_MODELS), "EDGE q_early 1 q_late 1")

    def test_replay_models_do_not_race(self):
        with tempfile.TemporaryDirectory() as folder:
            models = idle_power.replay_models(pathlib.Path(folder))
            self.assertEqual(self.edge(models), "EDGE q_early 1 q_late 0")
            self.assertIn("its 16 flop and latch primitives", models[0].read_text().splitlines()[0])


class SplitVcd(unittest.TestCase):
    """The windows keep nets and registers only: the timer's VCD reader stops on a real value."""

    def test_parameters_and_reals_are_left_out(self):
        with tempfile.TemporaryDirectory() as folder:
            folder = pathlib.Path(folder)
            (folder / "gate.vcd").write_text(
                "$timescale\n\t1ps\n$end\n$scope module t $end\n$var wire 1 ! a $end\n"
                "$var parameter 32 \" P $end\n$var real 1 # r $end\n$var reg 2 $ q [1:0] $end\n$upscope $end\n"
                "$enddefinitions $end\n#0\n$dumpvars\n0!\nb101 \"\nr0 #\nb01 $\n$end\n#1000\n1!\nr1.5 #\n"
                "b10 $\n#3000\n0!\n")
            files = idle_power.split_vcd(folder / "gate.vcd", {"full": (0.0, 2.0)}, folder)
            text = files["full"].read_text()
        self.assertNotIn("parameter", text)
        self.assertNotIn("real", text)
        self.assertNotIn("\nr", text)
        self.assertNotIn("b101", text)
        self.assertIn("$var wire 1 ! a $end", text)
        self.assertIn("$var reg 2 $ q [1:0] $end", text)
        self.assertIn("\n1!\nb10 $\n", text)


if __name__ == "__main__":
    unittest.main()
