import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRIPT = os.path.join(ROOT, "scripts", "io_timing.py")
DOCUMENT = os.path.join(ROOT, "doc", "external_timing.rst")
sys.path.insert(0, os.path.dirname(HERE))

import io_timing  # noqa: E402

DEDICATED = ([(f"adc_{side}_lane[{lane}]", "IOLOGIC", {"MODE": "IDDRXN", "IDDRXN.MODE": "IDDRX2"})
              for side in "ab" for lane in range(8)]
             + [(f"adc_{side}_fco", "IOLOGIC", {"MODE": "IDDRXN", "IDDRXN.MODE": "IDDRX2"}) for side in "ab"]
             + [("board_sync", "IOLOGIC", {"MODE": "IREG_OREG", "IDDRXN.MODE": "NONE", "ODDRXN.MODE": "NONE"})]
             + [(f"link_data[{pair}]", "IOLOGIC", {"MODE": "ODDRXN", "ODDRXN.MODE": "ODDRX2"}) for pair in range(8)]
             + [(name, "IOLOGIC", {"MODE": "ODDRXN", "ODDRXN.MODE": "ODDRX2"}) for name in ("link_clk", "link_frame")]
             + [(name, "SIOLOGIC", {"MODE": "IDDRX1_ODDRX1"}) for name in
                ["rgmii_rx_ctl", "rgmii_tx_ctl", "rgmii_txc"] + [f"rgmii_{way}[{bit}]" for way in ("rxd", "txd")
                                                                  for bit in range(4)]])


def escape(name):
    return re.sub(r"([\[\]$.])", r"\\\1", name)


class Design:
    """A routed netlist and its SDF, small enough to be written by hand."""

    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.wires = []
        self.instances = {}

    def net(self, name):
        return self.nets.setdefault(name, len(self.nets) + 2)

    def pad(self, port, site="A1"):
        self.cells[f"{port}$tr_io"] = {"type": "TRELLIS_IO", "attributes": {"LOC": site},
                                       "port_directions": {"O": "output", "I": "input", "T": "input", "B": "inout"},
                                       "connections": {"O": [self.net(f"{port}.o")], "I": [self.net(f"{port}.i")],
                                                       "T": [self.net(f"{port}.t")], "B": [self.net(port)]}}
        return f"{port}$tr_io"

    def io_logic(self, port, kind, parameters):
        self.pad(port)
        self.cells[f"{port}$tr_io$IOL"] = {"type": kind, "parameters": parameters, "port_directions": {},
                                           "connections": {}}

    def flop(self, name, clock="array_clk", clock_to_q=400, setup=100):
        self.cells[name] = {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "LSR": "input",
                                                                       "Q": "output"},
                            "connections": {"CLK": [self.net(clock)], "Q": [self.net(f"{name}.q")]}}
        self.instances[name] = [f"(IOPATH CLK Q ({clock_to_q}:{clock_to_q}:{clock_to_q}) ({clock_to_q}:{clock_to_q}:{clock_to_q}))"]
        self.instances[name] += [f"(SETUPHOLD (posedge {port}) (posedge CLK) ({setup}:{setup}:{setup}) (0:0:0))"
                                 for port in ("DI", "LSR")]
        return name

    def wire(self, source, sink, low, high):
        self.wires.append(f"(INTERCONNECT {escape(source)} {escape(sink)} ({low}:{low}:{low}) ({high}:{high}:{high}))")

    def write(self, folder, cut=False):
        routed = {"modules": {"top": {"settings": {"route": "1"}, "cells": self.cells,
                                      "netnames": {name: {"bits": [bit]} for name, bit in self.nets.items()}}}}
        with open(os.path.join(folder, "routed.json"), "w") as handle:
            json.dump(routed, handle)
        lines = ["(DELAYFILE", "(CELL", "(CELLTYPE \"top\")", "(INSTANCE )", "(DELAY", "(ABSOLUTE"] + self.wires
        lines += ["))", ")"]
        for name, entries in self.instances.items():
            lines += ["(CELL", "(CELLTYPE \"X\")", f"(INSTANCE {escape(name)})"] + entries + [")"]
        lines.append(")")
        if cut:
            lines = lines[:len(lines) // 2]
        with open(os.path.join(folder, "routed.sdf"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def interface_design(cs_a_delay=4800, lane_in_fabric=False):
    design = Design()
    for port, kind, parameters in DEDICATED:
        if lane_in_fabric and port == "adc_a_lane[3]":
            design.pad(port)
            design.flop("lane_sample")
            design.wire(f"{port}$tr_io/O", "lane_sample/DI", 900, 1000)
            continue
        design.io_logic(port, kind, parameters)

    # SPI: four outputs, an output enable and the data input
    for port, flop, pin, low, high in (("adc_spi_sclk", "sclk_flop", "I", 2400, 2800),
                                       ("adc_spi_sdio", "sdio_flop", "I", 2500, 2900),
                                       ("adc_spi_sdio", "enable_flop", "T", 3000, 3500),
                                       ("adc_a_spi_cs_n", "cs_a_flop", "I", 4000, cs_a_delay),
                                       ("adc_b_spi_cs_n", "cs_b_flop", "I", 2300, 2700)):
        if f"{port}$tr_io" not in design.cells:
            design.pad(port)
        design.flop(flop)
        design.wire(f"{flop}/Q", f"{port}$tr_io/{pin}", low, high)
    design.flop("sdio_sample")
    design.wire("adc_spi_sdio$tr_io/O", "sdio_sample/DI", 1800, 2100)

    # board reset to two synchronizers
    design.pad("board_reset_n")
    for flop, delay in (("reset_near", 2500), ("reset_far", 7000)):
        design.flop(flop)
        design.wire("board_reset_n$tr_io/O", f"{flop}/LSR", delay - 500, delay)

    # JTAG: two outputs of the cell to flops and one flop to JTDO1
    design.cells["tap"] = {"type": "JTAGG", "port_directions": {"JUPDATE": "output", "JSHIFT": "output",
                                                                 "JTCK": "output", "JTDO1": "input"},
                           "connections": {}}
    for pin, flop, delay in (("JUPDATE", "update_flop", 5800), ("JSHIFT", "shift_flop", 3200)):
        design.flop(flop, clock="jtag_clock")
        design.wire(f"tap/{pin}", f"{flop}/DI", delay - 600, delay)
    design.flop("scan_flop", clock="jtag_clock")
    design.wire("scan_flop/Q", "tap/JTDO1", 4000, 4900)
    return design


class Budgets(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.include = os.path.join(self.folder, "routed.rst")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_budgets(self, design, document=DOCUMENT, cut=False):
        design.write(self.folder, cut=cut)
        return subprocess.run([sys.executable, SCRIPT, "--routed", os.path.join(self.folder, "routed.json"),
                               "--sdf", os.path.join(self.folder, "routed.sdf"), "--budgets", document,
                               "--include", self.include, "--source", "a test design"],
                              capture_output=True, text=True)

    def document_with(self, old, new):
        with open(DOCUMENT) as handle:
            text = handle.read()
        self.assertIn(old, text)
        path = os.path.join(self.folder, "external_timing.rst")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new, 1))
        return path

    def figures(self):
        with open(self.include) as handle:
            return dict(re.findall(r"^\.\. \|(\w+)\| replace:: (.*)$", handle.read(), re.MULTILINE))

    def test_margins_of_the_document(self):
        result = self.run_budgets(interface_design())
        self.assertEqual(result.returncode, 0, result.stderr)
        figures = self.figures()
        # clock to Q 0.4 ns, routed 2.8 ns and the output buffer's 1.77 ns
        self.assertEqual(figures["spi_sclk"], "4.54 to 4.97 ns")
        self.assertEqual(figures["spi_sdio_in"], "2.63 to 2.98 ns")
        self.assertEqual(figures["spi_pins"], "7.95 ns")
        # launches from 4.44 (chip select B) to 6.97 ns (chip select A), with 1 ns of board skew
        self.assertEqual(figures["spi_skew"], "3.53 ns")
        self.assertEqual(figures["spi_write_margin"], "34.47 ns")
        self.assertEqual(figures["spi_read_margin"], "20.05 ns")
        self.assertEqual(figures["jtag_in_worst"], "5.80 ns")
        self.assertEqual(figures["jtag_in_pin"], "JUPDATE")
        self.assertEqual(figures["jtag_in_margin"], "9.20 ns")
        self.assertEqual(figures["jtag_out_margin"], "29.70 ns")
        self.assertEqual(figures["reset_pad"], "7.88 ns")
        self.assertEqual(figures["routed_source"], "a test design")
        with open(DOCUMENT) as handle:
            used = set(re.findall(r"\|(\w+)\|", handle.read()))
        self.assertEqual(used - set(figures), set())

    def test_truncated_sdf_fails(self):
        result = self.run_budgets(interface_design(), cut=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("cut short", result.stderr)
        self.assertFalse(os.path.exists(self.include))

    def test_negative_budget_fails(self):
        # a chip select 8 ns late spreads the launches past the skew allowance
        result = self.run_budgets(interface_design(cs_a_delay=12000))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL spi_skew_margin", result.stdout)
        self.assertFalse(os.path.exists(self.include))

    def test_lane_on_fabric_fails(self):
        result = self.run_budgets(interface_design(lane_in_fabric=True))
        self.assertEqual(result.returncode, 1)
        self.assertIn("adc_a_lane[3] is on a fabric in path", result.stderr)

    def test_missing_figure_fails(self):
        document = self.document_with("``jtagg_delay``", "``jtagg_delays``")
        result = self.run_budgets(interface_design(), document=document)
        self.assertEqual(result.returncode, 1)
        self.assertIn("gives no figure jtagg_delay", result.stderr)

    def test_unread_value_fails(self):
        document = self.document_with("     - 40 ns\n", "     - 40 ns or so\n")
        result = self.run_budgets(interface_design(), document=document)
        self.assertEqual(result.returncode, 1)
        self.assertIn("sclk_half", result.stderr)

    def test_unknown_substitution_fails(self):
        document = self.document_with("|spi_read_margin| read setup", "|spi_read_slack| read setup")
        result = self.run_budgets(interface_design(), document=document)
        self.assertEqual(result.returncode, 1)
        self.assertIn("spi_read_slack", result.stderr)

    def test_committed_include_matches_the_document(self):
        with open(os.path.join(ROOT, "doc", "generated", "external_timing_routed.rst")) as handle:
            text = handle.read()
        self.assertTrue(text.startswith(".. Generated by scripts/io_timing.py"))
        defined = set(re.findall(r"^\.\. \|(\w+)\| replace::", text, re.MULTILINE))
        with open(DOCUMENT) as handle:
            used = set(re.findall(r"\|(\w+)\|", handle.read()))
        self.assertEqual(used - defined, set())
        self.assertEqual(sorted(io_timing.FIGURES - set(io_timing.read_figures(DOCUMENT))), [])


if __name__ == "__main__":
    unittest.main()
