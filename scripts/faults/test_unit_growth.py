import os
import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRIPT = os.path.join(ROOT, "scripts", "unit_growth.py")
sys.path.insert(0, os.path.dirname(HERE))

import unit_growth  # noqa: E402

# a shift register that synthesis keeps, 600 flip-flops more than release 1.0 allows for
PLANTED = """
  (* keep *) logic [599:0] planted_growth;
  always_ff @(posedge array_clk)
    planted_growth <= {planted_growth[598:0], register_write_data[0]};
endmodule
"""


class Judge(unittest.TestCase):
    def setUp(self):
        self.baseline = unit_growth.unit_figures(unit_growth.BASELINE)

    def test_limit_is_a_tenth(self):
        lines, within = unit_growth.judge(self.baseline, self.baseline)
        self.assertTrue(within)
        self.assertIn("limit, a tenth of release 1.0: 467 cells, 565 flip-flops", lines)

    def test_edges(self):
        control, beamformer = self.baseline["control and JTAG bridge"], self.baseline["beamformer"]
        at_limit = {"control and JTAG bridge": (control[0] + 467, control[1] + 565), "beamformer": beamformer}
        self.assertTrue(unit_growth.judge(self.baseline, at_limit)[1])
        one_cell = {"control and JTAG bridge": (control[0] + 468, control[1]), "beamformer": beamformer}
        self.assertFalse(unit_growth.judge(self.baseline, one_cell)[1])
        # a beamformer counts twice
        beam = {"control and JTAG bridge": control, "beamformer": (beamformer[0], beamformer[1] + 283)}
        self.assertFalse(unit_growth.judge(self.baseline, beam)[1])

    def test_every_unit_file_is_synthesized(self):
        unit_growth.check_units()


class PlantedUnit(unittest.TestCase):
    def test_grown_control_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            tree = pathlib.Path(scratch)
            shutil.copytree(os.path.join(ROOT, "rtl"), tree / "rtl")
            control = tree / "rtl" / "control.sv"
            text = control.read_text()
            self.assertEqual(text.rstrip().count("endmodule"), 1)
            control.write_text(text.rstrip()[:-len("endmodule")] + PLANTED)
            result = subprocess.run([sys.executable, SCRIPT, "--tree", str(tree)], capture_output=True, text=True)
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("growth over the limit", result.stdout)


if __name__ == "__main__":
    unittest.main()
