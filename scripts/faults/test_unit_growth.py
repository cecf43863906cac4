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
    def test_limit_is_a_tenth(self):
        lines, within = unit_growth.judge(unit_growth.BASELINE, unit_growth.BASELINE)
        self.assertTrue(within)
        self.assertIn("limit, a tenth of release 1.0: 451 cells, 541 flip-flops", lines)

    def test_edges(self):
        control, beamformer = unit_growth.BASELINE["control"], unit_growth.BASELINE["beamformer"]
        at_limit = {"control": (control[0] + 451, control[1] + 541), "beamformer": beamformer}
        self.assertTrue(unit_growth.judge(unit_growth.BASELINE, at_limit)[1])
        one_cell = {"control": (control[0] + 452, control[1]), "beamformer": beamformer}
        self.assertFalse(unit_growth.judge(unit_growth.BASELINE, one_cell)[1])
        # a beamformer counts twice
        beam = {"control": control, "beamformer": (beamformer[0], beamformer[1] + 271)}
        self.assertFalse(unit_growth.judge(unit_growth.BASELINE, beam)[1])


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
