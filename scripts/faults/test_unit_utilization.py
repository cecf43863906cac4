import copy
import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRIPT = os.path.join(ROOT, "scripts", "unit_utilization.py")
FRAGMENT = os.path.join(ROOT, "tests", "cases", "utilization", "routed_fragment.json")
sys.path.insert(0, os.path.dirname(HERE))

import unit_utilization  # noqa: E402

EXPECTED = {
    "control.state_TRELLIS_FF_Q": ("control and JTAG bridge", "source file"),
    "arbiter.register_replay_LUT4_Z_CCU2C_S0$CCU2_COMB0": ("control and JTAG bridge", "source file"),
    "beam_path[1].beamformer.sum_TRELLIS_FF_Q": ("beamformer 1", "source file and name"),
    "beam_path[0].beamformer.total_TRELLIS_FF_Q": ("beamformer 0", "source file and name"),
    "output_sync.sync_registered_TRELLIS_FF_Q": ("other", "source file and name"),
    "control.weight_TRELLIS_FF_Q": ("beamformer 0", "fan-out"),
    "host.decode_LUT4_Z": ("control and JTAG bridge", "fan-out"),
    "host.decode_LUT4_Z_1": ("control and JTAG bridge", "fan-out"),
    "beam_path[1].beamformer.shared_LUT4_Z": ("beamformer 1", "fan-out"),
    "dft.select_LUT4_Z": ("beamformer 0", "fan-out"),
    "snapshot.spare_LUT4_Z": ("control and JTAG bridge", "fan-in"),
    "power.beam[0].result.0.0": ("power monitor", "memory name"),
    "front_end[2].front_end.delay_line.0.1$RAMW_SLICE": ("element front ends", "memory name"),
    "front_end[2].front_end.delay_line.0.1$DPRAM_COMB0": ("element front ends", "memory name"),
    "front_end[2].front_end.delay_line.0.1$RAMW_BLOCK": ("element front ends", "memory name"),
    "filterbank.lonely_LUT4_Z": ("polyphase filter", "name"),
    "$nextpnr_CCU2C_7$CCU2_COMB1": ("other", "name"),
    "filterbank.row[0].tap[0].multiplier.multiplier": ("polyphase filter", "source file"),
}


def load_fragment():
    with open(FRAGMENT) as handle:
        return json.load(handle)


class Attribution(unittest.TestCase):
    def test_rules(self):
        cells = unit_utilization.top_cells(load_fragment())
        unit, rule, disagree = unit_utilization.attribute(cells)
        for name, (expected_unit, expected_rule) in EXPECTED.items():
            with self.subTest(cell=name):
                self.assertEqual((unit[name], rule[name]), (expected_unit, expected_rule))
        self.assertNotIn("link_frame$tr_io", unit)
        self.assertEqual(dict(disagree), {("host crossing and arbiter", "control and JTAG bridge"): 1})

    def test_every_module_file_has_units(self):
        with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
            files = [line.strip() for line in handle if line.strip()]
        missing = [file for file in files if file not in unit_utilization.FILES
                   and file not in unit_utilization.PACKAGES]
        self.assertEqual(missing, [])
        units = {name for name, _ in unit_utilization.UNITS} | {unit_utilization.OTHER}
        for file, owners in unit_utilization.FILES.items():
            self.assertTrue(set(owners) <= units, file)


class CommandLine(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.directory.cleanup()

    def run_script(self, design, *options):
        path = os.path.join(self.directory.name, "routed.json")
        with open(path, "w") as handle:
            handle.write(design if isinstance(design, str) else json.dumps(design))
        return subprocess.run([sys.executable, SCRIPT, *options, path], capture_output=True, text=True)

    def test_table_and_growth_line(self):
        result = self.run_script(load_fragment(), "--budget")
        lines = result.stdout.splitlines()
        control = next(line for line in lines if line.startswith("control and JTAG bridge "))
        self.assertEqual(control.split()[-5:], ["4", "2", "0", "0", "0"])
        growth = [line for line in lines if line.startswith("routed growth ")]
        self.assertEqual(len(growth), 1)
        self.assertIn("not judged", growth[0])
        self.assertEqual(result.returncode, 0)

    def expect_error(self, design, words):
        result = self.run_script(design)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("error", result.stderr)
        self.assertIn(words, result.stderr)
        self.assertNotIn("growth ", result.stdout)

    def test_no_top_module(self):
        design = load_fragment()
        design["modules"]["top"]["attributes"] = {}
        self.expect_error(design, "top attribute")

    def test_unknown_cell_type(self):
        design = load_fragment()
        design["modules"]["top"]["cells"]["extra"] = {"type": "TRELLIS_SLICE", "connections": {}}
        self.expect_error(design, "TRELLIS_SLICE")

    def test_unknown_source_file(self):
        design = load_fragment()
        cell = copy.deepcopy(design["modules"]["top"]["cells"]["control.state_TRELLIS_FF_Q"])
        cell["attributes"]["src"] = "rtl/spare_unit.sv:3.1"
        design["modules"]["top"]["cells"]["spare.state_TRELLIS_FF_Q"] = cell
        self.expect_error(design, "rtl/spare_unit.sv")

    def test_missing_connections(self):
        design = load_fragment()
        del design["modules"]["top"]["cells"]["host.decode_LUT4_Z"]["connections"]
        self.expect_error(design, "host.decode_LUT4_Z")

    def test_truncated_file(self):
        with open(FRAGMENT) as handle:
            self.expect_error(handle.read()[:500], "routed.json")


if __name__ == "__main__":
    unittest.main()
