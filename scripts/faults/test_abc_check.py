"""flow/abc_check.py on the logs of tests/cases/synth: one complete ABC run passes, each planted fault fails."""
import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "synth")


def run(name):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "abc_check.py"), os.path.join(CASES, name)],
                          capture_output=True, text=True)


class AbcCheck(unittest.TestCase):
    def test_complete_run_passes(self):
        result = run("abc_complete.log")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS abc check: 1 ABC run", result.stdout)

    def test_assertion_in_mfs_fails(self):
        result = run("abc_mfs_assertion.log")
        self.assertEqual(result.returncode, 1)
        self.assertIn("Assertion", result.stdout)
        self.assertIn("no &verify; its last command was &mfs", result.stdout)

    def test_missing_verify_fails(self):
        result = run("abc_no_verify.log")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no &verify", result.stdout)

    def test_no_abc_run_fails(self):
        result = run("abc_absent.log")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no ABC run", result.stdout)

    def test_missing_log_fails(self):
        result = run("no_such.log")
        self.assertEqual(result.returncode, 1)
        self.assertIn("cannot read", result.stdout)


if __name__ == "__main__":
    unittest.main()
