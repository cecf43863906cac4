import os
import random
import shutil
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))

import ci  # noqa: E402
import draw  # noqa: E402
import operators  # noqa: E402
import plant  # noqa: E402
import table  # noqa: E402

MODULE = """module counter
  import ussuri_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic enable,
  output logic [3:0] count,
  output logic wrapped
);

  logic [3:0] count_delayed;

  always_ff @(posedge clk or posedge reset)
    if (reset) count <= '0;
    else if (enable && count != 4'd9) count <= count + 1'b1;

  always_ff @(posedge clk)
    count_delayed <= count;

  assign wrapped = (count_delayed == 4'd9) ? enable : 1'b0;

endmodule
"""

LPF = """# converter A, bank 7
FREQUENCY PORT "adc_a_dco" 300 MHZ;
LOCATE COMP "adc_a_dco" SITE "K4";
IOBUF PORT "adc_a_dco" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_a_reset" SITE "C3";
IOBUF PORT "adc_a_reset" IO_TYPE=LVCMOS25 SLEWRATE=SLOW DRIVE=4;
"""


def mutations(operator, line, kind="rtl", lines=None):
    context = {"kind": kind, "lines": lines or [line], "rng": random.Random(1)}
    return [line[:start] + replacement + line[end:]
            for start, end, replacement in operators.sites(operator, line, context)]


class Operators(unittest.TestCase):

    def test_invert_condition(self):
        line = "    else if (enable && count != 4'd9) count <= count + 1'b1;"
        self.assertEqual(mutations("invert_condition", line),
                         ["    else if (!(enable && count != 4'd9)) count <= count + 1'b1;"])
        line = "  assign wrapped = (count_delayed == 4'd9) ? enable : 1'b0;"
        self.assertEqual(mutations("invert_condition", line),
                         ["  assign wrapped = !((count_delayed == 4'd9)) ? enable : 1'b0;"])

    def test_off_by_one(self):
        self.assertEqual(mutations("off_by_one", "  localparam logic [3:0] LAST = 4'hF;"),
                         ["  localparam logic [4:0] LAST = 4'hF;", "  localparam logic [3:0] LAST = 4'hE;"])
        self.assertEqual(mutations("off_by_one", "--speed 8", "flow"), ["--speed 9"])
        self.assertEqual(mutations("off_by_one", "  x = y; // 42"), [])

    def test_swap_operands(self):
        self.assertEqual(mutations("swap_operands", "  assign gap = head - tail;"), ["  assign gap = tail - head;"])
        self.assertEqual(mutations("swap_operands", "  shift <= {shift[2:0], bit_in};"),
                         ["  shift <= {bit_in, shift[2:0]};"])
        self.assertEqual(mutations("swap_operands", "    count <= next;"), [])
        self.assertEqual(mutations("swap_operands", "  assign slice = word[base -: 4];"), [])

    def test_changed_operator_skips_assignment(self):
        line = "    if (level <= 4'd8) ready <= full & enable;"
        self.assertEqual(mutations("changed_operator", line),
                         ["    if (level < 4'd8) ready <= full & enable;",
                          "    if (level <= 4'd8) ready <= full | enable;"])

    def test_dropped_register(self):
        lines = MODULE.split("\n")
        line = "  assign wrapped = (count_delayed == 4'd9) ? enable : 1'b0;"
        self.assertEqual(mutations("dropped_register", line, lines=lines),
                         ["  assign wrapped = ((count) == 4'd9) ? enable : 1'b0;"])

    def test_pll_divider(self):
        self.assertEqual(mutations("changed_pll_divider", "    .CLKI_DIV(1), .CLKOP_DIV(6), .CLKOP_CPHASE(5),"),
                         ["    .CLKI_DIV(2), .CLKOP_DIV(6), .CLKOP_CPHASE(5),",
                          "    .CLKI_DIV(1), .CLKOP_DIV(7), .CLKOP_CPHASE(5),"])

    def test_constraint_operators(self):
        lines = LPF.split("\n")
        self.assertEqual(mutations("changed_io_type", lines[3], "constraints"),
                         ['IOBUF PORT "adc_a_dco" IO_TYPE=LVCMOS25 DIFFRESISTOR=100;'])
        self.assertEqual(mutations("lowered_frequency", lines[1], "constraints"),
                         ['FREQUENCY PORT "adc_a_dco" 270 MHZ;'])
        self.assertEqual(mutations("dropped_constraint", lines[2], "constraints"),
                         ['# LOCATE COMP "adc_a_dco" SITE "K4";'])
        self.assertEqual(mutations("changed_io_setting", lines[5], "constraints"),
                         ['IOBUF PORT "adc_a_reset" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=4;',
                          'IOBUF PORT "adc_a_reset" IO_TYPE=LVCMOS25 SLEWRATE=SLOW DRIVE=8;'])
        self.assertEqual(operators.applicable(lines[0], {"kind": "constraints"}), [])

    @unittest.skipUnless(os.path.exists(operators.IODB), "needs the Trellis database")
    def test_changed_locate_stays_in_bank(self):
        lines = LPF.split("\n")
        moved = mutations("changed_locate", lines[2], "constraints", lines)
        self.assertEqual(len(moved), 1)
        pins = operators._iodb()
        site = moved[0].split('SITE "')[1].split('"')[0]
        self.assertNotIn(site, ("K4", "C3"))
        self.assertEqual(pins[site], pins["K4"])

    def test_dropped_option_keeps_quotes(self):
        line = 'nextpnr-ecp5 --85k --seed "$SEED" --json "$BUILD/x.json"'
        self.assertEqual(mutations("dropped_option", line, "flow"),
                         ['nextpnr-ecp5 --seed "$SEED" --json "$BUILD/x.json"',
                          'nextpnr-ecp5 --85k --json "$BUILD/x.json"'])


class Following(unittest.TestCase):

    def setUp(self):
        self.root = tempfile.mkdtemp(prefix="faults-")
        os.makedirs(os.path.join(self.root, "rtl"))
        os.makedirs(os.path.join(self.root, "constraints"))
        self.write("rtl/files.f", "rtl/counter.sv\n")
        self.write("rtl/counter.sv", MODULE)
        self.write("constraints/ussuri_bf.lpf", LPF)
        lines = MODULE.split("\n")
        index = lines.index("    else if (enable && count != 4'd9) count <= count + 1'b1;")
        self.row = {"id": "F001", "file": "rtl/counter.sv", "line": index + 1,
                    "scope": "counter", "before": lines[index - 1].strip(), "anchor": lines[index].strip(),
                    "after": "always_ff @(posedge clk)", "operator": "off_by_one", "target": "4'd9",
                    "occurrence": 0, "replacement": "4'd10", "status": "active", "reason": ""}

    def tearDown(self):
        shutil.rmtree(self.root)

    def write(self, name, text):
        with open(os.path.join(self.root, name), "w") as handle:
            handle.write(text)

    def test_in_place(self):
        found = table.locate(self.root, self.row)
        self.assertEqual(found.how, "in place")
        self.assertIn("count != 4'd10)", found.text)

    def test_moved(self):
        self.write("rtl/counter.sv", MODULE.replace("  logic [3:0] count_delayed;\n",
                                                    "  logic [3:0] count_delayed;\n  logic spare;\n\n"))
        found = table.locate(self.root, self.row)
        self.assertEqual((found.how, found.index + 1), ("moved", self.row["line"] + 2))

    def test_renamed_file(self):
        os.rename(os.path.join(self.root, "rtl/counter.sv"), os.path.join(self.root, "rtl/count_unit.sv"))
        self.write("rtl/files.f", "rtl/count_unit.sv\n")
        found = table.locate(self.root, self.row)
        self.assertEqual((found.name, found.how), ("rtl/count_unit.sv", "moved to another file"))

    def test_rewritten(self):
        self.write("rtl/counter.sv", MODULE.replace("else if (enable && count != 4'd9) count <= count + 1'b1;",
                                                    "else if (count_enable && count != 4'd9) count <= count + 4'd1;"))
        found = table.locate(self.root, self.row)
        self.assertEqual(found.how, "rewritten")
        self.assertEqual(found.text.strip(), "else if (count_enable && count != 4'd10) count <= count + 4'd1;")

    def test_rewritten_into_another_statement(self):
        self.write("rtl/counter.sv", MODULE.replace(
            "  assign wrapped = (count_delayed == 4'd9) ? enable : 1'b0;",
            "  always_comb begin\n    wrapped = 1'b0;\n    if (count_delayed == 4'd9 && !reset) wrapped = enable;\n  end"))
        lines = MODULE.split("\n")
        index = lines.index("  assign wrapped = (count_delayed == 4'd9) ? enable : 1'b0;")
        row = dict(self.row, line=index + 1, anchor=lines[index].strip(), before="count_delayed <= count;",
                   after="endmodule", operator="changed_operator", target="==", occurrence=0, replacement="!=")
        found = table.locate(self.root, row)
        self.assertEqual(found.how, "rewritten")
        self.assertEqual(found.text.strip(), "if (count_delayed != 4'd9 && !reset) wrapped = enable;")

    def test_lost(self):
        self.write("rtl/counter.sv", MODULE.replace("    else if (enable && count != 4'd9) count <= count + 1'b1;\n",
                                                    ""))
        with self.assertRaises(table.TableError):
            table.locate(self.root, self.row)

    def test_constraint_follows_its_port_only(self):
        lines = LPF.split("\n")
        row = dict(self.row, file="constraints/ussuri_bf.lpf", line=6, scope="adc_a_reset", before=lines[4],
                   anchor=lines[5], after="", operator="changed_io_type", target="LVCMOS25", replacement="LVCMOS33")
        self.write("constraints/ussuri_bf.lpf", LPF.replace(lines[5], lines[5].replace("DRIVE=4", "DRIVE=8")))
        self.assertEqual(table.locate(self.root, row).how, "rewritten")
        self.write("constraints/ussuri_bf.lpf", LPF.replace("adc_a_reset", "adc_a_reset_n"))
        self.assertIn('"adc_a_reset_n" IO_TYPE=LVCMOS33', table.locate(self.root, row).text)
        self.write("constraints/ussuri_bf.lpf", LPF.replace(lines[5] + "\n", "").replace(lines[4] + "\n", "") +
                   'IOBUF PORT "adc_b_reset" IO_TYPE=LVCMOS25 SLEWRATE=SLOW DRIVE=8;\n')
        with self.assertRaises(table.TableError):
            table.locate(self.root, row)

    def test_draw_from_changed_lines(self):
        diff = ("diff --git a/rtl/counter.sv b/rtl/counter.sv\n--- a/rtl/counter.sv\n+++ b/rtl/counter.sv\n"
                "@@ -13,0 +14,2 @@ module counter\n+  logic spare;\n+  assign spare = enable;\n"
                "@@ -20 +22 @@\n-    count_delayed <= count;\n+    count_delayed <= count + 1'b1;\n"
                "@@ -22 +23,0 @@\n-\n")
        self.assertEqual(draw.added_lines(diff), {13, 14, 21})
        lines = MODULE.split("\n")
        index = lines.index("  assign wrapped = (count_delayed == 4'd9) ? enable : 1'b0;")
        found = draw.eligible_lines(self.root, "rtl", set(), {"rtl/counter.sv": {index, index + 1}})
        self.assertEqual([(name, line) for name, line, _, _ in found], [("rtl/counter.sv", index)])
        self.assertEqual(draw.eligible_lines(self.root, "rtl", set(), {}), [])

    def test_table_round_trip(self):
        path = os.path.join(self.root, "faults.tsv")
        row = dict(self.row, anchor="a\tb\\c", reason="")
        table.append(path, 11, [row])
        seed, rows = table.load(path)
        self.assertEqual((seed, rows[0]["anchor"], rows[0]["line"]), (11, "a\tb\\c", self.row["line"]))

    def test_retired_row_needs_reason(self):
        path = os.path.join(self.root, "faults.tsv")
        table.append(path, 11, [dict(self.row, status="equivalent")])
        with self.assertRaises(table.TableError):
            table.load(path)


class Verdicts(unittest.TestCase):

    def test_baseline_pass(self):
        self.assertTrue(plant.caught("lpf", {"status": "pass"}, {"status": "fail"}))
        self.assertFalse(plant.caught("lpf", {"status": "pass"}, {"status": "pass"}))

    def test_baseline_fail_needs_a_new_failure(self):
        base = {"status": "fail", "diagnostics": ["%Warning-WIDTH: a.sv:3: x"]}
        self.assertFalse(plant.caught("lint-verilator", base, dict(base)))
        self.assertTrue(plant.caught("lint-verilator", base,
                                     {"status": "fail", "diagnostics": base["diagnostics"] + ["%Warning-WIDTH: a.sv:9: y"]}))
        base = {"status": "fail", "summary": [2, 1], "cases": {"a": "PASS", "b": "FAIL", "c": "PASS"}}
        self.assertFalse(plant.caught("sim", base, dict(base)))
        self.assertTrue(plant.caught("sim", base, dict(base, cases={"a": "FAIL", "b": "FAIL", "c": "PASS"})))


class Parsers(unittest.TestCase):

    PACK = """Info: Logic utilisation before packing:
Info:     Total LUT4s:     90000/83640   107%
Info: pin 'link_clk$tr_io' constrained to Bel 'X126/Y74/PIOA'.
Info: Device utilisation:
Info: \t          TRELLIS_IO:       1/    365     0%
Info: \t              DP16KD:     209/    208   100%

Info: Program finished normally.
"""

    def test_sim_needs_closing_line(self):
        result = ci.parse_sim("sim", 0, "PASS a: ran to the end\n", "/r", "/b", 0)
        self.assertEqual(result.status, "fail")
        result = ci.parse_sim("sim", 0, "PASS a: ran to the end\n1 passed, 0 failed\n", "/r", "/b", 0)
        self.assertEqual(result.status, "pass")
        result = ci.parse_sim("sim", 0, "0 passed, 0 failed\n", "/r", "/b", 0)
        self.assertEqual(result.status, "fail")

    def test_pack_overflow_and_io_type(self):
        root = tempfile.mkdtemp(prefix="pack-")
        try:
            os.makedirs(os.path.join(root, "constraints"))
            os.makedirs(os.path.join(root, "flow"))
            with open(os.path.join(root, ci.LPF), "w") as handle:
                handle.write('LOCATE COMP "link_clk" SITE "R23";\n')
            result = ci.parse_pack("pack", 0, self.PACK, root, os.path.join(root, "build"), 0)
            self.assertEqual(result.status, "fail")
            self.assertIn("LUT4 overflow", result.reason)
            self.assertIn("DP16KD overflow", result.reason)
            self.assertIn("no IO_TYPE", result.reason)
            result = ci.parse_pack("pack", 0, "Info: Program finished normally.\n", root, os.path.join(root, "build"), 0)
            self.assertIn("no utilisation report", result.reason)
        finally:
            shutil.rmtree(root)


if __name__ == "__main__":
    unittest.main()
