import os
import pathlib
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

import pnr_seeds  # noqa: E402
import release  # noqa: E402

CLOCKS = [("array_clk", 100.00, 102.97), ("ethernet_clk", 125.00, 133.39), ("output_clk", 150.01, 181.23)]


def timing_text(clocks=CLOCKS, hold=0, paths=785, unclassified=0, over=0, result="PASS"):
    lines = ["utilization", "  DP16KD              98 / 208      47.1%", "clocks"]
    for name, constraint, achieved in clocks:
        verdict = "PASS" if achieved >= constraint else "FAIL"
        lines.append(f"  {name:<24} {constraint:8.2f} MHz constraint {achieved:8.2f} MHz achieved  {verdict}")
    lines += ["crossing classes", f"  {paths} crossing paths, {unclassified} unclassified, {over} over bound",
              "worst paths inside a clock"]
    if hold is not None:
        lines.append(f"hold: {hold} violations reported by nextpnr")
    lines.append(f"result: {result}")
    return "\n".join(lines) + "\n"


class SeedVerdicts(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.root = pathlib.Path(self.directory.name)

    def tearDown(self):
        self.directory.cleanup()

    def seed(self, number, exit_code=0, bitstream=True, **timing):
        folder = self.root / f"seed{number}"
        folder.mkdir()
        if timing.get("text", True) is not None:
            (folder / "timing.txt").write_text(timing_text(**{k: v for k, v in timing.items() if k != "text"}))
        if bitstream:
            (folder / "ussuri_bf.bit").write_bytes(b"\xff" * 16)
        (folder / "routed.json").write_text("{}")
        return pnr_seeds.judge_seed(folder, exit_code)

    def test_clean_seeds_pass(self):
        results = {number: self.seed(number) for number in (1, 2, 3, 4)}
        self.assertEqual(pnr_seeds.overall(results, 1), (True, []))
        self.assertIn("102.97", pnr_seeds.table(results, 1))

    def test_committed_seed_alone_fails(self):
        results = {1: self.seed(1), 2: self.seed(2, exit_code=1, hold=3, result="FAIL"),
                   3: self.seed(3, clocks=[("array_clk", 100.0, 98.2)], exit_code=1, result="FAIL"),
                   4: self.seed(4, exit_code=None, bitstream=False, text=None)}
        ok, problems = pnr_seeds.overall(results, 1)
        self.assertFalse(ok)
        self.assertIn("no other seed passes", problems)
        self.assertIn("3 hold violations", results[2]["problems"])
        self.assertIn("clock array_clk not met", results[3]["problems"])
        self.assertIn("did not finish", results[4]["problems"])

    def test_failing_committed_seed_fails(self):
        results = {1: self.seed(1, over=2, result="FAIL", exit_code=1), 2: self.seed(2), 3: self.seed(3),
                   4: self.seed(4)}
        ok, problems = pnr_seeds.overall(results, 1)
        self.assertFalse(ok)
        self.assertTrue(problems[0].startswith("committed seed 1 fails"))

    def test_missing_report_parts_fail(self):
        # exit 0 with no hold line, no bitstream or unclassified crossings is still a failure
        self.assertIn("no hold line", self.seed(1, hold=None)["problems"])
        self.assertIn("no bitstream", self.seed(2, bitstream=False)["problems"])
        self.assertEqual(self.seed(3, unclassified=1)["verdict"], "fail")
        self.assertEqual(self.seed(4, clocks=[])["verdict"], "fail")

    def test_three_other_seeds_needed(self):
        results = {1: self.seed(1), 2: self.seed(2)}
        self.assertFalse(pnr_seeds.overall(results, 1)[0])


class ReleaseVerdicts(unittest.TestCase):
    def test_missing_target_fails(self):
        with tempfile.TemporaryDirectory() as build:
            part = release.Part("coverage", ["make", "--no-print-directory", "-C", release.ROOT,
                                             "no-such-release-target"], 60, 1, release.parse_exit)
            release.run(part, build, build)
            self.assertEqual(part.status, "fail")
            self.assertIn("does not exist", part.figure)
            text, failed = release.write_summary(os.path.join(build, "summary.txt"), "0000000", [part], [], "now")
            self.assertEqual(failed, 1)
            self.assertIn("FAIL    coverage", text)

    def test_counts_need_a_summary(self):
        self.assertEqual(release.parse_counts(0, "PASS a\n", "")[0], "fail")
        self.assertEqual(release.parse_counts(0, "PASS a\n1 passed, 0 failed\n", "")[0], "pass")
        self.assertEqual(release.parse_counts(0, "FAIL a\n1 passed, 1 failed\n", "")[0], "fail")

    def test_sim_needs_rates(self):
        text = "PASS nominal: every beam sample matches\n1 passed, 0 failed\n"
        self.assertEqual(release.parse_sim(0, text, "")[0], "fail")
        text = ("PASS full_rate_2ms: rate: longest continuous stretch 2243.840 us, 14024 frames\n"
                "PASS full_rate_2ms: rate: output frames per second per beam and subband 6.250000 M/s\n"
                "2 passed, 0 failed\n")
        verdict, figure = release.parse_sim(0, text, "")
        self.assertEqual(verdict, "pass")
        self.assertIn("2243.8 us (full_rate_2ms)", figure)

    def test_crossing_mutants_all_caught(self):
        names = ["one_sided_reset", "replay_result", "held_read_kept"]
        text = ("  one_sided_reset on bank_activation_one_sided_reset: caught by entry_lost\n"
                "PASS mutant one_sided_reset: caught by 1 of 1 cases\n"
                "PASS check mutant replay_result caught by result\n"
                "PASS check mutant held_read_kept caught by grant_read\n"
                "crossing mutants: 3 passed, 0 failed\n")
        self.assertEqual(release.parse_mutants(0, text, "", names), ("pass", "3 of 3 mutants caught"))
        # a mutant that its check does not catch
        missed = text.replace("PASS check mutant replay_result caught by result",
                              "FAIL check mutant replay_result not caught by result (failing: none)")
        missed = missed.replace("3 passed, 0 failed", "2 passed, 1 failed")
        verdict, figure = release.parse_mutants(1, missed, "", names)
        self.assertEqual(verdict, "fail")
        self.assertIn("not caught: replay_result", figure)
        # a mutant with no line of its own, and a closing line that counts too few
        dropped = text.replace("PASS check mutant held_read_kept caught by grant_read\n", "")
        self.assertIn("not caught: held_read_kept", release.parse_mutants(0, dropped, "", names)[1])
        short = text.replace("3 passed", "2 passed")
        self.assertEqual(release.parse_mutants(0, short, "", names)[0], "fail")
        self.assertEqual(release.parse_mutants(0, text.replace("crossing mutants: ", ""), "", names)[0], "fail")

    def test_crossing_mutant_list_is_read(self):
        names = release.defined_mutants()
        self.assertGreaterEqual(len(names), 32)
        self.assertEqual(len(names), len(set(names)))
        self.assertEqual(release.parse_mutants(0, "", "", ["missing"])[0], "fail")

    def test_seed_part_without_report_fails(self):
        with tempfile.TemporaryDirectory() as build:
            self.assertEqual(release.parse_seeds(0, "", build)[0], "fail")
            self.assertEqual([item[1] for item in release.derived_parts(build)], ["fail"] * 4)

    def test_growth_without_routed_design_fails(self):
        with tempfile.TemporaryDirectory() as build:
            os.makedirs(os.path.join(build, "release"))
            self.assertEqual(release.growth_part(build, 1)[1], "fail")

    def test_budgets_without_routed_design_fail(self):
        with tempfile.TemporaryDirectory() as build:
            os.makedirs(os.path.join(build, "release"))
            verdict, figure = release.budgets_part(build, 1, "0000000")[1:]
            self.assertEqual(verdict, "fail")
            self.assertIn("routed.json", figure)

    def test_frozen_pins_against_unknown_commit_fail(self):
        saved = release.FROZEN
        try:
            release.FROZEN = ("0000000", saved[1])
            self.assertEqual(release.frozen_part()[1], "fail")
        finally:
            release.FROZEN = saved


if __name__ == "__main__":
    unittest.main()
