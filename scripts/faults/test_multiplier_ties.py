"""flow/multiplier_ties.py on the netlist excerpts of tests/cases/synth: the tied multiplier passes, each fault fails."""
import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "synth")


def run(name, top="ussuri_bf_top"):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "multiplier_ties.py"), "--top", top,
                           os.path.join(CASES, name)], capture_output=True, text=True)


class MultiplierTies(unittest.TestCase):
    def test_tied_multiplier_passes(self):
        result = run("multiplier_ties_packed.json", "top")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS multiplier ties: 1 registered MULT18X18D", result.stdout)
        self.assertIn("combinational: power.beam[0]", result.stdout)

    def test_open_enables_and_resets_fail(self):
        result = run("multiplier_ties_open.json")
        self.assertEqual(result.returncode, 1)
        for port in ("CE1", "CE2", "CE3", "RST1", "RST2", "RST3"):
            self.assertIn(f"{port} is open", result.stdout)
        self.assertNotIn("CE0 is", result.stdout)

    def test_reset_on_a_net_fails(self):
        result = run("multiplier_ties_net_reset.json", "top")
        self.assertEqual(result.returncode, 1)
        self.assertIn("RST2 is net, expected constant 0", result.stdout)

    def test_missing_netlist_fails(self):
        result = run("no_such.json")
        self.assertEqual(result.returncode, 1)
        self.assertIn("cannot read", result.stdout)

    def test_netlist_without_multipliers_fails(self):
        result = run("multiplier_ties_packed.json", "other")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no module other", result.stdout)


if __name__ == "__main__":
    unittest.main()
